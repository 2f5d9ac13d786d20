#!/usr/bin/env python3
# ============================================================================
# metal_map.py : maps a metal-only fix onto spare cells
# ============================================================================

import argparse
import gzip
import importlib.util
import random
import re
import sys

WIDTH = 1024
MASK = (1 << WIDTH) - 1


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(\s*", text)[1:]:
            name = re.match(r"\"?(\w+)", chunk).group(1)
            sequential = bool(re.search(r"\n\s*(ff|latch|clock_gating_integrated_cell|statetable)\b", chunk))
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", chunk, re.S):
                body = pin.group(2)
                direction = re.search(r"direction\s*:\s*(\w+)", body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells.setdefault(name, {"pins": pins, "sequential": sequential})
    return cells


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return compile(expression.strip(), text, "eval")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    inputs = []
    outputs = []
    for kind, width, names in re.findall(r"\n\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = clean(name.strip())
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (inputs if kind == "input" else outputs).extend(bits)
    instances = {}
    pattern = re.compile(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
    for master, name, pins in pattern.findall(body):
        if master in ("input", "output", "wire", "module", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
            if net.strip():
                connections[pin] = clean(net.strip())
        instances[clean(name)] = (master, connections)
    return inputs, outputs, instances


# ----------------------------------------------------------------------------
# DEF locations
# ----------------------------------------------------------------------------
def read_locations(path):
    locations = {}
    units = 1000.0
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1).replace("\\", "")
                locations[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    if not locations:
        fail(f"no placed component in {path}")
    return locations


# ----------------------------------------------------------------------------
# Random simulation
# ----------------------------------------------------------------------------
class Simulation:
    def __init__(self, inputs, instances, cells, seed, stimulus=None):
        generator = random.Random(seed)
        self.values = {}
        self.drivers = {}
        self.loads = {}
        self.register_of = {}
        for name in inputs:
            self.values[name] = generator.getrandbits(WIDTH)
        # Buses whose rare codes matter (an address decode) are drawn from a
        # list of words, so that every code occurs in the samples
        for bus, words in (stimulus or {}).items():
            samples = [generator.choice(words) for _ in range(WIDTH)]
            bit = 0
            while f"{bus}[{bit}]" in self.values:
                self.values[f"{bus}[{bit}]"] = sum(((word >> bit) & 1) << k for k, word in enumerate(samples))
                bit += 1
            if bit == 0:
                fail(f"no input bus {bus}")
        gates = []
        for name, (master, connections) in instances.items():
            cell = cells.get(master)
            if cell is None:
                fail(f"no Liberty cell for {master} ({name})")
            for pin, net in connections.items():
                direction = cell["pins"].get(pin, ("input", None))[0]
                if direction == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if cell["sequential"] or not any(d == "output" and f for d, f in cell["pins"].values()):
                for pin, (direction, function) in cell["pins"].items():
                    if direction == "output" and pin in connections:
                        self.values[connections[pin]] = generator.getrandbits(WIDTH)
                if cell["sequential"]:
                    self.register_of[re.sub(r"\$.*", "", name)] = name
            else:
                gates.append((name, master, connections))
        self.functions = {}
        pending = {}
        for name, master, connections in gates:
            for pin, (direction, function) in cells[master]["pins"].items():
                if direction == "output" and pin in connections:
                    if function is None:
                        fail(f"{master} output {pin} has no function")
                    key = (master, pin)
                    if key not in self.functions:
                        self.functions[key] = compile_function(function)
                    pending[connections[pin]] = (name, master, pin, connections)
        # Evaluation in dependency order, without recursion
        expanding = set()
        for net in list(pending):
            if net in self.values:
                continue
            stack = [net]
            while stack:
                top = stack[-1]
                if top in self.values:
                    stack.pop()
                    continue
                if top not in pending:
                    self.values[top] = 0
                    stack.pop()
                    continue
                name, master, pin, connections = pending[top]
                missing = [connections[p] for p, (d, f) in cells[master]["pins"].items()
                           if d != "output" and p in connections and connections[p] not in self.values]
                if missing:
                    if top in expanding:
                        fail(f"combinational loop through {top}")
                    expanding.add(top)
                    stack.extend(missing)
                    continue
                scope = {p: self.values.get(connections.get(p), 0) for p, (d, f) in cells[master]["pins"].items()
                         if d != "output"}
                self.values[top] = eval(self.functions[(master, pin)], {}, {"v": scope}) & MASK
                expanding.discard(top)
                stack.pop()

    def register(self, name):
        instance = self.register_of.get(name)
        if instance is None:
            fail(f"no register {name}")
        return instance

    def find(self, target, exclude=()):
        same = []
        inverse = []
        for net, value in self.values.items():
            if net in exclude:
                continue
            if value == target:
                same.append(net)
            elif value == (~target & MASK):
                inverse.append(net)
        return same, inverse


# ----------------------------------------------------------------------------
# Spare allocation and edits
# ----------------------------------------------------------------------------
class Patch:
    def __init__(self, simulation, instances, locations):
        self.simulation = simulation
        self.instances = instances
        self.locations = locations
        self.free = {}
        for name in instances:
            match = re.match(r"spare_\d+_([a-z0-9]+)_\d+$", name)
            if match:
                self.free.setdefault(match.group(1), []).append(name)
        self.edits = []
        self.report = []
        self.used = []
        self.net_count = 0
        self.mask = MASK
        self.pin_nets = {}

    def where(self, name):
        if name in self.locations:
            return self.locations[name]
        fail(f"no location for {name}")

    def net_place(self, net):
        driver = self.simulation.drivers.get(net)
        if driver is not None:
            return self.where(driver[0])
        loads = self.simulation.loads.get(net, [])
        if loads:
            return self.where(loads[0][0])
        return None

    def anchor(self, label, target, near, polarity=True):
        """The net nearest to a point that carries target, or its inverse if polarity is False."""
        same, inverse = self.simulation.find(target)
        candidates = same if polarity else inverse
        candidates = [net for net in candidates if self.simulation.drivers.get(net)]
        if not candidates:
            fail(f"no net carries {label}")
        best = min(candidates, key=lambda net: self.distance(self.net_place(net), near))
        self.report.append(f"anchor {label:<12} {best} (of {len(candidates)})")
        return best

    @staticmethod
    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def take(self, kind, near, role):
        pool = self.free.get(kind, [])
        if not pool:
            fail(f"no spare {kind} left for {role}")
        best = min(pool, key=lambda name: (self.distance(self.where(name), near), name))
        pool.remove(best)
        self.used.append((best, role))
        x, y = self.where(best)
        self.report.append(f"spare {best:<20} {role:<28} at {x:7.2f} {y:7.2f} um, "
                           f"{self.distance((x, y), near):5.1f} um from its target")
        return best

    def take_group(self, kind, count, near, roles):
        """count spares of one kind from the one island nearest near that still has them."""
        islands = {}
        for name in self.free.get(kind, []):
            islands.setdefault(re.match(r"(spare_\d+)_", name).group(1), []).append(name)
        islands = {island: names for island, names in islands.items() if len(names) >= count}
        if not islands:
            fail(f"no island has {count} spare {kind} left for {roles[0]}")

        def place(island):
            points = [self.where(name) for name in islands[island]]
            return (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))

        island = min(islands, key=lambda island: (self.distance(place(island), near), island))
        taken = []
        for role in roles:
            names = [name for name in islands[island] if name not in taken]
            best = min(names, key=lambda name: (self.distance(self.where(name), near), name))
            self.free[kind].remove(best)
            taken.append(best)
            self.used.append((best, role))
            x, y = self.where(best)
            self.report.append(f"spare {best:<20} {role:<28} at {x:7.2f} {y:7.2f} um, "
                               f"{self.distance((x, y), near):5.1f} um from its target")
        return taken

    def take_and(self, near, role):
        """An AND of two inputs: an AND2, or an AO21 or AO22 whose other inputs keep their tie."""
        pins = {"and2": ("A", "B"), "ao21": ("A1", "A2"), "ao22": ("A1", "A2")}
        options = [(kind, name) for kind in pins for name in self.free.get(kind, [])]
        if not options:
            fail(f"no spare AND left for {role}")
        kind, best = min(options, key=lambda option: (self.distance(self.where(option[1]), near), option[1]))
        self.free[kind].remove(best)
        self.used.append((best, role))
        x, y = self.where(best)
        self.report.append(f"spare {best:<20} {role:<28} at {x:7.2f} {y:7.2f} um, "
                           f"{self.distance((x, y), near):5.1f} um from its target")
        return best, pins[kind]

    def new_net(self, role):
        self.net_count += 1
        return f"metal_eco_{role}"

    def connect(self, inst, pin, net):
        self.pin_nets[(inst, pin)] = net
        self.edits.append(f"metal_connect {{{inst}}} {pin} {{{net}}}")
        self.report.append(f"connect {inst}/{pin} -> {net}")

    def scan_load(self, net, depth=0):
        """The load pin of net that leads, through buffers alone, to a scan input."""
        for inst, pin in self.simulation.loads.get(net, []):
            master = self.instances[inst][0]
            if pin == "SI":
                return inst, pin
            if depth < 6 and master.startswith(("BUF", "HB")):
                if self.scan_load(self.instances[inst][1]["Y"], depth + 1):
                    return inst, pin
        return None

    def stitch(self, analog, flops):
        """Puts flops into the chain right after analog."""
        start = self.instances[analog][1]["QN"]
        load = self.scan_load(start)
        if load is None:
            fail(f"no scan path from {analog}")
        previous = start
        for flop in flops:
            self.connect(flop, "SI", previous)
            previous = self.pin_nets[(flop, "QN")]
        self.connect(load[0], load[1], previous)
        self.report.append(f"scan {len(flops)} flip-flops after {analog}, ahead of {load[0]}/{load[1]}")

    def centre(self, points):
        points = [point for point in points if point is not None]
        if not points:
            fail("no point to centre on")
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def main():
    parser = argparse.ArgumentParser(description="map a metal-only fix onto spare cells")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--fix", required=True, help="Python file that describes the fix")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    inputs, outputs, instances = read_netlist(args.netlist)
    locations = read_locations(args.def_path)
    spec = importlib.util.spec_from_file_location("fix", args.fix)
    fix = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(fix)
    simulation = Simulation(inputs, instances, cells, args.seed, getattr(fix, "STIMULUS", None))
    patch = Patch(simulation, instances, locations)
    fix.build(patch)
    edits, report = patch.edits, patch.report

    with open(args.patch, "w") as handle:
        handle.write("# Generated by eco/metal_map.py from " + args.fix + "\n")
        for line in edits:
            handle.write(line + "\n")
    with open(args.report, "w") as handle:
        for line in report:
            handle.write(line + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
