#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*([A-Za-z_]\w*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(text):
    for statement in re.split(r";\s*\n", text):
        words = statement.split()
        if words and words[0] == "-":
            yield words[1:]


def section(text, name):
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise SystemExit("check_floorplan: no %s section" % name)
    return match.group(1)


class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"^DIEAREA (.*?);", text, re.M).group(1)
        self.die = [(int(x) / self.dbu, int(y) / self.dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
        if len(self.die) == 2:
            (x1, y1), (x2, y2) = self.die
            self.die = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, step = int(match.group(2)), int(match.group(3)), int(match.group(4)), int(match.group(6))
            self.rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu))
        self.components = {}
        for words in statements(section(text, "COMPONENTS")):
            placed = [i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "FIRM", "COVER")]
            location = None
            if placed:
                i = placed[0]
                location = (int(words[i + 2]) / self.dbu, int(words[i + 3]) / self.dbu, words[i + 5])
            self.components[words[0]] = (words[1], location)
        self.pins = {}
        for words in statements(section(text, "PINS")):
            name = words[0]
            net = words[words.index("NET") + 1] if "NET" in words else name
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            shapes = []
            layer = None
            for i, word in enumerate(words):
                if word == "LAYER":
                    layer = words[i + 1]
                    box = [int(words[i + k]) for k in (3, 4, 7, 8)]
                    shapes.append([layer, box])
                if word in ("PLACED", "FIXED", "FIRM"):
                    origin = (int(words[i + 2]), int(words[i + 3]))
                    for shape in shapes:
                        if len(shape) == 2:
                            x1, y1, x2, y2 = shape[1]
                            shape.append(((origin[0] + (x1 + x2) / 2) / self.dbu, (origin[1] + (y1 + y2) / 2) / self.dbu))
            self.pins.setdefault(name, {"net": net, "use": use, "shapes": []})["shapes"] += [s for s in shapes if len(s) == 3]
        self.nets = {}
        self.net_of = {}
        for words in statements(section(text, "NETS")):
            name = words[0]
            members = []
            for i, word in enumerate(words):
                if word == "(" and i + 3 < len(words) and words[i + 3] == ")":
                    members.append((words[i + 1], words[i + 2]))
            self.nets[name] = members
            for member in members:
                self.net_of[member] = name

    def box(self, name, sizes):
        master, (x, y, orient) = self.components[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


class Check:
    def __init__(self):
        self.failures = 0

    def judge(self, passed, text):
        print(("PASS  " if passed else "FAIL  ") + text)
        if not passed:
            self.failures += 1


def inner_corner(die):
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    for x, y in die:
        if min(xs) < x < max(xs) and min(ys) < y < max(ys):
            return x, y
    return None


def utilization(check, level, floorplan, sizes, settings):
    margin = float(settings["CORE_MARGIN"])
    xs = [x for x, _ in floorplan.die]
    ys = [y for _, y in floorplan.die]
    corner = inner_corner(floorplan.die)
    if corner:
        notch_x, notch_y = corner
        parts = [(min(xs) + margin, min(ys) + margin, max(xs) - margin, notch_y - margin),
                 (min(xs) + margin, notch_y - margin, notch_x - margin, max(ys) - margin)]
    else:
        parts = [(min(xs) + margin, min(ys) + margin, max(xs) - margin, max(ys) - margin)]
    core = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in parts)
    cells = 0.0
    macros = 0.0
    for name, (master, location) in floorplan.components.items():
        width, height = sizes[master]
        if master.startswith(("fakeram", "fakeregfile", "sag_")):
            box = floorplan.box(name, sizes)
            for part in parts:
                dx = min(part[2], box[2]) - max(part[0], box[0])
                dy = min(part[3], box[3]) - max(part[1], box[1])
                if dx > 0 and dy > 0:
                    macros += dx * dy
        else:
            cells += width * height
    value = 100.0 * cells / (core - macros)
    if level == "sag_bank":
        target = 100.0 * float(settings["UTILIZATION"])
        check.judge(abs(value - target) <= 0.5, "utilization %.2f%% (cells and taps over the core less the macros), target %.0f%%" % (value, target))
    else:
        check.judge(value < 100.0, "utilization %.2f%% of the hub (the banks set the top's outline)" % value)


