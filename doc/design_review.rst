===========================
Castine-VSC design review
===========================

The plan was reviewed against the requirements alone, before any design work, by reviewers who had
no part in it. They worked concrete cases through it by reading and arithmetic: area and pin counts
against the floorplan, budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Cases DR-1 to DR-15 come from that review, and R2-1 to R2-6 from a second one
that worked the revised plan the same way. Every one of these held for the plan as it then stood,
and the plan was fixed before the RTL. A third review worked the changed architecture (the
field-request protocol, the end-of-field marker, the root gates, the scan resets, the off-centre
column, dac_invert and the capture mode) from the requirements and the specification alone, and
its cases are numbered R3. A fourth review worked the reworked clock gating the same way, and its
cases are numbered G. A fifth review worked the gating and clock structure of release 1.1 (the
input section woken by its write side, the vin_clk gate, the phase gates and the moved core_clk
pad) from the requirements and the plan alone, and its cases are numbered P. A sixth review worked the
plan's sections for the release 1.3 ECO from the requirements, the plan and the specification,
before the patches were written, and its cases are numbered E. Case E-4 comes from the reset
section's own analysis. A seventh review worked the draft of the plan's section for the release 1.4
ECO in the same way, before its patches were written, and its cases are E-5 to E-16. An eighth
review worked the plan's section for the release 1.5 ECO and its patches after they were written,
from the requirements, the plan, the specification and the patched RTL, with short simulations of
its own, and its cases are numbered R5. The fixes are part of the Castine-VSC design plan and the
Castine-VSC interface specification.

