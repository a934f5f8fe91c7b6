"""Feed points of the top's grid, where its M7 straps cross the chip's M8 straps.

The chip's M8 straps of each supply run east to west at a 20 um pitch over the whole outline, VDD and VSS
alternating every 10 um. Each crossing with an M7 strap of the same net is a feed point. The points are printed
as the [power] sources of the sign-off configuration.
"""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--pitch", type=float, default=20.0)
parser.add_argument("--first", default="VDD=10,VSS=20")
args = parser.parse_args()

text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
first = dict((name, float(value)) for name, value in (item.split("=") for item in args.first.split(",")))

points = {}
for block in re.split(r"\n\s*- ", section)[1:]:
    net = block.split()[0]
    if net not in first:
        continue
    for x1, y1, x2, y2 in re.findall(r"M7 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
        if x1 != x2:
            continue
        x = int(x1) / units
        low, high = sorted((int(y1) / units, int(y2) / units))
        y = first[net]
        while y <= high:
            if y >= low:
                points.setdefault(net, []).append((x, y))
            y += args.pitch

for net in sorted(points):
    items = ['["M7", %.3f, %.3f]' % point for point in sorted(points[net])]
    rows = [", ".join(items[i:i + 4]) for i in range(0, len(items), 4)]
    print("sources.%s = [\n    %s,\n]" % (net, ",\n    ".join(rows)))
