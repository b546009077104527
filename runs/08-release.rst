Release 1.0
===========

Release 1.0 was built by one ``make signoff`` of a clean checkout with eight threads: synthesis,
the flow to a sealed and filled GDS, sign-off's extraction, the ECO stage against it, the whole
sign-off run and the own checks. The first such run (commit 12d4212, 51 minutes) passed 26 checks
and failed three:

* power and ir: sign-off's power workload then took the ring at 10 MHz only from the end of setup
  (``+ring_window_nominal``), and sign-off reads the ring's period over the whole run::

      fail period/ring_clk: the workload test=workload +ring_window_nominal runs ring_clk at
      14.816 ns, and the mode func signs it off at 100 ns

  The workload now keeps the ring at 10 MHz from the start (commit 3bae98d), whose window is the
  same steady state of paced HD input.
* record: runs/signoff.csv still held r5's figures (setup -0.205 ns, the old bench window). A
  whole run with ``--record`` on the same layout renewed it.

Release 1.0 is commit cc9fe88, which differs from 12d4212 in that fix, the recorded figures, the
own checks reading the layout handed on, and documents. One ``make signoff`` of a clean checkout
of cc9fe88 with eight threads took 60 minutes and ended::

      PASS  record       19 of 19 items passed, 0 s
      SIGNOFF PASS castine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check had nothing to compare in that checkout, which stands alone. Its layout is the one
that the first run and the recording run judged: the flow's final DEF of both clean builds is the
same file, byte for byte. ``make checks`` then failed only on the SD power ratio.

