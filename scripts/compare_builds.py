#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_builds.py
# Compares the stage results of two build folders of one commit
# ----------------------------------------------------------------------

"""Compares the synthesized netlist and every stage DEF of two build
folders, line by line, with the DEF date lines left out. Prints one
line a file and the first differing line of the first file that
differs, and exits 1 when any file differs or is missing."""

import argparse
import hashlib
import os
import sys

STAGES = [
    "synth/adwa_srch.v",
    "pnr/1_floorplan.def", "pnr/2_1_scan.def", "pnr/2_2_pdn.def",
    "pnr/3_1_global.def", "pnr/3_2_scan.def", "pnr/3_3_repair.def", "pnr/3_place.def",
    "pnr/4_cts.def", "pnr/5_1_grt.def", "pnr/5_2_route.def", "pnr/5_3_fill.def",
    "pnr/6_1_eco.def", "pnr/6_final.def",
]


def lines_of(path):
    """The file's lines, without the DEF's date line and comments that carry a time."""
    with open(path, "rb") as handle:
        for line in handle:
            if line.startswith(b"# Generated") or line.lstrip().startswith(b"DATE"):
                continue
            yield line


def digest(path):
    hasher = hashlib.sha256()
    count = 0
    for line in lines_of(path):
        hasher.update(line)
        count += 1
    return hasher.hexdigest(), count


def first_difference(first, second):
    for number, (a, b) in enumerate(zip(lines_of(first), lines_of(second)), start=1):
        if a != b:
            return number, a.decode(errors="replace").rstrip(), b.decode(errors="replace").rstrip()
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="first build folder")
    parser.add_argument("second", help="second build folder")
    parser.add_argument("--stages", nargs="*", default=STAGES)
    arguments = parser.parse_args()

    differing = []
    for stage in arguments.stages:
        paths = [os.path.join(folder, stage) for folder in (arguments.first, arguments.second)]
        missing = [path for path in paths if not os.path.exists(path)]
        if missing:
            print(f"MISSING  {stage}: {', '.join(missing)}")
            differing.append(stage)
            continue
        (hash_a, lines_a), (hash_b, lines_b) = digest(paths[0]), digest(paths[1])
        same = hash_a == hash_b
        print(f"{'SAME' if same else 'DIFFERS':8} {stage} ({lines_a} and {lines_b} lines)")
        if not same:
            if not differing:
                found = first_difference(*paths)
                if found:
                    number, a, b = found
                    print(f"         first difference at line {number}:\n         < {a[:160]}\n         > {b[:160]}")
            differing.append(stage)

    if differing:
        print(f"compare_builds: FAIL: {len(differing)} of {len(arguments.stages)} files differ, "
              f"first {differing[0]}")
        return 1
    print(f"compare_builds: PASS: {len(arguments.stages)} files equal, date lines aside")
    return 0


if __name__ == "__main__":
    sys.exit(main())
