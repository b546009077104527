#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import random
import re
import shlex
import shutil
import subprocess
import sys
import tempfile
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "scripts"))
import liberty  # noqa: E402
from netlist import Netlist, liberty_outputs  # noqa: E402

sys.setrecursionlimit(200000)

# Synthesis names a register after its RTL signal and the kind of flop it inferred. The enable is left out of
# its identity, since an enable that the RTL adds or drops leaves the stored value as it was, but the clock edge
# and the reset value stay in: a register that resets to 1 is a flop that resets to 0 and holds the complement.
REGISTER_NAME = re.compile(r"^(.*)\$_DFFE?_([PN])([PN][01])?[PN]?_$")
SCAN_TWIN = {"sg13g2_sdfrbpq": "sg13g2_dfrbpq", "sg13g2_sdfrbp": "sg13g2_dfrbp"}
INFERRED_GATE = re.compile(r"^clockgate\$_?\d+$")


class PatchError(Exception):
    pass


def register_identity(name):
    match = REGISTER_NAME.match(name)
    if not match:
        return name
    return "%s$%s%s" % (match.group(1), match.group(2), match.group(3) or "")


def register_class(master):
    base = re.sub(r"_\d+$", "", master)
    return SCAN_TWIN.get(base, base)


# CELL LIBRARY
def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return not evaluate(tree[1], values)
    operands = [evaluate(operand, values) for operand in tree[1:]]
    if kind == "and":
        return all(operands)
    if kind == "or":
        return any(operands)
    return sum(operands) % 2 == 1


class Cell:
    def __init__(self, name, kind, inputs, outputs):
        self.name = name
        self.kind = kind          # comb, register, latch, gate, tie, physical, tristate, box
        self.inputs = inputs      # input pin names in Liberty order
        self.outputs = outputs    # pin -> truth table over inputs (comb), constant (tie) or function text


class Library:
    def __init__(self, cell_paths, box_paths):
        self.cells = {}
        for path in cell_paths:
            for name, body in liberty.groups(open(path).read(), "cell"):
                self.cells[name] = self._cell(name, body)
        for master, pins in liberty_outputs(box_paths).items():
            if master not in self.cells:
                self.cells[master] = Cell(master, "box", [], {pin: None for pin in pins})

    @staticmethod
    def _cell(name, body):
        level = liberty.own_level(body)
        inputs, outputs, three_state = [], {}, False
        for pin, pin_body in liberty.groups(body, "pin"):
            pin_level = liberty.own_level(pin_body)
            direction = liberty.attribute(pin_level, "direction")
            if direction == "input" and pin not in inputs:
                inputs.append(pin)
            elif direction == "output" and pin not in outputs:
                outputs[pin] = liberty.attribute(pin_level, "function")
                three_state |= liberty.attribute(pin_level, "three_state") is not None
        if liberty.attribute(level, "clock_gating_integrated_cell"):
            return Cell(name, "gate", inputs, outputs)
        if list(liberty.groups(body, "ff")):
            return Cell(name, "register", inputs, outputs)
        if list(liberty.groups(body, "latch")):
            return Cell(name, "latch", inputs, outputs)
        if not outputs:
            return Cell(name, "physical", inputs, outputs)
        if three_state:
            return Cell(name, "tristate", inputs, outputs)
        if all(function in ("0", "1") for function in outputs.values()):
            return Cell(name, "tie", inputs, {pin: int(function) for pin, function in outputs.items()})
        tables = {}
        for pin, function in outputs.items():
            tree = liberty.parse_function(function)
            table = 0
            for row in range(1 << len(inputs)):
                values = {name: bool((row >> index) & 1) for index, name in enumerate(inputs)}
                if evaluate(tree, values):
                    table |= 1 << row
            tables[pin] = table
        return Cell(name, "comb", inputs, tables)

    def cell(self, master):
        if master not in self.cells:
            raise PatchError("no Liberty or LEF view of cell %s" % master)
        return self.cells[master]

    def outputs(self):
        return {name: set(cell.outputs) for name, cell in self.cells.items()}


