#!/usr/bin/env python3
# ============================================================================
# check_frozen.py : macros and power wires of two layouts
# ============================================================================

import argparse
import fnmatch
import re
import sys
from collections import Counter


def read_def(path, macro_patterns, power_nets):
    """Macros as name -> (master, place, orientation), and the wires of each
    power net as a multiset of segments."""
    macros = {}
    wires = {net: Counter() for net in power_nets}
    section = None
    net = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("SPECIALNETS "):
                section = "specialnets"
                continue
            if text.startswith("END "):
                section = None
                continue

            if section == "components":
                statement.append(text)
                if not text.endswith(";"):
                    continue
                words = " ".join(statement).split()
                statement = []
                if len(words) < 3 or words[0] != "-":
                    continue
                name, master = words[1], words[2]
                if not any(fnmatch.fnmatchcase(master, pattern) for pattern in macro_patterns):
                    continue
                found = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
                macros[name] = (master, (int(found.group(2)), int(found.group(3))) if found else None,
                                found.group(4) if found else None)

            elif section == "specialnets":
                if text.startswith("- "):
                    name = text.split()[1]
                    net = name if name in wires else None
                    text = text.split(" + ", 1)[1] if " + " in text else ""
                if net is not None:
                    for segment in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER |^NEW |\bNEW ", text):
                        segment = " ".join(segment.rstrip(";").split())
                        if segment and not segment.startswith("USE "):
                            wires[net][segment] += 1
                if text.endswith(";"):
                    net = None
    return macros, wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the layout before the change")
    parser.add_argument("final", help="DEF of the changed layout")
    parser.add_argument("--macro", action="append", default=None,
                        help="master name pattern of the macros (default fake*)")
    parser.add_argument("--power", action="append", default=None,
                        help="power net (default VDD and VSS)")
    args = parser.parse_args()
    patterns = args.macro or ["fake*"]
    power_nets = args.power or ["VDD", "VSS"]

    start_macros, start_wires = read_def(args.start, patterns, power_nets)
    final_macros, final_wires = read_def(args.final, patterns, power_nets)
    failures = []

    # Macros
    if not start_macros:
        failures.append(f"no macro of {' '.join(patterns)} in {args.start}")
    for name, (master, place, orientation) in sorted(start_macros.items()):
        if name not in final_macros:
            failures.append(f"macro {name} is missing")
            continue
        final_master, final_place, final_orientation = final_macros[name]
        if final_master != master:
            failures.append(f"macro {name} is {final_master}, was {master}")
        if final_place != place:
            failures.append(f"macro {name} moved from {place} to {final_place}")
        if final_orientation != orientation:
            failures.append(f"macro {name} turned from {orientation} to {final_orientation}")
    for name in sorted(set(final_macros) - set(start_macros)):
        failures.append(f"macro {name} is new")

    # Power wires
    for net in power_nets:
        if not start_wires[net]:
            failures.append(f"power net {net} has no wires in {args.start}")
            continue
        lost = start_wires[net] - final_wires[net]
        gained = final_wires[net] - start_wires[net]
        if lost or gained:
            example = next(iter(lost or gained))
            failures.append(f"power net {net} wires differ: {sum(lost.values())} gone, "
                            f"{sum(gained.values())} new, such as '{example}'")

    for failure in failures:
        print(f"FAIL: {failure}")
    wire_count = sum(sum(counter.values()) for counter in start_wires.values())
    if failures:
        print(f"check_frozen: {len(failures)} failures")
        return 1
    print(f"check_frozen: {len(start_macros)} macros and {wire_count} power wire segments unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
