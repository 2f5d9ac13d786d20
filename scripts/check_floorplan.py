#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : floorplan, pin, macro and scan checks on DEF
# ============================================================================
"""Checks a floorplan DEF and a placed DEF of slope_t1 against the flow's
settings. Exits 1 and lists every failure if any check fails."""

import argparse
import glob
import math
import os
import re
import sys

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
UTILIZATION_TOLERANCE = 1.0      # percentage points around the target
CHAIN_COUNT           = 16
CHAIN_SPREAD          = 0.05     # (longest - shortest) / mean
SIGNAL_LAYERS         = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
PIN_SIDES = [
    (r"coef_",  "west",  "M4"),
    (r"strm_",  "east",  "M4"),
    (r"",       "north", "M5"),
]
READ_PINS = re.compile(r"^(rd_out|rdata_out)\[")


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
def read_settings(config_path, outline=None):
    """Variables of config.mk and of the outline script beside it, or of the
    outline script named."""
    settings = {}
    with open(config_path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    outline = outline or os.path.join(os.path.dirname(config_path), "outline.tcl")
    with open(outline) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+([-0-9.]+)\s*$", line)
            if match:
                settings["outline." + match.group(1)] = float(match.group(2))
    return settings


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lefs(paths):
    """Size, class and signal pin centres of each macro of the LEF files."""
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "block": False, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS":
                    masters[name]["block"] = words[1] == "BLOCK"
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    pin = None
                elif words[0] == "RECT" and pin and pin not in masters[name]["pins"]:
                    x1, y1, x2, y2 = map(float, [w for w in words[1:] if re.match(r"^-?[\d.]+$", w)][-4:])
                    masters[name]["pins"][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def kit_lefs():
    root = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    paths = glob.glob(os.path.join(root, "asap7sc7p5t_28_*_1x_220121a.lef"))
    paths += [os.path.join(root, name + ".lef")
              for name in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")]
    return paths


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def statements(text, section):
    """The statements of one DEF section, each as a list of words."""
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    body = match.group(1)
    return [item.split() for item in body.split(";") if item.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "layers": set()}
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) / scale for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = die

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)",
                             text, re.M):
        x, y, count, _, step = map(int, match.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale))
    design["rows"] = rows

    for words in statements(text, "COMPONENTS"):
        name, master = words[1], words[2]
        where = None
        if "(" in words:
            at = words.index("(")
            where = (int(words[at + 1]) / scale, int(words[at + 2]) / scale, words[at + 4])
        design["components"][name] = {"master": master, "at": where}

    for words in statements(text, "PINS"):
        if "SPECIAL" in words:
            continue
        pin = {"layer": None, "box": None}
        shape = (0, 0, 0, 0)
        if "LAYER" in words:
            at = words.index("LAYER")
            pin["layer"] = words[at + 1]
            shape = [int(words[at + i]) for i in (3, 4, 7, 8)]
        for key in ("PLACED", "FIXED"):
            if key in words:
                at = words.index(key)
                x, y = int(words[at + 2]), int(words[at + 3])
                pin["box"] = [(x + shape[0]) / scale, (y + shape[1]) / scale,
                              (x + shape[2]) / scale, (y + shape[3]) / scale]
        design["pins"][words[1]] = pin

    for words in statements(text, "NETS"):
        net = words[1]
        pins = []
        at = 2
        while at < len(words) and words[at] == "(":
            pins.append((words[at + 1], words[at + 2]))
            at += 4
        design["nets"][net] = pins
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                design["layers"].add(words[index + 1])

    for words in statements(text, "BLOCKAGES"):
        if "PLACEMENT" in words and "RECT" in words:
            at = words.index("RECT")
            box = [int(words[at + i]) / scale for i in (2, 3, 6, 7)]
            design["blockages"].append({"box": box, "soft": "+ SOFT" in " ".join(words)})
    return design


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def placed_box(component, masters):
    x, y, orient = component["at"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def oriented_point(point, size, orient):
    """A point of a master in the placed instance, relative to its corner."""
    px, py = point
    width, height = size
    return {
        "N":  (px, py),
        "FN": (width - px, py),
        "FS": (px, height - py),
        "S":  (width - px, height - py),
    }[orient]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def core_box(design):
    rows = design["rows"]
    height = 0.27
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + height)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_utilization(design, masters, settings, failures):
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in design["components"].values():
        width, height = masters[component["master"]]["size"]
        used += width * height
    utilization = 100.0 * used / core_area
    target = 100.0 * settings["outline.utilization"]
    print(f"utilization  {utilization:.1f}% of {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um "
          f"(target {target:.0f}%)")
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization {utilization:.1f}% is not within "
                        f"{UTILIZATION_TOLERANCE} of {target:.0f}%")


