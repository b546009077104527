# Castine-VSC

Castine-VSC is a genlocked HD-to-SD down-converting video scaler, built as a full chip in IHP
SG13G2. It takes 1080i or SD 4:2:2 10-bit video from a frame store, scales it down with 64-phase
polyphase filters (6 taps horizontally, 4 vertically) and sends a 525- or 625-line BT.656 picture
to an SD encoder, with the output raster locked to house reference through an external VCXO. The
core runs at 135 MHz and holds 38,583 standard cells after layout, 1,160 spare cells among them,
and 11 SRAMs inside an 84-pad ring on a 2,160 x 2,880 um die. The design is described in the Castine-VSC
design plan, its ports and registers in the Castine-VSC interface specification, and its use on a
board in the Castine-VSC integration notes, all in doc/.

![Release 1.4 after its metal-only ECO: the used spare cells and the rerouted nets highlighted](runs/castine_metal.png)

**Release 1.4 is commit 0a1577e. Status: not signed off.** Release 1.4 is release 1.3's routed layout
with a metal-only ECO for the faults that release 1.3 listed (design plan, Release 1.4 ECO): 28
spare cells and 8 pins of a reset tree are rewired on Metal1 to Metal4, no cell is added, removed,
moved or resized, and the base layers, their fill and the masks from Via4 up stay as release
1.3's. Release 1.2's and release 1.3's RTL, scripts and configurations stay as they were, and make
rebuilds both databases. The RTL and test changes are patches in eco/metal/, and the layout change
is a set of edit files in eco/metal/edits/ that make applies to release 1.3's final database.
signoff/castine-metal.toml is the ECO's configuration, with the same locked limits, a [frozen]
table on release 1.3's layout and goals of zero changed cells. One `make signoff` of a clean
checkout of that commit rebuilt release 1.2's layout and release 1.3's (both final DEFs byte for
byte, release 1.3's GDS equal by comparison), ran the metal-only ECO and ended SIGNOFF PASS both in
the configuration's whole run and in its `--release` run, each in a folder of its own. Every own
check then passed on release 1.4's layout and netlist but one: the crossed-reset timing check
misses setup at the slow corner by 0.316 ns (release 1.3: 1.240 ns), and that miss stands in
signoff/pending, so the release is not signed off. The views were read back with every mode and
corner passing. The reset sweeps with the layout's delays passed at both corners after the check
was changed to let the ECO's two unloaded buffers go without parasitics (commit 5d9723b, run on
the release build); in the release run it had stopped on them before any bench run. The figures
below come from that run (run record "Release 1.4"), with release 1.3 (commit 1b0c2c4) for comparison.

## Targets and results

