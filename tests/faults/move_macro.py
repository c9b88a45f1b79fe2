#!/usr/bin/env python3
# deliberate test bug: one SRAM macro of a DEF is moved by a distance in um
import re
import sys
from pathlib import Path


def main():
    path, instance = Path(sys.argv[1]), sys.argv[2]
    dx, dy = float(sys.argv[3]), float(sys.argv[4])
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit(f"move_macro: no UNITS DISTANCE in {path}")
    scale = int(units.group(1))
    pattern = re.compile(rf"^(\s*-\s+{re.escape(instance)}\s+RM_IHPSG13_\S+\s.*\(\s*)(-?\d+)\s+(-?\d+)(\s*\)\s+\w+\s*;)", re.M)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"move_macro: {len(matches)} macros named {instance} in {path}, expected one")
    match = matches[0]
    x = int(match.group(2)) + round(dx * scale)
    y = int(match.group(3)) + round(dy * scale)
    path.write_text(text[:match.start(2)] + f"{x} {y}" + text[match.end(3):])
    print(f"move_macro: {instance} moved by {dx} {dy} um in {path}")


if __name__ == "__main__":
    main()
