#!/usr/bin/env python3
# ============================================================================
# check_spares.py : spare islands, ties, reach and macro clearance on DEF
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

from def_stream import DefError, connections, statements

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
ISLAND_MIX = {
    "sdfh":  ("SDFHx1_ASAP7_75t_L",  4),
    "inv":   ("INVx1_ASAP7_75t_L",   2),
    "nand2": ("NAND2x1_ASAP7_75t_L", 1),
    "nor2":  ("NOR2x1_ASAP7_75t_L",  2),
    "and2":  ("AND2x2_ASAP7_75t_L",  2),
    "or2":   ("OR2x2_ASAP7_75t_L",   1),
    "ao21":  ("AO21x1_ASAP7_75t_L",  2),
    "ao22":  ("AO22x1_ASAP7_75t_L",  1),
    "xor2":  ("XOR2x1_ASAP7_75t_L",  1),
    "buf":   ("BUFx2_ASAP7_75t_L",   1),
    "hb1":   ("HB1xp67_ASAP7_75t_L", 2),
    "tielo": ("TIELOx1_ASAP7_75t_L", 1),
}
FLOP_KIND   = "sdfh"
TIE_KIND    = "tielo"
CLOCK_NET   = "clk"
REACH       = 45.0     # um, Manhattan, register to island centre
HALO        = 6.0      # um, spare cell to macro
CHANNEL     = 12.0     # um, macros on both sides of a spare
SPARE_NAME  = re.compile(r"^spare_(\d+)_(?:(tielo)|([a-z0-9]+)_(\d+))$")
REGISTER    = re.compile(r"^(SDF|DFF)")
CLOCK_CHAIN = re.compile(r"^(BUF|INV|HB|CKINV|ICG)")
MAP_LINE    = re.compile(r"^(anchor|spare|connect|scan) ")

failures = []


def fail(message):
    failures.append(message)


