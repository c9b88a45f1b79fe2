#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

STAGES = ("first_stage", "second_stage")
VIEWS = ("rtl", "rtl-sync-high", "netlist")


def run_name(words):
    return words.replace("+", "").split()[0].replace("test=", "")


def select_runs(names, plusargs):
    runs = {run_name(words): words for words in plusargs}
    missing = [name for name in names if name not in runs]
    if missing:
        raise ValueError(f"no bench run {', '.join(missing)} in design.json")
    return [(name, runs[name]) for name in names]


def rtl_harness(top):
    scope = f"{top}.dut.u_reset_sync"
    forces = "\n".join(f"      force {scope}.{stage} = 1'b1;" for stage in STAGES)
    releases = "\n".join(f"    release {scope}.{stage};" for stage in STAGES)
    return f"""module random_start_probe;
  initial begin
    if ($test$plusargs("sync_high")) begin
{forces}
    end
    #0.1;
    $display("START first_stage=%b second_stage=%b", {scope}.first_stage, {scope}.second_stage);
{releases}
  end
endmodule
"""


def netlist_harness(top, netlist):
    text = Path(netlist).read_text()
    names = []
    for stage in STAGES:
        name = f"\\u_reset_sync.{stage} "
        if not re.search(r"^\s*wire\s+" + re.escape(name) + ";", text, re.M):
            raise ValueError(f"{netlist} has no net u_reset_sync.{stage}")
        names.append(f"{top}.dut.{name}")
    return f"""module random_start_probe;
  initial begin
    #0.1;
    $display("START first_stage=%b second_stage=%b", {names[0]}, {names[1]});
  end
endmodule
"""


def prepare(arguments):
    design = json.loads(Path("design.json").read_text())
    top = design["bench"]["top"]
    plusargs = design["bench"]["plusargs"]
    folder = Path(arguments.dir)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "rtl_probe.sv").write_text(rtl_harness(top))
    (folder / "netlist_probe.sv").write_text(netlist_harness(top, arguments.netlist))
    jobs = []
    for view, names in (("rtl", arguments.rtl_runs), ("rtl-sync-high", arguments.rtl_runs),
                        ("netlist", arguments.netlist_runs)):
        for seed in arguments.seeds.split():
            for name, words in select_runs(names.split(), plusargs):
                jobs.append(f"{view} {seed} {name} {words}")
    (folder / "jobs.txt").write_text("\n".join(jobs) + "\n")
    for stale in folder.glob("*.log"):
        stale.unlink()
    (folder / "results.txt").write_text("")


def read_log(path):
    if not path.is_file():
        return None, None
    lines = path.read_text(errors="replace").splitlines()
    start = next((re.search(r"second_stage=([01xz])", line) for line in lines if line.startswith("START ")), None)
    bench = next((line for line in reversed(lines) if line.startswith("BENCH ")), None)
    return (start.group(1) if start else None), bench


def judge(arguments):
    folder = Path(arguments.dir)
    jobs = [line.split()[:3] for line in (folder / "jobs.txt").read_text().splitlines() if line.strip()]
    results = {}
    for line in (folder / "results.txt").read_text().splitlines():
        words = line.split()
        if len(words) != 5 or not words[3].isdigit():
            print(f"random-start: FAIL, unparsed result line '{line}'")
            return 1
        results[tuple(words[:3])] = (int(words[3]), words[4])

    outcome = {}
    problems = []
    for view, seed, name in jobs:
        log = folder / f"{view}-seed{seed}-{name}.log"
        if (view, seed, name) not in results:
            problems.append(f"{view} seed {seed} {name}: not run")
            continue
        status, seconds = results[(view, seed, name)]
        start, bench = read_log(log)
        if start is None:
            problems.append(f"{view} seed {seed} {name}: no synchronizer start in {log}")
        passed = status == 0 and bench == "BENCH PASS"
        outcome[(view, seed, name)] = (passed, start, float(seconds))

    netlist_low = False
    for view in VIEWS:
        seeds = sorted({seed for v, seed, _ in jobs if v == view}, key=int)
        for seed in seeds:
            rows = [(name, outcome.get((view, seed, name))) for v, s, name in jobs if v == view and s == seed]
            done = [(name, row) for name, row in rows if row is not None]
            failed = [name for name, (passed, _, _) in done if not passed]
            starts = sorted({row[1] or "?" for _, row in done})
            seconds = sum(row[2] for _, row in done)
            note = ""
            if view == "rtl" and failed:
                explained = all(outcome.get(("rtl-sync-high", seed, name), (False,))[0] for name in failed)
                if starts == ["0"] and explained:
                    note = ", explained by the reset model (passes with the synchronizer started high)"
                else:
                    note = ", NOT explained by the reset model"
                    problems.append(f"rtl seed {seed}: {', '.join(failed)} failed with the synchronizer started "
                                    f"{'/'.join(starts)} or also with it started high")
            elif failed:
                problems.append(f"{view} seed {seed}: {', '.join(failed)} failed")
            if view == "netlist" and "0" in starts:
                netlist_low = True
            print(f"random-start {view} seed {seed}: {len(done) - len(failed)} passed, {len(failed)} failed "
                  f"of {len(rows)}, synchronizer second stage started {'/'.join(starts)}, {seconds:.1f} s{note}")

    if any(view == "netlist" for view, _, _ in jobs) and not netlist_low:
        problems.append("no netlist run started with the synchronizer low, so the case that fails the RTL is untested")
    for problem in problems:
        print(f"random-start: FAIL {problem}")
    total = sum(row[2] for row in outcome.values())
    print(f"random-start: {len(outcome)} runs in {total:.0f} s, {'FAIL' if problems else 'pass'}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="bench runs from a random start of the RTL and of a netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="probes and the job list")
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--dir", required=True)
    setup.add_argument("--seeds", required=True)
    setup.add_argument("--rtl-runs", required=True)
    setup.add_argument("--netlist-runs", required=True)
    verdict = commands.add_parser("judge", help="a line per view and seed, and the verdict")
    verdict.add_argument("--dir", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            prepare(arguments)
            return 0
        return judge(arguments)
    except (ValueError, OSError, KeyError) as error:
        print(f"random-start: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
