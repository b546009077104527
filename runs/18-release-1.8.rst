Release 1.8
===========

Release 1.8 is release 1.7's final layout with the VDD and VSS core rings drawn again 5 um apart by
the ECO stage flow/ring_eco.tcl. Its figures come from one ``make signoff THREADS=8`` of commit
999ec29, cloned into an empty folder beside the project with an empty build folder: release
1.7's copy, synthesis, layout and ECO stage, the ring ECO stage, the release configuration's whole
run at the release bar (``--release``), the own checks, the TopMetal2 wide-line check and the
views with their read-back. Excerpts of its log are in runs/18-release-signoff.txt. A CI run of
the same commit ran beside it. The other runs below were made on the working build, and each says
so.

The rule
--------

TM2.bR, one of the kit's recommended rules (section 5.25 of its rule table): where at least one of
two TopMetal2 lines is wider than 5.0 um and they run side by side for more than 50.0 um, they lie
at least 5.0 um apart. The core rings are 10 um wide and lay 3 um apart, and along the south and
north sides of the core they run side by side for 1,446.8 um on TopMetal2.

What was run on release 1.7's layout (working build, rebuilt with the same final DEF as release
1.7's, md5 a5b46cf2):

.. list-table::
   :header-rows: 1

   * - check
     - input
     - TM2.bR markers
   * - sign-off's DRC (release 1.7's whole run)
     - release 1.7's sealed, filled GDS
     - none; the rule is not among its items
   * - the kit's deck alone, TopMetal2 table, recommended rules on, flat (336 s)
     - the flow's GDS before seal ring and fill
     - 0
   * - the kit's deck alone, as above, flat and deep
     - a crop of TopMetal2 around (1,080, 482) um, holding the two rings over 360 um
     - 0 and 0
   * - the deck's own TM2.bR lines in KLayout: ``sep`` of TopMetal2 with its wide part
     - the crop
     - 0 with default shielding, 2 with ``transparent``; ``space`` with the same projection limit: 1
   * - own check ``scripts/check_wide_spacing.py``
     - release 1.7's final GDS
     - 2, exit 1

The own check on release 1.7's final GDS::

      WIDE_SPACING TopMetal2 polygons 250, wide parts 194
      WIDE_SPACING TM2.bR at (1079.76, 2394.12): 3.00 um apart over 1446.80 um
      WIDE_SPACING TM2.bR at (1079.76, 482.46): 3.00 um apart over 1446.80 um
      WIDE_SPACING TM2.bR FAIL: 2 markers in 6_final.gds

A trial layout
--------------

Commit 55275a9 first made release 1.8 a new layout of release 1.7's copy with
``CORE_RING_SPACING=5.0`` (working build). Its floorplan differed from release 1.7's in the rings
alone, yet global placement placed the cells differently: 32,835 instances after detailed
placement, against 32,828. Sign-off's size, placement, parasitics, electrical, grid, slack,
exceptions, routing, drc, lvs, power and ir checks passed on it (setup +0.667 ns, hold +0.081 ns
in func and bist and +0.096 ns in shift and capture, DRC 0, LVS 23 of 23, IR drop 0.141 %), and
the own check found no TM2.bR marker. Its own checks passed but for scan capture, as on release
1.7, and the reset sweep reset_vin with the layout's delays, which failed at both corners:

.. list-table::
   :header-rows: 1

   * - corner
     - bench
     - timing checks the sweep does not expect
   * - slow
     - ``fs pins not low within 9.0 ns of an input reset during a field request``
     - setup on u_core.u_vin_port.u_fifo.u_sync_rd_gray.q[2], short by 74 ps, at two resets
   * - fast
     - passed
     - setup on u_core.u_elastic.u_request.u_fs_port.ack_toggle, short by 15 ps, at two resets

The path from vin_rst_n through the frame-store port's reset synchronizer (its clear pin and
output) and 18 buffers to the clear pins of fs_drop and fs_repeat and on to their pads, in the timer
at the slow corner on sign-off's parasitics with the clear arcs enabled:

.. list-table::
   :header-rows: 1

   * - layout
     - without derates
     - with the constraints' derates
     - reset sweep at the slow corner
   * - release 1.7
     - 9.443 ns (fs_drop)
     - 9.915 ns
     - passes; pins low 8.675 ns after the reset (working build, 227 s)
   * - trial
     - 9.819 ns (fs_repeat)
     - 10.310 ns
     - fails

Neither the flow nor sign-off times this path, so a new layout meets the interface
specification's 9 ns or not by chance. Release 1.8 therefore keeps release 1.7's cells and wires
and changes the grid alone. The trial's files are not part of the release.

The ring ECO stage
------------------

flow/ring_eco.tcl reads release 1.7's final database, removes its grid and draws it again from
flow/pdn.tcl with the rings 5 um apart. On a copy of that database the drawn grid was the trial
floorplan's, shape for shape (its SPECIALNETS differed only in the USE of three clock port nets).
Three runs of the stage:

