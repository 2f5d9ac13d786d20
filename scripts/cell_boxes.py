#!/usr/bin/env python3
# ============================================================================
# cell_boxes.py : where the cells of each named unit stand in a DEF
# ============================================================================
# For each prefix given, the cells whose names start with it: their count,
# the centre of their origins and the box that holds the middle 90% of them
# in x and in y, in um. Names are compared without the DEF's escapes.
#
#   cell_boxes.py 6_final.def u_loader. "g_lane[0].u_lane.u_coder_mr."

import argparse
import re
import sys


def placed_cells(path):
    """Name and origin of every placed component of the DEF."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if not units or start < 0 or end < 0:
        raise ValueError(f"{path}: no units or no complete COMPONENTS section")
    scale = float(units.group(1))
    cells = []
    for statement in text[start:end].split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          statement, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            cells.append((name, int(match.group(2)) / scale, int(match.group(3)) / scale))
    return cells


def spread(values):
    values = sorted(values)
    low = values[int(0.05 * (len(values) - 1))]
    high = values[int(0.95 * (len(values) - 1))]
    return low, high


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("prefixes", nargs="+")
    args = parser.parse_args()
    try:
        cells = placed_cells(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    failed = 0
    print(f"{'unit':40s} {'cells':>6s} {'centre x, y (um)':>18s}   middle 90% in x and y (um)")
    for prefix in args.prefixes:
        found = [(x, y) for name, x, y in cells if name.startswith(prefix)]
        if not found:
            print(f"FAIL: no placed cell starts with {prefix}")
            failed += 1
            continue
        xs = [x for x, _ in found]
        ys = [y for _, y in found]
        x0, x1 = spread(xs)
        y0, y1 = spread(ys)
        print(f"{prefix:40s} {len(found):6d} {sum(xs) / len(xs):8.1f}, {sum(ys) / len(ys):7.1f}   "
              f"x {x0:6.1f} - {x1:6.1f}, y {y0:6.1f} - {y1:6.1f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
