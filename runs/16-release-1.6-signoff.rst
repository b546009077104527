Release 1.6, make signoff of a clean checkout
==============================================

Commit 4a7e5b2 was cloned into an empty folder beside the project, with an empty build folder, and
``make signoff THREADS=8`` was run there once: the patched copy, its synthesis, layout and ECO stage,
the release configuration's whole run at the release bar (``--release``), the own checks and the
views with their read-back. It ended with make's error, from the two own checks below that fail.
Excerpts of its log are in runs/16-release-signoff.txt. A CI run of the same commit ran beside it
for most of its time.

Earlier runs:

* On the machine that the project used until then, a ``make signoff`` of commit fb6e542, in a clone
  that did not sit beside the project, gave the same layout and the same sign-off figures (its lock
  check had no locked limits to compare and was N/A; a second ``--release`` run of that checkout
  from a clone beside the project passed lock and ended SIGNOFF PASS with 30 checks). It stopped at
  the views: their Liberty and LEF step wrote into release 1.2's flow folder, which a checkout that
  builds only release 1.6 does not have. Commits d22e337 and cfd33e4 give that step a flow folder of
  its own, and ``make views check-views`` in that checkout then passed in every session. A first
  ``make signoff`` of cfd33e4 there ended its whole run with SIGNOFF PASS, but that machine was shut
  down during the simulations with the layout's delays, and the log was lost with it.
* On the present machine, a ``make signoff`` of cfd33e4 alone on the machine gave the same result in
  every check as the run below, but for the extra bench's field_lead_slow, which commit 4a7e5b2 adds
  (40 extra-bench runs passed there), and the bench's time: 38.9 s of simulation, against 51.8 s
  here beside the CI run.

The own bench's new check
-------------------------

Sign-off's design check allows twelve bench runs, so the check that the run record "Release 1.6"
wrote as a thirteenth run now ends the fields run (test patch 91-request-stop-test). The chip is reset
again, the time from the EAV of the line before the request line to the pins' rise is measured at
FS_LEAD 6, FS_LEAD 2 then moves the request line four lines on, vin_clk stops at the second rise
before the one that would raise the pins and runs again 3 us later, and both pins must stay low for
20 us, with INPUT_LOST set. The fields run in the project's simulator, on the RTL:

