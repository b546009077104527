# Castine-VSC

Castine-VSC is a genlocked HD-to-SD down-converting video scaler, built as a full chip in IHP
SG13G2. It takes 1080i or SD 4:2:2 10-bit video from a frame store, scales it down with 64-phase
polyphase filters (6 taps horizontally, 4 vertically) and sends a 525- or 625-line BT.656 picture
to an SD encoder, with the output raster locked to house reference through an external VCXO. The
core runs at 135 MHz and holds about 37,000 standard cells after layout and 11 SRAMs inside an
84-pad ring on a 2,160 x 2,880 um die. The design is described in the Castine-VSC design plan, its
ports and registers in the Castine-VSC interface specification, and its use on a board in the
Castine-VSC integration notes, all in doc/.

![Release 1.5, a new layout of the thrice-patched RTL](runs/castine_r15.png)

**Release 1.5 is commit 4426f8d. Status: not signed off.** Release 1.5 mends faults seen at the ports
of release 1.4 (design plan, Release 1.5). rtl/ is release 1.2's and stays locked, as do release 1.3's
patches in eco/. Release 1.4's patches in eco/metal/ and release 1.5's in eco/release-1.5/ are
applied after them to a copy, and release 1.5 is a new layout of that copy with release 1.2's flow and
its ECO stage on sign-off's own parasitics. A functional ECO on release 1.4's routed database was
tried first and did not route (7,092 router violations against the Metal5 supply stripes), so the
layout handed on no longer rests on releases 1.3 and 1.4. Their scripts stay in the tree with their
own make targets, outside `make signoff` and CI, and were last run as releases at commits 1b0c2c4
(release 1.3) and 0a1577e (release 1.4).

The figures below come from stage runs in a working build of this commit's files (run record
"Release 1.5"), not from one `make signoff` of a clean checkout. The release configuration's whole
run ended SIGNOFF FAIL: it passed 28 checks and failed mutants, which it ran with the bench before the
last test patch (83.3 %), and record, whose recorded figures are release 1.4's (in signoff/pending);
with that patch a run of coverage and mutants by the own bench alone gives 86.7 % and 75.0 %. The
own checks passed but four, which stand in signoff/pending: the crossed-reset timing check (every
timed path now meets, +0.028 ns, but it finds a scan-out path that func leaves untimed), the scan
capture check (an enable cone reaches a reset synchronizer outside the chains), the reset sweep
reset_vin with the layout's delays (two setup violations at each corner in the input port, 73 and
32 ps, not traced) and the extra bench's run drop_at_stop (a request that reaches the
frame-store port in the last two vin_clk edges before a stop still goes out after it).

## Targets and results

| target | specification | release 1.5 | release 1.4 | run | status |
|---|---|---|---|---|---|
| core clock | 135 MHz (7.407 ns), setup at slow 1.08 V 125 C with OCV, 0.22 ns uncertainty | setup slack +0.480 ns | +0.256 ns | sign-off | met |
| hold | slow and fast corners, 50 ps uncertainty | +0.050 ns at the fast corner in func and bist, +0.060 ns in shift and capture | +0.102 and +0.096 ns | sign-off | met |
| crossed-reset paths | setup and hold through clear pins, as for every path | every timed path meets: setup +0.028 ns at the slow corner in func and bist, hold +0.140 ns at the fast corner; one scan-out endpoint untimed in func and bist | -0.316 ns | own check | check fails (signoff/pending) |
| throughput | at least 1.0 input pixel per core cycle | 1.0 | 1.0 | bench `+test=rate` | met |
| cells | about 32,000 standard cells, 11 SRAMs (planned 25,500 after synthesis at 6 taps) | 25,761 after synthesis, 36,633 in the final netlist; 11 SRAMs, 84 pads | 38,583 placed with 1,160 spares | sign-off | as planned |
| die | at most 6,220,800 um2 (2,160 x 2,880 um) | 6,220,800 um2, core 1,408.8 x 1,878.7 um | same | sign-off | met |
| utilization | start at 53 % | 59 % placed (the SRAM column sets the core) | 59.5 % | flow report | as designed |
| clock gating | at least 90 % of flops behind a gate | 97.8 % of 5,550 | 96.9 % of 5,603 | own check | met |
| idle power | at most 15 % of full-load cell power | 12.4 % (1.752 of 14.128 mW) | 11.2 % | own check | met |
| SD power | at most 40 % of full-load cell power | 37.8 % (5.340 mW) | 36.6 % | own check | met |
| SRAM enables | only on access cycles, in each workload | none of 11 enabled off an access, in 3 workloads | same | own check | met |
| static IR drop | 2 % per rail at 1.25 x full load | 0.15 % on VDD and 0.11 % on VSS (sign-off); 0.195 % and 0.138 % at 1.25 x | 0.191 %; 0.240 % and 0.152 % | sign-off, own report | met |
| output latency | at most 6 core cycles | 3 | 3 | own check | met |
| BIST | simulated on the final netlist | March C- passes on all 11; each planted fault fails its SRAM alone | same | own check, sign-off gatesim | met |
| scan | chains flushed on the final netlist | 10 chains, 5,529 flops shifted; the capture check reads no figure | 5,527 flops, 17 patterns opening 468 of 468 gates | own checks | capture check fails (signoff/pending) |
| reset | no control output unknown after reset | none unknown on the RTL, synthesized and final netlists | same | own check | met |
| checks before reset | no assertion judges a random start state | 0 of 5 seeds fail | 0 of 5 | own check | met |
| DRC | kit deck, no waiver | 0 markers (3 of 3 items; the kit's extra rules not run) | 0 markers | sign-off | met |
| LVS | clean | 23 of 23 items pass | 23 of 23 | sign-off | met |
| coverage | 90 % of lines and branches | 97.0 % lines, 94.9 % branches by the own bench alone | 97.0 % and 94.7 % | sign-off | met |
| mutants | 85 % of all, 70 % in control logic | 86.7 % (26 of 30) and 75.0 % (15 of 20) by the own bench alone, with the last test patch; 83.3 % in the whole run before it | 86.7 % and 75.0 % | sign-off (coverage and mutants run) | met in a partial run |

## What is closed and what is open

Release 1.2's RTL is locked with the specification's limits and stays as it is, and so are release
1.3's patches in eco/. Release 1.4's patches in eco/metal/ and release 1.5's in eco/release-1.5/ are
applied after them, each with its reason in the plan and in its commit.

Closed in release 1.5 (design plan, Release 1.5; run record "Release 1.5"), each with an extra-bench
run that fails on release 1.4 and passes now:

- An output field without a kept field is black; no older field's lines show (older_line_gap,
  older_line_parity).
