#!/usr/bin/env python3
"""Current of each supply pad, from a static solve fed at the bond pads.

The solver's per-segment currents (checks/power/ir.tcl with POWER_IR_FEED=pads writes NET.pads.current.csv) are
summed over the segments that cross the edge of each bond pad: one end inside the pad's rectangle, one outside.
The pads' currents must add up to the rail's current (the core cells' power over the supply voltage) within
TOLERANCE, and each pad must have a segment that leaves it; anything else fails.

usage: pad_currents.py FEEDS CURRENTS NET RAIL_MA [SCALE]
  FEEDS     one bond pad a line: layer x0 y0 x1 y1 in um (NET.pads.feeds)
  CURRENTS  the solver's segment currents in amperes (header as below)
  RAIL_MA   the rail's current in mA at the solved power
  SCALE     a factor on every figure printed, 1 for the solved power
"""

import csv
import math
import sys
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]
TOLERANCE = 0.02


class Failure(Exception):
    pass


def read_feeds(path):
    pads = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            if len(words) != 5:
                raise ValueError
            x0, y0, x1, y1 = (float(word) for word in words[1:])
            if not (x0 < x1 and y0 < y1):
                raise ValueError
        except ValueError:
            raise Failure(f"{path} line {number}: unparsed '{line}'")
        pads.append((x0, y0, x1, y1))
    if not pads:
        raise Failure(f"{path}: no bond pads")
    return pads


def inside(pad, x, y):
    return pad[0] <= x <= pad[2] and pad[1] <= y <= pad[3]


def pad_currents(pads, path):
    totals = [0.0] * len(pads)
    crossings = [0] * len(pads)
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != HEADER:
            raise Failure(f"{path}: header is not {','.join(HEADER)}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                a = (float(row[1]), float(row[2]))
                b = (float(row[4]), float(row[5]))
                amperes = float(row[6])
                if not math.isfinite(amperes) or amperes < 0:
                    raise ValueError
            except ValueError:
                raise Failure(f"{path} line {number}: unparsed '{','.join(row)}'")
            for index, pad in enumerate(pads):
                if inside(pad, *a) != inside(pad, *b):
                    totals[index] += amperes * 1e3
                    crossings[index] += 1
    return totals, crossings


def main(argv):
    if len(argv) not in (5, 6):
        print(next(line for line in __doc__.splitlines() if line.startswith("usage:")), file=sys.stderr)
        return 2
    feeds, currents, net, rail = argv[1], argv[2], argv[3], argv[4]
    scale = float(argv[5]) if len(argv) == 6 else 1.0
    try:
        rail_ma = float(rail)
        if not rail_ma > 0:
            raise Failure(f"rail current {rail} mA is not positive")
        pads = read_feeds(feeds)
        totals, crossings = pad_currents(pads, currents)
        for pad, total, count in zip(pads, totals, crossings):
            centre = ((pad[0] + pad[2]) / 2, (pad[1] + pad[3]) / 2)
            print(f"PAD {net} ({centre[0]:.1f}, {centre[1]:.1f}) {total * scale:.2f} mA in {count} segments")
            if count == 0:
                raise Failure(f"no segment leaves the {net} bond pad at ({centre[0]:.1f}, {centre[1]:.1f})")
        share = sum(totals)
        print(f"PAD {net} sum {share * scale:.2f} mA of the rail's {rail_ma * scale:.2f} mA")
        if abs(share - rail_ma) > TOLERANCE * rail_ma:
            raise Failure(f"the {net} pads carry {share * scale:.2f} mA, not the rail's {rail_ma * scale:.2f} mA "
                          f"within {TOLERANCE:.0%}")
    except (Failure, OSError) as error:
        print(f"FAIL pad currents: {error}")
        return 1
    print(f"PAD CURRENTS {net} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
