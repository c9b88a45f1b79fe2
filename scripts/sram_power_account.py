#!/usr/bin/env python3
"""SRAM power of the workload, from counted clock edges and the typical Liberty, against the sign-off."""

import argparse
import json
import re
import sys
from pathlib import Path

MEMORIES = [
    ("LB", "u_line_buffer.u_lb.u_macro"),
    ("RL0", "u_residual_lines.u_rl0.u_macro"),
    ("RL1", "u_residual_lines.u_rl1.u_macro"),
    ("CS", "u_noise_estimator.u_cs.u_macro"),
    ("CF0", "u_predictor.u_cf0.u_macro"),
    ("CF1", "u_predictor.u_cf1.u_macro"),
    ("CF2", "u_predictor.third_macro.u_cf2.u_macro"),
]
LINE_MEMORIES = ("LB", "RL0", "RL1", "CS")

# enable states of a port, indexed {MEN, WEN, REN} as the probe prints them
READ, WRITE, BOTH, IDLE = 0b101, 0b110, 0b111, 0b100
DESELECTED = (0b000, 0b001, 0b010, 0b011)


class AccountError(Exception):
    pass


# liberty reading

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.children = []

    def find(self, kind, name=None):
        return [child for child in self.children if child.kind == kind and (name is None or child.args[:1] == [name])]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = text.replace("\\\n", " ")
    return [token[1:-1] if token.startswith('"') else token for token in TOKEN.findall(text)]


def parse_liberty(path):
    try:
        tokens = tokens_of(Path(path).read_text())
    except OSError as error:
        raise AccountError(f"cannot read Liberty {path}: {error}")
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise AccountError(f"{path}: ends inside a group")
        token = tokens[position]
        if expected is not None and token != expected:
            raise AccountError(f"{path}: '{expected}' expected, '{token}' found at token {position}")
        position += 1
        return token

    def body(group):
        while True:
            name = take()
            if name == "}":
                return
            following = take()
            if following == ":":
                group.attributes[name] = take()
                if position < len(tokens) and tokens[position] == ";":
                    take()
            elif following == "(":
                # a bus range such as A_ADDR[7:0] comes as three tokens
                words = []
                while (token := take()) != ")":
                    words.append(token)
                args = [arg for arg in "".join(words).split(",") if arg] if words != [","] else []
                if position < len(tokens) and tokens[position] == "{":
                    take()
                    child = Group(name, args)
                    body(child)
                    group.children.append(child)
                else:
                    group.complex[name] = args
                    if position < len(tokens) and tokens[position] == ";":
                        take()
            else:
                raise AccountError(f"{path}: cannot parse the statement '{name} {following}'")

    if not tokens or tokens[0] != "library":
        raise AccountError(f"{path}: no library group")
    take("library")
    take("(")
    library = Group("library", [take()])
    take(")")
    take("{")
    body(library)
    return library


def scalar(group, kind, where):
    tables = group.find(kind)
    if len(tables) != 1:
        raise AccountError(f"{where}: {len(tables)} {kind} groups, one expected")
    values = tables[0].complex.get("values")
    if not values or len(values) != 1 or "," in values[0]:
        raise AccountError(f"{where}: {kind} is not a scalar")
    return float(values[0])


def conjunction(expression, where):
    """Literals of a 'when' made only of ANDs, as {pin: level}."""
    text = expression.replace("(", " ").replace(")", " ")
    if "|" in text or "^" in text:
        raise AccountError(f"{where}: when '{expression}' is not a conjunction")
    literals = {}
    for term in re.split(r"[&*]|\s+", text):
        term = term.strip()
        if not term:
            continue
        level = not term.startswith("!")
        pin = term.lstrip("!").strip()
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", pin):
            raise AccountError(f"{where}: cannot read the literal '{term}' of when '{expression}'")
        literals[pin] = level
    return literals


