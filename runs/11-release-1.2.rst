Release 1.2
===========

Release 1.2 is release 1.1's design, RTL and layout scripts unchanged, with a testbench that
catches the release bar's mutants, a scan capture check that gives every chain capture edges, and
the kit's extra DRC rules run on the layout. It was built by one ``make signoff`` of a clean
checkout of commit 4389626, placed beside the locked specification files so that the lock check
runs, with eight threads. It took 68 minutes, with a run of the mutant check beside it, and ended::

      PASS  lock         2 of 2 items passed, 0 s
      PASS  bench        17 of 17 items passed, 308 s
              note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
      PASS  coverage     3 of 3 items passed, 540 s
              note: lines: 97.0% by the design's own bench alone, which is what binds at a release
              note: branches: 94.7% by the design's own bench alone, which is what binds at a release
      PASS  mutants      2 of 2 items passed, 2198 s
              note: all: 90.0% by the design's own bench alone, which is what binds at a release
      PASS  record       19 of 19 items passed, 0 s
      SIGNOFF PASS castine: 30 passed; not applicable: frozen, rebuilt, levels, faults

and every own check passed, scan capture among them::

      PASS workload power ratios: idle 11.2 %, sd 36.5 % of full-load standard-cell power 14.443 mW,
      macros and pads excluded
      PASS scan shift through 10 chains of 5522 flops (PASS)
      PASS bist: March C- passed on all 11 SRAMs, and each planted fault failed its SRAM alone
      PASS scan capture: in each of 17 patterns the 5522 flops of 10 chains captured the value on
      their D pin, or held with their clock gated; 468 of 468 clock gates opened in some pattern

``signoff run --release`` on the same build ended (excerpts of both runs and of the extra rules'
run are in runs/11-release-signoff.txt)::

      PASS  bench        17 of 17 items passed, 438 s
      PASS  coverage     3 of 3 items passed, 758 s
      PASS  mutants      2 of 2 items passed, 1998 s
              note: survivor 21 (all): rtl/sram_64x64.sv:54: u_core.u_hscale.u_coef_c.u_cg.en stuck at 1
              note: survivor 23 (all): rtl/castine_chip.sv:251: scan_en stuck at 0 at pin pad of u_pad_scan_en
              note: survivor 28 (all): rtl/rst_sync.sv:13: u_core.u_ring_node.u_link_core_rst.sync_q is never reset
      SIGNOFF PASS castine: 30 passed; not applicable: frozen, rebuilt, levels, faults

At the release bar the own bench alone caught 27 of the 30 mutants (90 %, bar 85 %) and 16 of 20
in control logic (80 %, bar 70 %), and reached 97.0 % of lines and 94.7 % of branches. Release 1.2
is therefore signed off: ``--release`` ends SIGNOFF PASS and every own check passes. CI
(``.ci/run`` with an empty HOME) passed on the release commit in 1,172 s.

The layout is release 1.1's. The DEF of this build is identical, byte for byte, to that of release
1.1's candidate layout (run p12), the final netlist differs only in its writer's header line, and
strmcmp finds no difference between the GDS files. The ECO stage again read +0.435 ns setup and
+0.098 ns hold and changed nothing. Every figure of the whole run equals release 1.1's: setup
+0.435 ns, hold +0.098 ns (+0.104 ns in shift and capture), 25,360 cells after synthesis, 660,572
um2 of cells, the bench's cycles and picture times, sign-off's power of 23.85 mW at full load, and
static drop of 0.191 % on VDD and 0.121 % on VSS. The own checks read the same power ratios (idle
11.2 %, SD 36.5 % of 14.443 mW), clock gating (97.8 % of 5,543 flops) and output latency (3
cycles). ``make power-report`` on the release build read 0.239 % on VDD and 0.152 % on VSS at
1.25 times full load, as for release 1.1 (SRAMs on their own Liberty power, an estimate).

Mutants at the release bar
--------------------------

At the release bar only the design's own testbench counts. Its twelve runs against the mutants
drawn from the 1.1 RTL (a run of the mutant check with the extra bench left out of the
configuration):

