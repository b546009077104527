# Castine-VSC

Castine-VSC is a genlocked HD-to-SD down-converting video scaler, built as a full chip in IHP
SG13G2. It takes 1080i or SD 4:2:2 10-bit video from a frame store, scales it down with 64-phase
polyphase filters (6 taps horizontally, 4 vertically) and sends a 525- or 625-line BT.656 picture
to an SD encoder, with the output raster locked to house reference through an external VCXO. The
core runs at 135 MHz and holds 25,377 standard cells after synthesis (38,583 after layout, 1,160
spare cells among them) and 11 SRAMs inside an 84-pad ring on a 2,160 x 2,880 um die. The design is described in the Castine-VSC
design plan, its ports and registers in the Castine-VSC interface specification, and its use on a
board in the Castine-VSC integration notes, all in doc/.

![Release 1.3 after routing, the ECO's cells in green and the spare cells in yellow](runs/castine_eco.png)

**Release 1.3 is commit 1b0c2c4. Status: signed off.** Release 1.3 is release 1.2's routed layout
with a functional ECO for the five design faults that release 1.2 listed (design plan, Release 1.3
ECO). Release 1.2's RTL, layout scripts and configuration stay as they were, and make rebuilds its
database. The RTL and test changes are patches in eco/ that make applies to a copy, and the layout
change is a script on release 1.2's final database, with a bank of spare cells for later metal-only
changes. signoff/castine-eco.toml is the ECO's configuration, with the same locked limits, a
[frozen] table on release 1.2's layout and the ECO's own targets. One `make signoff` of a clean
checkout of that commit rebuilt release 1.2's layout (its final DEF byte for byte), ran the ECO on
it, and ended SIGNOFF PASS both in the ECO configuration's whole run and in its `--release` run,
each in a folder of its own; every own check and the power report then passed on the ECO's layout
and netlist, the extra bench with its 3 listed misses, and the kit's extra DRC rules found 0 markers
on the same layout. The figures below come from that run (run record "Release 1.3"), with release
1.2 (commit 4389626) for comparison.

## Targets and results

| target | specification | release 1.3 | release 1.2 | run | status |
|---|---|---|---|---|---|
| core clock | 135 MHz (7.407 ns), setup at slow 1.08 V 125 C with OCV, 0.22 ns uncertainty | setup slack +0.264 ns | +0.435 ns | sign-off | met |
| hold | slow and fast corners, 50 ps uncertainty | +0.102 ns at the fast corner in func and bist, +0.095 ns in shift and capture | +0.098 and +0.104 ns | sign-off | met |
| throughput | at least 1.0 input pixel per core cycle | 1.0 | 1.0 | bench `+test=rate` | met |
| cells | about 32,000 standard cells, 11 SRAMs (planned 25,500 after synthesis at 6 taps) | 25,377 after synthesis, 38,583 placed with 1,160 spares; 11 SRAMs, 84 pads | 25,360 and 37,175 | sign-off | as planned |
| die | at most 6,220,800 um2 (2,160 x 2,880 um) | 6,220,800 um2, core 1,408.8 x 1,878.7 um | same | sign-off | met |
| utilization | start at 53 % | 59.5 % placed (the SRAM column sets the core) | 58.8 % | sign-off | as designed |
| clock gating | at least 90 % of flops behind a gate | 96.8 % of 5,603 (58 spare flops among them) | 97.8 % of 5,543 | own check | met |
| idle power | at most 15 % of full-load cell power | 11.2 % (1.62 of 14.47 mW) | 11.2 % (1.62 of 14.44 mW) | own check | met |
| SD power | at most 40 % of full-load cell power | 36.6 % (5.29 mW) | 36.5 % (5.27 mW) | own check | met |
| SRAM enables | only on access cycles, in each workload | none of 11 enabled off an access, in 3 workloads | same | own check | met |
| static IR drop | 2 % per rail at 1.25 x full load | 0.190 % and 0.121 % (sign-off); 0.239 % and 0.152 % at 1.25 x | 0.191 % and 0.121 % (sign-off); 0.239 % and 0.152 % at 1.25 x | sign-off, own report | met |
| output latency | at most 6 core cycles | 3 | 3 | own check | met |
| BIST | simulated on the final netlist | March C- passes on all 11; each planted fault fails its SRAM alone | same | own check, sign-off gatesim | met |
| scan | chains flushed on the final netlist | 10 chains, 5,524 flops, 17 capture patterns opening 468 of 468 gates | 10 chains, 5,522 flops, 17 capture patterns | own checks | met |
| reset | no control output unknown after reset | none unknown on the RTL, synthesized and final netlists | same | own check | met |
| checks before reset | no assertion judges a random start state | 0 of 5 seeds fail | 3 of 5 seeds fail | own check | met |
| DRC | kit deck, no waiver | 0 markers (591 rules and density); the extra rules (863) 0 markers | 0 markers; extra rules 0 markers | sign-off | met |
| LVS | clean | 23 of 23 items pass | 23 of 23 | sign-off | met |
| coverage | 90 % of lines and branches | 97.0 % lines, 94.7 % branches by the own bench alone, on the patched copy | 97.0 % and 94.7 % | sign-off | met |
| mutants | 85 % of all, 70 % in control logic | 86.7 % (26 of 30) and 75.0 % (15 of 20) by the own bench alone, on the patched copy | 90 % (27 of 30) and 80 % (16 of 20) | sign-off | met at the release bar |
| ECO cells added | the plan's target, at most 1,700 | 1,619 (the patch's cells, 1,160 spares and the repair's buffers) | no ECO | sign-off frozen | met |
| ECO cells removed | at most 250 | 211 | no ECO | sign-off frozen | met |
| ECO nets rerouted | at most 1,700 | 1,533 | no ECO | sign-off frozen | met |
| ECO cells moved | 0 | 0 | no ECO | sign-off frozen | met |

## What is closed and what is open

Release 1.2's RTL is locked with the specification's limits and stays as it is. Release 1.3's
changes are the patches in eco/, each with the reason for it in the plan's ECO sections and in its
commit.

Closed in release 1.3 (design plan, Release 1.3 ECO; run record "Release 1.3"):

- A late field of the matching parity now gives underruns only, however late it is answered. The
  elastic buffer releases the lines behind the reader at every new line, keeps the last line found
  for a repeat, and takes no line that the reader has passed. late_field_match passes and has left
  the list of misses.
- Review case P-3: the core_clk side of each crossing takes vin_rst_n or ring_rst_n at a core_clk
  edge, so a pixel word or a ring write is taken whole or not at all. The offset sweeps in reset_vin
  and reset_ring pass on release 1.2 too, since simulation without delays cannot show a half-settled
  value; the fault was shown by a trace of the netlist, and a gate simulation with the layout's
  delays was not run.
- An input reset of any length leaves input_lost clear while vin_clk runs (reset_vin holds it
  2.1 us).
- Lines that break the line-end rule at the full input rate no longer trip the merge's luma queue
  overflow: a line with no output keeps the line parity. illegal_step sends rows of 600, 2, 26 to
  48 and 600 pixels before a compared field.
- No check of the RTL judges before reset has acted; ``make check-random-start`` runs five random
  starts.
- Review cases E-1 to E-4 from the review of the ECO sections are in the design review table.
  E-2 (a found line freed by the first draft) and E-3 (a tolerance for the words taken after
  vin_rst_n falls) are closed.
- The ECO's sign-off: the [frozen] table holds ports, pins, pin order, outline and placement, the
  211 removed cells named with their reason; equivalence with the resynthesized patched RTL at
  every compare point; the patched bench in gate simulation of both netlists; and the own checks on
  the ECO's layout. The spare bank (58 clusters of 15 cells and their tie cells) passes sign-off's
  structure and equivalence checks without an entry.

Open:

- Review case E-1: a field whose first row gives no output pixel loses its field start, so that
  output field is not shown. The extra bench's first_row_2 and first_row_12 show it and are
  listed misses.
- A stream that stops one row after a found and cut picture line can leave the next missing line
  in a slot, so that a later line overruns and raises a drop (extra bench stream_stop_next_row, a
  listed miss). The first field after an input loss or a core reset, when it starts late, still
  overruns and stays black one field longer than the specification gives.
- At the full input rate, legal rows of 750 pixels at an H_OFFSET of 29 lose their last 2 pixels
  in every second row (found while the ECO was planned, in release 1.2 and 1.3 alike; no test
  yet).
- Review case E-4: core_rst_n still asserts asynchronously into the vin_clk side's dropped-word
  count and the ring node's response register.
- The core_clk registers that the crossed resets now clear at a clock edge are timed through
  their clear pins by neither the layout flow nor sign-off. On release 1.2's layout the path from
  the input read side's reset flop to INPUT_DROPPED took 7.35 ns at the slow corner, and release
  1.3 does not rebuild that reset tree.
- Mutant survivors on the patched copy: 20 (the merge's stale-luma drop, whose lines the bench
  does not show) and 108 (the elastic pending-word cancel) are new, beside 21, 23 and 28 and
  control survivors 91, 97, 102 and 106 of release 1.2.
- The scan capture check reads its expected values from the netlist's own D pins, so a D pin
  moved to another driven net passes it; the equivalence checks cover that wiring.
- The own bench's runs took 56 s in the release's whole run and 44 s in its `--release` run, over
  sign-off's 40 s guide for the bench check.
- Sign-off's comparison of the synthesized netlist with the RTL rests on random simulation for the
  filters' product registers.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the design as released, release 1.3: the sign-off command's lock, design, bench, coverage
and mutants checks with the ECO's configuration on the patched copy (the last two with the extra
bench), the reference model's own tests, and every run of the patched extra bench in the project's
simulator (a run listed in the patched copy's tests/extra/misses is reported and fails the step
only once it passes). It then runs release 1.2's synthesis and flow through placement, the
project's equivalence proofs of the synthesized and placed netlists against that RTL (at the
outputs and SRAM pins), the early sign-off of the placed design, and the floorplan and scan check.
On the release commit (1b0c2c4) `.ci/run` with an empty HOME passed in 1,176 s, with the machine
shared with the release run; the extra bench gave 13 passes and its 3 listed misses.

