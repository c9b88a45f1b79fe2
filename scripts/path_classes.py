#!/usr/bin/env python3
"""Group the endpoint slacks of a sign-off's timing table by start and end register, and list the groups whose
worst slack lies within a margin of the bound."""

import argparse
import re
import sys
from collections import defaultdict

BIT = re.compile(r"\[\d+\]")


def register(pin):
    # the register or port name without bits, cell suffix or pin
    name = pin.split("$")[0] if "$" in pin else pin.rsplit("/", 1)[0] if "/" in pin else pin
    return BIT.sub("", name)


def read_classes(path, kinds):
    classes = defaultdict(list)
    rows = 0
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max" or fields[2] not in kinds:
                continue
            if len(fields) < 7:
                raise ValueError(f"{path}:{number}: a slack row with {len(fields)} fields")
            try:
                slack = float(fields[4])
            except ValueError:
                raise ValueError(f"{path}:{number}: slack '{fields[4]}' is not a number") from None
            classes[(fields[2], register(fields[6]), register(fields[5]))].append(slack)
            rows += 1
    if not rows:
        raise ValueError(f"{path}: no max slack rows of {', '.join(sorted(kinds))}")
    return classes, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="sta.tsv of a sign-off run's slow corner, mode func")
    parser.add_argument("--margin", type=float, default=0.5, help="list classes whose worst slack is below this, ns")
    parser.add_argument("--kinds", default="setup,recovery,output setup", help="check kinds, comma separated")
    parser.add_argument("--compare", help="a second table, whose worst slack of each listed class is shown beside")
    arguments = parser.parse_args()

    kinds = set(arguments.kinds.split(","))
    try:
        classes, rows = read_classes(arguments.table, kinds)
        other = read_classes(arguments.compare, kinds)[0] if arguments.compare else None
    except (OSError, ValueError) as error:
        print(f"path_classes: FAIL, {error}")
        return 1

    near = sorted((min(slacks), key, len(slacks)) for key, slacks in classes.items() if min(slacks) < arguments.margin)
    print(f"{len(near)} of {len(classes)} classes ({rows} endpoints) below {arguments.margin:.3f} ns in {arguments.table}")
    header = f"{'check':<13} {'start':<44} {'end':<44} {'ends':>5} {'worst':>7}"
    print(header + (f" {'compared':>9}" if other is not None else ""))
    for worst, (kind, start, end), count in near:
        line = f"{kind:<13} {start:<44} {end:<44} {count:>5} {worst:>7.3f}"
        if other is not None:
            line += f" {min(other[(kind, start, end)]):>9.3f}" if (kind, start, end) in other else f" {'none':>9}"
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
