Release 1.6
===========

Release 1.6 mends the one fault of release 1.5 that the ports still showed: a frame-store request
that was in the vin_clk crossing, or taken by the frame-store port, when vin_clk stopped went out at
the first vin_clk edges after the restart (design plan, Release 1.6). The RTL and test changes are
the patches of eco/release-1.6/, applied after release 1.5's to a copy, and the layout is a new run
of the same flow on that copy, with its ECO stage on sign-off's own parasitics. Everything below
was built stage by stage in the working build from commit 3a2d190's files; no ``make signoff`` of a
clean checkout and no ``--release`` run were made.

The fault and its tests
-----------------------

The extra bench's new run field_at_stop (SD 525 at 1:1, FS_LEAD 4, vin_clk stopped on the request
line of field 0 from one rise after the pins' rise to three rises before it, for 3 us and 20 us)
fails on release 1.5's RTL in the four trials that stop 0 or 1 rises ahead of the pins' rise::

      BENCH FAIL 101119030 ns field request 2926 ns after the EAV of line 17
      BENCH FAIL 117705475 ns field_at_stop: 1 field requests after vin_clk ran again, before line 279, with the stop 0 rises ahead of the request's
      BENCH FAIL 12 errors (bench 12, output 0, spi 0)

With patch 10-stop-clear it passes, with the pins up before the stop in the 2 trials that stop
after their rise. drop_at_stop, a listed miss on release 1.5 (1 of 10 stops), passes in all 10
(drops on the pins before the stop in 4). Both ran in the project's simulator on the RTL.

The layout
----------

The flow routed the copy with no violation. Its own last report read -1.27 ns of setup (release
1.5: -1.36 ns at the same stage). On sign-off's parasitics the ECO stage read +0.497 ns of setup and
+0.063 ns of hold in func and changed no cell, so the routed layout is the one handed on (final DEF
md5 2b47c144..., GDS md5 a5b9d0c7...). 25,585 cells after synthesis, 37,061 in the final netlist,
657,611 um2 of standard cells, 59 % utilization. The layout picture is runs/castine_r16.png.

Sign-off
--------

The release configuration's whole run with ``--record`` (excerpt in runs/15-release-signoff.txt)
ended::

      PASS  crossings    16 of 16 items passed, 174 s
      PASS  slack        84 of 84 items passed, 629 s
      PASS  lvs          23 of 23 items passed, 1829 s
      PASS  drc          3 of 3 items passed, 1845 s
      PASS  mutants      2 of 2 items passed, 7886 s
              note: all: 83.3% by the design's own bench alone, which is what binds at a release
      FAIL  record       0 of 1 items passed, 0 s
              fail pending/*: nothing fails under the pending row castine:record: remove the row
      SIGNOFF FAIL castine (not signed off): 29 passed; failed: record

The record check failed only on the stale pending row castine:record, which is now removed; the
run wrote its 17 figures to runs/signoff.csv. Setup +0.497 ns at the slow corner in func and bist,
hold +0.063 ns at the fast corner in func and bist and +0.016 ns in shift and capture (from
adc_sample[6] to the scan input of slot_line[4]). The stop record's new crossing passed as a reset
scheme. Coverage 97.0 % of lines and 94.9 % of branches by the own bench alone. Mutants 86.7 % (26 of
30) and 80.0 % (16 of 20) with the extra bench, 83.3 % and 75.0 % by the own bench alone.

Mutant 20 of this draw inverts fs_repeat when the port acknowledges a request without a pulse. Only
the extra bench's drop_at_stop catches it, so at the release bar, where the own bench alone counts,
the mutant bar of 85 % is not met. A run of the own bench that stops vin_clk two rises before a field
request's pins would rise, and wants the pins quiet for 20 us after the restart, was written and run
in the project's simulator: it passes on release 1.6, fails on release 1.5 (the request 2.9 us after
its EAV) and fails with the mutant applied by hand. It was not landed: it is the thirteenth run of
the bench, and sign-off's design check allows twelve. Folding it into one of the twelve is open.

Own checks
----------

From the copy on the layout handed on, with sign-off's extraction of the routed layout (the ECO
stage changed nothing):

* clock gating 97.8 % of 5,550 flops; SRAM enables only on access cycles in 3 workloads; no
  control output unknown after reset on the RTL, synthesized and final netlists; 0 of 5 random
  starts fail; output latency 3 core cycles; March C- passes on all 11 SRAMs and each planted fault
  fails its SRAM alone; scan shift through 10 chains of 5,527 flops (the stop flag's two
  synchronizer flops left the vin_clk chain, and the two new flops stay out of the chains).
* Power at the typical corner: full load 14.612 mW of cells, SD 5.508 mW (37.7 %), idle 1.844 mW
  (12.6 %). Static drop at 1.25 times full load 0.194 % on VDD and 0.152 % on VSS
  (runs/castine_ir_vdd.png).
* The extra bench: 40 passed, no listed miss.
* Reset sweeps with the layout's delays: reset_vin and reset_ring pass at the slow and fast
  corners. Release 1.5's two untraced setup violations in the input port do not occur on this
  layout; their cause was not traced.
* Views read back in all 12 mode and corner sessions, with sign-off's worst slacks (func and bist
  +0.4966 ns setup slow, +0.0627 ns hold fast).
* The crossed-reset timing check fails in func and bist at the slow corner::

      FAIL func slow_1p08V_125C: setup slack -1.369 ns from u_core.u_vin_port.u_rst_rd.sync_q$_DFF_PN0_ through u_core.u_vin_port.u_fifo.rd_bin[1]$_DFFE_PN0P_/RESET_B to u_core.u_vin_port.sts_input_dropped[13]$_DFFE_PN0P_/D

  The path has 12 buffers of the repair's chain between the reset flop and the clear pin, as release
  1.3's had; release 1.5's layout met it by +0.028 ns. Neither the flow nor sign-off times paths
  through clear pins.
* The scan capture check stops before its patterns, as on release 1.5 (the enable cone of
  clockgate$_254 and $_255 reaches u_vin_port.u_rst_core.sync_q).

What went unchecked
-------------------

* No ``make signoff`` of a clean checkout, no ``--release`` run and no CI run were made for this
  release. The mutant bar at the release, judged by the own bench alone, was 83.3 % in the whole run.
* The field request's time to the pins was not measured again at a 10 MHz vin_clk; the port decides
  at the same edge as in release 1.5, and every bench run checks each request against 1 us.
* The kit's extra DRC rules were not run. The new layout carries no spare cells.
