"""Clock gate enables of a gate-level netlist as functions of the scan flops, and patterns that open the gates."""

import re
import shlex
import subprocess
from pathlib import Path

GATE_PREFIX = "sg13g2_slgcp"


class GateEnables:
    """The GATE cone of every clock gate down to scan flops and input ports, and the gate above each one.
    ports maps input ports to a fixed level, or to None where the pattern may set them."""

    def __init__(self, design, functions, flops, repeaters, scan_flops, ports):
        self.design = design
        self.functions = functions
        self.flops = flops
        self.repeaters = repeaters
        self.scan_flops = set(scan_flops)
        self.ports = ports
        self.gates = sorted(name for name, (master, _) in design.instances.items() if master.startswith(GATE_PREFIX))
        self.parent = {gate: self._gate_above(gate) for gate in self.gates}
        self.cells = {}
        self.leaves = {}
        for gate in self.gates:
            self._cone(self.design.instances[gate][1]["GATE"])

    def _gate_above(self, gate):
        """The clock gate that drives this gate's CLK, or None below a clock pad."""
        found = set()
        pending = [self.design.instances[gate][1]["CLK"]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.design.drivers.get(net)
            if driver is None:
                raise ValueError("clock of %s: net %s has no driver" % (gate, net))
            instance, pin = driver
            if instance == "assign":
                pending.append(pin)
                continue
            master, pins = self.design.instances[instance]
            if master.startswith(GATE_PREFIX):
                found.add(instance)
            elif master.startswith("sg13g2_IOPad"):
                found.add(None)
            elif master in self.repeaters:
                pending.append(pins[self.repeaters[master][0]])
            elif master.startswith("sg13g2_mux2"):
                pending += [pins["A0"], pins["A1"]]
            else:
                raise ValueError("clock of %s passes %s (%s)" % (gate, instance, master))
        if len(found) != 1:
            raise ValueError("clock of %s comes from %s" % (gate, ", ".join(sorted(map(str, found)))))
        return found.pop()

    def _cone(self, top):
        """Record the cells and leaves behind a net, in an order where every cell follows its inputs."""
        pending = [(top, False)]
        while pending:
            net, expanded = pending.pop()
            if net in self.cells or net in self.leaves:
                continue
            if net in ("1'b0", "1'b1"):
                self.leaves[net] = ("const", net == "1'b1")
                continue
            driver = self.design.drivers.get(net)
            if driver is None:
                if net not in self.ports:
                    raise ValueError("enable cone reaches net %s without a driver" % net)
                self.leaves[net] = ("port", net)
                continue
            instance, pin = driver
            if instance == "assign":
                if expanded:
                    self.cells[net] = ("var", pin)
                else:
                    pending += [(net, True), (pin, False)]
                continue
            master, pins = self.design.instances[instance]
            if master in self.flops:
                if instance not in self.scan_flops:
                    raise ValueError("enable cone reaches flop %s (%s) outside the chains" % (instance, master))
                if pin != "Q":
                    raise ValueError("enable cone reaches pin %s of flop %s" % (pin, instance))
                self.leaves[net] = ("flop", instance)
                continue
            if master.startswith("sg13g2_IOPad"):
                port = pins.get("pad")
                if port not in self.ports:
                    raise ValueError("enable cone reaches pad %s of port %s" % (instance, port))
                self.leaves[net] = ("port", port)
                continue
            function = self.functions.get(master, {}).get(pin)
            if function is None or master.startswith(GATE_PREFIX):
                raise ValueError("enable cone reaches %s (%s) with no function on %s" % (instance, master, pin))
            if expanded:
                self.cells[net] = substitute(function, pins, instance)
                continue
            pending.append((net, True))
            pending += [(pins[name], False) for name in sorted(variables(function))]

    def depth(self, gate):
        above = self.parent[gate]
        return 0 if above is None else 1 + self.depth(above)

    def cone_flops(self, gate):
        """Scan flops in the GATE cone of a gate."""
        found = set()
        pending = [self.design.instances[gate][1]["GATE"]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.leaves:
                if self.leaves[net][0] == "flop":
                    found.add(self.leaves[net][1])
                continue
            pending += list(variables(self.cells[net]))
        return found

    def flops_in_cones(self):
        return sorted({leaf[1] for leaf in self.leaves.values() if leaf[0] == "flop"})

    def free_ports(self):
        return sorted(port for port, level in self.ports.items() if level is None)

    # EVALUATION
    def opened(self, flop_levels, port_levels):
        """Gates that open at the capture edge, given the Q level of every cone flop and the free ports."""
        levels = {}
        for net, leaf in self.leaves.items():
            if leaf[0] == "const":
                levels[net] = leaf[1]
            elif leaf[0] == "flop":
                levels[net] = flop_levels[leaf[1]]
            else:
                level = self.ports[leaf[1]]
                levels[net] = port_levels[leaf[1]] if level is None else level
        for net, tree in self.cells.items():
            levels[net] = evaluate(tree, levels)
        result = {}
        for gate in self.gates:
            self._open(gate, levels, result)
        return {gate for gate, level in result.items() if level}

    def opening_levels(self, gate, most=4):
        """Levels of the cone flops (sorted by name) under which the GATE input is high, for a gate whose
        input follows from no ports and at most a few flops; None for any other gate."""
        cone = sorted(self.cone_flops(gate))
        if len(cone) > most or self._reaches_port(gate):
            return None
        enable = self.design.instances[gate][1]["GATE"]
        found = []
        for index in range(1 << len(cone)):
            levels = {flop: bool(index >> bit & 1) for bit, flop in enumerate(cone)}
            if self._level(enable, levels):
                found.append(tuple(levels[flop] for flop in cone))
        return found

    def _reaches_port(self, gate):
        pending = [self.design.instances[gate][1]["GATE"]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.leaves:
                if self.leaves[net][0] == "port" and self.ports[self.leaves[net][1]] is None:
                    return True
                continue
            pending += list(variables(self.cells[net]))
        return False

    def _level(self, net, flop_levels):
        if net in self.leaves:
            leaf = self.leaves[net]
            if leaf[0] == "const":
                return leaf[1]
            return flop_levels[leaf[1]] if leaf[0] == "flop" else self.ports[leaf[1]]
        tree = self.cells[net]
        return evaluate(tree, {name: self._level(name, flop_levels) for name in variables(tree)})

    def _open(self, gate, levels, result):
        if gate not in result:
            above = self.parent[gate]
            result[gate] = levels[self.design.instances[gate][1]["GATE"]] and (
                above is None or self._open(above, levels, result))
        return result[gate]

    # SOLVER
    def solve(self, wanted, solver, path, timeout_s):
        """Q levels of the cone flops and levels of the free ports that open as many of the wanted gates as
        possible, found by MaxSAT in an SMT solver that reads SMT-LIB 2 on its standard input."""
        symbols = {}

        def symbol(net):
            if net not in symbols:
                symbols[net] = "n%d" % len(symbols)
            return symbols[net]

        lines = ["(set-option :produce-models true)"]
        flops = self.flops_in_cones()
        ports = self.free_ports()
        for name in flops + ports:
            lines.append("(declare-const %s Bool)" % symbol(("leaf", name)))
        for net, leaf in self.leaves.items():
            if leaf[0] == "const":
                text = "true" if leaf[1] else "false"
            elif leaf[0] == "flop":
                text = symbol(("leaf", leaf[1]))
            elif self.ports[leaf[1]] is None:
                text = symbol(("leaf", leaf[1]))
            else:
                text = "true" if self.ports[leaf[1]] else "false"
            lines.append("(define-fun %s () Bool %s)" % (symbol(net), text))
        for net, tree in self.cells.items():
            lines.append("(define-fun %s () Bool %s)" % (symbol(net), smt(tree, symbol)))
        for gate in sorted(self.gates, key=self.depth):
            above = self.parent[gate]
            enable = symbol(self.design.instances[gate][1]["GATE"])
            text = enable if above is None else "(and %s %s)" % (enable, symbol(("open", above)))
            lines.append("(define-fun %s () Bool %s)" % (symbol(("open", gate)), text))
        for gate in wanted:
            lines.append("(assert-soft %s)" % symbol(("open", gate)))
        lines.append("(check-sat)")
        names = flops + ports
        lines.append("(get-value (%s))" % " ".join(symbol(("leaf", name)) for name in names))
        Path(path).write_text("\n".join(lines) + "\n")
        result = subprocess.run(shlex.split(solver), stdin=open(path), capture_output=True, text=True,
                                timeout=timeout_s)
        if not re.match(r"\s*sat\b", result.stdout):
            raise ValueError("solver gave %s on %s: %s" % (result.returncode, path,
                                                           (result.stdout + result.stderr).strip()[:300]))
        found = dict(re.findall(r"\((n\d+) (true|false)\)", result.stdout))
        levels = {}
        for name in names:
            value = found.get(symbol(("leaf", name)))
            if value is None:
                raise ValueError("solver gave no value for %s" % name)
            levels[name] = value == "true"
        return {name: levels[name] for name in flops}, {name: levels[name] for name in ports}


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(operand) for operand in tree[1:]))


def substitute(tree, pins, instance):
    """A cell function with its pin names replaced by the nets on them."""
    if tree[0] == "var":
        net = pins.get(tree[1])
        if net is None:
            raise ValueError("pin %s of %s is not connected" % (tree[1], instance))
        return ("var", net)
    if tree[0] == "const":
        return tree
    return (tree[0],) + tuple(substitute(operand, pins, instance) for operand in tree[1:])


def evaluate(tree, levels):
    kind = tree[0]
    if kind == "var":
        return levels[tree[1]]
    if kind == "const":
        return tree[1]
    values = [evaluate(operand, levels) for operand in tree[1:]]
    if kind == "not":
        return not values[0]
    if kind == "and":
        return all(values)
    if kind == "or":
        return any(values)
    return sum(values) % 2 == 1


def smt(tree, symbol):
    kind = tree[0]
    if kind == "var":
        return symbol(tree[1])
    if kind == "const":
        return "true" if tree[1] else "false"
    return "(%s %s)" % (kind, " ".join(smt(operand, symbol) for operand in tree[1:]))
