#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"\b(sg13g2_\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")


def drop_reset(netlist, output, name):
    """Copy of the netlist with the asynchronous reset of one flop tied inactive."""
    text = Path(netlist).read_text()
    matches = [match for match in INSTANCE.finditer(text) if name in match.group(2)]
    if len(matches) != 1:
        raise ValueError(f"{len(matches)} cells match {name}, expected exactly one")
    match = matches[0]
    end = text.index(";", match.start())
    statement = text[match.start():end]
    changed, replaced = re.subn(r"\.RESET_B\(\s*[^()]*?\s*\)", ".RESET_B(1'b1)", statement)
    if replaced != 1:
        raise ValueError(f"{match.group(2)} has no RESET_B connection")
    Path(output).write_text(text[:match.start()] + changed + text[end:])
    print(f"{output}: RESET_B of {match.group(2).lstrip(chr(92))} ({match.group(1)}) tied to 1'b1")


def main():
    parser = argparse.ArgumentParser(description="faulty netlist copies for the four-state simulation")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", default="u_event_queue.evt_valid",
                        help="text of the flop's instance name")
    arguments = parser.parse_args()
    try:
        drop_reset(arguments.netlist, arguments.output, arguments.instance)
    except (ValueError, OSError) as error:
        print(f"four-state fault: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
