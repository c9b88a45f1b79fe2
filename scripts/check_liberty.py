import argparse
import bisect
import re
import sys

# the model's tables against static timing of the routed block at the same points
TOLERANCE_NS = 0.010
# a clock pin's capacitance against its net's pin and wire load, in pF
TOLERANCE_PF = 0.001

TOKEN = re.compile(r'"[^"]*"|[A-Za-z0-9_.+\-\[\]!]+|[(){}:;,]')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(words, position):
    """Reads the body of a group from the token after its '{' to its '}'."""
    group = {"attributes": {}, "groups": []}
    while position < len(words):
        word = words[position]
        if word == "}":
            return group, position + 1
        name = word
        position += 1
        if words[position] == ":":
            value = words[position + 1].strip('"')
            group["attributes"][name] = value
            position += 2
            if position < len(words) and words[position] == ";":
                position += 1
            continue
        if words[position] != "(":
            raise ValueError("unexpected '%s' after %s" % (words[position], name))
        arguments = []
        position += 1
        while words[position] != ")":
            if words[position] != ",":
                arguments.append(words[position].strip('"'))
            position += 1
        position += 1
        if position < len(words) and words[position] == "{":
            child, position = parse_group(words, position + 1)
            child["type"] = name
            child["arguments"] = arguments
            group["groups"].append(child)
        else:
            group["attributes"][name] = arguments
            if position < len(words) and words[position] == ";":
                position += 1
    return group, position


def read_liberty(path):
    with open(path) as channel:
        words = tokens(channel.read())
    if words[:1] != ["library"]:
        raise ValueError("%s does not start with a library group" % path)
    start = words.index("{")
    library, _ = parse_group(words, start + 1)
    return library


def numbers(strings):
    return [float(value) for text in strings for value in text.split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group["arguments"][0], {})
        attributes = group["attributes"]
        self.variables = [template.get("variable_1"), template.get("variable_2")]
        self.indices = [
            numbers(attributes.get("index_1", template.get("index_1", []))),
            numbers(attributes.get("index_2", template.get("index_2", []))),
        ]
        rows = attributes["values"]
        self.values = [numbers([row]) for row in rows]
        if not self.indices[1]:
            self.variables = self.variables[:1]
            self.indices = self.indices[:1]
            self.values = [[value] for value in numbers(rows)] if len(rows) == 1 else self.values

    def at(self, conditions):
        if not self.indices[0]:
            return self.values[0][0]

        def bracket(index, value):
            if len(index) == 1:
                return 0, 0, 0.0
            upper = min(max(bisect.bisect_left(index, value), 1), len(index) - 1)
            lower = upper - 1
            return lower, upper, (value - index[lower]) / (index[upper] - index[lower])

        first = bracket(self.indices[0], conditions[self.variables[0]])
        if len(self.variables) == 1:
            column = [row[0] for row in self.values]
            return column[first[0]] + first[2] * (column[first[1]] - column[first[0]])
        second = bracket(self.indices[1], conditions[self.variables[1]])
        result = 0.0
        for row, row_weight in ((first[0], 1 - first[2]), (first[1], first[2])):
            for column, column_weight in ((second[0], 1 - second[2]), (second[1], second[2])):
                result += row_weight * column_weight * self.values[row][column]
        return result


