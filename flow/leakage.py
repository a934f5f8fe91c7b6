"""Leakage of a level by threshold flavour, from the per-instance table of the sign-off power check."""
import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("table", help="power/instances.tsv of a sign-off run")
args = parser.parse_args()

leakage = {}
total = 0.0
rows = 0
with open(args.table) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        rows += 1
        watts = float(row["leakage_w"])
        total += watts
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", row["cell"])
        flavor = match.group(1) if match else "macros"
        leakage[flavor] = leakage.get(flavor, 0.0) + watts
if not rows:
    sys.exit("leakage: FAIL (no instance in %s)" % args.table)

for flavor in ("L", "R", "SL", "macros"):
    watts = leakage.get(flavor, 0.0)
    print("%-6s %9.4f mW %5.1f%%" % (flavor, watts * 1e3, 100.0 * watts / total if total else 0.0))
print("total  %9.4f mW over %d instances" % (total * 1e3, rows))
