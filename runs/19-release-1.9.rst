Release 1.9
===========

Release 1.9 is release 1.8's final layout with the paths from core_rst_n and vin_rst_n to fs_drop
and fs_repeat drawn again by the ECO stage flow/fs_reset_eco.tcl. Its figures come from one
``make signoff THREADS=8`` of commit c43774c, cloned into an empty folder beside the project with
an empty build folder: release 1.7's copy, synthesis, layout and ECO stage, release 1.8's ring ECO
stage, sign-off's extraction of release 1.8's layout and release 1.9's ECO stage, the release
configuration's whole run at the release bar (``--release``), the own checks, the equivalence proof
of the final netlist, the TopMetal2 wide-line check, the frame-store pin reset check and the views
with their read-back. Excerpts of its log are in runs/19-release-signoff.txt. A CI run of the same
commit ran beside it. The other runs below were made on the working build, and each says so.

The fault
---------

The interface specification (Requests; Resets) gives 9 ns from a fall of core_rst_n or vin_rst_n
to fs_drop and fs_repeat low, and the requirements time every figure at the pins at the slow corner
with the constraints' derates. The path runs from the reset pad through the gate of both resets
(_36195_, u_core.u_elastic.u_request.both_rst_n), the clear pin and output of the frame-store
port's reset synchronizer and the clear pins of the two pad flops to the output pads. No stage
timed it, since the crossed-reset hook keeps the clear-to-output arcs of three other cones alone.

