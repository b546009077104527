#!/usr/bin/env python3
"""The functional patch of the metal-only ECO: release 1.3's patch script, with the new netlist's inverter pairs read as the net they repeat."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir))
import patch_netlist  # noqa: E402

resolve = patch_netlist.Patch.resolve


def through_inverter_pair(patch, net):
    """The net that two inverters in series repeat as net, or None where net is not driven so."""
    literal = patch.new.literal(net)
    inner = net
    for expected in (literal ^ 1, literal):
        driver = patch.new.drivers.get(inner)
        if driver is None or driver[0] == "assign":
            return None
        cell = patch.new.cell(driver[0])
        if cell.kind != "comb" or len(cell.inputs) != 1:
            return None
        inner = patch.new.instances[driver[0]][1][cell.inputs[0]]
        if patch.new.literal(inner) != expected:
            return None
    return inner


# Release 1.3's script enters a literal before it builds the cone behind it. Where synthesis drives a net through
# two inverters from a net of the same function, the cone then closes on itself and the patched netlist has a
# loop, so such a net is taken as the net that the inverters repeat.
def resolve_metal(self, net):
    literal = self.new.literal(net)
    if literal not in self.memo:
        source = through_inverter_pair(self, net)
        if source is not None:
            self.memo[literal] = resolve_metal(self, source)
            return self.memo[literal]
    return resolve(self, net)


patch_netlist.Patch.resolve = resolve_metal

if __name__ == "__main__":
    sys.exit(patch_netlist.main())
