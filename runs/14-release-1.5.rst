Release 1.5
===========

Release 1.5 mends faults seen at the ports of release 1.4 (design plan, Release 1.5). The RTL and
test changes are patches in eco/release-1.5/, applied after release 1.3's and release 1.4's to a
copy, and the layout is a new run of release 1.2's flow on that copy, with its ECO stage on
sign-off's own parasitics. It was built stage by stage in the working build folder, not by one ``make signoff`` of a clean
checkout: the layout from commit 67c9e80's files, whose RTL the test patch 91-timeout-edge of
commit 4426f8d leaves as it is.

The functional ECO that was tried first
---------------------------------------

Release 1.3's patch script, run on release 1.4's synthesis, the thrice-patched copy's synthesis and
release 1.4's final netlist, needed three additions before it gave a patch: scan buffers between
replaced registers were swept and the chain's bypass then joined a dead net, new registers went on
the old gate of a changed enable, and the dropped ``slot_done`` flags were reused through nets whose
function the proofs showed free of them. Its rounds of proofs then ended at::

      patch_netlist_r15.py: round 4, 238 reused nets, 0 told apart
      patch_netlist.py: 395 changed points, 11 registers added, 9 removed
      patch_netlist.py: 978 cells added, 870 removed, 1652 nets changed, 359 clock pins moved

The ECO script then stopped on a name that release 1.3 had already used for a clock leaf copy
(eco_clock_1), and once the count started after release 1.3's copies, the detailed route of the
1,812 nets it touched ended with::

      [WARNING DRT-9910] 7092 violations are left after 4 rounds; this layout does not close.
      Violations left: 7061 Short on Metal5, 12 Short on Metal3, 8 Short on Metal2, ...

6,208 of the 7,092 markers name VDD or VSS, at the Metal5 stripes west of the SRAM column
(x 940 to 960 um, y 1,050 to 1,230 um and around). Release 1.4's database was read from its DEF and
holds no global connection rules (0, against 9 in release 1.3's); with the rules set again the route
ended with the same counts. Release 1.3's ECO on release 1.2's flow database had gone from 478
markers to 0. The cause was not found, so the scripts were not kept and release 1.5 is a new layout.

The new layout
--------------

The flow on the thrice-patched copy routed with no violation (DRT 19, then 0), and the flow's own
last report read -1.36 ns, against -1.62 ns for release 1.2's layout at the same stage. On sign-off's
parasitics the ECO stage read +0.480 ns of setup and +0.051 ns of hold and changed no cell, since
setup held its 0.15 ns margin, so the routed layout is the one handed on (final DEF md5
d5e5060f..., GDS md5 6e4e44c2...). The layout picture is runs/castine_r15.png.

Sign-off
--------

The release configuration's whole run (``signoff run signoff/castine-r15.toml``, eight threads)
gave::

      PASS  equiv        6 of 6 items passed, 152 s
      PASS  crossings    16 of 16 items passed, 233 s
      PASS  slack        84 of 84 items passed, 1363 s
      PASS  lvs          23 of 23 items passed, 2397 s
      PASS  drc          3 of 3 items passed, 2396 s
      PASS  gatesim      24 of 24 items passed, 2454 s

with setup +0.480 ns at the slow corner in func and bist, hold +0.050 ns at the fast corner in func
and bist and +0.060 ns in shift and capture. It ended::

      FAIL  mutants      1 of 2 items passed, 5503 s
      FAIL  record       16 of 19 items passed, 0 s
              fail cell_area_um2: 6.5672e+05, recorded as 6.7622e+05 (within 1.35e+04)
              fail excepted_endpoints: 1684, recorded as 1676 (within 0.02)
              fail setup_slack_ns: 0.47978, recorded as 0.26377 (within 0.148)
      SIGNOFF FAIL castine (not signed off): 28 passed; failed: mutants, record

The recorded figures are release 1.4's, and no run with ``--record`` was made on the new layout.

Mutants
-------

Before the test patch 91-timeout-edge, a run of coverage and mutants gave lines 96.9 % and branches
94.8 % by the own bench alone, and::

      FAIL  mutants      1 of 2 items passed, 5386 s
              fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

Survivor 17 is new: bit 5 of the idle timeout's compare constant, which makes the timeout 18,032
cycles. The others (19, 20, 22, 28 and control survivors 91, 101, 105, 107) are earlier releases'
under new numbers; 107 is release 1.4's 108, the elastic pending-word cancel. The top-level run
fields now resumes a field left open with a row 17,984 cycles after the last entry, which must be
taken, and one 18,016 cycles after, which must end the field with one line overrun. With the mutant
applied by hand the run fails::

      BENCH FAIL 2072788 ns fields row sent after the idle timeout while lines are still due: counter 14 reads 2, expected 3..3

With the patch, a run of lock, design, bench, coverage and mutants by the own bench alone (a copy of the
release configuration without the extra bench, in a build folder of its own) gave::

      PASS  bench        17 of 17 items passed, 270 s
      PASS  coverage     3 of 3 items passed, 271 s
      PASS  mutants      2 of 2 items passed, 1131 s

with lines 97.0 %, branches 94.9 %, mutants 86.7 % (26 of 30) and 75.0 % (15 of 20) in control
logic. The survivors are 19, 20, 22, 28 and control survivors 91, 101, 103, 105 and 107; 103
(pend_valid stuck at 1) is caught by the extra bench in the whole-mode run.

Own checks
----------

From the thrice-patched copy on the layout handed on, with sign-off's parasitics:

* clock gating 97.8 % of 5,550 flops; SRAM enables only on access cycles in 3 workloads; no control
  output unknown after reset on the RTL, synthesized and final netlists; 0 of 5 random starts fail;
  output latency 3 core cycles; March C- passes on all 11 SRAMs with each planted fault failing its
  SRAM alone; scan shift through 10 chains of 5,529 flops.
* Power at the typical corner: full load 14.128 mW of cells, SD 5.340 mW (37.8 %), idle 1.752 mW
  (12.4 %). Static drop at 1.25 times full load 0.195 % on VDD and 0.138 % on VSS.
* Crossed-reset timing: every timed path meets, worst setup +0.028 ns at the slow corner in func and
  bist (release 1.4: -0.316 ns), from the input read side's reset through rd_bin's clear pins. The
  check still fails, since it finds a path through a clear pin to the scan-out multiplexer's A1 pin
  (``u_scan_mux.g_bit[4].u_mux``) that func and bist leave untimed by their case analysis::

      FAIL func slow_1p08V_125C: no setup path is timed from u_core.u_vin_port.u_rst_rd.sync_q$_DFF_PN0_ through a clear pin to u_core.u_scan_mux.g_bit[4].u_mux/A1
      FAIL reset timing: 4 faults in 8 sessions, 170 s

* The scan capture check stops before its patterns::

      FAIL scan capture: ValueError: enable cone reaches flop u_core.u_vin_port.u_rst_core.sync_q$_DFF_PN0_ (sg13g2_dfrbpq_1) outside the chains

  Synthesis of the copy gives the inferred gate of sts_fifo_overflow (clockgate$_254 and $_255) an
  enable whose cone reads the core-side reset synchronizer's output through two buffers; release 1.4's
  synthesis had the same cone, but its layout carried release 1.3's patched enable. The check takes
  no non-scan flop as a leaf, so it reads no figure here.
* The extra bench: 38 passed, and drop_at_stop failed as listed in the copy's misses (1 error, the
  stop 23 rises after the first pixel).
