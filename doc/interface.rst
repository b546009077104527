=====================================
Castine-VSC interface specification
=====================================

This note gives what is seen at the ports and registers of ``castine_chip``, fully enough to verify
the chip from them. The reference model implements the arithmetic given here. Everything is clocked
on rising edges unless a clock is named as inverted. Values in hex are written 0x... for registers
and as three hex digits for 10-bit video words.

Ports
=====

Budgets are external delays against the named clock at its pin, with a board load of 5 pF on each
output and sg13g2_buf_4 driving each input. The minimum external delay is 0 ns unless given. In the
shift and capture modes every port has 10 ns in and out against its chain's clock.

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 26 7 36

   * - port
     - dir
     - width
     - clock
     - side
     - budget
   * - vin_clk
     - in
     - 1
     - 74.25 MHz (13.468 ns) at most, from the frame store
     - W
     -
   * - vin_valid
     - in
     - 1
     - vin_clk
     - W
     - input 6.0 ns
   * - vin_data
     - in
     - 20
     - vin_clk (Y on [19:10], C on [9:0])
     - W
     - input 6.0 ns
   * - fs_drop
     - out
     - 1
     - vin_clk
     - S
     - output 6.5 ns
   * - fs_repeat
     - out
     - 1
     - vin_clk
     - S
     - output 6.5 ns
   * - adc_clk
     - out
     - 1
     - clk27, forwarded
     - S
     -
   * - adc_data
     - in
     - 10
     - adc_clk
     - S
     - input 15 ns
   * - vout_clk
     - out
     - 1
     - clk27 inverted, forwarded
     - E
     -
   * - vout_data
     - out
     - 10
     - vout_clk
     - E
     - output 17 ns
   * - dac_sclk
     - out
     - 1
     - spi_clk inverted, forwarded
     - E
     -
   * - dac_mosi
     - out
     - 1
     - dac_sclk
     - E
     - setup 10 ns and hold 10 ns at the DAC
   * - dac_cs_n
     - out
     - 1
     - dac_sclk
     - E
     - setup 10 ns and hold 10 ns at the DAC
   * - core_clk
     - in
     - 1
     - 135 MHz
     - N
     -
   * - core_rst_n
     - in
     - 1
     - asynchronous, active low
     - N
     -
   * - vin_rst_n
     - in
     - 1
     - asynchronous, active low
     - N
     -
   * - ring_clk
     - in
     - 1
     - 10 MHz
     - N
     -
   * - ring_rst_n
     - in
     - 1
     - asynchronous, active low
     - N
     -
   * - ring_frame
     - in
     - 1
     - ring_clk
     - N
     - input 50 ns
   * - ring_din
     - in
     - 1
     - ring_clk
     - N
     - input 50 ns
   * - ring_dout
     - out
     - 1
     - ring_clk
     - N
     - output 50 ns
   * - test_mode
     - in
     - 1
     - static, 0 in operation
     - N
     -
   * - scan_en
     - in
     - 1
     - static in operation (0), 1 while shifting
     - N
     -

The pad ring also holds five VDD, five VSS, eight IOVDD and seven IOVSS pads. With test_mode = 1,
vin_data[9:0] carry scan_in[9:0] and vout_data[9:0] carry scan_out[9:0] (chains 0 to 7 on core_clk,
8 on vin_clk, 9 on ring_clk).

Registers
=========

Registers are 32-bit words at 8-bit word addresses, reached through the ring. Bits not listed read
0 and ignore writes. Unmapped addresses read 0 and ignore writes. A write to a read-only register
is ignored, and a write-only register reads 0. Access RW is read and write, RO read only, WO write
only, and RC read with any write clearing it.

