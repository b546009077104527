# Castine-VSC

Castine-VSC is a genlocked HD-to-SD down-converting video scaler, built as a full chip in IHP
SG13G2. It takes 1080i or SD 4:2:2 10-bit video from a frame store, scales it down with 64-phase
polyphase filters (6 taps horizontally, 4 vertically) and sends a 525- or 625-line BT.656 picture
to an SD encoder, with the output raster locked to house reference through an external VCXO. The
core runs at 135 MHz and holds about 37,000 standard cells after layout and 11 SRAMs inside an
84-pad ring on a 2,160 x 2,880 um die. The design is described in the Castine-VSC design plan, its
ports and registers in the Castine-VSC interface specification, and its use on a board in the
Castine-VSC integration notes, all in doc/.

![Release 1.9: release 1.7's layout with the core rings 5 um apart and the reset paths to the frame-store pins drawn again](runs/castine_r19.png)

**Release 1.9 is the commit that lands with this README; its layout and figures come from one
`make signoff` of a clean checkout of commit c43774c (run record "Release 1.9"). Status: SIGNOFF
PASS at the release bar; one of the project's own checks, scan capture, fails and stays open in
signoff/pending.** Release 1.9 is release 1.8's final layout with the paths from core_rst_n and
vin_rst_n to fs_drop and fs_repeat drawn again, so that both pins fall within the interface
specification's 9 ns of either reset pin's fall: 7.425 ns at the worst at the slow corner with the
constraints' derates, where releases 1.7 and 1.8 took 10.345 ns. An ECO stage takes out the 17
buffers between the frame-store port's reset synchronizer and the pad flops and draws three
repeater chains on straight lines, from the synchronizer to the pad flops and from each reset pad
to the gate of both resets, which is sized up. Every other cell keeps its master and place, and the
RTL is release 1.7's. The layout flow and the ECO stages time the path where `FS_RESET_TIMING` is
set, and the own check `make check-fs-reset` measures it on the layout handed on (design plan,
Release 1.9).

rtl/ is release 1.2's and stays locked, as do release 1.3's patches in eco/. Release 1.4's patches
in eco/metal/ and those of releases 1.5 to 1.7 in eco/release-1.5/, eco/release-1.6/ and
eco/release-1.7/ are applied after them to a copy, which release 1.7 laid out with release 1.2's
flow, the crossed-reset timing hook and the ECO stage on sign-off's own parasitics; release 1.8
adds the ring ECO stage and release 1.9 the ECO stage of the reset paths to the frame-store pins.
`make signoff` therefore builds release 1.7's layout first. The scripts of releases 1.3 to 1.6 stay
in the tree with their own make targets, outside `make signoff` and CI; they were last run as
releases at commits 1b0c2c4 (release 1.3), 0a1577e (release 1.4), 67c9e80 (release 1.5) and 4a7e5b2
(release 1.6). Release 1.7 was released at commit 42dee08 and release 1.8 at commit 2df6c9b.

The release configuration's whole run at the release bar (`--release`) in that `make signoff`
ended SIGNOFF PASS with 30 checks passed, lock and record among them. The own checks that follow it
in `make signoff` passed but for the scan capture check (as in releases 1.5 to 1.8), so
`make signoff` ends with a failure. The figures in runs/signoff.csv come from a `--record` run of
the working build (run record "Release 1.9"), whose final DEF is the same as that run's.

## Targets and results

| target | specification | release 1.9 | release 1.8 | run | status |
|---|---|---|---|---|---|
| core clock | 135 MHz (7.407 ns), setup at slow 1.08 V 125 C with OCV, 0.22 ns uncertainty | setup slack +0.836 ns | same | sign-off | met |
| hold | slow and fast corners, 50 ps uncertainty | +0.058 ns at the fast corner in func and bist, +0.079 ns in shift and capture | +0.055 ns and +0.079 ns | sign-off | met |
| crossed-reset paths | setup and hold through clear pins, as for every path | setup +1.024 ns at the slow corner in func and bist, hold +0.118 ns at the fast corner | same | own check | met |
| reset to the frame-store pins | fs_drop and fs_repeat low within 9 ns of a fall of core_rst_n or vin_rst_n, at the slow corner with the constraints' derates | 7.425 ns from vin_rst_n, 7.218 ns from core_rst_n (fs_drop, the later pin) | 9.915 ns and 10.345 ns | own check `make check-fs-reset` | met |
| throughput | at least 1.0 input pixel per core cycle | 1.0 | same | bench `+test=rate` | met |
| cells | about 32,000 standard cells, 11 SRAMs (planned 25,500 after synthesis at 6 taps) | 25,653 after synthesis, 37,240 placed; 11 SRAMs, 84 pads | 25,653 and 37,247 | sign-off | as planned |
| die | at most 6,220,800 um2 (2,160 x 2,880 um) | 6,220,800 um2, core 1,408.8 x 1,878.7 um | same | sign-off | met |
| utilization | start at 53 % | 58.9 % placed (the SRAM column sets the core) | same | sign-off | as designed |
| clock gating | at least 90 % of flops behind a gate | 97.8 % of 5,561 | same | own check | met |
| idle power | at most 15 % of full-load cell power | 12.3 % (1.758 of 14.325 mW) | 12.3 % (1.757 of 14.319 mW) | own check | met |
| SD power | at most 40 % of full-load cell power | 37.3 % (5.346 mW) | 37.3 % (5.344 mW) | own check | met |
| SRAM enables | only on access cycles, in each workload | none of 11 enabled off an access, in 3 workloads | same | own check | met |
| static IR drop | 2 % per rail at 1.25 x full load | 0.178 % on VDD and 0.148 % on VSS at 1.25 x (own report); 0.142 % and 0.118 % at full load (sign-off) | 0.177 % and 0.148 % at 1.25 x; same at full load | sign-off, own report | met |
| output latency | at most 6 core cycles | 3 | same | own check | met |
| BIST | simulated on the final netlist | March C- passes on all 11; each planted fault fails its SRAM alone | same | own check, sign-off gatesim | met |
| scan | chains flushed on the final netlist | 10 chains, 5,538 flops shifted; the capture check reads no figure | same | own checks | capture check fails (signoff/pending) |
| reset | no control output unknown after reset | none unknown on the RTL, synthesized and final netlists | same | own check | met |
| checks before reset | no assertion judges a random start state | 0 of 5 seeds fail | same | own check | met |
| DRC | kit deck, no waiver | 0 markers (3 of 3 items; the kit's extra rules not run) | same | sign-off | met |
| TopMetal2 wide-line space | the kit's recommended rule TM2.bR: 5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um | 0 markers | same (release 1.7: 2 markers, the core rings 3 um apart) | own check `make check-wide-spacing` (sign-off's DRC does not show the rule) | met |
| LVS | clean | 23 of 23 items pass | same | sign-off | met |
| coverage | 90 % of lines and branches | 97.4 % lines, 95.2 % branches by the own bench alone | same | sign-off | met |
| mutants | 85 % of all, 70 % in control logic | 86.7 % (26 of 30) and 75.0 % (15 of 20) by the own bench alone, which binds at a release | same | sign-off | met |

## What is closed and what is open

Release 1.2's RTL is locked with the specification's limits and stays as it is, and so are release
1.3's patches in eco/. Release 1.4's patches in eco/metal/ and those of releases 1.5 to 1.7 in
eco/release-1.5/, eco/release-1.6/ and eco/release-1.7/ are applied after them, each with its reason
in the plan and in its commit.

Closed in release 1.9 (design plan, Release 1.9; run record "Release 1.9"):

- fs_drop and fs_repeat are low within the interface specification's 9 ns of a fall of core_rst_n
  or vin_rst_n at the slow corner with the constraints' derates: 7.425 ns at the worst, where
  releases 1.7 and 1.8 took 10.345 ns. The own check `make check-fs-reset` fails on release 1.8's
  layout and passes on the layout handed on, and the layout flow and the ECO stages bound the path
  where `FS_RESET_TIMING` is set. The reset sweeps with the layout's delays keep their 9.0 ns check.

Closed in release 1.8 (design plan, Release 1.8; run record "Release 1.8"):

- The VDD and VSS core rings lie 5 um apart, so TopMetal2 keeps the kit's recommended rule TM2.bR:
  the own check finds no marker on the GDS handed on, where it finds the two of release 1.7's GDS,
  at (1,079.76, 482.46) and (1,079.76, 2,394.12) um.

Closed in release 1.7 (design plan, Release 1.7; run record "Release 1.7"):

- A field answered so late that it still sends rows after the next field request gives underruns
  alone: no overrun, no drop and no count in ELASTIC_OVERRUN or DROP_REQUESTS, for a late field of
  either parity. The own bench's fields run now ends with two such fields and fails on release 1.6.
- The crossed-reset paths through clear pins meet setup and hold at both corners in every mode on
  the new layout, since the layout flow times them (+1.024 ns; release 1.6: -1.369 ns).

Closed in release 1.6 (design plan, Release 1.6; run records "Release 1.6" and "Release 1.6, make
signoff of a clean checkout"): no field, drop or repeat request taken before vin_clk stops goes out
after the restart (the extra bench's field_at_stop, which fails on release 1.5, and drop_at_stop, no
longer a listed miss; the own bench's fields run, which ends with a field request in flight at a
stop and fails on release 1.5). With a repeat ahead of it, a field request still reaches the pins
within 1 us at a 10 MHz vin_clk (the extra bench's field_lead_slow: 819 ns and 796 ns). The reset sweep reset_vin with
the layout's delays passes at both corners on the new layout.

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

- Sign-off's DRC of this die shows no TM2.bR marker, and neither does the kit's deck run alone with
  its recommended rules in the installed KLayout. The own check `make check-wide-spacing` stands in
  for that rule alone, and runs in `make signoff`.
- The scan capture check reads no figure: it stops at a clock gate's enable cone that reaches the
  input port's core-side reset synchronizer, which is outside the chains.
- The reference model's field-lead check and the SD cases it passed still use the earlier rule and
  FS_LEAD 3, where the interface specification now gives FS_LEAD 4 for SD 525 at 1:1.
- The new layout carries no spare cells; release 1.3's bank came from that release's ECO script.
- Review case E-4, ring side: core_rst_n still asserts asynchronously into the ring node's response
  register.
- Mutant survivors 19 (the merge's stale-luma drop, unreachable), 21, 23 and 28, and control
  survivors 91, 101, 105 and 107 (the elastic pending-word cancel, whose port change the
  specification does not decide), as numbered in release 1.7's draw, which are release 1.6's.
  Control mutant 103 (pend_valid stuck at 1) is caught by the extra bench only, so the own bench
  alone leaves it too.
- vin_reset_shown accepts a repeated line's words as the line above's or black.
- Release 1.5's two setup violations in the reset sweep with delays were not traced; they do not
  occur on the layouts of releases 1.6 to 1.9. The gate simulation with delays checks no SRAM setup
  or hold, has no OCV, and runs vin_clk at 14.8 ns.
- For a late field whose first picture lines the reader has passed, the interface specification's
  start of underrun counting (the write of the field's first picture line) never comes; the chip
  counts from the field's start. The specification's Overrun and underrun section does not itself
  say that such a field's passed lines are not written; that follows from Requests and Where
  requests meet.
- The kit's extra DRC rules were not run on the layout of release 1.9. The own bench's runs took 81 s of
  simulation in release 1.9's run (59 s in release 1.8's), beside a CI run, over sign-off's 40 s guide. In a trial build of the
  bench for sign-off's simulator, the fields run took 33.8 s, against about 3 s before its two late
  fields, since each late field must run past the next request. CI is over its 20-minute aim.
- Sign-off's comparison of the synthesized netlist with the RTL rests on random simulation for the
  filters' product registers.
- `make r19-checks` and CI's extra-bench step read the release configuration through release 1.7's
  copy of the sources, so in a working build whose copy was made before signoff/castine-r19.toml
  the extra bench fails to start (seen on the working build of release 1.9); a clean checkout makes
  the copy afresh.
- The flow stages time the reset paths to the frame-store pins only where `FS_RESET_TIMING` is set.
  Release 1.9's layout comes from release 1.7's flow run, which did not have the hook, and only
  its ECO stage applies the bound. A trial layout with the hook from placement on closed the bound
  by itself, but was not signed off.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the design as released, release 1.9: the sign-off command's lock, design, bench, coverage
and mutants checks with the release configuration on the copy with release 1.7's patches (the last
two with the extra bench), the reference model's own tests, and every run of the copy's extra bench
in the project's simulator (a run listed in the copy's tests/extra/misses is reported and fails the
step only once it passes; none is listed). It then runs the copy's synthesis and flow through
placement in build/release-1.7, whose placement release 1.9 keeps but for the 11 cells of its ECO
stage, the project's equivalence proofs
of the synthesized and placed netlists against the copy's RTL (at the outputs and SRAM pins), the
floorplan and scan check, and the early sign-off of the placed design. `.ci/run` with an empty HOME,
in a clean checkout of commit c43774c, passed in 5,157 s, with a `make signoff` beside it for all
of that time; its mutants step took 4,743 s of that. The commits after c43774c change documents and
run records only.

| command | what it builds |
|---|---|
| `make` | release 1.9: the copy with release 1.7's patches, its synthesis through the sealed, filled GDS of the whole die with the crossed-reset paths timed, the floorplan check and the ECO stage on sign-off's parasitics in build/release-1.7 (release 1.7, `make r17-final`; `make r17-layout` stops before the ECO stage), then the ECO stage that draws the grid again with the core rings 5 um apart, with its GDS and picture, in build/release-1.8 (release 1.8, `make r18-final`), then sign-off's extraction of that layout and the ECO stage that draws the reset paths to the frame-store pins again, with its GDS and pictures, in build/release-1.9 (`FS_RESET_TIMING=1` also times those paths in the flow's placement, clock tree and global route stages; `make r16-layout` and `make r15-layout` build releases 1.6 and 1.5 without the crossed-reset paths, `make all` release 1.2's RTL in build/) |
| `make signoff` | `make`, the release configuration's whole run at the release bar (`--release`), the own checks, power report, extra bench, crossed-reset timing and reset sweeps with the layout's delays from the copy, the equivalence proof of the final netlist against the copy's RTL (`make r19-equiv`), the TopMetal2 wide-line check, the frame-store pin reset timing, and the views and their read-back |
| `make check-wide-spacing` | the kit's recommended rule TM2.bR measured on the GDS handed on (`WIDE_SPACING_GDS` names another) |
| `make check-fs-reset` | the four paths from core_rst_n and vin_rst_n to fs_drop and fs_repeat at the slow corner with the constraints' derates, on the netlist handed on and sign-off's extraction of it, against 9 ns (`FS_RESET_NETLIST`, `FS_RESET_SPEF` and `FS_RESET_OUT` name another layout) |
| `make release-1.4` | releases 1.2, 1.3 and 1.4 as their releases built them (`frozen`, `release-1.3`, `eco-all`, `metal-all`; `make metal-checks` runs release 1.4's own checks), outside `make signoff` |
| `make checks` | the project's own checks of the targets that sign-off does not measure (of release 1.2's layout; `make r19-checks` runs them from the copy on release 1.9's layout, `make r18-checks`, `make r17-checks`, `make r16-checks` and `make r15-checks` on the layouts of releases 1.8, 1.7, 1.6 and 1.5) |
| `make views`, `make check-views` | GDS, LEF, Liberty at three corners, netlist, SPEF at each corner and SDC of each mode, from release 1.9's layout, and their read-back |
| `make check-delay-sim` | reset_vin and reset_ring on release 1.9's netlist with the layout's delays at the slow and fast corners |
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
stages, OpenROAD draws the pictures and analyses workload power and IR drop, OpenSTA times the
crossed-reset paths, the reset paths to the frame-store pins and the views, KLayout draws the seal
ring and fill and its Python module measures the TopMetal2 wide-line space, Verilator builds the
bench for sign-off, z3 solves the scan capture check's patterns, and GNU patch applies the ECOs'
patches to the copies. Python 3 with pytest and numpy runs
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
| eco/ | release 1.3's RTL and test patches, the functional patch script, the ECO script and its make rules; in eco/metal/, release 1.4's patches, edit files and metal-only ECO scripts; in eco/release-1.5/ to eco/release-1.7/, the patches of releases 1.5 to 1.7 and the rules that lay out each patched copy; in eco/release-1.8/ and eco/release-1.9/, the rules of release 1.8's ring ECO stage and of release 1.9's ECO stage of the reset paths to the frame-store pins |
| signoff/ | the sign-off configurations of releases 1.2 to 1.9 (castine-r19.toml is the release's), the locked limits and, while an item is open, the pending list |
| scripts/ | the project's own checks and reports |
| doc/ | the plan, the interface specification, the integration notes and the design review |
| runs/ | the run table, the run records, the layout and congestion pictures and report excerpts |
| tools/ | everything that names the synthesis, layout, simulation and equivalence programs |