- The field idle timeout is 18,000 core cycles, above the longest gap that legal pacing gives
  (idle_gap_pacing), and the top-level run fields checks its edge.
- A field ended by the timeout with its last row open shows none of another row's words, and a late
  row end reaches no other line (open_row_flush, open_row_cut).
- A line of 3k + 1 pixels keeps its last whole word (last_whole_word). This closes release 1.4's open
  reading of the 640-pixel line.
- No request is raised while vin_clk is missing, and no field request held by a stopped vin_clk goes
  out later (request_while_stopped).
- A renumbered reference realigns the raster within two field periods (reference_renumbered).
- Whole clk27 and spi_clk phases and 1,440 black words after a core reset, underruns after a
  discarded field start, and bist_done cleared at a BIST start (clock_phases_reset,
  first_words_reset, cut_underrun, bist_done_cleared).
- The crossed-reset paths of the input read side meet setup on the new layout (+0.028 ns; release
  1.4: -0.316 ns).
- The interface specification's field-lead rule is derived again from what the chip does, with
  FS_LEAD 4 for SD 525 at 1:1, and the false statements and gaps that a reading found are mended.

Open:

- drop_at_stop: a drop or repeat that reaches the frame-store port within the last two vin_clk
  edges before vin_clk stops still goes out at the first edges after it returns. No synchronous
  crossing closes that window; an asynchronous clear of the port would. It stands in the copy's list
  of misses and in signoff/pending.
- The crossed-reset timing check fails although every path it times meets: it finds a path through a
  clear pin to the scan-out multiplexer that func and bist leave untimed by case analysis.
- The scan capture check reads no figure: the new synthesis gives the FIFO overflow counter's
  inferred gates an enable cone that reaches a reset synchronizer outside the chains.
- The release configuration's whole run ended with mutants at 83.3 % on the bench before the last
  test patch. The patch was checked by a run of coverage and mutants alone, not by a whole run, and
  no `make signoff` of a clean checkout or `--release` run was made for release 1.5.
- The reference model's field-lead check and the SD cases it passed still use the earlier rule and
  FS_LEAD 3, where the interface specification now gives FS_LEAD 4 for SD 525 at 1:1.
- The new layout carries no spare cells; release 1.3's bank came from that release's ECO script.
- Review case E-4, ring side: core_rst_n still asserts asynchronously into the ring node's response
  register.
