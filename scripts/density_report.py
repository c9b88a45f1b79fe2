import argparse
import json
import math
import multiprocessing
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT_DRC = pathlib.Path("/opt/pdk/ihp-sg13g2/libs.tech/klayout/tech/drc")
KIT_JSON = [
    KIT_DRC / "rule_decks" / "sg13g2_tech_default.json",
    KIT_DRC.parent.parent / "python" / "sg13g2_pycell_lib" / "sg13g2_tech_mod.json",
]


# Layers as the deck forms them, with their rules as (rule, JSON key). A window rule gives its
# minimum, maximum and window size. TopMetal2 belongs to the chip and is shown only.
class Layer:
    def __init__(self, name, sources, minimum=None, maximum=None, window=None, slit=None, judged=True):
        self.name = name
        self.sources = sources
        self.minimum = minimum
        self.maximum = maximum
        self.window = window
        self.slit = slit
        self.judged = judged
        self.worst = None


def metal(name, number, short, minimum, maximum, judged=True):
    window = None
    if short.startswith("M"):
        window = ((f"{short}Fil.h", "MFil_h"), (f"{short}Fil.k", "MFil_k"), "MFil_h_w")
    return Layer(name, [(number, 0), (number, 22)], minimum, maximum, window, slit=(number, 24), judged=judged)


LAYERS = [
    Layer("Activ", [(1, 0), (1, 22), (1, 20)], ("AFil.g", "AFil_g"), ("AFil.g1", "AFil_g1"),
          (("AFil.g2", "AFil_g2"), ("AFil.g3", "AFil_g3"), "AFil_g_w")),
    Layer("GatPoly", [(5, 0), (5, 22)], ("GFil.g", "GFil_g")),
    metal("Metal1", 8, "M1", ("M1.j", "M1_j"), ("M1.k", "M1_k")),
    metal("Metal2", 10, "M2", ("M2.j", "Mn_j"), ("M2.k", "Mn_k")),
    metal("Metal3", 30, "M3", ("M3.j", "Mn_j"), ("M3.k", "Mn_k")),
    metal("Metal4", 50, "M4", ("M4.j", "Mn_j"), ("M4.k", "Mn_k")),
    metal("Metal5", 67, "M5", ("M5.j", "Mn_j"), ("M5.k", "Mn_k")),
    metal("TopMetal1", 126, "TM1", ("TM1.c", "TM1_c"), ("TM1.d", "TM1_d")),
    metal("TopMetal2", 134, "TM2", ("TM2.c", "TM2_c"), ("TM2.d", "TM2_d"), judged=False),
    Layer("LBE", [(157, 0)], maximum=("LBE.i", "LBE_i")),
]

# slit markers of the deck (Slt.i) name the metal in their rule
SLIT_RULES = {"Metal1": "Slt.i_M1", "Metal2": "Slt.i_M2", "Metal3": "Slt.i_M3", "Metal4": "Slt.i_M4",
              "Metal5": "Slt.i_M5", "TopMetal1": "Slt.i_TM1", "TopMetal2": "Slt.i_TM2"}

# the deck prints densities with two decimals and computes its global areas unmerged
GLOBAL_TOLERANCE = 0.06
WINDOW_TOLERANCE = 0.0002

NUMBER = r"[-+0-9.e]+"
KNOWN_LINES = [re.compile(pattern) for pattern in [
    r"",
    r"#+",
    r"-+",
    r"\s*Density Report\s*#",
    r"Starting running IHP-SG13G2 Klayout DRC Density runset on \S+",
    r"Ruby Version for klayout: \S+",
    r"Loading database to memory is complete\.",
    r"IHP-SG13G2 Klayout DRC Density runset output at: \S+",
    r"Evaluate switches\.",
    r"Configured KLayout worker thread\(s\): \d+\.",
    r"Deep mode enabled: reading layers and preparing general derivations\.",
    r"PreCheck DRC enabled: false",
    r"Density sanity checks enabled: false",
    r"Density sanity markers are disabled \(set -rd density_sanity=true to enable\)\.",
    r"Read in polygons from layers\.",
    r"\w+ has \d+ polygons",
    r"Loaded (default|TECH) DRC rules values from \S+",
    r"The following rules values were missing in tech json and default values were used:",
    r"  - \w+",
    r"Starting density IHP-SG13G2 derivations\.",
    r"Starting IHP-SG13G2 DENSITY DRC rules\.",
    r"Computing \w+ area and density\.\.\.",
    r"Executing rule \S+",
    r"Layer areas and percentages \(units: um\^2\)",
    rf"\w+\s+Area\s+=\s*{NUMBER} µm²",
    r"KLayout DRC run for density table completed in [0-9.]+ seconds",
]]
CHIP_AREA = re.compile(rf"(No prBoundary found\. Using layout extent|Using prBoundary \(189/0\)|"
                       rf"Using EdgeSeal\.boundary \(39/4\)) for chip area: ({NUMBER}) um\^2\.")
