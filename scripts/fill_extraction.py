import argparse
import re
import sys

UNITS = {"PF": 1e-12, "FF": 1e-15}


def fail(message):
    print("fill_extraction: FAIL, " + message)
    sys.exit(1)


def read_spef(path):
    names = {}
    totals = {}
    unit = None
    section = None
    try:
        channel = open(path)
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))
    with channel:
        for line in channel:
            if line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) != 3 or words[2] not in UNITS:
                    fail("%s: cannot read '%s'" % (path, line.strip()))
                unit = float(words[1]) * UNITS[words[2]]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                section = None
            if section == "names" and line.startswith("*") and not line.startswith("*NAME_MAP"):
                match = re.match(r"^(\*\d+)\s+(\S+)$", line.strip())
                if not match:
                    fail("%s: cannot read name map line '%s'" % (path, line.strip()))
                names[match.group(1)] = match.group(2).replace("\\", "")
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3:
                    fail("%s: cannot read '%s'" % (path, line.strip()))
                totals[names.get(words[1], words[1])] = float(words[2])
    if unit is None or not totals:
        fail("%s holds no capacitance unit or no nets" % path)
    return {name: value * unit * 1e15 for name, value in totals.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="SPEF extracted without fill")
    parser.add_argument("cases", nargs="+", help="LABEL=SPEF, each extracted with fill in some form")
    parser.add_argument("--seen", type=float, default=0.1, help="least added capacitance of a net that counts, fF")
    parser.add_argument("--expect", action="append", default=[], help="LABEL=seen or LABEL=unseen")
    parser.add_argument("--named", type=int, default=3, help="nets named for each case")
    arguments = parser.parse_args()

    base = read_spef(arguments.base)
    expected = dict(item.split("=", 1) for item in arguments.expect)
    print("%-16s %8s %12s %12s %8s  %s" % ("case", "nets", "before fF", "after fF", "added", "largest additions"))
    print("%-16s %8d %12.1f %12s %8s" % ("no fill", len(base), sum(base.values()), "", ""))
    failed = 0
    for case in arguments.cases:
        label, path = case.split("=", 1)
        filled = read_spef(path)
        if set(filled) != set(base):
            fail("%s and %s hold different nets" % (arguments.base, path))
        beside = {name: filled[name] - base[name] for name in base if filled[name] - base[name] >= arguments.seen}
        before = sum(base[name] for name in beside)
        after = sum(filled[name] for name in beside)
        largest = sorted(beside, key=lambda name: (-beside[name], name))[: arguments.named]
        named = ", ".join("%s +%.2f" % (name, beside[name]) for name in largest)
        added = "%.2f%%" % (100.0 * (after - before) / before) if before else "-"
        print("%-16s %8d %12.1f %12.1f %8s  %s" % (label, len(beside), before, after, added, named or "none"))
        state = "seen" if beside else "unseen"
        if label in expected and expected[label] != state:
            print("fill_extraction: %s is %s, expected %s" % (label, state, expected[label]))
            failed += 1
    if failed:
        fail("%d cases differ from what was expected" % failed)
    print("fill_extraction: %d cases compared" % len(arguments.cases))


if __name__ == "__main__":
    main()
