#!/usr/bin/env python3
import argparse
import csv
import re
import sys

# current through each supply tap of a level: the sum over the grid segments of sign-off's
# drop analysis that join a node inside the tap's pin shape to one outside it


def read_taps(path, net):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not pins:
        sys.exit(f"{path}: no UNITS or PINS section")
    scale = float(units.group(1))
    taps = []
    for entry in pins.group(1).split(";"):
        if not re.search(rf"^\s*- {net} \+ NET {net} ", entry, re.M):
            continue
        shape = r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N"
        for layer, x0, y0, x1, y1, x, y in re.findall(shape, entry):
            x, y = int(x), int(y)
            box = [(x + int(x0)) / scale, (y + int(y0)) / scale, (x + int(x1)) / scale, (y + int(y1)) / scale]
            taps.append((layer, box))
    if not taps:
        sys.exit(f"{path}: no pin shape of {net}")
    return taps


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--ir", required=True)
    parser.add_argument("--net", action="append", required=True)
    parser.add_argument("--supply", type=float, required=True)
    arguments = parser.parse_args()

    for net in arguments.net:
        taps = read_taps(arguments.def_path, net)
        currents = [0.0] * len(taps)
        rows = 0
        with open(f"{arguments.ir}/{net}.current.csv") as source:
            reader = csv.reader(source)
            header = next(reader)
            if len(header) != 7:
                sys.exit(f"{net}.current.csv: unexpected header {header}")
            for row in reader:
                if len(row) != 7:
                    sys.exit(f"{net}.current.csv: unparsed row {row}")
                rows += 1
                ends = [(row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5]))]
                for index, (layer, box) in enumerate(taps):
                    inner = [end[0] == layer and inside(box, end[1], end[2]) for end in ends]
                    if inner[0] != inner[1]:
                        currents[index] += abs(float(row[6]))
        if rows == 0:
            sys.exit(f"{net}.current.csv: no segment")
        total = sum(currents)
        for (layer, box), current in zip(taps, currents):
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            print(f"{net}\t{centre[0]:.2f}\t{centre[1]:.2f}\t{layer}\t{current * 1e3:.2f} mA\t{100 * current / total:.1f}%")
        print(f"{net}\ttotal\t\t\t{total * 1e3:.2f} mA\t{total * arguments.supply * 1e3:.1f} mW")


if __name__ == "__main__":
    main()