CHIP_SOURCES = {"No prBoundary found. Using layout extent": "the layout's extent",
                "Using prBoundary (189/0)": "prBoundary 189/0", "Using EdgeSeal.boundary (39/4)": "EdgeSeal 39/4"}
TOTAL_AREA = re.compile(rf"(Total area of the design is|Total Area\s+=) ({NUMBER}) um\^2\.?")
CHIP_BOX = re.compile(rf"Using bbox \(({NUMBER}),({NUMBER});({NUMBER}),({NUMBER})\) for density window origin\.")
DENSITY = re.compile(rf"(\w+)\s+Density % =\s*({NUMBER})%\s+\[(.*)\]")
LOG_LINE = re.compile(r"\d{4}-\d\d-\d\d \d\d:\d\d:\d\d [+-]\d{4}: Memory Usage \(\d+K\) : (.*)")
RATIO = re.compile(rf"ratio_percent\s*:\s*({NUMBER})")
WINDOW_BOX = re.compile(rf"window_bbox_um\s*:\s*\(({NUMBER}),({NUMBER})\) - \(({NUMBER}),({NUMBER})\)")

errors = []


def fail(message):
    print(f"density_report: {message}")
    sys.exit(1)


def read_rules():
    rules = {}
    for path in KIT_JSON:
        if path.is_file():
            rules.update(json.loads(path.read_text())["drc_rules"])
    if not rules:
        fail("no rule values in the kit's JSON files")
    return rules


def read_log(run_dir):
    logs = sorted(pathlib.Path(run_dir).glob("*_density.log"))
    if len(logs) != 1:
        fail(f"expected one density log in {run_dir}, found {len(logs)}")
    lines = logs[0].read_text(errors="replace").splitlines()
    if not lines or not lines[0].startswith("# Logfile created on"):
        fail(f"{logs[0]} does not start as a deck log")
    result = {"densities": {}, "areas": []}
    unread = []
    for number, line in enumerate(lines[1:], 2):
        match = LOG_LINE.fullmatch(line)
        if not match:
            unread.append((number, line))
            continue
        message = match.group(1)
        if (found := DENSITY.fullmatch(message)):
            result["densities"][found.group(1)] = float(found.group(2))
        elif (found := CHIP_AREA.fullmatch(message)):
            result["chip_source"] = CHIP_SOURCES[found.group(1)]
            result["areas"].append(float(found.group(2)))
        elif (found := TOTAL_AREA.fullmatch(message)):
            result["areas"].append(float(found.group(2)))
        elif (found := CHIP_BOX.fullmatch(message)):
            result["chip_box"] = db.DBox(*(float(value) for value in found.groups()))
        elif not any(pattern.fullmatch(message) for pattern in KNOWN_LINES):
            unread.append((number, line))
    for number, line in unread:
        errors.append(f"{logs[0].name}:{number}: unread line '{line}'")
    if not lines[-1].endswith("seconds") or "completed in" not in lines[-1]:
        errors.append(f"{logs[0].name} does not end with the deck's completion line")
    for key in ("chip_box", "chip_source"):
        if key not in result:
            fail(f"{logs[0].name} gives no {key.replace('_', ' ')}")
    if max(result["areas"]) - min(result["areas"]) > 0.01:
        fail(f"{logs[0].name} gives differing chip areas {result['areas']}")
    result["chip_area"] = result["areas"][0]
    return logs[0], result