def keepouts(check, placed, sizes, settings):
    halo = float(settings["MACRO_HALO"])
    macros = [name for name, (master, _) in placed.components.items() if master.startswith(("fakeram", "fakeregfile", "sag_"))]
    boxes = []
    for name in macros:
        x1, y1, x2, y2 = placed.box(name, sizes)
        boxes.append((name, (x1 - halo + 0.01, y1 - halo + 0.01, x2 + halo - 0.01, y2 + halo - 0.01)))
    intruders = []
    for name, (master, location) in placed.components.items():
        if name in macros or location is None or master.startswith("TAPCELL"):
            continue
        box = placed.box(name, sizes)
        for macro, keepout in boxes:
            if overlap(box, keepout):
                intruders.append("%s in the keep-out of %s" % (name, macro))
    corner = inner_corner(placed.die)
    if corner:
        notch = (corner[0], corner[1], max(x for x, _ in placed.die), max(y for _, y in placed.die))
        for name, (master, location) in placed.components.items():
            if location and overlap(placed.box(name, sizes), notch):
                intruders.append("%s in the notch" % name)
    check.judge(not intruders, "keep-outs of %.1f um round %d macros%s: %s" % (
        halo, len(macros), " and the notch" if corner else "", "; ".join(intruders[:5]) or "clear"))


def pin_sides(check, level, placed, sizes):
    xs = [x for x, _ in placed.die]
    ys = [y for _, y in placed.die]
    west, south, east, north = min(xs), min(ys), max(xs), max(ys)
    misplaced = []
    if level == "sag_bank":
        rules = [("*", lambda x, y: abs(x - east) < 0.5, {"M4", "M6"}, "east edge")]
    else:
        notch_x, notch_y = inner_corner(placed.die)
        banks = [placed.box(n, sizes) for n, (m, loc) in placed.components.items() if m == "sag_bank"]
        column = sorted((box for box in banks if abs(box[0] - west) < 0.01), key=lambda box: box[1])
        corner_bank = max(banks, key=lambda box: box[0])
        hub = (column[0][2], corner_bank[0])
        channel = (column[0][3], column[1][1])
        rules = [
            ("rsp_*", lambda x, y: abs(y - south) < 0.5 and hub[0] <= x <= hub[1], {"M5", "M7"}, "south edge of the hub"),
            ("dat_*", lambda x, y: abs(y - south) < 0.5 and hub[0] <= x <= hub[1], {"M5", "M7"}, "south edge of the hub"),
            ("snp_*", lambda x, y: abs(y - south) < 0.5 and hub[0] <= x <= hub[1], {"M5", "M7"}, "south edge of the hub"),
            ("cpl_*", lambda x, y: abs(y - notch_y) < 0.5 and x >= notch_x, {"M5", "M7"}, "notch south edge"),
            ("alloc_*", lambda x, y: abs(x - notch_x) < 0.5 and y >= notch_y, {"M4", "M6"}, "notch west edge"),
            ("*", lambda x, y: abs(x - west) < 0.5 and channel[0] <= y <= channel[1], {"M4", "M6"}, "west edge in the channel"),
        ]
    counts = {}
    for name, pin in placed.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for pattern, inside, layers, edge in rules:
            if fnmatch.fnmatchcase(name, pattern):
                break
        counts[edge] = counts.get(edge, 0) + 1
        for layer, _, (x, y) in pin["shapes"]:
            if not inside(x, y) or layer not in layers:
                misplaced.append("%s on %s at (%.2f, %.2f)" % (name, layer, x, y))
        if not pin["shapes"]:
            misplaced.append("%s unplaced" % name)
    check.judge(not misplaced, "pin sides (%s): %s" % (", ".join("%d on the %s" % (n, e) for e, n in counts.items()),
                                                        "; ".join(misplaced[:5]) or "all on their edges"))


def macro_orientation(check, level, placed, sizes, settings):
    faults = []
    macros = {name: location for name, (master, location) in placed.components.items()
              if master.startswith(("fakeram", "fakeregfile", "sag_"))}
    expected = {name: "N" for name in macros}
    if level == "sag_top":
        expected["u_bank3"] = "FN"
        column = [macros["u_bank%d" % i] for i in (2, 1, 0)]
        limit = float(settings["CHANNEL_WIDTH"])
        bank_height = sizes["sag_bank"][1]
        if any(abs(location[0]) > 0.01 for location in column):
            faults.append("the column is not on the west edge")
        for lower, upper in zip(column, column[1:]):
            gap = upper[1] - lower[1] - bank_height
            if not 0 < gap <= limit:
                faults.append("channel of %.2f um" % gap)
        die_east = max(x for x, _ in placed.die)
        if abs(macros["u_bank3"][0] + sizes["sag_bank"][0] - die_east) > 0.01 or abs(macros["u_bank3"][1]) > 0.01:
            faults.append("u_bank3 is not in the southeast corner")
    for name, location in macros.items():
        if location is None or location[2] != expected[name]:
            faults.append("%s is %s, not %s" % (name, location and location[2], expected[name]))
    check.judge(not faults, "macro orientation and places of %d macros: %s" % (len(macros), "; ".join(faults) or "as planned"))


