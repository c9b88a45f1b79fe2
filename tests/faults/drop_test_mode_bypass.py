#!/usr/bin/env python3
# deliberate test bug: the netlist's reset synchronizer loses its test_mode bypass
import re
import sys
from pathlib import Path

FLOP = r"\\u_reset_sync\.second_stage\$\S*"
CELL = re.compile(r"\b(sg13g2_\w+)\s+(\S+)\s*\(")
BUFFERS = re.compile(r"sg13g2_buf_\d+$")


def pins(statement):
    return {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", statement)}


def main():
    path = Path(sys.argv[1])
    target = Path(sys.argv[2]) if len(sys.argv) > 2 else path
    text = path.read_text()
    cells = []
    for cell in CELL.finditer(text):
        end = text.index(";", cell.start())
        cells.append((cell.start(), end, cell.group(1), cell.group(2), text[cell.start():end]))

    # the synchronizer's output, followed through the buffers that repair put behind it
    outputs = {pins(statement).get("Q") for _, _, _, name, statement in cells if re.fullmatch(FLOP, name)}
    outputs.discard(None)
    if len(outputs) != 1:
        sys.exit(f"drop_test_mode_bypass: {len(outputs)} synchronizer flops found, expected one")
    grown = True
    while grown:
        grown = False
        for _, _, master, _, statement in cells:
            connections = pins(statement)
            if BUFFERS.match(master) and connections.get("A") in outputs and connections.get("X") not in outputs:
                outputs.add(connections["X"])
                grown = True

    changed = []
    for start, end, master, name, statement in cells:
        if not master.startswith("sg13g2_mux2_"):
            continue
        connections = pins(statement)
        for pin, level in (("A0", "1'b0"), ("A1", "1'b1")):
            if connections.get(pin) in outputs:
                replaced, count = re.subn(r"\.S\([^()]*\)", f".S({level})", statement)
                if count == 1:
                    changed.append((start, end, replaced, name))
    if len(changed) != 1:
        sys.exit(f"drop_test_mode_bypass: {len(changed)} multiplexers select the synchronized reset, expected one")
    start, end, replaced, name = changed[0]
    target.write_text(text[:start] + replaced + text[end:])
    print(f"drop_test_mode_bypass: {name} in {target} now always selects the synchronizer")


if __name__ == "__main__":
    main()
