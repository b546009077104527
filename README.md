# Castine-VSC

Castine-VSC is a genlocked HD-to-SD down-converting video scaler, built as a full chip in IHP
SG13G2. It takes 1080i or SD 4:2:2 10-bit video from a frame store, scales it down with 64-phase
polyphase filters (6 taps horizontally, 4 vertically) and sends a 525- or 625-line BT.656 picture
to an SD encoder, with the output raster locked to house reference through an external VCXO. The
core runs at 135 MHz and holds 25,360 standard cells after synthesis (37,175 after layout) and 11
SRAMs inside an 84-pad ring on a 2,160 x 2,880 um die. The design is described in the Castine-VSC
design plan, its ports and registers in the Castine-VSC interface specification, and its use on a
board in the Castine-VSC integration notes, all in doc/.

![Layout after routing](runs/castine_final.png)

**Release 1.2 is commit 4389626. Status: signed off.** Release 1.2 is release 1.1's design (RTL
and layout scripts unchanged, the same layout) with a testbench that catches the release bar's
mutants and a scan capture check that gives every chain capture edges. One `make signoff` of a
clean checkout of that commit, beside the locked specification files so that the lock check runs,
ends with SIGNOFF PASS from the sign-off command (30 checks passed, the lock check among them),
and the own checks all pass, scan capture among them. `signoff run --release` on its build ends
SIGNOFF PASS as well (30 passed), with the own testbench alone catching 27 of the 30 mutants and
16 of 20 in control logic. The kit's extra DRC rules passed on the same layout (863 rules, 0
markers), and CI (`.ci/run`) passed on the release commit in 20 minutes. No item is pending. The
figures below come from those runs (run record "Release 1.2"), with release 1.1 (commit b7b8cd2)
for comparison.

## Targets and results

| target | specification | release 1.2 | release 1.1 | run | status |
|---|---|---|---|---|---|
| core clock | 135 MHz (7.407 ns), setup at slow 1.08 V 125 C with OCV, 0.22 ns uncertainty | setup slack +0.435 ns, before and after the ECO stage (which changed nothing) | +0.435 ns | sign-off | met |
| hold | slow and fast corners, 50 ps uncertainty | +0.098 ns at the fast corner in func and bist, +0.104 ns in shift and capture | +0.098 and +0.104 ns | sign-off | met |
| throughput | at least 1.0 input pixel per core cycle | 1.0 | 1.0 | bench `+test=rate` | met |
| cells | about 32,000 standard cells, 11 SRAMs (planned 25,500 after synthesis at 6 taps) | 25,360 after synthesis, 37,175 placed; 11 SRAMs, 84 pads | same | sign-off | as planned |
| die | at most 6,220,800 um2 (2,160 x 2,880 um) | 6,220,800 um2, core 1,408.8 x 1,878.7 um | same | sign-off | met |
| utilization | start at 53 % | 58.8 % placed (the SRAM column sets the core) | 58.8 % | sign-off | as designed |
| clock gating | at least 90 % of flops behind a gate | 97.8 % of 5,543 | 97.8 % of 5,543 | own check | met |
| idle power | at most 15 % of full-load cell power | 11.2 % (1.62 of 14.44 mW) | 11.2 % (1.62 of 14.44 mW) | own check | met |
| SD power | at most 40 % of full-load cell power | 36.5 % (5.27 mW) | 36.5 % (5.27 mW) | own check | met |
| SRAM enables | only on access cycles, in each workload | no enable or clock edge off an access in 3 workloads | same | own check | met |
| static IR drop | 2 % per rail at 1.25 x full load | 0.191 % on VDD and 0.121 % on VSS at full load (sign-off); 0.239 % and 0.152 % at 1.25 x (own report, SRAMs on their Liberty power) | 0.191 % and 0.121 % (sign-off); 0.239 % and 0.152 % at 1.25 x | sign-off, own report | met |
| output latency | at most 6 core cycles | 3 | 3 | own check | met |
| BIST | simulated on the final netlist | March C- passes on all 11 SRAMs; a planted fault fails its SRAM alone | same | own check, sign-off gatesim | met |
| scan | chains flushed on the final netlist | 10 chains, 5,522 flops; shift passes, and 17 capture patterns clock every chain and open all 468 gates | capture check failed on chain 7 | own checks | met |
| reset | no control output unknown after reset | none, on RTL and both netlists | same | own check | met |
| global route | no overflow before detailed routing | 0 in the final congestion report | 0 | layout | met |
| DRC | kit deck, no waiver | 0 markers (591 rules and density); the kit's extra rules 0 markers (863 rules) | 0 markers, extra rules not run | sign-off, castine-extra | met |
| LVS | clean | 23 of 23 items pass | 23 of 23 | sign-off | met |
| coverage | 90 % of lines and branches | 97.0 % lines, 94.7 % branches by the own bench alone | 96.6 % and 94.4 % by the own bench | sign-off | met |
| mutants | 85 % of all, 70 % in control logic | 90 % (27 of 30) and 80 % (16 of 20) by the own bench alone | 80 % (24 of 30) and 70 % (14 of 20) by the own bench | sign-off | met at the release bar |

