#!/usr/bin/env python3
# ============================================================================
# eco_map.py : ECO netlist mapped onto the routed base
# ============================================================================

import argparse
import gzip
import random
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 8192
MASK = (1 << WIDTH) - 1
CHUNK = 512


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------
def read_liberty(paths):
    """Cells with their input pins and the function of each output pin."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        direction = None
        with opener(path, "rt") as handle:
            for line in handle:
                line = line.strip()
                found = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = {"inputs": [], "outputs": {}, "seq": False}
                    cells[found.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                found = re.match(r"(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    pin = found.group(2)
                    continue
                if line.startswith(("ff ", "ff(", "latch", "statetable")):
                    cell["seq"] = True
                found = re.match(r"direction\s*:\s*(\w+)", line)
                if found and pin:
                    direction = found.group(1)
                    if direction == "input" and pin not in cell["inputs"]:
                        cell["inputs"].append(pin)
                    elif direction == "output":
                        cell["outputs"].setdefault(pin, None)
                found = re.match(r"function\s*:\s*\"(.*)\"", line)
                if found and pin and pin in cell["outputs"]:
                    cell["outputs"][pin] = found.group(1)
    return cells


def parse_function(text, leaf, invert, conjoin, disjoin, exclusive, constant):
    """A Liberty function built with the given operators."""
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*+^&|']|\d", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return invert(primary())
        if token == "(":
            value = expression()
            take()
        elif token in ("0", "1"):
            value = constant(token == "1")
        else:
            value = leaf(token)
        while peek() == "'":
            take()
            value = invert(value)
        return value

    def term():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = conjoin(value, primary())
        return value

    def xor_term():
        value = term()
        while peek() == "^":
            take()
            value = exclusive(value, term())
        return value

    def expression():
        value = xor_term()
        while peek() in ("+", "|"):
            take()
            value = disjoin(value, xor_term())
        return value

    return expression()


def compile_function(text):
    """Python function of a Liberty function over bit vectors."""
    body = parse_function(text, lambda pin: f"v['{pin}']", lambda a: f"(M ^ {a})",
                          lambda a, b: f"({a} & {b})", lambda a, b: f"({a} | {b})",
                          lambda a, b: f"({a} ^ {b})", lambda one: "M" if one else "0")
    return eval(f"lambda v, M: {body}")


def smt_function(text, pins):
    """SMT-LIB term of a Liberty function, with pins renamed."""
    return parse_function(text, lambda pin: pins[pin], lambda a: f"(not {a})",
                          lambda a, b: f"(and {a} {b})", lambda a, b: f"(or {a} {b})",
                          lambda a, b: f"(xor {a} {b})", lambda one: "true" if one else "false")


# ----------------------------------------------------------------------------
# Verilog netlists
# ----------------------------------------------------------------------------
def odb_name(token):
    """Database form of a Verilog name: escaped names get their brackets escaped."""
    token = token.strip()
    if token.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", token[1:].strip())
    return token


def split_bits(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in re.findall(r"\\\S+\s|[^,{}\s]+", expression[1:-1]):
            bits.extend(split_bits(part, widths))
        return bits
    if re.match(r"\d+'b", expression):
        return ["1'b" + bit for bit in expression.split("'b")[1]]
    name = odb_name(expression)
    if not expression.startswith("\\") and name in widths:
        msb, lsb = widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


class Netlist:
    def __init__(self, path, cells):
        self.insts = {}
        self.inputs = []
        self.outputs = []
        widths = {}
        text = open(path).read()
        for kind, msb, lsb, names in re.findall(r"^\s*(input|output|wire)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = odb_name(name)
                if msb:
                    widths[name] = (int(msb), int(lsb))
                bits = [f"{name}[{bit}]" for bit in self.span(int(msb), int(lsb))] if msb else [name]
                if kind == "input":
                    self.inputs.extend(bits)
                elif kind == "output":
                    self.outputs.extend(bits)
        self.assigns = []
        for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M):
            self.assigns.append((split_bits(left, widths), split_bits(right, widths)))
        body = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
        for master, name, pins in body.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", pins):
                bits = split_bits(expression, widths) if expression.strip() else []
                if len(bits) == 1:
                    connections[pin] = bits[0]
                else:
                    width = len(bits)
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{width - 1 - index}]"] = bit
            self.insts[odb_name(name)] = (master, connections)
        self.cells = cells
        self.index()

    @staticmethod
    def span(msb, lsb):
        step = -1 if msb >= lsb else 1
        return range(msb, lsb + step, step)

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.insts.items():
            cell = self.cells.get(master)
            for pin, net in connections.items():
                base = pin.split("[")[0]
                if cell and base in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for bit in self.inputs:
            self.driver[bit] = ("<port>", bit)
        for lefts, rights in self.assigns:
            for left, right in zip(lefts, rights):
                self.driver[left] = ("<assign>", right)
                self.loads[right].append(("<assign>", left))


# ----------------------------------------------------------------------------
# Kinds of instance
# ----------------------------------------------------------------------------
def is_flop(master):
    return re.match(r"(DFF|SDF)", master) is not None


def is_physical(master):
    return re.match(r"(FILLER|DECAP|TAPCELL)", master) is not None


def is_macro(master):
    return master.startswith("fake")


def is_buffer(master):
    return re.match(r"(BUF|HB)", master) is not None


def register_key(name):
    return "reg:" + name


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def leaf_value(key):
    """Random bits for a leaf, the same in every netlist; a third of the
    chunks are biased towards 0 or 1 to reach rarely set conditions."""
    chooser = random.Random(key)
    value = 0
    for chunk in range(WIDTH // CHUNK):
        mode = chooser.randrange(6)
        bits = chooser.getrandbits(CHUNK)
        if mode == 0:
            bits &= chooser.getrandbits(CHUNK) & chooser.getrandbits(CHUNK)
        elif mode == 1:
            bits |= chooser.getrandbits(CHUNK) | chooser.getrandbits(CHUNK)
        value |= bits << (chunk * CHUNK)
    return value


def simulate(netlist, functions, constants):
    """Values of every net of a netlist, with registers, macros, clock gates
    and ports as leaves paired by name."""
    values = {"1'b0": 0, "1'b1": MASK}
    keys = {}
    for bit in netlist.inputs:
        values[bit] = constants.get(bit, leaf_value("port:" + bit))
        keys[bit] = "port:" + bit
    pending = {}
    for name, (master, connections) in netlist.insts.items():
        cell = netlist.cells.get(master)
        if is_physical(master):
            continue
        if cell is None or is_macro(master) or cell["seq"]:
            for pin, net in connections.items():
                if net in netlist.driver and netlist.driver[net] == (name, pin):
                    if is_flop(master):
                        key = register_key(name)
                    else:
                        key = f"pin:{name}/{pin}"
                    values[net] = leaf_value(key)
                    keys[net] = key
            continue
        for pin, net in connections.items():
            if pin in cell["outputs"]:
                pending[net] = (name, master, pin)
    order = []
    state = {}
    for start in list(pending):
        stack = [(start, False)]
        while stack:
            net, done = stack.pop()
            if done:
                state[net] = 2
                order.append(net)
                continue
            if state.get(net) or net not in pending:
                continue
            state[net] = 1
            stack.append((net, True))
            name, master, pin = pending[net]
            for input_pin in netlist.cells[master]["inputs"]:
                source = netlist.insts[name][1].get(input_pin)
                if source in pending and not state.get(source):
                    stack.append((source, False))
    for net in order:
        name, master, pin = pending[net]
        connections = netlist.insts[name][1]
        inputs = {p: values.get(connections.get(p), 0) for p in netlist.cells[master]["inputs"]}
        values[net] = functions[(master, pin)](inputs, MASK)
    for lefts, rights in netlist.assigns:
        for left, right in zip(lefts, rights):
            values[left] = values.get(right, 0)
    return values, keys


def function_table(cells):
    table = {}
    for master, cell in cells.items():
        for pin, text in cell["outputs"].items():
            if text and not cell["seq"]:
                try:
                    table[(master, pin)] = compile_function(text)
                except Exception:
                    pass
    return table


# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
def endpoints(netlist):
    """Register data inputs, clock-gate enables, macro inputs and output
    ports, each with the net that it reads."""
    found = {}
    for name, (master, connections) in netlist.insts.items():
        if is_flop(master):
            found[f"{name}/D"] = connections.get("D")
        elif master.startswith("ICG"):
            found[f"{name}/ENA"] = connections.get("ENA")
        elif is_macro(master):
            cell = netlist.cells.get(master)
            for pin, net in connections.items():
                if cell and pin.split("[")[0] not in cell["outputs"] and not pin.startswith(("clk", "rclk", "wclk")):
                    found[f"{name}/{pin}"] = net
    for bit in netlist.outputs:
        if not bit.startswith("scan_out"):
            found[f"port/{bit}"] = bit
    return found


# ----------------------------------------------------------------------------
# Proof of equal nets
# ----------------------------------------------------------------------------
class Prover:
    """Proves an ECO net equal to a base net over the paired leaves, by SAT
    on the two cones (z3 on SMT-LIB)."""

    def __init__(self, designs, constants, workdir):
        self.designs = designs
        self.constants = constants
        self.workdir = workdir
        self.leaves = {}
        self.calls = 0

    def term(self, tag, net, lines, done):
        netlist, keys = self.designs[tag]
        symbol = f"{tag}{abs(hash(net))}"
        if (tag, net) in done:
            return done[(tag, net)]
        if net in ("1'b0", "1'b1"):
            return "true" if net == "1'b1" else "false"
        key = keys.get(net)
        if key is not None:
            if key.startswith("port:") and key[5:] in self.constants:
                return "true" if self.constants[key[5:]] else "false"
            if key not in self.leaves:
                self.leaves[key] = f"leaf{len(self.leaves)}"
            done[(tag, net)] = self.leaves[key]
            return self.leaves[key]
        driver = netlist.driver.get(net)
        if driver is None:
            return "false"
        if driver[0] == "<assign>":
            return self.term(tag, driver[1], lines, done)
        master, connections = netlist.insts[driver[0]]
        cell = netlist.cells[master]
        done[(tag, net)] = symbol
        pins = {pin: self.term(tag, connections.get(pin), lines, done) for pin in cell["inputs"]}
        lines.append(f"(define-fun {symbol} () Bool {smt_function(cell['outputs'][driver[1]], pins)})")
        return symbol

    def equal(self, eco_net, base_net):
        self.calls += 1
        self.leaves = {}
        lines = []
        done = {}
        left = self.term("e", eco_net, lines, done)
        right = self.term("b", base_net, lines, done)
        header = [f"(declare-const {leaf} Bool)" for leaf in self.leaves.values()]
        text = "\n".join(header + lines + [f"(assert (not (= {left} {right})))", "(check-sat)"]) + "\n"
        path = f"{self.workdir}/prove.smt2"
        with open(path, "w") as handle:
            handle.write(text)
        result = subprocess.run(["z3", "-T:60", path], capture_output=True, text=True)
        return result.stdout.strip() == "unsat"


# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
def family(master):
    """Cell name without drive strength and flavor, such as AND2 or AO21."""
    return re.sub(r"(x\d+\w*)?_ASAP7_75t_\w+$", "", master)


class Mapper:
    """Edits that give the routed base the function of the ECO netlist."""

    def __init__(self, base, eco, base_values, base_keys, eco_values, eco_keys, prover, new_registers):
        self.prover = prover
        self.new_registers = new_registers
        self.refuted = 0
        self.base = base
        self.eco = eco
        self.base_values = base_values
        self.eco_values = eco_values
        self.eco_keys = eco_keys
        self.base_by_key = {key: net for net, key in base_keys.items()}
        self.base_by_value = defaultdict(list)
        clock_nets = self.clock_nets()
        for net, value in base_values.items():
            if net in base.driver and net not in clock_nets and not net.startswith("1'b"):
                self.base_by_value[value].append(net)
        self.memo = {}
        self.port_buffers = {}
        self.new_cells = []
        self.new_flops = {}
        self.reconnects = []
        self.matches = []
        self.reused = []
        self.serial = 0

    def clock_nets(self):
        found = set()
        for name, (master, connections) in self.base.insts.items():
            for pin in ("CLK", "GCLK"):
                if pin in connections:
                    found.add(connections[pin])
        return found

    def root(self, net):
        """Driver of a base net behind its buffers."""
        while True:
            driver = self.base.driver.get(net)
            if driver is None or driver[0].startswith("<"):
                return net, driver
            master = self.base.insts[driver[0]][0]
            if not is_buffer(master):
                return net, driver
            net = self.base.insts[driver[0]][1]["A"]

    def sinks(self, net):
        """Loads of a base net and of the buffers behind it."""
        found = []
        for name, pin in self.base.loads.get(net, []):
            if name.startswith("<"):
                found.append((name, pin))
                continue
            master, connections = self.base.insts[name]
            if is_buffer(master):
                found.extend(self.sinks(connections["Y"]))
            else:
                found.append((name, pin))
        return found

    def copies(self, net):
        """Nets that carry the same signal through plain buffers: the root
        and every buffered branch of it. Hold delay cells are left out, as
        they are too weak to take more load."""
        root = self.root(net)[0]
        found = [root]
        index = 0
        while index < len(found):
            for name, pin in self.base.loads.get(found[index], []):
                if not name.startswith("<") and self.base.insts[name][0].startswith("BUF"):
                    found.append(self.base.insts[name][1]["Y"])
            index += 1
        return found

    def port_buffer(self, net):
        """Output of the buffer behind an input port, since sign-off wants no
        logic on a port net itself. A port that the base leaves unread gets
        a buffer of its own."""
        for name, pin in sorted(self.base.loads.get(net, [])):
            if not name.startswith("<") and is_buffer(self.base.insts[name][0]):
                return self.base.insts[name][1]["Y"]
        if net not in self.port_buffers:
            output = self.fresh_net()
            self.new_cells.append({"name": f"eco_cell_{len(self.new_cells) + 1}", "master": "BUFx2_ASAP7_75t_L",
                                   "eco": f"port {net}", "pins": {"A": net, "Y": output}})
            self.port_buffers[net] = output
        return self.port_buffers[net]

    def fresh_net(self):
        self.serial += 1
        return f"eco_net_{self.serial}"

    def pick(self, net, candidates, hint):
        """A base net proved equal: the hint, an unbuffered one, or a buffered copy."""
        order = sorted(candidates, key=lambda candidate: (candidate != hint, self.root(candidate)[0] != candidate))
        for candidate in order[:4]:
            if self.prover.equal(net, candidate):
                return candidate
            self.refuted += 1
        return None

    def realize(self, net, hint=None):
        """Base net that carries the function of an ECO net, adding or
        reconnecting gates where the base has none."""
        if net in self.memo and (hint is None or self.memo[net][1] is False):
            return self.memo[net][0]
        key = self.eco_keys.get(net)
        if key is not None:
            if key.startswith("port:") and key in self.base_by_key:
                result = self.port_buffer(self.base_by_key[key])
            elif key in self.base_by_key:
                result = self.base_by_key[key]
            elif key.startswith("reg:"):
                result = self.new_flop(key[4:])
            else:
                raise SystemExit(f"no base twin for leaf {key}")
            self.memo[net] = (result, False)
            return result
        if net in ("1'b0", "1'b1"):
            return net
        value = self.eco_values[net]
        candidates = self.base_by_value.get(value)
        if candidates and not reads_any(self.eco, net, self.new_registers):
            result = self.pick(net, candidates, hint)
            if result is not None:
                self.matches.append((net, result))
                self.memo[net] = (result, False)
                return result
        name, pin = self.eco.driver[net]
        master, connections = self.eco.insts[name]
        inputs = self.eco.cells[master]["inputs"]
        if hint is not None:
            hint_root, driver = self.root(hint)
            if driver and not driver[0].startswith("<"):
                base_master, base_connections = self.base.insts[driver[0]]
                owned = len(self.sinks(hint_root)) == 1
                if owned and family(base_master) == family(master) and driver[1] == pin:
                    self.reused.append((driver[0], name))
                    for input_pin in inputs:
                        current = base_connections[input_pin]
                        wanted = self.realize(connections[input_pin], current)
                        if self.base_values.get(wanted) != self.base_values.get(current) or wanted.startswith("eco_"):
                            self.reconnects.append((driver[0], input_pin, wanted))
                    self.memo[net] = (hint, True)
                    return hint
        output = self.fresh_net()
        cell = {"name": f"eco_cell_{len(self.new_cells) + 1}", "master": master, "eco": name,
                "pins": {pin: output}}
        self.new_cells.append(cell)
        self.memo[net] = (output, False)
        for input_pin in inputs:
            cell["pins"][input_pin] = self.realize(connections[input_pin])
        return output

    def new_flop(self, name):
        if name in self.new_flops:
            return self.new_flops[name]["pins"]["QN"]
        output = self.fresh_net()
        flop = {"name": name, "master": "SDFHx1_ASAP7_75t_L", "pins": {"QN": output}}
        self.new_flops[name] = flop
        flop["pins"]["D"] = self.realize(self.eco.insts[name][1]["D"])
        return output

    def endpoint(self, end, eco_net, base_net):
        """Drive a changed endpoint of the base with the ECO function."""
        wanted = self.realize(eco_net, base_net)
        if wanted != base_net:
            inst, pin = end.rsplit("/", 1)
            if inst == "port":
                raise SystemExit(f"output port {pin} changes: not handled")
            self.reconnects.append((inst, pin, wanted))

    def sweep(self):
        """Base gates left without a load once the reconnections are made."""
        loads = defaultdict(set)
        for net, pins in self.base.loads.items():
            loads[net] = set(pins)
        for inst, pin, net in self.reconnects:
            old = self.base.insts[inst][1].get(pin)
            loads[old].discard((inst, pin))
        removed = set()
        queue = [self.base.insts[inst][1].get(pin) for inst, pin, net in self.reconnects]
        while queue:
            net = queue.pop()
            if loads.get(net) or net in self.base.outputs:
                continue
            driver = self.base.driver.get(net)
            if driver is None or driver[0].startswith("<") or driver[0] in removed:
                continue
            master, connections = self.base.insts[driver[0]]
            if is_flop(master) or is_macro(master) or is_physical(master) or master.startswith(("ICG", "DLL")):
                continue
            outputs = [connections[p] for p in self.base.cells[master]["outputs"] if p in connections]
            if any(loads.get(out) for out in outputs) or any(out in self.base.outputs for out in outputs):
                continue
            removed.add(driver[0])
            for input_pin in self.base.cells[master]["inputs"]:
                source = connections.get(input_pin)
                loads[source].discard((driver[0], input_pin))
                queue.append(source)
        return sorted(removed)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed base netlist")
    parser.add_argument("--eco", required=True, help="ECO synthesis netlist")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--patch", required=True, help="edit script for the layout")
    parser.add_argument("--report", required=True)
    parser.add_argument("--workdir", default=".")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    functions = function_table(cells)
    base = Netlist(args.base, cells)
    eco = Netlist(args.eco, cells)
    unpaired_gates = pair_gates(base, eco)
    constants = {"scan_en": 0}
    base_values, base_keys = simulate(base, functions, constants)
    eco_values, eco_keys = simulate(eco, functions, constants)

    # Changed endpoints
    base_ends = endpoints(base)
    eco_ends = endpoints(eco)
    new_registers = {name for name, (master, _) in eco.insts.items() if is_flop(master) and name not in base.insts}
    changed = []
    for end, net in sorted(eco_ends.items()):
        if end not in base_ends:
            changed.append((end, "new register"))
        elif eco_values.get(net) != base_values.get(base_ends[end]):
            changed.append((end, "function"))
        elif reads_any(eco, net, new_registers):
            changed.append((end, "reads a new register"))

    prover = Prover({"e": (eco, eco_keys), "b": (base, base_keys)}, constants, args.workdir)
    mapper = Mapper(base, eco, base_values, base_keys, eco_values, eco_keys, prover, new_registers)
    for end, why in changed:
        if why == "new register":
            mapper.new_flop(end.rsplit("/", 1)[0])
        else:
            mapper.endpoint(end, eco_ends[end], base_ends[end])
    removed = mapper.sweep()

    write_patch(args.patch, eco, mapper, removed)

    with open(args.report, "w") as out:
        out.write(f"clock gates without a base twin {len(unpaired_gates)}\n")
        for name in unpaired_gates:
            out.write(f"  {name}\n")
        out.write(f"changed endpoints {len(changed)}\n")
        for end, why in changed:
            out.write(f"  {end}  {why}\n")
        out.write(f"new flops {len(mapper.new_flops)}\n")
        for name in mapper.new_flops:
            out.write(f"  {name}\n")
        out.write(f"new cells {len(mapper.new_cells)}\n")
        for cell in mapper.new_cells:
            out.write(f"  {cell['name']} {cell['master']} from {cell['eco']}\n")
        out.write(f"reused base gates {len(mapper.reused)}\n")
        out.write(f"reconnected pins {len(mapper.reconnects)}\n")
        for inst, pin, net in mapper.reconnects:
            out.write(f"  {inst}/{pin} -> {net}\n")
        out.write(f"matched nets {len(mapper.matches)}, proved in {prover.calls} SAT calls, {mapper.refuted} refuted\n")
        out.write(f"removed cells {len(removed)}\n")
        for name in removed:
            out.write(f"  {name}\n")
    print(f"changed {len(changed)} new_flops {len(mapper.new_flops)} new_cells {len(mapper.new_cells)} "
          f"reconnects {len(mapper.reconnects)} removed {len(removed)} matches {len(mapper.matches)} refuted {mapper.refuted}")


def clock_source(netlist, net):
    """Clock gate and clock port behind a clock pin's net, through buffers."""
    gate = ""
    while True:
        driver = netlist.driver.get(net)
        if driver is None:
            return gate, ""
        if driver[0] == "<port>":
            return gate, net
        if driver[0] == "<assign>":
            net = driver[1]
            continue
        master, connections = netlist.insts[driver[0]]
        if master.startswith("ICG"):
            gate = gate or driver[0]
            net = connections["CLK"]
        else:
            net = connections["A"]