- Mutant survivors 19 (the merge's stale-luma drop, unreachable), 20, 22 and 28, and control
  survivors 91, 101, 103, 105 and 107 (the elastic pending-word cancel, whose port change the
  specification does not decide), as numbered in release 1.5's draw.
- vin_reset_shown accepts a repeated line's words as the line above's or black.
- The reset sweep reset_vin with the layout's delays fails at both corners on two setup violations
  each in the input port (73 ps at wake_toggle slow, 32 ps at the word gate's enable fast); the cause
  was not traced. Sign-off's record check fails until a whole run records release 1.5's figures. The gate
  simulation with delays checks no SRAM setup or hold, has no OCV, and runs vin_clk at 14.8 ns.
- The kit's extra DRC rules were not run on the new layout. The own bench's runs took 67 s, over
  sign-off's 40 s guide, and CI is over its 20-minute aim.
- Sign-off's comparison of the synthesized netlist with the RTL rests on random simulation for the
  filters' product registers.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the design as released, release 1.5: the sign-off command's lock, design, bench, coverage
and mutants checks with the release configuration on the thrice-patched copy (the last two with the
extra bench), the reference model's own tests, and every run of the thrice-patched extra bench in
the project's simulator (a run listed in the copy's tests/extra/misses is reported and fails the step
only once it passes; drop_at_stop is listed). It then runs the copy's synthesis and flow through
placement in build/release-1.5, the project's equivalence proofs of the synthesized and placed
netlists against the copy's RTL (at the outputs and SRAM pins), the floorplan and scan check, and the
early sign-off of the placed design. CI was not run on this commit before it landed; on release
1.4's commit it took 2,129 s, and release 1.5's extra bench has 13 more runs.

| command | what it builds |
|---|---|
| `make` | release 1.5: the thrice-patched copy, its synthesis through the sealed, filled GDS of the whole die, and the floorplan check, in build/release-1.5 (`make all` does the same for release 1.2's RTL in build/) |
| `make signoff` | `make`, the ECO stage on sign-off's parasitics, the release configuration's whole run and its `--release` run, the own checks, power report, extra bench, crossed-reset timing and reset sweeps with the layout's delays from the copy, and the views and their read-back |
| `make release-1.4` | releases 1.2, 1.3 and 1.4 as their releases built them (`frozen`, `release-1.3`, `eco-all`, `metal-all`; `make metal-checks` runs release 1.4's own checks), outside `make signoff` |
| `make checks` | the project's own checks of the targets that sign-off does not measure (of release 1.2's layout; `make r15-checks` runs them from the thrice-patched copy on release 1.5's) |
| `make views`, `make check-views` | GDS, LEF, Liberty at three corners, netlist, SPEF at each corner and SDC of each mode, from release 1.5's layout, and their read-back |
| `make check-delay-sim` | reset_vin and reset_ring on release 1.5's netlist with the layout's delays at the slow and fast corners |
| `make power-report` | power and static IR drop of the three workloads, with an IR map |
| `make power-breakdown` | each workload's cell power by clock-tree level and unit |
| `python3 model/make_cases.py --out tests/cases` | the bench's vectors from the reference model |
| `make extra-bench` | every run of the extra bench in the project's simulator |
| `python3 model/make_field_cases.py` | the extra bench's vectors from the reference model |

`BUILD` (default `build`) sets the output folder and `THREADS` (default 4) the threads of every
program. `signoff/castine-extra.toml` and `signoff/castine-eco-extra.toml` run the kit's extra DRC rules
on release 1.2's and release 1.3's layouts, which the working runs and the release bar leave out at
this size (`signoff run signoff/castine-eco-extra.toml --only drc`).

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the synthesis,
place-and-route, simulation and equivalence programs named in tools/README.rst with their versions
and the steps that each runs. OpenROAD-flow-scripts with its ihp-sg13g2 platform runs the layout
stages, OpenROAD draws the pictures and analyses workload power and IR drop, KLayout draws the seal
ring and fill, Verilator builds the bench for sign-off, z3 solves the scan capture check's
patterns, and GNU patch applies the ECOs' patches to the copies. Python 3 with pytest and numpy runs
the model, the checks and the functional patch script.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog of castine_chip, one module per file |
| tb/ | the self-checking top-level testbench and the pad and cell models it uses locally |
| tests/extra/ | the extra bench beside it, and its list of runs that fail on the design as it stands |
| model/ | the bit-exact reference model and the generator of tests/cases/ |
| tests/cases/ | the benches' vectors, generated by model/make_cases.py and model/make_field_cases.py |
| constraints/ | SDC by mode: func, shift, bist, capture, and the flow's own |
| flow/ | floorplan, pads, macros, keep-out, grid, scan, tree, routing, fill and ECO scripts |
| eco/ | release 1.3's RTL and test patches, the functional patch script, the ECO script and its make rules; in eco/metal/, release 1.4's patches, edit files and metal-only ECO scripts; in eco/release-1.5/, release 1.5's patches and the rules that lay out the patched copy |
| signoff/ | the sign-off configurations of releases 1.2 to 1.5 (castine-r15.toml is the release's), the locked limits and, while an item is open, the pending list |
| scripts/ | the project's own checks and reports |
| doc/ | the plan, the interface specification, the integration notes and the design review |
| runs/ | the run table, the run records, the layout and congestion pictures and report excerpts |
| tools/ | everything that names the synthesis, layout, simulation and equivalence programs |