* release 1.6: passes (vin_clk stopped 29.6 ns before the pins' rise on line 20), ending at 3.77 ms
  of its 6 ms watchdog;
* release 1.5: fails::

      BENCH FAIL 3744781 ns request_stop: fs_drop 1 and fs_repeat 1 3 vin_clk rises after vin_clk ran again, expected no request
      BENCH FAIL 3744796 ns field request 2911 ns after the EAV of line 20, expected within 1 us

* release 1.6 with mutant 20 of the draw put in by hand (fs_repeat inverted where the port drops a
  request): fails, with fs_repeat high 3 rises after the restart.

Field request timing at 10 MHz
------------------------------

The extra bench's field_lead_slow (test patch 92-slow-clock-test, commit 4a7e5b2) runs SD 525 at 1:1
with FS_LEAD 4 and vin_clk at 10 MHz, and leaves field requests 1 and 4 of six unanswered, so that a
repeat goes ahead of requests 2 and 5. In this run's own checks it passed in 11 s::

      field request 0 on line 17 reached the pins 255.3 ns after its EAV, 0 repeat ahead
      field request 1 on line 279 reached the pins 167.6 ns after its EAV, 0 repeat ahead
      field request 2 on line 17 reached the pins 819.3 ns after its EAV, 1 repeat ahead
      field request 3 on line 279 reached the pins 231.6 ns after its EAV, 0 repeat ahead
      field request 4 on line 17 reached the pins 183.3 ns after its EAV, 0 repeat ahead
      field request 5 on line 279 reached the pins 795.6 ns after its EAV, 1 repeat ahead

Run by hand in the simulator on the RTL, before the commit, it gave the same figures on release
1.5's copy and failed with vin_clk at 5 MHz (``+vin_ns=200``)::

      BENCH FAIL 34379101 ns field request 1669 ns after the EAV of line 17
      BENCH FAIL 84401501 ns field request 1846 ns after the EAV of line 279

A scratch copy of the own bench (a vin_clk period option and a print, not landed), run on the
earlier machine with a field sent before the first request and none after, had given 786.2 ns and
837.9 ns for the field requests with a repeat ahead, on release 1.5 and release 1.6 alike.

The layout
----------

The flow gave the same final DEF as the working build's on the earlier machine (md5 2b47c144...),
as did the run of cfd33e4 on this machine.
The earlier checkout's GDS matched that build's record for record but for the BGNLIB and BGNSTR
dates. The ECO stage changed no cell.

Sign-off
--------

The whole run at the release bar ended::

      PASS  lock         2 of 2 items passed, 0 s
      PASS  bench        17 of 17 items passed, 88 s
              note: the runs took 52 s in all; over 40 s makes gatesim and mutants slow
      PASS  mutants      2 of 2 items passed, 1492 s
      PASS  record       19 of 19 items passed, 0 s
      SIGNOFF PASS castine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup +0.497 ns at the slow corner in func and bist, hold +0.063 ns at the fast corner in func and
bist and +0.016 ns in shift and capture. 25,585 cells after synthesis, 36,976 placed, 657,611 um2 of
standard cells, 58.7 % utilization, router violations 0, DRC 0, LVS 23 of 23, static IR drop
0.154 %. By the own bench alone, which binds at a release: 97.2 % of lines, 95.1 % of branches,
mutants 86.7 % (26 of 30, bar 85 %) and 75.0 % in control logic (15 of 20, bar 70 %). Survivors 19,
21, 23 and 28, and in control logic 91, 101, 103, 105 and 107; the extra bench catches 103
(pend_valid stuck at 1), which the own bench does not. The whole run took 1,660 s. The bench's runs took
51.8 s of simulation (the report's rtl_simulation_s), over sign-off's 40 s guide; 38.9 s in the run
of cfd33e4 alone on this machine, and 51 s and 92 s on the earlier machine.

Own checks
----------

``make r16-checks`` in the same ``make signoff`` failed on two checks, both listed in
signoff/pending:

* crossed-reset timing: setup -1.369 ns at the slow corner in func and bist, from
  u_core.u_vin_port.u_rst_rd.sync_q through u_fifo.rd_bin[1]/RESET_B to sts_input_dropped[13]/D;
* scan capture: the enable cone of clockgate$_254 and $_255 reaches u_vin_port.u_rst_core.sync_q,
  a flop outside the chains.

All else passed:

* clock gating: 97.8 % of 5,550 flops behind a gate (limit 90 %);
* power at the typical corner: idle 1.844 mW (12.6 %) and SD 5.508 mW (37.7 %) of the full load's
  14.612 mW of standard-cell power (limits 15 % and 40 %); static IR drop at full load 0.155 % on VDD
  and 0.122 % on VSS, and 0.194 % and 0.152 % at 1.25 times that load;
* SRAM enables: 11 macros in 3 workloads, none with an enable or clock edge off an access;
* reset X: the control outputs after reset on the RTL, the synthesized netlist and the layout's
  netlist, 4,000 cycles each;
* scan shift through the 10 chains of 5,527 flops; output latency 3.00 core cycles (limit 6);
  the clock tree at the slow corner built on core_clk, vin_clk and ring_clk;
* BIST: March C- passed on all 11 SRAMs, and each planted fault failed its SRAM alone;
* random start: 0 of 5 seeds failed;
* the extra bench: 41 runs passed, none failed, no listed miss (field_at_stop 76 s, drop_at_stop
  22 s, field_lead_slow 11 s);
* the reset sweeps with the layout's delays, reset_vin and reset_ring, at the slow and fast corners:
  4 passed;
* the views and their read-back: placement, Liberty at three corners and timing in four modes at
  each corner, 16 sessions, all passed; the slack read from the views equals sign-off's (setup
  +0.4966 ns slow in func and bist, hold +0.0627 ns fast in func and bist, +0.0160 ns fast in shift
  and capture). Each corner's view is written in a session of its own: the first entry of fs_drop's rise
  table reads 1.91 ns in the fast view against 4.57 ns in the slow view.

CI
--

``.ci/run`` with an empty HOME, in another clean checkout of commit 4a7e5b2, passed (exit 0) in
4,578 s, beside this run for most of its time. Its early sign-off of the bench ran field_lead_slow
among the extra bench's runs in coverage and mutants.

What went unchecked
-------------------

* The kit's extra DRC rules were not run. The layout carries no spare cells.
