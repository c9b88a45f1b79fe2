"""Judge the fill trial's density, DRC and timing reports and print their tables."""

import argparse
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
DENSITY_LINE = re.compile(r":\s*(\w+)\s+Density %\s*=\s*([0-9.]+)%\s*\[(.*)\]")


def fail(message):
    print(f"fill_report: {message}")
    sys.exit(1)


def read_density(run_dir):
    logs = sorted(pathlib.Path(run_dir).glob("*_density.log"))
    if len(logs) != 1:
        fail(f"expected one density log in {run_dir}, found {len(logs)}")
    densities = {}
    limits = {}
    for line in logs[0].read_text(errors="replace").splitlines():
        match = DENSITY_LINE.search(line)
        if match:
            densities[match.group(1)] = float(match.group(2))
            limits[match.group(1)] = match.group(3).strip()
    missing = [layer for layer in LAYERS if layer not in densities]
    if missing:
        fail(f"{logs[0]} gives no density for {', '.join(missing)}")
    return densities, limits


def read_markers(paths):
    counts = {}
    for path in paths:
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            fail(f"cannot read {path}: {error}")
        items = root.find("items")
        if items is None:
            fail(f"{path} has no items section")
        for item in items.findall("item"):
            category = item.findtext("category", "").strip().strip("'")
            counts[category] = counts.get(category, 0) + 1
    return counts


# the kit's script merges every table into one *_full.lyrdb when the whole run ends
def database_paths(run_dir, pattern):
    paths = sorted(pathlib.Path(run_dir).glob(pattern))
    merged = [path for path in paths if path.name.endswith("_full.lyrdb")]
    if merged:
        return merged
    if not paths:
        fail(f"no DRC database {pattern} in {run_dir}")
    return paths


def density_command(args):
    before, limits = read_density(args.before)
    after, _ = read_density(args.after)
    markers = read_markers(database_paths(args.after, "*_density.lyrdb"))
    print(f"{'layer':10} {'before %':>9} {'after %':>8} {'fill %':>7}  rule")
    for layer in LAYERS:
        print(f"{layer:10} {before[layer]:9.2f} {after[layer]:8.2f} {after[layer] - before[layer]:7.2f}  {limits[layer]}")
    share = max(after[layer] - before[layer] for layer in ROUTING_LAYERS) / 100.0
    print(f"largest fill share on Metal1 to Metal5: {share:.4f}")
    if args.share:
        pathlib.Path(args.share).write_text(f"{share:.4f}\n")
    for rule, count in sorted(markers.items()):
        print(f"density marker after fill: {rule} {count}")
    if markers:
        fail(f"{sum(markers.values())} density markers after the fill")
    print("fill_report: density rules clean after the fill")


def drc_command(args):
    markers = read_markers(database_paths(args.run_dir, "*.lyrdb"))
    if not args.baseline:
        for rule, count in sorted(markers.items()):
            print(f"DRC marker: {rule} {count}")
        if markers:
            fail(f"{sum(markers.values())} DRC markers in {args.run_dir}")
        print(f"fill_report: no DRC marker in {args.run_dir}")
        return
    tables = {path.name.split("_", 1)[1] for path in database_paths(args.run_dir, "*.lyrdb")}
    baseline_tables = {path.name.split("_", 1)[1] for path in database_paths(args.baseline, "*.lyrdb")}
    if tables != baseline_tables:
        fail(f"the copies ran different tables: {', '.join(sorted(tables ^ baseline_tables))}")
    baseline = read_markers(database_paths(args.baseline, "*.lyrdb"))
    print(f"{'rule':28} {'unfilled':>8} {'filled':>8}")
    for rule in sorted(set(markers) | set(baseline)):
        print(f"{rule:28} {baseline.get(rule, 0):8} {markers.get(rule, 0):8}")
    added = {rule: count - baseline.get(rule, 0) for rule, count in markers.items() if count > baseline.get(rule, 0)}
    if added:
        fail(f"DRC markers added by the fill: {sum(added.values())} ({', '.join(sorted(added))})")
    print(f"fill_report: the fill adds no DRC marker ({sum(markers.values())} markers in both copies)")


def timing_command(args):
    rows = {}
    for path in args.lines:
        try:
            line = pathlib.Path(path).read_text().strip()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        match = re.fullmatch(r"fill_timing: (\w+) (\S+) setup ([-+0-9.]+) hold ([-+0-9.]+)", line)
        if not match:
            fail(f"unparsed timing line in {path}: '{line}'")
        corner, spef, setup, hold = match.groups()
        case = "filled" if "fill" in pathlib.Path(spef).stem.split("_") else "unfilled"
        rows[(corner, case)] = (float(setup), float(hold))
    print(f"{'corner':7} {'setup ns':>18} {'hold ns':>18}")
    for corner in ("slow", "fast"):
        if (corner, "unfilled") not in rows or (corner, "filled") not in rows:
            fail(f"timing of the {corner} corner is missing")
        setup_before, hold_before = rows[(corner, "unfilled")]
        setup_after, hold_after = rows[(corner, "filled")]
        print(f"{corner:7} {setup_before:+7.3f} -> {setup_after:+7.3f}  {hold_before:+7.3f} -> {hold_after:+7.3f}")
    worst = min(value for pair in rows.values() for value in pair)
    if worst < 0:
        fail(f"a slack falls to {worst:+.3f} ns with the fill")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    density = commands.add_parser("density")
    density.add_argument("before")
    density.add_argument("after")
    density.add_argument("--share")
    drc = commands.add_parser("drc")
    drc.add_argument("run_dir")
    drc.add_argument("--baseline")
    timing = commands.add_parser("timing")
    timing.add_argument("lines", nargs="+")
    args = parser.parse_args()
    {"density": density_command, "drc": drc_command, "timing": timing_command}[args.command](args)


if __name__ == "__main__":
    main()