The ECO stage ran on sign-off's slow and fast parasitics and changed no cell: setup held its
0.15 ns margin (+0.531 ns in the stage's own timing) and hold +0.102 ns. Its timing after the
unchanged database reads -1.085 ns, on the flow's own extraction of the fs_drop and fs_repeat
ports, which carries the bond-pad metal; sign-off meets those ports.

Worst slack per mode and corner (sign-off, ns):

=======  ==========  ==========  ==========  ==========  ==========  ==========
mode     setup slow  setup typ   setup fast  hold slow   hold typ    hold fast
=======  ==========  ==========  ==========  ==========  ==========  ==========
func     +0.533      +1.091      +1.139      +0.192      +0.144      +0.103
bist     +0.533      +1.091      +1.139      +0.192      +0.144      +0.103
shift    +17.77      +18.58      +19.01      +0.192      +0.144      +0.052
capture  +17.77      +18.58      +19.01      +0.192      +0.144      +0.052
=======  ==========  ==========  ==========  ==========  ==========  ==========

* setup, slow: ``g_line[1].u_line.expect_ready`` to ``bist_fail``, the BIST compare.
* hold, fast, func and bist: ``u_hscale.write_data[24]`` to ``u_coef_y.rdata[23]/SCD``, a scan
  input beside the SRAM's capture register.
* hold, fast, shift and capture: ``u_refpath.u_slicer.adc_sample[1]`` (clk27, through the test
  clock mux) to ``u_vscale.u_filter.vs_sof/SCD``, a scan hop out of the clk27 flops.

The own checks on the final netlist:

==========================  ===================================================================
check                       result
==========================  ===================================================================
clock gating                94.8 % of 5,526 flops behind a gate
power ratios                idle 14.9 % (2.422 mW), SD 47.3 % (7.704 mW) of 16.290 mW: SD fails
SRAM enables                11 macros in 3 workloads, no enable or clock edge off an access
reset X                     no control output unknown after reset (RTL and both netlists)
scan shift                  10 chains of 5,505 flops (608 x 8, 541, 100)
scan capture                5,505 of 5,505 flops captured their D value or held behind a gate
output latency              3 core cycles (limit 6)
clock trees                 built on core_clk, vin_clk and ring_clk
BIST                        March C- passes on all 11 SRAMs; a bit held in line2 or coef_v fails
                            that SRAM alone (BIST_RESULT 00000020 and 00000004)
==========================  ===================================================================

Power and static IR drop of the three workloads (``make power-report``, typical corner, mW; the
SRAM and grid figures rest on the SRAMs' own Liberty power and are estimates):

=================  ======  ======  ======  =====  ======  ==========  ==========
workload           seq     comb    cells   SRAM   pads    IR VDD      IR VSS
=================  ======  ======  ======  =====  ======  ==========  ==========
full load          7.354   8.936   16.290  0.475  11.069  0.148 %     0.122 %
full load x 1.25   --      --      20.363  0.594  --      0.184 %     0.152 %
SD                 3.690   4.014   7.704   0.173  11.376  0.094 %     0.071 %
idle               0.865   1.557   2.422   0.002  8.382   0.064 %     0.050 %
=================  ======  ======  ======  =====  ======  ==========  ==========

The worst drop at full load lies at (612.5, 2052.5) um on VDD and (875.0, 1701.0) um on VSS,
1,216 and 1,133 um from the core's northeast corner, where the keep-out sits and no supply pad
lands; the IR map is runs/castine_ir_vdd.png. The limit is 2 % at 1.25 times full load.

Mutants that survive (26 of 30 caught, 15 of 20 in control logic), and why the ports do not show
them under the specification:

* elastic.sv:215, the repeat rule: seen only at the field request after an unanswered one, about
  17 ms more of simulation than the bench's field runs take.
* hscale_merge.sv:118, the stale-luma drop: no run gives luma and chroma of different lines.
* sram_64x64.sv:54, the SRAM clock gate held open: the wrapper's assertion fails on it in the
  project's simulator, but sign-off's bench run does not count an RTL assertion, and the ports
  show nothing.
* rst_sync.sv:13 in the ring node's core-side link reset: the link leaves reset one core cycle
  earlier, inside the specification's 3 ring_clk cycles in which a frame may be done or refused.
* Control survivors: mbist.sv:154 (BIST ends two core cycles early, with no BIST duration to the
  cycle in the specification), vout_timing.sv:176 (when a raster write takes effect within a
  line, which the specification leaves free), elastic.sv:308 (a pending write held valid),
  vscale.sv:204 (field_abandon), and sram_256x64.sv:64 (A_BIST_MEN held high, which repeats each
  March access on the same address with the same data).

The kit's extra DRC rules, which the release bar leaves out above 10,000 cells, ran once on the
release layout with signoff/castine-extra.toml (``--only drc``, 83 minutes)::

      PASS  drc          3 of 3 items passed, 4971 s

with the 1,050 markers where a bond pad meets its I/O cell (Pad.fR) noted inside the kit's black
boxes and not counted, as in every run. The release bar (``signoff run --release``) on the same build of
cc9fe88 ended::

      SIGNOFF PASS castine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its check lines stand in runs/08-release-signoff.txt. ``make views`` then built the GDS, LEF, Liberty at three corners, netlist, SPEF at each corner and
the SDC of the four modes from the layout handed on.

Sign-off's rtl check, which compares the synthesized netlist with the RTL, passed with two notes::

      PASS  rtl          7 of 7 items passed, 576 s
              note: compared only with scan_en = 0, test_mode = 0
              note: not a full proof: 328 of 19699 compare points rest on 20000 random cycles (u_core.u_hscale.u_filter_chroma.product[0][10], u_core.u_hscale.u_filter_chroma.product[0][11], u_core.u_hscale.u_filter_chroma.product[0][12] and 325 more)

The check's list of the 328 holds the next states of the product registers of all three filters,
not of the chroma filter alone: 96 bits each in the luma and chroma filters of the horizontal
scaler, and 68 each in the Y and C products of the vertical filter. It proved the other 5,211
registers, the 18 outputs, every register's clock and reset and the 3,090 SRAM inputs, and found
no difference in 64 random runs of 20,000 cycles. The equiv check proved the final netlist equal
to the synthesized one at every point, so the gap lies between the RTL and synthesis alone.

``make signoff`` does not run the project's equivalence proof. It ran in CI on commit f32a9bb,
whose synthesized netlist and placement DEF are those of this build, byte for byte, and passed
for the synthesized and the placed netlist. It matches registers freely and compares the 18
outputs and the 3,090 SRAM input pins, so it covers the 328 products only through what reaches
those pins.

Not met or not run: the SD power ratio; sign-off's 40 s guide for the bench, which takes about
50 s; dynamic IR drop and the IOVDD and IOVSS rails, which nothing analyses; a proof of the 328
product registers between the synthesized netlist and the RTL, which rest on random simulation.
