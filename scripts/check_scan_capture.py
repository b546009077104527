#!/usr/bin/env python3
"""Capture cycles on the final netlist, one for each scan pattern, checked flop by flop against the values on the
flops' D pins."""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import simulation  # noqa: E402
from check_clock_gates import kit_cells  # noqa: E402
from check_scan_shift import scan_parser, trace  # noqa: E402
from gate_enables import GateEnables  # noqa: E402
from liberty import cell_functions  # noqa: E402
from netlist import Netlist  # noqa: E402

CHAINS = 10
CORE_CHAINS = range(8)
CLOCK_PADS = {"u_pad_core_clk": "core_clk", "u_pad_vin_clk": "vin_clk", "u_pad_ring_clk": "ring_clk"}
FLOP_PINS = ("D", "Q", "CLK", "SCE", "RESET_B")
BENCH = "scan_capture_tb"
MAX_LENGTH = 4096
MAX_PATTERNS = 32
FLOP_KINDS = ("d", "q", "sce", "reset", "clock_before", "clock_after")

# Port levels at the capture edge as the bench drives them; None where a pattern sets the port.
PORT_LEVELS = {"vin_valid": None, "test_mode": True, "scan_en": False, "core_rst_n": True, "vin_rst_n": True,
               "ring_rst_n": True}


class ClockSources:
    """Clock pads behind a clock pin, looking back through repeaters, clock gates, clock muxes, the
    divider's flops and the gates between them. Each source is (pad, through a clock mux, through a
    clock gate)."""

    def __init__(self, design, flops, repeaters):
        self.design = design
        self.flops = flops
        self.repeaters = repeaters
        self.found = {}

    def of_net(self, net, depth=0):
        if net in self.found:
            return self.found[net]
        if depth > 200:
            raise ValueError("clock path through %s does not reach a pad" % net)
        driver = self.design.drivers.get(net)
        if driver is None:
            raise ValueError("clock net %s has no driver" % net)
        instance, pin = driver
        sources = set()
        if instance == "assign":
            sources = self.of_net(pin, depth + 1)
        else:
            master, pins = self.design.instances[instance]
            if master.startswith("sg13g2_IOPad"):
                if instance not in CLOCK_PADS:
                    raise ValueError("clock net %s comes from pad %s" % (net, instance))
                sources = {(CLOCK_PADS[instance], False, False)}
            elif master in self.flops:
                sources = self.of_net(pins[self.flops[master].strip("!'\" ")], depth + 1)
            elif master in self.repeaters:
                sources = self.of_net(pins[self.repeaters[master][0]], depth + 1)
            elif master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp"):
                sources = {(pad, mux, True) for pad, mux, _ in self.of_net(pins["CLK"], depth + 1)}
            elif master.startswith("sg13g2_mux2"):
                for data in ("A0", "A1"):
                    sources |= {(pad, True, gate) for pad, _, gate in self.of_net(pins[data], depth + 1)}
            else:
                for other_pin, other_net in pins.items():
                    if other_pin != pin and other_net not in (None, "1'b0", "1'b1"):
                        sources |= self.of_net(other_net, depth + 1)
        self.found[net] = frozenset(sources)
        return self.found[net]


def escaped(name):
    return "\\%s " % name


def memories_file(path, design):
    """A file bound into the bench that gives every SRAM model a known content and read register."""
    lines = ["module %s_memories;" % BENCH, "", "  initial begin", "    @(%s.memories_free);" % BENCH]
    count = 0
    for name, (master, _) in sorted(design.instances.items()):
        size = re.match(r"RM_IHPSG13_1P_(\d+)x(\d+)_", master)
        if not size:
            continue
        words, width = int(size.group(1)), int(size.group(2))
        model = "%s.dut.%s.i_SRAM_1P_behavioral_bm_bist" % (BENCH, escaped(name))
        lines += ["    for (int a = 0; a < %d; a++)" % words,
                  "      %s.memory[a] = %d'({8{8'(a)}} ^ 64'h0F1E_2D3C_4B5A_6978);" % (model, width),
                  "    %s.dr_r = '0;" % model]
        count += 1
    lines += ["  end", "", "endmodule", "", "bind %s %s_memories u_memories ();" % (BENCH, BENCH)]
    Path(path).write_text("\n".join(lines) + "\n")
    return count


