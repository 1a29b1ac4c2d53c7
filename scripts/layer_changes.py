#!/usr/bin/env python3
# ----------------------------------------------------------------------
# layer_changes.py
# Routed shapes changed between two DEFs, by layer
# ----------------------------------------------------------------------

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--frozen", default="", help="comma-separated layers that must not change")
parser.add_argument("--nets", default="", help="comma-separated layers whose changed nets are listed")
args = parser.parse_args()

VIA_LAYERS = re.compile(r"^[Vv][Ii][Aa](\d)_?(\d)")


def shapes(def_file):
    """Every wire and via of the NETS and SPECIALNETS sections as (net, layer, text)."""
    found = set()
    section = None
    net = None
    statement = []

    def flush():
        text = " ".join(statement).rstrip(";").strip()
        statement.clear()
        if net is None or not text:
            return
        for part in re.split(r"\s(?=(?:\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|NEW) )", text):
            words = part.split()
            if not words:
                continue
            if words[0] == "+" and words[1] in ("ROUTED", "FIXED", "COVER"):
                words = words[2:]
            elif words[0] == "+" and words[1] == "SHIELD":
                words = words[3:]
            elif words[0] == "NEW":
                words = words[1:]
            else:
                continue
            if not words:
                continue
            layer = words[0]
            body = " ".join(words[1:])
            via = words[-1] if len(words) > 1 and words[-1] != ")" else None
            found.add((section, net, layer, body))
            if via is not None:
                match = VIA_LAYERS.match(via)
                cut = f"V{match.group(1)}" if match else via
                found.add((section, net, cut, body))

    with open(def_file) as stream:
        for line in stream:
            stripped = line.strip()
            if stripped.startswith("NETS ") or stripped.startswith("SPECIALNETS "):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END NETS") or stripped.startswith("END SPECIALNETS"):
                flush()
                section = None
                net = None
                continue
            if section is None:
                continue
            if stripped.startswith("- "):
                flush()
                net = stripped.split()[1]
            statement.append(stripped)
            if stripped.endswith(";"):
                flush()
                net = None
    if not found:
        print(f"layer_changes: FAIL, no routed shapes in {def_file}")
        sys.exit(1)
    return found


before = shapes(args.before)
after = shapes(args.after)

removed = collections.Counter(layer for _, _, layer, _ in before - after)
added = collections.Counter(layer for _, _, layer, _ in after - before)
nets = {(section, net) for section, net, _, _ in before ^ after}
layers = sorted(set(removed) | set(added), key=lambda name: (name[0], int(name[1:]) if name[1:].isdigit() else 0))

print(f"layer_changes: {len(nets)} nets with changed shapes")
for layer_name in [layer for layer in args.nets.split(",") if layer]:
    print(f"  nets on {layer_name}: " + " ".join(sorted({net for _, net, layer, _ in before ^ after if layer == layer_name})))
print(f"{'layer':<8}{'removed':>10}{'added':>10}")
for layer in layers:
    print(f"{layer:<8}{removed[layer]:>10}{added[layer]:>10}")
unchanged = sorted({layer for _, _, layer, _ in before | after} - set(layers))
print(f"layer_changes: unchanged layers {' '.join(unchanged) if unchanged else 'none'}")

frozen = [layer for layer in args.frozen.split(",") if layer]
broken = [layer for layer in frozen if layer in layers]
if broken:
    print(f"layer_changes: FAIL, frozen layers changed: {' '.join(broken)}")
    sys.exit(1)
print("layer_changes: PASS" + (f", {' '.join(frozen)} unchanged" if frozen else ""))
