#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCK_PORTS = ("pix_clk", "hclk")

# cell kinds by master name; a master that matches none stops the split
KINDS = (
    ("macro", re.compile(r"RM_IHPSG13_\w+$")),
    ("flop", re.compile(r"sg13g2_(s?dfrbpq?|sdfbbp|dlhr?q?|dllrq?)_\d+$")),
    ("gate", re.compile(r"sg13g2_s?lgcp_\d+$")),
    ("buffer", re.compile(r"sg13g2_(buf|dlygate4sd[123])_\d+$")),
    ("inverter", re.compile(r"sg13g2_inv_\d+$")),
    ("tie", re.compile(r"sg13g2_tie(hi|lo)$")),
    ("physical", re.compile(r"sg13g2_(fill|decap)_\d+$")),
    ("antenna", re.compile(r"sg13g2_antennanp$")),
    ("logic", re.compile(r"sg13g2_(a21oi?|a221oi|a22oi|and[234]|mux[24]|nand[234]b?|nor[234]b?|o21ai|or[234]"
                         r"|xn?or2|ebufn|einvn|sighold)(_\d+)?$")),
)

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z"}
MACRO_OUTPUT = re.compile(r"[AB]_DOUT$")
MACRO_CLOCK_PINS = {"A_CLK", "A_BIST_CLK"}

GROUPS = (
    ("macros", "SRAM macros"),
    ("flops", "Flops"),
    ("clock_buffers", "Clock buffers and inverters"),
    ("clock_gates", "Clock gates"),
    ("logic", "Other logic and buffers"),
    ("rest", "Fill, antenna, tie and spare cells"),
)

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


class SplitError(Exception):
    pass


def kind_of(cell):
    for kind, pattern in KINDS:
        if pattern.match(cell):
            return kind
    return None


