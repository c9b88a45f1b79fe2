import argparse
import sys

HORIZONTAL = ("west", "east")

# layer, track pitch and pin pitch in tracks by edge
EDGES = {
    "west": ("Metal3", 0.42, 6),
    "east": ("Metal3", 0.42, 8),
    "north": ("Metal2", 0.48, 4),
    "south": ("Metal2", 0.48, None),
}

# The pixel pins are centred 50 um above LB, midway in the 20 to 80 um allowed them, so that their
# port registers stand by LB's pins and the clock root.
WEST_ABOVE_LB = 50.0

PIN_DEPTH = 0.72
PIN_WIDTH = 0.20


def fail(message):
    print("pin_plan: FAIL, " + message)
    sys.exit(1)


def read_floorplan(path):
    plan = {"macros": {}}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] in ("die", "core"):
            plan[words[0]] = tuple(float(value) for value in words[1:5])
        elif words[0] == "halo":
            plan["halo"] = float(words[1])
        elif words[0] == "macro":
            plan["macros"][words[1]] = tuple(float(value) for value in words[4:8])
    for key in ("die", "core", "halo"):
        if key not in plan:
            fail("no %s in %s" % (key, path))
    if "LB" not in plan["macros"]:
        fail("no LB in %s" % path)
    return plan


# each pin's edge and position along it, taken from its shape, since a west or east pin is wider
# than tall
def read_order(path):
    edges = {edge: [] for edge in EDGES}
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
        x0, y0, x1, y1 = (float(value) for value in words[2:])
        if x1 - x0 > y1 - y0:
            edge = "west" if x0 < 1e-3 else "east"
            along = (y0 + y1) / 2
        else:
            edge = "south" if y0 < 1e-3 else "north"
            along = (x0 + x1) / 2
        edges[edge].append((along, words[0]))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


# widest stretch of a core edge that no macro against that edge covers with its halo
def free_span(plan, edge):
    cx0, cy0, cx1, cy1 = plan["core"]
    halo = plan["halo"]
    low, high = (cy0, cy1) if edge in HORIZONTAL else (cx0, cx1)
    blocked = []
    for x0, y0, x1, y1 in plan["macros"].values():
        touches = {"west": x0 - cx0, "east": cx1 - x1, "south": y0 - cy0, "north": cy1 - y1}[edge] < halo
        if touches:
            blocked.append((y0 - halo, y1 + halo) if edge in HORIZONTAL else (x0 - halo, x1 + halo))
    spans = []
    start = low
    for begin, end in sorted(blocked):
        if begin > start:
            spans.append((start, begin))
        start = max(start, end)
    if start < high:
        spans.append((start, high))
    if not spans:
        fail("the %s edge is covered by macros" % edge)
    return max(spans, key=lambda span: span[1] - span[0])


def on_track(value, pitch):
    return round(value / pitch) * pitch


def positions(plan, edge, count):
    layer, track, tracks = EDGES[edge]
    low, high = free_span(plan, edge)
    if edge == "south":
        # test pins spread evenly over the whole span
        pitch = (high - low) / count
        spots = [on_track(low + (index + 0.5) * pitch, track) for index in range(count)]
    else:
        pitch = tracks * track
        if edge == "west":
            centre = plan["macros"]["LB"][3] + WEST_ABOVE_LB
        else:
            centre = (low + high) / 2
        first = on_track(centre - (count - 1) * pitch / 2, track)
        spots = [first + index * pitch for index in range(count)]
    if spots and (spots[0] - PIN_WIDTH / 2 < low or spots[-1] + PIN_WIDTH / 2 > high):
        fail("%d pins of the %s edge from %.2f to %.2f um leave its free span of %.2f to %.2f um"
             % (count, edge, spots[0], spots[-1], low, high))
    return layer, spots, (low, high)


def rectangle(plan, edge, spot):
    width, height = plan["die"][2], plan["die"][3]
    half = PIN_WIDTH / 2
    return {
        "west": (0.0, spot - half, PIN_DEPTH, spot + half),
        "east": (width - PIN_DEPTH, spot - half, width, spot + half),
        "south": (spot - half, 0.0, spot + half, PIN_DEPTH),
        "north": (spot - half, height - PIN_DEPTH, spot + half, height),
    }[edge]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan", help="outline and macro boxes that the floorplan step wrote")
    parser.add_argument("--order", required=True, help="pin list whose edges and order along each edge are kept")
    parser.add_argument("--write", required=True, help="pin list to write")
    arguments = parser.parse_args()

    plan = read_floorplan(arguments.floorplan)
    order = read_order(arguments.order)
    rows = []
    for edge in EDGES:
        names = order[edge]
        if not names:
            continue
        layer, spots, (low, high) = positions(plan, edge, len(names))
        for name, spot in zip(names, spots):
            rows.append((name, layer, rectangle(plan, edge, spot)))
        print("pin_plan: %-5s %2d pins on %s from %.2f to %.2f um, free span %.2f to %.2f um"
              % (edge, len(names), layer, spots[0], spots[-1], low, high))

    width, height = plan["die"][2], plan["die"][3]
    with open(arguments.write, "w") as channel:
        channel.write("# signal pins: name, layer and rectangle in um, written by scripts/pin_plan.py "
                      "for a die of %.2f x %.2f um\n" % (width, height))
        for name, layer, (x0, y0, x1, y1) in sorted(rows):
            channel.write("%s %s %.3f %.3f %.3f %.3f\n" % (name, layer, x0, y0, x1, y1))
    print("pin_plan: %d signal pins written to %s" % (len(rows), arguments.write))


if __name__ == "__main__":
    main()