Covering tests are runs of the top-level testbench, named by their ``+test=`` argument, and of
the extra bench beside it, named the same way. A case is open until its test or run exists and
passes. The status is that of the benches on the RTL and of the latest release, as the run records
give them.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 19 8

   * - case
     - severity
     - failing case
     - fix or reason for none
     - covered by
     - status
   * - DR-1
     - high
     - 1080i/59.94 to 525: the active HD field lasts 16.02 ms and the SD window 15.44 ms, so about
       9 lines (12 for 625) had to wait in 4 lines of elastic buffer, which slipped every field.
     - The frame store paces active lines at the output line rate times the vertical ratio (28.6 us
       for 525, 34.1 us for 625). The occupancy of each mode is derived in the plan.
     - workload (paced field, no overrun, no request), fields
     - closed: workload and fields pass
   * - DR-2
     - high
     - 3:1 vertically on HD needs 90.6 Mpixel/s against 74.25, and 1:1 horizontally on HD writes
       640 words into a 240-word line.
     - Vertical ratio on HD at most 2.46. Window of 720 pixels and 243 or 288 lines with black
       fill. Illegal steps are rejected and flagged. Full load is 3:1 by 2.22:1.
     - workload (3:1 with black fill against the model), illegal_step
     - closed: workload and illegal_step pass
   * - DR-3
     - high
     - No line or field structure reached the scalers. Both fields took one starting phase, the
       last output pixel waited for the next line, and the first output line read the previous
       field.
     - Timing codes are decoded at the input and line start, line end, field start and F travel
       with each pixel. Lines are flushed with edge repeat, each field loads its own starting row,
       and edge rows are repeated.
     - workload and rate (both fields, last pixel of each line); extra bench field_edges (first
       and last line of each field)
     - closed: field_edges compares the first and last picture lines of both fields with the model
   * - DR-4
     - medium
     - At a step of 8/3, Cb1 and Cr1 belong at phase 43 but got phases 21 and 0, so colour edges
       fringed.
     - Chroma is positioned once per output pair and Cb and Cr share that phase.
     - rate (2.67:1 with chroma edges)
     - closed: rate compares 2.67:1 with the model, and the model's own test holds the pair phase
   * - DR-5
     - medium
     - The throughput figure counted only FIFO overflow, so it read 1.0 while the elastic buffer
       overran.
     - The figure subtracts every loss (FIFO, line stores, elastic buffer) read through the ring,
       at fixed ratios, and the run fails on any output mismatch.
     - rate, and the goal on bench_input_pixels_per_cycle
     - closed: rate passes with 1.0
   * - DR-6
     - low
     - coef_v held 16-bit coefficients while the multipliers are 10 by 10.
     - Vertical coefficients are 10 bits in 16-bit fields.
     - coef_live, workload (model comparison with the load format)
     - closed: every case loads its coefficients in this format
   * - DR-7
     - high
     - vin_rst_n alone at write pointer 13 (Gray 01011) cleared three bits at once, so the core
       could read a stale pointer. core_rst_n alone left the write side accepting input.
     - Both sides of every crossing are reset when either reset is asserted and stay in reset
       until both are released. Input is dropped and counted, and decoding restarts at the next
       field start.
     - reset_core, reset_vin, reset_ring (each in mid-traffic, with an access in the first cycle
       after release)
     - closed: reset_core and reset_vin pass
   * - DR-8
     - high
     - With vin_clk stopped mid-field the elastic buffer repeated its lines, fs_repeat waited in a
       stopped domain and a stale request left on regain. The idle workload could not be produced.
     - A core-side detector (1 us without a vin_clk edge, or 50 ms without a field start) blanks
       the output, freezes the elastic buffer and clears pending requests on both sides. The
       picture returns at a field start.
     - idle; extra bench loss_regain
     - closed: idle passes, and loss_regain stops vin_clk mid-field and regains the input at a
       field start, with the picture, the requests and the counters as specified
   * - DR-9
     - high
     - At 2.67:1 coef_y is read every 4.9 cycles, so a change of A_BIST_EN at a random cycle met an
       access beside it 61 % of the time, and March C- left every coefficient at zero.
     - BIST starts only from a stopped picture, with A_MEN low one cycle either side of each
       A_BIST_EN change on entry and exit. coef_invalid keeps the picture black until the
       coefficients are reloaded.
     - bist (started in mid-traffic, then status and the picture after reload), and the assertion
       in the SRAM wrapper
     - closed: bist passes, and the SRAM wrappers assert the rule
   * - DR-10
     - medium
     - ring_rst_n inside the core's synchronizing window cleared the held address and data, so the
       core could load zero into H_STEP.
     - An interrupted transfer is applied whole or not at all on either reset, and commands are
       refused while the core is in reset.
     - reset_ring (ring_rst_n on each cycle of a write)
     - closed: reset_ring passes
   * - DR-11
     - medium
     - With vout_clk forwarded from clk27 uninverted, vout_data changed 0.4 ns after the encoder's
       sampling edge, while timing showed 20 ns of slack.
     - vout_clk is forwarded inverted, the vout_data flops sit beside their pads, and the DAC
       timing is set from its sampling edge.
     - sign-off slack on vout_data against vout_clk at slow and fast, workload (bench samples at
       the vout_clk rising edge)
     - closed: lock passes, and sign-off slack on vout_data holds at every corner
   * - DR-12
     - high
     - SD 525 at 1:1 against HD at 3:1 gave at least 47 % of full-load power, against 40 %.
     - At 1:1 each filter is bypassed with its centre tap, its multipliers and adders are
       clock-gated, and no other line store is read.
     - the power script on the sd and workload runs of the final netlist
     - closed: SD reads 36.5 % of full-load cell power on release 1.1 (47.3 % on release 1.0)
   * - DR-13
     - medium
     - A line-store pair brought 272 nets to its west mouth against about 256 tracks in 80 um, and
       60 um channels reached 142 % of capacity.
     - 80 um channels, shared DIN launch registers per pair, one background net, bit masks tied
       inside, no Metal5 stripe across a mouth, and one pair trial-routed first.
     - global route of the first placed run without overflow
     - closed: global route of release 1.0 ends with no overflow
   * - DR-14
     - medium
     - Ring, registers and BIST needed about 232,000 um2 of floor at the north end against 101,500
       um2 above a centred column.
     - The column sits on the core's south edge, which leaves a 177 um north band, and the north
       end of the west strip takes the rest. The BIST comparators sit in the channels.
     - placement density map of the first placed run
     - closed: the routed layout has no overflow in the north band
   * - DR-15
     - low
     - The plan gave 0.85 ns for the SRAM data hold at the slow corner (1.05 ns in the kit) and
       0.37 ns for the input pad's fall delay (0.7 to 1.1 ns).
     - Figures corrected. fs_drop keeps about 0.5 to 1.5 ns of slack with the vin_clk tree in the
       southwest.
     - sign-off slack on the SRAM inputs and on fs_drop and fs_repeat
     - closed: hold holds +0.103 ns in func at the fast corner on release 1.0, and fs_drop and
       fs_repeat meet their budget
   * - R2-1
     - high
     - With vin_clk 20 ppm fast, a line of elastic margin is gone in about 3 s. A dropped or
       repeated field leaves the write-read distance unchanged, and the first field could arrive
       up to 262 lines from the raster, since no port told the frame store when a field starts.
     - A field request (both fs pins high for two vin_clk cycles) is sent FS_LEAD lines before
       each output field's first window line, and the frame store starts fields only on it. Every
       field then starts at the same distance.
     - fields (request timing and latency), workload
     - closed: fields passes
   * - R2-2
     - high
     - The output locked to the reference's lines but not its fields. Released at reference line
       200, the raster stayed 199 lines off while lock was reported, and half-line pulses would
       have entered the loop.
     - The slicer classes pulses by width, and only line syncs enter the loop. Broad pulses give
       the field parity and start, and the timing generator aligns its line count once per lock.
       The permitted offset is zero lines.
     - lock (start-up at arbitrary reference lines)
     - closed: lock passes
   * - R2-3
     - high
     - After one drop the input ran 0,1,1,0 against an output of 0,1,0,1, so every later field had
       the wrong parity, and nothing said what to do.
     - A field is written only if its parity matches the output field it fills. Otherwise it is
       discarded with fs_drop, so the next field matches, and the picture starts only on a
       matching field.
     - fields (parity after each drop and repeat)
     - closed: fields passes
   * - R2-4
     - high
     - 1080i has F = 0 upper and 525 has F = 1 upper. Offsetting only the F = 1 field swapped
       every pair of output lines, and a model built on the same rule agreed.
     - The starting row of each output field is derived from the spatial positions of the input
       and output fields, and field_invert pairs upper with upper. The values are given in the
       interface specification.
     - reset_vin (sloping edge on both fields and the reassembled frame)
     - closed: reset_vin compares both output fields of 1080i sloping-edge fields with
       the model and checks the edge on the interleaved frame
   * - R2-5
     - high
     - SPI data changed on the dac_sclk edge that a mode-0 DAC samples, so the word could arrive
       shifted by one bit, and no port budget covered dac_mosi or dac_cs_n.
     - The DAC samples on the rising edge of dac_sclk, which is spi_clk inverted, so data changes
       mid-way between sampling edges. dac_mosi and dac_cs_n have 10 ns setup and hold budgets.
     - lock (DAC model sampling on the dac_sclk rising edge), sign-off port slack on dac_mosi and
       dac_cs_n
     - closed: lock passes, and sign-off slack on the DAC pins holds
   * - R2-6
     - medium
     - No mode timed scan capture. With the divider bypassed clk27 arrives earlier, so a hold path
       from the adc_data boundary register into refpath could fail on the tester while all three
       modes signed off.
     - A capture mode (test_mode 1, scan_en 0, 40 ns clocks, clk27 and spi_clk bypassed) is timed
       at the slow and fast corners, and one capture cycle is simulated.
     - sign-off timing in capture mode, scan capture check (one capture cycle on the final
       netlist)
     - closed: the project's scan capture check passes on the final netlist
   * - R3-1
     - high
     - The field request leads picture line 0 by FS_LEAD lines whatever V_OFFSET is, and the rows
       above picture line 0 are sent after the request too. SD 525 at 1:1 with V_OFFSET0 = 2.0
       rows leaves 0.14 line of lead, below the write time of one row, and with the frame store's
       40 us latency every line underruns; 4.3 rows at 2.22:1 loses 53 lines.
     - A programming rule: FS_LEAD covers the whole rows of V_OFFSET in both fields, about 1 / S
       line for each, within limits that have every line written in time and keep the picture
       inside four slots. The design does not move the request itself.
     - the model checks the FS_LEAD rule on every generated case and on the programming table
     - closed: the model's tests pass, and a breaking setting is flagged
   * - R3-2
     - high
     - The specification blacked every output field whose input field started after its first
       window line. The RTL latches the picture enable at the first window line and clears it
       only while input_lost or coef_invalid is set, so a late field in normal running is shown
       with underruns.
     - Only the first field after an input loss or a core reset is blacked for being late, because
       input_lost is still set at its first window line. STATUS.picture_running says when the
       enable rises and falls.
     - fields (a late field in running, and a late first field after a loss)
     - fixed in the specification: the black-field rule applies only to the first field after a
       loss or reset
   * - R3-3
     - medium
     - Picture lines whose rows lie below the field's last row are made together when the field
       ends. Several at once can overrun the four elastic slots and raise a drop, so the next
       field is discarded.
     - A programming rule: out_lines, V_STEP and V_OFFSET keep every picture line inside the
       field's rows, so that no more than the last line needs the repeated row. The overrun drop
       stays for a setting that breaks it.
     - the model checks the last-rows rule on every generated case
     - closed: the model's tests pass, and a breaking setting is flagged
   * - R3-4
     - medium
     - At the legal V_STEP maximum of 0x027600 a 525 slot lasts 1,917 vin_clk cycles (1,915 at
       74.25/1.001 MHz) while an HD row takes 1,928 words, so rows slip 11 cycles each, about 1.26
       lines by the field's end, and with 40 us of frame-store latency the last lines underrun.
       625 fits.
     - The maximum is lowered to 0x0271F6, at which a 525 slot lasts exactly 1,928 cycles at
       74.25/1.001 MHz.
     - illegal_step (0x0271F6 accepted, 0x0271F7 rejected)
     - closed: the maximum is 0x0271F6; illegal_step passes. No paced run at the
       maximum step, which needs a spare field at 74.25/1.001 MHz
   * - R3-5
     - medium
     - The plan gave the scaler root gate's enable as the input stream alone. With no input, a
       coefficient write or a BIST run would have found the scaler's clock stopped.
     - The RTL's enable also holds the gate open after a register write, for a pending coefficient
       write and during BIST. The plan lists every term.
     - coef_live, bist
     - fixed in the specification: the RTL's enable already holds the gate open for register
       writes, pending coefficient writes and BIST
   * - R3-6
     - medium
     - A missing 625 field leaves exactly 40 ms between field starts, which was the field-start
       timeout, so synchronizer timing decided whether the input counted as lost.
     - The timeout is 50 ms, which one missing field of either standard never reaches and two
       always do.
     - idle (loss and regain)
     - fixed: the field-start timeout is now 50 ms
   * - R3-7
     - medium
     - The SD run at 1:1 and the idle run must stay within 40 % and 15 % of full-load cell power,
       and the gating as built does not bring them there.
     - Root gates for every section at the clock entry, enables from each section's real work and
       gates above the filter stages, from a power breakdown (plan, Clock tree and clock gating).
     - the power script on the sd, idle and workload runs of the final netlist
     - idle closed (14.9 % on release 1.0); SD open at 47.3 %, listed with its cause in the
       pending list
   * - R3-8
     - low
     - The edge repeat after a line's last pixel runs only in cycles without a pixel. A picture
       that reaches past the end of the input line needs more of them than the timing codes leave,
       and the next line's first pixel cuts the line short.
     - A programming rule: the last output pixel lies within the input line, which bounds the edge
       repeat to 6 core cycles.
     - the model checks the line-end rule on every generated case
     - closed: the model's tests pass, and a breaking setting is flagged
   * - R3-9
     - low
     - A reset clears fs_drop and fs_repeat a few hundred picoseconds apart. Inside a field-request
       pulse, just before the frame store's sampling edge, it can show one pin high, which reads
       as a drop or a repeat.
     - The outcome is given in the interface specification: one discarded field and one black
       output field. A frame store that takes a pulse only when it holds for two vin_clk cycles
       sees no request.
     - reset_vin with the reset at each edge of a field request
     - closed in part: reset_vin and fields cut a request before and between its two sampling
       edges and pass with both frame-store models; pins falling apart cannot be shown in
       zero-delay simulation
   * - R3-10
     - low
     - A field that starts after its first picture line was read has already raised a repeat, so
       the frame store sends the late field again at the next request, with the wrong parity.
     - The repeat is marked due at the first picture line and raised at the next field request,
       ahead of it, only if no field has started since the previous one.
     - fields (the repeat comes at the next field request)
     - closed in the RTL: the repeat is decided at the next field request; fields
       passes
   * - R3-11
     - low
     - The DAC interface sent DAC_WORD whatever dac_invert was, and a CONTROL write that changed
       dac_invert sent DAC_CENTER, against the loop equations.
     - The SPI word carries DAC_WORD, or 65535 - DAC_WORD with dac_invert = 1, and the CONTROL rows
       of Where requests meet follow the loop equations.
     - lock (DAC model with dac_invert at 0 and 1)
     - fixed in the specification
   * - R3-12
     - low
     - The SRAM clock gates take scan_en as their test enable, so all eleven SRAMs are clocked at
       25 MHz during shift, with A_MEN and A_BIST_EN taken from scan flops that are shifting. That
       breaks the macro's rule of no access next to an A_BIST_EN change, and scrambles the
       coefficients.
     - Hold the wrappers' enables low in test mode.
     - illegal_step (shift mode with coefficient writes and a BIST start, no SRAM enable high)
     - closed: illegal_step's shift-mode stretch passes
   * - R3-13
     - low
     - The end of a field is known only at the XYZ word of the next timing code with V = 1, three
       words after the last pixel has entered the FIFO, so a flag on a pixel entry would ride on
       the next field's first pixel.
     - The marker is a FIFO entry of its own with no pixel, written at that XYZ word and passed to
       the vertical scaler in order behind the last pixel.
     - fields (last lines of each field)
     - fixed: the marker is a FIFO entry of its own

   * - G-1
     - high
     - The plan's enable table listed each root gate's events without saying that they are taken
       one cycle ahead. Read as written, the first pixel of every line reaches a shut scaler and is
       lost, and so would a counter clear, a coefficient write or a BIST start into a shut section.
     - The plan states per term that each is the event of the next cycle, taken one stage before the
       section sees it; the RTL takes them so (the input port's output register ahead of the
       scaler's input register, the ring's bus request ahead of the write strobe, vout's next read
       request).
     - sd, rate, coef_live, bist and illegal_step (counter clears) against the model, with the
       scaler gate open in 3.3 % of SD cycles
     - closed: all pass on the RTL
   * - G-2
     - high
     - The vertical scaler's idle timeout counted only cycles in which the scaler's gate was open,
       so a field that no timing code closes was never flushed or closed.
     - The 12,000-cycle timeout is counted on the running clock from the last pixel into the
       scaler, and its expiry holds the scaler's gate open until the field is closed.
     - fields (a field left open, whose lines still due are flushed)
     - closed: fields passes
   * - G-3
     - medium
     - The overrun and underrun counters seemed to sit in the elastic section, whose enable has no
       register-write term, so a clear in idle would be lost.
     - The elastic buffer's status counters and field bookkeeping run on the running clock, as the
       plan now says.
     - illegal_step (counters cleared and read back)
     - closed: illegal_step passes
   * - G-4
     - high
     - The power budget gave SD 42.7 % of full load, over the 40 % limit, and idle only just under
       15 %. At SD the input section and the vin_clk tree run as at full load.
     - Measured on the layout and listed in signoff/pending where missed. Enabling the input
       section on FIFO activity and a valid-qualified gate behind the vin_clk capture stage are the
       next steps.
     - the power script on the final netlist
     - closed: SD 36.5 % and idle 11.2 % of full load on release 1.1, with the input section woken
       by FIFO activity and the vin_clk gate behind the capture stage (plan, Power budget)
   * - G-5
     - medium
     - Full load runs 1080i/59.94 to 525 at 2.22:1 vertically, while the vertical limit is 2.445:1,
       at which the input link is fully busy.
     - None. Full load is defined as the 1080i to 525 conversion, whose vertical ratio is 2.22:1 by
       the two standards; a larger step would crop the field.
     - workload
     - reason given
   * - G-6
     - low
     - The plan gave no flop count per gate class for the 90 % gated-flop target.
     - The layout results give the project's gated-flop figure from the final netlist.
     - the clock-gating check on the final netlist
     - closed with the layout results
   * - G-7
     - low
     - Scan shift clocks all eleven SRAMs through scan_en while their enables come from shifting
       flops, which breaks the macro's access rule (R3-12).
     - The wrappers hold A_MEN, A_BIST_EN and A_BIST_MEN low in test_mode.
     - illegal_step (shift mode), scan capture check
     - closed: both pass
   * - P-1
     - medium
     - A word written after the input section's last gated edge that is neither a fourth word nor a
       line end waits for the next wake-up. If the stream then stops inside a row with vin_clk
       running, the idle fallback closes the field without it and it leaks into the next field.
     - The write side also wakes the core side 32 vin_clk edges after a word that no wake-up has
       announced.
     - extra bench: stream_stop, sparse_words
     - closed: stream_stop_1, stream_stop_3 and sparse_words pass
   * - P-2
     - medium
     - The plan gave the stop and loss terms of the input gate no four-cycle hold, so one gated edge
       loaded only the first synchronizer stage and the word reached the scaler after the cut.
     - Every wake-up term loads the four-cycle hold, and the loss term is the rising edge of the
       loss. The 135-cycle loss threshold exceeds the 8-cycle stop term, the 7-cycle wake-up path
       and the 16-word drain.
     - extra bench: loss_regain; power script (idle)
     - closed: loss_regain passes; idle in the release record
   * - P-3
     - medium
     - A reset passed to the other side of a crossing asserts asynchronously into core_clk logic that
       it does not clear, so a ring write or a pixel caught at the assertion edge can be half
       applied. This predates release 1.1.
     - Release 1.3 ECO: the core_clk side of each crossing samples the other side's pin in the first
       flop of its ``rst_sync`` and enters reset at a core_clk edge. A simulation with delays that
       sweeps each reset across a write is not run, and sign-off does not time paths through clear
       pins.
     - reset_ring and reset_vin (offset sweeps, which pass on release 1.2 too); netlist trace of the
       pins' reach into core_clk logic
     - closed by the release 1.3 ECO
   * - P-4
     - low
     - FIFO at one word per core cycle during the input gate's wake-up.
     - Holds: at most 7 core cycles from the toggle to the first read, so the write side sees at most
       13 of 16 entries (10 at the HD rate). The bound is stated in the plan.
     - rate (no overflow, one pixel per cycle)
     - closed: rate passes with no overflow
   * - P-5
     - low
     - A cut-line count on the write side that is not followed by a wake-up stays unread.
     - Holds: the cut-line count joins the dropped-word count at the first timing code, and that
       transfer toggles the wake-up flag.
     - extra bench: shut_sections (counter reads and clears with the input stopped)
     - closed: shut_sections passes
   * - P-6
     - low
     - Scan shift and capture through every new gate, and capture hold at the sample gate.
     - Every new gate takes scan_en as its test enable and its enable register is a scan flop.
     - scan shift and capture checks; sign-off slack in shift and capture at the fast corner
     - closed: scan shift passes, the capture check's 17 patterns open all 468 gates and every
       chain captures, and shift and capture hold is +0.104 ns at the fast corner
   * - P-7
     - low
     - Enable paths of the new root gates at the slow corner and hold at the fast corner; the vin_clk
       gate's enable register samples a pad input, and its delay adds to the fs_drop and fs_repeat
       budget.
     - The vin_clk gate sits at the root beside the vin_valid pad; the budgets are signed off.
     - sign-off slack in every mode and corner
     - closed: sign-off slack passes in every mode and corner on release 1.1 (setup +0.435 ns,
       hold +0.098 ns)
   * - P-8
     - low
     - Budget terms did not follow from their stated basis (vin_clk gate, pad move, phase gates).
     - Terms restated in the plan's budget; the result is measured on the final layout.
     - power script on the final netlist
     - closed: release 1.1 measures SD 36.5 % and idle 11.2 % of full load (plan, Power budget)
   * - P-9
     - low
     - The plan named the wrong pad site for core_clk, left the frame-store request flops out of the
       list of vin_clk flops on every edge, and did not state that timing codes must carry
       vin_valid.
     - Plan corrected. The request path runs on every vin_clk edge, and timing codes were always
       decoded from valid words alone. The pad went back to its release 1.0 site, since the trunk
       was no cheaper four sites east.
     - fields and workload (requests between fields with vin_valid low)
     - closed: plan corrected; fields and workload pass
   * - E-1
     - medium
     - The new Line end text has the lines after a cut line unaffected, but a field's first row that
       gives no output pixel loses the field-start tag, which only the first luma result carries,
       so the output field is not shown. A 2-pixel or 28-pixel first row followed by legal rows gives
       one field start over two fields, in release 1.2 and 1.3 alike.
     - Release 1.4 ECO: a row that fires no chroma pair passes its field start on to the next row,
       and the specification's Line end says that such a field starts at its next row that gives a
       pixel.
     - extra bench: first_row_2, first_row_12; first_row checks the case itself
     - closed by the release 1.4 ECO
   * - E-2
     - medium
     - The first draft of the elastic fix kept the slot of the previous line only when its last
       reads had hit, so a line found at its probe and still incomplete when the next line missed
       was freed, and the rest of the field came out black where release 1.2 repeats the line.
     - ``found_slot`` holds the slot of the last line found at a new line, and a miss keeps it.
     - extra bench: stream_stop_row (fails on the first draft, passes on release 1.3)
     - closed: stream_stop_row passes
   * - E-3
     - low
     - With the reset taken at a core_clk edge, the core side goes on reading and counting FIFO
       words for up to 4 cycles after vin_rst_n falls, and the vin_rst_n row gave no tolerance for
       them, so INPUT_DROPPED could not be judged exactly.
     - The vin_rst_n row gives the tolerance: up to 4 words leave the FIFO before the core side
       enters reset and are taken as usual.
     - reset_vin (eight rows with run = 0, cut at eight offsets)
     - closed: reset_vin passes
   * - E-4
     - low
     - core_rst_n still asserts asynchronously into two far-side registers that it does not clear,
       the dropped-word count ``drop_pending`` (vin_clk) at the edge that hands it to the write
       side and the ring node's response register at the edge that loads a reply, so a core reset
       on that edge can leave INPUT_DROPPED wrong after the release or corrupt the response in
       flight.
     - Release 1.4 ECO, vin side: ``drop_pending`` restarts when the write side is seen closing in
       vin_clk, so a partly cleared or older count is overwritten before it is read. Ring side:
       none, since its draft fix failed review (E-12 to E-14).
     - extra bench: core_reset_dropped (fails on release 1.3 with 56 words for 16); core_reset_reply
       (passes on both, since simulation without delays cannot show a half-loaded reply)
     - vin side closed by the release 1.4 ECO; ring side open (listed in the README)

   * - E-5
     - medium
     - The line-gap test as drafted sends a whole field of back-to-back 750-pixel rows, which fill
       the four elastic slots after about four rows on release 1.3 and 1.4 alike, while a paced
       field passes on release 1.3.
     - The runs send four picture lines of such rows, which the slots hold, and compare every
       pixel; ELASTIC_UNDERRUN is checked too.
     - extra bench: line_end_28, line_end_29, line_end_30 (fail on release 1.3)
     - closed: the runs pass on release 1.4
   * - E-6
     - low
     - Two long nets were missing from the draft: the window flag of the line-gap fix on a bare
       inverter (about 460 um) and ``field_shown`` (at least 432 um routed).
     - The edits take spares near the cells they join, and the ECO script's timing of the edits
       and sign-off's slew and setup checks judge every changed net.
     - ECO script timing; sign-off slack and electrical on release 1.4
     - closed when sign-off passes (run record "Release 1.4")
   * - E-7
     - low
     - The draft bound ``spare_and2_19`` to two fixes.
     - The edit files take the nearest free spare of each kind, and the line-gap fix uses a NAND2
       and an inverter.
     - the ECO script's list of spares taken
     - closed
   * - E-8
     - low
     - The repeat change stops a retry that missed from counting a second underrun for the same
       picture line, with no test.
     - The case is named in the plan and a run added.
     - extra bench: vin_reset_shown (fails on release 1.3 with 8 underruns for 4 lines)
     - closed; the run checks a repeated line's words as the line above's or black, since the
       specification does not say whether a released slot's words still show
   * - E-9
     - medium
     - A first field 17 or more lines late is still being written after the next field request,
       which sets ``field_shown`` again, so its last lines overrun and raise a drop.
     - ``field_counted`` takes ``field_shown`` at each kept field's start, and overruns count only
       while both are set.
     - extra bench: late_after_reset_20 (fails on release 1.3 and on a copy without
       ``field_counted``)
     - closed
   * - E-10
     - low
     - After a BIST run that ends with run = 1 the picture stays black until the coefficients are
       reloaded. Release 1.3 counts an overrun and raises a drop in each such field; release 1.4
       does not.
     - The specification's Overrun and underrun names that case.
     - extra bench: bist_late_reload (fails on release 1.3)
     - closed
   * - E-11
     - medium
     - The draft's constant-1 nets for ``bus_rdata`` had 16 pins each, over the fanout limit of 8.
     - The ring side is not changed in this release.
     - none
     - moot (ring side open)
   * - E-12
     - medium
     - With ``waiting`` on the ring reset alone, a core reset that cuts a command before its reply
       leaves the node waiting for good, and the draft's sweep never reached that case.
     - The ring side is not changed in this release.
     - none
     - open with E-4's ring side
   * - E-13
     - low
     - The draft's netlist check for the ring fix stops one register short: ``ack_toggle`` and
       ``bus_rdata`` can load on the same core_clk edge.
     - The ring side is not changed in this release.
     - none
     - open with E-4's ring side
   * - E-14
     - low
     - The draft moves ``ack_toggle`` to the ring reset, against release 1.3's rule that the core side
       of each crossing enters reset at a core_clk edge.
     - The ring side is not changed in this release.
     - none
     - open with E-4's ring side
   * - E-15
     - low
     - A second core reset within 2 to 3 vin_clk edges of the previous release still carries the
       first reset's count.
     - The specification's core_rst_n row states that exception.
     - none
     - closed by the specification; no run
   * - E-16
     - medium
     - The draft gave no way to repair timing without new cells, and no targets.
     - The ECO script repairs with free spare buffers only and fails when they do not mend a miss;
       the plan's Targets give 0 cells added, removed, resized and moved, and the rerouted nets.
     - sign-off frozen, slack and electrical on release 1.4
     - closed when sign-off passes (run record "Release 1.4")
   * - R5-1
     - medium
     - When the idle timeout ends a field whose open row has already made the last picture line, no
       flush follows, and the line made from that row was neither abandoned nor cut at its stored
       words, as the draft of the specification's sentence said. It is shown with the row's own
       words, the rest of them once the row's end comes with the next field's EAV.
     - No RTL change: that line belongs to the row whose end comes, and no other line is being
       written before it comes. The interface specification (Video input) gives the case with no
       line still due.
     - none in the benches; the review's own run showed the row's own words
     - closed: specification corrected
   * - R5-2
     - low
     - The draft read the loss and stop flags two vin_clk edges after the request toggle, so a field
       request waiting behind a repeat took up to 1.13 us to reach the pins at the slowest vin_clk
       that the pacing allows (95 ns), against the specification's 1 us.
     - The flags are read one edge after the toggle, which the one-edge skew of a toggle and a flag
       that change together needs, and the window left open at a vin_clk stop stays two edges wide.
     - request_while_stopped and loss_regain; the review's own bench of the request path, rerun on
       the patched RTL, gives 0.94 us at a vin_clk period of 95 ns (release 1.4: 0.75 us)
     - closed: runs pass

The first review also checked and found sound: the pad counts per side with five VDD and five VSS,
the pad ring against the die, the core of about 2.65 mm2 with 311 um strips, the keep-out clear of
the column, the phase-accumulator loop, the 10 by 10 multipliers, the SRAM read path (1.2 to 1.5 ns
of slack at the slow corner with OCV), the ADC and ring budgets, the conversion of the IR limit to
1.6 %, the line-store rotation with the newest tap taken live, 3-pixel packing, and the shared
A_CLK and A_BIST_CLK.

The review of the gating rework also found sound: the input section's restart within 4 cycles of
vin_clk against the 16-word FIFO, the elastic section's look-ahead terms, ring reads of counters
in shut sections, the end-of-field marker inside the 32-cycle tail, each reset alone asserted and
released while a section is shut, scan shift and capture through the root gates, the enable path
at the slow corner, hold between the enable register and its gate at the fast corner, and the
output latency, which no gate reaches.