.. list-table::
   :header-rows: 1
   :widths: 7 17 7 13 56

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0xCA570100
     - chip identity
   * - 0x01
     - CONTROL
     - RW
     - 0x00000030
     - [0] run, [1] standard (0 = 525, 1 = 625), [2] field_invert, [3] pll_enable, [7:4] fs_lead,
       [8] dac_invert
   * - 0x02
     - H_STEP
     - RW
     - 0x00010000
     - [23:0] horizontal step, unsigned Q8.16, legal 0x010000 to 0x030000
   * - 0x03
     - H_OFFSET
     - RW
     - 0x00000000
     - [23:0] position of output pixel 0, Q8.16
   * - 0x04
     - V_STEP
     - RW
     - 0x00010000
     - [23:0] vertical step, Q8.16, legal 0x010000 to 0x0271F6
   * - 0x05
     - V_OFFSET0
     - RW
     - 0x00000000
     - [23:0] row position of picture line 0 in output field 0, Q8.16
   * - 0x06
     - V_OFFSET1
     - RW
     - 0x00000000
     - [23:0] row position of picture line 0 in output field 1, Q8.16
   * - 0x07
     - OUT_H
     - RW
     - 0x000002D0
     - [9:0] out_width (even, at most 720), [25:16] out_left (even)
   * - 0x08
     - OUT_V
     - RW
     - 0x000000F3
     - [8:0] out_lines, [24:16] out_top
   * - 0x09
     - REF_LEVEL
     - RW
     - 0x00000080
     - [9:0] slice level of the reference
   * - 0x0A
     - PLL_GAIN
     - RW
     - 0x00010010
     - [7:0] kp, [23:16] ki, both unsigned
   * - 0x0B
     - DAC_CENTER
     - RW
     - 0x00008000
     - [15:0] DAC word with zero error
   * - 0x0C
     - LOCK_WINDOW
     - RW
     - 0x00000020
     - [15:0] lock window in 1/64 sample
   * - 0x10
     - STATUS
     - RO
     - 0x00000011
     - see the STATUS table
   * - 0x11
     - STATUS_CLEAR
     - WO
     -
     - a 1 in bit 2, 3, 4 or 6 clears that sticky STATUS bit
   * - 0x12
     - FIFO_OVERFLOW
     - RC
     - 0
     - [15:0] input words lost because the FIFO was full
   * - 0x13
     - INPUT_DROPPED
     - RC
     - 0
     - [15:0] input words that the chip did not take: every valid word presented while the input
       port was held in reset by core_rst_n (timing codes too, since nothing is decoded then), and
       the active words (pixels, not timing codes) that reach the core while the
       stream is closed (CONTROL.run = 0 as written, from the first line end after the write, and
       until the next field start with run = 1; BIST pending or running; input lost; or before the
       first field start after a reset), including the rest of a line cut by a reset. Fields
       discarded by the elastic buffer for their parity are not counted here
   * - 0x14
     - LINE_OVERRUN
     - RC
     - 0
     - [15:0] fields cut short with picture lines still due in the line stores, one count per
       field however many lines it loses
   * - 0x15
     - ELASTIC_OVERRUN
     - RC
     - 0
     - [15:0] picture lines dropped because all four slots were in use
   * - 0x16
     - ELASTIC_UNDERRUN
     - RC
     - 0
     - [15:0] picture lines missing when vout read them
   * - 0x17
     - DROP_REQUESTS
     - RC
     - 0
     - [15:0] drop requests (fs_drop alone), counted when the request is launched, also when a
       reset or an input loss keeps it from the pins
   * - 0x18
     - REPEAT_REQUESTS
     - RC
     - 0
     - [15:0] repeat requests (fs_repeat alone), counted when the request is launched, also when a
       reset or an input loss keeps it from the pins
   * - 0x19
     - PHASE_ERROR
     - RO
     - 0
     - [15:0] last phase error, signed, 1/64 sample
   * - 0x1A
     - DAC_WORD
     - RO
     - 0x00008000
     - [15:0] last DAC word
   * - 0x20
     - COEF_ADDR
     - RW
     - 0
     - [5:0] phase, [9:8] bank (0 coef_y, 1 coef_c, 2 coef_v), and bank 3 writes nothing
   * - 0x21
     - COEF_DATA0
     - RW
     - 0
     - bits [31:0] of the coefficient word
   * - 0x22
     - COEF_DATA1
     - RW
     - 0
     - bits [63:32] of the coefficient word
   * - 0x23
     - COEF_WRITE
     - WO
     -
     - any write starts writing {COEF_DATA1, COEF_DATA0} to the bank and phase in COEF_ADDR
   * - 0x28
     - BIST_CONTROL
     - WO
     -
     - [0] start
   * - 0x29
     - BIST_RESULT
     - RO
     - 0
     - [10:0] fail per SRAM: 0 coef_y, 1 coef_c, 2 coef_v, 3 to 6 line0 to line3, 7 to 10
       elastic0 to elastic3

.. list-table:: STATUS
   :header-rows: 1
   :widths: 8 20 72

   * - bit
     - name
     - meaning
   * - 0
     - input_lost
     - input lost, set at reset, cleared at the first field start with vin_clk running
   * - 1
     - ref_locked
     - reference lock (lock rule below)
   * - 2
     - h_step_error
     - sticky, an H_STEP write was rejected
   * - 3
     - v_step_error
     - sticky, a V_STEP write was rejected
   * - 4
     - coef_invalid
     - sticky, set by core reset and by each BIST run, cleared by STATUS_CLEAR bit 4
   * - 5
     - bist_busy
     - a BIST run is under way, from the start write until the SRAMs are released
   * - 6
     - bist_done
     - sticky, a BIST run has ended, also cleared when a run starts
   * - 7
     - bist_fail
     - OR of BIST_RESULT
   * - 8
     - coef_busy
     - a coefficient write is waiting for its SRAM
   * - 9
     - output_field
     - F of the output line being sent. It reads 0 from a core reset until the EAV of line 2
   * - 10
     - picture_running
     - the active picture is enabled (run, input present, coefficients valid, no BIST). It rises
       only at a field's first window line, so it reads 0 until then even when all conditions hold.
       It falls from the next line on input loss or coef_invalid, and at a first window line on
       run = 0 or a BIST start

Counters saturate at 0xFFFF. A write to H_STEP or V_STEP outside its legal range is rejected, so
the old value is kept and the sticky error bit is set. The coefficient word holds tap k of the
horizontal banks at bits [10k+9:10k] (k = 0 to H_TAPS - 1) and tap k of coef_v at bits
[16k+9:16k] (k = 0 to 3), each signed 10-bit. Other bits are stored and not used. The taps of one
phase normally sum to 256, which is unity gain.

CONTROL.run takes effect at the first window line of a field. The scaling, window and standard
registers are meant to be written with run = 0. A change while the picture runs leaves the picture
unspecified up to the next field start, and the field after that follows the new values.

Ring protocol
=============

The chip is one 48-bit node of a daisy chain. ring_frame and ring_din are sampled on the rising
edge of ring_clk, and ring_dout changes after the rising edge, so the host changes its outputs after
a rising edge and samples ring_dout on the rising edge.

* A frame starts at E0, the first rising edge that samples ring_frame high after a low sample.
  For this chip alone ring_frame is sampled high at E0 to E47, 48 samples.
* The command is the last 48 bits sampled with ring_frame high, most significant bit first. Alone,
  command bit 47 - k is sampled at Ek.
* The response of the previous command is shifted out most significant bit first. The host reads
  response bit 47 - k at E(k+1), so bit 47 at E1 and bit 0 at E48.
* A bit sampled on ring_din at Ek is on ring_dout after E(k+48), so the next node of a chain samples
  it at E(k+49). In a chain of N nodes the frame is therefore 49 N - 1 samples long, and the
  commands of neighbouring nodes are separated by one bit that no node takes.
* The frame ends at the first sample of ring_frame low. The host then keeps ring_frame low for at
  least 16 ring_clk cycles before the next frame.
* Between frames ring_dout shows bit 47 of the response being prepared.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - command
   * - [47:46]
     - op: 00 none, 01 read, 10 write, 11 none
   * - [45:40]
     - 0
   * - [39:32]
     - register address
   * - [31:0]
     - write data

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - response, shifted out in the next frame
   * - [47:46]
     - status: 00 no command, 01 done, 10 refused
   * - [45:40]
     - 0
   * - [39:32]
     - address of the command
   * - [31:0]
     - read data for a read, the command's write data for a write, 0 when refused

