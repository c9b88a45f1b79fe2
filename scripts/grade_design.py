#!/usr/bin/env python3
"""Write the design description of a speed grade from design.json, or check a committed one."""

import argparse
import json
import sys


def grade(design, period, sdc):
    graded = json.loads(json.dumps(design))
    for clock in graded["clocks"]:
        if clock["port"] == "pix_clk":
            clock["period_ns"] = period
            clock["target_ns"] = period
    graded["bench"]["plusargs"] = [f"{run} +period_ns={period:g}" for run in design["bench"]["plusargs"]]
    graded["flow"]["sdc"] = [sdc]
    return json.dumps(graded, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--period", type=float, required=True, help="pix_clk period in ns")
    parser.add_argument("--sdc", required=True, help="functional constraints of the grade")
    parser.add_argument("--check", action="store_true", help="compare with the output file instead of writing it")
    parser.add_argument("output")
    args = parser.parse_args()

    with open("design.json") as channel:
        text = grade(json.load(channel), args.period, args.sdc)
    if not args.check:
        with open(args.output, "w") as channel:
            channel.write(text)
        return 0
    try:
        with open(args.output) as channel:
            committed = channel.read()
    except OSError as error:
        print(f"grade_design: FAIL, {error}")
        return 1
    if committed != text:
        print(f"grade_design: FAIL, {args.output} differs from design.json at {args.period:g} ns")
        return 1
    print(f"grade_design: pass, {args.output} follows design.json at {args.period:g} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
