import argparse
import re
import shutil
import sys


def shift_liberty_arc(source, target, pin, shift):
    """Adds shift to every value of the first setup table of the pin."""
    with open(source) as channel:
        text = channel.read()
    start = text.find('pin("%s")' % pin)
    setup = text.find("timing_type : setup_rising;", start)
    table = text.find("rise_constraint", setup)
    values_start = text.find("values(", table)
    values_end = text.find(");", values_start)
    if min(start, setup, table, values_start, values_end) < 0:
        sys.exit("view_faults: no setup table for %s in %s" % (pin, source))
    values = re.sub(
        r"-?\d+\.\d+(?:e-?\d+)?",
        lambda match: "%.5f" % (float(match.group(0)) + shift),
        text[values_start:values_end],
    )
    with open(target, "w") as channel:
        channel.write(text[:values_start] + values + text[values_end:])


PIN = re.compile(r'^\s*(?:pin|bus|cell)\s*\(\s*"?([^")]+)"?\s*\)\s*\{')


def minimum_periods(lines):
    """Numbers of the values lines of each pin's minimum_period group, by pin and order."""
    found = {}
    pin = None
    inside = False
    for number, line in enumerate(lines):
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            inside = False
        elif line.strip().startswith("timing()"):
            inside = False
        elif line.strip() == "timing_type : minimum_period;":
            inside = True
        elif inside and line.strip().startswith("values("):
            found.setdefault(pin, []).append(number)
    return found


def take_minimum_periods(source, target, donor):
    """Gives the fast view the slow view's minimum periods, which is how a fast view written with
    both corners loaded differs from one written with the fast corner alone."""
    with open(source) as channel:
        lines = channel.readlines()
    with open(donor) as channel:
        donor_lines = channel.readlines()
    periods = minimum_periods(lines)
    donor_periods = minimum_periods(donor_lines)
    if not periods or periods.keys() != donor_periods.keys():
        sys.exit("view_faults: the minimum periods of %s and %s do not pair up" % (source, donor))
    for pin, numbers in periods.items():
        if len(numbers) != len(donor_periods[pin]):
            sys.exit("view_faults: %s has %d minimum period values in %s" % (pin, len(numbers), source))
        for number, donor_number in zip(numbers, donor_periods[pin]):
            lines[number] = donor_lines[donor_number]
    with open(target, "w") as channel:
        channel.writelines(lines)


def drop_transition_limit(source, target, pin):
    """Removes the max_transition attribute of the pin."""
    with open(source) as channel:
        lines = channel.readlines()
    current = None
    for number, line in enumerate(lines):
        match = PIN.match(line)
        if match:
            current = match.group(1)
        elif current == pin and line.strip().startswith("max_transition"):
            del lines[number]
            break
    else:
        sys.exit("view_faults: no max_transition of %s in %s" % (pin, source))
    with open(target, "w") as channel:
        channel.writelines(lines)


def move_lef_pin(source, target, pin, distance):
    """Moves the first rectangle of the pin along y by distance microns."""
    with open(source) as channel:
        lines = channel.readlines()
    inside = False
    for number, line in enumerate(lines):
        if line.strip() == "PIN %s" % pin:
            inside = True
        elif inside and line.strip().startswith("RECT"):
            words = line.split()
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            indent = line[: len(line) - len(line.lstrip())]
            lines[number] = "%sRECT %.3f %.3f %.3f %.3f ;\n" % (indent, x0, y0 + distance, x1, y1 + distance)
            break
    else:
        sys.exit("view_faults: no rectangle of %s in %s" % (pin, source))
    with open(target, "w") as channel:
        channel.writelines(lines)


def change_sdc_budget(source, target, old, new):
    with open(source) as channel:
        text = channel.read()
    if old not in text:
        sys.exit("view_faults: %s is not in %s" % (old, source))
    with open(target, "w") as channel:
        channel.write(text.replace(old, new, 1))


def flip_byte(source, target, offset):
    shutil.copyfile(source, target)
    with open(target, "r+b") as channel:
        channel.seek(offset)
        value = channel.read(1)
        channel.seek(offset)
        channel.write(bytes([value[0] ^ 0x01]))


def main():
    parser = argparse.ArgumentParser()
    faults = ["liberty", "both-corners", "no-transition", "lef", "sdc", "byte"]
    parser.add_argument("fault", choices=faults)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", default="evt_ready")
    parser.add_argument("--slow", help="slow view, whose minimum periods the both-corners fault takes")
    parser.add_argument("--distance", type=float, default=1.0, help="distance in um that the lef fault moves the pin along y")
    arguments = parser.parse_args()

    if arguments.fault == "liberty":
        shift_liberty_arc(arguments.source, arguments.target, arguments.pin, 0.2)
    elif arguments.fault == "both-corners":
        if not arguments.slow:
            parser.error("both-corners needs --slow")
        take_minimum_periods(arguments.source, arguments.target, arguments.slow)
    elif arguments.fault == "no-transition":
        drop_transition_limit(arguments.source, arguments.target, arguments.pin)
    elif arguments.fault == "lef":
        move_lef_pin(arguments.source, arguments.target, arguments.pin, arguments.distance)
    elif arguments.fault == "sdc":
        change_sdc_budget(arguments.source, arguments.target, "-max 3.75 [get_ports evt_ready]", "-max 4.75 [get_ports evt_ready]")
    else:
        flip_byte(arguments.source, arguments.target, 1 << 20)
    return 0


if __name__ == "__main__":
    sys.exit(main())