A command is refused, and has no effect, while the core is in reset or while the node still waits
for the core's reply to the previous command. With the 16-cycle gap observed, a command is applied
and answered before the next frame starts, and the core applies a write in one core cycle. A frame
that follows closer may report 10 for a command that the core still applies. A write that is
rejected by the register (an illegal step) or ignored (COEF_WRITE while busy) still reports 01.

Video input
===========

The frame store sends 20-bit words with vin_valid high, Y on vin_data[19:10] and C on vin_data[9:0],
in the style of Recommendation ITU-R BT.1120. Every word it sends has vin_valid high, timing codes
included, and it may leave out blanking words. Words with vin_valid low are ignored.

* A timing reference code (TRS) is four valid words whose Y parts are 3FF, 000, 000, XYZ, with
  XYZ = {1, F, V, H, P3, P2, P1, P0, 0, 0}. H = 1 marks an EAV and H = 0 an SAV. The chip reads F,
  V and H and does not check P3 to P0. The C parts of TRS words are ignored.
* Y = 3FF always starts a TRS, so active Y and C words lie in 004 to 3FB.
* The active pixels of a line are the valid words after an SAV with V = 0, up to the word before
  the next Y = 3FF. Words after an EAV and before the next SAV (line number, CRC, blanking) are
  ignored.
* Pixel index i counts from 0 at the first active pixel of a line. C of even pixels is Cb and of
  odd pixels Cr. A line has an even number N of pixels, 2 to 1920.
* A field starts at the first active line after a TRS with V = 1, or at the first active line whose
  F differs from the previous line's. After a reset the first TRS only sets F, so the line after it
  starts a field only when that TRS has V = 1. Its rows r = 0 to R - 1 are its active lines in
  order, R at most 540.
* A field ends at the next TRS with V = 1 after its last active line, after 18,000 core cycles in
  which no active word has entered the core, or at the next field start. An active word enters the
  core when the next valid word reaches the input port, so a row's last pixel enters with the next
  line's EAV, and the pacing below leaves at most 17,280 core cycles (625 at 1:1) between two such
  entries. At a TRS or after that time, rows that the
  vertical scaler needs beyond the last are taken as the last row, and later rows are not used
  until the next field start. At a field start the picture lines still due are lost, as under
  Where requests meet. When the timeout ends a field while its last row's last pixel still waits in
  the input port, the lines still due repeat the whole three-pixel words of output that the row has
  given and end after them, and the line being made from the row is abandoned when the first of
  them starts. With no line still due, that line takes the rest of the row when the row's end
  comes.

Frame-store interface
=====================

The frame store sends a field only when the chip asks for one, and paces its active lines. It
learns the output timing from the field requests, and adjusts its field sequence on drop and repeat
requests.

Requests
--------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - fs_drop
     - fs_repeat
     - request
   * - 1
     - 1
     - field request: start sending the next field of the sequence
   * - 1
     - 0
     - drop: the next field sent is the one after the field that would have been sent
   * - 0
     - 1
     - repeat: the next field sent is the field sent last
   * - 0
     - 0
     - idle

* Each request is a pulse of two vin_clk cycles. Both pins are launched by the same vin_clk edge,
  so they rise and fall together.
* Two pulses are separated by at least two cycles with both pins low. One request is sent at a
  time, and a request raised while another is being sent follows it.
* The frame store takes a request at the first rising edge of vin_clk at which either pin is high.
  A pulse cut short by a reset is therefore a whole request or none.
* A reset clears the two pins asynchronously, within 9 ns of its pin's fall (the input pad, the
  reset tree and the output pads take up to 7.43 ns at the slow corner with the constraints'
  derates), and they may fall a few hundred picoseconds apart. A reset whose pins fall within that skew of the first sampling edge
  of a field request can therefore show the frame store one pin high, which it takes as a drop or a repeat. Its field sequence is
  then one field out, and the next field is discarded for its parity as under Field parity
  mismatch, with one black output field. A frame store that takes a pulse only when both pins hold
  the same values at two consecutive rising edges sees the cut request as none, when the reset
  falls at least 9 ns before the second of those edges. A reset that falls later can leave the
  request whole at both edges.
* Drop and repeat apply to the field sent at the next field request after them.

When the chip raises each request:

* Field request: once per output field, at the EAV that begins the line FS_LEAD lines before the
  field's first picture line (window line out_top), while CONTROL.run = 1 and no BIST run is under way. It reaches the
  pins within 1 us. Field requests continue while the input is lost with vin_clk running, and none is
  raised while vin_clk is missing (Input loss and regain).
* Drop: when the first field to start after a field request has the wrong parity (F xor
  field_invert differs from the output field it would fill), and when a picture line is lost to an
  elastic overrun (at most once per output field), except as under Overrun and underrun.
* Repeat: at a field request, when the previous output field's first picture line was read
  before any field had started at the input port since the previous request, and no field has
  started since then either. The repeat is sent ahead of that field request, so it applies to the
  field that the request asks for. A field that starts after its first picture line was read
  gives underruns only and raises no repeat, so the frame store does not send it again. After a
  core reset the input counts as lost until the first field start, so a request that is never
  answered before then raises no repeat.
* No drop or repeat is raised while the input is lost.

Field format and pacing
-----------------------

Each field is sent in slots of P vin_clk cycles:

* slot 0: the EAV and SAV of the V = 1 line before the first active line, which marks the field
  start;
* slots 1 to R: one active line each, its EAV, its SAV (V = 0) and its N pixels;
* slot R + 1: the EAV and SAV of the V = 1 line after the last active line, which ends the field.

