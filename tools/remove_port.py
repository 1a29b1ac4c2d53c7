# ----------------------------------------------------------------------
# remove_port.py
# Copy of a netlist with one output port made internal
# ----------------------------------------------------------------------

"""python3 tools/remove_port.py PORT NETLIST_IN NETLIST_OUT

The equivalence checker compares outputs by name, and the flow rewires
the scan outputs, so the port leaves the candidate as it leaves the
reference. Its drivers stay on an internal wire of the same name.
"""

import re
import sys


def main():
    port, source, target = sys.argv[1:4]
    text = open(source).read()

    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"remove_port: no module header in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"remove_port: {port} is not a port of {source}")
    names.remove(port)
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text)
    if count != 1:
        sys.exit(f"remove_port: {count} output declarations of {port} in {source}")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
