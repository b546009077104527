Release 1.1
===========

Release 1.1 was built by one ``make signoff`` of a clean checkout of commit b7b8cd2, placed beside
the locked specification files so that the lock check runs, with eight threads: synthesis, the
flow to a sealed and filled GDS, sign-off's extraction, the ECO stage against it, the whole
sign-off run and the own checks. It took 58 minutes and ended::

      PASS  lock         3 of 3 items passed, 0 s
      PASS  mutants      2 of 2 items passed, 1981 s
      PASS  record       19 of 19 items passed, 0 s
      SIGNOFF PASS castine: 30 passed; not applicable: frozen, rebuilt, levels, faults

and the own checks then passed but for scan capture::

      FAIL scan capture: no flop of chain 7 changed at the capture edge

The ECO stage read sign-off's parasitics for its own timing and changed no cell. Its timing
before and after, +0.435 ns setup and +0.098 ns hold, equals sign-off's, now that it times the
ports as sign-off does (release 1.0's stage read -1.085 ns on fs_drop and fs_repeat from the
flow's own extraction of the bond-pad metal).

``signoff run --release`` on the same build ended (excerpts of both runs are in
runs/10-release-signoff.txt)::

      PASS  coverage     3 of 3 items passed, 223 s
      FAIL  mutants      1 of 2 items passed, 1628 s
              fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
      SIGNOFF FAIL castine (not signed off): 29 passed; failed: mutants; not applicable: frozen,
      rebuilt, levels, faults

At the release bar only the design's own testbench counts for coverage and mutants. The locked
testbench, which this release may not change, catches 24 of the 30 mutants drawn from the 1.1 RTL.
The whole run, with the extra bench, catches 26 of 30 and 15 of 20. The survivors of the release
bar are release 1.0's four (the repeat rule's ``!field_started``, the horizontal merge's stale-luma
guard, coef_c's clock-gate enable and the ring link's core-side reset synchronizer) and two that
the 1.1 RTL drew anew: the slicer divider's remainder bit 0 inverted, which the extra bench's
ref_edges run catches, and scan_en stuck at 0 at its pad, which shows only through the clock gates'
test pins that sign-off's [[inserted]] table holds at 0.

Worst slack per mode and corner (sign-off, ns):

=======  ==========  ==========  ==========  ==========  ==========  ==========
mode     setup slow  setup typ   setup fast  hold slow   hold typ    hold fast
=======  ==========  ==========  ==========  ==========  ==========  ==========
func     +0.435      +1.098      +1.140      +0.174      +0.128      +0.098
bist     +0.435      +1.098      +1.140      +0.174      +0.128      +0.098
shift    +17.69      +18.50      +18.92      +0.301      +0.178      +0.104
capture  +17.69      +18.50      +18.92      +0.301      +0.178      +0.104
=======  ==========  ==========  ==========  ==========  ==========  ==========

The own checks on the final netlist:

==========================  ===================================================================
check                       result
==========================  ===================================================================
clock gating                97.8 % of 5,543 flops behind a gate
power ratios                idle 11.2 % (1.616 mW), SD 36.5 % (5.266 mW) of 14.443 mW
SRAM enables                11 macros in 3 workloads, no enable or clock edge off an access
reset                       no control output unknown after reset on the RTL and both netlists
scan shift                  10 chains of 5,522 flops shift through
output latency              3.00 core cycles over 4 timing references (limit 6)
clock trees                 built on core_clk, vin_clk and ring_clk at the slow corner
BIST                        March C- passes on all 11 SRAMs; each planted fault fails its SRAM alone
scan capture                fails: chain 7 (603 flops below the scaler's root gate) gets no
                            capture edge; every flop of the ten chains captured what the netlist
                            gives, and the other nine chains changed
==========================  ===================================================================

Power by part, release 1.0 against release 1.1 (typical corner, mW, from ``make power-breakdown``
on each release's final netlist; a subtree counts its buffers, gates and flops, the FIFO's entries
count on vin_clk in both):

==============================================  =========  =========  =========  =========  =========  =========
part                                            1.0 full   1.0 SD     1.0 idle   1.1 full   1.1 SD     1.1 idle
==============================================  =========  =========  =========  =========  =========  =========
core_clk trunk                                  1.15       1.15       1.15       0.76       0.76       0.76
input root gate's subtree                       1.27       1.12       0.00       1.18       0.20       0.00
scaler root gate's subtree                      6.83       1.47       0.00       7.10       1.52       0.00
elastic root gate's subtree                     1.14       0.45       0.00       0.41       0.48       0.00
register file and BIST subtrees                 0.01       0.01       0.00       0.01       0.01       0.00
phase and loop gates' subtrees                  --         --         --         0.30       0.30       0.26
vin_clk tree and every flop on it               1.73       1.14       0.00       1.66       0.66       0.00
other flops, gates, trees and logic             4.16       2.36       1.27       3.03       1.33       0.59
total                                           16.29      7.70       2.42       14.44      5.27       1.62
ratio to full load                                         47.3 %     14.9 %                36.5 %     11.2 %
==============================================  =========  =========  =========  =========  =========  =========

Not run or not met:

* The kit's extra DRC rules (``signoff/castine-extra.toml``) were not run on this layout; release
  1.0's layout passed them.
* Scan capture: the check's pattern loads the scaler root gate's enable register with 0, and
  chain 7 holds only flops below that gate (the horizontal filters and windows), so it gets no
  capture edge. Release 1.0's stitching by location mixed those flops with others. The row
  scan_capture_chain7 stands in signoff/pending.
* The late field of the matching parity (extra bench, late_field_match) fails as listed.
* Review case P-3 (a reset crossing asserted asynchronously into core_clk logic) is open.