# SIGNATURES
# A signature is a literal: twice a node number, plus one where the net carries the node's complement. Node 0
# is the constant 0. A gate's node is its truth table over the distinct nodes at its inputs, sorted, with
# constants folded in, inverted inputs absorbed and unread inputs dropped, and the table made 0 where every
# input is 0. Buffers, inverter pairs, resized cells and swapped pins therefore keep the signature of the
# logic they carry, and a signature means the same in every netlist read in one run.
#
# Synthesis restructures logic far from a change, and the layout's timing repair remaps gates, so equal
# signatures prove two nets equal but different ones prove nothing. Every node also carries a simulation
# vector over random values of the registers, ports and macro outputs, and literals whose vectors agree are
# proved equal or told apart by the equivalence checker, on a miter of their cones. Each witness of a
# difference is added to the vectors.
class Signatures:
    def __init__(self, prover, width=2048):
        self.ids = {("const",): 0}
        self.keys = [("const",)]
        self.random_width = width
        self.width = width
        self.mask = (1 << width) - 1
        self.vectors = [0]
        self.patterns = []
        self.prover = prover
        self.proofs = 0

    def node(self, key):
        number = self.ids.get(key)
        if number is None:
            number = len(self.keys)
            self.ids[key] = number
            self.keys.append(key)
            self.vectors.append(self._simulate(key))
        return number

    def _random(self, key):
        seed = hashlib.blake2b(repr(key).encode(), digest_size=16).digest()
        value = random.Random(seed).getrandbits(self.random_width)
        for index, pattern in enumerate(self.patterns):
            if pattern.get(key):
                value |= 1 << (self.random_width + index)
        return value

    def _simulate(self, key):
        if key[0] != "logic":
            return 0 if key == ("const",) else self._random(key)
        table, children = key[1], key[2]
        return self._expand(table, [self.vectors[child] for child in children], len(children))

    def _expand(self, table, inputs, count):
        if count == 0:
            return self.mask if table & 1 else 0
        half = 1 << (count - 1)
        low = table & ((1 << half) - 1)
        high = table >> half
        if low == high:
            return self._expand(low, inputs, count - 1)
        variable = inputs[count - 1]
        return ((variable & self._expand(high, inputs, count - 1)) |
                (~variable & self.mask & self._expand(low, inputs, count - 1)))

    def vector(self, literal):
        vector = self.vectors[literal >> 1]
        return vector ^ self.mask if literal & 1 else vector

    def klass(self, literal):
        """The simulation class of a literal, the same for a literal and its complement, and the polarity."""
        vector = self.vector(literal)
        return (vector ^ self.mask, 1) if vector & 1 else (vector, 0)

    def leaf(self, *key):
        return 2 * self.node(key)

    def gate(self, table, literals):
        nodes = sorted({literal >> 1 for literal in literals if literal >> 1})
        position = {node: index for index, node in enumerate(nodes)}
        folded = 0
        for row in range(1 << len(nodes)):
            pins = 0
            for pin, literal in enumerate(literals):
                node = literal >> 1
                value = literal & 1 if node == 0 else ((row >> position[node]) & 1) ^ (literal & 1)
                pins |= value << pin
            if (table >> pins) & 1:
                folded |= 1 << row
        index = 0
        while index < len(nodes):
            size = 1 << len(nodes)
            if all((folded >> row) & 1 == (folded >> (row | (1 << index))) & 1
                   for row in range(size) if not (row >> index) & 1):
                reduced = 0
                for row in range(size >> 1):
                    below = row & ((1 << index) - 1)
                    above = (row >> index) << (index + 1)
                    if (folded >> (above | below)) & 1:
                        reduced |= 1 << row
                folded = reduced
                del nodes[index]
            else:
                index += 1
        if not nodes:
            return folded & 1
        if len(nodes) == 1 and folded in (1, 2):
            return 2 * nodes[0] + (folded == 1)
        inverted = folded & 1
        if inverted:
            folded ^= (1 << (1 << len(nodes))) - 1
        return 2 * self.node(("logic", folded, tuple(nodes))) + inverted

    # PROOFS
    def equal(self, pairs):
        """For each pair of literals, whether they are equal for every value of the leaves. Pairs that simulation
        cannot tell apart go to the prover as one miter; each witness it returns is simulated as a new pattern,
        which proves a difference wherever the pair's vectors then part."""
        verdict = {}
        pending = []
        for pair in pairs:
            first, second = pair
            if first == second:
                verdict[pair] = True
            elif self.vector(first) != self.vector(second):
                verdict[pair] = False
            else:
                pending.append(pair)
        pending = list(dict.fromkeys(pending))
        while pending:
            result = self._prove(pending)
            if result["verdict"] == "equal":
                for pair in pending:
                    verdict[pair] = True
                break
            proved = set()
            for difference in result["differences"]:
                index = int(difference["output"].lstrip("m"))
                self.patterns.append({self.keys[int(name.lstrip("n"))]: bool(value)
                                      for name, value in difference["witness"].items()
                                      if name.startswith("n") and name[1:].isdigit()})
                if difference["proved"]:
                    proved.add(index)
            self._resimulate()
            still = []
            for index, pair in enumerate(pending):
                if index in proved or self.vector(pair[0]) != self.vector(pair[1]):
                    verdict[pair] = False
                else:
                    still.append(pair)
            if len(still) == len(pending):
                raise PatchError("the prover's witnesses separate none of %d pairs" % len(pending))
            pending = still
        return verdict

    def _cone(self, roots):
        seen = set()
        stack = list(roots)
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            key = self.keys[node]
            if key[0] == "logic":
                stack.extend(key[2])
        return sorted(seen)

    def _module(self, pairs, side, leaves):
        nodes = self._cone([pair[side] >> 1 for pair in pairs])
        ports = ["n%d" % node for node in leaves] + ["m%d" % index for index in range(len(pairs))]
        lines = ["module miter(%s);" % ", ".join(ports)]
        lines.extend("  input n%d;" % node for node in leaves)
        lines.extend("  output m%d;" % index for index in range(len(pairs)))
        for node in nodes:
            key = self.keys[node]
            if node == 0:
                lines.append("  wire n0 = 1'b0;")
            if key[0] != "logic":
                continue
            table, children = key[1], key[2]
            terms = []
            for row in range(1 << len(children)):
                if (table >> row) & 1:
                    terms.append("(%s)" % " & ".join(("n%d" if (row >> bit) & 1 else "~n%d") % child
                                                     for bit, child in enumerate(children)))
            lines.append("  wire n%d = %s;" % (node, " | ".join(terms)))
        for index, pair in enumerate(pairs):
            lines.append("  assign m%d = %sn%d;" % (index, "~" if pair[side] & 1 else "", pair[side] >> 1))
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def _prove(self, pairs):
        nodes = self._cone([literal >> 1 for pair in pairs for literal in pair])
        leaves = [node for node in nodes if node and self.keys[node][0] != "logic"]
        self.proofs += 1
        folder = tempfile.mkdtemp(prefix="patch_netlist_")
        try:
            paths = [os.path.join(folder, name) for name in ("golden.v", "candidate.v", "result.json")]
            for side in (0, 1):
                open(paths[side], "w").write(self._module(pairs, side, leaves))
            command = self.prover + ["--golden", paths[0], "--candidate", paths[1], "--top", "miter",
                                     "--out", paths[2]]
            run = subprocess.run(command, capture_output=True, text=True)
            if run.returncode != 0 or not os.path.exists(paths[2]):
                raise PatchError("the prover gave no verdict on %d pairs: %s" %
                                 (len(pairs), (run.stdout + run.stderr)[-600:]))
            return json.load(open(paths[2]))
        finally:
            shutil.rmtree(folder, ignore_errors=True)

    def _resimulate(self):
        self.width = self.random_width + len(self.patterns)
        self.mask = (1 << self.width) - 1
        for node, key in enumerate(self.keys):
            self.vectors[node] = self._simulate(key)