def probe_file(path, chains, gates):
    """A file bound into the bench that prints, by chain position, the pins of every chain flop around
    each capture edge, and the output of every clock gate."""
    lines = ["module %s_probe;" % BENCH, ""]
    for n, flops in enumerate(chains):
        width = len(flops)
        lines.append("  wire [%d:0] %s;" % (width - 1, ", ".join("%s_pin%d" % (pin.lower(), n) for pin in FLOP_PINS)))
        lines.append("  logic [%d:0] %s;" % (width - 1, ", ".join("%s%d" % (kind, n) for kind in FLOP_KINDS)))
    lines.append("  wire [%d:0] gclk_pin;" % (len(gates) - 1))
    lines.append("  logic [%d:0] gates_before, gates_after;" % (len(gates) - 1))
    lines.append("")
    for n, flops in enumerate(chains):
        for p, (flop, _) in enumerate(flops):
            for pin in FLOP_PINS:
                lines.append("  assign %s_pin%d[%d] = %s.dut.%s.%s;" % (pin.lower(), n, p, BENCH, escaped(flop), pin))
    for g, gate in enumerate(gates):
        lines.append("  assign gclk_pin[%d] = %s.dut.%s.GCLK;" % (g, BENCH, escaped(gate)))
    lines += ["", "  function automatic string bits(input logic [%d:0] values, input int count);" % (MAX_LENGTH - 1),
              "    string text;", "    text = \"\";", "    for (int p = 0; p < count; p++)",
              "      text = {text, values[p] === 1'b1 ? \"1\" : values[p] === 1'b0 ? \"0\" : \"x\"};",
              "    return text;", "  endfunction", "", "  initial forever begin", "    @(%s.before_capture);" % BENCH]
    for n in range(len(chains)):
        lines += ["    d%d = d_pin%d;" % (n, n), "    q%d = q_pin%d;" % (n, n), "    sce%d = sce_pin%d;" % (n, n),
                  "    reset%d = reset_b_pin%d;" % (n, n), "    clock_before%d = clk_pin%d;" % (n, n)]
    lines += ["    gates_before = gclk_pin;", "    @(%s.after_capture);" % BENCH, "    gates_after = gclk_pin;"]
    for n, flops in enumerate(chains):
        lines.append("    clock_after%d = clk_pin%d;" % (n, n))
        for kind in FLOP_KINDS:
            lines.append("    $display(\"PROBE pattern %%0d chain %d %s %%s\", %s.pattern, bits(%s%d, %d));" % (
                n, kind, BENCH, kind, n, len(flops)))
    for kind in ("before", "after"):
        lines.append("    $display(\"PROBE pattern %%0d gates %s %%s\", %s.pattern, bits(gates_%s, %d));" % (
            kind, BENCH, kind, len(gates)))
    lines += ["  end", "", "endmodule", "", "bind %s %s_probe u_probe ();" % (BENCH, BENCH)]
    Path(path).write_text("\n".join(lines) + "\n")


def lfsr_bits(seed, length, longest):
    """The bits that a 16-bit LFSR leaves in a chain after longest shifts, by position from the scan input."""
    value = seed & 0xFFFF or 1
    bits = ["0"] * length
    for k in range(longest):
        if longest - 1 - k < length:
            bits[longest - 1 - k] = str(value & 1)
        feedback = (value >> 15 ^ value >> 13 ^ value >> 12 ^ value >> 10) & 1
        value = (value << 1 & 0xFFFF) | feedback
    return bits


