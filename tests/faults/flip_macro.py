#!/usr/bin/env python3
# deliberate test bug: one SRAM macro of a DEF is turned to the wrong orientation
import re
import sys
from pathlib import Path

FLIPPED = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}


def main():
    path, instance = Path(sys.argv[1]), sys.argv[2]
    text = path.read_text()
    pattern = re.compile(rf"^(\s*-\s+{re.escape(instance)}\s+RM_IHPSG13_\S+\s.*\)\s+)(\w+)(\s*;)", re.M)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"flip_macro: {len(matches)} macros named {instance} in {path}, expected one")
    match = matches[0]
    old = match.group(2)
    if old not in FLIPPED:
        sys.exit(f"flip_macro: {instance} has orientation {old}")
    path.write_text(text[:match.start(2)] + FLIPPED[old] + text[match.end(2):])
    print(f"flip_macro: {instance} turned from {old} to {FLIPPED[old]} in {path}")


if __name__ == "__main__":
    main()