.. list-table::
   :header-rows: 1

   * - run (working build)
     - supply ports
     - result
   * - 1
     - the new grid's own pins alone; removing the grid had removed the pins on the supply pads'
       bond pads
     - routed clean, but sign-off's IR check then fed VDD over 69 pin shapes on the grid instead of
       5 at the pads and read 0.0655 %, so the stage was changed
   * - 2
     - every pin put back as it was, the grid's among them
     - the router's checker found 17 violations, 14 of them between supply shapes alone, at the old
       rings' pins; the stage stopped with an error, as it is written to
   * - 3 (release 1.8)
     - the new grid's pins, and the pin shapes outside the core rings put back (5 on VDD, 5 on VSS)
     - 3 violations of the new grid, on the signal nets _00760_ (Metal5, beside the west outer
       ring) and net8051 (Metal4, beside the east outer ring); both routed again, no violation left,
       no cell changed

The stage's log in the ``make signoff`` run::

      ECO core ring space 5.0 um
      ECO supply port VDD: pin shapes on the new grid 89, put back outside the core rings 5
      ECO supply port VSS: pin shapes on the new grid 88, put back outside the core rings 5
      ECO violations of the new grid: 3
      ECO nets rerouted: 2
        _00760_
        net8051
      ECO violations after routing: 0
      ECO cells changed or added: 0

Its timing on sign-off's parasitics of release 1.7's layout, with the two rerouted nets
extracted by the flow, was worst setup +0.617 ns and hold +0.054 ns before and after (the flow's
timer, all corners in one session).

The layout
----------

Release 1.7's final DEF in the ``make signoff`` run has the same md5 as release 1.7's and the
working build's (a5b46cf2...), and release 1.8's has the same md5 as the working build's
(a5c0033f...). The own check on release 1.8's final GDS, in the same run::

      WIDE_SPACING TopMetal2 polygons 250, wide parts 194
      WIDE_SPACING TM2.bR pass: 0 markers in 6_final.gds

The layout picture is runs/castine_r18.png. The IR map in runs/ is still release 1.7's.

Sign-off
--------

The whole run at the release bar ended::

      PASS  drc          3 of 3 items passed, 1022 s
      PASS  lvs          23 of 23 items passed, 1231 s
      PASS  mutants      2 of 2 items passed, 1478 s
      PASS  ir           2 of 2 items passed, 1558 s
              note: static, with ideal supplies: VDD over its 5 pin shapes on TopMetal2, at pads; VSS over its 5 pin shapes on TopMetal2, at pads
      PASS  record       19 of 19 items passed, 0 s
      SIGNOFF PASS castine: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7
     - release 1.8
   * - setup, slow corner, func and bist
     - +0.836 ns
     - +0.836 ns
   * - hold, fast corner, func and bist; shift and capture
     - +0.055 ns; +0.079 ns
     - +0.055 ns; +0.079 ns
   * - cells after synthesis, placed
     - 25,653 and 37,247
     - 25,653 and 37,247
   * - standard-cell area, utilization
     - 662,002 um2, 58.9 %
     - 662,002 um2, 58.9 %
   * - DRC, LVS
     - 0 (3 of 3 items), 23 of 23
     - 0 (3 of 3 items), 23 of 23
   * - static IR drop at full load (sign-off)
     - 0.141 % on VDD, 0.118 % on VSS
     - 0.142 % on VDD (1.70 mV), 0.118 % on VSS (1.41 mV)
   * - lines and branches by the own bench
     - 97.4 % and 95.2 %
     - 97.4 % and 95.2 %
   * - mutants by the own bench, all and control
     - 86.7 % (26 of 30), 75.0 % (15 of 20)
     - 86.7 % (26 of 30), 75.0 % (15 of 20)
   * - bench simulation time
     - 82 s
     - 59 s

The survivors are those of release 1.7: 19, 21, 23 and 28, and in control logic 91, 101, 103, 105
and 107. runs/signoff.csv was renewed before the run with ``--record --only`` from the working
build (size, placement, parasitics, slack, routing, exceptions, power, electrical, grid, ir, drc,
lvs and antenna), and the record check passed against it. The bench figures in it are release
1.7's, the same RTL's.

Own checks
----------

``make r18-checks`` in the same ``make signoff`` failed on one check, listed in signoff/pending:

* scan capture: the check stops at an enable cone that reaches u_core.u_vin_port.u_rst_core.sync_q,
  a flop outside the chains, as on releases 1.5 to 1.7.

All else passed, with release 1.7's figures:

* crossed-reset timing in 8 sessions: setup +1.024 ns at the slow corner in func and bist, hold
  +0.118 ns at the fast corner;
* clock gating: 97.8 % of 5,561 flops behind a gate;
* power at the typical corner: idle 1.757 mW (12.3 %) and SD 5.344 mW (37.3 %) of the full load's
  14.319 mW of standard-cell power; static IR drop at 1.25 times full load 0.177 % on VDD and
  0.148 % on VSS (own report, fed at the ten core supply bond pads);
* SRAM enables, reset X on three netlists, random start (0 of 5 seeds failed), scan shift through
  10 chains of 5,538 flops, output latency 3.00 core cycles, the clock tree, BIST;
* the extra bench: 41 of 41 runs, no listed miss;
* the reset sweeps with the layout's delays: reset_vin and reset_ring at both corners; at the slow
  corner the fs pins fell 8.675 ns after the input reset, and at the fast corner 3.279 ns;
* the TopMetal2 wide-line check, above; the views' read-back in 16 sessions.

``make signoff`` took 4,266 s and ended with make's error, for scan capture. ``.ci/run`` with an
empty HOME, in a clean checkout of the same commit, passed in 3,902 s beside it; its mutants step
took 3,550 s.
