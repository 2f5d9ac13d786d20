#!/usr/bin/env python3
# ============================================================================
# unit_table.py : cells, registers and clock gates of each unit
# ============================================================================
"""Reads the cell usage of a synthesis that kept every module and prints the
block's cells, registers, clock gates and inverters by unit, for the whole
block (all instances of a unit together). Macros are not counted as cells."""

import argparse
import re
import sys
from collections import defaultdict

# Units of the table, in the order of the specification, and the modules
# that each one takes in besides its own (wrappers, synchronizers, gates)
UNITS = [
    ("context modeler", ["context_modeler"]),
    ("MQ coder", ["mq_coder"]),
    ("decision queue", ["decision_queue"]),
    ("distortion estimator", ["distortion_estimator"]),
    ("segment writer", ["segment_writer"]),
    ("lane control and memories", ["coding_lane"]),
    ("coefficient loader", ["coef_loader"]),
    ("output packer", ["output_packer"]),
    ("APB registers", ["apb_regs"]),
    ("top and resets", ["slope_t1"]),
]


def base_name(module):
    """Module name without the variant marks of synthesis"""
    return re.split(r"\$|__", module)[0]


def read_usage(path):
    """Cells and submodules of each module section"""
    modules = {}
    current = None
    in_subs = False
    with open(path) as usage:
        for line in usage:
            title = re.match(r"=== (.+) ===", line)
            if title:
                current = None if " " in title.group(1) else title.group(1)
                if current is not None:
                    modules[current] = {"cells": {}, "subs": {}}
                in_subs = False
                continue
            if current is None:
                continue
            fields = line.split()
            if len(fields) == 3 and fields[1:] == ["-", "submodules"]:
                in_subs = True
            elif len(fields) == 3 and fields[1] == "-" and in_subs:
                modules[current]["subs"][fields[2]] = int(fields[0])
            elif len(fields) == 3 and fields[1] != "-" and fields[2] != "cells" and re.match(r"^\d+$", fields[0]):
                modules[current]["cells"][fields[2]] = int(fields[0])
    if not modules:
        sys.exit(f"unit_table: no module in {path}")
    return modules


def classify(cell):
    if cell.startswith("fake"):
        return "macro"
    if re.match(r"^(DFF|SDF)", cell):
        return "register"
    if cell.startswith("ICG"):
        return "gate"
    if cell.startswith("INV"):
        return "inverter"
    return "other"


def totals(modules, name, unit_of, counts, multiplier=1):
    """Adds a module's cells, and those of submodules that belong to no
    other unit, into the counts of its unit"""
    for cell, number in modules[name]["cells"].items():
        kind = classify(cell)
        if kind == "macro":
            continue
        counts[unit_of[name]]["cells"] += number * multiplier
        counts[unit_of[name]][kind] += number * multiplier
    for sub, number in modules[name]["subs"].items():
        if sub not in modules:
            sys.exit(f"unit_table: submodule {sub} has no section")
        if base_name(sub) not in unit_of:
            unit_of[sub] = unit_of[name]
        else:
            unit_of[sub] = unit_of[base_name(sub)]
        totals(modules, sub, unit_of, counts, multiplier * number)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("usage", help="cell usage report of a synthesis that kept every module")
    parser.add_argument("--top", default="slope_t1")
    args = parser.parse_args()

    modules = read_usage(args.usage)
    if args.top not in modules:
        sys.exit(f"unit_table: no section for the top {args.top}")
    unit_of = {}
    for unit, names in UNITS:
        for name in names:
            unit_of[name] = unit
    unit_of[args.top] = "top and resets"
    counts = defaultdict(lambda: defaultdict(int))
    totals(modules, args.top, unit_of, counts)

    print(f"{'unit':28s} {'cells':>7s} {'registers':>9s} {'gates':>6s} {'inverters':>9s}")
    whole = defaultdict(int)
    for unit, _ in UNITS:
        row = counts[unit]
        print(f"{unit:28s} {row['cells']:7d} {row['register']:9d} {row['gate']:6d} {row['inverter']:9d}")
        for key in ("cells", "register", "gate", "inverter"):
            whole[key] += row[key]
    print(f"{'whole block':28s} {whole['cells']:7d} {whole['register']:9d} {whole['gate']:6d} {whole['inverter']:9d}")


if __name__ == "__main__":
    main()
