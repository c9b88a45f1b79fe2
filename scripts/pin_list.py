import argparse
import sys


def fail(message):
    print("pin_list: FAIL, " + message)
    sys.exit(1)


# signal pins of a LEF macro: name, layer and rectangle in um, one port shape each
def lef_pins(path):
    try:
        channel = sys.stdin if path == "-" else open(path)
        lines = channel.read().splitlines()
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))
    pins = {}
    name = use = layer = None
    shapes = []
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) == 2:
            name, use, layer, shapes = words[1], "SIGNAL", None, []
        elif name is None:
            continue
        elif words[0] == "USE":
            use = words[1]
        elif words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None or len(words) != 5:
                fail("%s line %d: cannot read '%s'" % (path, number, line.strip()))
            shapes.append((layer, *(float(value) for value in words[1:])))
        elif words[0] == "END" and len(words) == 2 and words[1] == name:
            if use not in ("POWER", "GROUND"):
                if len(shapes) != 1:
                    fail("pin %s has %d port shapes" % (name, len(shapes)))
                pins[name] = shapes[0]
            name = None
    if not pins:
        fail("no signal pin in %s" % path)
    return pins


def read_list(path):
    pins = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 6:
            fail("%s line %d: cannot read '%s'" % (path, number, line))
        pins[words[0]] = (words[1], *(float(value) for value in words[2:]))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract LEF, or - for standard input")
    parser.add_argument("--write", help="pin list to write from the LEF")
    parser.add_argument("--source", default="", help="what the LEF is, for the list's first line")
    parser.add_argument("--check", help="pin list that every signal pin of the LEF must equal")
    arguments = parser.parse_args()
    pins = lef_pins(arguments.lef)

    if arguments.write:
        with open(arguments.write, "w") as channel:
            channel.write("# signal pins: name, layer and rectangle in um, written by scripts/pin_list.py from %s\n"
                          % arguments.source)
            for name in sorted(pins):
                layer, x0, y0, x1, y1 = pins[name]
                channel.write("%s %s %.3f %.3f %.3f %.3f\n" % (name, layer, x0, y0, x1, y1))
        print("pin_list: %d signal pins written to %s" % (len(pins), arguments.write))

    if arguments.check:
        expected = read_list(arguments.check)
        faults = []
        for name in sorted(set(expected) | set(pins)):
            if name not in pins:
                faults.append("%s is missing" % name)
            elif name not in expected:
                faults.append("%s is not in the list" % name)
            elif any(abs(a - b) > 0.0005 for a, b in zip(pins[name][1:], expected[name][1:])) \
                    or pins[name][0] != expected[name][0]:
                faults.append("%s is at %s %.3f %.3f, listed at %s %.3f %.3f"
                              % (name, pins[name][0], pins[name][1], pins[name][2],
                                 expected[name][0], expected[name][1], expected[name][2]))
        for fault in faults[:10]:
            print("pin_list: " + fault)
        if faults:
            fail("%d of %d pins differ from %s" % (len(faults), len(expected), arguments.check))
        print("pin_list: pass, %d signal pins as in %s" % (len(pins), arguments.check))


if __name__ == "__main__":
    main()