| target | specification | release 1.4 | release 1.3 | run | status |
|---|---|---|---|---|---|
| core clock | 135 MHz (7.407 ns), setup at slow 1.08 V 125 C with OCV, 0.22 ns uncertainty | setup slack +0.256 ns | +0.264 ns | sign-off | met |
| hold | slow and fast corners, 50 ps uncertainty | +0.102 ns at the fast corner in func and bist, +0.096 ns in shift and capture | +0.102 and +0.095 ns | sign-off | met |
| crossed-reset paths | setup and hold through clear pins, as for every path | setup -0.316 ns at the slow corner in func and bist (hold +0.151 ns at the fast corner) | -1.240 ns | own check | missed (signoff/pending) |
| throughput | at least 1.0 input pixel per core cycle | 1.0 | 1.0 | bench `+test=rate` | met |
| cells | about 32,000 standard cells, 11 SRAMs (planned 25,500 after synthesis at 6 taps) | 38,583 placed with 1,160 spares, 28 of them now used; 11 SRAMs, 84 pads | 25,377 after synthesis, 38,583 placed | sign-off | as planned |
| die | at most 6,220,800 um2 (2,160 x 2,880 um) | 6,220,800 um2, core 1,408.8 x 1,878.7 um | same | sign-off | met |
| utilization | start at 53 % | 59.5 % placed (the SRAM column sets the core) | 59.5 % | sign-off | as designed |
| clock gating | at least 90 % of flops behind a gate | 96.9 % of 5,603 (58 spare flops among them, 3 in use) | 96.8 % of 5,603 | own check | met |
| idle power | at most 15 % of full-load cell power | 11.2 % (1.62 of 14.52 mW) | 11.2 % (1.62 of 14.47 mW) | own check | met |
| SD power | at most 40 % of full-load cell power | 36.6 % (5.31 mW) | 36.6 % (5.29 mW) | own check | met |
| SRAM enables | only on access cycles, in each workload | none of 11 enabled off an access, in 3 workloads | same | own check | met |
| static IR drop | 2 % per rail at 1.25 x full load | 0.191 % on VDD (sign-off); 0.240 % and 0.152 % at 1.25 x | 0.190 %; 0.239 % and 0.152 % | sign-off, own report | met |
| output latency | at most 6 core cycles | 3 | 3 | own check | met |
| BIST | simulated on the final netlist | March C- passes on all 11; each planted fault fails its SRAM alone | same | own check, sign-off gatesim | met |
| scan | chains flushed on the final netlist | 10 chains, 5,527 flops, 17 capture patterns opening 468 of 468 gates | 10 chains, 5,524 flops | own checks | met |
| reset | no control output unknown after reset | none unknown on the RTL, synthesized and final netlists | same | own check | met |
| checks before reset | no assertion judges a random start state | 0 of 5 seeds fail | 0 of 5 | own check | met |
| DRC | kit deck, no waiver | 0 markers (591 rules and density) | 0 markers; extra rules 0 markers | sign-off | met |
| LVS | clean | 23 of 23 items pass | 23 of 23 | sign-off | met |
| coverage | 90 % of lines and branches | 97.0 % lines, 94.7 % branches by the own bench alone, on the twice-patched copy | 97.0 % and 94.7 % | sign-off | met |
| mutants | 85 % of all, 70 % in control logic | 86.7 % (26 of 30) and 75.0 % (15 of 20) by the own bench alone | 86.7 % and 75.0 % | sign-off | met at the release bar |
| ECO cells added, removed, resized, moved | 0 each | 0, 0, 0, 0 | 1,619, 211, 0, 0 (functional ECO) | sign-off frozen | met |
| ECO nets rerouted | the plan's target, at most 150 | 101 | 1,533 | sign-off frozen | met |
| upper masks and base layers | unchanged from release 1.3 | Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2, base layers and placement: 0 changes | not held | sign-off frozen | met |

## What is closed and what is open

Release 1.2's RTL is locked with the specification's limits and stays as it is, and so are release
1.3's patches in eco/. Release 1.4's changes are the patches in eco/metal/ and the edit files in
eco/metal/edits/, each with the reason for it in the plan's Release 1.4 ECO and in its commit.

Closed in release 1.4 (design plan, Release 1.4 ECO; run record "Release 1.4"):

- At one input word per core cycle, legal rows of 750 pixels at an H_OFFSET of 28 to 30 keep
  their last output pixels: the input FIFO holds its words for 6 cycles after each line end.
  line_end_28, line_end_29 and line_end_30 fail on release 1.3 and pass.
- Review case E-1: a field whose first row gives no output pixel starts at its next row that gives
  one. first_row_2 and first_row_12 pass and have left the list of misses.
- A stream that stops one row after a found and cut picture line no longer overruns
  (stream_stop_next_row passes), and a retry that misses counts one underrun (vin_reset_shown).
- The first field after an input loss or a core reset, when it starts late, counts no overrun
  and raises no drop, however late (late_after_loss, late_after_core_reset, late_after_reset_20
  fail on release 1.3 and pass); so do fields written while the coefficients are invalid after a
  BIST run (bist_late_reload).
- Review case E-4, vin_clk side: after a core reset INPUT_DROPPED counts only the words of that
  reset (core_reset_dropped reads 56 for 16 words on release 1.3, 16 now).
- The crossed-reset paths through clear pins are timed by an own check in every mode at the slow
  and fast corners on sign-off's parasitics (release 1.3: -1.240 ns). The reset offset sweeps
  reset_vin and reset_ring run in gate simulation with the layout's delays at both corners, and the
  hand-off views are read back by the placer and the timer.
- Review cases E-5 to E-16 from the review of the plan's Release 1.4 ECO are in the design review
  table; E-5 to E-10, E-15 and E-16 are closed, and E-11 to E-14 belong to E-4's ring side.

Open:

- The crossed-reset paths of the input read side miss setup at the slow corner by 0.316 ns in
  func and bist (the own check; release 1.3: 1.240 ns). The metal-only change shortened the reset
  trunk and moved eight clear pins; rd_gray's clears still sit two buffers below its last strong
  buffer, and the path continues through the FIFO's empty term and the 30 gates of the
  dropped-word count. Three attempts gave -0.571, -0.570 and -0.316 ns. Closing it needs an
  all-layer change (a rebuilt reset tree for the read side, or a pipeline stage in the count). It
  stands in signoff/pending, and `make signoff` exits with an error for it (and for release 1.3's
  figure, which the same target times for comparison).