def gate_sinks(netlist):
    """Flip-flops behind each clock gate, through the buffers and inverters
    of a clock tree."""
    sinks = {}
    for name, (master, connections) in netlist.insts.items():
        if not master.startswith("ICG"):
            continue
        found = set()
        stack = [connections.get("GCLK")]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in netlist.loads.get(net, []):
                if load == "<assign>":
                    stack.append(pin)
                    continue
                load_master, load_connections = netlist.insts[load]
                if is_flop(load_master) and pin == "CLK":
                    found.add(load)
                elif re.match(r"(BUF|INV|HB)", load_master):
                    stack.extend(net for out, net in load_connections.items() if out == "Y")
        sinks[name] = found
    return sinks


def pair_gates(base, eco):
    """Gives each clock gate of the ECO netlist the name of the base gate
    that clocks the same registers, since synthesis numbers inferred gates
    anew. A gate pairs by its clock and registers alone; its test enable is
    scan structure of the base. Returns the ECO names that found no pair."""
    base_sinks = gate_sinks(base)
    owner = {}
    for gate, flops in base_sinks.items():
        for flop in flops:
            owner[flop] = gate
    renames = {}
    unpaired = []
    for gate, flops in gate_sinks(eco).items():
        votes = defaultdict(int)
        for flop in flops:
            if flop in owner:
                votes[owner[flop]] += 1
        if votes:
            renames[gate] = max(sorted(votes), key=lambda name: votes[name])
        elif gate not in base.insts:
            unpaired.append(gate)
    if len(set(renames.values())) != len(renames):
        sys.exit("eco_map: two ECO clock gates pair with one base gate")
    eco.insts = {renames.get(name, name): value for name, value in eco.insts.items()}
    eco.index()
    return unpaired


