Release 1.3
===========

Release 1.3 is release 1.2's final routed layout with a functional ECO for the five design faults
that release 1.2 listed. The frozen design (RTL, layout scripts and signoff/castine.toml) is
unchanged, and make rebuilds its database. The RTL and test changes are patches in eco/, the
layout change is the script eco/eco.tcl on the frozen database, and signoff/castine-eco.toml is the
ECO's configuration, with the same locked limits, a [frozen] table and the ECO's own goals. The
design plan (Release 1.3 ECO) gives each fault's rule, change, gates and test.

It was built by one ``make signoff`` of a clean checkout of commit 1b0c2c4, placed beside the
locked specification files so that the lock check runs, with eight threads, in 116 minutes, with
the CI run and ``make views`` beside it. The run rebuilt release 1.2's layout (its final DEF byte
for byte, as in the release 1.2 record) and its ECO stage (+0.435 ns setup and +0.098 ns hold on
sign-off's parasitics, no cell changed), ran the functional ECO on that database, and then the
ECO's configuration whole::

      PASS  equiv        6 of 6 items passed, 77 s
      PASS  frozen       6 of 6 items passed, 476 s
      PASS  crossings    15 of 15 items passed, 581 s
      PASS  slack        84 of 84 items passed, 636 s
      PASS  bench        17 of 17 items passed, 1274 s
      PASS  drc          3 of 3 items passed, 1361 s
      PASS  lvs          23 of 23 items passed, 1391 s
      PASS  rtl          7 of 7 items passed, 1417 s
      PASS  gatesim      24 of 24 items passed, 1467 s
      PASS  ir           2 of 2 items passed, 2223 s
      PASS  mutants      2 of 2 items passed, 2500 s
              note: all: 86.7% by the design's own bench alone, which is what binds at a release
              note: control: 75.0% by the design's own bench alone, which is what binds at a release
      PASS  goals        6 of 6 items passed, 0 s
      PASS  record       19 of 19 items passed, 0 s
      SIGNOFF PASS castine: 32 passed; not applicable: levels, faults

``signoff run --release`` on the same build, in a folder of its own, ended (excerpts of both runs
are in runs/12-release-signoff.txt)::

      PASS  bench        17 of 17 items passed, 88 s
              note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
      PASS  coverage     3 of 3 items passed, 648 s
      PASS  gatesim      24 of 24 items passed, 1223 s
      PASS  drc          3 of 3 items passed, 1429 s
              note: the kit's extra rules were not run: this is a release of over 10,000 cells
      PASS  mutants      2 of 2 items passed, 1703 s
              note: survivor 20 (all): build/eco/src/rtl/hscale_merge.sv:118: 'both_ready & line_mismatch' stuck at 0, in the logic of u_core.u_hscale.u_merge.stale_luma
              note: survivor 108 (control): build/eco/src/rtl/elastic.sv:297: u_core.u_elastic.pend_cancel stuck at 0
      PASS  ir           2 of 2 items passed, 1928 s
      PASS  goals        6 of 6 items passed, 0 s
      SIGNOFF PASS castine: 32 passed; not applicable: levels, faults

(the survivors' paths are shortened to the build folder; the other seven survivors are release
1.2's, listed below). Both runs gave the same figures: setup +0.264 ns at the slow corner, hold
+0.102 ns at the fast corner in func and bist and +0.095 ns in shift and capture, 0.190 % drop on
VDD.

Faults on the frozen RTL
------------------------

Each test was run on release 1.2's RTL with the test patch applied, and on the patched RTL. The
lines below are those of the frozen RTL.

* Late field of the matching parity (extra bench, late_field_match)::

      BENCH FAIL ... case field_edges field 1 window line 0 (line 283) ...: word 644 is 200, expected 1bb   (8 lines)
      late_field: 8 of 8 picture lines of field 0 read before their rows, 6 to 6 underruns due from 57190 ns after row 0 began
      BENCH FAIL late_field_match: 2 field requests, 2 drop and 0 repeat pulses, expected 2, 0 and 0
      BENCH FAIL late_field_match: register 17 reads 2, expected 0
      BENCH FAIL late_field_match: register 15 reads 12, expected 0
      BENCH FAIL late_field_match: ELASTIC_UNDERRUN reads 14, expected 6 to 6

  On the patched RTL it prints ``late_field_match: ELASTIC_UNDERRUN 6, expected 6 to 6`` and passes.
  Its first version expected 7, counting from the field's first active line at the pins. The
  interface specification did not say where a field counts as started, and the chip counts from
  the first word of the field's first picture line in the buffer, so the specification now says so
  and the bench follows it.
* Reset assertion across the crossings (reset_ring and reset_vin offset sweeps) passes on the frozen
  RTL and netlist too: without gate delays no register takes a half-settled value. The fault is
  shown by a trace of the synthesized netlists, in which vin_rst_n reaches 149 core_clk register and
  clock-gate inputs through clear pins and ring_rst_n 7 in release 1.2, and none but synchronizer
  first stages in release 1.3. That trace was run once while the fix was planned. It is not a
  repeated check, and a gate simulation with the layout's delays was not run.
* Input loss during an input reset (reset_vin with a 2,088 ns reset)::

      BENCH FAIL ... reset_vin input reset with vin_clk running: STATUS 00000001, bit 0 expected 0
      BENCH FAIL ... reset_vin input reset with vin_clk running: STATUS 00000001, bit 10 expected 1
      BENCH FAIL ... case slope_f0 field 0 window line 3 (line 24): 720 of 1440 words differ, first at word 1: expected 100, seen 040

* Luma queue overflow (illegal_step with rows of 600, 2, 26 to 48 and 600 pixels): the simulator
  stops with seven ``hscale_merge.sv:151: luma queue overflow`` errors, and Verilator with
  ``%Error: hscale_merge.sv:151: Assertion failed ... luma queue overflow``.
* Checks before reset (``make check-random-start``)::

      FAIL random start: 3 of 5 seeds failed (2, 3, 5)

  with the root-gate rules of castine_core, hscale's checks and the elastic buffer's
  a_read_latency firing before reset had acted.

The ECO
-------

make applies the patches to a copy, synthesizes it (25,377 cells against release 1.2's 25,360, with
5,545 registers against 5,543) and runs eco/patch_netlist.py on the frozen synthesized netlist, the
new one and the frozen layout's netlist. Synthesis reshapes logic far from every change: in a trial
with a one-line reset change, a structural comparison alone gave 1,592 changed points. Compared by
function, with every clock gate folded in as an enable, and with the pairs that 2,048 simulated
patterns could not separate proved by the equivalence checker (32 proofs), the five patches give
342 changed points::

      patch_netlist.py: 342 changed points, 2 registers added, 0 removed
      patch_netlist.py: 263 cells added, 211 removed, 547 nets changed, 2 clock pins moved
      patch_netlist.py: changed registers: 340 same enable

The reset patch made synthesis infer nine more clock gates over 68 counter bits whose enables had
depended on an untimed clear. Their next states are unchanged, so the ECO leaves them as they are;
the first version of the script carried the gates over and failed on a clock net that it had also
swept. 49 of the layout's clock gates take a new enable, and none is added. The script checks the
patched netlist in memory against the new one at all 25,359 compare points before it edits the
database.

eco/eco.tcl then edits release 1.2's final database::

      ECO patch: 263 cells added, 211 removed, 2 registers added
      ECO spares: 1160 cells in 58 clusters
      ECO repair margins: setup 0.350 ns, hold 0.098 ns
      ECO repair: 250 cells added or sized
      ECO cells added: 264 by the patch, 1160 spares, 250 by repair
      ECO cells removed: 211
      ECO cells moved: 0
      ECO nets rerouted: 968

Both detailed routes ended with no violation, and the antenna check found none after the first
global route's repair of 7 nets (jumpers).

The layout picture runs/castine_eco.png is the one that eco/eco_image.tcl drew in the release run
(the ECO's cells in green, the spare cells in yellow), scaled to 720 x 960 pixels.

Timing before and after
-----------------------

The script reads timing on sign-off's parasitics of release 1.2's routed layout, with its own
extraction for the rerouted nets. 59 port nets carry no parasitics there, as in sign-off, which
keeps none on the nets between a pad and its bond pad. Before repair the new cones missed setup by
5.97 ns (329 ns TNS) and hold by 0.40 ns, since their cells come unsized from synthesis and several
reach the elastic buffer's clock-gate enables. The repair added buffers and sized new cells only.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (ns)
     - release 1.2, sign-off
     - ECO script, after repair
     - release 1.3, sign-off
   * - setup, slow corner
     - +0.435
     - +0.435
     - +0.264
   * - hold, fast corner
     - +0.098
     - +0.102
     - +0.102 (+0.095 in shift and capture)

With the frozen design's repair margin of 0.15 ns the script read +0.172 ns and sign-off +0.011 ns,
on the paths from ``u_vscale.u_filter.vs_line`` through the new line comparison to the enables of
the elastic slots' clock gates (``clockgate$_341``, ``clockgate$_342``) and ``mem_we``. The script's
extraction keeps nominal capacitance where sign-off scales it by 1.12 at the slow corner, and it
read these new cones 0.16 ns better. The functional ECO's margin is therefore 0.35 ns, and
sign-off read +0.264 ns, first on a trial build of the same scripts and then in the release run.

Frozen figures against the targets
----------------------------------

Sign-off's frozen check compared the ECO's layout with release 1.2's final DEF: ports, pins, pin
order, outline and placement unchanged, with the 211 removed cells named in
signoff/castine-eco.except.toml, which the rebuilt check found equal to the list that the ECO
script wrote.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - figure
     - target (plan)
     - release 1.3
     - note
   * - cells_added
     - at most 1,700
     - 1,619
     - the patch, 1,160 spare cells and the repair's buffers
   * - cells_removed
     - at most 250
     - 211
     - cells of the frozen layout that the patch left without loads
   * - nets_rerouted
     - at most 1,700
     - 1,533
     - the script counts 968; sign-off also counts neighbours' wires that the router redrew
   * - cells_moved
     - 0
     - 0
     -
   * - cells_resized
     - (none set)
     - 0
     - no start cell changed its size

Other figures of the whole run, against release 1.2: 25,377 cells after synthesis (25,360), 38,583
placed (37,175), 676,619 um2 of cells (660,572), 59.5 % utilization (58.8 %), 2,286 mm of wire
(2,234 mm), 23.87 mW at full load (23.85 mW), and static drop of 0.190 % on VDD and 0.121 % on VSS
(0.191 % and 0.121 %).

Mutants on the patched copy
---------------------------

The own bench alone caught 26 of the 30 mutants (86.7 %, bar 85 %) and 15 of the 20 in control logic
(75.0 %, bar 70 %), against 27 and 16 for release 1.2's RTL, and reached 97.0 % of lines and 94.7 %
of branches. The draw moved with the patched RTL, and two survivors are new:

* 20, hscale_merge's stale-luma term stuck at 0. It matters only if stale luma is still at the
  queue's head when the next line's first chroma pair arrives. A sweep of cut rows of 20 to 90
  pixels at H_OFFSET 30 and 31 and H_STEP 1.0 to 3.0, with a monitor on that condition in a
  scratch copy, never reached it: a cut left at most 4 stale results, and the drop rule had 4 cycles
  (odd offsets) or 5 (even) to remove them. With the mutation applied by hand the sweep still
  passed. This rests on simulation over that sweep, not on a proof, and at odd offsets the margin
  is nil.
* 108, the elastic buffer's pending-word cancel stuck at 0. A cancelled word is then written to a
  slot that no read matches, or to an address that the new line rewrites before the reader reaches
  it. A monitor found no cancel in any of the 25 runs of both benches. The only case that could
  show at the pins needs a field of the same parity to cut its own line 0 while that line is read,
  with a read in the same two cycles, and the specification gives no outcome for that line's
  words.

Survivors 21, 23 and 28, and 91, 97, 102 and 106 in control logic, are release 1.2's, with the
reasons in its record.

What went unchecked
-------------------

* No simulation with the layout's delays was run, so the reset fix rests on the netlist trace and
  on the structure of the synchronizers; the zero-delay sweeps pass on both releases.
* Neither the layout flow nor sign-off times paths through clear pins. The cones that the three
  core-side reset flops now clear at a clock edge were not timed, and the input read side's reset
  tree (up to 12 buffers in series) was not rebuilt.
* The patch script's own comparison of the patched layout netlist with the new netlist is a
  simulation and proof of its own; sign-off's equivalence check is the one that signs off.
* ``make views`` ran on the release run's build folder once the ECO's layout was written, and
  ended without error; the views themselves were not read back or checked by any tool.

Own checks on the ECO's layout
------------------------------

The same ``make signoff`` then ran every own check from the patched copy on the ECO's final layout
and netlist, the power report and the extra bench, and all passed::

      PASS clock-gate share 96.8 % of 5603 flops (limit 90 %) in build/eco/layout/6_final.v
      PASS workload power ratios: idle 11.2 %, sd 36.6 % of full-load standard-cell power 14.466 mW, macros and pads excluded
      PASS SRAM enables: 11 macros in 3 workloads, 0 with an enable or clock edge off an access
      PASS reset X: control outputs after reset on rtl, castine_chip, 6_final
      PASS scan shift through 10 chains of 5524 flops (PASS)
      PASS output latency 3.00 core cycles from the word count to the pads over 4 timing references (3.00, 3.00, 3.00, 3.00, limit 6)
      PASS clock tree at the slow corner: built on core_clk, vin_clk, ring_clk, not built on none
      PASS bist: March C- passed on all 11 SRAMs, and each planted fault failed its SRAM alone
      PASS scan capture: in each of 17 patterns the 5524 flops of 10 chains captured the value on their D pin, or held with their clock gated; 468 of 468 clock gates opened in some pattern
      PASS random start: 0 of 5 seeds failed (none), bench run +test=sd
      full load x 1.25       -       -       -  18.083   0.594       -       -  18.676      0.239      0.152
      PASS workload report: power and IR drop of 4 cases
      13 passed, 0 failed, 3 listed misses

The 58 spare flops are the difference between 5,603 flops and the 5,545 registers of synthesis; they
are in no chain and behind no clock gate. The power report's line at 1.25 times full load gives
0.239 % drop on VDD and 0.152 % on VSS (2.870 and 1.820 mV at 1.20 V). The extra bench's three
listed misses are stream_stop_next_row, first_row_2 and first_row_12 (README, Open).

The first release run
---------------------

The first ``make signoff`` for this release, of a clean checkout of commit f14153b, gave the same
layout (DEF identical) and both sign-off runs ended SIGNOFF PASS with the same figures, but the own
power report failed::

      FAIL workload report: .../handoff/workload/annotation.rpt: 870 pins without activity, first spare_a21oi_1/Y

The report let through only the antenna diodes and bond pads; the 870 unloaded outputs of the spare
cells were new. Commit 1b0c2c4 lets the spare cells' output pins through as well (an input pin of a
spare cell, or any other pin, still fails it, as two made-up reports showed), and the release was
built again from a clean checkout of that commit, above. Nothing else changed between the two
commits.

The kit's extra DRC rules
-------------------------

``signoff run signoff/castine-eco-extra.toml --only drc`` on the f14153b build's ECO layout (its DEF
identical to the release run's, its GDS equal by strmcmp) ran 863 KLayout rules and density in
4,918 s (82 minutes) and passed with 0 markers, beside 1,050 markers inside black boxes where a bond
pad meets its I/O cell, which the deck does not count.
