# Castine-VSC

Castine-VSC is a genlocked HD-to-SD down-converting video scaler, built as a full chip in IHP
SG13G2. It takes 1080i or SD 4:2:2 10-bit video from a frame store, scales it down with 64-phase
polyphase filters (6 taps horizontally, 4 vertically) and sends a 525- or 625-line BT.656 picture
to an SD encoder, with the output raster locked to house reference through an external VCXO. The
core runs at 135 MHz and holds 25,174 standard cells after synthesis (37,327 after layout) and 11
SRAMs inside an 84-pad ring on a 2,160 x 2,880 um die. The design is described in the Castine-VSC
design plan, its ports and registers in the Castine-VSC interface specification, and its use on a
board in the Castine-VSC integration notes, all in doc/.

![Layout after routing](runs/castine_final.png)

**Release 1.0 is commit cc9fe88. Status: not signed off.** One `make signoff` of a clean checkout
of that commit ends with SIGNOFF PASS from the sign-off command (29 checks passed), and so does
`signoff run --release` on its build, but the project's own power script misses the SD limit
(47.3 % of full-load cell power against 40 %), which stands in signoff/pending with its cause. Every other target is met. The figures below come from
that run (run record "Release 1.0").

## Targets and results

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock | 135 MHz (7.407 ns), setup at slow 1.08 V 125 C with OCV, 0.22 ns uncertainty | setup slack +0.533 ns, before and after the ECO stage (which changed nothing) | sign-off | met |
| hold | slow and fast corners, 50 ps uncertainty | +0.052 ns at the fast corner in shift and capture, +0.103 ns in func and bist | sign-off | met |
| throughput | at least 1.0 input pixel per core cycle | 1.0 | bench `+test=rate` | met |
| cells | about 32,000 standard cells, 11 SRAMs (planned 25,500 after synthesis at 6 taps, the most the specification allows) | 25,174 after synthesis, 37,327 placed; 11 SRAMs, 84 pads | sign-off | as planned |
| die | at most 6,220,800 um2 (2,160 x 2,880 um) | 6,220,800 um2, core 1,408.8 x 1,878.7 um | sign-off | met |
| utilization | start at 53 % | 58.8 % placed (the SRAM column sets the core) | sign-off | as designed |
| clock gating | at least 90 % of flops behind a gate | 94.8 % (of 5,526) | own check | met |
| idle power | at most 15 % of full-load cell power | 14.9 % (2.42 of 16.29 mW) | own check | met, 0.1 % to spare |
| SD power | at most 40 % of full-load cell power | 47.3 % (7.70 mW) | own check | open |
| SRAM enables | only on access cycles, in each workload | no enable or clock edge off an access in 3 workloads | own check | met |
| static IR drop | 2 % per rail at 1.25 x full load | 0.147 % on VDD and 0.122 % on VSS at full load; 0.184 % and 0.152 % at 1.25 x (estimates on the SRAMs' Liberty power) | sign-off, own report | met |
| output latency | at most 6 core cycles | 3 | own check | met |
| BIST | simulated on the final netlist | March C- passes on all 11 SRAMs; a planted fault fails its SRAM alone | own check, sign-off gatesim | met |
| scan | chains flushed on the final netlist | 10 chains, 5,505 flops, shift and one capture cycle | own checks | met |
| reset | no control output unknown after reset | none, on RTL and both netlists | own check | met |
| global route | no overflow before detailed routing | 0 | layout | met |
| DRC | kit deck, no waiver | 0 markers (591 rules and density) | sign-off | met |
| LVS | clean | 23 of 23 items pass | sign-off | met |
| coverage | 90 % of lines and branches | 97.1 % lines, 94.7 % branches | sign-off | met |
| mutants | 85 % of all, 70 % in control logic | 86.7 % (26 of 30), 75 % (15 of 20) | sign-off | met |


## What is closed and what is open

The RTL was frozen at commit d3552aa. Every change since names its reason (a sign-off report, a
review case or a failing test) in its commit.

Closed:

- The whole RTL at full size with all eleven SRAMs and the 84-pad ring, and a self-checking bench
  of twelve runs that pass on the RTL and, in sign-off's gatesim, on the synthesized and final
  netlists from random and all-ones starts.
- Clock gating reworked from a power breakdown of the earlier layout (run record "Power breakdown
  and the gating rework"): root gates for the input, scaler and elastic sections opened by each
  section's real work, gates above the filter stages that stay shut in bypass, and up to 32 flops
  behind an inferred gate. On the old bench window full-load cell power fell from 13.3 to 8.9 mW
  (trial layout p5). With the steady-state window of release 1.0, idle is 14.9 % of full load
  (40.0 % on r5) and SD 47.3 % (93.2 %).
- Routing, DRC and setup at their causes (run record "Routing, NW.b1 and setup at their causes"):
  no global-route overflow, no DRC marker, and setup met before the ECO stage, which ran and changed
  nothing.
- Review cases of three reviews of the plan and one of the gating rework (Castine-VSC design
  review), each with its test or run; the open ones are listed there with their reasons.
- Crossings, constraints, electrical rules, routing, antennas, the grid, LVS, DRC, coverage and
  mutants in sign-off; clock gating, SRAM enables, reset, scan shift and capture, BIST with planted
  faults, output latency and clock trees in the own checks.
- Equivalence of the netlists with the RTL. Sign-off compares them in functional mode (scan_en and
  test_mode low). It proves the final netlist equal to the synthesized one at every compare point,
  and the synthesized netlist equal to the RTL at all but 328 of 19,699 compare points. Those 328
  it compares in 64 random runs of 20,000 cycles, with no difference. They are the next states of
  the product registers of the three filters (96 luma, 96 chroma and 136 vertical bits). The
  project's equivalence proof (`make equiv`) proves that the synthesized netlist in every mode,
  and the placed netlist in functional mode, can replace the RTL: from any power-up state each acts
  at the 18 outputs and the 3,090 SRAM input pins as the RTL does from some power-up state. Its
  registers are matched freely rather than one to one, so it covers the 328 products only through
  what reaches those pins and gives no verdict on each product register. It passed in CI on commit
  f32a9bb, whose synthesized netlist and placement are those of release 1.0, byte for byte.
- Hand-off: power and IR drop for the three workloads, integration notes and `make views`.

Open:

- SD power at 47.3 % of full load against 40 % (signoff/pending). At SD the input section and the
  vin_clk tree run as at full load, and the always-running trunk, vout and reference path draw
  about 2.3 mW in every workload. The three attempts are recorded in the run records of the power
  breakdown and of routing, NW.b1 and setup.
- Sign-off's own checks all pass on release 1.0, under the release bar too (SIGNOFF PASS, 29
  checks); the chip is not signed off only because of the SD power ratio above.
- The twelve bench runs take about 50 s in Verilator, over sign-off's 40 s guide; bist and
  reset_vin each need a second output field.
- Sign-off's comparison of the synthesized netlist with the RTL rests on random simulation, not on
  a proof, for the 328 product registers of the filters (see Closed above).
- Mutant survivors that the ports cannot show under the specification are listed in the run
  record of release 1.0.


## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants checks, the reference
model's own tests, synthesis and the flow through placement, the project's equivalence proofs of
the synthesized and placed netlists against the RTL (at the outputs and SRAM pins), the early
sign-off of the placed design, and the floorplan and scan check.

| command | what it builds |
|---|---|
| `make` | synthesis through the sealed, filled GDS of the whole die, and the floorplan check |
| `make signoff` | `make`, the ECO stage on sign-off's parasitics, the whole sign-off run and the own checks |
| `make checks` | the project's own checks of the targets that sign-off does not measure |
| `make views` | GDS, LEF, Liberty at three corners, netlist, SPEF at each corner and SDC of each mode |
| `make power-report` | power and static IR drop of the three workloads, with an IR map |
| `make power-breakdown` | each workload's cell power by clock-tree level and unit |
| `python3 model/make_cases.py --out tests/cases` | the bench's vectors from the reference model |

`BUILD` (default `build`) sets the output folder and `THREADS` (default 4) the threads of every
program. `signoff/castine-extra.toml` runs the kit's extra DRC rules, which the working runs and the
release bar leave out at this size.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the synthesis,
place-and-route, simulation and equivalence programs named in tools/README.rst with their versions
and the steps that each runs. OpenROAD-flow-scripts with its ihp-sg13g2 platform runs the layout
stages, OpenROAD draws the pictures and analyses workload power and IR drop, KLayout draws the seal
ring and fill, and Verilator builds the bench for sign-off. Python 3 with pytest and numpy runs the
model and the checks.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog of castine_chip, one module per file |
| tb/ | the self-checking top-level testbench and the pad and cell models it uses locally |
| model/ | the bit-exact reference model and the generator of tests/cases/ |
| tests/cases/ | the bench's vectors, generated by model/make_cases.py |
| constraints/ | SDC by mode: func, shift, bist, capture, and the flow's own |
| flow/ | floorplan, pads, macros, keep-out, grid, scan, tree, routing, fill and ECO scripts |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| scripts/ | the project's own checks and reports |
| doc/ | the plan, the interface specification, the integration notes and the design review |
| runs/ | the run table, the run records, the layout and congestion pictures and report excerpts |
| tools/ | everything that names the synthesis, layout, simulation and equivalence programs |
