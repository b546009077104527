#!/usr/bin/env python3
"""Shift simulation through every scan chain of the final netlist, with the lengths read from its stitching."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import simulation  # noqa: E402
from check_clock_gates import kit_cells  # noqa: E402
from netlist import Netlist  # noqa: E402

CHAINS = 10


def repeater_loads(design, repeaters, net):
    """Loads of a net with their polarity, looking through buffers, delay cells and inverters."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in design.loads.get(current, []):
            master, pins = design.instances[instance]
            if master in repeaters and pin == repeaters[master][0] and not master.startswith("sg13g2_IOPad"):
                flip = 1 if master.startswith("sg13g2_inv") else 0
                pending.append((pins.get(repeaters[master][1]), inverted ^ flip))
            else:
                found.append((instance, pin, inverted))
    return found


def trace(design, repeaters, n):
    """Flops of chain n from the vin_data[n] pad, each with the inversion between the pad and its scan
    input, and the inversion of the whole chain up to the vout_data[n] pad."""
    net = design.instances["u_pad_vin_data_%d" % n][1]["p2c"]
    flops = []
    inverted = 0
    for _ in range(100000):
        loads = repeater_loads(design, repeaters, net)
        scan_inputs = [(instance, flip) for instance, pin, flip in loads if pin == "SCD"]
        if len(scan_inputs) > 1:
            raise ValueError("chain %d: %s feeds %d scan inputs" % (n, net, len(scan_inputs)))
        if scan_inputs:
            inverted ^= scan_inputs[0][1]
            flops.append((scan_inputs[0][0], inverted))
            net = design.instances[scan_inputs[0][0]][1]["Q"]
            continue
        for instance, pin, flip in loads:
            master, pins = design.instances[instance]
            if master.startswith("sg13g2_mux2") and pin == "A1":
                for end, end_pin, end_flip in repeater_loads(design, repeaters, pins["X"]):
                    if (end, end_pin) == ("u_pad_vout_data_%d" % n, "c2p"):
                        return flops, inverted ^ flip ^ end_flip
        raise ValueError("chain %d ends at net %s after %d flops, short of the vout_data[%d] pad" % (
            n, net, len(flops), n))
    raise ValueError("chain %d does not end" % n)


def scan_parser():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    simulation.add_arguments(parser)
    return parser


def scan_arguments():
    return scan_parser().parse_args()


def main():
    args = scan_arguments()

    if not Path(args.netlist).is_file():
        print("FAIL scan shift: missing netlist %s" % args.netlist)
        return 1
    _, repeaters, outputs = kit_cells(args.liberty)
    try:
        design = Netlist(args.netlist)
    except ValueError as error:
        print("FAIL scan shift: %s" % error)
        return 1
    design.connect(outputs)
    lengths = []
    inversions = []
    try:
        for n in range(CHAINS):
            flops, inverted = trace(design, repeaters, n)
            lengths.append(len(flops))
            inversions.append(inverted)
    except (ValueError, KeyError) as error:
        print("FAIL scan shift: %s" % error)
        return 1

    work = Path(args.work)
    bench = Path(__file__).parent / "scan_shift_tb.sv"
    try:
        files = simulation.file_list(work / "scan.f", netlist=Path(args.netlist).resolve(), bench=[bench])
    except FileNotFoundError as missing:
        print("FAIL scan shift: missing simulation source %s" % missing)
        return 1
    command = (simulation.command(args.sim, files=files, top="scan_shift_tb") + simulation.command(args.sim_netlist)
               + ["+length%d=%d" % (n, length) for n, length in enumerate(lengths)]
               + ["+invert%d=%d" % (n, inverted) for n, inverted in enumerate(inversions)])
    code, text = simulation.run(command, work / "scan.log", args.timeout)
    seen = {int(n): int(length) for n, length in re.findall(r"^SCAN chain (\d+) length (\d+)", text, re.M)}
    verdict = re.findall(r"^SCAN (PASS|FAIL.*)$", text, re.M)
    for n, length in enumerate(lengths):
        print("chain %d: %d flops, scan_in vin_data[%d], scan_out vout_data[%d]%s" % (
            n, length, n, n, ", inverting" if inversions[n] else ""))
    for line in re.findall(r"^chain \d+: after .*$", text, re.M)[:10]:
        print("  " + line)
    if code is None or not verdict or seen != dict(enumerate(lengths)):
        print("FAIL scan shift: simulation gave exit %s and no verdict (%s)" % (code, work / "scan.log"))
        return 1
    passed = verdict[-1] == "PASS" and code == 0
    print("%s scan shift through %d chains of %d flops (%s)" % ("PASS" if passed else "FAIL", CHAINS, sum(lengths),
                                                                 verdict[-1]))
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # noqa: BLE001
        # Any input that the script cannot read is a failure of the check.
        print("FAIL scan shift: %s: %s" % (type(error).__name__, error))
        sys.exit(1)
