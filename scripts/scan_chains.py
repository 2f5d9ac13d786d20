#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain lengths and polarity from a netlist
# ============================================================================

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "H", "L", "GCLK", "CON", "SN"}
INSTANCE    = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN         = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def read_netlist(text):
    drivers = {}
    cells   = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: net for pin, net in PIN.findall(body) if net}
        cells[name] = (cell, pins, match.span(3))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    return cells, drivers


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
# Walks back from scan_out[i] to scan_in[i] and returns the scan flip-flops
# from the output end. They only have QN, so every one inverts, while the
# lockup latch and buffers do not. Inverters, the clock inverters that repair
# can put on a scan net among them, each invert.
def trace(chain, cells, drivers):
    net    = f"scan_out[{chain}]"
    flops  = []
    invert = 0
    seen   = set()
    while net != f"scan_in[{chain}]":
        if net in seen or net not in drivers:
            sys.exit(f"scan_chains: chain {chain} breaks at net {net}")
        seen.add(net)
        name = drivers[net]
        cell, pins, _ = cells[name]
        if cell.startswith("SDFH"):
            flops.append(name)
            invert ^= 1
            net = pins["SI"]
        elif cell.startswith("DLL"):
            net = pins["D"]
        elif cell.startswith(("BUF", "HB")):
            net = pins["A"]
        elif cell.startswith(("INV", "CKINV")):
            invert ^= 1
            net = pins["A"]
        else:
            sys.exit(f"scan_chains: chain {chain} reaches {cell} {name}")
    return flops, invert


# ----------------------------------------------------------------------------
# Broken copy
# ----------------------------------------------------------------------------
# The middle flip-flop of the chain is bypassed: the next one takes its SI
# net, so the chain is one shorter and of the other polarity.
def bypass(text, chain, cells, drivers):
    flops, _ = trace(chain, cells, drivers)
    middle   = len(flops) // 2
    bypassed = flops[middle]
    after    = flops[middle - 1]
    _, after_pins, (start, end) = cells[after]
    source   = cells[bypassed][1]["SI"]
    body, count = re.subn(r"\.SI\(\s*" + re.escape(after_pins["SI"]) + r"\s*\)",
                          lambda _: f".SI({source})", text[start:end])
    if count != 1:
        sys.exit(f"scan_chains: cannot rewire SI of {after}")
    print(f"chain {chain}: {bypassed.strip()} bypassed, {after.strip()} takes SI from {source}")
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output", help="plusargs with each chain's length and polarity")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--bypass", type=int, metavar="CHAIN")
    parser.add_argument("--broken", metavar="NETLIST", help="copy with one flip-flop bypassed")
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells, drivers = read_netlist(text)
    with open(args.output, "w") as out:
        for chain in range(args.chains):
            flops, invert = trace(chain, cells, drivers)
            print(f"chain {chain:2d}: {len(flops)} flip-flops, {'inverting' if invert else 'true'}")
            out.write(f"+length{chain}={len(flops)} +invert{chain}={invert}\n")

    if args.broken:
        with open(args.broken, "w") as out:
            out.write(bypass(text, args.bypass or 0, cells, drivers))


if __name__ == "__main__":
    main()
