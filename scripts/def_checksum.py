#!/usr/bin/env python3
# ----------------------------------------------------------------------
# def_checksum.py
# Checksum of a DEF without its date lines
# ----------------------------------------------------------------------

import argparse
import hashlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--expect", help="file whose first word is the expected checksum")
args = parser.parse_args()

# Date lines
# A DEF may carry the date it was written in a comment or a DATE statement.
digest = hashlib.sha256()
lines = 0
with open(args.def_file, "rb") as stream:
    for line in stream:
        stripped = line.lstrip()
        if stripped.startswith(b"#") or stripped.startswith(b"DATE"):
            continue
        digest.update(line)
        lines += 1
if lines == 0:
    print(f"def_checksum: FAIL, {args.def_file} is empty")
    sys.exit(1)
checksum = digest.hexdigest()

if args.expect is None:
    print(f"{checksum}  {args.def_file}")
    sys.exit(0)

with open(args.expect) as stream:
    words = stream.read().split()
if not words or len(words[0]) != 64:
    print(f"def_checksum: FAIL, no checksum in {args.expect}")
    sys.exit(1)
if words[0] != checksum:
    print(f"def_checksum: FAIL, {args.def_file} gives {checksum}, {args.expect} holds {words[0]}")
    sys.exit(1)
print(f"def_checksum: PASS, {args.def_file} equals the release ({checksum[:16]})")