def tokens(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    result = []
    for line_number, line in enumerate(text.split("\n"), 1):
        for match in TOKEN.finditer(line):
            escaped, word, number, mark = match.groups()
            if escaped is not None:
                result.append(("name", escaped, line_number))
            elif word is not None:
                result.append(("name", word, line_number))
            elif number is not None:
                result.append(("number", number, line_number))
            else:
                result.append(("mark", mark, line_number))
    if not result:
        raise SplitError(f"{path}: no Verilog in the file")
    return result


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.aliases = {}
        self.parse(tokens(Path(path).read_text(), path))
        self.link()

    def fail(self, line, message):
        raise SplitError(f"{self.path}:{line}: {message}")

    def statements(self, stream):
        statement = []
        for token in stream:
            if token[0] == "name" and token[1] == "endmodule" and not statement:
                continue
            if token == ("mark", ";", token[2]):
                yield statement
                statement = []
            else:
                statement.append(token)
        if statement:
            self.fail(statement[0][2], "statement without its semicolon")

    def parse(self, stream):
        modules = 0
        for statement in self.statements(stream):
            first = statement[0]
            if first[0] == "name" and first[1] == "module":
                modules += 1
                if modules > 1:
                    self.fail(first[2], "more than one module, the netlist must be flat")
            elif first[0] == "name" and first[1] in ("input", "output", "inout", "wire"):
                self.declaration(statement)
            elif first[0] == "name" and first[1] == "assign":
                self.assignment(statement)
            elif first[0] == "name" and len(statement) > 3 and statement[1][0] == "name" \
                    and statement[2][1] == "(":
                self.instance(statement)
            else:
                self.fail(first[2], f"cannot read the statement starting with '{first[1]}'")
        if modules != 1:
            raise SplitError(f"{self.path}: no module")

    def declaration(self, statement):
        position = 1
        width = None
        if statement[position][1] == "[":
            try:
                high, low = int(statement[position + 1][1]), int(statement[position + 3][1])
            except (ValueError, IndexError):
                self.fail(statement[0][2], "cannot read the range of a declaration")
            if statement[position + 2][1] != ":" or statement[position + 4][1] != "]":
                self.fail(statement[0][2], "cannot read the range of a declaration")
            width = (high, low)
            position += 5
        for token in statement[position:]:
            if token[1] == ",":
                continue
            if token[0] != "name":
                self.fail(token[2], f"unexpected '{token[1]}' in a declaration")
            if width:
                self.widths[token[1]] = width
            if statement[0][1] != "wire":
                self.ports[token[1]] = statement[0][1]

    def expression(self, statement, position):
        """Bits of the expression at position, and the position after it."""
        token = statement[position]
        if token[1] == "{":
            bits = []
            position += 1
            while True:
                part, position = self.expression(statement, position)
                bits += part
                mark = statement[position][1]
                position += 1
                if mark == "}":
                    return bits, position
                if mark != ",":
                    self.fail(token[2], "cannot read a concatenation")
        if token[0] == "number":
            return [None], position + 1
        if token[0] != "name":
            self.fail(token[2], f"unexpected '{token[1]}' in a connection")
        name = token[1]
        position += 1
        if position < len(statement) and statement[position][1] == "[":
            if statement[position + 2][1] != "]" or statement[position + 1][0] != "number":
                self.fail(token[2], "cannot read a bit select")
            return [f"{name}[{statement[position + 1][1]}]"], position + 3
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
        return [name], position

    def assignment(self, statement):
        try:
            equals = [token[1] for token in statement].index("=")
        except ValueError:
            self.fail(statement[0][2], "assign without '='")
        left, end = self.expression(statement, 1)
        right, last = self.expression(statement, equals + 1)
        if end != equals or last != len(statement) or len(left) != len(right):
            self.fail(statement[0][2], "cannot read the assign")
        for target, source in zip(left, right):
            if target is not None and source is not None:
                self.aliases[target] = source

    def instance(self, statement):
        cell, name, line = statement[0][1], statement[1][1], statement[0][2]
        if name in self.cells:
            self.fail(line, f"instance {name} appears twice")
        connections = {}
        position = 3
        while statement[position][1] != ")":
            if statement[position][1] != "." or statement[position + 2][1] != "(":
                self.fail(statement[position][2], f"cannot read the connections of {name}")
            pin = statement[position + 1][1]
            position += 3
            if statement[position][1] == ")":
                bits = []
            else:
                bits, position = self.expression(statement, position)
            if statement[position][1] != ")":
                self.fail(statement[position][2], f"cannot read pin {pin} of {name}")
            connections[pin] = bits
            position += 1
            if statement[position][1] == ",":
                position += 1
        if position != len(statement) - 1:
            self.fail(line, f"text after the connections of {name}")
        self.cells[name] = cell
        self.pins[name] = connections

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def is_output(self, cell, pin):
        if cell.startswith("RM_"):
            return bool(MACRO_OUTPUT.match(pin))
        return pin in OUTPUT_PINS

    def link(self):
        for name, connections in self.pins.items():
            cell = self.cells[name]
            for pin, bits in connections.items():
                output = self.is_output(cell, pin)
                for bit in bits:
                    if bit is None:
                        continue
                    net = self.resolve(bit)
                    if output:
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def net(self, name, pin):
        bits = self.pins[name].get(pin, [])
        if len(bits) != 1 or bits[0] is None:
            return None
        return self.resolve(bits[0])


def read_power(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SplitError(f"{path}:1: not a per-instance power table")
        for line_number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SplitError(f"{path}:{line_number}: {len(fields)} fields, 6 expected")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise SplitError(f"{path}:{line_number}: a power that is not a number")
            if not all(math.isfinite(value) for value in values):
                raise SplitError(f"{path}:{line_number}: a power that is not finite")
            if fields[0] in rows:
                raise SplitError(f"{path}:{line_number}: instance {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise SplitError(f"{path}: no instances")
    return rows


def clock_tree(netlist):
    """Tree cells and sinks of each clock port, with each cell's level and the clock or gate it serves."""
    tree = {}
    sinks = {}
    for clock in CLOCK_PORTS:
        if netlist.ports.get(clock) != "input":
            raise SplitError(f"{netlist.path}: no clock input {clock}")
        pending = [(netlist.resolve(clock), 0, (clock, None))]
        while pending:
            net, level, domain = pending.pop()
            for name, pin in netlist.loads.get(net, []):
                kind = kind_of(netlist.cells[name])
                if kind in ("buffer", "inverter") or (kind == "gate" and pin == "CLK"):
                    if name in tree:
                        raise SplitError(f"{netlist.path}: {name} is reached twice from the clock ports")
                    tree[name] = (level + 1, domain, kind)
                    output = "GCLK" if kind == "gate" else ("X" if kind == "buffer" else "Y")
                    next_domain = (domain[0], name) if kind == "gate" else domain
                    out = netlist.net(name, output)
                    if out is not None:
                        pending.append((out, level + 1, next_domain))
                    if kind == "gate":
                        sinks[(name, pin)] = domain
                elif kind == "flop" and pin == "CLK":
                    sinks[(name, pin)] = domain
                elif kind == "macro" and pin in MACRO_CLOCK_PINS:
                    sinks[(name, pin)] = domain
                elif kind == "antenna":
                    continue
                else:
                    raise SplitError(f"{netlist.path}: clock net {net} of {clock} reaches {name}/{pin} "
                                     f"({netlist.cells[name]}), which is no clock pin")
    return tree, sinks


def bank_of(name):
    base = name.split("$", 1)[0]
    return re.sub(r"(\[\d+\])+$", "", base)


def unit_of(name, group):
    if "." in name:
        return name.split(".", 1)[0]
    return "(clock tree, no unit)" if group == "clock_buffers" else "(logic, no unit)"


def split(netlist, power):
    tree, sinks = clock_tree(netlist)
    groups = {}
    missing = []
    for name, (cell, values) in power.items():
        kind = kind_of(cell)
        if kind is None:
            raise SplitError(f"{name}: cell {cell} is of no known kind")
        if name not in netlist.cells:
            if kind != "physical":
                missing.append(name)
            groups[name] = "rest"
            continue
        if netlist.cells[name] != cell:
            raise SplitError(f"{name}: {cell} in the power table, {netlist.cells[name]} in the netlist")
        if kind == "macro":
            groups[name] = "macros"
        elif kind == "flop":
            groups[name] = "flops"
        elif kind == "gate":
            groups[name] = "clock_gates"
        elif name in tree:
            groups[name] = "clock_buffers"
        elif kind in ("physical", "antenna", "tie"):
            groups[name] = "rest"
        elif name.startswith("spare_") and not any(
                netlist.loads.get(netlist.net(name, pin)) for pin in netlist.pins[name]
                if netlist.is_output(cell, pin) and netlist.net(name, pin) is not None):
            groups[name] = "rest"
        elif kind in ("buffer", "inverter", "logic"):
            groups[name] = "logic"
        else:
            raise SplitError(f"{name}: cannot place {cell} in a group")
    if missing:
        raise SplitError(f"{len(missing)} instances of the power table are not in the netlist, "
                         f"the first {missing[0]}")
    absent = [name for name in netlist.cells if name not in power]
    if absent:
        raise SplitError(f"{len(absent)} instances of the netlist are not in the power table, the first {absent[0]}")
    return groups, tree, sinks


def add(total, values):
    for index, value in enumerate(values):
        total[index] += value


def milliwatts(values):
    return [f"{value * 1e3:.3f}" for value in values]


def tables(netlist, power, groups, tree, sinks):
    result = []

    by_group = {key: [0, [0.0] * 4] for key, _ in GROUPS}
    whole = [0.0] * 4
    for name, (cell, values) in power.items():
        by_group[groups[name]][0] += 1
        add(by_group[groups[name]][1], values)
        add(whole, values)
    rows = [[label, str(by_group[key][0])] + milliwatts(by_group[key][1]) for key, label in GROUPS]
    rows.append(["Total", str(len(power))] + milliwatts(whole))
    result.append(("groups", "Power by group, mW",
                   ["Group", "Instances", "Internal", "Switching", "Leakage", "Total"], rows))

    units = defaultdict(lambda: [0, 0, [0.0] * 4])
    for name, (cell, values) in power.items():
        if groups[name] == "rest":
            continue
        unit = units[unit_of(name, groups[name])]
        unit[0] += 1
        unit[1] += groups[name] == "flops"
        add(unit[2], values)
    rows = [[unit, str(count), str(flops)] + milliwatts(values)
            for unit, (count, flops, values) in sorted(units.items(), key=lambda item: -item[1][2][3])]
    result.append(("units", "Power by unit, without fill, antenna, tie and spare cells, mW",
                   ["Unit", "Instances", "Flops", "Internal", "Switching", "Leakage", "Total"], rows))

    banks = defaultdict(lambda: [0, [0.0] * 4, set()])
    for name, (cell, values) in power.items():
        if groups[name] != "flops":
            continue
        bank = banks[bank_of(name)]
        bank[0] += 1
        add(bank[1], values)
        bank[2].add(describe_domain(sinks.get((name, "CLK")), name))
    rows = [[bank, str(count), ", ".join(sorted(classes))] + milliwatts(values)
            for bank, (count, values, classes) in sorted(banks.items(), key=lambda item: -item[1][1][3])]
    result.append(("banks", "Power by register bank, mW",
                   ["Bank", "Flops", "Clock", "Internal", "Switching", "Leakage", "Total"], rows))

    classes = defaultdict(lambda: [0, [0.0] * 4])
    for name, (cell, values) in power.items():
        if groups[name] != "flops":
            continue
        entry = classes[describe_domain(sinks.get((name, "CLK")), name)]
        entry[0] += 1
        add(entry[1], values)
    rows = [[label, str(count)] + milliwatts(values)
            for label, (count, values) in sorted(classes.items(), key=class_order)]
    result.append(("clock_classes", "Flops by clock and gate, mW",
                   ["Clock class", "Flops", "Internal", "Switching", "Leakage", "Total"], rows))

    levels = defaultdict(lambda: [0, [0.0] * 4])
    for name, (level, domain, kind) in tree.items():
        entry = levels[(domain[0], level, power[name][0])]
        entry[0] += 1
        add(entry[1], power[name][1])
    rows = [[clock, str(level), cell, str(count)] + milliwatts(values)
            for (clock, level, cell), (count, values) in sorted(levels.items(), key=lambda item: (
                CLOCK_PORTS.index(item[0][0]), item[0][1], item[0][2]))]
    result.append(("tree_levels", "Clock tree by level and cell, mW",
                   ["Clock", "Level", "Cell", "Cells", "Internal", "Switching", "Leakage", "Total"], rows))

    rows = []
    for clock in CLOCK_PORTS:
        fanouts = []
        for name, (level, domain, kind) in tree.items():
            if domain[0] != clock or kind == "gate":
                continue
            loads = netlist.loads.get(netlist.net(name, "X" if kind == "buffer" else "Y"), [])
            if any(load[0] in tree and tree[load[0]][2] != "gate" for load in loads):
                continue
            fanouts.append(sum(1 for load in loads if load in sinks))
        if not fanouts:
            raise SplitError(f"{clock} has no leaf buffer")
        rows.append([clock, str(len(fanouts)), str(min(fanouts)), f"{sum(fanouts) / len(fanouts):.1f}",
                     str(max(fanouts)), str(sum(1 for fanout in fanouts if fanout <= 2))])
    result.append(("leaf_sinks", "Sinks of each leaf buffer",
                   ["Clock", "Leaf buffers", "Min", "Mean", "Max", "With one or two sinks"], rows))

    levels = defaultdict(lambda: [0, [0.0] * 4])
    for name, (level, domain, kind) in tree.items():
        entry = levels[(domain[0], level)]
        entry[0] += 1
        add(entry[1], power[name][1])
    rows = [[clock, str(level), str(count)] + milliwatts(values)
            for (clock, level), (count, values) in sorted(levels.items(), key=lambda item: (
                CLOCK_PORTS.index(item[0][0]), item[0][1]))]
    result.append(("tree_power", "Clock tree power by level, mW",
                   ["Clock", "Level", "Cells", "Internal", "Switching", "Leakage", "Total"], rows))
    return result


def describe_domain(domain, name):
    if domain is None:
        raise SplitError(f"flop {name} is reached from no clock port")
    clock, gate = domain
    return f"{clock} ungated" if gate is None else f"{clock} behind {gate}"


def class_order(item):
    label = item[0]
    clock = label.split()[0]
    return (CLOCK_PORTS.index(clock), "ungated" not in label, -item[1][1][3])


def rst_table(title, header, rows):
    lines = [title, "~" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Split a sign-off run's per-instance power by group, unit, "
                                                 "register bank, clock class and clock tree level.")
    parser.add_argument("folder", type=Path, help="sign-off folder with power/instances.tsv and layout/final.v")
    parser.add_argument("--power", type=Path, help="per-instance power table in place of the folder's")
    parser.add_argument("--netlist", type=Path, help="flat netlist in place of the folder's layout/final.v")
    parser.add_argument("--out", type=Path, required=True, help="folder for split.rst and split.tsv")
    parser.add_argument("--label", default="", help="name of the reading in the tables' titles")
    args = parser.parse_args()

    power_path = args.power or args.folder / "power" / "instances.tsv"
    netlist_path = args.netlist or args.folder / "layout" / "final.v"
    try:
        for path in (power_path, netlist_path):
            if not path.is_file():
                raise SplitError(f"no file {path}")
        power = read_power(power_path)
        netlist = Netlist(netlist_path)
        groups, tree, sinks = split(netlist, power)
        result = tables(netlist, power, groups, tree, sinks)
    except (SplitError, OSError, UnicodeDecodeError) as error:
        print(f"power-split: FAIL, {error}", file=sys.stderr)
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    prefix = f"{args.label}: " if args.label else ""
    with open(args.out / "split.rst", "w") as rst:
        rst.write("\n".join(rst_table(prefix + title, header, rows) for _, title, header, rows in result))
    with open(args.out / "split.tsv", "w") as tsv:
        for key, _, header, rows in result:
            tsv.write("\t".join(["table"] + [column.lower().replace(" ", "_") for column in header]) + "\n")
            for row in rows:
                tsv.write("\t".join([key] + row) + "\n")

    _, _, header, rows = result[0]
    print(f"{'group':36s} {'count':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}  mW")
    for row in rows:
        print(f"{row[0]:36s} {row[1]:>7s} {row[2]:>9s} {row[3]:>9s} {row[4]:>9s} {row[5]:>9s}")
    report = args.folder / "report.json"
    if args.power is None and report.is_file():
        figure = json.loads(report.read_text()).get("figures", {}).get("power_mw")
        if figure is not None:
            print(f"sign-off's power_mw in {report}: {figure:.3f}")
    print(f"power-split: {len(power)} instances of {power_path} in {args.out}/split.rst and split.tsv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
