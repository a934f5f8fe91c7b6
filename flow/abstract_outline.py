import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("abstract")
parser.add_argument("def_file")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--top-layer", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit("abstract_outline: %s" % message)


# die polygon
with open(args.def_file) as handle:
    head = handle.read(1 << 20)
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
match = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", head)
if not match:
    fail("no DIEAREA in %s" % args.def_file)
points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
if len(points) == 2:
    (x1, y1), (x2, y2) = points
    points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]

# die as rectangles, one band between each pair of neighbouring corner heights
edges = [(points[i], points[(i + 1) % len(points)]) for i in range(len(points))]
vertical = [(a[0], min(a[1], b[1]), max(a[1], b[1])) for a, b in edges if a[0] == b[0]]
heights = sorted(set(y for _, y in points))
die = []
for low, high in zip(heights, heights[1:]):
    middle = (low + high) / 2
    crossings = sorted(x for x, bottom, top in vertical if bottom < middle < top)
    for left, right in zip(crossings[::2], crossings[1::2]):
        die.append((left, low, right, high))

# layers above the top routing layer
layer_names = re.findall(r"^\s*LAYER\s+(\S+)\s*$", open(args.tech_lef).read(), re.M)
if args.top_layer not in layer_names:
    fail("layer %s is not in %s" % (args.top_layer, args.tech_lef))
above = set(layer_names[layer_names.index(args.top_layer) + 1:])

# slots from pins that stop short of an edge out to it, where the block has no other metal
slots = {}
text = open(args.abstract).read()
for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
    if "USE SIGNAL" not in body:
        continue
    for layer, rect in re.findall(r"LAYER (\S+) ;\s+RECT\s+([-\d. ]+);", body):
        x1, y1, x2, y2 = (float(value) for value in rect.split())
        for (ax, ay), (bx, by) in edges:
            if ax == bx and min(ay, by) <= y1 and y2 <= max(ay, by) and 0 < ax - x2 < 0.5:
                slots.setdefault(layer, []).append((x2, y1, ax, y2))
            if ax == bx and min(ay, by) <= y1 and y2 <= max(ay, by) and 0 < x1 - ax < 0.5:
                slots.setdefault(layer, []).append((ax, y1, x1, y2))
            if ay == by and min(ax, bx) <= x1 and x2 <= max(ax, bx) and 0 < ay - y2 < 0.5:
                slots.setdefault(layer, []).append((x1, y2, x2, ay))
            if ay == by and min(ax, bx) <= x1 and x2 <= max(ax, bx) and 0 < y1 - ay < 0.5:
                slots.setdefault(layer, []).append((x1, ay, x2, y1))


def subtract(rects, hole):
    pieces = []
    for x1, y1, x2, y2 in rects:
        if hole[0] >= x2 or hole[2] <= x1 or hole[1] >= y2 or hole[3] <= y1:
            pieces.append((x1, y1, x2, y2))
            continue
        for piece in ((x1, y1, x2, hole[1]), (x1, hole[3], x2, y2),
                      (x1, max(y1, hole[1]), hole[0], min(y2, hole[3])),
                      (hole[2], max(y1, hole[1]), x2, min(y2, hole[3]))):
            if piece[0] < piece[2] and piece[1] < piece[3]:
                pieces.append(piece)
    return pieces


# obstructions
# The abstract blocks each used layer over the whole box, and the notch carries the floorplan's blockages on every
# layer. Both would keep the chip out of the notch and off the supply layers above, so they are cut away.
lines = text.split("\n")
output = []
inside = False
layer = None
kept = dropped = 0
for line in lines:
    words = line.split()
    if words[:1] == ["OBS"]:
        inside = True
        output.append(line)
        continue
    if inside and words[:1] == ["END"]:
        inside = False
    if not inside:
        output.append(line)
        continue
    if words[:1] == ["LAYER"]:
        layer = words[1]
        if layer not in above:
            output.append(line)
        continue
    if words[:1] != ["RECT"]:
        fail("unread obstruction line: %s" % line.strip())
    if layer in above:
        dropped += 1
        continue
    x1, y1, x2, y2 = (float(value) for value in words[1:5])
    pieces = []
    for left, low, right, high in die:
        cut = (max(x1, left), max(y1, low), min(x2, right), min(y2, high))
        if cut[0] < cut[2] and cut[1] < cut[3]:
            pieces.append(cut)
    for slot in slots.get(layer, []):
        pieces = subtract(pieces, slot)
    for piece in pieces:
        output.append("%sRECT  %s ;" % (line[:line.index("RECT")], " ".join("%.3f" % value for value in piece)))
    kept += len(pieces)

# a layer left without shapes would break the LEF
text = re.sub(r"\n\s*LAYER \S+ ;(?=\n\s*(LAYER|END))", "", "\n".join(output))
with open(args.output, "w") as handle:
    handle.write(text)
print("abstract_outline: %d die rectangles, %d pin slots, %d obstructions written, %d dropped above %s"
      % (len(die), sum(len(items) for items in slots.values()), kept, dropped, args.top_layer))