Slot 0 begins with its first word, which follows the field request within 40 us. Each slot begins P
cycles after the previous one and its words end within it. P is the output line period divided by
the vertical ratio, rounded down: P = floor(T_line x f_vin x 65536 / V_STEP), where f_vin is the
vin_clk frequency and T_line is 1716 (525) or 1728 (625) periods of 27 MHz. The elastic occupancy
that follows is derived in the Castine-VSC design plan, section Elastic occupancy.

The first field start after a field request gives the field for the output field that the request
announced. A field that starts without a request is discarded. A field of the wrong parity is
discarded, its output field shows black, and fs_drop is raised, so the next field matches. The
picture therefore starts and restarts only on a field of matching parity.

Scaler arithmetic
=================

All positions are exact integers in units of 1/65536 pixel or row, without rounding or drift.
``>>`` is a shift of a non-negative value, ``>>>`` an arithmetic shift (floor), ``clip10`` clamps to
0 to 1023, and T is H_TAPS (6 unless the first synthesis sets it to 4 or 5).

Horizontal
----------

For an input line with N pixels, Y[i] = data[19:10] and C[i] = data[9:0], i = 0 to N - 1, Cb[i] =
C[2i] and Cr[i] = C[2i+1], i = 0 to N/2 - 1. The line gives exactly W = out_width output pixels,
j = 0 to W - 1::

  x_j    = H_OFFSET + j * H_STEP
  n      = x_j >> 16
  phase  = (x_j >> 10) & 63
  y_j    = clip10((sum over k of cy[phase][k] * Y[clamp(n - T/2 + 1 + k)] + 128) >>> 8)

  for each output pair p (pixels 2p and 2p + 1):
  xc     = x_(2p)
  m      = xc >> 17
  cphase = (xc >> 11) & 63
  Cb'[p] = clip10((sum over k of cc[cphase][k] * Cb[clampc(m - T/2 + 1 + k)] + 128) >>> 8)
  Cr'[p] = clip10((sum over k of cc[cphase][k] * Cr[clampc(m - T/2 + 1 + k)] + 128) >>> 8)

with k = 0 to T - 1, clamp(i) = min(max(i, 0), N - 1), clampc(i) = min(max(i, 0), N/2 - 1), cy
from coef_y and cc from coef_c at the address given by the phase. Output pixel 2p carries y_(2p)
with C = Cb'[p], and pixel 2p + 1 carries y_(2p+1) with C = Cr'[p].

When H_STEP = 0x010000 the filters are bypassed: y_j = Y[clamp(n)], Cb'[p] = Cb[clampc(m)] and
Cr'[p] = Cr[clampc(m)], and no coefficient is read.

Vertical
--------

The horizontal output rows r = 0 to R - 1 of an input field fill output field f = F xor
field_invert. Picture line i = 0 to out_lines - 1 is, for each pixel x and separately for its Y and
C parts::

  y_i   = V_OFFSET_f + i * V_STEP
  n     = y_i >> 16
  phase = (y_i >> 10) & 63
  out   = clip10((sum over k of cv[phase][k] * row[clampr(n - 1 + k)][x] + 128) >>> 8)

with k = 0 to 3, clampr(r) = min(max(r, 0), R - 1), and cv from coef_v. When V_STEP = 0x010000,
picture line i is row clampr(n) unchanged, and no coefficient or line store is read.

Picture line i is shown on window line out_top + i, with its pixel x at raster pixel out_left + x.

Output format
=============

vout_data carries 10-bit words at 27 MHz as in Recommendation ITU-R BT.656, one word per clk27
cycle, to be sampled on the rising edge of vout_clk, which falls in the middle of each word.

Lines and words
---------------

The timing generator counts 1716 words a line and 525 lines (CONTROL.standard = 0) or 1728 words and
625 lines (standard = 1). Within the count of line N, words 0 to 1439 carry line N's active words.
Words 1440 to 1443 (EAV) and the last four words (SAV) belong to line N + 1, which begins at that
EAV, so they carry line N + 1's F and V. Words between EAV and SAV alternate 200 and 040, starting
with 200.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - standard
     - F = 1 lines
     - V = 1 lines
     - window lines
   * - 525
     - 1 to 3, 266 to 525
     - 1 to 19, 264 to 282
     - 21 to 263 (F = 0), 283 to 525 (F = 1)
   * - 625
     - 313 to 625
     - 1 to 22, 311 to 335, 624 to 625
     - 23 to 310 (F = 0), 336 to 623 (F = 1)

Each window has 243 (525) or 288 (625) lines. Window line w counts from 0 at the window's first
line. In 525, line 283 lies half a line above line 21, so F = 1 is the upper field. In 625, F = 0
is the upper field.

The TRS is 3FF, 000, 000, XYZ with XYZ = {1, F, V, H, P3, P2, P1, P0, 0, 0}, H = 1 in the EAV and
0 in the SAV, P3 = V xor H, P2 = F xor H, P1 = F xor V and P0 = F xor V xor H.

Active words
------------

Active word 2x carries the C of raster pixel x and word 2x + 1 its Y, so the order is Cb0 Y0 Cr0 Y1
and so on. On window line w, with i = w - out_top:

* if i < 0 or i >= out_lines, the line is black;
* otherwise raster pixels out_left to out_left + out_width - 1 carry picture line i and the others
  are black.

Black is Y = 040 and C = 200, which is also what lines outside the windows carry. Picture values
are clipped to 004 to 3FB. The whole active picture is black while run = 0, while the input is lost
(until a field start after regain), while coef_invalid = 1 and from the stop for a BIST run.
Input loss and coef_invalid take effect from the next line. Run and BIST take effect at the first
window line of a field, and the picture returns only there. A missing picture line repeats the line
shown before it in the same field, as the buffer holds that line when it is read again, or is black
for picture line 0.

The latency from the generator's count to the pad is fixed and at most 6 core cycles.

Reference input and genlock
===========================

ADC samples
-----------