## What is closed and what is open

The RTL was frozen at commit d3552aa, and release 1.1's RTL is now locked with the specification's
limits. Every change since names its reason (a sign-off report, a review case or a failing test)
in its commit.

Closed:

- The whole RTL at full size with all eleven SRAMs and the 84-pad ring, with the design's own
  testbench of twelve runs and an extra bench of ten runs beside it (loss and regain of the input,
  the first and last lines of both fields, streams that stop inside a row, sparse words, sections
  shut during coefficient loading and BIST, field cuts, a late field and the reference path's edge
  arithmetic). Both pass on the RTL, and the own one in sign-off's gatesim on the synthesized and
  final netlists from random and all-ones starts.
- Mutants at the release bar (run record "Release 1.2"): the own testbench now checks the repeat
  rule after a late field, the slicer's edge arithmetic on known samples, a field of cut lines
  before a compared field, and the line-overrun count at a stray field, and each reset runs alone
  in mid-traffic with a ring access ending in the first cycle after its release. It catches
  27 of 30, and 16 of 20 in control logic, of the mutants drawn from the RTL. The three survivors (coef_c's clock-gate enable
  stuck high, scan_en stuck low at its pad, the ring link's core-side reset synchronizer never
  reset) change nothing that the interface specification places at a port, as the record explains.
- Scan capture: the check loads 17 patterns, 16 of them solved from the clock gates' enable logic,
  so that all 468 gates open and every flop of the ten chains is clocked in some pattern; every
  captured value matches the netlist.
- The kit's extra DRC rules on the release layout: 863 rules and density, 0 markers, in 72 minutes.
- Power recovered for release 1.1 (run record "Power recovery for release 1.1", plan sections
  Gates and Power budget): the input section woken by its write side, a vin_clk gate behind the
  capture stage, phase gates for vout and the reference path, shared event gates for the flags
  that run in idle, and the elastic gate opened by the vertical filter's output. SD fell from
  47.3 % to 36.5 % of full load and idle from 14.9 % to 11.2 %, and full load from 16.29 to
  14.44 mW.
- A fifth review of the changed gating (cases P-1 to P-9 of the Castine-VSC design review), with
  its cases covered by runs or listed; DR-3, DR-8 and DR-12 closed.
- The interface specification gives the outcome of INPUT_DROPPED for a field with no request
  during BIST, of LINE_OVERRUN at a field start with lines still due, and of the point at which a
  raster register write takes effect, and says which words count as dropped while the input is
  lost.
- The ECO stage times the ports as sign-off does, and the handed-off database and DEF keep the
  keep-out's placement and routing blockages (integration notes, Keep-out).
- Crossings, constraints, electrical rules, routing, antennas, the grid, LVS, DRC, coverage and
  mutants in sign-off's whole run; clock gating, SRAM enables, reset, scan shift and capture, BIST
  with planted faults, output latency, clock trees and the power ratios in the own checks.