def chains(check, level, placed, first_stages, settings):
    masters = {name: master for name, (master, _) in placed.components.items()}
    port_net = {name: pin["net"] for name, pin in placed.pins.items()}

    def loads(net, pin):
        return [inst for inst, term in placed.nets.get(net, []) if term == pin and inst != "PIN"]

    def root(net):
        for _ in range(64):
            driver = None
            for inst, term in placed.nets.get(net, []):
                if inst == "PIN":
                    return term
                master = masters.get(inst, "")
                if (master.startswith("ICG") and term == "GCLK") or (master.startswith(("BUF", "INV", "CKINV")) and term == "Y"):
                    driver = (inst, "CLK" if master.startswith("ICG") else "A")
            if driver is None:
                return None
            net = placed.net_of.get(driver)
        return None

    scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    planned = re.findall(r"(\w+)\s*\{([^}]*)\}", settings["%s_SCAN_CHAINS" % level])
    expected = {clock: len(bits.split()) for clock, bits in planned}
    found = {}
    seen = set()
    faults = []
    for port in sorted(port_net, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        if not port.startswith("scan_in["):
            continue
        bit = port[len("scan_in["):-1]
        net = port_net[port]
        members = []
        for _ in range(len(scan_flops) + 1):
            # the next SI or the scan output, behind any buffers that repair put in
            frontier = [net]
            nexts = []
            ends = False
            for _ in range(8):
                following = []
                for candidate in frontier:
                    nexts += [inst for inst in loads(candidate, "SI") if inst in scan_flops]
                    ends = ends or ("PIN", "scan_out[%s]" % bit) in placed.nets.get(candidate, [])
                    following += [placed.net_of.get((inst, "Y")) for inst in loads(candidate, "A")
                                  if masters.get(inst, "").startswith(("BUF", "HB", "INV"))]
                if nexts or ends or not following:
                    break
                frontier = following
            if nexts:
                members.append(nexts[0])
                net = placed.net_of.get((nexts[0], "QN"))
            elif ends:
                break
            else:
                net = None
                break
        if not members:
            continue
        if net is None:
            faults.append("chain %s does not reach scan_out[%s]" % (bit, bit))
        clocks = {root(placed.net_of.get((inst, "CLK"))) for inst in members}
        if len(clocks) != 1:
            faults.append("chain %s mixes clocks %s" % (bit, sorted(map(str, clocks))))
        if any(fnmatch.fnmatchcase(members[-1].replace("\\", ""), pattern) for pattern in first_stages):
            faults.append("chain %s ends on the synchronizer stage %s" % (bit, members[-1]))
        if seen & set(members):
            faults.append("chain %s shares flops" % bit)
        seen |= set(members)
        clock = sorted(map(str, clocks))[0]
        found.setdefault(clock, []).append(len(members))
    if seen != scan_flops:
        faults.append("%d scan flops on no chain" % len(scan_flops - seen))
    counts = {clock: len(lengths) for clock, lengths in found.items()}
    if counts != expected:
        faults.append("chains by clock %s, planned %s" % (counts, expected))
    check.judge(not faults, "scan chains %s with %d flops: %s" % (
        {clock: lengths for clock, lengths in found.items()}, len(seen), "; ".join(faults) or "none mixes clocks"))


def layers(check, level, placed, settings):
    top = {"sag_bank": "M6", "sag_top": "M7"}[level]
    faults = []
    routing = settings.get("%s_ROUTING_LAYERS" % level, "")
    if routing.split("-")[-1] != top:
        faults.append("routing layers %s end below or above %s" % (routing or "unset", top))
    for name, pin in placed.pins.items():
        for layer, _, _ in pin["shapes"]:
            if int(layer[1:]) > int(top[1:]):
                faults.append("%s on %s" % (name, layer))
            if pin["use"] in ("POWER", "GROUND") and layer != top:
                faults.append("supply pin %s on %s" % (name, layer))
    check.judge(not faults, "routing layers M1 to %s: %s" % (top, "; ".join(faults[:5]) or "settings and pins within them"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["sag_bank", "sag_top"])
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--first-stages", nargs="*", default=[])
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    floorplan = Layout(args.floorplan)
    placed = Layout(args.placed)
    check = Check()
    utilization(check, args.level, floorplan, sizes, settings)
    keepouts(check, placed, sizes, settings)
    pin_sides(check, args.level, placed, sizes)
    macro_orientation(check, args.level, placed, sizes, settings)
    chains(check, args.level, placed, args.first_stages, settings)
    layers(check, args.level, placed, settings)
    print("%s: %s" % (args.level, "FAIL" if check.failures else "PASS"))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