adc_clk is clk27 forwarded. The ADC returns 10-bit unsigned samples of the house reference (525 or
625 black burst, sync tip low) on adc_data within 15 ns of each rising edge of adc_clk, and the chip
takes them on the next rising edge. Samples are numbered within each output line. Index 0 is the
sample that the ADC takes at the adc_clk edge forwarded from the clk27 edge that launches the
line's 0H word, which is word 1472 (525) or 1464 (625) of the count, 16 or 12 luma samples after
the active line as in Recommendation ITU-R BT.601. The chip captures it one clk27 period later. An
ADC that delivers its samples n clk27 periods later than this moves the locked raster n periods
later.

Slicer
------

* A pulse starts with the first sample below REF_LEVEL and ends with the first sample above
  REF_LEVEL + 8. Its width is the number of samples below REF_LEVEL.
* The edge of a pulse is timed between its first sample s below the level and the sample p before
  it: E = 64 x index(p) + floor(64 x (p - REF_LEVEL) / (p - s)), in 1/64 sample.
* Pulses are classed by width: under 24 samples ignored, 24 to 95 equalizing, 96 to 399 line sync,
  400 or more broad. Nominal widths are 63 (2.3 us), 127 (4.7 us) and about 735 (27.2 us).
* Only line-sync pulses give line edges. Equalizing and broad pulses are recognized and never
  enter the loop.

Field start
-----------

The first broad pulse after a line-sync pulse starts a vertical interval. If its edge lies within a
quarter line of index 0, the reference field is F = 0 (broad pulses begin at 0H of line 4 in 525
and of line 1 in 625). If it lies near mid-line, the field is F = 1 (mid-line of 266 in 525 and of
313 in 625). The field start is reported at the next 0H with the reference's number for the line
that begins there.

Phase loop
----------

For each line-sync edge, the error is e = E if E is below half a line (54,912 in 525, 55,296 in
625), and E minus a line (109,824 or 110,592) otherwise, saturated to -32768 to 32767. With
pll_enable = 1::

  I   = sat27(I + e * ki)                         27-bit signed, -2^26 to 2^26 - 1
  dac = sat16u(DAC_CENTER + ((e * kp) >>> 6) + (I >>> 10))   0 to 65535

One update is made per line edge, and PHASE_ERROR and DAC_WORD show the last e and dac. With
pll_enable = 0, I is held at 0, the DAC word is DAC_CENTER and ref_locked is 0. A positive error
means the output runs early, so the loop needs a VCXO whose frequency falls as the word rises.
With CONTROL.dac_invert = 1 the DAC receives the complement of the word (65535 - dac), which suits a
VCXO whose frequency rises with the word. DAC_WORD always reads the loop's own word.

Lock and alignment
------------------

* A line edge with abs(e) <= LOCK_WINDOW counts inside, and one outside the window counts outside.
  Once two whole lines have passed without any sync pulse, each further line without one counts
  outside, so the third line edge due after the last sync pulse is the first to count outside, and
  ref_locked falls about six lines after that pulse. Equalizing and broad pulses count neither
  way.
* ref_locked rises after 16 consecutive inside counts and falls after 4 consecutive outside
  counts.
* While ref_locked = 1, a reference field start whose line number differs from the timing
  generator's sets the generator's line number to the reference's, unless the reference field start
  before it agreed with the generator. The first field start after a core reset aligns at once, and
  a single corrupt field start does not move the raster. From the alignment on, output line N's 0H
  falls on the reference's line N edge, within the lock window. At the pins, the vout_clk rising edge that samples the XYZ
  word of the EAV beginning line N comes 28.5 words (1055.6 ns) in 525 and 20.5 words (759.3 ns) in
  625 before the reference's line N 0H, within the lock window. The alignment happens within two
  field periods of lock, and of a change of the reference's line numbering.
* The picture in the fields around the alignment is not specified. From the second output field
  after it the normal rules apply, but LINE_OVERRUN may still count one field of that period in the
  second output field after it.

DAC interface
=============

dac_sclk is spi_clk (13.5 MHz) inverted and runs continuously. One 16-bit word is sent per output
line, starting at one of the first two rising edges of spi_clk after the line's 0H. It carries
DAC_WORD as it stood at 0H, or 65535 - DAC_WORD with CONTROL.dac_invert = 1.

* At the rising spi_clk edge that starts the word, dac_cs_n falls and dac_mosi takes bit 15.
* Each later rising spi_clk edge moves dac_mosi to the next bit, down to bit 0.
* 16 periods after the start, dac_cs_n rises and dac_mosi returns to 0.
* The DAC samples dac_mosi on each rising edge of dac_sclk, which falls in the middle of a bit,
  so exactly 16 rising edges of dac_sclk see dac_cs_n low.

Programming
===========

The values follow from the geometry. For an input picture of N_in pixels and R_in rows a field
(1920 and 540 for 1080i, 720 and 243 for SD 525), scaled to W pixels and out_lines lines:

* H_STEP = round(65536 x N_in / W) and H_OFFSET = round(65536 x (N_in / W - 1) / 2), which puts
  pixel centres on pixel centres. out_left = (720 - W) / 2.
* V_STEP = round(65536 x S) with S = R_in / out_lines.
* Frame rows are counted from the upper field's first window line: a line's frame row is 2 x (line -
  first window line of its field) plus 0 in the upper and 1 in the lower field.
* field_invert = (F of the input's upper field) xor (F of the output's upper field), so upper
  fields fill upper fields.
* V_OFFSET_f = round(65536 x ((u + 0.5) x S - 0.5 - r0) / 2), where u is 0 if output field f is
  upper and 1 if lower, and r0 is the frame row of the first active line of the input field that
  fills it.