def write_patch(path, eco, mapper, removed):
    """Edits as Tcl lists for the layout script."""
    def cell_entry(cell):
        pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(cell["pins"].items()))
        return f"{{{cell['name']}}} {cell['master']} {{{pins}}}"

    with open(path, "w") as out:
        out.write("set eco_flops {\n")
        for name, flop in mapper.new_flops.items():
            gate, port = clock_source(eco, eco.insts[name][1]["CLK"])
            out.write(f"  {{{cell_entry(flop)} {{{gate}}} {port}}}\n")
        out.write("}\n\nset eco_cells {\n")
        for cell in mapper.new_cells:
            out.write(f"  {{{cell_entry(cell)}}}\n")
        out.write("}\n\nset eco_copies {\n")
        used = sorted({net for cell in mapper.new_cells + list(mapper.new_flops.values())
                       for pin, net in cell["pins"].items()
                       if not net.startswith(("eco_", "1'b")) and pin in eco.cells[cell["master"]]["inputs"]})
        for net in used:
            copies = mapper.copies(net)
            if len(copies) > 1:
                out.write(f"  {{{net}}} {{{' '.join('{' + copy + '}' for copy in copies)}}}\n")
        out.write("}\n\nset eco_reconnects {\n")
        for inst, pin, net in mapper.reconnects:
            out.write(f"  {{{{{inst}}} {pin} {{{net}}}}}\n")
        out.write("}\n\nset eco_removed {\n")
        for inst in removed:
            out.write(f"  {{{inst}}}\n")
        out.write("}\n")


def reads_any(netlist, net, registers):
    """Whether a net's combinational cone reads one of the registers."""
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0].startswith("<"):
            continue
        master, connections = netlist.insts[driver[0]]
        if driver[0] in registers:
            return True
        cell = netlist.cells.get(master)
        if cell is None or cell["seq"] or is_macro(master):
            continue
        stack.extend(connections.get(pin) for pin in cell["inputs"])
    return False


if __name__ == "__main__":
    main()
