#!/usr/bin/env python3
# ============================================================================
# check_cells.py : placed cell count against the planned count
# ============================================================================

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO    = re.compile(r"^fake(ram|regfile)_")


def count_cells(path):
    cells = 0
    macros = 0
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                return cells, macros
            if not in_components:
                continue
            fields = line.split()
            if len(fields) < 3 or fields[0] != "-":
                continue
            master = fields[2]
            if MACRO.match(master):
                macros += 1
            elif not PHYSICAL.match(master):
                cells += 1
    raise ValueError(f"{path}: no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--plan", type=int, required=True, help="planned placed cells")
    parser.add_argument("--tolerance", type=float, default=5.0, help="percent above the plan")
    parser.add_argument("--macros", type=int, default=18)
    args = parser.parse_args()

    try:
        cells, macros = count_cells(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    limit = args.plan * (1 + args.tolerance / 100)
    print(f"cells   {cells:,} placed, plan {args.plan:,}, limit {limit:,.0f}")
    print(f"macros  {macros} placed, plan {args.macros}")
    failed = False
    if cells > limit:
        print(f"FAIL: {cells:,} placed cells over {limit:,.0f}")
        failed = True
    if macros != args.macros:
        print(f"FAIL: {macros} macros, not {args.macros}")
        failed = True
    if failed:
        return 1
    print("PASS: placed cells within the plan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