def expand(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    low, high = sorted((int(match.group(2)), int(match.group(3))))
    return [f"{match.group(1)}[{bit}]" for bit in range(low, high + 1)]


class Macro:
    """Energies of one cell of the typical Liberty, in pJ per event and uW."""

    def __init__(self, path, cell_name):
        library = parse_liberty(path)
        self.path = path
        self.name = cell_name
        capacitance = library.complex.get("capacitive_load_unit")
        if capacitance != ["1", "pf"] or library.attributes.get("voltage_unit") != "1V":
            raise AccountError(f"{path}: internal energy is not in pJ (load unit {capacitance}, voltage unit "
                               f"{library.attributes.get('voltage_unit')})")
        leakage_unit = library.attributes.get("leakage_power_unit")
        scale = {"1nW": 1e-3, "1uW": 1.0, "1mW": 1e3}.get(leakage_unit)
        if scale is None:
            raise AccountError(f"{path}: leakage unit {leakage_unit} not known")
        cells = library.find("cell", cell_name)
        if len(cells) != 1:
            raise AccountError(f"{path}: no cell {cell_name}")
        cell = cells[0]
        if "cell_leakage_power" not in cell.attributes:
            raise AccountError(f"{path}: cell {cell_name} has no cell_leakage_power")
        self.leakage_uw = float(cell.attributes["cell_leakage_power"]) * scale

        # every input pin's internal power, bus members expanded
        self.pins = {}
        pin_groups = list(cell.find("pin"))
        for bus in cell.find("bus"):
            pin_groups += bus.find("pin")
        for pin in pin_groups:
            entries = []
            for power in pin.find("internal_power"):
                where = f"{cell_name} pin {pin.args[0]}"
                energy = (scalar(power, "rise_power", where), scalar(power, "fall_power", where))
                when = conjunction(power.attributes["when"], where) if "when" in power.attributes else {}
                entries.append((when, energy))
            if entries:
                for name in expand(pin.args[0]):
                    self.pins.setdefault(name, []).extend(entries)

        self.ports = sorted({name[0] for name in self.pins if re.fullmatch(r"[A-Z]_CLK", name)})
        if not self.ports:
            raise AccountError(f"{path}: cell {cell_name} has no internal power on a clock pin")
        self.clock = {port: self.clock_states(port) for port in self.ports}

    def clock_states(self, port):
        """Energy of one clock cycle (rise and fall) of pin PORT_CLK in each enable state."""
        enables = [f"{port}_MEN", f"{port}_WEN", f"{port}_REN"]
        states = {}
        for state in range(8):
            levels = {pin: bool(state >> (2 - index) & 1) for index, pin in enumerate(enables)}
            matches = [energy for when, energy in self.pins[f"{port}_CLK"]
                       if all(levels.get(pin) == level for pin, level in when.items())]
            if len(matches) != 1:
                raise AccountError(f"{self.path}: {len(matches)} internal_power groups of {port}_CLK match "
                                   f"MEN={levels[enables[0]]:d} WEN={levels[enables[1]]:d} "
                                   f"REN={levels[enables[2]]:d}, one expected")
            states[state] = sum(matches[0])
        return states


# inputs of a run

def read_counts(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise AccountError(f"cannot read counts {path}: {error}")
    if "BENCH PASS" not in lines:
        raise AccountError(f"{path}: the testbench run did not pass")
    run = None
    ports = {}
    for line in lines:
        if line.startswith("SRAM run "):
            match = re.fullmatch(r"SRAM run ([\d.]+) ns, pix_clk cycles (\d+), pixels (\d+), "
                                 r"memory test cycles (\d+)", line)
            if not match:
                raise AccountError(f"{path}: cannot read '{line}'")
            run = dict(time_ns=float(match.group(1)), cycles=int(match.group(2)), pixels=int(match.group(3)),
                       bist=int(match.group(4)))
        elif line.startswith("SRAM port "):
            fields = line.split()
            if len(fields) != 15 or fields[13] != "unknown":
                raise AccountError(f"{path}: cannot read '{line}'")
            memory, port, cell = fields[2:5]
            ports[(memory, port)] = dict(cell=cell, states=[int(value) for value in fields[5:13]],
                                         unknown=int(fields[14]))
        elif line.startswith("SRAM"):
            raise AccountError(f"{path}: cannot read '{line}'")
    if run is None:
        raise AccountError(f"{path}: no run line")
    if run["bist"]:
        raise AccountError(f"{path}: the memory test ran in {run['bist']} cycles of the workload")
    for memory, _ in MEMORIES:
        if (memory, "A") not in ports:
            raise AccountError(f"{path}: no counts for {memory}")
    return run, ports


def read_activity(path, prefixes):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    try:
        with open(path) as file:
            for line in file:
                if "u_macro." not in line:
                    continue
                match = pattern.match(line)
                if not match:
                    raise AccountError(f"{path}: cannot read '{line.strip()}'")
                name = match.group(1).replace("\\", "")
                if name.startswith(prefixes):
                    activity[name] = (float(match.group(2)), float(match.group(3)))
    except OSError as error:
        raise AccountError(f"cannot read activity {path}: {error}")
    return activity


def read_instances(path):
    table = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise AccountError(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w",
                                                  "total_w"]:
        raise AccountError(f"{path}: unexpected header")
    for line in lines[1:]:
        fields = line.split("\t")
        if fields[0].endswith(".u_macro") or fields[1].startswith("RM_IHPSG13"):
            table[fields[0]] = dict(cell=fields[1], internal=float(fields[2]) * 1e3,
                                    switching=float(fields[3]) * 1e3, leakage=float(fields[4]) * 1e3,
                                    total=float(fields[5]) * 1e3)
    return table


# accounts

def counted(macro, port, states, time_ns):
    """Clock energy of the counted edges, in mW."""
    energy = macro.clock[port]
    return sum(count * energy[state] for state, count in enumerate(states)) / time_ns


def signoff_reading(macro, instance, activity):
    """The power check's internal power of one macro, in mW, split into clock pins and other pins."""
    clock = other = 0.0
    for pin, entries in macro.pins.items():
        key = f"{instance}.{pin}"
        if key not in activity:
            continue
        density = activity[key][0]
        for when, energy in entries:
            probability = 1.0
            for literal, level in when.items():
                literal_key = f"{instance}.{literal}"
                if literal_key not in activity:
                    raise AccountError(f"no activity for {literal_key}, which a 'when' of {pin} reads")
                duty = activity[literal_key][1]
                probability *= duty if level else 1.0 - duty
            power = sum(energy) / 2 * density * probability * 1e-9
            if re.fullmatch(r"[A-Z]_(BIST_)?CLK", pin):
                clock += power
            else:
                other += power
    return clock, other


def load_release(label, counts_path, signoff_dir, macros):
    run, ports = read_counts(counts_path)
    signoff = Path(signoff_dir)
    instances = read_instances(signoff / "power" / "instances.tsv")
    prefixes = tuple(instance + "." for _, instance in MEMORIES)
    activity = read_activity(signoff / "activity" / "activity.tcl", prefixes)
    rows = []
    for memory, instance in MEMORIES:
        memory_ports = sorted(port for name, port in ports if name == memory)
        cell = ports[(memory, "A")]["cell"]
        if cell not in macros:
            raise AccountError(f"no Liberty for {cell}")
        macro = macros[cell]
        if memory_ports != macro.ports:
            raise AccountError(f"{counts_path}: {memory} counted on ports {memory_ports}, {cell} has {macro.ports}")
        if instance not in instances:
            raise AccountError(f"{signoff}/power/instances.tsv: no {instance}")
        if instances[instance]["cell"] != cell:
            raise AccountError(f"{instance} is {instances[instance]['cell']} in the sign-off, {cell} in the run")
        states = [sum(ports[(memory, port)]["states"][state] for port in memory_ports) for state in range(8)]
        clock_counted = sum(counted(macro, port, ports[(memory, port)]["states"], run["time_ns"])
                            for port in memory_ports)
        clock_read, other_read = signoff_reading(macro, instance, activity)
        rows.append(dict(
            memory=memory, cell=cell, macro=macro, ports=memory_ports, states=states,
            unknown=sum(ports[(memory, port)]["unknown"] for port in memory_ports),
            reads=states[READ] + states[BOTH], writes=states[WRITE] + states[BOTH],
            deselected=sum(states[state] for state in DESELECTED),
            clock_counted=clock_counted, leakage=macro.leakage_uw * 1e-3,
            clock_read=clock_read, other_read=other_read, signoff=instances[instance]))
    try:
        power = json.loads((signoff / "report.json").read_text())["figures"]["power_mw"]
    except (OSError, ValueError, KeyError) as error:
        raise AccountError(f"{signoff}/report.json: no power figure ({error})")
    return dict(label=label, run=run, rows=rows, power=power)


# tables

def table(headers, rows, aligns=None):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    aligns = aligns or ["<"] + [">"] * (len(headers) - 1)
    lines = ["  ".join(f"{str(cell):{align}{width}}" for cell, align, width in zip(headers, aligns, widths))]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(f"{str(cell):{align}{width}}" for cell, align, width in zip(row, aligns, widths)))
    return "\n".join(lines)


def report(releases, macros, plan, goals):
    out = ["Made by scripts/sram_power_account.py.", ""]

    out.append("Clock pin energy per cycle (rise and fall), pJ, and leakage, uW, of the typical Liberty")
    rows = []
    for name, macro in sorted(macros.items()):
        for port in macro.ports:
            energy = macro.clock[port]
            rows.append([f"{name} {port}", f"{energy[READ]:.4f}", f"{energy[WRITE]:.4f}", f"{energy[BOTH]:.4f}",
                         f"{energy[IDLE]:.4f}", f"{energy[0b000]:.4f}", f"{energy[0b001]:.4f}",
                         f"{energy[0b010]:.4f}", f"{energy[0b011]:.4f}", f"{macro.leakage_uw:.3f}"])
    out.append(table(["cell port", "read 101", "write 110", "both 111", "idle 100", "off 000", "off 001",
                      "off 010", "off 011", "leak uW"], rows))
    out.append("States are MEN WEN REN at the rising clock edge.")
    out.append("")

    for release in releases:
        run = release["run"]
        out.append(f"Counts, release {release['label']}: {run['cycles']} pix_clk edges, {run['pixels']} pixels, "
                   f"{run['time_ns']:.1f} ns ({run['cycles'] / run['pixels']:.4f} cycles per pixel)")
        rows = []
        for row in release["rows"]:
            pixels = run["pixels"]
            rows.append([row["memory"], "+".join(row["ports"]), row["reads"], row["writes"], row["deselected"],
                         row["unknown"], f"{row['reads'] / pixels:.4f}", f"{row['writes'] / pixels:.4f}",
                         f"{row['deselected'] / pixels:.4f}",
                         " ".join(f"{state:03b}:{count}" for state, count in enumerate(row["states"]) if count)])
        out.append(table(["memory", "ports", "reads", "writes", "deselected", "unknown", "reads/px", "writes/px",
                          "desel/px", "edges by state"], rows))
        out.append("")

    for release in releases:
        out.append(f"Power, mW, release {release['label']}")
        rows = []
        totals = [0.0] * 7
        for row in release["rows"]:
            signoff = row["signoff"]
            values = [row["clock_counted"], row["leakage"], row["clock_counted"] + row["leakage"],
                      row["clock_read"], row["other_read"], signoff["internal"], signoff["total"]]
            totals = [total + value for total, value in zip(totals, values)]
            rows.append([row["memory"]] + [f"{value:.4f}" for value in values])
        rows.append(["sum"] + [f"{value:.4f}" for value in totals])
        release["totals"] = totals
        out.append(table(["memory", "clock count", "leakage", "account", "clock, s-o", "pins, s-o",
                          "internal, s-o", "total, s-o"], rows))
        out.append("Account: counted edges by the clock energies, plus leakage. S-o: the power check's own terms, "
                   "clock and other pins from its activity, internal and total from its instance table.")
        out.append("")

    rows = []
    pairs = {}
    for release in releases:
        pairs.setdefault(release["grade"], {})[release["generation"]] = release
    for grade, pair in sorted(pairs.items()):
        if "1.5" not in pair:
            continue
        if "2.0" not in pair:
            raise AccountError(f"grade {grade} has release 1.5 and not 2.0")
        old, new = pair["1.5"], pair["2.0"]

        def lines(release, key):
            return sum(row[key] for row in release["rows"] if row["memory"] in LINE_MEMORIES)

        def signoff_total(release):
            return sum(row["signoff"]["total"] for row in release["rows"] if row["memory"] in LINE_MEMORIES)

        account = (lines(old, "clock_counted") + lines(old, "leakage")) \
            - (lines(new, "clock_counted") + lines(new, "leakage"))
        clock = (lines(new, "clock_counted") - lines(new, "clock_read")) \
            - (lines(old, "clock_counted") - lines(old, "clock_read"))
        pins = lines(old, "other_read") - lines(new, "other_read")
        measured = signoff_total(old) - signoff_total(new)
        pixels_per_ns = new["run"]["pixels"] / new["run"]["time_ns"]
        estimate = len(LINE_MEMORIES) * (plan["1.5"] - plan["2.0"]) * pixels_per_ns
        rest = measured - account - clock - pins
        rows.append([grade, f"{estimate:.2f}", f"{account:.2f}", f"{clock:+.2f}", f"{pins:+.2f}", f"{rest:+.2f}",
                     f"{measured:.2f}"])
    if rows:
        out.append("Line memory saving, mW (LB, RL0, RL1, CS)")
        out.append(table(["grade", "plan's terms", "counted account", "clock reading", "other pins", "switching",
                          "sign-off"], rows))
        out.append(f"Plan's terms: {plan['1.5']:.2f} pJ a pixel in 1.5 (2P read and write) and {plan['2.0']:.2f} pJ "
                   "in 2.0 (half a 1P read and half a 1P write), at the run's pixel rate. Clock reading: the "
                   "sign-off's clock pin power below the counted account, 2.0 less 1.5. Other pins: the sign-off's "
                   "internal power of the address, data and enable pins, 1.5 less 2.0. Switching: the rest of the "
                   "sign-off's difference, its net switching and leakage.")
        out.append("")

    # the power check charges each clock pin state by the product of the enable duties, which in this release
    # misses that REN is the complement of WEN, so the counted clock energy takes the place of its reading
    out.append("Workload power of this release with the counted SRAM clock energy, mW")
    rows = []
    failed = []
    for release in releases:
        if release["generation"] != "2.0":
            continue
        if release["grade"] not in goals:
            raise AccountError(f"no power goal for {release['grade']}")
        goal = goals[release["grade"]]
        counted_clock = sum(row["clock_counted"] for row in release["rows"])
        read_clock = sum(row["clock_read"] for row in release["rows"])
        corrected = release["power"] - read_clock + counted_clock
        verdict = "met" if corrected <= goal else "missed"
        if corrected > goal:
            failed.append(release["grade"])
        rows.append([release["grade"], f"{release['power']:.2f}", f"{read_clock:.2f}", f"{counted_clock:.2f}",
                     f"{corrected:.2f}", f"{goal:.1f}", verdict])
    out.append(table(["grade", "sign-off", "SRAM clock, s-o", "SRAM clock, counted", "corrected", "goal",
                      "verdict"], rows))
    return "\n".join(out) + "\n", failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, nargs="+", help="typical Liberty files of the macros")
    parser.add_argument("--run", required=True, action="append", nargs=4,
                        metavar=("RELEASE", "GRADE", "COUNTS", "SIGNOFF"),
                        help="release (1.5 or 2.0), grade label, probe log and sign-off folder")
    parser.add_argument("--goal", action="append", nargs=2, default=[], metavar=("GRADE", "MW"),
                        help="power goal of a grade, which the corrected power must meet")
    parser.add_argument("--out", help="file for the tables, besides standard output")
    options = parser.parse_args()
    try:
        macros = {}
        for path in options.liberty:
            cell = re.sub(r"_(typ|slow|fast)_.*\.lib$", "", Path(path).name)
            macros[cell] = Macro(path, cell)
        releases = []
        for generation, grade, counts, signoff in options.run:
            if generation not in ("1.5", "2.0"):
                raise AccountError(f"release {generation} is neither 1.5 nor 2.0")
            release = load_release(f"{generation} at {grade}", counts, signoff, macros)
            release.update(generation=generation, grade=grade)
            releases.append(release)
        two_port = macros.get("RM_IHPSG13_2P_512x32_c2_bm_bist")
        one_port = macros.get("RM_IHPSG13_1P_256x64_c2_bm_bist")
        if two_port is None or one_port is None:
            raise AccountError("the line memories' Liberty files are not both given")
        plan = {"1.5": two_port.clock["A"][READ] + two_port.clock["B"][WRITE],
                "2.0": (one_port.clock["A"][READ] + one_port.clock["A"][WRITE]) / 2}
        goals = {grade: float(value) for grade, value in options.goal}
        text, failed = report(releases, macros, plan, goals)
    except AccountError as error:
        print(f"sram-power-account: FAIL, {error}", file=sys.stderr)
        return 1
    sys.stdout.write(text)
    if options.out:
        Path(options.out).parent.mkdir(parents=True, exist_ok=True)
        Path(options.out).write_text(text)
    if failed:
        print(f"sram-power-account: FAIL, corrected power above the goal at {', '.join(failed)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
