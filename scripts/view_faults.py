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
    parser.add_argument("fault", choices=["liberty", "lef", "sdc", "byte"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", default="evt_ready")
    arguments = parser.parse_args()

    if arguments.fault == "liberty":
        shift_liberty_arc(arguments.source, arguments.target, arguments.pin, 0.2)
    elif arguments.fault == "lef":
        move_lef_pin(arguments.source, arguments.target, arguments.pin, 1.0)
    elif arguments.fault == "sdc":
        change_sdc_budget(arguments.source, arguments.target, "-max 3.75 [get_ports evt_ready]", "-max 4.75 [get_ports evt_ready]")
    else:
        flip_byte(arguments.source, arguments.target, 1 << 20)
    return 0


if __name__ == "__main__":
    sys.exit(main())