def stop(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lefs(paths):
    """Size, class and signal pins (direction, use) of every master."""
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
                    masters[name] = {"size": None, "block": False, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["block"] = words[1] == "BLOCK"
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = ["INPUT", "SIGNAL"]
                elif words[0] == "DIRECTION" and pin:
                    masters[name]["pins"][pin][0] = words[1]
                elif words[0] == "USE" and pin:
                    masters[name]["pins"][pin][1] = words[1]
                elif words[:2] == ["END", pin]:
                    pin = None
                elif words[:2] == ["END", name]:
                    name = None
    if not masters:
        stop("no LEF macro read")
    return masters


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def read_def(path, masters):
    design = {"scale": None, "components": {}, "pins": set(), "pin_nets": {}, "drivers": {}, "nets": {}}
    components = design["components"]
    watched = set()
    for section, words in statements(path, ("COMPONENTS", "PINS", "NETS")):
        if section == "HEADER":
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["scale"] = float(words[3])
        elif section == "COMPONENTS":
            name, master = words[1], words[2]
            if master not in masters:
                raise DefError(f"component {name}: master {master} is in no LEF")
            place = None
            for status in ("PLACED", "FIXED", "COVER"):
                if status in words:
                    at = words.index(status)
                    place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
            components[name] = (master, place)
            if name.startswith("spare_") or CLOCK_CHAIN.match(master):
                watched.add(name)
        elif section == "PINS":
            design["pins"].add(words[1])
        elif section == "NETS":
            net = words[1]
            pairs, _ = connections(words)
            for inst, pin in pairs:
                if inst == "PIN":
                    continue
                if inst not in components:
                    raise DefError(f"net {net}: no component {inst}")
                direction = masters[components[inst][0]]["pins"].get(pin, ["?"])[0]
                if direction == "OUTPUT":
                    design["drivers"][net] = (inst, pin)
                if inst in watched:
                    design["pin_nets"][(inst, pin)] = net
            if net.startswith("spare_") or net == CLOCK_NET:
                design["nets"][net] = pairs
    if design["scale"] is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    if not components:
        raise DefError(f"{path}: no components")
    return design


def box(design, masters, name):
    master, place = design["components"][name]
    if place is None:
        stop(f"{name} is not placed")
    scale = design["scale"]
    width, height = masters[master]["size"]
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = place[0] / scale, place[1] / scale
    return (x, y, x + width, y + height)


def centre(area):
    return ((area[0] + area[2]) / 2, (area[1] + area[3]) / 2)


# ----------------------------------------------------------------------------
# Side files
# ----------------------------------------------------------------------------
def read_used(path):
    """Spares that a metal-only fix uses, with their roles, from its map report."""
    used = {}
    try:
        handle = open(path)
    except OSError as error:
        stop(f"used spares: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if not MAP_LINE.match(line):
                stop(f"{path}:{number}: line not read: {line}")
            if line.startswith("spare "):
                words = line.split()
                used[words[1]] = words[2]
    if not used:
        stop(f"{path} lists no spare")
    return used


def read_dont_touch(path):
    """Instance and net flags written by spare_flags.tcl."""
    instances = {}
    nets = {}
    try:
        handle = open(path)
    except OSError as error:
        stop(f"dont_touch flags: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) == 5 and words[0] == "inst" and words[3] == "dont_touch" and words[4] in "01":
                instances[words[1]] = (words[2], words[4] == "1")
            elif len(words) == 4 and words[0] == "net" and words[2] == "dont_touch" and words[3] in "01":
                nets[words[1]] = words[3] == "1"
            else:
                stop(f"{path}:{number}: line not read: {line.rstrip()}")
    if not instances or not nets:
        stop(f"{path} holds no spare instance or no tie net")
    return instances, nets


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def islands_of(design):
    islands = defaultdict(dict)
    for name, (master, place) in design["components"].items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            fail(f"{name} does not follow spare_NN_<kind>_<k>")
            continue
        kind = match.group(2) or match.group(3)
        islands[match.group(1)][name] = (kind, master)
    return islands


def check_mix(islands):
    for island, members in sorted(islands.items()):
        counts = Counter(kind for kind, master in members.values())
        for name, (kind, master) in sorted(members.items()):
            if kind not in ISLAND_MIX:
                fail(f"{name}: kind {kind} is not in the island mix")
            elif master != ISLAND_MIX[kind][0]:
                fail(f"{name} is {master}, not {ISLAND_MIX[kind][0]}")
        for kind, (master, count) in ISLAND_MIX.items():
            if counts[kind] != count:
                fail(f"island {island} holds {counts[kind]} {master}, the mix asks for {count}")


def clock_source(design, masters, net):
    """Follows a clock net up through buffers, inverters and clock gates to its root."""
    seen = set()
    while net not in seen:
        seen.add(net)
        if net == CLOCK_NET and CLOCK_NET in design["pins"]:
            return None
        driver = design["drivers"].get(net)
        if driver is None:
            return f"net {net} has no cell driver and is not {CLOCK_NET}"
        inst = driver[0]
        master = design["components"][inst][0]
        if not CLOCK_CHAIN.match(master):
            return f"net {net} is driven by {inst} ({master})"
        inputs = [pin for pin, (direction, use) in masters[master]["pins"].items() if direction == "INPUT"]
        if master.startswith("ICG"):
            inputs = ["CLK"]
        net = design["pin_nets"].get((inst, inputs[0])) if len(inputs) == 1 else None
        if net is None:
            return f"clock buffer {inst} has an open input"
    return f"net {net} is in a loop"


def check_pins(design, masters, islands, used):
    for island, members in sorted(islands.items()):
        tie_net = f"spare_{island}_lo"
        for name, (kind, master) in sorted(members.items()):
            if name in used:
                continue
            for pin, (direction, use) in sorted(masters[master]["pins"].items()):
                if use in ("POWER", "GROUND"):
                    continue
                net = design["pin_nets"].get((name, pin))
                if kind == TIE_KIND:
                    if net != tie_net:
                        fail(f"{name}/{pin} is on {net or 'no net'}, not on its tie net {tie_net}")
                elif direction == "OUTPUT":
                    if net is not None:
                        fail(f"{name}/{pin} drives net {net}, an unused spare output must be open")
                elif net is None:
                    fail(f"{name}/{pin} is open")
                elif use == "CLOCK" or pin == "CLK":
                    problem = clock_source(design, masters, net)
                    if problem:
                        fail(f"{name}/{pin} is not clocked from {CLOCK_NET}: {problem}")
                elif net != tie_net:
                    fail(f"{name}/{pin} is on {net}, not on its tie net {tie_net}")

        # Nothing outside the island hangs on its tie net
        for inst, pin in design["nets"].get(tie_net, []):
            if inst not in members:
                fail(f"tie net {tie_net} reaches {inst}/{pin}, outside island {island}")


def island_centres(design, masters, islands, used):
    """Centre of the cells of every island that holds a spare flip-flop, free
    or, with used given, not used by a fix."""
    centres = {}
    for island, members in islands.items():
        if not any(kind == FLOP_KIND and name not in used for name, (kind, master) in members.items()):
            continue
        points = [centre(box(design, masters, name)) for name in members]
        centres[island] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    return centres


def reach(design, masters, centres):
    """Every register beyond the reach, and the farthest one."""
    worst = (-1.0, None, None)
    far = []
    for name, (master, place) in design["components"].items():
        if name.startswith("spare_") or not REGISTER.match(master):
            continue
        x, y = centre(box(design, masters, name))
        distance, island = min((abs(x - cx) + abs(y - cy), island) for island, (cx, cy) in centres.items())
        if distance > worst[0]:
            worst = (distance, name, island)
        if distance > REACH:
            far.append((distance, name, island))
    return worst, far


def check_reach(design, masters, islands):
    centres = island_centres(design, masters, islands, {})
    if not centres:
        fail("no island holds a spare flip-flop")
        return None
    worst, far = reach(design, masters, centres)
    if worst[1] is None:
        fail("no design register found")
        return None
    for distance, name, island in sorted(far, reverse=True)[:10]:
        fail(f"register {name} is {distance:.1f} um from the nearest island ({island}), over {REACH:.0f} um")
    if len(far) > 10:
        fail(f"{len(far) - 10} more registers are over {REACH:.0f} um from every island")
    return worst


def check_macros(design, masters, islands):
    macros = [(name, box(design, masters, name)) for name, (master, place) in design["components"].items()
              if masters[master]["block"]]
    if not macros:
        fail("no macro found")
        return None
    nearest = (float("inf"), None, None)
    for island, members in sorted(islands.items()):
        centres = []
        for name in sorted(members):
            area = box(design, masters, name)
            centres.append(centre(area))
            for macro, (x0, y0, x1, y1) in macros:
                dx = max(x0 - area[2], area[0] - x1, 0.0)
                dy = max(y0 - area[3], area[1] - y1, 0.0)
                gap = max(dx, dy)
                if gap < nearest[0]:
                    nearest = (gap, name, macro)
                if gap < HALO:
                    fail(f"{name} is {gap:.2f} um from macro {macro}, inside the {HALO:.0f} um halo")

        # The channel rule holds for the island's centre, the centre of its cells
        x = sum(point[0] for point in centres) / len(centres)
        y = sum(point[1] for point in centres) / len(centres)
        sides = defaultdict(list)
        for macro, (x0, y0, x1, y1) in macros:
            if y0 <= y <= y1:
                if x1 <= x and x - x1 < CHANNEL:
                    sides["west"].append(macro)
                if x0 >= x and x0 - x < CHANNEL:
                    sides["east"].append(macro)
            if x0 <= x <= x1:
                if y1 <= y and y - y1 < CHANNEL:
                    sides["south"].append(macro)
                if y0 >= y and y0 - y < CHANNEL:
                    sides["north"].append(macro)
        for one, other in (("west", "east"), ("south", "north")):
            if sides[one] and sides[other]:
                fail(f"island {island} stands in the channel between {sides[one][0]} and {sides[other][0]}")
    return nearest


def check_dont_touch(path, islands):
    instances, nets = read_dont_touch(path)
    spares = {name: kind for members in islands.values() for name, (kind, master) in members.items()}
    for name, kind in sorted(spares.items()):
        if name not in instances:
            fail(f"{name} is missing from the dont_touch flags")
            continue
        held = instances[name][1]
        if kind == FLOP_KIND and held:
            fail(f"{name} is dont_touch, which stops the clock tree builder")
        elif kind != FLOP_KIND and not held:
            fail(f"{name} is not dont_touch")
    for name in sorted(set(instances) - set(spares)):
        fail(f"{name} has dont_touch flags but is no spare of the DEF")
    for island in sorted(islands):
        net = f"spare_{island}_lo"
        if net not in nets:
            fail(f"tie net {net} is missing from the dont_touch flags")
        elif not nets[net]:
            fail(f"tie net {net} is not dont_touch")
    return len(instances), len(nets)


def report_used(design, masters, islands, used):
    spares = {name: master for members in islands.values() for name, (kind, master) in members.items()}
    for name, role in sorted(used.items()):
        if name not in spares:
            fail(f"used spare {name} is not in the DEF")
            continue
        pins = []
        for pin, (direction, use) in sorted(masters[spares[name]]["pins"].items()):
            if use in ("POWER", "GROUND"):
                continue
            net = design["pin_nets"].get((name, pin))
            if net is None and direction == "INPUT":
                fail(f"used spare {name}/{pin} is open")
            pins.append(f"{pin}={net or '-'}")
        print(f"used {name:<20} {role:<28} {' '.join(pins)}")


def main():
    parser = argparse.ArgumentParser(description="check the spare cell islands of a placed or routed DEF")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--dont-touch", metavar="FILE", help="flags written by spare_flags.tcl")
    parser.add_argument("--used", metavar="FILE", help="map report of a metal-only fix")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    used = read_used(args.used) if args.used else {}
    try:
        design = read_def(args.def_path, masters)
    except (OSError, DefError) as error:
        stop(str(error))

    islands = islands_of(design)
    if not islands:
        stop(f"no spare island in {args.def_path}")
    check_mix(islands)
    check_pins(design, masters, islands, used)
    worst = check_reach(design, masters, islands)
    nearest = check_macros(design, masters, islands)
    flags = check_dont_touch(args.dont_touch, islands) if args.dont_touch else None
    if used:
        report_used(design, masters, islands, used)

    # Summary
    spares = sum(len(members) for members in islands.values())
    print(f"spares: {len(islands)} islands, {spares} spare cells, "
          f"{spares / len(islands):.0f} per island, {len(used)} used")
    if worst:
        print(f"spares: farthest register {worst[1]}, {worst[0]:.1f} um from island {worst[2]} "
              f"(limit {REACH:.0f} um)")
    if used and worst:
        centres = island_centres(design, masters, islands, used)
        if centres:
            left, far = reach(design, masters, centres)
            print(f"spares: with the fix, farthest register {left[1]}, {left[0]:.1f} um from an island "
                  f"with a free spare flip-flop, {len(far)} registers over {REACH:.0f} um")
        else:
            print("spares: with the fix, no island holds a free spare flip-flop")
    if nearest and nearest[1]:
        print(f"spares: nearest macro {nearest[0]:.2f} um from {nearest[1]} ({nearest[2]}, "
              f"halo {HALO:.0f} um)")
    if flags:
        print(f"spares: dont_touch flags of {flags[0]} cells and {flags[1]} tie nets read")
    for message in failures:
        print(f"FAIL: {message}")
    if failures:
        print(f"spares: failures {len(failures)}")
        sys.exit(1)
    print("spares: PASS")


if __name__ == "__main__":
    main()
