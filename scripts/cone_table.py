#!/usr/bin/env python3
"""Table of the cone slacks that scripts/cone_slack.tcl wrote, one file a grade and corner.

    cone_table.py DIR NET...                 the slacks in DIR
    cone_table.py DIR NET... --before BASE   the slacks in BASE and DIR side by side, with the change

DIR holds <grade>_<corner>.tsv for the grades 120 and 150 and the corners slow (setup) and fast (hold). A
missing or unreadable file, or a named net without its rows, is an error.
"""

import argparse
import sys
from pathlib import Path

GRADES = ("120", "150")
CORNERS = (("slow", "setup"), ("fast", "hold"))


def read(folder, nets):
    """{(grade, check): {(net, class): (slack or None, endpoint, startpoint)}} of one folder."""
    found = {}
    for grade in GRADES:
        for corner, check in CORNERS:
            path = Path(folder) / f"{grade}_{corner}.tsv"
            try:
                lines = path.read_text().splitlines()
            except OSError as error:
                raise SystemExit(f"cone-slack: cannot read {path}: {error.strerror}")
            rows = {}
            for number, line in enumerate(lines, 1):
                if not line.strip() or line.startswith("#"):
                    continue
                words = line.split("\t")
                if len(words) != 6 or words[2] != check:
                    raise SystemExit(f"cone-slack: {path}:{number}: cannot read '{line}'")
                net, kind, _, slack, endpoint, start = words
                try:
                    value = None if slack == "-" else float(slack)
                except ValueError:
                    raise SystemExit(f"cone-slack: {path}:{number}: slack '{slack}' is no number")
                rows[(net, kind)] = (value, endpoint, start)
            for net in list(nets) + ["*"]:
                kinds = ("design",) if net == "*" else ("all", "func")
                for kind in kinds:
                    if (net, kind) not in rows:
                        raise SystemExit(f"cone-slack: {path} has no {kind} row for {net}")
            found[(grade, check)] = rows
    return found


def cell(value):
    return "-" if value is None else f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folder")
    parser.add_argument("nets", nargs="+")
    parser.add_argument("--before", help="folder of the same tables before a change")
    args = parser.parse_args()

    after = read(args.folder, args.nets)
    before = read(args.before, args.nets) if args.before else None
    columns = [(grade, check) for grade in GRADES for _, check in CORNERS]
    heads = [f"{check} {grade}" for grade, check in columns]
    width = max(len(net) for net in args.nets + ["design worst"]) + 6
    if before:
        print(f"{'net':{width}}" + "".join(f"{head:>26}" for head in heads))
    else:
        print(f"{'net':{width}}" + "".join(f"{head:>12}" for head in heads))
    for net in args.nets + ["*"]:
        for kind in (("design",) if net == "*" else ("all", "func")):
            label = "design worst" if net == "*" else f"{net} {kind}"
            line = f"{label:{width}}"
            for key in columns:
                now = after[key][(net, kind)][0]
                if before:
                    then = before[key][(net, kind)][0]
                    change = "" if now is None or then is None else f" ({now - then:+.3f})"
                    line += f"{cell(then) + ' -> ' + cell(now) + change:>26}"
                else:
                    line += f"{cell(now):>12}"
            print(line)
    # where the worst paths end, so that a scan pin or a crossing is told from the cone itself
    print()
    print("worst paths" + (" after the change" if before else "") + ":")
    for net in args.nets:
        for key in columns:
            slack, endpoint, start = after[key][(net, "all")]
            print(f"  {net} {key[1]} {key[0]}: {cell(slack)} {start} -> {endpoint}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