def read_markers(run_dir):
    databases = sorted(pathlib.Path(run_dir).glob("*_density.lyrdb"))
    if len(databases) != 1:
        fail(f"expected one density database in {run_dir}, found {len(databases)}")
    try:
        root = ElementTree.parse(databases[0]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {databases[0]}: {error}")
    items = root.find("items")
    if items is None:
        fail(f"{databases[0]} has no items section")
    markers = []
    for item in items.findall("item"):
        category = item.findtext("category", "").strip().strip("'")
        texts = [value.text or "" for value in item.iter("value")]
        box = ratio = None
        for text in texts:
            if (found := WINDOW_BOX.search(text)):
                box = tuple(float(value) for value in found.groups())
            if (found := RATIO.search(text)):
                ratio = float(found.group(1))
        markers.append((category, box, ratio))
    return databases[0], markers


def window_starts(low, high, size, step):
    if high - low <= size:
        return [low]
    count = 1 + math.floor((high - low - size) / step + 1e-9)
    starts = [low + index * step for index in range(count)]
    if high - (starts[-1] + size) > 1e-6:
        starts.append(high - size)
    return starts


layout = None


def layer_area(task):
    name, box = task
    layer = next(item for item in LAYERS if item.name == name)
    top = layout.top_cell()
    clip = db.Region(box)
    region = db.Region()
    for source in layer.sources:
        index = layout.find_layer(*source)
        if index is not None:
            region += db.Region(top.begin_shapes_rec_touching(index, box))
    if layer.slit:
        index = layout.find_layer(*layer.slit)
        if index is not None:
            region -= db.Region(top.begin_shapes_rec_touching(index, box))
    return (region & clip).area()


def main():
    global layout
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("run_dir")
    parser.add_argument("output_dir")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    rules = read_rules()
    log, deck = read_log(options.run_dir)
    database, markers = read_markers(options.run_dir)

    layout = db.Layout()
    layout.read(options.gds)
    if len(layout.top_cells()) != 1:
        fail(f"{options.gds} has {len(layout.top_cells())} top cells")
    dbu = layout.dbu
    chip = deck["chip_box"]
    chip_area = deck["chip_area"]
    if abs(chip.area() - chip_area) > 1e-3 * chip_area:
        fail(f"the deck's chip box {chip} does not give its chip area {chip_area}")

    # the deck's windows, on the size and half-size step of its with_density_backup
    windows = {}
    for layer in LAYERS:
        if layer.window:
            size = rules[layer.window[2]]
            windows[size] = [db.DBox(x, y, x + size, y + size)
                             for y in window_starts(chip.bottom, chip.top, size, size / 2)
                             for x in window_starts(chip.left, chip.right, size, size / 2)]

    # areas over cells cut at every window edge, so that each window is a sum of cells
    xs = {chip.left, chip.right} | {x for boxes in windows.values() for box in boxes for x in (box.left, box.right)}
    ys = {chip.bottom, chip.top} | {y for boxes in windows.values() for box in boxes for y in (box.bottom, box.top)}
    xs |= {x * 100.0 for x in range(math.ceil(chip.left / 100), math.ceil(chip.right / 100))}
    ys |= {y * 100.0 for y in range(math.ceil(chip.bottom / 100), math.ceil(chip.top / 100))}
    xs = sorted(x for x in xs if chip.left <= x <= chip.right)
    ys = sorted(y for y in ys if chip.bottom <= y <= chip.top)
    cells = [db.DBox(left, bottom, right, top).to_itype(dbu)
             for left, right in zip(xs, xs[1:]) for bottom, top in zip(ys, ys[1:])]
    tasks = [(layer.name, cell) for layer in LAYERS for cell in cells]
    with multiprocessing.get_context("fork").Pool(options.threads) as pool:
        areas = dict(zip([(name, cell.to_s()) for name, cell in tasks], pool.map(layer_area, tasks, chunksize=8)))

    def measured(name, box):
        inside = box.to_itype(dbu)
        total = sum(areas[(name, cell.to_s())] for cell in cells if inside.contains(cell.p1) and inside.contains(cell.p2))
        return total * dbu * dbu / (inside.area() * dbu * dbu)

    # every window of every window rule
    rows = []
    window_lines = [f"{'rule':10} {'layer':10} {'window (um)':44} {'density %':>9} {'limit %':>8} result"]
    categories = {}
    for layer in LAYERS:
        for rule in (layer.minimum, layer.maximum):
            if rule:
                categories[rule[0]] = layer
        if layer.name in SLIT_RULES:
            categories[SLIT_RULES[layer.name]] = layer
        if layer.window:
            (minimum_rule, minimum_key), (maximum_rule, maximum_key), size_key = layer.window
            categories[minimum_rule] = categories[maximum_rule] = layer
            low, high = rules[minimum_key], rules[maximum_key]
            for box in windows[rules[size_key]]:
                ratio = measured(layer.name, box)
                for rule, limit, bad in ((minimum_rule, low, ratio < low), (maximum_rule, high, ratio > high)):
                    text = f"({box.left:.2f}, {box.bottom:.2f}) - ({box.right:.2f}, {box.top:.2f})"
                    window_lines.append(f"{rule:10} {layer.name:10} {text:44} {ratio * 100:9.3f} {limit * 100:8.2f} "
                                        f"{'fails' if bad else 'passes'}")
                    key = (rule, round(box.left, 2), round(box.bottom, 2))
                    rows.append((key, ratio, bad, layer))
                margin = min(ratio - low, high - ratio)
                if layer.worst is None or margin < layer.worst[0]:
                    layer.worst = (margin, ratio, box)

    # the deck's markers against the measured windows
    flagged = {}
    for category, box, ratio in markers:
        if category not in categories:
            errors.append(f"{database.name}: marker of unknown rule {category}")
            continue
        if box:
            flagged[(category, round(box[0], 2), round(box[1], 2))] = ratio
    for key, ratio, bad, layer in rows:
        if bad and key not in flagged:
            errors.append(f"{key[0]} window at ({key[1]}, {key[2]}) measures {ratio * 100:.3f}% but has no marker")
        if key in flagged and abs(flagged[key] - ratio * 100) > WINDOW_TOLERANCE * 100:
            errors.append(f"{key[0]} window at ({key[1]}, {key[2]}) measures {ratio * 100:.3f}%, "
                          f"the deck {flagged[key]:.3f}%")
    differences = [abs(flagged[key] - ratio * 100) for key, ratio, *_ in rows if key in flagged]
    known = {key for key, *_ in rows}
    for key in flagged:
        if key not in known:
            errors.append(f"the deck flags a {key[0]} window at ({key[1]}, {key[2]}) outside the measured windows")

    # the table
    lines = [f"density of {options.gds} by {log.name}",
             f"chip area {chip_area:.2f} um2 ({deck['chip_source']}), windows of "
             f"{', '.join(f'{size:.0f} um' for size in windows)} at half-size steps, measured here",
             "",
             f"{'layer':10} {'density %':>9} {'worst window %':>15}  {'rule':34} {'markers':>7}  result"]
    failed = []
    global_differences = []
    for layer in LAYERS:
        density = deck["densities"].get(layer.name)
        if density is None:
            errors.append(f"{log.name} gives no density of {layer.name}")
            continue
        whole = sum(areas[(layer.name, cell.to_s())] for cell in cells) * dbu * dbu / chip_area
        global_differences.append(abs(whole * 100 - density))
        if abs(whole * 100 - density) > GLOBAL_TOLERANCE:
            errors.append(f"{layer.name} measures {whole * 100:.2f}% over the chip, the deck {density:.2f}%")
        own = [category for category, *_ in markers if categories.get(category) is layer]
        parts = []
        low = rules[layer.minimum[1]] if layer.minimum else None
        high = rules[layer.maximum[1]] if layer.maximum else None
        if low is not None and high is not None:
            parts.append(f"{low * 100:.0f}% to {high * 100:.0f}%")
        elif low is not None:
            parts.append(f"at least {low * 100:.0f}%")
        else:
            parts.append(f"at most {high * 100:.0f}%")
        if layer.window:
            parts.append(f"window {rules[layer.window[0][1]] * 100:.0f}% to {rules[layer.window[1][1]] * 100:.0f}%")
        bad = bool(own) or (low is not None and density < low * 100) or (high is not None and density > high * 100)
        bad = bad or any(row_bad for _, _, row_bad, row_layer in rows if row_layer is layer)
        worst = f"{layer.worst[1] * 100:15.2f}" if layer.worst else f"{'-':>15}"
        result = ("fails" if bad else "passes") if layer.judged else "chip's, not judged"
        lines.append(f"{layer.name:10} {density:9.2f} {worst}  {', '.join(parts):34} {len(own):7}  {result}")
        if bad and layer.judged:
            failed.append(layer.name)
    worst_lines = [f"worst {layer.name} window: ({layer.worst[2].left:.2f}, {layer.worst[2].bottom:.2f}) - "
                   f"({layer.worst[2].right:.2f}, {layer.worst[2].top:.2f}), {layer.worst[1] * 100:.3f}%"
                   for layer in LAYERS if layer.worst]
    lines += [""] + worst_lines + [
        f"largest difference of a measured density from the deck's: {max(global_differences, default=0):.3f} "
        f"over the chip, {max(differences, default=0):.3f} in {len(differences)} flagged windows (percentage points)"]

    output = pathlib.Path(options.output_dir)
    output.mkdir(parents=True, exist_ok=True)
    (output / "windows.txt").write_text("\n".join(window_lines) + "\n")
    verdict = []
    for error in errors:
        verdict.append(f"density_report: {error}")
    if failed:
        verdict.append(f"density_report: outside the rules: {', '.join(failed)}")
    if not errors and not failed:
        verdict.append("density_report: every layer of the block within its rule")
    (output / "density.txt").write_text("\n".join(lines + [""] + verdict) + "\n")
    print("\n".join(lines + [""] + verdict))
    print(f"density_report: every window in {output / 'windows.txt'}")
    if errors or failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