| command | what it builds |
|---|---|
| `make` | synthesis through the sealed, filled GDS of the whole die, and the floorplan check |
| `make signoff` | `make`, the ECO stage on sign-off's parasitics (release 1.2's layout), the functional ECO, the ECO configuration's whole run and its `--release` run, and the own checks, power report and extra bench on the ECO's layout |
| `make eco-all` | the patched copy, its synthesis, the functional patch and the ECO's layout, GDS and picture under build/eco |
| `make checks` | the project's own checks of the targets that sign-off does not measure (of release 1.2's layout; `make eco-checks` runs them from the patched copy on release 1.3's) |
| `make views` | GDS, LEF, Liberty at three corners, netlist, SPEF at each corner and SDC of each mode, from the ECO's layout |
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
patterns, and GNU patch applies the ECO's patches to the copy. Python 3 with pytest and numpy runs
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
| eco/ | release 1.3's RTL and test patches, the functional patch script, the ECO script and its make rules |
| signoff/ | the sign-off configurations of release 1.2 and of the ECO, the locked limits and, while an item is open, the pending list |
| scripts/ | the project's own checks and reports |
| doc/ | the plan, the interface specification, the integration notes and the design review |
| runs/ | the run table, the run records, the layout and congestion pictures and report excerpts |
| tools/ | everything that names the synthesis, layout, simulation and equivalence programs |