- Equivalence of the netlists with the RTL. Sign-off compares them in functional mode (scan_en and
  test_mode low). It proves the final netlist equal to the synthesized one at every compare point,
  and the synthesized netlist equal to the RTL at all but 328 of 19,750 compare points. Those it
  compares in 64 random runs of 20,000 cycles, with no difference. They are the next states of
  the product registers of the three filters. The project's equivalence proof (`make equiv`)
  proves that the synthesized netlist in every mode, and the placed netlist in functional mode, can
  replace the RTL at the 18 outputs and the SRAM input pins, with registers matched freely, so it
  covers those product registers only through what reaches the pins.

Open (the RTL is locked, so the design faults below are listed, not fixed):

- A late field of the matching parity, answered three lines after its output field's first picture
  line, gives elastic overruns and a drop and leaves the next field black, where the interface
  specification gives underruns only. The extra bench's late_field_match shows it, and stays in as
  a listed miss (tests/extra/misses).
- Review case P-3: a reset passed to the other side of a crossing asserts asynchronously into
  core_clk logic, so a ring write or pixel caught at the assertion edge can be half applied.
- An input reset held longer than 1 us sets input_lost although vin_clk runs on, because the
  vin_clk activity toggle is held in that reset; the interface specification makes input loss
  1 us without a vin_clk edge. reset_vin uses a 20-cycle reset, and one of 80 cycles fails.
- Lines that break the line-end rule at the full input rate can trip the horizontal merge's "luma
  queue overflow" assertion, where the specification accepts such settings and allows only the
  cut line's last pixels to be lost. Where a cut line gives no output at all, the merge's one-bit
  line parity could pair the earlier line's leftover luma with the next line's chroma (seen in an
  internal trace, not at the ports).
- The elastic buffer's assertion a_no_duplicate_tag fires before reset when the RTL is simulated
  from a random start. Sign-off's runs start defined, and its netlist and mutant builds carry no
  assertions.
- The scan capture check reads its expected values from the netlist's own D pins, so a D pin
  moved to another driven net passes it; the equivalence checks cover that wiring.
- SD power stands 0.5 % above the plan's 36 % aim (inside the 40 % limit by 3.5 %).
- The own bench's twelve runs take 46 (52 in the release run) s in sign-off's bench check, over its 40 s guide
  (reset_vin alone takes about 15 s, since it compares two output fields), and the extra bench's
  ten about 180 s.
- Sign-off's comparison of the synthesized netlist with the RTL rests on random simulation, not on
  a proof, for the filters' product registers (see Closed above).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants checks (the last two
with the extra bench), the reference model's own tests, every run of the extra bench in the
project's simulator (a run listed in tests/extra/misses is reported and fails the step only once
it passes), synthesis and the flow through placement, the project's equivalence proofs of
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
| `make extra-bench` | every run of the extra bench in the project's simulator |
| `python3 model/make_field_cases.py` | the extra bench's vectors from the reference model |

`BUILD` (default `build`) sets the output folder and `THREADS` (default 4) the threads of every
program. `signoff/castine-extra.toml` runs the kit's extra DRC rules, which the working runs and the
release bar leave out at this size.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the synthesis,
place-and-route, simulation and equivalence programs named in tools/README.rst with their versions
and the steps that each runs. OpenROAD-flow-scripts with its ihp-sg13g2 platform runs the layout
stages, OpenROAD draws the pictures and analyses workload power and IR drop, KLayout draws the seal
ring and fill, Verilator builds the bench for sign-off, and z3 solves the scan capture check's
patterns. Python 3 with pytest and numpy runs the
model and the checks.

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
| signoff/ | the sign-off configuration, the locked limits and, while an item is open, the pending list |
| scripts/ | the project's own checks and reports |
| doc/ | the plan, the interface specification, the integration notes and the design review |
| runs/ | the run table, the run records, the layout and congestion pictures and report excerpts |
| tools/ | everything that names the synthesis, layout, simulation and equivalence programs |