def make_patterns(chains, enables, solver, work, timeout_s):
    """A random pattern, then patterns from the solver until every clock gate that can open has opened.
    Each pattern is (bits by chain and position as sent, levels of the free ports, gates meant to open)."""
    lengths = [len(chain) for chain in chains]
    longest = max(lengths)
    place = {flop: (n, p, inverted) for n, chain in enumerate(chains) for p, (flop, inverted) in enumerate(chain)}

    # The first pattern is the plain LFSR fill with vin_valid low, as the check had it before gates were solved.
    patterns = []
    bits = [lfsr_bits(0x1D0F + n * 4099, lengths[n], longest) for n in range(CHAINS)]
    ports = {port: False for port in enables.free_ports()}
    levels = {flop: (bits[place[flop][0]][place[flop][1]] == "1") ^ bool(place[flop][2])
              for flop in enables.flops_in_cones()}
    patterns.append((bits, ports, enables.opened(levels, ports)))

    # Solver patterns
    closed = [gate for gate in enables.gates if gate not in patterns[0][2]]
    while closed and len(patterns) < MAX_PATTERNS:
        k = len(patterns)
        levels, ports = enables.solve(closed, solver, work / ("pattern%d.smt2" % k), timeout_s)
        opened = enables.opened(levels, ports)
        if not opened & set(closed):
            break
        bits = [lfsr_bits(0x1D0F + n * 4099 + k * 7919, lengths[n], longest) for n in range(CHAINS)]
        for flop, level in levels.items():
            n, p, inverted = place[flop]
            bits[n][p] = "1" if level ^ bool(inverted) else "0"
        patterns.append((bits, ports, opened))
        closed = [gate for gate in closed if gate not in opened]
    return patterns, closed


def pattern_file(path, patterns):
    lines = []
    for k, (bits, _, _) in enumerate(patterns):
        for n, chain_bits in enumerate(bits):
            lines.append("@%x" % ((k * CHAINS + n) * MAX_LENGTH))
            lines.append(" ".join(chain_bits))
    Path(path).write_text("\n".join(lines) + "\n")


def parse(text, word):
    """Bit strings printed as 'WORD pattern K chain N KIND BITS' or 'WORD pattern K gates KIND BITS'."""
    found = {}
    for k, n, kind, bits in re.findall(r"^%s pattern (\d+) chain (\d+) (\w+) ([01x]+)$" % word, text, re.M):
        found[(int(k), int(n), kind)] = bits
    for k, kind, bits in re.findall(r"^%s pattern (\d+) gates (\w+) ([01x]+)$" % word, text, re.M):
        found[(int(k), "gates", kind)] = bits
    return found


def flip(bit, inverted):
    if bit not in "01" or not inverted:
        return bit
    return "1" if bit == "0" else "0"


def check_flops(n, chain, total_inverted, fields, ungated, show):
    """Problems of every flop of one chain in one pattern, and the counts of the table."""
    loaded, unloaded, unloaded_again, d, q, sce, reset, before, after = fields
    counts = dict.fromkeys(("clocked", "changed", "gated", "matched", "mismatched", "unknown"), 0)
    failed = 0
    for p, (flop, inverted) in enumerate(chain):
        problems = []
        if q[p] != flip(loaded[p], inverted):
            problems.append("loaded %s, Q before capture %s" % (flip(loaded[p], inverted), q[p]))
        if sce[p] != "0":
            problems.append("SCE %s at the capture edge" % sce[p])
        if reset[p] != "1":
            problems.append("RESET_B %s at the capture edge" % reset[p])
        if (before[p], after[p]) == ("0", "1"):
            counts["clocked"] += 1
            expected = d[p]
            counts["changed"] += d[p] != q[p]
        elif (before[p], after[p]) == ("0", "0"):
            counts["gated"] += 1
            expected = q[p]
        else:
            expected = "x"
            problems.append("clock %s to %s at the capture edge" % (before[p], after[p]))
        if flop in ungated and (before[p], after[p]) != ("0", "1"):
            problems.append("no capture edge on a clock without a gate")
        captured = flip(unloaded[p], inverted ^ total_inverted)
        if unloaded_again[p] != unloaded[p]:
            problems.append("the reference run unloaded %s" % flip(unloaded_again[p], inverted ^ total_inverted))
        if expected == "x" or captured == "x":
            counts["unknown"] += 1
            problems.append("expected %s, captured %s" % (expected, captured))
        elif captured != expected:
            counts["mismatched"] += 1
            problems.append("expected %s, captured %s" % (expected, captured))
        elif not problems:
            counts["matched"] += 1
        if problems:
            failed += 1
            show("chain %d position %d %s: %s (D %s, Q before %s)" % (n, p, flop, "; ".join(problems), d[p], q[p]))
    return failed, counts


