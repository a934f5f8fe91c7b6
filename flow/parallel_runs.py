import argparse
import bisect
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--top", type=int, default=10, help="pairs listed for each bus")
parser.add_argument("--report", help="file for the report, beside the terminal")
args = parser.parse_args()

# The top's internal nets are numbered, so each bus is found by the ports, registers and bank pins on its nets and
# followed through repeaters. Only data pins of the registers count, because their scan and clock pins join other
# nets.
BUSES = {
    "DAT": {
        "ports": r"dat_data\[\d+\]",
        "registers": r"u_mesh_in\.(dat_port_data|bank_dat_data)\[\d+\]",
        "bank_pins": r"dat_data\[\d+\]",
    },
    "completion": {
        "ports": r"cpl_data\[\d+\]",
        "registers": r"u_cpl_merge\.(merge_data|cpl_data)\[\d+\]",
        "bank_pins": r"cpl_data\[\d+\]",
    },
}
DATA_PINS = {"D", "Q", "QN"}
REPEATERS = re.compile(r"^(BUF|HB|INV)")
BANK_MASTER = "sag_bank"


def fail(message):
    sys.exit("parallel_runs: FAIL (%s)" % message)


text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# track pitch of each layer across each wire direction, from the narrowest step between tracks
tracks = defaultdict(set)
for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
    tracks[(layer, axis)].update(int(start) + i * int(step) for i in range(int(count)))
pitch = {}
for key, coordinates in tracks.items():
    ordered = sorted(coordinates)
    pitch[key] = min(b - a for a, b in zip(ordered, ordered[1:])) if len(ordered) > 1 else None

# masters of the instances
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
master = {name.replace("\\", ""): cell for name, cell in re.findall(r"^\s*- (\S+) (\S+)", components, re.M)}

# connections and straight wires of each net
nets = {}
section = text[text.index("\nNETS"):text.index("\nEND NETS")]
for block in re.split(r";\s*\n\s*- ", section[section.index("- "):]):
    block = block.lstrip("- ")
    name = block.split()[0].replace("\\", "")
    head, _, wiring = block.partition("+ ROUTED")
    pins = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    segments = []
    for statement in re.split(r"\bNEW\b", wiring):
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", statement.split("RECT")[0])
        last = None
        for x, y in points:
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None and (x, y) != last:
                if x != last[0] and y != last[1]:
                    fail("diagonal wire in net %s" % name)
                segments.append((layer, last, (x, y)))
            last = (x, y)
    nets[name] = (pins, segments)
if not nets:
    fail("no nets in %s" % args.def_file)

# nets of each bus
by_instance = defaultdict(list)
for name, (pins, _) in nets.items():
    for inst, pin in pins:
        by_instance[inst].append((pin, name))
members = {}
for bus, patterns in BUSES.items():
    found = {}
    for name, (pins, _) in nets.items():
        for inst, pin in pins:
            bit = None
            if inst == "PIN" and re.fullmatch(patterns["ports"], name):
                bit = name
            elif re.fullmatch(patterns["registers"] + r"\$\S*", inst) and pin in DATA_PINS:
                bit = inst.split("$")[0]
            elif master.get(inst) == BANK_MASTER and re.fullmatch(patterns["bank_pins"], pin):
                bit = "%s/%s" % (inst, pin)
            if bit is not None:
                found.setdefault(name, re.search(r"\[(\d+)\]", bit).group(1))
    work = list(found)
    while work:
        name = work.pop()
        for inst, _ in nets[name][0]:
            if inst != "PIN" and REPEATERS.match(master.get(inst, "")):
                for _, other in by_instance[inst]:
                    if other not in found and other in nets and nets[other][1]:
                        found[other] = found[name]
                        work.append(other)
    if not found:
        fail("no nets of the %s bus" % bus)
    members[bus] = found