In 1080i the F = 0 field is upper, with active lines 21 to 560 (F = 0) and 584 to 1123 (F = 1). In
525 F = 1 is upper, and in 625 F = 0 is upper.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - register
     - 1080i/59.94 to 525
     - 1080i/59.94 to 525, 3:1
     - 1080i/50 to 625
     - SD 525 at 1:1
   * - CONTROL
     - 0x3D (field_invert 1)
     - 0x3D (field_invert 1)
     - 0x3B (standard 1)
     - 0x49 (fs_lead 4)
   * - H_STEP
     - 0x02AAAB (2.667)
     - 0x030000
     - 0x02AAAB
     - 0x010000
   * - H_OFFSET
     - 0x00D555 (0.833)
     - 0x010000
     - 0x00D555
     - 0
   * - V_STEP
     - 0x0238E4 (2.222)
     - 0x0238E4
     - 0x01E000 (1.875)
     - 0x010000
   * - V_OFFSET0
     - 0x00EAAB (0.917, lower)
     - 0x00EAAB
     - 0x003800 (0.219, upper)
     - 0x010000 (1.0)
   * - V_OFFSET1
     - 0x004E39 (0.306, upper)
     - 0x004E39
     - 0x00A800 (0.656, lower)
     - 0
   * - OUT_H
     - 0x000002D0
     - 0x00280280 (640 at 40)
     - 0x000002D0
     - 0x000002D0
   * - OUT_V
     - 0x000000F3
     - 0x000000F3
     - 0x00000120 (288)
     - 0x000000F3
   * - P (74.25 MHz)
     - 2,123
     - 2,123
     - 2,534
     - 4,719

CONTROL is given with run, pll_enable and the fs_lead that the field lead rule takes. Without a
reference, pll_enable is 0 and CONTROL is 0x35, 0x35, 0x33 and 0x41. The 3:1 case is the full-load
workload, a 640-pixel picture centred on black. In SD 525 the F = 0 field's first active line is
line 20, above the window, so its V_OFFSET0 skips one row. The setup ends by clearing coef_invalid
after the coefficients are loaded and then setting run. The field request is timed from the first
picture line, so the elastic occupancy of the design plan holds for any out_top.

Programming rules
=================

The chip accepts a setting that breaks these rules, and its picture is then given only by the rules
for overrun, underrun and late fields. For output field f, S = V_STEP / 65536 and n_i = (V_OFFSET_f
+ i * V_STEP) >> 16 is the row of picture line i as under Vertical. The input field that fills it
has R rows of N pixels. All settings in the table under Programming meet the rules with the P
given there.

* Field lead. The rows above picture line 0 are sent after the field request too, so FS_LEAD has
  to cover them. With sigma = P / (f_vin x T_line) the slot period in output lines (at most 1 / S),
  every picture line i of both fields must meet::

    L_i <= FS_LEAD + i - (n_i + t) x sigma <= 3 - sigma

  with t = 4, or t = 2 when V_STEP = 0x010000, and n_i + t taken as at most R + 2. The newest row of
  the line is n_i + t - 2. The upper limit has each line's first pixel reach the elastic buffer only
  after the read of the line three above it has freed a slot, when the frame store answers at once
  and sends each slot's words from its start. The lower limit has every word of the line written
  before it is read, when the frame store answers 41 us after the EAV of the request (1 us to reach
  the pins and 40 us to answer) and sends each slot's words at one a cycle up to the slot's end::

    L_i = L_0 + (largest g - c over the words of line i)
    L_0 = (41.35 us + 32 / f_vin) / T_line

  L_0 is 0.66 with vin_clk at 74.25 MHz. c is the time in lines from the EAV to the word's read,
  given under Overrun and underrun. g is the time in lines from the end of the newest row's slot to
  the input word that it waits for. With e the newest input pixel that the word's last output pixel
  uses (the larger of n + T/2 and 2m + T + 1 under Horizontal), g = -sigma (N - 2 - e) / P when e <=
  N - 2, because a pixel leaves the input port with the word after it. Otherwise the word waits for
  the next slot's EAV, and g = sigma (P - N - 8) / P, or sigma (P - 8) / P when the newest row is
  the field's last. A last line made after the field's end has L_i = L_0. In the table under
  Programming, L_i is at most 0.67, on the field's last line. Each whole row of V_OFFSET_f takes
  sigma line more lead. FS_LEAD = 0 never meets the lower limit, and since FS_LEAD is at most 15,
  picture line 0 lies at most about 14 S - t rows into the field.

  At 1:1 the middle term is FS_LEAD - v - 2 + (v + 2 + i)(1 - sigma) for every line, with v the
  whole rows of V_OFFSET_f. FS_LEAD - v is then 3 when every L_i is at most 1, and otherwise 4 (a
  narrow picture at the left whose last words are read early), and 4 meets the upper limit only when
  P is exact (sigma = 1, as 4,719 at 74.25 MHz). SD 525 at 1:1 has v = 1 in output field 0 and v = 0
  in field 1, so it takes FS_LEAD 4 and an exact P. With sigma below 1 (P = 4,714 at 74.25/1.001
  MHz) no setting keeps every line of such a picture whole:

  - With FS_LEAD - v = 4, a line whose row r has (r + 1)(1 - sigma) x T_line above 0.45 us (from row
    116 at 74.25/1.001 MHz) can find all four slots in use and overrun, when the frame store
    answers at once and sends each row from the start of its slot.
  - With SD 525 at FS_LEAD 3, output field 0 has no lead. A line can be missing when its row's
    eleventh pixel arrives less than 0.8 us before the EAV that begins its window line, and every
    line is missing when the frame store answers 11 us or more after the request and sends each row
    at the end of its slot.
  - With FS_LEAD - v = 3 for a narrow picture at the left, the words that use the last input pixel
    and are read less than a + 0.01 - (N + 8) / P lines after the EAV can be black on every line,
    where a is the time in lines from the request's EAV to slot 0 and each slot's words end at the
    slot's end.
* Last rows. Every picture line but the last has its rows inside the field: n_i <= R - 1 for the
  last line, and n_i + 2 <= R - 1 for the line before it when V_STEP is above 0x010000. Only the
  last line then takes the repeated last row at the field's end. Otherwise several lines are made
  together at the field's end and can overrun the elastic buffer, which raises a drop as under
  Overrun and underrun.