* Views read back with the placer and the timer: all 12 mode and corner sessions pass, with the
  same worst slacks as sign-off (func and bist +0.4798 and +0.3059 ns slow, +1.1697 and +0.0504 ns
  fast).
* Reset sweeps with the layout's delays: reset_ring passes at the slow corner; reset_vin prints
  BENCH PASS but the check fails on two setup violations that it cannot place in a known class::

      setup at 1540072.936 ns on castine_tb.dut.u_core.u_vin_port.wake_toggle$_DFFE_PN0P_ (sg13g2_sdfrbpq_1), short by 73 ps
      FAIL reset_vin slow_1p08V_125C (406 s, ...)

  wake_toggle is the input port's wake-up toggle in vin_clk; the cause was not traced. At the fast corner reset_vin fails the same way on
  ``u_core.u_vin_port.u_word_gate.en_q``, short by 32 ps; reset_ring passes at both corners.

Review
------

A review of the Release 1.5 section and its patches, after they were written, found R5-1 (the
open-row sentence of the specification did not fit the case with no line still due; specification
corrected) and R5-2 (two wait states made a field request take 1.13 us at a vin_clk of 95 ns; one is
left, 0.94 us). Both are in the design review table.

What went unchecked
-------------------

* No ``make signoff`` of a clean checkout and no ``--release`` run were made for this release; the
  figures come from the stage runs above. Once, a make rule with a phony prerequisite ran the flow
  again into the final layout's folder while checks read it; the final views were copied back from
  the ECO stage's outputs (DEF and GDS md5 as above) and the delay simulation, which had read the
  rerun's netlist, was run again. The rule now waits on a mark file.
* The reference model's field-lead check and the SD cases it passed still use the earlier rule
  (0.9 to 2.8 lines) and FS_LEAD 3, where the interface specification now gives FS_LEAD 4 for SD 525
  at 1:1.
* The new layout carries no spare cells.
* The kit's extra DRC rules were not run on the new layout.
* The timeout's run catches constants that move it by about 16 cycles or more.
