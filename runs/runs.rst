Runs
====

One row per layout run that decided something. WNS and hold are the worst slacks at the slow and
fast corners, from the layout flow's own timing where marked, else from the sign-off command after
extraction. The records of the runs that decided something stand beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - RTL and flow
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - GR overflow
     - DRC
     - std-cell area
   * - p1
     - detailed placement (flow, ideal clocks)
     - commit 8be2bcf
     - -0.49
     - n/a
     - n/a
     - not run
     - not run
     - 529,505 um2 at synthesis
   * - 02
     - sealed GDS (sign-off)
     - commit bc2eef7
     - +0.451
     - 0
     - +0.003
     - 144 tracks on 89 edges
     - fails (1)
     - 651,986 um2
   * - r3
     - sealed GDS (sign-off)
     - commit 82db71f
     - +0.303
     - 0
     - -0.016
     - 9 tracks on 7 edges
     - fails (1)
     - 648,151 um2 (35,297 cells)

   * - r5
     - sealed GDS (sign-off)
     - commit d3552aa, flow 59b17f7
     - -0.205
     - -0.354
     - +0.007
     - 70 tracks, routed clean
     - 6 (NW.b1)
     - 655,452 um2 (37,064 cells)

   * - r5e
     - ECO on r5 (sign-off)
     - commit d3552aa, ECO 3c695b9
     - +0.209
     - 0
     - +0.007
     - unchanged, 14 nets rerouted
     - 6 (NW.b1)
     - 655,500 um2 (37,064 cells)

   * - p3, p4, p5
     - sealed GDS (power trials of the gating rework)
     - commits ce4110d to 10f496b
     - see the power record
     - --
     - --
     - p5: 5 tracks
     - not run
     - p5: 36,786 cells
   * - fl11
     - sealed GDS (sign-off slack and drc), r5 netlist
     - flow 53e26b0
     - +0.864
     - 0
     - +0.072
     - 0
     - 0
     - 660,037 um2 (37,229 cells)
   * - fq6
     - sealed GDS (sign-off slack and drc), gated netlist
     - commit 5446f5d
     - +0.533
     - 0
     - +0.052
     - 0
     - 0
     - 37,327 cells
   * - release 1.0
     - make signoff of a clean checkout, ECO stage included (SIGNOFF PASS)
     - commit cc9fe88
     - +0.533
     - 0
     - +0.052
     - 0
     - 0
     - 659,752 um2 (37,327 cells)
   * - p6
     - sealed GDS (sign-off slack), power script
     - commit e42ab43
     - +0.732
     - 0
     - +0.021
     - 7 edges
     - not run (router 0)
     - 653,707 um2 (36,490 cells)
   * - p7
     - sealed GDS (sign-off slack), power script
     - commit 2652489
     - +0.662
     - 0
     - +0.017
     - 1 edge
     - not run (router 0)
     - 652,598 um2 (36,169 cells)
   * - p9
     - sealed GDS (sign-off slack)
     - commit 22f65ef
     - +0.742
     - 0
     - +0.076
     - 16 edges
     - not run (router 0)
     - 656,078 um2 (36,364 cells)
   * - p12
     - sealed GDS, whole sign-off run with --record (SIGNOFF PASS), power script
     - commit da163d6
     - +0.435
     - 0
     - +0.098
     - 0
     - 0
     - 660,572 um2 (37,175 cells)
   * - release 1.1
     - make signoff of a clean checkout with the lock, ECO stage included (SIGNOFF PASS)
     - commit b7b8cd2
     - +0.435
     - 0
     - +0.098
     - 0
     - 0
     - 660,572 um2 (37,175 cells)
   * - release 1.2
     - make signoff of a clean checkout with the lock, ECO stage included (SIGNOFF PASS), then
       signoff run --release (SIGNOFF PASS)
     - commit 4389626
     - +0.435
     - 0
     - +0.098
     - 0
     - 0 (and 0 with the kit's extra rules)
     - 660,572 um2 (37,175 cells)
   * - release 1.3
     - functional ECO on release 1.2's final layout by make signoff of a clean checkout with the
       lock: the ECO configuration's whole run (SIGNOFF PASS), then signoff run --release
       (SIGNOFF PASS, 32 passed); every own check passed on the ECO's layout
     - commit 1b0c2c4
     - +0.264
     - 0
     - +0.095
     - incremental: 2 gcell edges 2 tracks over the reserve, with free tracks
     - 0 (and 0 with the kit's extra rules)
     - 676,619 um2 (38,583 cells, 1,160 of them spares)
   * - release 1.4 trial 1
     - metal-only ECO on release 1.3's final layout, from its build, with the FIFO's empty term
       behind one OR2: the release configuration's whole run (SIGNOFF FAIL on slack and on
       coverage, whose case files the copy alone held)
     - commit 0a1577e's RTL patches, edit files of trial 1
     - -0.006
     - -0.007
     - +0.096
     - changed nets only, routed with all others held
     - 0
     - 676,619 um2 (38,583 cells)
   * - release 1.4 trials 2 to 4
     - the same, with the empty term split on both sides of the SRAM column; sign-off slack and
       electrical only, and the crossed-reset check (-0.571, -0.570 and -0.316 ns)
     - edit files of each trial
     - +0.247, +0.249, +0.256
     - 0
     - +0.096
     - changed nets only
     - not run
     - 676,619 um2
   * - release 1.4
     - metal-only ECO on release 1.3's final layout by make signoff of a clean checkout with the
       lock: the release configuration's whole run (SIGNOFF PASS, 31 passed), then signoff run
       --release (SIGNOFF PASS, 31 passed); every own check passed but the crossed-reset timing
       (-0.316 ns, in the pending list)
     - commit 0a1577e
     - +0.256
     - 0
     - +0.096
     - changed nets only (101 rerouted)
     - 0
     - 676,619 um2 (38,583 cells, 1,160 spares, 28 of them used)
   * - release 1.5 ECO attempt
     - functional ECO on release 1.4's final layout with release 1.3's scripts: patch of 978 cells
       added and 870 removed, detailed route not closed
     - commit f096662's RTL patches
     - not timed
     - --
     - --
     - incremental, 6 edges
     - 7,092 router markers (6,208 on VDD and VSS)
     - --
   * - release 1.5
     - new layout of the thrice-patched copy with release 1.2's flow and its ECO stage (no cell
       changed); the release configuration's whole run (SIGNOFF FAIL) passed 28 checks and failed mutants, which ran
       with the bench before the test patch 91-timeout-edge, and record; a coverage and mutants run with it
       passed (86.7 % and 75.0 %)
     - commit 67c9e80 and the test patch 91-timeout-edge
     - +0.480
     - 0
     - +0.050
     - 0
     - 0 (router and sign-off)
     - 36,633 cells; 1,553,634 um2 with the SRAMs (59 %)
   * - release 1.6
     - new layout of release 1.5's copy with patch 10-stop-clear, release 1.2's flow and its ECO stage
       (no cell changed); the whole run with --record failed only record, on a stale pending row
     - commit 3a2d190
     - +0.497
     - 0
     - +0.016 (shift and capture), +0.063 (func)
     - 0
     - 0 (router and sign-off)
     - 37,061 cells; 657,611 um2 of standard cells (59 %)
   * - release 1.6, make signoff
     - make signoff of a clean checkout: the same final DEF as the working build's; the release
       configuration's whole run at the release bar ended SIGNOFF PASS (30 checks); the own checks
       failed on crossed-reset timing and scan capture
     - commit 4a7e5b2
     - +0.497
     - 0
     - +0.016 (shift and capture), +0.063 (func)
     - 0
     - 0 (router and sign-off)
     - 36,976 placed cells; 657,611 um2 of standard cells (59 %)
   * - release 1.7, trial 1
     - sealed GDS and ECO stage (ECO stage's timing); new layout of release 1.6's copy with patch
       10-passed-lines and the crossed-reset hook, its timer variable local to the hook, so only the
       ECO stage timed the crossed-reset paths (-1.178 ns before its repair, -0.426 ns after)
     - working tree after commit 625ec47, not committed
     - -0.426 (ECO stage, crossed-reset paths timed)
     - not read
     - +0.089 (ECO stage)
     - not read
     - not run
     - not read
   * - release 1.7, make signoff
     - make signoff of a clean checkout: the same final DEF as the working build's; the release
       configuration's whole run at the release bar ended SIGNOFF PASS (30 checks); the own checks
       failed on scan capture alone, and the crossed-reset check passed (+1.024 ns)
     - commit 42dee08
     - +0.836
     - 0
     - +0.055 (func and bist), +0.079 (shift and capture)
     - 0 (1 edge 1 track over the adjusted capacity)
     - 0 (router and sign-off)
     - 37,247 placed cells; 662,002 um2 of standard cells (59 %)
   * - release 1.8, trial
     - sealed GDS and ECO stage (sign-off's layout and timing checks); new layout of release 1.7's
       copy with the core rings 5 um apart; the cells placed differently, and the reset sweep
       reset_vin with the layout's delays failed at both corners
     - commit 55275a9, working build
     - +0.667
     - 0
     - +0.081 (func and bist), +0.096 (shift and capture)
     - not read
     - 0 (sign-off)
     - 37,297 placed cells; 660,095 um2 of standard cells (59 %)
   * - release 1.8, make signoff
     - make signoff of a clean checkout: release 1.7's final layout with the ring ECO stage (2 nets
       routed again, no cell changed); the release configuration's whole run at the release bar ended SIGNOFF PASS (30 checks); the own
       checks failed on scan capture alone, and the own TM2.bR check found no marker
     - commit 999ec29
     - +0.836
     - 0
     - +0.055 (func and bist), +0.079 (shift and capture)
     - release 1.7's
     - 0 (router and sign-off)
     - 37,247 placed cells; 662,002 um2 of standard cells (59 %)
   * - release 1.9, first ECO stage
     - ECO stage on release 1.8's final database, stopped: the flow's repair buffered the reset
       paths to the frame-store pins after the chain was taken out, changed cells across the design
       and still missed the 9 ns bound by 0.533 ns in its estimates, and seven cells that it had not
       changed moved
     - working build, before commit 8e161b3
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - release 1.9, make signoff
     - make signoff of a clean checkout: release 1.8's final layout with the ECO stage of the reset
       paths to the frame-store pins (17 buffers out, 10 repeaters in, one gate sized, 17 nets routed
       again); the release configuration's whole run at the release bar ended SIGNOFF PASS (30
       checks); the own checks failed on scan capture alone, and the own check of the reset paths
       to the frame-store pins read 7.425 ns at the worst against 9 ns
     - commit c43774c
     - +0.836
     - 0
     - +0.058 (func and bist), +0.079 (shift and capture)
     - release 1.7's
     - 0 (router and sign-off)
     - 37,240 placed cells; 662,278 um2 of standard cells (59 %)

(1) The kit's density rules fail without Activ and GatPoly fill, and a row of faults lies along
y = 2125 um. The record of the first whole sign-off run gives the details.