def model_arcs(library):
    templates = {}
    for group in library["groups"]:
        if group["type"] == "lu_table_template":
            templates[group["arguments"][0]] = group["attributes"]
            for key in ("index_1", "index_2"):
                if key in group["attributes"]:
                    templates[group["arguments"][0]][key] = group["attributes"][key]
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1:
        raise ValueError("expected one cell, found %d" % len(cells))
    pins = {}

    def collect(group):
        for child in group["groups"]:
            if child["type"] == "pin":
                pins[child["arguments"][0]] = child
            elif child["type"] == "bus":
                collect(child)

    collect(cells[0])
    arcs = {}
    capacitances = {}
    checks = {}
    transitions = {}
    for name, pin in pins.items():
        attributes = pin["attributes"]
        if attributes.get("clock") == "true":
            capacitances[name] = (float(attributes["rise_capacitance"]), float(attributes["fall_capacitance"]))
        if attributes.get("direction") == "input":
            transitions[name] = float(attributes["max_transition"]) if "max_transition" in attributes else None
        own = float(attributes.get("capacitance", 0.0))
        for timing in pin["groups"]:
            if timing["type"] != "timing":
                continue
            kind = timing["attributes"].get("timing_type", "combinational")
            clock = timing["attributes"].get("related_pin")
            tables = {group["type"]: Table(group, templates) for group in timing["groups"]}
            if kind in ("setup_rising", "hold_rising"):
                side = kind.split("_")[0]
                for edge, table in (("rise", "rise_constraint"), ("fall", "fall_constraint")):
                    if table in tables:
                        arcs[(name, clock, "%s_%s" % (side, edge))] = (tables[table], own)
            elif kind == "rising_edge":
                side = "min" if "sdf_cond" in timing["attributes"] else "max"
                for edge, table in (("rise", "cell_rise"), ("fall", "cell_fall")):
                    if table in tables:
                        arcs[(name, clock, "%s_%s" % (side, edge))] = (tables[table], own)
            elif kind in ("minimum_period", "min_pulse_width"):
                sides = ("rise", "fall") if kind == "minimum_period" else ("high", "low")
                for side, table in zip(sides, ("rise_constraint", "fall_constraint")):
                    if table in tables:
                        checks[(name, kind, side)] = tables[table]
            elif kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                raise ValueError("%s has a %s arc, which this check does not read" % (name, kind))
    return arcs, capacitances, checks, transitions


