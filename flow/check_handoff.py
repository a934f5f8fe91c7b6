import argparse
import gzip
import os
import re
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--folder", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="final layout of the level")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--lefs", required=True, help="cell and macro abstracts that the netlist needs")
parser.add_argument("--libs", nargs=2, action="append", metavar=("CORNER", "FILES"), required=True,
                    help="cell and macro Liberty that the netlist needs at the corner")
parser.add_argument("--modes", default="func shift")
parser.add_argument("--top-layer", required=True)
parser.add_argument("--empty-cells", default="", help="cells that may be empty in the GDS")
parser.add_argument("--reader", required=True, help="command that runs flow/readback_views.tcl")
parser.add_argument("--constant-outputs", default="", help="outputs tied to a constant, which have no timing arc")
args = parser.parse_args()

level = args.level
folder = args.folder
corners = [corner for corner, _ in args.libs]
modes = args.modes.split()
results = []


def record(name, passed, detail):
    results.append((name, passed, detail))
    print("%-22s %s  %s" % (name, "PASS" if passed else "FAIL", detail), flush=True)


def view(suffix):
    return os.path.join(folder, level + suffix)


def read(path):
    with open(path) as handle:
        return handle.read()


# every view
expected = [".gds", ".lef", ".v"] + ["_%s.lib" % c for c in corners] + ["_%s.spef" % c for c in corners] \
    + ["_%s.sdc" % m for m in modes]
missing = [view(suffix) for suffix in expected if not os.path.isfile(view(suffix)) or os.path.getsize(view(suffix)) == 0]
record("files", not missing, "missing or empty: " + " ".join(missing) if missing else "%d views" % len(expected))
if missing:
    sys.exit("handoff_check %s: FAIL" % level)