def main():
    parser = scan_parser()
    parser.add_argument("--solver", default="z3 -in", help="SMT solver reading SMT-LIB 2 on its standard input")
    args = parser.parse_args()

    for path in [args.netlist] + args.liberty:
        if not Path(path).is_file():
            print("FAIL scan capture: missing input %s" % path)
            return 1
    flops, repeaters, outputs = kit_cells(args.liberty)
    design = Netlist(args.netlist)
    design.connect(outputs)

    # CHAINS AND THEIR CLOCKS
    chains = []
    totals = []
    for n in range(CHAINS):
        chain, inverted = trace(design, repeaters, n)
        chains.append(chain)
        totals.append(inverted)
    clocks = ClockSources(design, flops, repeaters)
    domains = []
    ungated = set()
    for n, chain in enumerate(chains):
        pads = {}
        bypassed = 0
        for flop, _ in chain:
            master, pins = design.instances[flop]
            missing = [pin for pin in FLOP_PINS if pins.get(pin) is None]
            if missing:
                raise ValueError("chain %d: flop %s (%s) has no %s" % (n, flop, master, ", ".join(missing)))
            sources = clocks.of_net(pins["CLK"])
            for pad in {pad for pad, _, _ in sources}:
                pads[pad] = pads.get(pad, 0) + 1
            bypassed += any(mux for _, mux, _ in sources)
            if not any(gate for _, _, gate in sources):
                ungated.add(flop)
        domains.append((pads, bypassed, len(ungated & {flop for flop, _ in chain})))

    lengths = [len(chain) for chain in chains]
    print("%-6s %7s %8s  %-12s %-13s  %s" % ("chain", "flops", "ungated", "scan in", "scan out", "clock"))
    for n, chain in enumerate(chains):
        pads, bypassed, free = domains[n]
        clock = ", ".join("%s (%d)" % (pad, count) if count != len(chain) else pad
                          for pad, count in sorted(pads.items()))
        if bypassed:
            clock += ", %d through the clk27 or spi_clk mux" % bypassed
        print("%-6d %7d %8d  %-12s %-13s  %s%s" % (n, len(chain), free, "vin_data[%d]" % n, "vout_data[%d]" % n, clock,
                                                  ", inverting" if totals[n] else ""))
    core = [lengths[n] for n in CORE_CHAINS]
    print("core_clk chains: longest %d, shortest %d, balance %d flops" % (max(core), min(core), max(core) - min(core)))
    if max(lengths) > MAX_LENGTH:
        print("FAIL scan capture: a chain of %d flops is longer than the bench takes" % max(lengths))
        return 1

    # PATTERNS
    # Each clock gate's enable is followed back to chain flops and ports through the cells' Liberty
    # functions. The solver then sets those flops so that gates left shut by the earlier patterns open.
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    enables = GateEnables(design, cell_functions(args.liberty), flops, repeaters,
                          [flop for chain in chains for flop, _ in chain], PORT_LEVELS)
    gates = enables.gates
    patterns, never = make_patterns(chains, enables, args.solver, work, args.timeout)
    roots = [gate for gate in gates if enables.parent[gate] is None]
    print("%d clock gates (%d on a clock pad), enables from %d chain flops; %d patterns" % (
        len(gates), len(roots), len(enables.flops_in_cones()), len(patterns)))
    if never:
        print("  %d clock gates open in no pattern: %s" % (len(never), ", ".join(never[:10])))

    # SIMULATIONS
    bench = Path(__file__).parent / ("%s.sv" % BENCH)
    memories = work / "capture_memories.sv"
    probe = work / "capture_probe.sv"
    images = work / "capture_patterns.mem"
    if memories_file(memories, design) == 0:
        print("FAIL scan capture: no SRAM macro in %s" % args.netlist)
        return 1
    probe_file(probe, chains, gates)
    pattern_file(images, patterns)
    valid = "".join("1" if ports.get("vin_valid") else "0" for _, ports, _ in reversed(patterns))
    plusargs = ["+length%d=%d" % (n, length) for n, length in enumerate(lengths)]
    plusargs += ["+patterns=%d" % len(patterns), "+pattern_file=%s" % images.resolve(), "+valid=%s" % valid]
    runs = {}
    for run, extra in (("capture", [memories]), ("reference", [memories, probe])):
        files = simulation.file_list(work / ("%s.f" % run), netlist=Path(args.netlist).resolve(),
                                     bench=[bench.resolve()] + [path.resolve() for path in extra])
        netlist_options = simulation.command(args.sim_netlist) if args.sim_netlist else []
        command = simulation.command(args.sim, files=files, top=BENCH) + netlist_options + plusargs
        code, text = simulation.run(command, work / ("%s.log" % run), args.timeout)
        if code != 0 or not re.search(r"^SCAN CAPTURE DONE$", text, re.M):
            print("FAIL scan capture: %s run gave exit %s and no end (%s)" % (run, code, work / ("%s.log" % run)))
            return 1
        runs[run] = text
    pads = parse(runs["capture"], "SCAN")
    reference = parse(runs["reference"], "SCAN")
    probed = parse(runs["reference"], "PROBE")

    # FLOP BY FLOP
    failed = 0
    shown = []
    changes = [[] for _ in range(CHAINS)]
    clocked_somewhere = set()
    summary = []
    opened_by = []
    place = {flop: (n, p) for n, chain in enumerate(chains) for p, (flop, _) in enumerate(chain)}

    def show(line):
        shown.append(line)
        if len(shown) <= 20:
            print("  " + line)

    for k, (bits, ports, planned) in enumerate(patterns):
        print("pattern %d: vin_valid %d, %d of %d clock gates planned to open" % (
            k, ports.get("vin_valid", False), len(planned), len(gates)))
        print("%-6s %7s %8s %8s %8s %9s %9s %5s" % ("chain", "flops", "clocked", "changed", "held", "expected",
                                                    "mismatch", "X"))
        totals_k = dict.fromkeys(("clocked", "changed", "gated", "matched", "mismatched", "unknown"), 0)
        q_levels = {}
        for n, chain in enumerate(chains):
            length = len(chain)
            fields = [pads.get((k, n, "loaded")), pads.get((k, n, "unloaded")), reference.get((k, n, "unloaded"))]
            fields += [probed.get((k, n, kind)) for kind in FLOP_KINDS]
            if any(field is None or len(field) != length for field in fields):
                print("FAIL scan capture: pattern %d chain %d is missing from the simulation output or has the "
                      "wrong length" % (k, n))
                return 1
            if fields[0] != "".join(bits[n]):
                print("FAIL scan capture: pattern %d chain %d was loaded with other bits than the pattern" % (k, n))
                return 1
            chain_failed, counts = check_flops(n, chain, totals[n], fields, ungated,
                                               lambda line, k=k: show("pattern %d %s" % (k, line)))
            failed += chain_failed
            for key in counts:
                totals_k[key] += counts[key]
            if counts["changed"]:
                changes[n].append(k)
            clock_before, clock_after = fields[7], fields[8]
            for p, (flop, _) in enumerate(chain):
                if (clock_before[p], clock_after[p]) == ("0", "1"):
                    clocked_somewhere.add(flop)
            print("%-6d %7d %8d %8d %8d %9d %9d %5d" % (n, length, counts["clocked"], counts["changed"],
                                                        counts["gated"], counts["matched"], counts["mismatched"],
                                                        counts["unknown"]))

        # Clock gates against their enable cones
        before = probed.get((k, "gates", "before"))
        after = probed.get((k, "gates", "after"))
        if before is None or after is None or len(before) != len(gates) or len(after) != len(gates):
            print("FAIL scan capture: pattern %d has no clock gate outputs in the simulation output" % k)
            return 1
        opened = set()
        for g, gate in enumerate(gates):
            if (before[g], after[g]) == ("0", "1"):
                opened.add(gate)
            elif (before[g], after[g]) != ("0", "0"):
                failed += 1
                show("pattern %d clock gate %s: GCLK %s to %s at the capture edge" % (k, gate, before[g], after[g]))
        for flop in enables.flops_in_cones():
            n, p = place[flop]
            level = probed[(k, n, "q")][p]
            if level not in "01":
                failed += 1
                show("pattern %d enable flop %s: Q %s before capture" % (k, flop, level))
            q_levels[flop] = level == "1"
        predicted = enables.opened(q_levels, ports)
        for gate in sorted(predicted ^ opened):
            failed += 1
            show("pattern %d clock gate %s: %s in simulation, %s by its enable cone" % (
                k, gate, "open" if gate in opened else "shut", "open" if gate in predicted else "shut"))
        if predicted != planned:
            failed += 1
            show("pattern %d: %d clock gates planned to open, %d by the loaded enable flops" % (
                k, len(planned), len(predicted)))
        summary.append((k, ports.get("vin_valid", False), len(opened), totals_k))
        opened_by.append(opened)

    # GATES ABOVE GATES
    parents = {enables.parent[gate] for gate in gates}
    print("%-52s %8s %6s  %-28s %s" % ("clock gate", "children", "flops", "opens with", "open in patterns"))
    for gate in gates:
        if gate not in parents:
            continue
        cone = sorted(enables.cone_flops(gate))
        children = sum(enables.parent[other] == gate for other in gates)
        openings = enables.opening_levels(gate)
        if openings is None:
            rule = "solver"
        elif not openings:
            rule = "never"
        elif openings == [()]:
            rule = "always"
        else:
            rule = " or ".join(", ".join("chain %d position %d loaded %d" % (
                place[flop][0], place[flop][1], level ^ chains[place[flop][0]][place[flop][1]][1])
                for flop, level in zip(cone, levels)) for levels in openings)
        print("%-52s %8d %6d  %-28s %s" % (gate, children, len(cone), rule,
                                           " ".join(str(k) for k in range(len(patterns)) if gate in opened_by[k])))

    # SUMMARY
    print("%-8s %6s %6s %8s %8s %8s %9s %9s %5s" % ("pattern", "valid", "gates", "clocked", "changed", "held",
                                                    "expected", "mismatch", "X"))
    for k, valid_level, opened_count, counts in summary:
        print("%-8d %6d %6d %8d %8d %8d %9d %9d %5d" % (k, valid_level, opened_count, counts["clocked"],
                                                        counts["changed"], counts["gated"], counts["matched"],
                                                        counts["mismatched"], counts["unknown"]))
    print("%-6s %8s %9s  %s" % ("chain", "clocked", "unclocked", "patterns with a change"))
    for n, chain in enumerate(chains):
        clocked = len({flop for flop, _ in chain} & clocked_somewhere)
        print("%-6d %8d %9d  %s" % (n, clocked, len(chain) - clocked, " ".join(map(str, changes[n])) or "none"))

    messages = re.findall(r"^.*(?:warning|error).*$", runs["capture"] + runs["reference"], re.M | re.I)
    for line in sorted(set(messages))[:5]:
        print("  " + line)
    total = sum(lengths)
    idle = [n for n in range(CHAINS) if not changes[n]]
    if idle:
        print("FAIL scan capture: no flop of chain %s changed at the capture edge in any pattern" % ", ".join(
            map(str, idle)))
    if failed:
        print("FAIL scan capture: %d flop or clock gate checks failed over %d patterns" % (failed, len(patterns)))
    if idle or failed:
        return 1
    print("PASS scan capture: in each of %d patterns the %d flops of %d chains captured the value on their D pin, or "
          "held with their clock gated; %d of %d clock gates opened in some pattern" % (
              len(patterns), total, CHAINS, len(gates) - len(never), len(gates)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # noqa: BLE001
        # Any input that the script cannot read is a failure of the check.
        print("FAIL scan capture: %s: %s" % (type(error).__name__, error))
        sys.exit(1)
