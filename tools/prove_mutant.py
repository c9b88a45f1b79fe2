#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path


def fail(message):
    print(f"prove_mutant: FAIL {message}")
    sys.exit(1)


def mutate(source, line, old, new, target):
    lines = source.read_text().splitlines(keepends=True)
    if not 1 <= line <= len(lines):
        fail(f"{source} has no line {line}")
    text = lines[line - 1]
    if text.count(old) != 1:
        fail(f"{source}:{line} holds '{old}' {text.count(old)} times, expected exactly once")
    lines[line - 1] = text.replace(old, new)
    target.write_text("".join(lines))
    print(f"mutated copy: {source}:{line} '{old}' -> '{new}'")
    print(f"  before: {text.strip()}")
    print(f"  after:  {lines[line - 1].strip()}")


def module_ports(source, module):
    """Port names and packed ranges of an ANSI module header."""
    header = re.search(rf"\bmodule\s+{module}\b\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", source.read_text(), re.S)
    if not header:
        fail(f"no module {module} in {source}")
    ports = []
    for declaration in header.group(1).split(","):
        words = re.match(r"\s*(input|output)\s+logic\s*((?:\[[^]]*\]\s*)*)(\w+)\s*$", declaration)
        if not words:
            fail(f"cannot read the port '{declaration.strip()}' of {module}")
        ports.append((words.group(1), words.group(2).strip(), words.group(3)))
    return ports


def sum_wrapper(ports, module, parameters, summed, count, width):
    """A top that adds the rows of one output, modulo 2^width, and passes the other ports through."""
    overrides = ", ".join(f".{name}({value})" for name, value in parameters)
    lines = ["module mutant_row_sum ("]
    declarations = []
    for direction, packed, name in ports:
        if name == summed:
            declarations.append(f"  output logic [{width - 1}:0] {name}_sum")
        else:
            declarations.append(f"  {direction} logic {packed} {name}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append(f"  logic [{count - 1}:0][{width - 1}:0] {summed};")
    lines.append(f"  {module} #({overrides}) u_module ("
                 + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
    terms = " + ".join(f"{summed}[{index}]" for index in range(count))
    lines.append(f"  assign {summed}_sum = {terms};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run(command, log, cwd=None):
    print("$ " + " ".join(shlex.quote(word) for word in command))
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd).returncode


def main():
    parser = argparse.ArgumentParser(description="prove a source mutant equal to the unmutated module")
    parser.add_argument("--dir", required=True, help="work folder, emptied first")
    parser.add_argument("--source", required=True, type=Path)
    parser.add_argument("--module", required=True)
    parser.add_argument("--line", required=True, type=int)
    parser.add_argument("--old", required=True, help="text replaced on that line")
    parser.add_argument("--new", required=True)
    parser.add_argument("--param", action="append", default=[], help="NAME=VALUE of the module")
    parser.add_argument("--sum", help="PORT:COUNT:WIDTH, compare the sum of the rows of PORT instead of the rows")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--synth", default="gatesyn")
    parser.add_argument("--equiv", default="eqcheck")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock seconds for the proof")
    args = parser.parse_args()

    # the checker refuses a path through a symbolic link and inputs in its own folder
    work = Path(os.path.realpath(args.dir))
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    parameters = [tuple(item.split("=", 1)) for item in args.param]

    original = work / "original.sv"
    mutated = work / "mutated.sv"
    shutil.copyfile(args.source, original)
    mutate(args.source, args.line, args.old, args.new, mutated)

    top = args.module
    extra = []
    if args.sum:
        summed, count, width = args.sum.split(":")
        ports = module_ports(args.source, args.module)
        if summed not in [name for direction, _, name in ports if direction == "output"]:
            fail(f"{args.module} has no output {summed}")
        wrapper = work / "row_sum.sv"
        wrapper.write_text(sum_wrapper(ports, args.module, parameters, summed, int(count), int(width)))
        extra = [str(wrapper)]
        top = "mutant_row_sum"
        compared = f"sum of the {count} rows of {summed} modulo 2^{width}, other outputs as they are"
    else:
        extra = [word for name, value in parameters for word in ("-G", f"{name}={value}")]
        compared = f"every output of {args.module}"
    print(f"compared: {compared}")

    # each source is the reference once, against the netlist synthesized from the other
    results = []
    for direction, golden, candidate in (("forward", original, mutated), ("reverse", mutated, original)):
        results.append(prove(args, work / direction, top, extra, golden, candidate))

    # the project's own words for the checker's verdicts, so that nothing outside tools/ quotes them
    words = {"EQUIVALENT": "equal", "NOT-EQUIVALENT": "different"}
    summary = "; ".join(f"{direction}: {words.get(verdict, 'undecided')}, exit {status}, {elapsed:.1f} s"
                        for direction, verdict, status, elapsed in results)
    summary = f"{summary}; compared: {compared}"
    (work / "result.txt").write_text(summary + "\n")
    if all(status == 0 and verdict == "EQUIVALENT" for _, verdict, status, _ in results):
        print(f"prove_mutant: pass, {summary}")
        return 0
    print(f"prove_mutant: FAIL, {summary}")
    return 1


def prove(args, work, top, extra, golden, candidate):
    inputs = work / "in"
    inputs.mkdir(parents=True)
    print(f"{work.name}: reference from {golden.name}, netlist from {candidate.name}")
    status = run([args.synth, "ref", "--top", top, "--lib", args.lib, "--findings", str(inputs / "ref.found"),
                  "-o", str(inputs / "ref.v")] + extra + [str(golden)], work / "ref.log")
    if status:
        fail(f"reference not written (exit {status}, {work / 'ref.log'})")
    findings = (inputs / "ref.found").read_text().split("\n")
    loose = [line for line in findings if line.split()[:1] and line.split()[0] in ("x", "undriven", "z", "latch")]
    if loose:
        fail(f"the reference has findings the proof cannot take: {'; '.join(loose)}")

    status = run([args.synth, "--top", top, "--lib", args.lib, "--threads", str(args.threads), "--same-polarity",
                  "--stages", str(inputs / "stages"), "-o", str(inputs / "net.v")] + extra + [str(candidate)],
                 work / "synth.log")
    if status:
        fail(f"{candidate.name} not synthesized (exit {status}, {work / 'synth.log'})")

    (work / "job.yaml").write_text(f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: ['{os.path.realpath(args.lib)}']
mode: strict
golden_x: free
coarse_cells: true
hints: ['in/stages']
budget_wall_s: {args.budget}
threads: {args.threads}
report_json: 'report.json'
log_file: 'eqcheck.log'
""")

    start = time.monotonic()
    status = run([args.equiv, "--config", "job.yaml"], work / "equiv.out", cwd=work)
    elapsed = time.monotonic() - start
    verdicts = [line.split("[eqcheck] ", 1)[-1] for line in (work / "equiv.out").read_text().splitlines()
                if "Verdict:" in line]
    try:
        verdict = json.loads((work / "report.json").read_text()).get("verdict", "none")
    except (OSError, ValueError):
        verdict = "none"
    print(f"{work.name}: " + (verdicts[-1] if verdicts else f"no verdict line in {work / 'equiv.out'}"))
    return work.name, verdict, status, elapsed


if __name__ == "__main__":
    sys.exit(main())