# pins and outline of the layout
layout = read(args.def_file)
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", layout).group(1))
outline = [(int(x) / units, int(y) / units) for x, y in re.findall(
    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", layout, re.S).group(1))]
if len(outline) == 2:
    (x1, y1), (x2, y2) = outline
    outline = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
box = (min(x for x, _ in outline), min(y for _, y in outline), max(x for x, _ in outline), max(y for _, y in outline))
section = layout[layout.index("\nPINS"):layout.index("\nEND PINS")]
layout_pins = {}
for block in re.split(r"\n\s*- ", section)[1:]:
    name = block.split()[0].replace("\\", "")
    shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N", block)
    signal = "+ USE SIGNAL" in block
    if signal and (not shape or not place):
        record("layout pins", False, "unread pin %s" % name)
        continue
    rect = None
    if signal:
        x, y = int(place.group(1)), int(place.group(2))
        rect = (shape.group(1), tuple(round(value / units, 3) for value in (
            x + int(shape.group(2)), y + int(shape.group(3)), x + int(shape.group(4)), y + int(shape.group(5)))))
    layout_pins[name] = rect
signals = {name for name, rect in layout_pins.items() if rect}


def inside(x, y):
    crossings = 0
    for (ax, ay), (bx, by) in zip(outline, outline[1:] + outline[:1]):
        if ax == bx and min(ay, by) <= y < max(ay, by) and ax > x:
            crossings += 1
    return crossings % 2 == 1


# abstract: pins, size, obstructions inside the outline and below the top routing layer
abstract = read(view(".lef"))
lef_pins = {}
for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", abstract, re.M | re.S):
    shapes = re.findall(r"LAYER (\S+) ;\s+RECT\s+([-\d. ]+);", body)
    lef_pins[name] = [(layer, tuple(round(float(value), 3) for value in rect.split())) for layer, rect in shapes]
absent = sorted(set(layout_pins) - set(lef_pins))
extra = sorted(set(lef_pins) - set(layout_pins))
moved = sorted(name for name in signals & set(lef_pins) if lef_pins[name] != [layout_pins[name]])
record("abstract pins", not absent and not extra and not moved,
       "%d of %d layout pins, %d moved, %d extra%s" % (len(set(layout_pins) & set(lef_pins)), len(layout_pins), len(moved),
                                                     len(extra), (": " + " ".join((absent + moved + extra)[:5]))
                                                     if absent or moved or extra else ""))
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", abstract)
record("abstract size", size and (float(size.group(1)), float(size.group(2))) == (round(box[2] - box[0], 3),
                                                                                 round(box[3] - box[1], 3)),
       "%s by %s um" % (size.group(1), size.group(2)) if size else "no SIZE")
layer_names = re.findall(r"^\s*LAYER\s+(\S+)\s*$", read(args.tech_lef), re.M)
above = set(layer_names[layer_names.index(args.top_layer) + 1:])
obstructions = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", abstract, re.M | re.S)
outside = high = 0
layer = None
for line in (obstructions.group(1) if obstructions else "").split("\n"):
    words = line.split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["RECT"]:
        x1, y1, x2, y2 = (float(value) for value in words[1:5])
        high += layer in above
        corners_in = [inside(x, y) for x in (x1 + 1e-4, x2 - 1e-4) for y in (y1 + 1e-4, y2 - 1e-4)]
        outside += not all(corners_in)
record("abstract obstructions", obstructions is not None and not outside and not high,
       "%d outside the outline, %d above %s" % (outside, high, args.top_layer) if obstructions else "no OBS")

# GDS: the level's cell over the outline, and no empty cell but the allowed ones
try:
    import klayout.db as db
    gds = db.Layout()
    gds.read(view(".gds"))
    cell = gds.cell(level)
    bbox = cell.dbbox() if cell else None
    empty = sorted(c.name for c in gds.each_cell() if c.is_empty() and not (
        args.empty_cells and re.fullmatch(args.empty_cells, c.name)))
    fits = bbox is not None and abs(bbox.left - box[0]) < 1 and abs(bbox.bottom - box[1]) < 1 \
        and abs(bbox.right - box[2]) < 1 and abs(bbox.top - box[3]) < 1
    record("gds", fits and not empty, "cell %s %s, empty cells: %s" % (
        level, "%.3f %.3f %.3f %.3f" % (bbox.left, bbox.bottom, bbox.right, bbox.top) if bbox else "missing",
        " ".join(empty) or "none"))
except Exception as error:
    record("gds", False, "unread: %s" % error)

# Liberty: pins, operating conditions and clock tree paths at each corner
insertion = {}
constant_outputs = set(args.constant_outputs.split())
for corner in corners:
    library = read(view("_%s.lib" % corner))
    pins = set(re.findall(r'^\s*pin\("([^"]+)"\)', library, re.M))
    untimed = set()
    for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{(.*?)^\s*\}', library, re.M | re.S):
        if re.search(r"direction : output;", match.group(2)) and "timing(" not in match.group(2):
            untimed.add(match.group(1))
    record("liberty %s untimed" % corner, untimed == constant_outputs,
           "outputs without a timing arc: %s (constant outputs: %s)" % (
               " ".join(sorted(untimed)) or "none", " ".join(sorted(constant_outputs)) or "none"))
    kit = next((path for path in dict(args.libs)[corner].split() if "asap7sc7p5t" in path), None)
    conditions = re.findall(r"nom_(voltage|temperature) : ([-\d.]+);", library)
    kit_conditions = []
    if kit:
        opener = gzip.open if kit.endswith(".gz") else open
        with opener(kit, "rt") as handle:
            kit_conditions = re.findall(r"nom_(voltage|temperature)\s*:\s*([-\d.]+)\s*;", handle.read(200000))
    same = sorted((key, float(value)) for key, value in conditions) == \
        sorted((key, float(value)) for key, value in kit_conditions)
    delays = []
    for match in re.finditer(r"timing_type : max_clock_tree_path;(.*?)values\(([^)]*)\)", library, re.S):
        delays.append(max(float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", match.group(2))))
    insertion[corner] = delays
    record("liberty %s" % corner, pins == signals and same and bool(delays),
           "%d of %d pins, %s, longest clock tree path %s ps" % (
               len(pins & signals), len(signals), " ".join("%s %s" % item for item in conditions),
               " ".join("%.1f" % value for value in delays) or "missing"))
if {"slow", "typical", "fast"} <= set(insertion):
    ordered = len(insertion["slow"]) == len(insertion["typical"]) == len(insertion["fast"]) and all(
        s > t > f for s, t, f in zip(insertion["slow"], insertion["typical"], insertion["fast"]))
    record("liberty corners", ordered, "longest clock tree path slow > typical > fast")


# parasitics: every routed net at each corner, and one set of values, since the kit has one extraction rule set
def parasitics(path):
    nets = {}
    names = {}
    design = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*") and line[1:2].isalpha():
                section = line.split()[0]
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                nets[names.get(name, name).replace("\\", "")] = float(total)
            elif section == "*NAME_MAP" and line[1:2].isdigit():
                key, name = line.split()[:2]
                names[key] = name
    return design, nets


routed = {block.split()[0].replace("\\", "") for block in
          re.split(r"\n\s*- ", layout[layout.index("\nNETS"):layout.index("\nEND NETS")])[1:] if "+ ROUTED" in block}
totals = {}
for corner in corners:
    design, nets = parasitics(view("_%s.spef" % corner))
    totals[corner] = nets
    lost = sorted(routed - set(nets))
    record("spef %s" % corner, design == level and not lost and nets,
           "design %s, %d nets, %.1f pF in all, %d routed nets missing%s" % (
               design, len(nets), sum(nets.values()), len(lost), (": " + " ".join(lost[:5])) if lost else ""))
first = corners[0]
for corner in corners[1:]:
    same_nets = set(totals[corner]) == set(totals[first])
    spread = max((abs(totals[corner][n] - totals[first][n]) / max(totals[first][n], 1e-9)
                  for n in totals[first] if n in totals[corner]), default=1)
    record("spef %s=%s" % (corner, first), same_nets and spread < 1e-3,
           "largest difference of a net's capacitance %.4f%%" % (100 * spread))

# read-back of the netlist with every view, one session a corner in the first mode, then the other modes
sessions = [(corner, modes[0]) for corner in corners] + [(corners[0], mode) for mode in modes[1:]]
for corner, mode in sessions:
    environment = dict(os.environ, LEVEL=level, LEF_FILES=args.lefs, LIB_FILES=dict(args.libs)[corner],
                       NETLIST=view(".v"), SDC_FILE=view("_%s.sdc" % mode), SPEF_FILE=view("_%s.spef" % corner),
                       OWN_LIB=view("_%s.lib" % corner), OWN_LEF=view(".lef"))
    log = os.path.join(folder, "work", "readback_%s_%s.log" % (corner, mode))
    os.makedirs(os.path.dirname(log), exist_ok=True)
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(args.reader) + ["flow/readback_views.tcl"], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    text = read(log)
    step = "design"
    faults = []
    for line in text.split("\n"):
        if line.startswith("readback: "):
            step = line.split()[1]
        elif step != "design" and re.search(r"\[(WARNING|ERROR)", line):
            # the constant outputs have no arc, which the Liberty check above holds to exactly those pins
            untimed = re.search(r"STA-9716\] .* pin (\S+) of %s has no timing group.*?(?:in (\d+) more)?" % level, line)
            more = re.search(r"in (\d+) more place", line)
            if untimed and untimed.group(1) in constant_outputs and \
                    1 + (int(more.group(1)) if more else 0) == len(constant_outputs):
                continue
            faults.append("%s: %s" % (step, line.strip()))
        elif re.search(r"\[ERROR", line):
            faults.append(line.strip())
    setup = re.search(r"worst slack max (-?[\d.]+)", text)
    hold = re.search(r"worst slack min (-?[\d.]+)", text)
    done = status == 0 and step == "done"

    # unannotated drivers by class
    unannotated = re.search(r"Found (\d+) unannotated drivers", text)
    partial = re.search(r"Found (\d+) partially unannotated drivers", text)
    drivers = re.findall(r"^unannotated (\S+) net (\S+) loads (\d+) cell (\S+)$", text, re.M)
    unloaded = []
    cells = {}
    missing = []
    for driver, net, loads, cell in drivers:
        # a net with neither load nor port is left unrouted, so it has no wire to extract
        if int(loads) == 0 and net != "none" and net.replace("\\", "") not in routed:
            unloaded.append(driver)
            cells.setdefault(cell, []).append(driver)
        else:
            missing.append(driver)
    listed = unannotated is not None and int(unannotated.group(1)) == len(drivers)
    annotated = listed and not missing and partial is not None and partial.group(1) == "0"
    classes = "%s unannotated drivers" % (unannotated.group(1) if unannotated else "-")
    if not listed and unannotated:
        classes += ", %d of them listed" % len(drivers)
    if unloaded:
        classes += ", %d without a load (%s)" % (len(unloaded), ", ".join(
            "%d %s such as %s" % (len(names), cell, names[0]) for cell, names in sorted(cells.items())))
    if missing:
        classes += ", %d with parasitics missing: %s" % (len(missing), " ".join(missing[:5]))
    if partial and partial.group(1) != "0":
        classes += ", %s partially unannotated" % partial.group(1)
    record("read-back %s %s" % (corner, mode), done and not faults and setup and hold and annotated,
           "%s, setup %s ps, hold %s ps, %s%s" % (
               "read" if done else "stopped at %s (exit %d)" % (step, status), setup.group(1) if setup else "-",
               hold.group(1) if hold else "-", classes, ("; " + faults[0]) if faults else ""))

failed = [name for name, passed, _ in results if not passed]
if failed:
    sys.exit("handoff_check %s: FAIL (%s)" % (level, ", ".join(failed)))
print("handoff_check %s: PASS" % level)
