#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

FLAVORS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")

# Taps, fillers and decaps are placed by the layout and carry no logic, so they are left out of the share.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(SL|L|R)$")


class CountError(Exception):
    pass


def def_masters(text):
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise CountError("no COMPONENTS section")
    expected = int(match.group(1))
    masters = []
    for entry in match.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CountError(f"unparsed component '{entry.strip()[:60]}'")
        masters.append(words[2])
    if len(masters) != expected:
        raise CountError(f"COMPONENTS gives {expected} cells, {len(masters)} read")
    return masters


def verilog_masters(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+([\w$]+)(.*?)\bendmodule\b", text, re.S)
    if not modules:
        raise CountError("no module")
    if len(modules) > 1:
        raise CountError(f"{len(modules)} modules; give a flat netlist")
    header, _, body = modules[0][1].partition(";")
    masters = []
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        if len(words) < 3 or not re.match(r"^[A-Za-z_]\w*$", words[0]) or "(" not in statement:
            raise CountError(f"unparsed statement '{' '.join(words)[:60]}'")
        masters.append(words[0])
    return masters


def count(path, blocks):
    with open(path) as source:
        text = source.read()
    masters = def_masters(text) if re.search(r"^DESIGN\s", text, re.M) else verilog_masters(text)
    own = Counter()
    inside = Counter()
    for master in masters:
        if PHYSICAL.match(master):
            continue
        match = CELL.match(master)
        if match:
            own[FLAVORS[match.group(1)]] += 1
        elif master in blocks:
            inside.update(blocks[master])
        elif not master.startswith(("fakeram", "fakeregfile")):
            raise CountError(f"{path}: cell {master} has no Vt flavor")
    return own, own + inside


def share(flavors):
    total = sum(flavors.values())
    if total == 0:
        raise CountError("no cells")
    return 100.0 * flavors["SLVT"] / total, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="netlist or DEF")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=FILE",
                        help="hardened block whose instances count with the cells of FILE")
    parser.add_argument("--limit", type=float, default=32.0, help="percent of cells")
    args = parser.parse_args()

    try:
        blocks = {}
        for entry in args.block:
            name, _, path = entry.partition("=")
            blocks[name] = count(path, {})[1]
        own, flavors = count(args.layout, blocks)
        own_share, own_total = share(own)
        total_share, total = share(flavors)
    except (CountError, OSError, ValueError) as error:
        print(f"slvt share: FAIL ({error})")
        return 1

    for flavor in ("SLVT", "LVT", "RVT"):
        print(f"{flavor:5} {flavors[flavor]:7} {100.0 * flavors[flavor] / total:5.1f}%")
    figure = f"{total_share:.1f}% of {total} cells"
    if args.block:
        figure += f", {own_share:.1f}% of the {own_total} outside the blocks"
    verdict = "PASS" if max(own_share, total_share) <= args.limit else "FAIL"
    print(f"slvt share: {verdict} ({figure}, limit {args.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
