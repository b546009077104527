==========================
Castine-VSC design plan
==========================

Castine-VSC takes 1080i or SD 4:2:2 10-bit video from a frame store, scales it down to a 525-line
or 625-line picture and sends it as BT.656 to an SD encoder. The output raster is locked to house
reference through an external VCXO, from which the 135 MHz core clock (7.407 ns) is made. The chip
is one flat level named ``castine`` in IHP SG13G2, with about 32,000 standard cells and 11 SRAM
macros inside an 84-pad ring. The top module ``castine_chip`` holds the pad cells and one instance
of ``castine_core``, which holds all logic and every SRAM. At this size a partition would add
abstracts and a second set of views without saving run time, and flat timing is exact.

What is seen at the ports and registers, the formats and the exact arithmetic are given in the
Castine-VSC interface specification. This note covers the architecture, the clocks, the floorplan,
the layout as built and the sign-off set-up.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 40 12 10

   * - unit
     - module
     - clock
     - function
     - macros
     - planned cells
   * - input port
     - ``vin_port``
     - vin_clk, core_clk
     - capture of the 20-bit words, timing-code decode, 16-deep Gray-pointer FIFO into the core
       with an end-of-field marker, input loss detection
     - none
     - 1,500
   * - horizontal scaler
     - ``hscale``
     - core_clk
     - phase accumulator, luma filter and chroma filter (Cb and Cr interleaved), H_TAPS taps,
       64 phases
     - coef_y, coef_c
     - 12,000 at 6 taps
   * - vertical scaler
     - ``vscale``
     - core_clk
     - line-store control, 4-tap filter for Y and C, 64 phases, packing of 3 pixels a word
     - line0 to line3, coef_v
     - 8,000
   * - elastic line buffer
     - ``elastic``
     - core_clk, vin_clk
     - four line slots with picture line and field, field request, drop and repeat requests,
       overrun and underrun counts
     - elastic0 to elastic3
     - 2,000
   * - reference path
     - ``refpath``
     - core_clk, clk27, spi_clk
     - sync slicer with edge timing to 1/64 sample, field decode, PI loop, SPI master for the DAC
     - none
     - 2,500
   * - output
     - ``vout``
     - core_clk, clk27
     - 525/625 timing generator with genlock alignment, BT.656 formatter with TRS and clipping
     - none
     - 1,500
   * - control
     - ``ring_node``, ``regs``
     - ring_clk, core_clk
     - daisy-chained register ring, register file, coefficient loading, status
     - none
     - 3,000
   * - memory BIST
     - ``mbist``
     - core_clk
     - March C- on all 11 SRAMs through their BIST ports at 135 MHz
     - all
     - 3,000
   * - infrastructure
     - ``clk_div``, ``clk_mux``, ``cg_cell``, ``rst_sync``, ``sync_2ff``, ``sram_*``
     - all
     - clock divider, test clock muxes, clock gates, reset and signal synchronizers, SRAM wrappers
     -
     - 500

H_TAPS is the sizing parameter (4 to 6). It is 6, the largest count accepted and the one nearest
32,000 cells. The planned size is therefore about 25,500 cells after synthesis, below the
requirement's estimate, because the inferred clock gates replace the enable multiplexers (see
Layout results). The specification's cell limit of 64,000 is a ceiling for synthesis at twice the
estimate, not a planned size. The testbench and the reference model take H_TAPS
from the same package parameter.

Data path and rates
===================

* The frame store sends a BT.1120-style stream of 20-bit words with embedded timing codes, one
  field per field request from the chip, with its active lines paced at the output line rate
  times the vertical ratio. ``vin_port`` decodes the codes, and the FIFO carries line start, line
  end, field start and the F bit with each pixel.
* The end of a field is known only at the XYZ word of the first timing code with V = 1 after the
  field's pixels, three words after the last pixel has entered the FIFO. That word writes an
  end-of-field marker as a FIFO entry of its own, 25 bits like the others but with no pixel, so it
  keeps its place behind the last pixel and no pixel is held back for it. The core side passes it
  to the vertical scaler, which then makes the lines still due, and INPUT_DROPPED does not count
  it.
* The core accepts one pixel every core cycle and no unit stalls the FIFO. HD input at 74.25
  Mpixel/s occupies 55 % of the core cycles.
* Horizontal ratios run from 1:1 to 3:1 and vertical ratios from 1:1 to 2.445:1 (V_STEP
  0x0271F6). The vertical limit comes from the input link, since each 63.56 us output line needs
  ratio x 1,928 HD words. At 74.25/1.001 MHz a 525 slot of the largest step lasts exactly 1,928
  vin_clk cycles.
  A step outside these ranges is rejected and flagged. Upscaling is not supported.
* The picture written is at most 720 pixels by 243 (525) or 288 (625) lines. A narrower picture
  (640 pixels at 3:1) is centred on black.
* Each input line is flushed at its end with the edge pixel repeated, so the last output pixel
  never waits for the next line. Each field loads its own starting row, and rows beyond the field
  are taken as its last row once the field has ended.
* The phase accumulator keeps ``rel = out_pos - in_pos``, so the advance decision reads register
  bits only. Both next values are computed in parallel and one is selected, so the loop is one
  24-bit adder and a 2:1 multiplexer.
* Chroma is positioned once per output pair, at the even output pixel, and Cb and Cr of the pair
  share that phase.
* At 1:1 a filter is bypassed with its centre tap and a matched delay. Its multiplier and adder
  stages are clock-gated, no coefficient is read, and the vertical scaler reads no line store.
  This keeps SD input within 40 % of full-load power.
* Multipliers are 10 by 10 and pipelined, with the products and the adder tree in separate
  stages.
* The SRAM clock-to-output is 5.22 ns at the slow corner, which leaves under 2 ns of the cycle.
  Every SRAM output is captured by a register beside its pins with no logic in front of it.
  Address and data come straight from registers, and their hold requirement at the slow corner
  (0.85 ns on address, 1.05 ns on data) is met by hold buffers in the channel.
* Output latency from the timing generator's count to the pad is at most 6 core cycles. The
  elastic buffer is read one word period ahead, so its SRAM access sits outside that path.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 32 24 24

   * - instance
     - macro
     - used
     - access
   * - coef_y, coef_c
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 64 phases x H_TAPS x 10 bits
     - one read per output pixel or pair, written from the ring in a free cycle
   * - coef_v
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 64 phases x 4 x 10 bits in 16-bit fields
     - one read per output line
   * - line0 to line3
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 240 words x 3 pixels x 20 bits
     - one write or read per 3 pixels
   * - elastic0 to elastic3
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 240 words x 3 pixels x 20 bits
     - one write or read per 3 pixels

Each SRAM sits behind a wrapper that asserts A_MEN only in a cycle that accesses it. A_DLY is tied
high, the bit masks are tied to all ones, and A_CLK and A_BIST_CLK share one gated clock whose
enable is the request. The wrapper holds an assertion that no access falls in the cycle before or
after a change of A_BIST_EN.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 36 14 36

   * - clock
     - source
     - period (ns)
     - domain
   * - core_clk
     - pad, north
     - 7.407
     - almost all logic and every SRAM
   * - vin_clk
     - pad, west (forwarded by the frame store)
     - 13.468
     - input capture, FIFO write side, fs_drop and fs_repeat
   * - ring_clk
     - pad, north
     - 100
     - ring shift register
   * - clk27
     - core_clk divided by 5, 50 % duty through a falling-edge stage
     - 37.035
     - boundary registers of adc_data and vout_data
   * - spi_clk
     - core_clk divided by 10
     - 74.07
     - boundary registers of dac_mosi and dac_cs_n
   * - adc_clk
     - clk27 forwarded on a pad
     - 37.035
     - port timing only
   * - vout_clk
     - clk27 inverted, forwarded on a pad
     - 37.035
     - port timing only
   * - dac_sclk
     - spi_clk inverted, forwarded on a pad
     - 74.07
     - port timing only

``clk_div`` also gives one-cycle strobes (tick27 and tick_spi) in the core_clk cycle before each
rising edge of clk27 and spi_clk, so core logic hands words to the boundary registers over
synchronous single-cycle paths. A port on a divided clock is launched or captured by that clock's
boundary register, and needs no multicycle path. vout_clk is inverted so that its rising edge falls
in the middle of each BT.656 word. The 17 ns output budget then leaves about 1.5 ns for
clock-to-output and the skew between data and clock pads, so the vout_data flops sit beside their
pads. dac_sclk is inverted so that the DAC samples in the middle of each bit.

Each domain has its own reset pin (core_rst_n, vin_rst_n, ring_rst_n), asserted asynchronously and
released through ``rst_sync`` in its clock. The clk27 and spi_clk registers take the core reset.
Every crossing (the input FIFO, the ring-to-register handshake and the frame-store request path)
is reset on both sides when either reset is asserted, the other side's reset being passed across
through ``rst_sync``, and both sides stay in reset until both are released. Since the release 1.3 ECO the
core_clk side of each crossing takes the other side's pin through the first flop of its
``rst_sync``, so it enters reset at a core_clk edge. The vin_clk and ring_clk sides keep the
asynchronous assertion, because their clocks can stop. A transfer interrupted
by a reset is dropped, never half-applied, and no port accepts a transfer while the logic behind
it is in reset. The outcome of each reset alone is specified in the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 22 44

   * - mode
     - test_mode
     - scan_en
     - clocks
     - use
   * - func
     - 0
     - 0
     - as in the clock table
     - normal operation
   * - shift
     - 1
     - 1
     - core_clk, vin_clk and ring_clk at 40 ns from the tester, clk27 and spi_clk replaced by
       core_clk
     - scan load and unload, every port at 10 ns in and out
   * - capture
     - 1
     - 0
     - as in shift
     - one capture cycle, with the functional paths timed on the bypassed clocks
   * - bist
     - 0
     - 0
     - as in func
     - March C- through the SRAM BIST ports at 135 MHz

In test_mode ``clk_mux`` cells replace clk27 and spi_clk with core_clk. In shift and capture the
tester holds the three reset pins high, and the 20 flops of the reset synchronizers stay out of the
chains, so every internal reset stays released. No test pin enters a reset path, because synthesis
gates a register's clock only behind a clear that it can time.

The capture mode is timed because the bypass brings clk27 and spi_clk to their registers earlier
than the divider does, so a short path between a boundary register and refpath or vout that meets
hold in func can fail in capture. It is signed off at the slow and fast corners like the other
modes.

Timing constraints
==================

Each sign-off mode has its own constraint file over a shared set of clocks, port budgets and
crossings. Layout reads the functional constraints (test_mode at 0) with a few additions for the
test paths, and synthesis reads the layout constraints with the reset pins timed.

* core_clk, vin_clk and ring_clk are unrelated. Every crossing passes a synchronizer or a
  Gray-coded pointer, so its paths are bounded to one core_clk period without clock latency, and
  hold is not checked across it.
* Synthesis times each reset pin as an input of its own domain (castine_synth.sdc), since it gates
  a register's clock only where the register's clear is timed. Layout and sign-off bound the reset
  pins as asynchronous inputs to one core_clk period, with no hold check.
* vin_data to core_clk and ring_clk is a false path for setup. Those pins reach core_clk and
  ring_clk flops only as scan inputs, which the shift mode times at 40 ns.
* In layout scan_en is left free, so that placement and repair see the shift paths. It changes only
  between shift and capture at the tester's pace, so its paths are bounded at 30 ns and have no
  hold check. Timed as a 7.4 ns input it had drawn a chain of delay cells to every scan enable.
* The tester drives the scan inputs and adc_data with no hold margin. Layout therefore pads their
  hold with a 0 ns minimum input delay, on vin_data[7:0] and adc_data against core_clk and on
  vin_data[9] against ring_clk. vin_data[8] already has one against vin_clk.
* Once the clock trees stand, the constraints are read again so that the generated and forwarded
  clocks and the port budgets take the trees' latencies, and setup and hold are repaired after
  that. Hold repair keeps 0.1 ns above the constraints, which the SRAM address and data inputs
  need at the fast corner.

Clock tree and clock gating
===========================

Gates
-----