=================================  ======================  ======================
testbench                          all (bar 26 of 30)      control (bar 14 of 20)
=================================  ======================  ======================
release 1.1                        24 of 30 (80 %)         15 of 20 (75 %)
release 1.2                        27 of 30 (90 %)         16 of 20 (80 %)
=================================  ======================  ======================

Release 1.1's own release run read 14 of 20 in control logic. The same bench read 15 of 20 in a
run made for this release before any change, and the difference was not traced. Each survivor of
the release 1.1 bar was repeated from its command file with the new bench:

=====  ==============================================  ============================================
no.    change                                          outcome
=====  ==============================================  ============================================
0      the repeat rule's ``!field_started`` stuck at   caught by fields: a field request after a
       1 (elastic request logic)                       late field gave one repeat pulse, and the
                                                       specification gives none
3      the slicer divider's remainder bit 0 inverted   caught by lock: PHASE_ERROR 6376 at the
                                                       first of three reference edges, expected
                                                       6375, and the DAC word after it
20     the horizontal merge's stale-luma guard stuck   caught by illegal_step: after a field of
       at 0                                            lines cut short, the next overrun field
                                                       came out black (1,437 of 1,440 words differ)
21     coef_c's clock-gate enable stuck at 1           survives (below)
23     scan_en stuck at 0 at its pad                   survives (below)
28     the ring link's core-side reset synchronizer    survives (below)
       never reset
101    a constant bit in the vertical scaler's field   caught by fields: LINE_OVERRUN read 0 after
       abandon test (control)                          a stray field, expected 1
=====  ==============================================  ============================================

What the interface specification says the changed logic must do, and the check added:

* No. 0: a repeat is raised at a field request only when the output field's first picture line
  was read before any field had started since the previous request, and no field has started
  since. A field that starts after its first picture line was read gives underruns only (Frame-store
  interface, Requests). The fields run now follows the late field of the wrong parity with a
  second request in the same output field and expects exactly one request, with no repeat and no
  drop pulse.
* No. 3: each line edge updates the phase error, the integrator and the DAC word exactly as the
  phase loop's formulas give, and the DAC receives the word as it stood at 0H (Slicer, Phase loop,
  DAC interface). The lock run now sends three line-sync pulses of known samples before the
  reference starts and checks PHASE_ERROR, DAC_WORD and the next SPI word exactly.
* No. 20: a line that breaks the line-end rule can lose its last output pixels to the next line's
  first pixel, and the chip accepts such settings, so a later field with legal settings must be
  exact (Programming rules). The illegal_step run now sends one unpaced field of cut lines (rows of
  600, 2, 26, 600 and 600 pixels at a 31-pixel offset) before the overrun field that it compares.
* No. 101: a field start while picture lines of the field before are still due ends that field
  and adds one to LINE_OVERRUN (Where requests meet, Video input). The fields run follows its
  first stray field with a row of the other parity and expects LINE_OVERRUN at exactly 1.

The three survivors, and why no check from the specification reaches them:

* No. 21: with the enable stuck high, coef_c's macro is clocked every cycle, but A_MEN still rises
  only on accesses, and the macro does nothing on an edge with A_MEN low. Nothing at the ports
  differs. The SRAM enables check counts clock edges off an access in the workloads' activity of
  a netlist, so it would count these on a netlist built with the fault; it was not run on one.
* No. 23: the interface specification defines scan_en only as low in operation and high while
  shifting, and its one effect in the plan is to open every clock gate during shift, which
  matters to the scan chains that are stitched after synthesis. On the RTL, vout_data carries the
  chain ends as constant 0 in test mode, so no port shows scan_en, and no check was added. The
  scan shift and capture checks on the final netlist use it.
* No. 28: each reset is asserted asynchronously, so the synchronizer must pass the pin's assertion
  straight through. With its first stage never reset, the core side of the ring handshake enters
  reset one core_clk edge later. At the ports this only moves, by one core cycle, the point up to
  which a ring reset still lets a finished write through (reset_ring's note reads 4 core cycles
  on the RTL and 3 with the mutant). That point lies in the half ring_clk period in which the
  interface specification allows either outcome.

