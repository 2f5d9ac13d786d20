#!/usr/bin/env python3
# ============================================================================
# metal_spares_table.py : spares used by a metal-only fix, as a table
# ============================================================================
"""metal_spares_table.py MAP: an RST table of every spare that the metal map
report names, with its role and its new connections, for the
specification."""

import re
import sys

SPARE = re.compile(r"^spare\s+(\S+)\s+(.+?)\s+at\s+([\d.]+)\s+([\d.]+) um,")
CONNECT = re.compile(r"^connect\s+(\S+)/(\S+)\s+->\s+(\S+)$")


def main():
    spares = {}
    order = []
    connections = {}
    for line in open(sys.argv[1]):
        line = line.rstrip()
        match = SPARE.match(line)
        if match:
            name = match.group(1)
            if name not in spares:
                order.append(name)
            spares[name] = (match.group(2), float(match.group(3)), float(match.group(4)))
            continue
        match = CONNECT.match(line)
        if match:
            # A pin connected twice keeps its last net, in its first place
            connections.setdefault(match.group(1), {})[match.group(2)] = match.group(3)
    if not order:
        sys.exit(f"metal_spares_table.py: no spare in {sys.argv[1]}")

    rows = []
    for name in order:
        role, x, y = spares[name]
        pins = connections.get(name)
        if not pins:
            sys.exit(f"metal_spares_table.py: {name} has no connection")
        rows.append((f"``{name}``", role, f"{x:.1f}, {y:.1f}", ", ".join(f"{pin}={net}" for pin, net in pins.items())))
    widths = [max(len(row[i]) for row in rows + [("Spare", "Role", "Place (um)", "Connections")])
              for i in range(3)]
    rule = "  ".join("=" * w for w in widths) + "  " + "=" * 60
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(("Spare", "Role", "Place (um)"), widths)) + "  Connections")
    print(rule)
    for row in rows:
        text = row[3]
        lines = []
        while len(text) > 60:
            cut = text.rfind(", ", 0, 60)
            cut = 60 if cut < 0 else cut + 1
            lines.append(text[:cut].rstrip())
            text = text[cut:].lstrip()
        lines.append(text)
        print("  ".join(c.ljust(w) for c, w in zip(row[:3], widths)) + "  " + lines[0])
        for more in lines[1:]:
            print("  ".join(" " * w for w in widths) + "  " + more)
    print(rule)

    # Pins of base cells that the fix moved to a new net
    base = [(f"``{inst}/{pin}``", net) for inst, pins in connections.items() if inst not in spares
            for pin, net in pins.items()]
    if base:
        width = max(len(row[0]) for row in base + [("Base pin", "")])
        net_width = max(len(row[1]) for row in base + [("", "New net")])
        rule = "=" * width + "  " + "=" * net_width
        print()
        print(rule)
        print("Base pin".ljust(width) + "  New net")
        print(rule)
        for pin, net in base:
            print(pin.ljust(width) + "  " + net)
        print(rule)
    print(f"{len(rows)} spares, {len(base)} base pins", file=sys.stderr)


if __name__ == "__main__":
    main()