# straight runs: collinear segments of one net on one track, merged
runs = defaultdict(lambda: defaultdict(list))
for name, (_, segments) in nets.items():
    pieces = defaultdict(list)
    for layer, (x1, y1), (x2, y2) in segments:
        if y1 == y2:
            pieces[(layer, "Y", y1)].append((min(x1, x2), max(x1, x2)))
        else:
            pieces[(layer, "X", x1)].append((min(y1, y2), max(y1, y2)))
    for (layer, axis, coordinate), spans in pieces.items():
        spans.sort()
        start, end = spans[0]
        for low, high in spans[1:]:
            if low <= end:
                end = max(end, high)
            else:
                runs[(layer, axis)][coordinate].append((start, end, name))
                start, end = low, high
        runs[(layer, axis)][coordinate].append((start, end, name))

# parallel runs of each bus net against every neighbour one track away
longest = {}
total = defaultdict(int)
for key, by_coordinate in runs.items():
    step = pitch.get(key)
    if not step:
        fail("no tracks for %s %s" % key)
    coordinates = sorted(by_coordinate)
    for spans in by_coordinate.values():
        spans.sort()
    for coordinate in coordinates:
        victims = [span for span in by_coordinate[coordinate]
                   if any(span[2] in found for found in members.values())]
        if not victims:
            continue
        # neighbours lie between half a pitch and one and a half pitches away, so the next track and never one beyond
        low = bisect.bisect_right(coordinates, coordinate - 1.5 * step)
        high = bisect.bisect_left(coordinates, coordinate + 1.5 * step)
        neighbours = [other for other in coordinates[low:high] if abs(other - coordinate) > 0.5 * step]
        for start, end, victim in victims:
            for other in neighbours:
                spans = by_coordinate[other]
                for low_end, high_end, aggressor in spans[:bisect.bisect_left(spans, (end,))]:
                    overlap = min(end, high_end) - max(start, low_end)
                    if overlap <= 0 or aggressor == victim:
                        continue
                    pair = (victim, aggressor) if victim < aggressor else (aggressor, victim)
                    if pair[0] != victim and any(pair[0] in found for found in members.values()):
                        continue
                    if overlap > longest.get(pair, (0,))[0]:
                        longest[pair] = (overlap, key, coordinate, max(start, low_end), min(end, high_end))
                    total[pair] += overlap

# report
lines = []
lines.append("parallel runs in %s" % args.def_file)
lines.append("A run is one straight wire of a net on one track. Two runs are adjacent when they lie on the same layer, "
             "in the same direction, with centre lines between 0.5 and 1.5 track pitches apart, which takes in the "
             "uneven M2 tracks and never the track beyond. Their parallel run is the overlap of their extents. Pitches "
             "(um): " + ", ".join("%s %s %.3f" % (layer, "x" if axis == "X" else "y", step / units)
                                  for (layer, axis), step in sorted(pitch.items()) if (layer, axis) in runs))


def label(name):
    bus = next((bus for bus, found in members.items() if name in found), None)
    return "%s bit %s" % (bus, members[bus][name]) if bus else "other"


for bus, found in members.items():
    length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for name in found for _, a, b in nets[name][1]) / units
    pairs = [(value, pair) for pair, value in longest.items() if pair[0] in found or pair[1] in found]
    pairs.sort(key=lambda item: (-item[0][0], item[1]))
    lines.append("")
    lines.append("%s bus: %d nets, %.0f um of wire, %d adjacent pairs" % (bus, len(found), length, len(pairs)))
    for threshold in (10, 25, 50, 100):
        count = sum(1 for (value, *_), _ in pairs if value / units >= threshold)
        lines.append("  pairs with a run of %d um or more: %d" % (threshold, count))
    lines.append("  %-10s %-18s %-10s %-18s %-5s %11s %9s  %s" % ("net", "", "neighbour", "", "layer", "longest_um",
                                                                  "total_um", "where (um)"))
    for (value, (layer, axis), coordinate, start, end), (first, second) in pairs[:args.top]:
        where = ("x %.2f, y %.2f to %.2f" if axis == "X" else "y %.2f, x %.2f to %.2f") % (
            coordinate / units, start / units, end / units)
        if first not in found:
            first, second = second, first
        coupled = total[(min(first, second), max(first, second))]
        lines.append("  %-10s %-18s %-10s %-18s %-5s %11.2f %9.2f  %s" % (
            first, label(first), second, label(second), layer, value / units, coupled / units, where))

report = "\n".join(lines) + "\n"
sys.stdout.write(report)
if args.report:
    with open(args.report, "w") as handle:
        handle.write(report)
