#!/usr/bin/env python3
# deliberate test bug: the netlist's reset synchronizer loses its test_mode bypass
import re
import sys
from pathlib import Path

SYNCHRONIZED = r"\\u_reset_sync\.second_stage\s*"
CELL = re.compile(r"\bsg13g2_mux2_\d+\s+\S+\s*\(")


def main():
    path = Path(sys.argv[1])
    target = Path(sys.argv[2]) if len(sys.argv) > 2 else path
    text = path.read_text()
    changed = []
    for cell in CELL.finditer(text):
        end = text.index(";", cell.start())
        statement = text[cell.start():end]
        for pin, level in (("A0", "1'b0"), ("A1", "1'b1")):
            if re.search(rf"\.{pin}\({SYNCHRONIZED}\)", statement):
                replaced, count = re.subn(r"\.S\([^()]*\)", f".S({level})", statement)
                if count == 1:
                    changed.append((cell.start(), end, replaced, statement.split()[1]))
    if len(changed) != 1:
        sys.exit(f"drop_test_mode_bypass: {len(changed)} multiplexers select the synchronized reset, expected one")
    start, end, replaced, name = changed[0]
    target.write_text(text[:start] + replaced + text[end:])
    print(f"drop_test_mode_bypass: {name} in {target} now always selects the synchronizer")


if __name__ == "__main__":
    main()