def read_measures(path):
    corner = None
    capacitances = {}
    checks = {}
    transitions = {}
    points = []
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] == "corner":
                corner = words[1]
            elif words[0] == "capacitance":
                capacitances[words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "period":
                for side in ("rise", "fall"):
                    checks.setdefault((words[1], "minimum_period", side), []).append(
                        (float(words[2]), float(words[3]), None)
                    )
            elif words[0] == "pulse":
                for side, value, credited in zip(("high", "low"), words[3:5], words[5:7]):
                    checks.setdefault((words[1], "min_pulse_width", side), []).append(
                        (float(words[2]), float(value), float(credited))
                    )
            elif words[0] == "transition":
                transitions[words[1]] = None if words[2] == "none" else float(words[2])
            elif words[0] == "point":
                point = tuple(float(word) for word in words[1:4])
                if point not in [known for known, _ in points]:
                    points.append((point, {}))
                current = [measures for known, measures in points if known == point][0]
            elif words[0] in ("input", "output") and points:
                names = ["setup_rise", "setup_fall", "hold_rise", "hold_fall"]
                if words[0] == "output":
                    names = ["max_rise", "max_fall", "min_rise", "min_fall"]
                for name, value in zip(names, words[3:7]):
                    current[(words[1], words[2], name)] = None if value == "none" else float(value)
            else:
                raise ValueError("unread line in %s: %s" % (path, line.strip()))
    if corner is None or not points or not checks or not transitions:
        raise ValueError("%s holds no corner, points, clock pin checks or transition limits" % path)
    return corner, capacitances, checks, transitions, points


def compare_limits(model_checks, checks, model_transitions, transitions, clock_pins):
    """Clock pin checks and input transition limits of the model against timing."""
    failures = []
    unloaded = []
    compared = 0
    worst = (0.0, None)
    margins = []
    for pin in sorted(clock_pins):
        for kind, sides in (("minimum_period", ("rise", "fall")), ("min_pulse_width", ("high", "low"))):
            for side in sides:
                key = (pin, kind, side)
                if key not in checks:
                    failures.append("clock pin %s has no %s %s in timing" % key)
                elif key not in model_checks:
                    failures.append("clock pin %s has no %s %s in the model" % key)
    for key in sorted(set(model_checks) - set(checks)):
        failures.append("the model has %s %s %s, which timing does not" % key)
    for key in sorted(set(model_checks) & set(checks)):
        measures = checks[key]
        # one period must hold from no clock transition to the pin's limit
        if key[1] == "minimum_period":
            measures = [max(measures, key=lambda measure: measure[1])]
        for clock_slew, value, credited in measures:
            conditions = {"related_pin_transition": clock_slew, "input_net_transition": clock_slew}
            model = model_checks[key].at(conditions)
            difference = model - value
            compared += 1
            if abs(difference) > abs(worst[0]):
                worst = (difference, "%s %s %s at %.4f ns" % (key + (clock_slew,)))
            if abs(difference) > TOLERANCE_NS:
                failures.append(
                    "%s %s %s at %.4f ns clock transition: model %.4f ns, timing %.4f ns"
                    % (key + (clock_slew, model, value))
                )
            if credited is not None:
                margins.append(model - credited)

    for name in sorted(transitions):
        if name not in model_transitions:
            failures.append("input %s of timing is not in the model" % name)
        elif model_transitions[name] is None:
            failures.append("input %s has no max_transition in the model" % name)
        elif transitions[name] is None:
            unloaded.append(name)
        else:
            difference = model_transitions[name] - transitions[name]
            compared += 1
            if abs(difference) > abs(worst[0]):
                worst = (difference, "%s max_transition" % name)
            if abs(difference) > TOLERANCE_NS:
                failures.append(
                    "%s max_transition: model %.5f ns, timing %.5f ns"
                    % (name, model_transitions[name], transitions[name])
                )
    for name in sorted(set(model_transitions) - set(transitions)):
        failures.append("the model has input %s, which timing does not" % name)
    return failures, compared, worst, margins, unloaded


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("measures")
    arguments = parser.parse_args()

    try:
        arcs, model_capacitances, model_checks, model_transitions = model_arcs(read_liberty(arguments.liberty))
        corner, capacitances, checks, transitions, points = read_measures(arguments.measures)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("check_liberty: FAIL, %s" % error)
        return 1

    failures = []
    if not capacitances:
        failures.append("no clock pin measured")
    for port, (low, high) in sorted(capacitances.items()):
        if port not in model_capacitances:
            failures.append("clock pin %s has no capacitance in the model" % port)
            continue
        for value in model_capacitances[port]:
            if not low - TOLERANCE_PF <= value <= high + TOLERANCE_PF:
                failures.append("%s capacitance %.6f pF, measured %.6f to %.6f" % (port, value, low, high))
    for port in sorted(set(model_capacitances) - set(capacitances)):
        failures.append("the model has clock pin %s, which timing does not" % port)

    worst = (0.0, None)
    compared = 0
    for (clock_slew, data_slew, load), measured in points:
        keys = {key for key, value in measured.items() if value is not None}
        for key in sorted(keys - set(arcs)):
            failures.append("%s %s %s: %.4f ns in timing, no arc in the model" % (key + (measured[key],)))
        for key in sorted(set(arcs) - keys):
            failures.append("%s %s %s: arc in the model, no path in timing" % key)
        for key in sorted(keys & set(arcs)):
            table, own = arcs[key]
            conditions = {
                "related_pin_transition": clock_slew,
                "constrained_pin_transition": data_slew,
                "input_net_transition": clock_slew,
                "total_output_net_capacitance": load + own,
            }
            value = table.at(conditions)
            difference = value - measured[key]
            compared += 1
            if abs(difference) > abs(worst[0]):
                worst = (difference, key + (clock_slew, data_slew, load))
            if abs(difference) > TOLERANCE_NS:
                failures.append(
                    "%s %s %s at %.4f/%.4f ns, %.3f pF: model %.4f ns, timing %.4f ns"
                    % (key + (clock_slew, data_slew, load, value, measured[key]))
                )
        if failures:
            break

    limit_failures, limits_compared, limits_worst, margins, unloaded = compare_limits(
        model_checks, checks, model_transitions, transitions, capacitances
    )
    failures += limit_failures

    for failure in failures[:40]:
        print("check_liberty: %s" % failure)
    if len(failures) > 40:
        print("check_liberty: and %d more" % (len(failures) - 40))
    where = "%s %s %s at %.4f/%.4f ns, %.3f pF" % worst[1] if worst[1] else "none"
    print(
        "check_liberty: %s corner, %d arc values at %d points, worst difference %+.4f ns (%s), limit %.3f ns"
        % (corner, compared, len(points), worst[0], where, TOLERANCE_NS)
    )
    print(
        "check_liberty: %s corner, %d clock pin and transition limit values, worst difference %+.4f ns (%s), "
        "limit %.3f ns" % (corner, limits_compared, limits_worst[0], limits_worst[1] or "none", TOLERANCE_NS)
    )
    if unloaded:
        names = " ".join(unloaded)
        print("check_liberty: %s corner, no limit to compare for inputs that drive no pin: %s" % (corner, names))
    if margins:
        print(
            "check_liberty: %s corner, the model's pulse widths lie %.4f to %.4f ns above timing with its "
            "reconvergence credit" % (corner, min(margins), max(margins))
        )
    if failures:
        print("check_liberty: FAIL, %d differences in %s" % (len(failures), arguments.liberty))
        return 1
    print("check_liberty: pass, %s" % arguments.liberty)
    return 0


if __name__ == "__main__":
    sys.exit(main())
