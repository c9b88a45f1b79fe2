#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys


def strip_outputs(text, ports):
    header = re.search(r"module\s+reindeer_det\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("equiv_job: no module reindeer_det in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"equiv_job: the netlist has no port {', '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+\[[^]]*\])?\s+{port}\s*;", rf"\1wire\2 {port};", text, flags=re.M)
        if count != 1:
            sys.exit(f"equiv_job: expected one output declaration of {port}, found {count}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--remove", action="append", default=[])
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    # the checker refuses symbolic links in its paths, so the job lives in the real folder
    work = os.path.realpath(args.dir)
    inputs = os.path.join(work, "in")
    for needed in (os.path.join(inputs, "ref.v"), os.path.join(inputs, "ref.found"), args.netlist, args.stages):
        if not os.path.exists(needed):
            sys.exit(f"equiv_job: {needed} is missing")

    with open(args.netlist) as source:
        text = source.read()
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(strip_outputs(text, args.remove))

    stages = os.path.join(inputs, "stages")
    shutil.rmtree(stages, ignore_errors=True)
    shutil.copytree(args.stages, stages)

    # an x, undriven net or case pragma in the reference may take any value in the netlist
    loose = {"x", "undriven", "full_case", "parallel_case"}
    with open(os.path.join(inputs, "ref.found")) as found:
        kinds = {line.split()[0] for line in found if line.strip()}
    golden_x = "dont_care" if kinds & loose else "free"

    libs = ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.libs)
    job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'reindeer_det'
verilog_design2_top: 'reindeer_det'
liberty_files: [{libs}]
mode: replace
golden_x: {golden_x}
coarse_cells: true
clock: ['pix_clk', 'hclk']
control_rule: off
constants: {{scan_en: 0}}
hints: ['in/stages']
budget_wall_s: {args.budget}
threads: 4
report_json: 'report.json'
log_file: 'eqcheck.log'
"""
    with open(os.path.join(work, "job.yaml"), "w") as target:
        target.write(job)
    print(f"equiv_job: {work}/job.yaml, golden_x {golden_x}, outputs removed: {' '.join(args.remove) or 'none'}")


if __name__ == "__main__":
    main()
