#!/usr/bin/env python3
# ============================================================================
# register_outputs.py : inverters behind register outputs in a netlist
# ============================================================================
"""Counts, in a flat gate netlist, the registers and the inverters that read
a register's QN output directly, and the registers whose QN is read only
through such inverters. Prints one line of figures."""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$.\[\]]+)\s*\(", re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()

    text = open(args.netlist).read()
    drivers = {}
    readers = defaultdict(list)
    kinds = {}
    starts = [match for match in INSTANCE.finditer(text)]
    if not starts:
        sys.exit(f"register_outputs: no instance in {args.netlist}")
    for index, match in enumerate(starts):
        cell, name = match.group(1), match.group(2)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        body = body[:body.find(";")]
        kinds[name] = cell
        for pin, net in PIN.findall(body):
            if not net:
                continue
            if re.match(r"^(DFF|SDF)", cell) and pin == "QN":
                drivers[net] = name
            elif cell.startswith("INV") and pin == "A":
                readers[net].append((name, "inverter"))
            elif pin not in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"):
                readers[net].append((name, "other"))

    registers = sum(1 for cell in kinds.values() if re.match(r"^(DFF|SDF)", cell))
    if registers == 0:
        sys.exit(f"register_outputs: no register in {args.netlist}")
    inverters = 0
    only_inverted = 0
    for net, register in drivers.items():
        kinds_read = [kind for _, kind in readers[net]]
        inverters += kinds_read.count("inverter")
        if kinds_read and all(kind == "inverter" for kind in kinds_read):
            only_inverted += 1
    print(f"registers {registers} output_inverters {inverters} registers_read_only_inverted {only_inverted}")


if __name__ == "__main__":
    main()