* Line end. The last output pixel lies within the input line: H_OFFSET + (out_width - 1) * H_STEP
  <= 65536 (N - 1). The edge repeat after each line's last pixel then lasts at most 6 core cycles
  (H_TAPS = 6), which ends within the EAV and SAV before the next line. The input FIFO holds the
  next line's first pixel until those cycles have passed, so the repeat ends at any input rate. A line that reaches
  further can lose its last output pixels to the next line's first pixel, or all of them when the
  next line starts before its first output pixel is due. The pixels that it does give are as under
  Horizontal, and the lines after it are not affected. This holds for a field's first row too. A
  row that gives no output pixel gives no output row, so a field whose first row gives none starts
  at its next row that gives one, which is then row 0.

Where requests meet
===================

Shared resources
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - coefficient write against scaler reads of the same SRAM
     - The write waits for a cycle in which the scaler does not read that SRAM, at most one input
       line, and coef_busy is 1 meanwhile. Each output pixel, pair or line uses either the whole
       old word or the whole new word of its phase, and there is one switch point in output order.
   * - COEF_WRITE, COEF_ADDR, COEF_DATA0 or COEF_DATA1 written while coef_busy = 1
     - ignored
   * - COEF_WRITE while bist_busy = 1
     - ignored
   * - BIST start against the running picture
     - The picture is blanked from the next field's first window line, input words are dropped and
       counted, and the scalers go idle. A pending coefficient write completes first. A_MEN is held
       low one cycle before and after each change of A_BIST_EN. On exit coef_invalid and bist_done
       are set, and the picture stays black until the coefficients are reloaded and coef_invalid is
       cleared.
   * - BIST start while the picture is not running
     - BIST starts once the input field under way has ended and the scaler pipeline has been quiet
       for 16,383 core cycles, counted from the start write or from that field's end, whichever is
       later, without waiting for a window line.
   * - BIST start while bist_busy = 1
     - ignored
   * - the first field after an input loss or a core reset, starting after its output field's
       first window line
     - The field starts when its first active word reaches the core (with the word after it), and
       the window line starts at its EAV. The field is written, but the picture of that output field
       stays black, since input_lost is still set at that line. It returns at the next field's first
       window line. Picture lines of the late field beyond the four slots are lost without an
       overrun count or a drop. Any other field that starts late is shown, with an underrun for each
       picture line not yet written when it is read.
   * - a field that starts with no field request outstanding
     - The field is discarded. It is not written to the elastic buffer and no drop is raised. With
       run = 1 its words are not counted in INPUT_DROPPED, and the line stores still take its rows,
       so it can be cut as below. With run = 0 its active words are counted in INPUT_DROPPED.
   * - a field that starts while bist_busy = 1, with no field request outstanding
     - Its active words are counted in INPUT_DROPPED, as is every active word from the end of the
       line under way at the BIST start. The scalers do not take it and no drop is raised. No field
       request is raised while bist_busy = 1. The input opens again at the first field start after
       bist_busy falls, if run = 1.
   * - a field start, or any other active word, while picture lines of the field before are still
       due (its rows still arriving, or its last row being repeated after its end)
     - The field before ends there. Its remaining picture lines are not made, and LINE_OVERRUN
       increases by one for that field, however many lines it loses. A field start begins its own
       field as usual, and other words are not used until the next field start. This holds for a
       field that is discarded for want of a request too.
   * - CONTROL written with pll_enable = 0
     - The loop rests as under Phase loop. The DAC receives DAC_CENTER, or 65535 - DAC_CENTER
       with dac_invert = 1, within two lines. A word already latched at 0H is sent as latched.
   * - CONTROL written with dac_invert changed
     - DAC_WORD and I are unchanged. The DAC receives DAC_WORD in the new form from the next word
       latched at 0H, within two lines, and a loop that runs on then steers the VCXO the other way.
   * - OUT_H, OUT_V, CONTROL.standard or CONTROL.fs_lead written while the raster runs
     - The timing generator and the formatter read these registers as they count, with no copy per
       line or field. A write governs every line whose EAV the count reaches two words or more
       after the core applies the write, which is before the next ring frame can start. The line
       that begins within those two words, and the rest of the line under way, may follow the old
       value, the new one or a mix, so the word at which a write takes effect is free. After a
       change of standard the count goes on from the line under way, and restarts at line 1 if
       that lies beyond the new standard's last line. With run = 1, a change of fs_lead or out_top
       that moves the request line past the line under way can give that output field two field
       requests or none.
   * - ring write against a status event on the same bit or counter in the same core cycle
     - The write wins: a counter is cleared and the event is lost, a sticky bit is cleared and the
       setting event is lost.
   * - ring read against an event
     - The value is read in one core cycle and shows the state before or after the event.
   * - field request and drop or repeat due together
     - sent one after the other as separate pulses: a repeat ahead of the field request that it
       applies to, a drop after the field request

Resets
------

vin_rst_n and ring_rst_n must be held low for at least 15 ns. The vin_clk and ring_clk sides of
the input FIFO, of the frame-store request path and of the ring handshake are reset at once, and
their core_clk sides take the reset at a core_clk edge, at most 30 ns after the pin falls. A
transfer is therefore taken whole or not at all. A pixel word read from the FIFO before that edge
reaches the scaler whole, or is counted whole in INPUT_DROPPED, a ring write is applied to every
bit it writes or to none, and a drop or repeat request launched before that edge is counted in
DROP_REQUESTS or REPEAT_REQUESTS even when it never reaches the pins.