The own check ``make check-fs-reset`` on the layouts of releases 1.7 and 1.8 (working build, each
with sign-off's extraction of its own layout; the figures are the same on both):

.. list-table::
   :header-rows: 1

   * - reset pin
     - pin
     - arrival (ns)
     - cells on the path
     - result
   * - core_rst_n
     - fs_drop
     - 10.345
     - 36
     - missed
   * - core_rst_n
     - fs_repeat
     - 10.340
     - 36
     - missed
   * - vin_rst_n
     - fs_drop
     - 9.915
     - 33
     - missed
   * - vin_rst_n
     - fs_repeat
     - 9.910
     - 33
     - missed

Where the time went, from core_rst_n to fs_drop on release 1.8: 1.079 ns to the input pad's
output, 1.825 ns through the 11 buffers of core_rst_n's shared tree to the gate, 0.324 ns in the
gate (sg13g2_and2_1 at five loads), 0.606 ns from the synchronizer's clear pin to its output,
0.352 ns in the buffer that also feeds the port's other flops, 2.358 ns through the 17 buffers
(eleven sg13g2_buf_1) that cover the 1.7 mm from the synchronizer at (1,460, 1,113) um to the pad
flops at (414, 508) um, 0.237 ns from the pad flop's clear pin to its
output, 0.141 ns in two inverters and 3.424 ns in the output pad at the board's 5 pF. At the fast
corner the pad flops' removal check kept +1.220 ns with those 17 buffers, and the clocks of the
synchronizer and the pad flops arrive within 0.04 ns of each other, so none of them served hold.

The ECO stage
-------------

flow/fs_reset_eco.tcl reads release 1.8's final database with sign-off's extraction of release
1.8's layout and the hook flow/fs_reset_paths.tcl, which keeps the clear-to-output arcs of the
synchronizer's output flop and the two pad flops and bounds the four paths at 9 ns at the pad pins
on each pin's net. The stage's log in the ``make signoff`` run::

      frame-store pin resets: clear arcs of 3 flops timed, bound 9.0 ns on 4 pad pins
      ECO buffers taken out of the pad flops' clear net: 17
      ECO gate of both resets: _36195_ sg13g2_stdcell_slow_1p08V_125C/sg13g2_and2_1
      ECO chain fs_reset_clear: 3 x sg13g2_buf_16 from ...u_rst_sync.sync_q$_DFF_PN0_/Q (1459.9 1113.2) to 2 loads at (414.2 508.4), 1650 um
      ECO chain fs_reset_core_rst_n: 3 x sg13g2_buf_16 from u_pad_core_rst_n/p2c (953.0 2650.0) to 1 loads at (1440.2 1275.8), 1861 um
      ECO chain fs_reset_vin_rst_n: 4 x sg13g2_buf_16 from u_pad_vin_rst_n/p2c (701.0 2650.0) to 1 loads at (1440.2 1275.8), 2113 um
      ECO cells changed or added: 11
      ECO nets rerouted: 17

The router ended with no violation and no antenna fault. With the hook, the stage's timer read the
worst setup slack of every path at -1.637 ns before the stage (a reset pin through a pad flop's
clear arc to its own data pin, under the reset pins' crossing bound) and +0.617 ns after it, and
hold +0.054 ns before and after, on sign-off's parasitics of release 1.8 with the rerouted nets
extracted by the flow (all corners in one session).

How the chains were chosen (working build, on release 1.8's DEF in OpenROAD with placement
estimates, which read about 0.25 ns slower than sign-off's extraction on this path):

.. list-table::
   :header-rows: 1

   * - trial
     - worst of the four paths
   * - the 17 buffers taken out alone
     - 9.250 ns (global-route estimates, in the stage's timer)
   * - one chain, synchronizer to pad flops, sg13g2_buf_8 every 500 um
     - 8.906 ns
   * - all three chains, sg13g2_buf_8 every 500 um, gate sg13g2_and2_2
     - 7.877 ns
   * - all three chains, sg13g2_buf_8 every 400 um
     - 8.032 ns
   * - all three chains, sg13g2_buf_16 every 650 um (the stage)
     - 7.613 ns

A first version of the stage (working build) left the buffering to the flow's repair after taking
the chain out. The repair changed cells across the design (58 buffers for slew and capacitance,
251 buffers and 166 resized cells for setup, 16 hold buffers), still missed the bound by 0.533 ns
in its own estimates, and the stage stopped because seven cells that it had not changed had moved.
The stage therefore draws the chains itself.

A trial layout of the same copy with ``FS_RESET_TIMING=1`` from placement on (working build, 8
minutes at 4 threads, not released) closed the bound by itself: 7.90 ns at the worst in the check's
session on the flow's own extraction. The check itself fails on that input, since it takes
sign-off's extraction alone and the flow's annotation report reads otherwise.

The layout
----------

Release 1.7's and release 1.8's final DEFs in the ``make signoff`` run have the same md5 as their
releases' (a5b46cf2... and a5c0033f...), and release 1.9's the same as the working build's
(24b630f9...). Release 1.7's ECO stage, run again on the working build with the ECO steps now
shared in flow/eco_common.tcl, gave the same DEF, and release 1.9's stage run twice gave the same.
The layout picture is runs/castine_r19.png, and runs/castine_r19_resets.png shows the three chains
alone over the cells. The IR map in runs/ is still release 1.7's.

Sign-off
--------

The whole run at the release bar ended::

      PASS  lvs          23 of 23 items passed, 1446 s
      PASS  drc          3 of 3 items passed, 1554 s
      PASS  ir           2 of 2 items passed, 1800 s
      PASS  mutants      2 of 2 items passed, 2046 s
      PASS  record       19 of 19 items passed, 0 s
      SIGNOFF PASS castine: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.8
     - release 1.9
   * - setup, slow corner, func and bist
     - +0.836 ns
     - +0.836 ns
   * - hold, fast corner, func and bist; shift and capture
     - +0.055 ns; +0.079 ns
     - +0.058 ns; +0.079 ns
   * - cells after synthesis, placed
     - 25,653 and 37,247
     - 25,653 and 37,240
   * - standard-cell area, utilization
     - 662,002 um2, 58.9 %
     - 662,278 um2, 58.9 %
   * - DRC, LVS
     - 0 (3 of 3 items), 23 of 23
     - 0 (3 of 3 items), 23 of 23
   * - static IR drop at full load (sign-off)
     - 0.142 % on VDD, 0.118 % on VSS
     - 0.142 % on VDD (1.70 mV), 0.118 % on VSS (1.42 mV)
   * - power at the typical corner (sign-off, cells, SRAMs and pads)
     - 23.727 mW
     - 23.733 mW
   * - lines and branches by the own bench
     - 97.4 % and 95.2 %
     - 97.4 % and 95.2 %
   * - mutants by the own bench, all and control
     - 86.7 % (26 of 30), 75.0 % (15 of 20)
     - 86.7 % (26 of 30), 75.0 % (15 of 20)
   * - bench simulation time
     - 59 s
     - 81 s, beside a CI run

The survivors are those of releases 1.7 and 1.8: 19, 21, 23 and 28, and in control logic 91, 101,
103, 105 and 107. runs/signoff.csv was renewed before the run with ``--record --only`` from the
working build (size, placement, parasitics, slack, routing, exceptions, power, electrical, grid,
ir, drc, lvs and antenna), and the record check passed against it. The bench figures in it are
release 1.7's, the same RTL's.

Own checks
----------

The own checks that follow the whole run in the same ``make signoff`` failed on one check, listed
in signoff/pending:

* scan capture: the check stops at an enable cone that reaches u_core.u_vin_port.u_rst_core.sync_q,
  a flop outside the chains, as on releases 1.5 to 1.8.

All else passed:

* the reset paths to the frame-store pins (``make check-fs-reset``): 7.218 and 7.212 ns from
  core_rst_n to fs_drop and fs_repeat, and 7.425 and 7.419 ns from vin_rst_n, against 9 ns;
* the reset sweeps with the layout's delays, reset_vin and reset_ring at both corners; the fs pins
  fell 6.301 ns after the input reset at the slow corner (release 1.8: 8.675 ns) and 2.511 ns at
  the fast corner (release 1.8: 3.279 ns);
* the equivalence proof of the final netlist against the copy's RTL, in functional mode with
  scan_en and test_mode held low: equivalent, in 32 s;
* crossed-reset timing in 8 sessions: setup +1.024 ns at the slow corner in func and bist, hold
  +0.118 ns at the fast corner;
* clock gating: 97.8 % of 5,561 flops behind a gate;
* power at the typical corner: idle 1.758 mW (12.3 %) and SD 5.346 mW (37.3 %) of the full load's
  14.325 mW of standard-cell power; static IR drop at 1.25 times full load 0.178 % on VDD and
  0.148 % on VSS (own report, fed at the ten core supply bond pads);
* SRAM enables, reset X on three netlists, random start (0 of 5 seeds failed), scan shift through
  10 chains of 5,538 flops, output latency 3.00 core cycles, the clock tree, BIST;
* the extra bench: 41 of 41 runs, no listed miss;
* the TopMetal2 wide-line check: no marker; the views' read-back in 16 sessions.

``make signoff`` took 6,157 s and ended with make's error, for scan capture. ``.ci/run`` with an
empty HOME, in a clean checkout of the same commit, passed in 5,157 s beside it; its mutants step
took 4,743 s.