All gating uses ``cg_cell``, a wrapper around sg13g2_slgcp_1 whose test enable is scan_en. The
design is driven by the power breakdown of the first full layout (run record "Power breakdown and
the gating rework"), in which the core_clk trunk, reaching over 500 sinks across the core, and the
ungated flops on it took 4.4 mW in every workload, and the scaler's gate stayed open through every
SD line.

* Five root gates stop whole sections, and the always-running trunk reaches only them and the
  logic that must run in idle: the output timing and formatter (vout), the reference path, the ring
  node's core side, the reset synchronizers, the clock divider, the input-loss detector, the
  frame-store request queue with the elastic buffer's field bookkeeping and status counters, the
  field idle timeout and the root gates' own enable registers.
* The logic that runs in idle works at the 27 MHz word and sample rate, so most of it sits behind
  phase gates that pass one edge in five: vout's raster counters and decode (the advance cycle),
  its formatter decode and pixel pointer (format_load), its output word (word_load), the reference
  path's sample stage (the cycle after tick27) and its slicer (the cycle after that). The phase
  locked loop runs behind a gate of its own, open for its 13-cycle sequence once a line, for the
  cycles in which the slicer hands it an edge, a pulse or a line wrap, and to clear itself once
  when disabled.
* The input section's core side sleeps between bursts of words. The write side toggles a wake-up
  flag on every fourth word written, on a line end, an end-of-field marker, an overflow and a
  dropped-word count, and 32 vin_clk edges after a word that no wake-up has announced, so a stream
  that stops inside a line leaves no word behind. The flag crosses on two flops of the
  free-running clock, and each wake-up holds the section open for four cycles, enough for the
  write pointer to cross. The section also wakes, with the same four-cycle hold, eight cycles
  after the last vin_clk edge and at the rising edge of the loss, so no word waits in the FIFO
  through a loss (the 135-cycle loss threshold is longer than the 8 cycles, the 7-cycle wake-up
  path and the 16-word drain). From the toggle to the first read takes at most 7 core cycles, so
  at one word per core cycle the write side sees at most 13 of the 16 entries full. The field
  timer counts ticks of the 27 MHz phase on a gate of its own.
* The stream closes at once when the input is lost, and the rest of a line cut by the loss is
  counted as dropped, as for a line cut by a reset.
* On vin_clk, the capture flops, the read pointer's synchronizer (for the full flag), the write
  side's reset synchronizers, the activity and wake-up toggles and the frame-store request path
  (its synchronizer and the fs_drop and fs_repeat flops) run on every edge. The decoder,
  the end-of-line lookahead, the FIFO's write side and the overflow and cut-line counts sit behind a
  root gate whose enable register samples vin_valid beside the capture flop, so they see only the
  edges that take a captured word. Timing codes are decoded only from words with vin_valid high,
  as before. The enable register sits at the vin_clk root in the southwest, beside the vin_valid
  pad and the capture flops, and the gate's delay adds to the vin_clk latency that the fs_drop and
  fs_repeat output budget pays. The dropped-word count has a gate of its own.
* Registers that hold a constant while a function is disabled are written only when they differ,
  so the PLL's integrator, DAC word and lock counters stay gated with the loop off.
* The one-bit flags and pulses that must run in idle share gates opened only by the events that
  move them: the elastic buffer's field bookkeeping and request queue, the core's event flags,
  vout's strobes and line probe, the slicer's edge, wrap and field logic, the SPI frame, the ring
  node's handshake and the input port's loss detector, which stops with vin_clk. Registers behind a
  phase gate load on every edge it passes, with no second gate for the same condition.
* Registers that load on an event that a root gate already passes hang below that gate rather than
  on the trunk: the output fetch's word register (rd_valid) below the elastic gate and the scaler's
  input register (pix_valid) below the input gate. Assertions check that every read, read answer,
  scaler write and input pixel meets its section's gate open.
* Each is a ``root_gate``, which holds the gate and the register that drives its enable. The gate
  passes the edge at the end of cycle t+1 when the enable was high in cycle t, so every term is an
  event of the next cycle, taken one stage before the section sees it (see the table). The gated
  subtree's insertion delay never comes out of the path from the enable register to the gate.
  After global placement each enable register is moved beside its gate.
* Fine-grained gates cover the valid-qualified pipeline registers. Registers are written with an
  enable (``if (valid) q <= d``) so that synthesis infers the gates, up to 32 flops behind one.
* Each SRAM wrapper gates its macro's clock with the request, so an idle macro sees no clock edge,
  and gates its capture registers with the read. The wrappers hang on their section's gated clock.
* The filters' tap, product and sum stages have gates of their own that stay shut while the filter
  is bypassed (1:1), so their inner gates see no clock edge at SD.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - root gate
     - section
     - enable for the next cycle
   * - input
     - core side of ``vin_port``: FIFO read side, stream, pixel stage, count transfers, status
       counters
     - a wake-up from the write side and the four cycles after it; a word in the FIFO; a pixel or
       marker in the output register; eight cycles after the last vin_clk edge; the loss of the
       input; the ring's bus request, one cycle before a counter clear
   * - input word (vin_clk)
     - decoder, end-of-line lookahead, FIFO write side and entry gates, overflow and cut-line counts
     - vin_valid at the pad, sampled beside the capture flop
   * - advance, format, word (vout)
     - raster counters and next-line decode; formatter decode, pixel pointer and current word;
       output word
     - the tick27 delay line, one stage ahead of advance, format_load and word_load
   * - sample, slice (reference path)
     - ADC sample, previous sample and indices; pulse state and width
     - tick27; the sample load
   * - loop (reference path)
     - the PLL's sequence, integrator, DAC word and lock detector
     - a rising pulse edge or a line wrap in the next cycle, the sequence running, or a clear
       pending with the loop disabled
   * - scaler
     - ``hscale`` and ``vscale`` with coef_y, coef_c, coef_v and line0 to line3
     - the input port's output register holding a pixel or end-of-field marker, one cycle before
       the scaler's input register; 32 cycles after the last of them (the horizontal pipeline takes
       22); a line-end flush; a field flush or the wait for its last row; a row or an output in the
       vertical pipeline; the field idle timeout; an input cut, which reaches the scaler one cycle
       late; a register write, one cycle before the coefficient write it may start; a coefficient
       write waiting; BIST
   * - elastic
     - ``elastic`` with elastic0 to elastic3, except the request queue, the field bookkeeping and
       the status counters, and the output fetch's word register
     - vout's read request of the next cycle; a read request; the vertical filter's output of the
       next cycle or this one; a read or packed write in flight; a field start, an input cut or a
       change of input_lost, each of which reaches the gated side one cycle late; BIST
   * - register file
     - write side of ``regs``
     - the ring's bus request and the cycle after it, and the end of a BIST run
   * - BIST
     - ``mbist`` sequencer
     - a start and the run itself

A section stopped by its gate holds its registers. Its last stage never holds a valid output
while it is shut, because the vertical pipeline's valid bits keep the scaler's gate open, so the
elastic buffer sees each output once. The end-of-field marker closes every field in normal
running. The fallback for a field that no timing code closes, 18,000 cycles without a pixel (more
than the 17,280 cycles that legal pacing allows between two rows' pixels, in 625 at 1:1), is
counted on the running clock, and its expiry
holds the scaler's gate open until the field is closed and its lines still due are made.

In test_mode the SRAM wrappers hold A_MEN, A_BIST_EN and A_BIST_MEN low. Scan shift opens every
gate through scan_en, so the macros are clocked at the tester's rate, and their access rule and
contents are kept.

Power budget
------------

The limits are 15 % (idle) and 40 % (SD) of full-load standard-cell power. Before the rework the
budget by section came to 8.9 mW at full load, 3.8 mW (43 %) at SD and 1.3 mW (15 %) in idle, so
it did not reach the SD limit with margin even on paper (review case G-4). The table gives the
final layout, from the power script's activity and the power breakdown on release 1.0 (typical
corner, mW; a subtree counts its buffers, gates and flops, not its combinational logic).

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - part
     - full load
     - SD
     - idle
   * - core_clk trunk (91 cells, always running)
     - 1.15
     - 1.15
     - 1.15
   * - input root gate's subtree
     - 1.27
     - 1.12
     - 0.00
   * - scaler root gate's subtree
     - 6.83
     - 1.47
     - 0.00
   * - elastic root gate's subtree
     - 1.14
     - 0.45
     - 0.00
   * - register file and BIST subtrees
     - 0.01
     - 0.01
     - 0.00
   * - vin_clk tree and the flops on it
     - 1.21
     - 1.05
     - 0.00
   * - always-running flops and gates (vout, reference path, ring, loss detector, divider), the
       clk27, spi_clk and ring_clk trees, and every section's combinational logic
     - 4.68
     - 2.44
     - 1.26
   * - total
     - 16.29
     - 7.70 (47.3 %)
     - 2.42 (14.9 %)

Idle met its limit by 0.1 % and SD missed by 7.3 %. At SD the input section and the vin_clk tree
ran as at full load, because vin_clk runs at 74.25 MHz in both and the input section's gate
followed vin_clk. The always-running trunk reached 210 sinks (104 clock gates, 104 flops) in the
east strip, about 2 mm of tree from the core_clk pad, and 89 of the gates belonged to vout and the
reference path, whose registers load once a word or a sample.

The two ratios must be budgeted together. A saving that lowers full load F without lowering idle
I raises I/F, so with I = 2.42 mW the 0.1 % of margin allowed F to fall by only 0.16 mW. Release
1.1 therefore takes most of its saving from terms that idle shares, and its budget aims a tenth
inside each limit: SD at most 36 % and idle at most 13.5 %, so that a different window or corner
does not flip the result.

.. list-table:: Budget for release 1.1 on paper (mW, typical corner), from the 1.0 figures above
   :header-rows: 1
   :widths: 52 16 16 16

   * - change
     - full load
     - SD
     - idle
   * - release 1.0
     - 16.29
     - 7.70
     - 2.42
   * - input section woken by the write side: open about a fifth of SD cycles, 0.9 of full load
       (1.12 mW at SD times 0.8, 1.27 at full load times 0.1); field timer at one edge in five
     - -0.12
     - -0.84
     - +0.01
   * - vin_clk gate behind the capture stage: 42 sinks left ungated of 163, the rest at the sixth
       of SD cycles that carry a word (1.05 mW at SD times 0.7 in the gated part times 5/6; at full
       load words come on nine edges in ten)
     - -0.08
     - -0.61
     - 0.00
   * - PLL registers held while the loop is disabled (integrator 0.157 and DAC word 0.087 mW in
       the full-load and SD runs, which run without a reference)
     - -0.25
     - -0.25
     - 0.00
   * - phase gates for vout and the reference path: about 60 of the 89 trunk gates and 30 of their
       flops behind six gates open one cycle in five (10 uW a trunk sink saved four times in five)
     - -0.35
     - -0.35
     - -0.35
   * - core_clk pad 342 um east, next to the east strip (a sixth of the trunk's run of about
       2 mm, less what the branch to the west strip gains)
     - -0.10
     - -0.10
     - -0.10
   * - first budget
     - 15.39
     - 5.55 (36.1 %)
     - 1.98 (12.9 %)
   * - one-bit flags and pulses on the trunk under shared event gates (about 45 flops into 9
       gates, 13 uW a flop and its share of the trunk, saved nine times in ten)
     - -0.30
     - -0.30
     - -0.30
   * - elastic gate opened by the vertical filter's output instead of the scaler's enable (open
       in about a quarter of cycles at full load instead of 94 %, unchanged at SD)
     - -0.70
     - 0.00
     - 0.00
   * - vin_data capture flops behind a gate enabled by vin_valid (20 flops and their branch at
       five edges in six at SD)
     - 0.00
     - -0.10
     - 0.00
   * - output fetch's word register and the scaler's input register below the root gates that
       pass their events (nine gates off the trunk)
     - -0.10
     - -0.10
     - -0.10
   * - revised budget
     - 14.29
     - 5.05 (35.3 %)
     - 1.58 (11.1 %)