The reset runs now do what the requirements ask of each reset, to the cycle: reset_core places
the end of a write frame 1 to 6 ring_clk edges after six short core resets, and its main reset
falls while a write is on its way to the core; reset_vin runs a ring write across each input
reset and ends one in the first cycle after the release; reset_ring resets the ring while a
compared SD picture arrives and is shown, starts frames 1 to 5 edges after a release and resets 0
to 6 core cycles after the edge that follows a frame's end. None of these reaches no. 28, as said
above, and the control survivors 91, 97, 102 and 106 change only the cycle of bist_done by two
cycles, a word rewritten with its own value, one BIST-entry access that March C- overwrites, and
the PLL loop gate's opening, none of which the specification places at a port.

The bench's twelve runs took 46 s in the whole run's bench check and 52 s in the release run, which
shared the machine with other jobs (release 1.1: 62 s). The BIST run now takes its flat field's
request at line 6, so BIST and the reload end before line 18 and the picture returns in the same
frame (2,488,536 core cycles before, 240,568 after). reset_vin stays at 2.45 million cycles, since
it compares both output fields, which lie one field apart. Coverage by the own bench alone is 97.0
% of lines and 94.7 % of branches (release 1.1's bench: 96.6 % and 94.4 %).

Scan capture
------------

The check now loads 17 patterns: the LFSR pattern of release 1.1 and 16 that z3 derives from the
468 clock gates' enable logic, each asked to open as many still-shut gates as it can, with a gate
counted open only when the gates above it are open too. The enables come from 952 chain flops and,
for the input capture gate, the vin_valid pad, which the bench now drives at each capture edge.
On the release's final netlist every gate opened in some pattern, every flop of the ten chains
was clocked in some pattern, and every captured value matched the D pin or the held value::

      468 clock gates (44 on a clock pad), enables from 952 chain flops; 17 patterns
      7           603         0  1 2 3 4 5 6 7 8
      PASS scan capture: in each of 17 patterns the 5522 flops of 10 chains captured the value on
      their D pin, or held with their clock gated; 468 of 468 clock gates opened in some pattern

Runs on bad copies of the final netlist failed as they should::

      scaler root gate's GATE tied low:
      FAIL scan capture: no flop of chain 7 changed at the capture edge in any pattern
      D pin of chain 7 position 100 (u_filter_luma.product[2][12]) left undriven:
      FAIL scan capture: 1 flop or clock gate checks failed over 17 patterns

A D pin moved to another driven net still passes, because the expected value is read from the
same netlist's D pin. The check shows that capture works (clocks through the gates, SCE low, reset
off, no unknown value); the wiring behind D is the equivalence checks' to show. The stitching and
the layout were left as they are.

The kit's extra DRC rules
-------------------------

``signoff run signoff/castine-extra.toml --only drc`` on a build of the same layout (DEF identical
to this release's, GDS equal by strmcmp) ran 863 KLayout rules and density in
4,314 s (72 minutes) and passed with 0 markers::

      PASS  drc          3 of 3 items passed, 4314 s
              note: not counted: 1050 markers inside black boxes, where a bond pad meets its I/O
              cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

Seen and not changed
--------------------

The RTL is release 1.1's and stays as it is, so these are listed, not fixed:

* An input reset held longer than 1 us sets input_lost although vin_clk runs on, because the
  vin_clk activity toggle is held in the input reset. The interface specification makes input
  loss 1 us without a vin_clk edge. reset_vin keeps its 20-cycle reset; 80 cycles fail.
* Lines that break the line-end rule at the full input rate (for example rows of 600, 2, 30 to 48
  and 600 pixels at a 31-pixel offset) trip the horizontal merge's own assertion "luma queue
  overflow", where the silicon would drop luma results silently. The specification accepts such
  settings and says only that the cut line can lose its last pixels.
* Where a cut line gives no output at all, the one-bit line parity of the horizontal merge cannot
  tell the lines on either side apart, so the earlier line's leftover luma could be paired with the
  next line's chroma. This was inferred from an internal trace and not seen at the ports.
* The late field of the matching parity (extra bench, late_field_match) still fails as listed,
  and review case P-3 is open.
* An RTL build of the bench from a random start (Verilator's random reset) stops at 4 ns on the
  elastic buffer's assertion a_no_duplicate_tag, before reset has acted. Sign-off's bench runs
  from a defined start, and its gate-level and mutant builds carry no assertions.