def macros_of(design, masters):
    return {name: c for name, c in design["components"].items()
            if masters[c["master"]]["block"] and c["at"]}


def check_keepouts(design, masters, settings, failures):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", 0))
    macros = macros_of(design, masters)
    zones = []
    for name, component in macros.items():
        box = placed_box(component, masters)
        zones.append((name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)))
    names = sorted(macros)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if overlaps(placed_box(macros[first], masters), placed_box(macros[second], masters)):
                failures.append(f"macros {first} and {second} overlap")
    intruders = 0
    for name, component in design["components"].items():
        if name in macros or not component["at"]:
            continue
        box = placed_box(component, masters)
        for macro, zone in zones:
            if overlaps(box, zone):
                intruders += 1
                if intruders <= 5:
                    failures.append(f"{name} lies in the halo of {macro}")
                break
    print(f"keep-outs    {len(zones)} macro halos, {intruders} cells inside, "
          f"{len(design['blockages'])} placement blockages")


def check_pins(design, failures):
    die = design["die"]
    wrong = 0
    for name, pin in sorted(design["pins"].items()):
        if pin["box"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        for prefix, side, layer in PIN_SIDES:
            if name.startswith(prefix):
                break
        box = pin["box"]
        actual = ("west" if box[0] <= die[0] else "east" if box[2] >= die[2] else
                  "south" if box[1] <= die[1] else "north" if box[3] >= die[3] else "inner")
        if actual != side or pin["layer"] != layer:
            wrong += 1
            failures.append(f"pin {name} is on the {actual} edge on {pin['layer']}, "
                            f"not the {side} edge on {layer}")
    print(f"pins         {len(design['pins'])} placed, {wrong} on the wrong side or layer")


def check_macro_orientation(design, masters, failures):
    macros = macros_of(design, masters)
    core = core_box(design)
    boxes = {name: placed_box(c, masters) for name, c in macros.items()}
    north = [b for b in boxes.values() if b[3] >= core[3] - 1.0]
    south = [b for b in boxes.values() if b[1] <= core[1] + 1.0]
    band_top = min((b[1] for b in north), default=core[3])
    band_bottom = max((b[3] for b in south), default=core[1])
    band_middle = (band_top + band_bottom) / 2
    for name, component in sorted(macros.items()):
        master = masters[component["master"]]
        box = boxes[name]
        x, y, orient = component["at"]
        pins = {pin: oriented_point(point, master["size"], orient) for pin, point in master["pins"].items()}
        edge_x = sum(p[0] for p in pins.values()) / len(pins)
        faces_east = edge_x > master["size"][0] / 2
        reach = 2.0
        if faces_east:
            strip = (box[2], box[1], box[2] + reach, box[3])
        else:
            strip = (box[0] - reach, box[1], box[0], box[3])
        blocked = strip[0] < core[0] or strip[2] > core[2] or any(
            overlaps(strip, other) for other_name, other in boxes.items() if other_name != name)
        if blocked:
            failures.append(f"{name} ({orient}) has its pins toward {'east' if faces_east else 'west'}, "
                            f"where there is no channel")
        read = [p[1] for pin, p in pins.items() if READ_PINS.match(pin)]
        rest = [p[1] for pin, p in pins.items() if not READ_PINS.match(pin)]
        if read and rest:
            read_gap = abs(y + sum(read) / len(read) - band_middle)
            rest_gap = abs(y + sum(rest) / len(rest) - band_middle)
            if read_gap > rest_gap:
                failures.append(f"{name} ({orient}) has its read data away from the band")
    print(f"macros       {len(macros)} placed, band {band_bottom:.2f} to {band_top:.2f} um")


def check_scan(design, failures):
    components = design["components"]
    sinks = {}
    driver_net = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            driver_net[(inst, pin)] = net
        sinks[net] = pins

    def passes(inst):
        master = components.get(inst, {}).get("master", "")
        return re.match(r"^(BUF|HB|INV)", master) is not None

    def next_in_chain(net, seen):
        """The scan input, lockup latch or port that a net reaches, through
        the buffers and inverter pairs that repair puts in."""
        for inst, pin in sinks.get(net, []):
            master = components.get(inst, {}).get("master", "")
            if inst == "PIN" and pin.startswith("scan_out"):
                return ("port", pin)
            if pin == "SI" and master.startswith("SDF") and inst not in seen:
                return ("flop", inst)
            if pin == "D" and master.startswith("DLL") and inst not in seen:
                return ("latch", inst)
        for inst, pin in sinks.get(net, []):
            if pin == "A" and passes(inst) and inst not in seen:
                seen.add(inst)
                found = next_in_chain(driver_net.get((inst, "Y")), seen)
                if found:
                    return found
        return None

    lengths = []
    for port in sorted(design["pins"], key=lambda n: int(re.sub(r"\D", "", n) or 0)):
        if not port.startswith("scan_in"):
            continue
        seen = set()
        net = driver_net.get(("PIN", port))
        count = 0
        while True:
            found = next_in_chain(net, seen) if net else None
            if found is None:
                failures.append(f"chain from {port} ends without reaching a scan output")
                break
            kind, name = found
            if kind == "port":
                break
            seen.add(name)
            if kind == "flop":
                count += 1
                net = driver_net.get((name, "QN"))
            else:
                net = driver_net.get((name, "Q"))
        lengths.append(count)
    if len(lengths) != CHAIN_COUNT:
        failures.append(f"{len(lengths)} scan chains, not {CHAIN_COUNT}")
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / (sum(lengths) / len(lengths))
        print(f"scan         {len(lengths)} chains of {min(lengths)} to {max(lengths)} flip-flops "
              f"({100 * spread:.1f}% spread)")
        if spread > CHAIN_SPREAD:
            failures.append(f"scan chains differ by {100 * spread:.1f}% in length")
    elif lengths:
        failures.append("a scan chain is empty")
    # Spare flip-flops (specification, section on spare cells) stay out of the
    # chains until a metal-only change uses them; every other scan flip-flop
    # must be in a chain.
    scan_flops = sum(1 for n, c in components.items()
                     if c["master"].startswith("SDF") and not n.startswith("spare_"))
    spare_flops = sum(1 for n, c in components.items()
                      if c["master"].startswith("SDF") and n.startswith("spare_"))
    print(f"scan         {scan_flops} design scan flip-flops, {spare_flops} spare flip-flops outside the chains")
    if scan_flops != sum(lengths):
        failures.append(f"{scan_flops} scan flip-flops, {sum(lengths)} of them in chains")


def check_macros_as(design, reference, masters, failures):
    """Each macro of the reference stands in the design at the same place,
    in the same orientation and with the same master, and the die, the
    rows and the set of macros are the same."""
    if design["die"] != reference["die"]:
        failures.append(f"die {design['die']} differs from the reference's {reference['die']}")
    if core_box(design) != core_box(reference):
        failures.append(f"core {core_box(design)} differs from the reference's {core_box(reference)}")
    ours = macros_of(design, masters)
    theirs = macros_of(reference, masters)
    for name in sorted(set(theirs) | set(ours)):
        if name not in ours:
            failures.append(f"macro {name} of the reference is missing")
        elif name not in theirs:
            failures.append(f"macro {name} is not in the reference")
        elif ours[name]["master"] != theirs[name]["master"]:
            failures.append(f"macro {name} is a {ours[name]['master']}, the reference's a {theirs[name]['master']}")
        elif ours[name]["at"] != theirs[name]["at"]:
            failures.append(f"macro {name} at {ours[name]['at']} moved from the reference's {theirs[name]['at']}")
    print(f"macros       {len(ours)} compared with {len(theirs)} of the reference")


def check_layers(design, settings, failures):
    top = settings.get("MAX_ROUTING_LAYER", "M7")
    allowed = SIGNAL_LAYERS[:SIGNAL_LAYERS.index(top) + 1]
    if top != "M7":
        failures.append(f"MAX_ROUTING_LAYER is {top}, not M7")
    above = sorted(layer for layer in design["layers"] if layer.startswith("M") and layer not in allowed)
    above += sorted({pin["layer"] for pin in design["pins"].values() if pin["layer"] not in allowed})
    print(f"layers       signals up to {top}, {len(design['layers'])} layers routed")
    for layer in above:
        failures.append(f"signal wires or pins on {layer}, above {top}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--floorplan", required=True, help="DEF after macro placement")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--outline", help="outline script, if not the one beside the config")
    parser.add_argument("--macros-as", help="a DEF whose die, core and macro places the placed DEF must keep")
    args = parser.parse_args()

    settings = read_settings(args.config, args.outline)
    masters = read_lefs(kit_lefs())
    failures = []

    floorplan = read_def(args.floorplan)
    check_utilization(floorplan, masters, settings, failures)

    placed = read_def(args.placed)
    check_keepouts(placed, masters, settings, failures)
    check_pins(placed, failures)
    check_macro_orientation(placed, masters, failures)
    check_scan(placed, failures)
    check_layers(placed, settings, failures)
    if args.macros_as:
        check_macros_as(placed, read_def(args.macros_as), masters, failures)

    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    if len(failures) > 40:
        print(f"FAIL: and {len(failures) - 40} more")
    print(f"{'FAILED' if failures else 'PASSED'}: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