The first budget, written before any layout, missed the 36 % aim at SD by a tenth. It rested on
the input section's duty, which follows the frame store's burst of each SD line at the full vin_clk
rate (a sixth of vin_clk cycles, 16 % of core cycles), on the vin_clk gate, and on a phase-gate
term taken at half of what 90 sinks at 10 uW, saved four cycles in five, would give (0.72 mW). The
last four rows were added from the breakdowns of the first two trial layouts (run record "Power
recovery for release 1.1"), and the revised budget reaches both aims, with 4.7 % of F to spare at
SD and 3.9 % in idle. The pad term did not come: the pad went back to its old site (Trees). Terms
that idle shares lower both ratios, but the PLL, input and elastic terms lower full load alone and
raise idle's ratio.

Release 1.1 measures as follows, by the power script and the breakdown on its final netlist (mW,
typical corner; a subtree counts its buffers, gates and flops, not its combinational logic):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - part
     - full load
     - SD
     - idle
   * - core_clk trunk (58 cells, always running)
     - 0.76 (1.15)
     - 0.76 (1.15)
     - 0.76 (1.15)
   * - input root gate's subtree
     - 1.18 (1.27)
     - 0.20 (1.12)
     - 0.00 (0.00)
   * - scaler root gate's subtree
     - 7.10 (6.83)
     - 1.52 (1.47)
     - 0.00 (0.00)
   * - elastic root gate's subtree
     - 0.41 (1.14)
     - 0.48 (0.45)
     - 0.00 (0.00)
   * - register file and BIST subtrees
     - 0.01 (0.01)
     - 0.01 (0.01)
     - 0.00 (0.00)
   * - phase and loop gates' subtrees (vout, reference path)
     - 0.30 (new)
     - 0.30 (new)
     - 0.26 (new)
   * - vin_clk tree and every flop on it, the FIFO's entries included
     - 1.66 (1.73)
     - 0.66 (1.14)
     - 0.00 (0.00)
   * - always-running flops and gates, the clk27, spi_clk and ring_clk trees, and every section's
       combinational logic
     - 3.03 (4.16)
     - 1.33 (2.36)
     - 0.59 (1.27)
   * - total
     - 14.44 (16.29)
     - 5.27, 36.5 % (7.70, 47.3 %)
     - 1.62, 11.2 % (2.42, 14.9 %)

Release 1.0's figures are in parentheses, with the FIFO's entries counted on vin_clk (the table
of release 1.0 above left them with the other flops). SD has 3.5 % of full load to spare and idle
3.8 %. SD stays 0.5 % above the 36 % aim, because the elastic gate's new enable took 0.7 mW off
full load alone: at SD its subtree still runs for the frame store's paced writes and vout's reads.

Trees
-----

* The core_clk tree is rooted at the north pad near the middle of the edge and serves the west
  strip, the column channels and the east strip. The pad was tried four sites further east, next to
  the east strip, which holds the logic that runs in every workload. The always-running trunk was
  no cheaper there (0.826 mW against 0.812 mW in two layouts of the same RTL), and the root sat over
  the corridor that is the east strip's only way north, so the pad stayed.
* vin_clk enters at the southernmost signal site of the west edge and serves the input capture
  flops beside the west pads, the FIFO write side and the request flops of fs_drop and fs_repeat at
  the west end of the south edge. The branch stays in the southwest, so the 6.5 ns output budget
  is not spent on the tree.
* clk27 and spi_clk are made by ``clk_div`` in the southeast, between the ADC pads and the video
  and SPI pads. The forwarded clocks adc_clk, vout_clk and dac_sclk leave through pads of the same
  type as their data. After global placement the vout_data flops and the vout_clk inverter are
  moved beside their pads, so that data and clock leave the core together.
* ring_clk serves the ring node.

Sinks are clustered in groups of 8, because the Liberty fanout limit of 8 binds clock nets too. No
buffer distance is set. With one of 160 um the tree builder strung 39 levels on core_clk (4.1 ns of
latency). The trees of release 1.0 at the slow corner, as the project's clock-tree check reads
them (arrival at the clock pins from the clock pad's input, in ns):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - clock
     - sinks
     - buffers
     - gates
     - arrival (ns)
   * - core_clk
     - 4,875
     - 1,746
     - 445
     - 3.79 to 4.56, skew 0.77
   * - vin_clk
     - 547
     - 166
     - 16
     - 3.04 to 3.54, skew 0.50
   * - ring_clk
     - 104
     - 24
     - 2
     - 2.71 to 3.10, skew 0.38

Pads
====

Inputs use sg13g2_IOPadIn and outputs sg13g2_IOPadOut16mA, each 80 x 180 um, with 180 x 180 um
corner cells. Core supply pads are sg13g2_IOPadVdd and sg13g2_IOPadVss, and pad-ring supply pads
sg13g2_IOPadIOVdd and sg13g2_IOPadIOVss. Pad instances are named ``u_pad_<port>`` (bit 3 of
vin_data is ``u_pad_vin_data_3``) and ``u_pad_<supply>_<side><n>``. The order below is the one the
pad script places. North and south run west to east, east and west run south to north.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - side
     - pads in order
   * - west (24)
     - vin_clk, vin_valid, vin_data[0] to vin_data[9], vdd_w0, vss_w0, vin_data[10] to vin_data[19]
   * - south (18)
     - fs_drop, fs_repeat, iovdd_s0, vdd_s0, vss_s0, adc_clk, adc_data[0] to adc_data[4], vdd_s1,
       vss_s1, adc_data[5] to adc_data[9]
   * - east (24)
     - dac_cs_n, dac_mosi, dac_sclk, iovdd_e0, iovss_e0, vout_data[0], vout_data[1], iovdd_e1,
       iovss_e1, vout_data[2], vout_data[3], vdd_e0, vss_e0, vout_clk, vout_data[4], iovdd_e2,
       iovss_e2, vout_data[5], iovdd_e3, iovss_e3, vout_data[6] to vout_data[9]
   * - north (18)
     - iovdd_n0, iovss_n0, test_mode, scan_en, vin_rst_n, vdd_n0, vss_n0, core_rst_n, core_clk,
       iovdd_n1, iovss_n1, ring_rst_n, iovdd_n2, iovss_n2, ring_clk, ring_frame, ring_din, ring_dout

The rules behind the order:

* West carries the input video, east the output video and the SPI, south the ADC and the
  frame-store requests, north the ring, clocks, resets and test pins.
* vin_clk takes the southernmost west site and fs_drop and fs_repeat the westernmost south sites,
  which keeps the vin_clk branch to the request flops short.
* The four sites nearest the northeast corner on the north and east edges carry signals only,
  since no supply may land at the keep-out corner. On the east edge these are vout_data[6] to
  vout_data[9], whose boundary flops sit just south of the keep-out.
* Core supply pads sit in the middle of the west and east edges, in two pairs on the south edge
  (one at the column's west edge and one under its east half), and in one pair west of centre on
  the north edge. That gives five VDD and five VSS.
* The pad-ring supplies sit among the 16 mA drivers on the east edge, where all eleven video
  outputs switch together.

Each signal port is one Metal5 pin over its pad's own pin, at the outer edge of the ring, and the
bond pad meets the pad in their own metal. With a second pin on the bond pad, extraction took
every signal port for open and kept no parasitics on it.

Floorplan
=========

Sizes
-----

The core has the 4:3 aspect ratio (height to width) of the die. Its area is (standard-cell area +
macro area) / 0.53 unless the SRAM column and the north band need more height, and the floorplan
script takes the cell area from the synthesized netlist.

* Macro area: eight 256x64 macros of 784.48 x 118.78 um (93,181 um2 each) and three 64x64 macros
  of 784.48 x 64.36 um (50,489 um2 each) give 0.897 mm2.
* Cell area: 0.473 mm2 for about 25,400 standard cells after synthesis.
* Core by utilization: (0.473 + 0.897) / 0.53 = 2.585 mm2, so 1,392 x 1,857 um.
* Core by the column: the column (1,698.3 um, below) and a north band of 180 um need 1,878.3 um,
  more than 1,857 um, so the column sets the core. With the width at 3/4 of the height, snapped up
  to the 0.48 um site and the 3.78 um row, the core is 1,408.80 x 1,878.66 um.
* Utilization: 51.8 % at synthesis, below the 53 % start because the column sets the core. After
  the clock tree, repair and scan the cells cover 0.652 mm2 and the utilization is 58.5 %.
* Ring depth: the bond pad and seal-ring offset (70 + 70 um) plus the 180 um pad give 320 um from
  the die edge to the inner edge of the pad row. With 50 um more for the core ring and the pad
  escape, the core needs 370 um on each side.
* Die: the width is the larger of 1,408.80 + 2 x 370 = 2,148.8 um and what the height and the pad
  rows need, rounded up to 30 um, so 2,160 um. The height is 4/3 of that, 2,880 um. The core's
  lower left corner sits at (375.36, 498.96) um, which leaves about 376 um to the west and east
  edges and about 500 um to the north and south edges.
* Pad rows: a side needs its pads, its two corners and the ring offset at each end, so 18 x 80 +
  2 x 180 + 2 x 140 = 2,080 um north and south, and 24 x 80 + 2 x 180 + 2 x 140 = 2,560 um west and
  east. The die gives 2,160 and 2,880 um, so it is not pad-limited, and the pads are spread evenly
  with fillers between them.

SRAM column
-----------

The eleven SRAMs form one column, unrotated, in facing pairs (MX below, R0 above) that share an
80 um pin channel, with 15 um between pairs. From south to north the pairs are elastic0 and
elastic1, elastic2 and elastic3, line0 and line1, line2 and line3, coef_v and coef_y. coef_c comes
last with its own channel above it.

* Column height: 8 x 118.78 + 3 x 64.36 um of macros, 6 channels of 80 um and 5 gaps of 15 um give
  1,698.3 um. Each macro edge is snapped up to the row grid, so the column as placed is 1,719.9 um
  tall, with channels of 81.6 to 83.1 um and gaps of 15.0 to 17.3 um.
* The column sits on the core's south edge, which leaves a north band of 1,878.66 - 1,719.9 =
  158.8 um.
* The column is not centred. Its east edge stands 80 um west of the keep-out, and its west edge is
  then moved west onto the global router's 7.2 um gcell grid, which leaves a corridor of 83.9 um
  beside the keep-out and makes the west strip 258.7 um wide. That corridor is the only way north
  from the east strip. At 30 um and at 60 um it overflowed in global routing, where 134 nets cross
  its south end and a gcell offers about 18 vertical tracks. A gcell cut by the column's west edge
  kept only 13 of its 20 vertical tracks beside the line stores' read data.
* The gaps between pairs carry hard placement blockages. The back edges of two pairs face each
  other there without pins, and cells placed in the gaps choked the few horizontal tracks that the
  gaps offer to the wires passing through (2,960 tracks of overflow). The blockages follow the
  SRAMs' placed outline.
* Rows are cut 2.415 um above and below each SRAM and 2.04 um beside it, so no cell or fill comes
  within 1.8 um of the NWell that the SRAMs carry 0.225 um past their pin edge (rule NW.b1). The
  distances add the cells' own NWell reach past a row edge (0.39 um) or a cell side (0.24 um).

Strips and data flow
--------------------

* The west strip was planned for the input port, the FIFO and the horizontal scaler, beside the
  west pads.
* The east strip was planned for the vertical scaler in the middle, the elastic control and the
  output beside the elastic SRAMs, and the reference path in the southeast near the ADC and SPI
  pads.
* The ring, the register file and the BIST sequencer were planned for the north band and the north
  end of the west strip. The BIST comparators sit in the channels.
* Data flows west to east through the column. Line stores are written from the west mouth of their
  channel and read from the east mouth. DOUT capture registers, input launch registers and hold
  buffers sit inside each channel. The two SRAMs of a pair share their DIN launch registers, since
  their bits line up in x and only one is written at a time.

Placement is given no regions, so the units settle where timing and wire length put them. An
inclusive region that drew vout and the reference path together, so that the always-running clock
trunk would stay short, left 903 tracks of global-route overflow at its edge and moved cells up to
372 um in detailed placement, so it was dropped (run record "Routing, NW.b1 and setup at their
causes"). In the
routed layout the input port's registers sit mostly in the west strip and the reference path's in
the east strip, as planned. The ring node and the register file sit in the north half of the east
strip below the keep-out, about a third of the horizontal scaler's registers sit in the north band,
and about a third of the vertical scaler's sit in the west strip.

Channels
--------

The channel mouths are crossed by the horizontal signal layers, Metal3 and Metal5, on a 0.42 um
track pitch. An 80 um channel then holds 190 tracks a layer. Global routing keeps 70 % of Metal3
and 85 % of Metal5 (see Routing and fill), so it counts on 294 tracks at a mouth. The March
background enters each channel as one net and the bit masks are tied inside it, so a mouth carries
about 150 nets. Metal5 stripes of the grid lie only over the SRAMs, so the mouths are free of them.

Keep-out
--------

The keep-out is a square at the core's northeast corner, one fifth of the shorter core edge on a
side: 1,408.80 / 5 = 281.8 um. It has a placement blockage, no rows (the keep-out script cuts
them) and routing blockages on Metal1 to Metal5, so only TopMetal1 and TopMetal2 cross it.

The floorplan, macro placement, pad order and grid are written as scripts that find objects by
query and derive every coordinate from the LEF sizes and the core outline.

Routing and fill
================

* Metal1 to Metal5 take tracks on the cells' own grid, 0.48 um in x (the site width) and 0.42 um
  in y (a ninth of a row), so that every pin sits on a track. TopMetal1 and TopMetal2 keep the
  kit's pitches.
* Signals route on Metal2 to Metal5. Metal1 carries the cell pins and the rails.
* Global routing reduces the capacity of each layer as in the table. The reductions are applied
  at global routing only, so that placement does not spread cells by them.
* Fill cells are the plain sg13g2_fill_1 and sg13g2_fill_2, since the kit's decap cells break rule
  M1.b.
* The kit's metal fill covers Metal1 to TopMetal2. Its Activ and GatPoly step does not finish on a
  die this size, so our own fill places 5 um Activ and GatPoly squares in 400 um tiles, 1.5 um
  clear of every cell outline, and adds 1.2 um Metal2 and Metal3 squares where the kit's fill
  leaves a window under the density limit (over the SRAM column). The densities come out at
  39.5 % Activ, 17.9 % GatPoly and 40 to 48 % on Metal1 to Metal5.
* The kit's seal ring script takes its width along y, so it is given the die's height as width.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - layer
     - reduction
     - reason
   * - Metal2
     - 0.5
     - carries the pin escapes of every row and crowds first, so much of it is left to the
       detailed router
   * - Metal3
     - 0.2
     - crosses the channel mouths with Metal5. At 0.5 the coef_v and coef_y mouth overflowed by
       153 tracks, at 0.3 by 4 on the gated netlist of release 1.0, at 0.25 by none there, and by
       one or two tracks on a few edges with the gating of release 1.1
   * - Metal4
     - 0.05
     - no standard cell has a pin on it, and the line stores' read data runs beside the column on
       it and on Metal2
   * - Metal5
     - 0.1
     - crosses the channel mouths with Metal3

Release 1.0 used 0.55, 0.25 and 0.15 on Metal2, Metal3 and Metal5. With the gating of release 1.1
the trial layouts left one to seven gcell edges one or two tracks over those reserves, at the east
mouth of the coef_v and coef_y channel and beside the column's east edge, while detailed routing
left no violation, so each reserve is 0.05 smaller. Region adjustments were tried first: they take
capacity away on top of the layer's own and made those gcells worse.

Power grid and IR drop
======================

* Metal1 rails on the cell rows connect straight to TopMetal1 straps of 2.2 um, which meet
  TopMetal2 straps of 4.0 um. Both run at a pitch of 75.6 um. A core ring of 10 um on
  TopMetal1 and TopMetal2 is fed by the five VDD and five VSS pads. The VDD and VSS rings lie
  5 um apart, since the kit's recommended rule TM2.bR asks 5 um between TopMetal2 lines wider
  than 5 um that run side by side for more than 50 um (Release 1.8).
* Metal5 stripes of 2 um at a 10 um pitch lie across each SRAM, where they pick up its Metal4
  supply pins and meet the TopMetal1 straps. Metal5 carries no other supply, so it is left to the
  signals.
* The macro column draws its current from all four sides through TopMetal2, since no supply pad
  lands at the keep-out corner and all eleven macros switch together at full load.
* The limit is a static drop of 2 % per rail at 1.25 times full-load power. Static drop scales with
  current, so at the measured full-load power the limit is 2 % / 1.25 = 1.6 % of 1.20 V, which is
  19.2 mV on VDD and on VSS. Full load is the workload run below. The chip is one level, so the
  whole budget belongs to the core grid.

Power and static drop of release 1.0 at the typical corner (``make power-report``; sign-off reads
0.147 % and 0.122 % at full load). The SRAM figures, and every total and drop that includes them,
rest on the SRAMs' own Liberty power and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - workload
     - cells (mW)
     - SRAMs (mW)
     - pads (mW)
     - grid (mW)
     - VDD drop
     - VSS drop
   * - full load
     - 16.290
     - 0.475
     - 11.069
     - 16.765
     - 0.148 %
     - 0.122 %
   * - full load x 1.25
     - 20.363
     - 0.594
     - --
     - 20.956
     - 0.184 %
     - 0.152 %
   * - SD
     - 7.704
     - 0.173
     - 11.376
     - 7.877
     - 0.094 %
     - 0.071 %
   * - idle
     - 2.422
     - 0.002
     - 8.382
     - 2.424
     - 0.064 %
     - 0.050 %

The worst drop at full load lies 1,216 um (VDD) and 1,133 um (VSS) from the keep-out corner, at
(612.5, 2,052.5) um in the north of the west strip and at (875.0, 1,701.0) um over the SRAM column,
where the eleven SRAMs draw their current together from the grid around them.

Elastic occupancy
=================

Each output field starts its own input field. The chip raises the field request FS_LEAD lines
before the field's first picture line, and the frame store then sends one opening slot and the
active rows, one every pacing period P. So the distance between writing and reading is the same at
the start of every field, and a clock offset between the frame store and house reference (20 ppm
gives 0.33 us over a field) cannot accumulate.

We count time in output lines (H, 63.56 us in 525 and 64 us in 625) from the EAV at which the
request is raised. The request reaches the pins within 1 us and the frame store's first word
follows within 40 us, so slot 0 begins at a, between 0 and 41 us (0.645 line in 525, 0.641 in 625).
A slot lasts sigma = P / (f_vin x H) lines, which is 1 / S less the rounding of P (0.44988 against
0.45000 at 2.22:1, exactly 1 at 1:1 with P = 4,719). Row r fills slot r + 1, and its words may lie
anywhere in the slot, one a vin_clk cycle at most.

* Picture line i is made while its newest row arrives, row n_i + 2 or row n_i at 1:1, with n_i =
  floor(V_OFFSET + i x V_STEP). With t = 4, or 2 at 1:1, that row's slot ends at a + (n_i + t)
  sigma.
* Within the row, output pixel j is made once the newest input pixel of its taps has reached the
  horizontal scaler, n + 3 for luma and 2m + 7 for the chroma pair (LUMA_LEAD and CHROMA_LEAD in
  ``hscale`` with H_TAPS = 6). A pixel leaves the input port only with the word after it, so the
  output pixels whose taps reach the last input pixel wait for the next slot's EAV.
* After the input word that releases it, an elastic word is written within 32 vin_clk cycles, the
  longest that ``vin_port`` leaves an unannounced word in the FIFO (QUIET_EDGES), and about 40
  core cycles of pipeline, which we round up to 0.35 us. The longest path is the line made after
  the field's end, whose flush waits EOF_DELAY cycles for the end-of-field marker.
* The reader takes word 0 of picture line i at the EAV that begins its window line, FS_LEAD + i,
  and word k >= 1 six count words before it is shown, c_k = (A + 2 x OUT_LEFT + 6k - 6) / L lines
  after that EAV, with A = 276 and L = 1,716 in 525 or 288 and 1,728 in 625 (``vout_fetch``).
* A line takes a slot with its first pixel and gives it back when the reader takes word 0 of the
  next line.

The read of picture line i then leads the end of its newest row's slot by lambda_i - a lines, with
lambda_i = FS_LEAD + i - (n_i + t) sigma. The interface specification's field lead rule bounds
lambda_i from both sides.

*Lower limit.* At the latest the frame store answers at a = 41 us and sends each slot's words at one
a cycle up to the slot's end. A word whose newest input pixel e lies before the row's last then
waits for pixel e + 1, which comes N - 2 - e cycles before the slot ends. A word that uses the last
pixel waits for the next slot's EAV, P - N - 8 cycles into that slot, or P - 8 when the newest row
is the field's last. In lines after the end of the newest row's slot that is g = -sigma (N - 2 - e)
/ P or sigma (P - N - 8) / P. Every word is written before its read when

  lambda_i >= L_0 + max over the words of (g - c_k),   L_0 = (41 us + 32 / f_vin + 0.35 us) / H

and L_0 is 0.657 in 525 and 0.653 in 625 with vin_clk at 74.25 MHz. Word 0 of an HD row waits for
input pixel 14, since its taps reach pixel 13 at 2.67:1 and at 3:1, so 1,905 pixels still follow it
and g = -0.404 line in 525 (-0.401 in 625). At 1:1 it waits for pixel 10 and g = -0.150. The last
words of a full-width line are read at c = 0.99, and those of the 640-pixel picture at 0.95. A word
between them never sets the limit at 74.25 MHz, since the reader takes three output pixels every six
count words (222 ns) and the input brings them in at most nine cycles (121 ns). The last line of
each HD field in the table is made by the flush at the EAV of slot R + 1, so with n_i + t taken as
at most R + 2 its limit is L_0.

*Upper limit.* At the earliest the frame store answers at once and sends each slot's words from its
start. The line's first pixel then reaches the buffer about 0.45 us after its slot starts at (n_i +
t - 1) sigma (the request's crossing, 16 vin_clk cycles to input pixel 8 and the pipeline), and it
finds a slot free once the reader has taken word 0 of line i - 3, at FS_LEAD + i - 3. We keep the
0.45 us as margin, so lambda_i <= 3 - sigma. A clock offset of 20 ppm between the frame store and
house reference moves the last rows by 0.33 us, inside that margin.

The table gives lambda_i over every line of each field at 74.25 MHz, the largest lower limit, and
the margins to both limits. The lower margin is also given as the extra frame store latency that the
field takes, with every slot's words at its end, before its first late word.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 10 8 12 8 14 10

   * - mode
     - P (vin_clk)
     - sigma
     - output field
     - FS_LEAD
     - lambda (lines)
     - lower limit
     - lower margin (lines, us)
     - upper margin (lines)
   * - 1080i/59.94 to 525, 2.67:1 or 3:1
     - 2,123
     - 0.4499
     - 1 (upper)
     - 3
     - 1.10 to 1.56
     - 0.66
     - 0.51, 32
     - 0.99
   * - 1080i/59.94 to 525, 2.67:1 or 3:1
     - 2,123
     - 0.4499
     - 0 (lower)
     - 3
     - 0.80 to 1.26
     - 0.66
     - 0.51, 32
     - 1.29
   * - 1080i/50 to 625
     - 2,534
     - 0.5332
     - 0 (upper)
     - 3
     - 0.80 to 1.31
     - 0.65
     - 0.33, 21
     - 1.16
   * - 1080i/50 to 625
     - 2,534
     - 0.5332
     - 1 (lower)
     - 3
     - 0.53 to 1.05
     - 0.65
     - 0.28, 18
     - 1.42
   * - SD 525 at 1:1
     - 4,719
     - 1
     - 0 (lower)
     - 4
     - 1.00
     - 0.67
     - 0.33, 21
     - 1.00
   * - SD 525 at 1:1
     - 4,719
     - 1
     - 1 (upper)
     - 4
     - 2.00
     - 0.67
     - 1.33, 85
     - 0

The least lower margin falls on the last line of each HD field, made after the field's end, except
in field 1 of 625, where line 5 has lambda = 0.53 against a limit of 0.25. At 1:1 the words that use
the last input pixel of the field's last row set the limit, since the next slot then holds only an
EAV and an SAV and g = 0.998. The SD field 0 starts one row later because its first row (line 20)
lies above the window. The 40 us that the interface allows the frame store thus leaves at least 18
us in every mode, with every slot's words at its end. With vin_clk at 74.25/1.001 MHz (P = 2,121,
2,531 and 4,714) the figures move by 0.06 line at most, except that SD 525 at 1:1 then misses the
upper limit of field 1 by 0.015 line.

At 1:1 lambda_i = FS_LEAD - v - 2 + (v + 2 + i)(1 - sigma) for every line, with v the whole rows of
V_OFFSET, so the two limits leave FS_LEAD - v = 3 or 4, and 4 only with sigma = 1. SD 525 has v = 1
in field 0 and v = 0 in field 1 and takes FS_LEAD 4. When P is rounded down (4,714 at 74.25/1.001
MHz) each slot starts 3.85 ns earlier against the output than the one before, which passes the 0.45
us margin at row 116, so from there a line of field 1 can overrun when the frame store answers at
once. FS_LEAD 3 instead leaves field 0 at lambda = 0. Its word 0 then waits for input pixel 10,
which comes 709 cycles (9.56 us) before the end of the row's slot when the row is sent at the slot's
end, and is written about 0.2 us later. The line is missing when a exceeds 9.36 us plus its slot's
drift (up to 0.94 us), so every line is missing once the frame store answers 11 us or more after the
request. A narrow picture at the left whose last words are read at c below sigma (P - N - 8) / P -
0.34 has L_i above 1, so it also needs FS_LEAD - v = 4 and overruns as above when P is rounded down.
With 3 (lambda = 1), a word that uses the last input pixel is late when a + 0.01 - (N + 8) / P
exceeds its c, which with 100 pixels at OUT_LEFT 0 (last words from word 30, c = 0.262) means an
answer later than about 17 us.

A picture placed lower in the window (OUT_TOP above 0) moves the request later by the same number of
lines, so the occupancy does not change. V_OFFSET does not move the request. Each whole row of it
lowers lambda_i by sigma, so FS_LEAD has to make up for it, within the limits given under
Programming rules in the interface specification.

Test
====

Scan flops replace the plain flops of core_clk, vin_clk and ring_clk after the floorplan, under
the same names. Chains are stitched by location after global placement, and no chain ends on the
first stage of a synchronizer. In test_mode the chains use the video pads.

.. list-table::
   :header-rows: 1
   :widths: 12 26 20 20 14

   * - chain
     - clock
     - scan in
     - scan out
     - flops
   * - 0 to 7
     - core_clk (with the clk27 and spi_clk flops)
     - vin_data[0] to vin_data[7]
     - vout_data[0] to vout_data[7]
     - 608 each
   * - 8
     - vin_clk
     - vin_data[8]
     - vout_data[8]
     - 541
   * - 9
     - ring_clk
     - vin_data[9]
     - vout_data[9]
     - 100

* The core_clk flops are cut into eight bands from south to north, and each chain runs west to east
  through its band in slices of 20 um that turn at their ends.
* 5,505 flops are in the chains (release 1.0), and the eight core_clk chains are balanced to the
  flop. The 20 flops of the reset synchronizers stay out, since the tester
  holds the reset pins off (see Clocks, resets and modes). The falling-edge stage of the divider
  stays out too, because a chain through it would lose a bit.
* A flop whose output reaches a clock pin within a few gates passes its scan output through a
  buffer of its own. These are the divider's spi_div and rise27 and the registers that feed
  clock-gate enables, 88 flops in all. The next scan input then hangs on a data net that hold
  repair can delay, since hold repair never buffers a clock net. Without the buffer the scan input
  after spi_div stayed 1.37 ns short of hold at the slow corner.
* The test enables of the inferred clock gates are joined to scan_en when the chains are stitched.
* A scan shift simulation through every chain and a simulation of one capture cycle run on the
  final netlist among the project's own checks.

``mbist`` runs March C- on all eleven SRAMs in parallel through their BIST ports at 135 MHz: up(w0),
up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0). That is 10 operations a word, 2,560 cycles
for the 256-word macros (19 us), while the 64-word macros finish after 640 cycles and then idle.
The background is one broadcast bit. BIST starts only from a stopped picture, and A_MEN is held low
for one cycle before and after each change of A_BIST_EN, on entry and on exit. It is started and
read through the ring, with a pass or fail bit per SRAM. The run leaves the coefficient SRAMs
overwritten, so coef_invalid is set and the picture stays black until they are reloaded. The BIST
simulation is run on the final netlist.

Power workloads
===============

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - bench run
     - workload
     - target
   * - ``+test=workload``
     - full load: HD noise, 1080i/59.94 to 525 at 3:1 horizontally and 2.22:1 vertically, paced
     - reference for the others, and the activity for IR drop
   * - ``+test=sd``
     - SD 525 input at 1:1
     - at most 40 % of full-load standard-cell power
   * - ``+test=idle``
     - input lost (vin_clk stopped), black output, reference locked
     - at most 15 % of full-load standard-cell power

Every run's activity also shows that at least 90 % of flops are behind a clock gate and that each
SRAM is enabled only in cycles that access it. The project's own power script measures these on the
final netlist.

Sign-off names
==============

* Level ``castine``, whose sign-off configuration includes the locked limits.
* Modes ``func``, ``shift``, ``capture`` and ``bist``.
* Clocks core_clk, vin_clk, ring_clk, clk27, spi_clk, adc_clk, vout_clk and dac_sclk.
* Corners slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C.
* The throughput figure is ``FIGURE input_pixels_per_cycle X``, printed by the bench run
  ``+test=rate``. That run drives vin_clk at the core clock's period with valid on every cycle for
  at least two full HD active lines at 2.67:1 horizontally and 2.22:1 vertically. X is the pixels
  presented less every pixel lost (the FIFO overflow, line-store overrun and elastic overrun
  counters, read through the ring), over the pixels presented. The run fails if any output word
  differs from the model. The goal is X of at least 1.0.

Layout results
==============

The figures are those of release 1.1, from one ``make signoff`` of a clean checkout (run record
"Release 1.1"). Worst slack from the sign-off timing with extracted parasitics (ns):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - check
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - setup, func and bist
     - +0.435
     - +1.098
     - +1.140
   * - setup, shift and capture
     - +17.69
     - +18.50
     - +18.92
   * - hold, func and bist
     - +0.174
     - +0.128
     - +0.098
   * - hold, shift and capture
     - +0.301
     - +0.178
     - +0.104

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - result
   * - cells after synthesis
     - 25,360
   * - cells after placement
     - 37,175, with the clock trees, hold buffers, repair and scan; 660,572 um2, 58.8 % of the
       core with the SRAMs
   * - flops
     - 5,543, of which 97.8 % behind a clock gate
   * - global route
     - no overflow in the final congestion report; after the repair's incremental routes three
       gcell edges one track over the reserve, with free tracks
   * - detailed route
     - no violation, no antenna violation, 2,234 mm of wire and 269,676 vias
   * - clock trees
     - largest mean clock arrival 3.41 ns (clk27) at the slow corner; the always-running core_clk
       trunk has 58 cells
   * - DRC and LVS
     - no marker in the kit's deck (591 rules and density), LVS clean
   * - ECO stage
     - ran on sign-off's parasitics and changed no cell, since setup held its 0.15 ns margin

Release 1.3 ECO
===============

Release 1.3 is release 1.2's routed layout with a functional ECO for five design faults. The RTL,
the layout scripts and the sign-off configuration of release 1.2 stay as they are, so make rebuilds
its database. The fixes are RTL patches in eco/, which make applies to a copy of the repository
under the build folder. The copy is synthesized by the frozen design's script and stands as the
reference for sign-off's equivalence check.

No tool computes a functional patch, so we derive it. eco/patch_netlist.py compares the frozen
synthesized netlist with the new one point by point: every register input, clock-gate enable,
output port and macro pin. Each net gets a truth-table signature that absorbs buffers, inverter
pairs, sizes and pin swaps, and a 2,048-pattern simulation vector. Pairs that simulation cannot
tell apart are proved by the equivalence checker. Synthesis restructures logic far from a change,
so most points differ in structure and are proved equal. The changed points get their new cones,
built on the layout's own nets wherever one has the function needed. eco/eco.tcl then edits the
frozen final database:

* it adds, removes and reconnects cells by name, and gives a new register a scan twin on the leaf
  clock net of its gate, stitched into the nearest chain;
* it places new cells in free sites near their loads, with every start cell locked;
* it places the spare cells (below);
* it reroutes the changed nets alone (incremental global route, the wires of each touched net
  removed, detailed route);
* it repairs any setup, hold, slew or capacitance miss that the edit causes, without moving cells;
* it fills and writes the database, DEF, netlist, SDC and parasitics. The GDS gets the seal ring
  and fill as for the frozen design.

The design review table holds the review of these sections (cases E-1 to E-4).

Reset assertion across the crossings
------------------------------------

*Rule.* A transfer interrupted by a reset is dropped, never half-applied (Clocks, resets and
modes; interface specification, Resets). Release 1.2 cleared the core_clk side of the input FIFO,
of the request path and of the ring handshake straight from ``vin_rst_n & core_rst_n`` or
``ring_rst_n & core_rst_n`` (review case P-3). In its synthesized netlist vin_rst_n reached 149
core_clk register and clock-gate inputs through those clears and ring_rst_n 7, so a counter,
``u_regs.bus_valid_q`` or a pixel word could take a half-settled value at the edge where the clear
landed.

*Change.* ``rst_sync`` gains the input ``rst_n_sampled``, which feeds its first flop in place of the
constant 1. The three core-side instances (``u_vin_port.u_rst_rd``, ``u_elastic.u_request.u_rst_sync``,
``u_ring_node.u_link_core_rst``) are cleared by core_rst_n alone and sample the other side's pin.
The other seven instances tie the input high. Release is unchanged, and the core side now enters
reset two or three core_clk edges after the pin falls. The reset synchronizers stay out of the scan
chains, and the pins still reach only reset synchronizers, at a first stage's D.

*Gates.* Nine pin reconnections and one tie cell freed. No register is added or removed.

*Test.* reset_ring sweeps ring_rst_n over ten offsets within a core_clk period around the write's
first core_clk edges, and reset_vin sweeps vin_rst_n over eight offsets across a pixel word and
over eight rows with run = 0. Each transfer must be whole or absent, and INPUT_DROPPED must keep
the tolerance of the vin_rst_n row. Both pass on release 1.2 too, since simulation without delays
cannot show a half-settled value. The fault shows in the netlist instead: in release 1.3's
resynthesis neither pin reaches a core_clk register input other than a synchronizer's first stage.

Input loss during an input reset
--------------------------------

*Rule.* The input is lost when no vin_clk edge is seen for 1 us (interface specification, Input
loss and regain). vin_rst_n does not stop vin_clk, yet release 1.2 held the activity toggle
``vin_toggle`` in that reset, so an input reset longer than 1 us set input_lost.

*Change.* ``vin_toggle`` is cleared by the core's own synchronized reset (``u_rst_core``) in place of
the input reset, so it runs through an input reset. It still crosses into the core through its two
flops.

*Gates.* One pin reconnection.

*Test.* reset_vin holds its first input reset for 2,088 ns (it was 20 vin_clk cycles). On release
1.2 it fails with STATUS.input_lost set and field 0 black.

Horizontal line parity after a line with no output
--------------------------------------------------

*Rule.* A line that breaks the line-end rule may lose its last output pixels, and nothing more
(interface specification, Programming rules, Line end). ``hscale`` toggled ``line_parity`` at every
line start, even when the line closed gave no output, so a cut row of 600 pixels followed by one
of 2 gave the next row the parity of the 600-pixel row. The merge then paired that row's chroma with
the leftover luma of the cut row and its queue overflowed.

*Change.* ``line_parity <= line_parity ^ ~luma_first``: a line that gave no luma result keeps the
parity of the line before it. Every legal line fires its first luma before the next line starts,
so legal streams toggle as before.

*Gates.* The inverter on ``line_parity``'s D becomes an xnor2 of ``line_parity`` and
``u_phase_luma.first``.

*Test.* illegal_step sends rows of 600, 2, L and 600 pixels at a 31-pixel offset at the full input
rate, for L = 26 and every even length from 30 to 48, and then compares a field exactly. Release 1.2
stops on the merge's "luma queue overflow" assertion.

Late field of the matching parity
---------------------------------

*Rule.* A field that starts after its output field's first window line is shown, with an underrun
for each picture line not yet written when it is read (interface specification, Where requests
meet), and no line of it may be lost to an overrun. Release 1.2 freed a slot only when the reader
found the next line. In a late field every read misses, so lines behind the reader kept their
slots, line 4 overran, a drop was raised, and the next field was black.

*Change.* All in ``elastic``:

* at every new line the reader releases the lines behind it, found or not, except the last line
  found at a new line (the new register pair ``found_slot``), which it repeats when the next line is
  missing;
* a line that the reader has already passed is not taken (``line_passed``, a 9-bit comparison of the
  line number with the reader's), so a field of any lateness gives underruns only;
* every kept field starts with four free slots (``field_restart``).

The interface specification now says when a field counts as started for the underrun count (the
first word of its first picture line in the buffer).

*Gates.* Two registers added (``found_slot``), with the cones of the slot release, the keep decode
and the comparison.

*Test.* The extra bench's late_field_match, answered three lines late, expects exactly 6 underruns
from its line-by-line model, no drop, no overrun and field 1 whole. Release 1.2 gives 2 drops, 12
overruns and a black field 1. Fields answered 4 to 9 lines late give underruns only, and the new
run stream_stop_row checks that a line found and then cut is repeated (review case E-2).

Checks before reset
-------------------

*Rule.* The core's state is defined only once its reset has acted, and a check that judges earlier
fails on states that the chip never has to handle. From a random start ``a_no_duplicate_tag`` of
``elastic`` could fire before the reset had reached the slot table, and so could checks of
``castine_core``, ``hscale``, ``hscale_merge``, ``vscale`` and the SRAM wrappers.

*Change.* Each module's checks wait for the first falling edge of their reset (``reset_seen``). The
pixel check of ``castine_core`` also waits for the input read side's reset.

*Gates.* None. The resynthesized netlist is identical without this patch and with it.

*Test.* ``make check-random-start`` runs the sd run from random two-state starts of the chip, seeds 1
to 5, and fails on any check that fires. Release 1.2 fails with seeds 2, 3 and 5.

Targets
-------

The patch script, run on the five patches against release 1.2's final layout, finds 342 changed
compare points: 340 registers whose next state changes with their enable as it is, 2 new
registers (``found_slot``) and no removed one. It reuses 49 of the layout's clock gates with a new
enable and creates none, and moves 2 clock pins. Its cells are those of the new cones:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - cells
     - count
   * - inv_1 (75 of them only complement a layout net)
     - 90
   * - nor2, nand2, o21ai, a221oi, a21oi, a22oi, nand3, nor3, nor2b, nor4
     - 37, 21, 17, 12, 11, 10, 10, 9, 8, 8
   * - and2, nand3b, a21o, nand4, nand2b, or2, and3, xnor2, xor2
     - 7, 5, 4, 4, 3, 2, 1, 1, 1
   * - scan flops (dfrbpq swapped to sdfrbpq)
     - 2
   * - removed: cells of the frozen layout left without loads
     - 211

The ECO's targets follow, and signoff/castine-eco.toml holds them as goals:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - figure
     - target
     - derivation
   * - cells_added
     - at most 1,700
     - 264 for the patch, 1,160 spares and up to 250 for the timing repair
   * - cells_removed
     - at most 250
     - the 211 cells that the patch leaves without loads
   * - nets_rerouted
     - at most 1,700
     - the 547 changed nets, the spares' tie nets and the repair's nets, with their neighbours'
       wires that the router redraws
   * - cells_moved
     - 0
     - every start cell is locked while new cells are placed and repaired

Spare cells
-----------

A bank of spare cells serves later metal-only changes. Its kinds are those that this ECO used most
and those that common fixes need: an inverter, NAND2 and NOR2 (two each), AND2, OR2, A21OI,
O21AI, A22OI, XNOR2 for a parity or comparison, MUX2 for an enable, BUF_2 for a long net, and one
scan flop (sdfrbpq_1) for a state bit. One cluster of these 15 cells and their 5 tie cells sits at
each point of a 150 um grid over the standard-cell area, clear of the SRAM column and its
channels, of the keep-out with 20 um to spare and of the pads, so that a point of the logic away
from those lies within about 110 um of a cluster. That gives 58 clusters and 1,160 cells. Every
input is tied low, through one tielo for each 8 pins, the flop's clock, data, reset and scan pins
included. The cells are named ``spare_<kind>_<n>`` and are
marked dont_touch, and sign-off's structure and equivalence checks take all of them without an
entry. The layout picture of the ECO shows them beside the ECO's own cells.

Release 1.4 ECO
===============

Release 1.4 is release 1.3's routed layout with a metal-only ECO. No cell is added, removed, moved
or resized. The fixes use the spare cells of release 1.3 (Spare cells, above), and only Metal1 to
Metal4 and Via1 to Via3 change. Metal5, TopMetal1, TopMetal2, the vias to and between them, the
base layers and their fill stay as they are. The RTL and test changes are patches in eco/metal/,
which make applies after release 1.3's patches to a copy under the build folder. That copy is
synthesized by the frozen design's script and stands as sign-off's reference for equivalence.

Release 1.3's patch script cannot serve here. Synthesis of the twice-patched copy changes 413
compare points (27 register groups of ``elastic``, 14 of ``vin_port``, one each of ``hscale`` and
the input gate), because the new terms reach many registers through shared nets such as the input
FIFO's empty signal, and the script rebuilds each changed point's cone. Its patch takes 516 new
cells and moves 296 clock pins, which the spare bank cannot give. Each fix is therefore mapped by
hand onto the layout's nets, in eco/metal/edits/, one file for each patch. The files find
registers by their RTL names, take the nearest free spare of each kind within 150 um of the cells
they join, and only move pins between nets. A spare flop goes on the clock leaf and reset net of
its neighbours and joins the scan chain after the nearest flop on that leaf. eco/metal/metal_eco.tcl
then applies the edits to release 1.3's final database, checks that no cell changed, repairs
timing with free spare buffers only, and routes the changed nets alone on Metal1 to Metal4 in a
session where every other net's wiring is held. Sign-off's equivalence check compares the result
with the resynthesized copy.

The design review table holds the review of this section (cases E-5 to E-16).

Line gap at the full input rate
-------------------------------

*Rule.* A line that keeps the line-end rule gives exactly out_width output pixels, and its edge
repeat ends within the EAV and SAV before the next line (interface specification, Programming
rules, Line end). At one word per core cycle, rows of 750 pixels at 1:1 with out_width 720 lose
their last output pixels in every second row for H_OFFSET 0x1C0000 to 0x1E0000, the legal limit
for such rows. Releases 1.2 and 1.3 have the fault.

The EAV and SAV leave 8 idle write cycles between a line's last FIFO word and the next line's
first. The core side of the input FIFO sleeps between bursts and wakes at every fourth word, so at
a row's start it wakes late and a backlog of about 8 words forms. At the full input rate it stays
until the row ends. The last word is read about 10 cycles after its write, and the next row's
first word about 5 cycles after its own, so the scaler sees 3 idle cycles where the EAV and SAV
gave 8. ``hscale`` feeds a virtual sample only in a cycle without an input pixel, and the next line
start reloads both phase accumulators. The last chroma pair needs 4 virtual samples at H_OFFSET 28
and 29 and 6 at 30, so it never fires, and its luma results are dropped as stale. Since 750 is 2
modulo 4, the wake-up alignment alternates and every second row is short. At the interface's
vin_clk of 74.25 MHz and below the gap is at least 14.5 core cycles, so the fault needs vin_clk at
the core clock's rate, which the throughput requirement of one pixel per core cycle allows.

*Change.* The FIFO keeps its words for 6 core cycles after each line's last pixel. ``vin_fifo``
gains the input ``rd_hold``, and ``rd_valid = (rd_gray != wr_gray_at_rd) & ~rd_hold``.
``castine_core`` drives it as ``read_hold = pix_eol & (pix_valid | (scaler_hold > 27))`` from the
scaler hold counter, which every pixel loads with 32. The next line's first pixel then reaches
``hscale`` 7 cycles after the last one at the earliest. The hold never reaches past the 8 idle
write cycles, so the backlog can only shrink at a line end, and the FIFO bound of 13 of 16 words
stands. A cut line keeps its first 6 repeat cycles and loses the rest, as before.

*Gates.* ``scaler_hold > 27`` is ``scaler_hold[5] | (scaler_hold[4] & scaler_hold[3] &
scaler_hold[2])``: a NAND2, an inverter, an A21OI and an inverter. read_hold is an O21AI of
``pix_valid``, that window and ``pix_eol`` with an inverter, beside the pixel registers. The FIFO's
empty net (the A21OI ``_20759_`` that compares the pointers, high with no word) lies west of the
SRAM column, and a BUF_8 carries a copy east to the read side. Every load takes empty |
read_hold: the loads beside the pointers from an OR2 there, fed by read_hold through a BUF_2 run of
about 910 um, and the east loads of the copy from an OR2 and a NOR2 with an inverter beside the
pixel registers, so that no path crosses the column twice. The first trial put all loads behind
the west OR2, and sign-off read -0.006 ns on the path from ``pix_valid`` to ``INPUT_DROPPED``; one
east OR2 for all five east loads took 0.59 ns. No register is added.

*Spares.* ``spare_nand2_38``, ``spare_inv_38``, ``spare_a21oi_19`` and ``spare_inv_37`` by the counter,
``spare_o21ai_31``, ``spare_inv_62``, ``spare_buf_31``, ``spare_or2_31``, ``spare_nor2_61`` and an
inverter by the pixel registers, and ``spare_or2_30`` beside the pointer comparison, 34 to 84 um from
the cells they join.

*Test.* The extra bench's line_end_28, line_end_29 and line_end_30 send four picture lines of
750-pixel rows at 1:1 and out_width 720, with vin_clk at the core clock's period and a word on
every edge, at H_OFFSET 28.0, 29.0 and 30.0 (the offsets of the legal range nearest the edge that
need 4 and 6 repeat cycles; fractional offsets act as the whole pixel below them at 1:1), and
compare every output pixel with the model. On release 1.3 all three fail (window line 0 missing,
the last 3 or 6 pixels of lines 1 to 3 never written).

First row without an output pixel
---------------------------------

*Rule.* A line that breaks the line-end rule loses only its own pixels, and this holds for a
field's first row too (interface specification, Programming rules, Line end). In releases 1.2 and
1.3 a field whose first row gives no output pixel is not shown (review case E-1). ``hscale`` loads
``line_sof`` at the row's start and only the row's first luma result carries it. A 2-pixel first
row fires no luma result, and a 12-pixel one fires two and no chroma pair, so the merge drops them.
No pixel carries the field start, and the output field is black.

*Change.* A row that fired no chroma pair passes its field start on to the next row:
``line_sof <= pix_sof | (line_sof & chroma_first)``. A row gives an output pixel exactly when it
fires a chroma pair, and every legal row fires one, so legal streams are unchanged. The
specification's Line end now says that such a field starts at its next row that gives a pixel.

*Gates.* ``line_sof``'s D becomes an A21OI of ``line_sof``, ``u_phase_chroma.first`` and the present
D (``pix_sof`` through a hold buffer) with an inverter. No register is added.

*Spares.* ``spare_a21oi_35`` and ``spare_inv_69``, about 60 um from the two registers.

*Test.* first_row_2 and first_row_12, listed misses of release 1.3, pass and leave the list.

Missing line after a repeat
---------------------------

*Rule.* A line that the reader has passed is not taken (Release 1.3 ECO, Late field of the matching
parity), and a picture line is lost to an overrun only when all four slots hold lines still to be
read (interface specification, Overrun and underrun). When a probe misses, ``vout_fetch`` reads the
last line found again (``probe_retried``), ``rd_line`` steps back, and ``elastic`` loads ``cur_line``
with the repeated line, against which ``line_passed`` then compares. In stream_stop_next_row the
probe of picture line 4 misses and the idle close writes lines 4 to 7 in one burst. Line 4 is not
seen as passed and takes a slot, and line 7 overruns and raises a drop.

*Change.* ``vout_fetch`` gives ``probe_retried`` to ``elastic`` as ``rd_repeat``. The reads of a repeat
neither load ``cur_valid``, ``cur_field`` and ``cur_line`` nor count as a new line, so ``cur_line`` keeps
the line of the last probe. A retry that missed no longer counts a second underrun for the same
picture line.

*Gates.* An AND2 of ``rd_req`` and the layout's inverse of ``probe_retried`` (``_35962_``). The
enables of the two clock gates of ``cur_line``, ``cur_field`` and ``cur_valid`` and the ``rd_req``
inputs of the two gates that form ``read_new_line`` move to it.

*Spares.* ``spare_and2_15``, 85 um from the middle of those cells.

*Test.* stream_stop_next_row, a listed miss of release 1.3, passes and leaves the list.

Late first field after a loss or a core reset
---------------------------------------------

*Rule.* The first field after an input loss or a core reset that starts after its output field's
first window line is written, its output field stays black, and the picture returns at the next
field's first window line (interface specification, Where requests meet). That output field
reads no line, so nothing frees a slot: the fifth picture line overruns and raises a drop, the
next field is discarded for its parity, and the picture returns one field late.

*Change.* ``vout_timing`` gains ``field_shown``, set at the line step of the field request and
cleared at the step into a picture line whose picture is off. ``elastic`` gains ``field_counted``,
which takes ``field_shown`` at each kept field's start (``field_restart``), and counts an overrun
and raises its drop only while both are set. A line that finds the slots in use is still not
written. The per-field flag is needed because ``field_shown`` is set again at the next field
request while a late field is still being written (review case E-9). Legal streams are unchanged,
since the fifth line of a field that meets the field lead rule is written after its first picture
line has begun. The specification's Overrun and underrun says which fields count.

*Gates.* Two registers on spare flops. ``field_shown``'s next state is ``next_fs_req | (field_shown &
!(next_picture & !picture_on_next))`` (an XNOR2, an AND2 and an OR2) on the leaf of the line-step
gate. ``field_counted`` takes a MUX2 that holds it except at ``field_restart``, on the clock of the
elastic write-side registers, with ``field_restart`` from the O21AI ``eco_01776_`` that release 1.3's
ECO left. The overrun gate's late input (``eco_21378_`` B, whose output is ``!overrun`` for the
overrun counter's gate, the drop request and ``drop_sent``) takes an AND2 of its present net and an
AND2 of the two flags.

*Spares.* ``spare_xnor2_19``, ``spare_and2_19``, ``spare_or2_19`` and ``spare_flop_19`` beside
``picture_on``, whose scan place it takes. ``spare_mux2_15``, ``spare_flop_15`` (after ``drop_sent`` in
its chain) and ``spare_buf_15``, which drives ``field_counted`` about 500 um north to ``spare_and2_28``
and ``spare_and2_32`` beside the overrun gate ``eco_21378_``. The flop takes a reset net of its block
with room below the fanout limit of 8, since ``drop_sent``'s is full.

*Test.* late_after_loss and late_after_core_reset answer the first request after the loss or the
reset three lines late. Each must give a black output field, then the picture at the next field,
no drop pulse, and ELASTIC_OVERRUN and DROP_REQUESTS at 0. On release 1.3 both give a drop,
ELASTIC_OVERRUN 4 and DROP_REQUESTS 1. The own bench's overrun check, which overruns before the
first window line of the first field after reset, still gives 4 overruns and one drop.
late_after_reset_20 answers a full-height field 19.5 lines late, so that its last picture lines are
written after the next field request (review case E-9), and expects the same. On release 1.3 it
gives 239 overruns and a drop; it also fails on a copy that gates overruns with ``field_shown``
alone.

Core reset at the far side of the input crossing
------------------------------------------------

*Rule.* A transfer interrupted by a reset is dropped, never half-applied, and after a core reset
INPUT_DROPPED counts the words presented while it was held (interface specification, Resets). The
vin_clk side's ``drop_pending`` takes the input reset alone and is loaded through terms that read
registers the core reset clears asynchronously (review case E-4). A core reset at the hand-over
edge can clear it partly, and one that falls before the hand-over leaves it whole, so the words of
that earlier reset are added to the next count (release 1.3 reads 56 for 16 words).

*Change.* The count restarts when the write side is seen closing in vin_clk: the new register
``write_was_open`` holds ``write_open`` one edge late, and ``drop_restart = write_was_open &
!write_open`` clears ``drop_pending`` ahead of every other term. ``write_open`` falls two vin_clk
edges after the write side's reset, and the hand-over needs a timing code, which the reset holds
off, so a partly cleared count is overwritten before it is read. A second core reset within 3
vin_clk edges of the previous release still carries the count (review case E-15), which the
specification's core_rst_n row now states.

*Gates.* One register on a spare flop, an AND2 for ``drop_restart``, a NOR2 for the increment term's
``!write_open & !write_was_open``, an OR2 on ``!cut_end`` for its six loads and an OR2 on
``drop_take`` for its two loads in the count's cone.

*Spares.* ``spare_flop_39`` and ``spare_and2_39`` beside the write-open synchronizer (the flop takes
the scan place after its first stage, where ``cut_count[3]`` was), ``spare_nor2_78``, ``spare_or2_39``
and ``spare_or2_40``, 56 to 114 um from the cells they join.

*Test.* core_reset_dropped presents 40 words through a core reset, then a second core reset whose
fall is swept over eight offsets within a vin_clk period around the hand-over edge. INPUT_DROPPED
must read the words of the second reset to within 3. Release 1.3 reads 56 at the offsets before
the edge.

The ring side of review case E-4 (the response register at the edge that loads a reply) is not
changed in this release. Its draft fix moved the ring handshake's registers to the ring reset and
took the reset off ``bus_rdata``, and the review showed three faults in it (E-12 to E-14): a command
cut by a core reset before its reply can leave the node waiting for good, the acknowledge can
still meet a half-loaded ``bus_rdata`` one edge earlier, and ``ack_toggle`` would break the reset
rule of release 1.3. The case stays open. core_reset_reply sweeps core_rst_n over eight offsets
within a ring_clk period around the load and passes on release 1.3 and 1.4 alike, since a
simulation without delays cannot show a half-loaded response.

Crossed-reset timing
--------------------

Release 1.3's crossed resets enter the core_clk side at a core_clk edge (Release 1.3 ECO, Reset
assertion across the crossings), so the cones that these reset flops clear are synchronous paths
through clear pins: from the reset flop's clock through the reset tree, the clear pin and the
cleared flop's clear-to-output arc, into the logic and the D pins of other core_clk registers.
Sign-off does not time them, and the layout flow times them from release 1.7 on (Release 1.7,
Crossed-reset paths in the flow). The own check ``scripts/check_reset_timing.tcl``
times them in every mode at the slow and fast corners on sign-off's parasitics, with the
specification's uncertainty and 5 % OCV, and fails on a miss, an unannotated net or an
unconstrained clear path. On release 1.3 it fails in func and bist at the slow corner: the input
read side's reset flop reaches ``INPUT_DROPPED`` through 12 buffers in series (2.32 ns), the FIFO
read pointer's clear-to-output arc and 30 gates, with a slack of -1.240 ns. The 30 gates are timed
from the clock as well and take 5.1 ns, so the reset tree is the lever. Release 1.4 changes it by
metal alone (eco/metal/edits/60-reset-tree.tcl): the chain's strong buffers are fed one from the
next, past the weak ones of a detour, and the clear pins of ``rd_bin[0..3]`` and ``rd_gray[0]`` move
to the output of the last strong buffer beside the FIFO. Eight pins move, no spare is used, and
two buffers are left without loads. With the line-gap fix's gates in the FIFO's empty term, the
check still misses by 0.316 ns on the trial layout, through ``rd_gray[2]``, whose clear sits two
BUF_2 below the last strong buffer, and the path from the FIFO's empty term through the 30 gates
of the dropped-word count. A spare buffer for the Gray clears, fed one stage higher, loaded the
trunk's long run and gained nothing (-0.570 ns). Closing it needs an all-layer change: a reset
tree for the input read side rebuilt without the repair's chain, or a pipeline stage in the
dropped-word count. Release 1.4 was handed on with that miss. The script walks the tree from the
reset register by query and stops where it finds another structure.

Surviving mutants 20 and 108
----------------------------

Release 1.3's mutant run left two new survivors, and no run at the ports can kill either against
the specification. The design is not changed for them.

*Mutant 20* holds the merge's stale-luma drop (``both_ready & line_mismatch`` in ``hscale_merge``)
at 0. A cut line leaves at most 4 luma results without their chroma pair: output j takes input
pixels up to n_j + 3 and pair p up to 2m + 7 (interface specification, Scaler arithmetic,
Horizontal, with 6 taps), and H_STEP is at least 0x010000, so the lumas left after the first
unfired pair number at most 4. The next line's first pair fires at least 3 advances after its
first luma, and the core takes at most one pixel a cycle, so the orphan drop removes the 4 old
lumas in the 4 cycles before that pair is queued. The term needs a fifth leftover and is never
true. A probe of ``hscale`` alone cut 4,800 lines at the densest feed (ten steps, fourteen
offsets, twelve cut points) and never saw it true; the least margin was 0 cycles, at an odd offset
with a step below 0x014000.

*Mutant 108* holds the elastic pending-word cancel at 0, so a packed word waiting for its SRAM
cycle is written although its slot was released, abandoned or given away in that cycle. The write
changes a port only when a kept field restarts the buffer in the very cycle in which the reader
fetches word 0 of picture line 0 from the slot of an earlier kept field for the same output field.
That needs two field requests for one output field (a change of fs_lead with run = 1), a scaling
register written between them, and a flush of the earlier field's line 0 aborted by the new
field's first row. The release then shows the rest of line 0 black, and the mutant shows the
earlier field's words. The interface specification (Where requests meet) has no row for that
meeting, so neither outcome can be judged, and the mutant stays a survivor until a row decides it.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - figure
     - target
     - derivation
   * - cells_added, cells_removed, cells_resized, cells_moved
     - 0
     - spare cells rewired; no cell of release 1.3 changes
   * - nets_rerouted
     - at most 150
     - the 93 nets that the edits change (28 of them new), among them the spares' tie nets and
       the scan and reset nets of the three spare flops, and the nets of the router's own
       re-drawing around the new pins, with room for spare buffers from the repair

Release 1.5
===========

Release 1.5 mends faults seen at the ports of release 1.4, each with every input inside the interface
specification. The RTL and test changes are patches in eco/release-1.5/, one for each fault, which make
applies after release 1.3's and release 1.4's patches to a copy under the build folder. Release 1.5 is a
new layout of that copy with release 1.2's flow and its ECO stage on sign-off's own parasitics, so the
layout handed on no longer rests on releases 1.3 and 1.4, whose scripts stay in the tree for their own
rebuilds.

A functional ECO on release 1.4's routed database was tried first, with release 1.3's patch script
and ECO script. The patch came to 978 cells added, 870 removed and 359 clock pins moved, since the
elastic buffer's field gate and packing registers change for many registers, and the detailed route
of the 1,812 nets it touched ended with 7,092 violations, nearly all shorts against the VDD and VSS
stripes on Metal5 west of the SRAM column, with and without the database's missing global connection
rules set again. Release 1.3's ECO on release 1.2's flow database had routed clean. The cause was not
found, and the new layout routed with no violation. It carries no spare cells, since release 1.3's
bank was added by that release's ECO script.

Lines of an older field
-----------------------

*Rule.* A picture line that is not found repeats the line shown before it in the same field, or
is black for picture line 0, and a field discarded for its parity leaves its output field black
(interface specification, Active words, Overrun and underrun, Field parity mismatch).

*Cause.* Slots are released only by reads, and a slot is tagged by F and picture line alone. Where
an output field got no field, or discarded one, the next output field of that parity found the
lines that an earlier field had left, picture line 242 after a two-field loss and picture line 0
of a late first field. Releasing the slot spared at a new line when the reader's field changes
mends those two cases but not a run toggle with the picture off, where no read happens.

*Change.* ``elastic`` finds a line only when the raster's output field has its kept field:
``field_kept`` is cleared whenever the raster's field bit changes and set at the first line of a
kept field, and ``read_hit`` takes it as a term. The field bit always changes between an output
field's last picture line and the next request line, for 525 and 625 and any FS_LEAD. Two
registers.

*Test.* older_line_gap and older_line_parity.

Field idle timeout
------------------

*Rule.* Field format and pacing lets a row's words lie anywhere in its slot, and a row's last pixel
enters the core only with the next row's EAV.

*Cause.* The timeout of 12,000 cycles was sized against the regular 7,260-cycle gap between SD
rows. A row at the start of its slot followed by a row at the end of its own leaves 2P - 15 - 2N
vin_clk cycles between entries, 17,160 core cycles in 525 and 17,280 in 625 at 1:1 (9,152 and
9,216 at 1.875:1, 7,722 and 7,776 at 2.22:1).

*Change.* FLUSH_GAP is 18,000 cycles, 720 above the longest legal gap, on a 15-bit ``field_gap``.
Since the timeout is now longer than BIST's 16,383 quiet cycles, BIST also waits for the field
under way to close, or a field left open by the stop would flush into SRAMs that BIST owns. One
register.

*Test.* idle_gap_pacing sends SD 525 at 1:1 with every eighth row late in its slot and passes for
any timeout from 17,100 cycles up. The top-level run fields resumes a field left open with a row
17,984 cycles after the last entry, which is taken, and one 18,016 cycles after, which must end the
field with one line overrun.

Open row at a field's end
-------------------------

*Rule.* Rows that the vertical scaler needs beyond the last are taken as the last row, a word that
is not in the buffer when read is black, and a field start ends the field before it (interface
specification, Video input, Overrun and underrun, Where requests meet).

*Cause.* When the timeout ends a field whose last row still waits for its last pixel, the row's last
words never reach the line store, and the flush read the full width, so the last three words of
the flushed line came from the row that the store held four rows before. A later end of that row
then passed ``vscale`` in its FIELD_DONE state and reached ``elastic``, which took it as the end of
the line being written and marked that line done.

*Change.* ``vscale`` takes the open row's stored whole words as the flush width and makes no flush
for a row with none, and clears ``row_out`` when the flush starts, so the row's late end reaches no
line. ``elastic`` reads a word only below the slot's written word count, so a line that ended short
shows black beyond its last word. The done flags ``slot_done`` and ``pend_last`` go. Five
registers fewer.

*Test.* open_row_flush and open_row_cut (a field of the other F 250 us after the last row, longer
than the timeout).

Last whole word of a line
-------------------------

*Rule.* A found line shows its own words (interface specification, Overrun and underrun).

*Cause.* ``elastic`` holds one packed word. When a read takes the slot's SRAM in the cycle in which
a line's last whole word would be written, the word waits, and the short last word of a line of 3k
+ 1 pixels, ready one cycle later, overwrote it.

*Change.* A short last word that meets a waiting word stays in the packing registers, with
``last_held`` set, and is packed once the waiting word has gone. The assertion on the pending
word now states when a word may be held. One register.

*Test.* last_whole_word, with 640, 718 and 298-pixel lines and a vin_clk of 74.25 MHz that drifts
against core_clk.

Requests across a stopped vin_clk
---------------------------------

*Rule.* No request raised before or during an input loss is sent later, and field requests go on
with every output field while vin_clk runs (interface specification, Input loss and regain).

*Cause.* ``elastic_request`` launched and queued field requests whatever the input state, so a
request that the stopped clock held in the crossing went out when vin_clk returned, at any line.
The request toggle and the loss flag crossed in one synchronizer, so a toggle already inside it
reached the port's state machine at the first edges after the restart, ahead of the loss flag.

*Change.* No request is queued or launched while vin_clk is missing (``clock_missing`` of the loss
detector, now a port of ``vin_port``). ``clock_stopped`` is set while vin_clk is missing and
cleared at the next launch, and crosses beside the toggle. The port reads the loss and stop flags
one vin_clk edge after it takes a toggle, since a toggle and a flag that change in the same core_clk
cycle can cross one edge apart, and acknowledges without a pulse when either is set. Each pulse
starts one vin_clk cycle later than in release 1.4. Three registers.

Release 1.6 closes the window that this change left (Release 1.6).

*Test.* request_while_stopped and drop_at_stop.

Reference renumbering
---------------------

*Rule.* From the alignment on, output line N's 0H falls on the reference's line N edge (interface
specification, Lock and alignment).

*Cause.* ``vout_timing`` aligned once per lock, so a change of the reference's line numbering with
every line edge in place left the raster misaligned until pll_enable was cleared.

*Change.* A reference field start whose line number differs from the raster's realigns it when the
reference field start before it differed too. ``aligned`` now means that the last field start
agreed, and is no longer cleared at unlock. The first field start after a core reset aligns at
once, and one corrupt field start does not move the picture. No register.

*Test.* reference_renumbered moves the numbering by 30 lines.

Small faults
------------

* The clock divider's counters reset to 4 and 9, so the first clk27 and spi_clk phases after a core
  reset are whole (clock_phases_reset).
* ``vout_format``'s next word resets to black C (200), so words 0 to 1439 after a core reset are
  black (first_words_reset).
* Underruns count with ``field_kept`` in place of ``field_open``, so a field cut by a field start with
  no request outstanding counts its missing lines (cut_underrun).
* A BIST start clears bist_done (bist_done_cleared).

Release 1.6
===========

Release 1.6 mends the one fault of release 1.5 that the ports still showed. Its RTL and test changes
are patches in eco/release-1.6/, which make applies after release 1.5's to a copy under the build
folder, and release 1.6 is a new layout of that copy with the same flow and ECO stage.

Requests in flight when vin_clk stops
-------------------------------------

*Rule.* A request not yet on the pins when vin_clk goes missing is cleared, a pulse already on the
pins completes, and no request raised before or during the loss is sent later (interface
specification, Input loss and regain).

*Cause.* ``clock_stopped`` crossed in the request toggle's synchronizer. The port decides on a toggle
at the edge after it takes it, so a toggle inside the synchronizer, or one the port had taken,
when vin_clk stopped was decided at the first edges after the restart, before the stop flag had
crossed, and went out.

*Change.* ``clock_stopped``, ANDed with both reset pins, clears a two-flop synchronizer in
``elastic_fs_port`` (``u_rst_stop``) at once, while vin_clk is still stopped, and is released through
both flops on vin_clk. The port reads its output where it read the crossed flag, so any request it
decides on after a stop of 1 us or more is acknowledged without a pulse. ``clock_stopped`` falls only
at the next launch, and the port decides on that launch's toggle at the fourth vin_clk edge after it
at the earliest; the release, bounded like the toggle to one core_clk period, has passed both flops
by the third. The request path's timing is unchanged. Two flops added, one synchronizer stage removed.

*Test.* field_at_stop (vin_clk stopped on a field request line from one rise after the pins' rise
to four before it, for 3 us and 20 us) and drop_at_stop in the extra bench. In the own bench, the
fields run ends with a field request in flight: vin_clk stops two rises before the one that would
raise the pins, for 3 us, and both pins must stay low for 20 us after the restart (test patch
91-request-stop-test). It fails on release 1.5 and with the port's repeat pin inverted where a
request is dropped.

*Timing of a field request.* The port decides at the same vin_clk edge as in release 1.5. The extra
bench's field_lead_slow (test patch 92-slow-clock-test) runs SD 525 at 1:1 with FS_LEAD 4 and
vin_clk at 10 MHz, and leaves two of six field requests unanswered, so that a repeat goes ahead of
the request after each. Every field request must reach the pins within 1 us of its EAV at
vout_data (interface specification, Requests). In the simulator on the RTL, those with a repeat
ahead came 819.3 ns and 795.6 ns after their EAV and the others 167.6 ns to 255.3 ns, alike on
release 1.5 and release 1.6; with vin_clk at 5 MHz the run fails, at 1,669 ns and 1,846 ns.

Release 1.7
===========

Release 1.7 mends a fault at the ports that releases 1.5 and 1.6 share and closes the crossed-reset
paths on the new layout. Its RTL and test changes are patches in eco/release-1.7/, which make
applies after release 1.6's to a copy under the build folder, and release 1.7 is a new layout of
that copy. The flow is release 1.2's with one hook added, and the ECO stage is unchanged.

Late field across the next request
----------------------------------

*Rule.* A field that starts after its first picture line was read gives underruns only and raises
no repeat, and any other field that starts late is shown with an underrun for each picture line not
yet written when it is read (interface specification, Requests and Where requests meet). A drop is
raised only for a picture line lost to an elastic overrun.

*Cause.* ``line_passed`` keeps a line that the reader has passed out of the buffer, but it needs
``first_read_done``, which the next field request clears and only the next output field's first
read sets again. A field answered more than about 0.9 ms late still sends rows after that request,
and its lines then counted as not passed, since ``cur_field`` and ``cur_line`` still name its
output field's last picture line. Each was written into a slot that no read frees, and the fifth
overran, with ``field_shown`` set again by the request and ``field_counted`` set at the late
field's start. fs_drop rose, and the frame store's skipped field gave one more black output field
and a second drop.

*Change.* ``passed_valid``, ``passed_field`` and ``passed_line`` keep the reader's last line of the
output field before the request. They are taken at a field request that follows a read of that
output field, held by a later request before the next output field's first read, and cleared when
a field restarts the buffer, since only the field under way at the request can still send lines of
that output field. A line of either parity at or above the kept line is passed as well, whichever
request comes between. The first line of a field belongs to a new field and is never passed by the
kept line. In a legal use a field's last picture line arrives before the vertical blanking that
precedes the next request, so nothing changes at the ports. Eleven flops added.

*Test.* The own bench's fields run ends with two late fields (test patch 91-late-overlap-test),
since sign-off takes at most twelve bench runs. After a fresh reset, SD 525 at 1:1, the frame
store answers the field 0 request 1.44 ms late and the field 1 request, taken while that field is
still being sent, 1.81 ms late. The row whose slot is under way at each next request is sent at
the end of its slot, so that five rows begin between that request and the next output field's
first read. Each late field's output field must be black with an underrun for each picture line
read after the field started (to within one), with no overrun, drop, repeat or line overrun and no
pulse on the frame-store pins. The run fails on release 1.6 with fs_drop on line 282 and on line
20 and passes with the patch. In a trial with every row at the start of its slot, four rows began
in that window, which the four slots held, and release 1.6 passed.

Crossed-reset paths in the flow
-------------------------------

*Rule.* Setup and hold are met through clear pins as for every path, at both corners in every
mode (Crossed-reset timing).

*Cause.* Release 1.6's layout missed setup by 1.369 ns at the slow corner from the input read
side's reset flop through the FIFO read pointer's clear pins to INPUT_DROPPED. Timing repair had
strung 12 buffers between the flop and its clear pins to keep them off the flop's other loads,
since the flow timed no path through a clear pin, so each new layout met or missed by chance
(release 1.5: +0.028 ns).

*Change.* ``flow/crossed_resets.tcl`` makes the timer follow clear-to-output arcs in every stage
that places or repairs for timing (global placement, the clock tree stage's repair, global route
and the ECO stage). The arcs of the 91 clear pins below the three crossed-reset flops stay timed,
and those of the other 5,470 clear and preset pins are disabled again, as the flow times them by
default, since their resets assert asynchronously from their pins and would otherwise give paths
from the reset pads through every reset tree. Release 1.7's make sets ``CROSSED_RESET_TIMING``, and
the layouts of releases 1.2 to 1.6 are built without it. On the new layout the input read side's
reset reaches the FIFO's clear pins through three buffers.

*Test.* The own crossed-reset check on the layout handed on.

Release 1.8
===========

Release 1.8 is release 1.7's final layout with the core rings 5 um apart. It changes no RTL, no
test, no cell and no placement. An ECO stage draws the power grid of release 1.7's final database
again with the wider space and routes again the signal nets that the new grid's shapes reach.

Core ring space
---------------

*Rule.* The kit's recommended rule TM2.bR: where at least one of two TopMetal2 lines is wider than
5.0 um and they run side by side for more than 50.0 um, they lie at least 5.0 um apart, outside
inductor regions.

*Cause.* The VDD and VSS core rings are 10 um wide and were drawn 3 um apart on both layers. On
TopMetal2 they run side by side for 1,446.8 um along the south and north sides of the core, which
breaks TM2.bR at (1,079.76, 482.46) and (1,079.76, 2,394.12) um on release 1.7's layout. The grid
script has drawn them 3 um apart since the first layout flow.
Sign-off's DRC of this die shows no TM2.bR marker. The kit's deck, run alone with its TopMetal2
table and its recommended rules, shows none either in the KLayout installed here, flat or deep,
even on a crop that holds only the two rings: its separation check between TopMetal2 and the wide
part of TopMetal2 finds no pair there with KLayout's default shielding, and finds the pair with
shielding turned off, as does a space check of TopMetal2 with the same projection limit.

*Change.* ``flow/pdn.tcl`` takes the space between the rings from ``CORE_RING_SPACING``, 3.0 um by
default, so that the targets of releases 1.2 to 1.7 build their layouts as before. The ECO stage
``flow/ring_eco.tcl`` reads release 1.7's final database, removes its grid and draws it again from
``flow/pdn.tcl`` with 5.0 um, on TopMetal1 too, where no such rule applies. The grid it draws is the
one that the floorplan step draws with that space, shape for shape. The outer ring moves 2 um
outward and keeps 25.4 um to the pad row on the west and east sides and 149.0 um on the south and
north sides. The followpins of the outer ring's net reach 2 um further, and their via stacks to
TopMetal1 move with the ring. Removing the grid also removes the VDD and VSS ports, so the stage
puts back their pins outside the core rings, on the supply pads' bond pads, beside the new grid's
own pins. The router's checker then lists what the new shapes break, each signal net named there
is routed again, and the stage stops if a violation names no signal net, if any is left, or if any
cell moved or changed.

The stage keeps release 1.7's cells and wires because a new layout of the same copy with the wider
space placed its cells differently and failed the reset sweep reset_vin with the layout's delays
(run record "Release 1.8"). Release 1.9 mends the path that it failed on.

*Test.* The own check ``make check-wide-spacing`` measures TM2.bR on the GDS handed on with
KLayout's Python module (``scripts/check_wide_spacing.py``): the TopMetal2 drawing merged, less
inductor regions; its parts wider than 5.0 um (shrunk by 2.5 um and grown back); every space under
5.0 um between two edges that project onto each other by more than 50.0 um; and of those, each pair
with one edge on a wide part along more than 50.0 um of the other. It fails on release 1.7's GDS
with the two markers above and is part of make signoff.

Release 1.9
===========

Release 1.9 is release 1.8's final layout with the paths from the reset pins to fs_drop and
fs_repeat drawn again. It changes no RTL and no test. An ECO stage replaces the buffers of those
paths and sizes up one gate; every other cell keeps its master and place.

Reset paths to the frame-store pins
-----------------------------------

*Rule.* The interface specification, Requests and Resets: a fall of core_rst_n or vin_rst_n clears
fs_drop and fs_repeat within 9 ns. The requirements time every figure at the pins at the slow
corner with the constraints' derates.

*Cause.* The path runs from the reset pad through the gate that joins both resets, the clear pin
and output of the frame-store port's reset synchronizer, and the clear pins of the two pad flops
to the output pads. No stage timed it: the crossing constraints bound the reset pins only up to the
first clear pin, and the crossed-reset hook keeps the clear-to-output arcs of the three crossed-reset
cones alone. Placement put the synchronizer at (1,460, 1,113) um, 1.7 mm from the pad flops beside
their pads in the southwest, and repair strung 17 buffers on that wire, eleven of them the smallest.
The gate took each reset at the end of its shared tree, 11 buffers after core_rst_n's pad and 8 after
vin_rst_n's. On release 1.8's layout the path took 10.345 ns from core_rst_n and 9.915 ns from
vin_rst_n.

*Change.* The hook ``flow/fs_reset_paths.tcl`` keeps the clear-to-output arcs of the synchronizer's
output flop and of the two pad flops, and bounds the path from both reset pins to both pins at 9 ns.
The bound ends at the pins on each pin's net, the output pad's pin and the bond pad's, since the
timer takes a pin's output delay off a bound that ends at the pin itself; the pin's own end from the
reset pins is dropped there. The hook runs after the crossed-reset hook where ``FS_RESET_TIMING`` is
set, in placement, the clock tree stage, global route and the ECO stages, so a new layout closes the
bound. The ECO stage ``flow/fs_reset_eco.tcl`` reads release 1.8's final database with the hook
and sign-off's extraction of that layout. It takes out the 17 buffers between the synchronizer's
output and the pad flops' clear pins, walking back from those pins while a buffer's net feeds the
chain alone. It then draws three repeater chains of sg13g2_buf_16 on straight lines, one repeater at
the source and one every 650 um: three from the synchronizer's output to the pad flops' clear pins,
three from core_rst_n's input pad and four from vin_rst_n's to their inputs of the gate, which moves
from sg13g2_and2_1 to sg13g2_and2_2. The reset trees keep their other loads. The new cells are
legalized with every other cell locked, the 17 nets on them are routed again, and the stage stops if
a cell that it did not change has moved.

*Test.* The own check ``make check-fs-reset`` (``scripts/check_fs_reset_timing.tcl``) times the four
paths from a reset pin's fall to a pin's fall on the netlist handed on with sign-off's slow-corner
extraction, every clear-to-output arc enabled and the derates of 0.95 and 1.05 set again. It fails
on release 1.8's layout (10.345 ns) and is part of make signoff. The reset sweeps with the layout's
delays keep their 9.0 ns check.
