import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reference", help="table of the revision that the owners have")
parser.add_argument("candidate", help="table of the new revision")
args = parser.parse_args()


def read(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(line for line in handle if not line.startswith("#")))
    if not rows or rows[0] != ["pin", "direction", "edge", "layer", "position_um", "order"]:
        sys.exit("compare_pin_order: FAIL (%s has no pin table)" % path)
    return {row[0]: row[1:] for row in rows[1:]}


reference = read(args.reference)
candidate = read(args.candidate)
differences = []
for pin in sorted(set(reference) | set(candidate)):
    if pin not in candidate:
        differences.append("%s: missing" % pin)
    elif pin not in reference:
        differences.append("%s: new" % pin)
    elif reference[pin] != candidate[pin]:
        differences.append("%s: %s, was %s" % (pin, " ".join(candidate[pin]), " ".join(reference[pin])))

for line in differences[:20]:
    print("  " + line)
if differences:
    sys.exit("compare_pin_order: FAIL (%d of %d pins differ from %s)" % (len(differences), len(reference), args.reference))
print("compare_pin_order: PASS (%d pins equal to %s)" % (len(reference), args.reference))