Each reset alone, asserted in mid-traffic:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - while asserted
     - first access after release
   * - core_rst_n
     - The core, the register file and both sides of every crossing are reset. Registers take their
       reset values, coef_invalid = 1 and run = 0. clk27 and spi_clk stop low, so adc_clk is low,
       vout_clk and dac_sclk are high, vout_data = 000, dac_cs_n = 1 and dac_mosi = 0. fs_drop and
       fs_repeat go low within 9 ns of the pin's fall. Input words are discarded. Ring frames shift
       as usual but every command is refused (10) and has no effect.
     - The raster restarts at word 0 of line 1. Words 0 to 1439 carry black, and the first timing
       reference is the EAV of line 2 at word 1440 (F = 1, V = 1 in 525, F = 0, V = 1 in 625), after
       the fixed output latency. The raster is aligned again after lock. A command whose frame ends
       within 3 ring_clk cycles of the release may be refused, and later ones are done. The input
       write side opens at the second or third vin_clk edge after release. Valid words presented
       while it was held, with vin_rst_n high, are counted in INPUT_DROPPED when the first timing
       code after the release arrives (to within 3 words), unless a vin_rst_n discards them first.
       Words counted before the reset and not yet in INPUT_DROPPED are discarded, unless the reset
       falls within 3 vin_clk edges of the previous release. Decoding restarts at the next field
       start, and the active words of the interrupted field that arrive before it are discarded and
       counted too. The picture stays black until programmed.
   * - vin_rst_n
     - The input capture, both sides of the FIFO and both sides of the request path are reset, and
       fs_drop and fs_repeat go low within 9 ns. Words presented, and words still in the FIFO when its
       core side enters reset, are lost and not counted. Up to 4 words can leave the FIFO between
       the pin's fall and that edge, and they are taken as usual. The core goes on, and vin_clk
       edges are still seen, so a reset of any length sets input_lost only by the field-start rule
       under Input loss and regain. The field under way is cut: the line being written is abandoned
       and its slot in the elastic buffer released, no later line of that field is written or
       flushed, and the picture lines left are missing (underruns) to the end of the output field. A
       field request due meanwhile is lost, which leads to a repeat for that output field. During a
       core reset, or after its release until the first timing code, it also discards the words
       that the core reset has held.
       Registers, ring and raster are unaffected.
     - Words presented before the write side opens (second or third vin_clk edge) are counted in
       INPUT_DROPPED, to within 2 words. Decoding restarts at the next field start, and the active
       words that arrive before it are discarded and counted in INPUT_DROPPED. Words after a
       release and before the first timing code are counted when that code is an EAV.
   * - ring_rst_n
     - The ring node and both sides of the ring handshake are reset, and ring_dout = 0. A frame
       under way is lost. A write whose frame ended is applied whole or not at all. With EL the edge
       that first samples ring_frame low, it is not applied if ring_rst_n falls before the next
       edge, applied if it falls half a ring_clk period or more after that next edge, and either in
       between.
       Registers, counters and the picture are unaffected.
     - A frame whose first high sample comes within 3 ring_clk edges of the release may be ignored
       whole. Later frames are taken, and the first response reads status 00.

Input loss and regain
---------------------

* The input is lost when no vin_clk edge is seen for 1 us (135 core cycles) or no field start for
  50 ms (6,750,000 core cycles), which one missing field never reaches and two always do.
  STATUS.input_lost is set.
* The active picture is black from the next output line. The elastic buffer takes no more lines,
  and drop and repeat requests not yet on the pins are cleared on both sides. While vin_clk is
  missing no request is raised, and a field request not yet on the pins is cleared too. A pulse
  already on the pins completes, and no request raised before or during the loss is sent later.
* Field requests go on with every output field while vin_clk runs.
* Active words that reach the core while the input is lost are counted in INPUT_DROPPED. These are
  the rest of a line cut by the loss and every active word up to the field start that regains the
  input. The last pixel presented before vin_clk stops is among them, because it waits in the input
  port for the word after it. When vin_clk stops right after the edge that takes that pixel, it is
  still in the capture register and the pixel before it in the port's look-ahead, and both are
  counted after vin_clk restarts.
* The input is regained at the first field start with vin_clk running, which clears input_lost.
  If a field request is outstanding, that field is shown when its parity matches the output field
  it fills, and otherwise it is discarded with a drop. With no request outstanding it is discarded
  without a drop.

Illegal step
------------

A write of H_STEP outside 0x010000 to 0x030000, or of V_STEP outside 0x010000 to 0x0271F6, is
rejected. The register keeps its old value, the picture goes on with it, STATUS.h_step_error or
v_step_error is set until cleared, and the ring reports the write as done.

Field parity mismatch
---------------------

A field whose F xor field_invert differs from the output field it would fill is not written. Its
output field is black, no underrun is counted for it, fs_drop is raised and DROP_REQUESTS
increases by one. With the frame store's drop the next field matches. A drop raised for an elastic
overrun makes the next field mismatch in the same way, so one black output field follows it before
the picture resumes in step. A repeat is raised only for a field that never started, so the frame
store sends again the field before the missing one, which has the parity of the next output field,
and the picture resumes at once.

Overrun and underrun
--------------------

A picture line that finds all four elastic slots in use is dropped and counted in ELASTIC_OVERRUN. A
line takes its slot with its first pixel and keeps it until the next line is read, or while it is
repeated for a missing line. A picture line is found at the EAV that begins its window line if it
belongs to the field kept for that output field, its first word has been written and its write has
not been abandoned. Otherwise it is counted in
ELASTIC_UNDERRUN and replaced as given under Active words. Word k >= 1 of the line (output pixels 3k
to 3k + 2) is read six count words before it is shown, at count word 2 x out_left + 6k - 6 of the
window line. A word that is not in the buffer when it is read, after the line has started, is shown
black, and so is every word past the end of a line that ended short. A line whose write is abandoned after it was found shows black from then on, and whether it
is also counted in ELASTIC_UNDERRUN is free. The line's last pixel reaches the buffer only with the
next line's timing code, so a line is usually still being written when it starts to be shown.
Underruns are counted only in an output field whose input field has started, which the chip takes to
be the moment the first word of that field's first picture line is written to the elastic buffer,
and from then to the end of the output field, also after a later field start that cuts the field or
is discarded.

An overrun is counted, and raises a drop, only in a field that starts while its output field is
shown, and only up to a picture line of that output field that begins with
STATUS.picture_running = 0. An output field is shown from its field request until such a line.
A field that starts later, such as the first field after an input loss or a core reset when it
starts after its output field's first window line, or a field written while the coefficients are
invalid after a BIST run, is not read. Its picture lines that find all four slots in use are not
written, are not counted in ELASTIC_OVERRUN and raise no drop.