- Review case E-4, ring side: core_rst_n still asserts asynchronously into the ring node's response
  register. The draft fix failed review (E-12 to E-14) and was not carried; core_reset_reply cannot
  show the fault without delays.
- Mutant survivors: 20 (the merge's stale-luma drop) can never be reached, and 108 (the elastic
  pending-word cancel) changes a port only at a meeting of events that the interface specification
  does not decide (design plan, Release 1.4 ECO, Surviving mutants 20 and 108). 21, 23 and 28 and
  control survivors 91, 97, 102 and 106 are release 1.2's.
- vin_reset_shown accepts a repeated line's words as the line above's or black, since the
  specification does not say whether a released slot's words still show.
- A reading of the elastic buffer suggests that a line whose width is not a multiple of 3 (640
  pixels) can lose a full word when the reader fetches from its slot in the cycle between the last
  full word and the short last word. No run was made.
- The gate simulation with delays checks no SRAM setup or hold (the simulator applies none of the
  SRAM models' conditional checks), has no OCV or uncertainty, and runs vin_clk at 14.8 ns; the
  core_rst_n path to the frame-store pins was not measured.
- The scan capture check reads its expected values from the netlist's own D pins, so a D pin
  moved to another driven net passes it; the equivalence checks cover that wiring.
- The own bench's runs took 59 s in the release's whole run and 55 s in its `--release` run, over
  sign-off's 40 s guide, and CI took 2,129 s against its 20-minute aim.
- Sign-off's comparison of the synthesized netlist with the RTL rests on random simulation for the
  filters' product registers.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the design as released, release 1.4: the sign-off command's lock, design, bench, coverage
and mutants checks with the release configuration on the twice-patched copy (the last two with the
extra bench), the reference model's own tests, and every run of the twice-patched extra bench in the
project's simulator (a run listed in the copy's tests/extra/misses is reported and fails the step
only once it passes; the list is empty). It then runs release 1.2's synthesis and flow through
placement, the project's equivalence proofs of the synthesized and placed netlists against that RTL
(at the outputs and SRAM pins), the early sign-off of the placed design, and the floorplan and scan
check. On the release commit (0a1577e) `.ci/run` with an empty HOME passed in 2,129 s, with the
machine shared with the release run, over the 20-minute aim: the mutants check alone took 1,903 s.
The extra bench gave 26 passes and no listed miss.

| command | what it builds |
|---|---|
| `make` | synthesis through the sealed, filled GDS of the whole die, and the floorplan check |
| `make signoff` | `make`, the ECO stage on sign-off's parasitics (release 1.2's layout), release 1.3's functional ECO, release 1.4's metal-only ECO, the release configuration's whole run and its `--release` run, the own checks, power report, extra bench, crossed-reset timing of releases 1.3 and 1.4 and the reset sweeps with the layout's delays on release 1.4, and the views and their read-back |
| `make eco-all` | release 1.3: the patched copy, its synthesis, the functional patch and the ECO's layout, GDS and picture under build/eco |
| `make metal-all` | release 1.4: the twice-patched copy, its synthesis, and the metal-only ECO's layout, GDS, layer comparison and picture under build/metal (`make metal-patch` reports the size of a patch derived from the resynthesis) |
| `make checks` | the project's own checks of the targets that sign-off does not measure (of release 1.2's layout; `make metal-checks` runs them from the twice-patched copy on release 1.4's) |
| `make views`, `make check-views` | GDS, LEF, Liberty at three corners, netlist, SPEF at each corner and SDC of each mode, from release 1.4's layout, and their read-back |
| `make check-delay-sim` | reset_vin and reset_ring on release 1.4's netlist with the layout's delays at the slow and fast corners |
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
| eco/ | release 1.3's RTL and test patches, the functional patch script, the ECO script and its make rules; in eco/metal/, release 1.4's patches, edit files and metal-only ECO scripts |
| signoff/ | the sign-off configurations of release 1.2, of release 1.3's ECO and of release 1.4's, the locked limits and, while an item is open, the pending list |
| scripts/ | the project's own checks and reports |
| doc/ | the plan, the interface specification, the integration notes and the design review |
| runs/ | the run table, the run records, the layout and congestion pictures and report excerpts |
| tools/ | everything that names the synthesis, layout, simulation and equivalence programs |
