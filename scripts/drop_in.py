import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation


class Unread(Exception):
    pass


def fail(message):
    print("drop_in: FAIL, " + message)
    sys.exit(1)


def numbers(words):
    try:
        return tuple(Decimal(word) for word in words)
    except InvalidOperation:
        raise Unread()


# statements of a LEF file, each as its words, the number of its first line and whether a semicolon
# closed it. A block word (PIN, END and the like) starts a statement that ends with its line, and any
# other statement runs on to its semicolon, which lets a POLYGON take several lines.
BLOCK_WORDS = {"MACRO", "PIN", "PORT", "OBS", "END"}


def statements(lines):
    words, start = [], 0
    for number, line in enumerate(lines, 1):
        tokens = line.split("#", 1)[0].replace(";", " ; ").split()
        if tokens and not words and tokens[0] in BLOCK_WORDS:
            yield number, tokens, False
            continue
        for token in tokens:
            if not words:
                start = number
            if token == ";":
                yield start, words or [token], True
                words = []
            else:
                words.append(token)
    if words:
        yield start, words, False


def read_lef(path):
    try:
        with open(path) as channel:
            lines = channel.read().splitlines()
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))

    macros = []
    macro = pin = port = None
    in_obstruction = False
    for number, words, closed in statements(lines):
        keyword = words[0]
        try:
            if macro is None:
                if keyword == "MACRO" and len(words) == 2:
                    macro = {"name": words[1], "size": None, "origin": (Decimal(0), Decimal(0)),
                             "class": "(none)", "pins": {}}
                    macros.append(macro)
                continue

            # obstructions follow the routing inside the block and are not part of the drop-in claim
            if in_obstruction:
                in_obstruction = keyword != "END"
                continue

            if port is not None:
                if keyword == "END" and len(words) == 1:
                    pin["ports"].append(tuple(sorted(port["shapes"])))
                    port = None
                elif keyword == "LAYER" and len(words) == 2 and closed:
                    port["layer"] = words[1]
                elif keyword in ("RECT", "POLYGON") and port["layer"] and closed:
                    points = numbers(words[1:])
                    if keyword == "RECT" and len(points) != 4 or keyword == "POLYGON" and \
                            (len(points) < 6 or len(points) % 2):
                        raise Unread()
                    port["shapes"].append((port["layer"], keyword, points))
                else:
                    raise Unread()
                continue

            if pin is not None:
                if keyword == "END" and words[1:] == [pin["name"]]:
                    pin = None
                elif keyword == "PORT" and len(words) == 1:
                    port = {"layer": None, "shapes": []}
                elif keyword in ("DIRECTION", "USE") and len(words) == 2 and closed:
                    pin[keyword.lower()] = words[1]
                # antenna figures change with the routing inside the block
                elif keyword.startswith("ANTENNA") and closed:
                    pass
                else:
                    raise Unread()
                continue

            if keyword == "PIN" and len(words) == 2:
                if words[1] in macro["pins"]:
                    fail("%s line %d: pin %s appears twice" % (path, number, words[1]))
                pin = {"name": words[1], "direction": "(none)", "use": "(none)", "ports": []}
                macro["pins"][words[1]] = pin
            elif keyword == "OBS" and len(words) == 1:
                in_obstruction = True
            elif keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY" or not closed:
                    raise Unread()
                macro["size"] = numbers([words[1], words[3]])
            elif keyword == "ORIGIN":
                if len(words) != 3 or not closed:
                    raise Unread()
                macro["origin"] = numbers(words[1:])
            elif keyword == "CLASS" and closed:
                macro["class"] = " ".join(words[1:])
            elif keyword == "END" and words[1:] == [macro["name"]]:
                macro = None
        except Unread:
            fail("%s line %d: cannot read '%s'" % (path, number, lines[number - 1].strip()))

    if macro is not None or pin is not None:
        fail("%s ends inside a MACRO or PIN block" % path)
    if len(macros) != 1:
        fail("%s holds %d macros, not one" % (path, len(macros)))
    if macros[0]["size"] is None:
        fail("%s gives no SIZE for %s" % (path, macros[0]["name"]))
    return macros[0]


def show_point(values):
    return " ".join(str(value) for value in values)


def show_shapes(shapes):
    if not shapes:
        return "nothing"
    return ", ".join("%s %s %s" % (layer, kind, show_point(points)) for layer, kind, points in shapes)


def compare(checked, reference):
    differences = []
    if checked["name"] != reference["name"]:
        differences.append("macro name differs, reference %s, checked %s" % (reference["name"], checked["name"]))
    if checked["size"] != reference["size"]:
        differences.append("macro SIZE differs, reference %s, checked %s"
                           % (" BY ".join(map(str, reference["size"])), " BY ".join(map(str, checked["size"]))))
    if checked["origin"] != reference["origin"]:
        differences.append("macro ORIGIN differs, reference %s, checked %s"
                           % (show_point(reference["origin"]), show_point(checked["origin"])))
    if checked["class"] != reference["class"]:
        differences.append("macro CLASS differs, reference %s, checked %s" % (reference["class"], checked["class"]))

    shapes = 0
    for name in sorted(set(checked["pins"]) | set(reference["pins"])):
        if name not in checked["pins"]:
            differences.append("pin %s is only in the reference" % name)
            continue
        if name not in reference["pins"]:
            differences.append("pin %s is only in the checked LEF" % name)
            continue
        pin, expected = checked["pins"][name], reference["pins"][name]
        for field in ("direction", "use"):
            if pin[field] != expected[field]:
                differences.append("pin %s %s differs, reference %s, checked %s"
                                   % (name, field.upper(), expected[field], pin[field]))
        shapes += sum(len(port) for port in expected["ports"])
        if sorted(pin["ports"]) == sorted(expected["ports"]):
            continue
        found = Counter(shape for port in pin["ports"] for shape in port)
        wanted = Counter(shape for port in expected["ports"] for shape in port)
        if found == wanted:
            differences.append("pin %s PORT blocks differ with the same shapes, reference %d, checked %d"
                               % (name, len(expected["ports"]), len(pin["ports"])))
        else:
            differences.append("pin %s port shapes differ, reference %s, checked %s"
                               % (name, show_shapes(sorted((wanted - found).elements())),
                                  show_shapes(sorted((found - wanted).elements()))))
    return differences, shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract LEF to check")
    parser.add_argument("reference", help="abstract LEF of the release it must replace")
    arguments = parser.parse_args()

    checked = read_lef(arguments.lef)
    reference = read_lef(arguments.reference)
    differences, shapes = compare(checked, reference)
    for difference in differences:
        print("drop_in: " + difference)
    if differences:
        print("drop_in: FAIL, %d difference%s between %s and %s" % (len(differences), "" if len(differences) == 1 else "s",
                                                                 arguments.lef, arguments.reference))
        return 1
    print("drop_in: pass, %s has the outline, class and %d pins with %d port shapes of %s"
          % (arguments.lef, len(reference["pins"]), shapes, arguments.reference))
    return 0


if __name__ == "__main__":
    sys.exit(main())
