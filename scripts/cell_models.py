#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cell_models.py
# LVT and SLVT simulation models from the kit's RVT ones
# ----------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

# The kit ships behavioural models for RVT cells only. The other flavours
# share their function, so they are written as renamed copies into the
# build folder at run time. The primitives stay with the RVT files.
FLAVOURS = ("L", "SL")


def main():
    parser = argparse.ArgumentParser(description="Write LVT and SLVT cell models from the kit's RVT models.")
    parser.add_argument("--out", required=True, help="model file to write")
    parser.add_argument("--list", required=True, help="file list to write: the kit's RVT models and the new file")
    options = parser.parse_args()

    platform_dir = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    sources = sorted(glob.glob(os.path.join(platform_dir, "verilog", "stdcell", "asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(platform_dir, "verilog", "stdcell", "empty.v"))
    missing = [path for path in sources if not os.path.isfile(path)]
    if len(sources) < 6 or missing:
        print(f"cell_models: FAIL: kit models missing in {platform_dir}/verilog/stdcell")
        return 1

    copies = []
    modules = 0
    for path in sources:
        with open(path) as source:
            text = source.read()
        text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.MULTILINE | re.DOTALL)
        for flavour in FLAVOURS:
            renamed, count = re.subn(r"^(\s*module\s+\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}",
                                     text, flags=re.MULTILINE)
            copies.append(f"// {flavour} flavour of {os.path.basename(path)}\n{renamed}")
            modules += count
    if modules == 0:
        print("cell_models: FAIL: no module renamed")
        return 1

    with open(options.out, "w") as model_file:
        model_file.write("\n".join(copies))
    with open(options.list, "w") as list_file:
        list_file.write("\n".join(sources + [os.path.abspath(options.out)]) + "\n")
    print(f"cell_models: {modules} modules written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