# NETLISTS
class Design:
    def __init__(self, label, path, library, signatures):
        self.label = label
        self.library = library
        self.signatures = signatures
        self.netlist = Netlist(path)
        for master, _ in self.netlist.instances.values():
            library.cell(master)
        self.netlist.connect(library.outputs())
        self.instances = self.netlist.instances
        self.drivers = self.netlist.drivers
        self.loads = self.netlist.loads
        self.literals = {}
        self.gate_names = {}
        self.registers = {}
        for name, (master, pins) in self.instances.items():
            kind = library.cell(master).kind
            if kind == "register":
                identity = register_identity(name)
                if identity in self.registers:
                    raise PatchError("%s: registers %s and %s share one identity" %
                                     (label, self.registers[identity], name))
                self.registers[identity] = name
            elif kind == "gate":
                self.gate_names[name] = name

    def kind(self, instance):
        return self.library.cell(self.instances[instance][0]).kind

    def cell(self, instance):
        return self.library.cell(self.instances[instance][0])

    def _inputs(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            return []
        instance, pin = driver
        if instance == "assign":
            return [pin]
        cell = self.cell(instance)
        if cell.kind != "comb":
            return []
        pins = self.instances[instance][1]
        return [pins[name] for name in cell.inputs if pins.get(name) is not None]

    def literal(self, net):
        if net in self.literals:
            return self.literals[net]
        state = {net: 1}
        stack = [(net, iter(self._inputs(net)))]
        while stack:
            current, inputs = stack[-1]
            for source in inputs:
                if source in self.literals:
                    continue
                if state.get(source) == 1:
                    raise PatchError("%s: combinational loop through net %s" % (self.label, source))
                state[source] = 1
                stack.append((source, iter(self._inputs(source))))
                break
            else:
                self.literals[current] = self._evaluate(current)
                stack.pop()
        return self.literals[net]

    def _evaluate(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            if self.netlist.ports.get(net) == "input":
                return self.signatures.leaf("port", net)
            return self.signatures.leaf("undriven", self.label, net)
        instance, pin = driver
        if instance == "assign":
            return self.literal(pin)
        master, pins = self.instances[instance]
        cell = self.library.cell(master)
        if cell.kind == "comb":
            literals = []
            for name in cell.inputs:
                if pins.get(name) is None:
                    raise PatchError("%s: input %s of %s is unconnected" % (self.label, name, instance))
                literals.append(self.literals[pins[name]])
            return self.signatures.gate(cell.outputs[pin], literals)
        if cell.kind == "tie":
            return cell.outputs[pin]
        if cell.kind == "register":
            return self.signatures.leaf("register", register_identity(instance)) + (pin == "Q_N")
        if cell.kind == "latch":
            return self.signatures.leaf("latch", instance) + (pin == "Q_N")
        if cell.kind == "gate":
            return self.signatures.leaf("gate", self.gate_names[instance])
        if cell.kind == "box":
            return self.signatures.leaf("box", instance, pin)
        raise PatchError("%s: %s drives net %s, a %s cell" % (self.label, instance, net, cell.kind))

    def gate_sinks(self, instance):
        """Registers clocked by a clock gate, through buffers and inverters."""
        sinks = set()
        nets = [self.instances[instance][1].get("GCLK")]
        seen = set()
        while nets:
            net = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads.get(net, []):
                cell = self.cell(load)
                if cell.kind == "register" and pin == "CLK":
                    sinks.add(register_identity(load))
                elif cell.kind == "comb" and len(cell.inputs) == 1:
                    nets.extend(net for net in self.instances[load][1].values() if net in self.drivers
                                and self.drivers[net][0] == load)
        return sinks

    def points(self):
        """Compare points and their signatures."""
        points = {}
        for name, (master, pins) in self.instances.items():
            cell = self.library.cell(master)
            if cell.kind == "register":
                identity = register_identity(name)
                points[("register", identity, "class")] = register_class(master)
                for pin in ("D", "RESET_B", "SET_B", "CLK"):
                    if pin in pins:
                        points[("register", identity, pin)] = self.literal(pins[pin])
            elif cell.kind == "gate":
                for pin in ("CLK", "GATE", "SCE"):
                    if pins.get(pin) is not None:
                        points[("gate", self.gate_names[name], pin)] = self.literal(pins[pin])
            elif cell.kind == "latch":
                for pin in cell.inputs:
                    if pins.get(pin) is not None:
                        points[("latch", name, pin)] = self.literal(pins[pin])
            elif cell.kind == "box":
                for pin, net in pins.items():
                    if pin.split("[")[0] not in cell.outputs and net is not None:
                        points[("box", name, pin)] = self.literal(net)
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                points[("port", port)] = self.literal(port)
        return points


def match_gates(old, new):
    """Gives each clock gate of the new netlist the name of the old gate that it continues. Gates written in the
    RTL keep their names; inferred ones are paired by the registers they clock."""
    old_inferred = {name: old.gate_sinks(name) for name in old.gate_names if INFERRED_GATE.match(name)}
    pairs = []
    for name in new.gate_names:
        if not INFERRED_GATE.match(name):
            if name in old.gate_names:
                new.gate_names[name] = name
            else:
                new.gate_names[name] = "new:" + name
            continue
        sinks = new.gate_sinks(name)
        for old_name, old_sinks in old_inferred.items():
            common = len(sinks & old_sinks)
            if common:
                pairs.append((-common, name, old_name))
        new.gate_names[name] = "new:" + name
    taken = set()
    named = set()
    for _, name, old_name in sorted(pairs):
        if name in named or old_name in taken:
            continue
        new.gate_names[name] = old_name
        named.add(name)
        taken.add(old_name)


# PATCH
def odb_name(name, ports):
    return name if name in ports else name.replace("[", "\\[").replace("]", "\\]")


class Patch:
    def __init__(self, old, new, layout, prefix, rejected):
        self.old, self.new, self.layout = old, new, layout
        self.signatures = layout.signatures
        self.prefix = prefix
        self.rejected = rejected   # (layout net, literal) pairs that a proof told apart
        self.cells = {}            # new cell -> master
        self.nets = []             # new nets
        self.connections = []      # (instance, pin, net)
        self.clocks = []           # (register or gate, root of its clock tree)
        self.registers = []        # new registers
        self.removed = set()
        self.reused = []           # (layout literal, new literal) pairs that rest on simulation alone
        self.memo = {}
        self.used = set(layout.instances) | set(layout.drivers) | set(layout.loads)
        self.ties = 0
        self.inverters = 0
        self.exact = 0

        # Layout nets by literal and by simulation class, roots first: a net driven through a buffer or delay
        # cell comes after its source, and clock tree nets come last, so logic taps what synthesis drove.
        self.index = {}
        self.classes = {}
        for net in sorted(set(layout.drivers) | set(layout.loads)):
            if layout.drivers.get(net) is None and net not in layout.netlist.ports:
                continue
            literal = layout.literal(net)
            self.index.setdefault(literal, []).append(net)
            self.classes.setdefault(self.signatures.klass(literal)[0], []).append((net, literal))
        order = lambda net: (net.startswith("clknet"), self._buffered(net), net)  # noqa: E731
        for nets in self.index.values():
            nets.sort(key=order)
        for entries in self.classes.values():
            entries.sort(key=lambda entry: order(entry[0]))

    def buffered(self, net):
        """Whether the layout drives copies of net through buffers or delay cells."""
        for load, _ in self.layout.loads.get(net, []):
            if load in self.layout.instances and self.layout.instances[load][0].startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                return True
        return False

    def _buffered(self, net):
        driver = self.layout.drivers.get(net)
        if driver is None or driver[0] == "assign":
            return 0
        cell = self.layout.cell(driver[0])
        return int(cell.kind == "comb" and len(cell.inputs) == 1 and cell.outputs[driver[1]] == 2)

    def unique(self, name):
        name = name.lstrip("\\")
        candidate = name if name.startswith(self.prefix) else self.prefix + name.lstrip("_")
        number = 1
        base = candidate
        while candidate in self.used:
            candidate = "%s_%d" % (base, number)
            number += 1
        self.used.add(candidate)
        return candidate

    def add_cell(self, name, master):
        self.cells[name] = master

    def add_net(self, name):
        self.nets.append(name)
        return name

    def connect(self, instance, pin, net):
        if isinstance(net, tuple):
            self.tie(instance, pin, net[1])
        else:
            self.connections.append((instance, pin, net))

    def tie(self, instance, pin, value):
        self.ties += 1
        master = "sg13g2_tiehi" if value else "sg13g2_tielo"
        cell = self.unique("tie_%d" % self.ties)
        net = self.add_net(self.unique("tie_%d_net" % self.ties))
        self.add_cell(cell, master)
        self.connections.append((cell, "L_HI" if value else "L_LO", net))
        self.connections.append((instance, pin, net))

    def find(self, literal):
        """A layout net that carries literal, or its complement, as (net, inverted); None where there is none."""
        if literal in self.index:
            self.exact += 1
            return self.index[literal][0], 0
        if literal ^ 1 in self.index:
            self.exact += 1
            return self.index[literal ^ 1][0], 1
        key, polarity = self.signatures.klass(literal)
        for net, other in self.classes.get(key, []):
            if (net, literal) in self.rejected:
                continue
            inverted = self.signatures.klass(other)[1] ^ polarity
            self.reused.append((net, other ^ inverted, literal))
            return net, inverted
        return None

    def inverter(self, net):
        self.inverters += 1
        cell = self.unique("inv_%d" % self.inverters)
        out = self.add_net(self.unique("inv_%d_net" % self.inverters))
        self.add_cell(cell, "sg13g2_inv_1")
        self.connect(cell, "A", net)
        self.connect(cell, "Y", out)
        return out

    def resolve(self, net):
        """The layout net, existing or new, that carries what net carries in the new netlist."""
        literal = self.new.literal(net)
        if literal in self.memo:
            return self.memo[literal]
        if literal in (0, 1):
            return ("constant", literal)
        found = self.find(literal)
        if found is not None:
            self.memo[literal] = found[0] if not found[1] else self.inverter(found[0])
            return self.memo[literal]
        driver = self.new.drivers.get(net)
        if driver is None:
            raise PatchError("net %s of the new netlist has no driver and no counterpart in the layout" % net)
        instance, pin = driver
        if instance == "assign":
            return self.resolve(pin)
        cell = self.new.cell(instance)
        pins = self.new.instances[instance][1]
        if cell.kind == "comb":
            for name in cell.inputs:
                if self.new.literal(pins[name]) == literal:
                    self.memo[literal] = self.resolve(pins[name])
                    return self.memo[literal]
            name = self.unique(instance)
            out = self.add_net(self.unique(net))
            self.add_cell(name, self.new.instances[instance][0])
            self.memo[literal] = out
            for input_pin in cell.inputs:
                self.connect(name, input_pin, self.resolve(pins[input_pin]))
            self.connect(name, pin, out)
            return out
        if cell.kind == "register":
            self.add_register(instance)
            return self.memo[literal]
        if cell.kind == "gate":
            self.add_gate(instance)
            return self.memo[literal]
        raise PatchError("net %s (driven by %s %s) has no counterpart in the layout" % (net, cell.kind, instance))

    def clock(self, net):
        """The root of the layout's tree that carries the new clock; the script puts the pin on its nearest leaf."""
        literal = self.new.literal(net)
        found = self.find(literal)
        if found is None:
            return self.resolve(net)
        if found[1]:
            raise PatchError("clock net %s exists in the layout only inverted" % net)
        return found[0]

    def add_register(self, instance):
        if instance in self.layout.instances:
            raise PatchError("new register %s has the name of a layout cell" % instance)
        master, pins = self.new.instances[instance]
        self.used.add(instance)
        self.add_cell(instance, master)
        self.registers.append(instance)
        for pin in ("Q", "Q_N"):
            if pins.get(pin) is None:
                continue
            net = pins[pin] if pins[pin] not in self.used else self.unique(pins[pin])
            self.used.add(net)
            self.add_net(net)
            self.memo[self.new.literal(pins[pin])] = net
            self.connect(instance, pin, net)
        for pin in ("D", "RESET_B", "SET_B"):
            if pins.get(pin) is not None:
                self.connect(instance, pin, self.resolve(pins[pin]))
        self.clocks.append((instance, self.clock(pins["CLK"])))

    def add_gate(self, instance):
        master, pins = self.new.instances[instance]
        name = self.unique(instance)
        out = self.add_net(self.unique(pins["GCLK"]))
        self.add_cell(name, master)
        self.memo[self.new.literal(pins["GCLK"])] = out
        self.connect(name, "GCLK", out)
        self.connect(name, "GATE", self.resolve(pins["GATE"]))
        # Every gate's test enable is joined to scan_en, as the chains' stitching does.
        self.connect(name, "SCE", self.scan_enable())
        self.clocks.append((name, self.clock(pins["CLK"])))

    def scan_enable(self):
        net = self.layout.instances["u_pad_scan_en"][1]["p2c"]
        return self.index[self.layout.literal(net)][0]


def compare(old, new, layout):
    """Changed, added and removed compare points of the new netlist, and the layout's own differences."""
    match_gates(old, new)
    old_points = old.points()
    new_points = new.points()
    layout_points = layout.points()
    signatures = old.signatures

    pairs = [(old_points[key], value) for key, value in new_points.items()
             if key in old_points and not isinstance(value, str)]
    verdict = signatures.equal(pairs)
    changed = sorted(key for key, value in new_points.items() if key in old_points and
                     (old_points[key] != value if isinstance(value, str) else not verdict[(old_points[key], value)]))

    # Where the layout departs from the frozen synthesis: scan, its test-mode muxes and the joined test enables
    # of the clock gates. Judged by simulation only, as a record.
    differs = sorted(key for key, value in old_points.items() if
                     key not in layout_points or (layout_points[key] != value if isinstance(value, str) else
                                                  signatures.vector(layout_points[key]) != signatures.vector(value)))
    added = sorted(set(new_points) - set(old_points))
    gone = sorted(set(old_points) - set(new_points))
    return changed, added, gone, differs


def build(old, new, layout, prefix, rejected, comparison):
    changed, added, gone, differs = comparison
    registers_added = sorted(set(new.registers) - set(old.registers))
    registers_removed = sorted(set(old.registers) - set(new.registers))
    # A register whose flop kind changed is taken out and put in again.
    replaced = sorted(key[1] for key in changed if key[0] == "register" and key[2] == "class")
    registers_added = sorted(set(registers_added) | set(replaced))
    registers_removed = sorted(set(registers_removed) | set(replaced))

    for key in added:
        if key[0] in ("box", "latch", "port") or (key[0] == "gate" and not key[1].startswith("new:")):
            raise PatchError("point %s is new and not a register or clock gate" % "/".join(key))
    for key in gone:
        if key[0] in ("box", "latch", "port"):
            raise PatchError("point %s is gone from the new netlist" % "/".join(key))

    patch = Patch(old, new, layout, prefix, rejected)
    for identity in registers_removed:
        name = layout.registers.get(identity)
        if name is None:
            raise PatchError("register %s of the frozen synthesis is not in the layout" % identity)
        patch.removed.add(name)
        if identity in replaced:
            patch.used.discard(new.registers[identity])

    for identity in registers_added:
        instance = new.registers[identity]
        if instance not in patch.registers:
            patch.add_register(instance)

    for key in changed:
        kind = key[0]
        if kind == "register":
            identity, pin = key[1], key[2]
            if identity in replaced:
                continue
            instance = layout.registers.get(identity)
            if instance is None:
                raise PatchError("register %s is not in the layout" % identity)
            net = new.instances[new.registers[identity]][1].get(pin)
            if net is None:
                raise PatchError("pin %s of register %s lost its connection" % (pin, identity))
            if pin == "CLK":
                patch.clocks.append((instance, patch.clock(net)))
            else:
                patch.connect(instance, pin, patch.resolve(net))
        elif kind == "gate":
            name, pin = key[1], key[2]
            if pin == "SCE":
                continue
            if name not in layout.gate_names:
                raise PatchError("clock gate %s is not in the layout" % name)
            new_instance = [instance for instance, gate in new.gate_names.items() if gate == name][0]
            net = new.instances[new_instance][1][pin]
            if pin == "CLK":
                patch.clocks.append((name, patch.clock(net)))
            else:
                patch.connect(name, pin, patch.resolve(net))
        elif kind == "box":
            instance, pin = key[1], key[2]
            if instance not in layout.instances:
                raise PatchError("macro or pad %s is not in the layout" % instance)
            patch.connect(instance, pin, patch.resolve(new.instances[instance][1][pin]))
        else:
            raise PatchError("changed point %s cannot be patched" % "/".join(key))

    sweep(patch)
    bypass_scan(patch)
    return patch, changed, differs, registers_added, registers_removed


def patch_layout(old, new, layout, prefix):
    """Builds the patch, proves every layout net that it reuses on simulation alone, and builds it again
    without any that a proof tells apart."""
    rejected = set()
    comparison = compare(old, new, layout)
    for attempt in range(20):
        result = build(old, new, layout, prefix, rejected, comparison)
        patch = result[0]
        pairs = [(layout_literal, literal) for _, layout_literal, literal in patch.reused]
        verdict = layout.signatures.equal(pairs)
        wrong = {(net, literal) for net, layout_literal, literal in patch.reused if not verdict[(layout_literal, literal)]}
        if not wrong:
            return result
        rejected |= wrong
    raise PatchError("reused nets were still told apart after 20 rounds")


def sweep(patch):
    """Removes the layout cells that drive nothing once the patch's connections are made."""
    layout = patch.layout
    loads = {net: set(entries) for net, entries in layout.loads.items()}
    for instance, pin, net in patch.connections:
        if instance in layout.instances:
            old_net = layout.instances[instance][1].get(pin)
            if old_net is not None:
                loads.get(old_net, set()).discard((instance, pin))
        loads.setdefault(net, set()).add((instance, pin))
    for instance, _ in patch.clocks:
        if instance in layout.instances:
            old_net = layout.instances[instance][1].get("CLK")
            loads.get(old_net, set()).discard((instance, "CLK"))
    work = []
    for name in patch.removed:
        for pin, net in layout.instances[name][1].items():
            if net is not None and layout.drivers.get(net) != (name, pin):
                loads.get(net, set()).discard((name, pin))
                work.append(net)
    for instance, pin, _ in patch.connections:
        if instance in layout.instances and layout.instances[instance][1].get(pin) is not None:
            work.append(layout.instances[instance][1][pin])
    for instance, _ in patch.clocks:
        if instance in layout.instances:
            work.append(layout.instances[instance][1].get("CLK"))

    swept = set()
    while work:
        net = work.pop()
        if net is None or net in layout.netlist.ports:
            continue
        live = [(load, pin) for load, pin in loads.get(net, set())
                if load not in patch.removed and load not in swept and
                (load not in layout.instances or layout.kind(load) != "physical")]
        if live:
            continue
        driver = layout.drivers.get(net)
        if driver is None or driver[0] == "assign":
            continue
        instance = driver[0]
        if instance in swept or layout.kind(instance) not in ("comb", "tie", "gate"):
            continue
        outputs = [n for p, n in layout.instances[instance][1].items()
                   if n is not None and layout.drivers.get(n) == (instance, p)]
        if any(loads_live(layout, patch, swept, loads, other) for other in outputs if other != net):
            continue
        swept.add(instance)
        for load, pin in loads.get(net, set()):
            if load in layout.instances and layout.kind(load) == "physical":
                swept.add(load)
        for pin, source in layout.instances[instance][1].items():
            if source is not None and layout.drivers.get(source) != (instance, pin):
                loads.get(source, set()).discard((instance, pin))
                work.append(source)
    patch.removed |= swept
    patch.loads = loads
    return swept


def loads_live(layout, patch, swept, loads, net):
    return any(load not in patch.removed and load not in swept and
               (load not in layout.instances or layout.kind(load) != "physical")
               for load, _ in loads.get(net, set()))


def bypass_scan(patch):
    """Closes the scan chain around every removed register: what its Q still feeds, directly or through
    buffers and hold delays, must be scan data, and the first cell on that path is fed from the register's own
    scan input."""
    layout = patch.layout

    def scan_only(net, depth=0):
        loads = [(load, pin) for load, pin in patch.loads.get(net, set()) if load not in patch.removed]
        for load, pin in loads:
            if load not in layout.instances or depth > 8:
                return False
            cell = layout.cell(load)
            if pin == "SCD" or (pin == "A1" and layout.instances[load][0].startswith("sg13g2_mux2")):
                continue
            if cell.kind == "physical":
                continue
            if cell.kind == "comb" and len(cell.inputs) == 1 and list(cell.outputs.values()) == [2]:
                out = [n for p, n in layout.instances[load][1].items() if p in cell.outputs][0]
                if scan_only(out, depth + 1):
                    continue
            return False
        return True

    for name in sorted(patch.removed):
        if layout.kind(name) != "register":
            continue
        pins = layout.instances[name][1]
        scan_in = pins.get("SCD")
        for pin in ("Q", "Q_N"):
            net = pins.get(pin)
            if net is None:
                continue
            for load, load_pin in sorted(patch.loads.get(net, set())):
                if load in patch.removed:
                    continue
                if load not in layout.instances:
                    raise PatchError("new cell %s reads removed register %s" % (load, name))
                if layout.kind(load) == "physical":
                    patch.removed.add(load)
                    continue
                if scan_in is None or not scan_only(net):
                    raise PatchError("removed register %s still drives %s/%s" % (name, load, load_pin))
                patch.connect(load, load_pin, scan_in)


# OUTPUT
def tcl_word(name):
    return "{%s}" % name


def write_edits(path, patch, sources):
    ports = patch.layout.netlist.ports
    names = lambda name: tcl_word(odb_name(name, ports))  # noqa: E731
    lines = ["# Generated by eco/patch_netlist.py from %s; not to be edited." % ", ".join(sources), ""]
    lines.append("# CELLS")
    for name, master in patch.cells.items():
        lines.append("eco::add_cell %s %s" % (names(name), master))
    lines.append("")
    lines.append("# NETS")
    for net in patch.nets:
        lines.append("eco::add_net %s" % names(net))
    lines.append("")
    lines.append("# CONNECTIONS")
    lines.append("# A pin on a net that the layout buffers goes on the copy nearest to it once its cell is placed.")
    for instance, pin, net in patch.connections:
        command = "eco::connect_near" if patch.buffered(net) else "eco::connect"
        lines.append("%s %s %s %s" % (command, names(instance), pin, names(net)))
    lines.append("")
    lines.append("# CLOCKS")
    lines.append("# Each pin goes on the leaf nearest to its cell of the tree below the net given.")
    for instance, net in patch.clocks:
        lines.append("eco::clock %s %s" % (names(instance), names(net)))
    lines.append("")
    lines.append("# REGISTERS")
    for instance in patch.registers:
        lines.append("eco::register %s" % names(instance))
    lines.append("")
    lines.append("# REMOVED CELLS")
    for name in sorted(patch.removed):
        lines.append("eco::remove_cell %s" % names(name))
    open(path, "w").write("\n".join(lines) + "\n")


def summary(patch, changed, differs, added, removed_registers):
    layout = patch.layout
    changed_nets = sorted({net for _, _, net in patch.connections} |
                          {layout.instances[i][1][p] for i, p, _ in patch.connections
                           if i in layout.instances and layout.instances[i][1].get(p) is not None})
    return {
        "changed_points": ["/".join(str(part) for part in key) for key in changed],
        "registers_added": [patch.new.registers[identity] for identity in added],
        "registers_removed": [patch.old.registers[identity] for identity in removed_registers],
        "cells_added": len(patch.cells),
        "cells_added_by_master": dict(sorted(Counter(patch.cells.values()).items())),
        "cells_removed": len(patch.removed),
        "cells_removed_by_master": dict(sorted(Counter(layout.instances[name][0] for name in patch.removed).items())),
        "cells_removed_list": sorted(patch.removed),
        "nets_added": len(patch.nets),
        "nets_changed": len(changed_nets),
        "nets_changed_list": changed_nets,
        "clock_pins_moved": len(patch.clocks),
        "nets_reused_by_signature": patch.exact,
        "nets_reused_by_proof": len(patch.reused),
        "inverters_for_complements": patch.inverters,
        "tie_cells": patch.ties,
        "miter_runs": patch.signatures.proofs,
        "layout_differs_from_frozen_synthesis": ["/".join(str(part) for part in key) for key in differs],
    }


def main():
    parser = argparse.ArgumentParser(description="Functional patch of the routed layout from a resynthesized netlist.")
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the standard cells")
    parser.add_argument("--macros", nargs="+", default=[], help="Liberty or LEF of the SRAMs and pads")
    parser.add_argument("--prover", required=True,
                        help="command that proves two combinational modules equal output by output")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--edits", required=True, help="Tcl edit file to write")
    parser.add_argument("--summary", required=True, help="JSON summary to write")
    args = parser.parse_args()

    try:
        library = Library(args.liberty, args.macros)
        signatures = Signatures(shlex.split(args.prover))
        old = Design("frozen", args.frozen, library, signatures)
        new = Design("new", args.new, library, signatures)
        layout = Design("layout", args.layout, library, signatures)
        patch, changed, differs, added, removed = patch_layout(old, new, layout, args.prefix)
    except (PatchError, ValueError) as error:
        print("patch_netlist.py: error: %s" % error, file=sys.stderr)
        return 1

    write_edits(args.edits, patch, [os.path.basename(path) for path in (args.frozen, args.new, args.layout)])
    result = summary(patch, changed, differs, added, removed)
    json.dump(result, open(args.summary, "w"), indent=1)
    print("patch_netlist.py: %d changed points, %d registers added, %d removed" %
          (len(changed), len(result["registers_added"]), len(result["registers_removed"])))
    print("patch_netlist.py: %d cells added, %d removed, %d nets changed, %d clock pins moved" %
          (result["cells_added"], result["cells_removed"], result["nets_changed"], result["clock_pins_moved"]))
    print("patch_netlist.py: the layout differs from the frozen synthesis at %d points" % len(differs))
    for key in changed:
        print("patch_netlist.py: changed %s" % "/".join(str(part) for part in key))
    return 0


if __name__ == "__main__":
    sys.exit(main())
