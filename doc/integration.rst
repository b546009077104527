==============================
Castine-VSC integration notes
==============================

Castine-VSC is a genlocked HD-to-SD down-converting video scaler in IHP SG13G2. It sits between a
frame store, which sends 1080i or SD 4:2:2 video, and an SD encoder, which takes a 525-line or
625-line BT.656 stream. The output raster is locked to house reference, which the chip samples
through an external ADC, by steering the board's VCXO through an SPI DAC. The core clock of
135 MHz is made from that VCXO. The chip is configured, monitored and tested through a
daisy-chained register ring.

These notes give what the board and system designers need. The behaviour at the ports and the
registers is specified in the Castine-VSC interface specification, and the architecture in the
Castine-VSC design plan. Every layout figure below names the run it comes from. Release 1.1
(commit b7b8cd2) is the layout built by one ``make signoff`` of a clean checkout. Its ECO stage
ran on sign-off's parasitics and changed no cell, since setup held its 0.15 ns margin (+0.435 ns),
so the layout handed on is the routed one. A figure that was not measured again on release 1.1
still names release 1.0 (commit cc9fe88), which was built the same way. Release 1.2 (commit
4389626) changed only the testbench and the scan capture check, and its ``make signoff`` rebuilt
the same layout, so the figures of release 1.1 hold for it.

Release 1.3 is release 1.2's layout with a functional ECO that fixes five design faults (Castine-VSC
design plan, Release 1.3 ECO). Its changes at the ports are given under Resets and Changes in
release 1.3 below, and its spare cells under Spare cells. Its status and figures are those of the
run record "Release 1.3".

Release 1.4 is release 1.3's layout with a metal-only ECO: spare cells rewired on Metal1 to Metal4,
no cell added, removed, moved or resized, and the base layers and the masks from Metal5 up as in
release 1.3 (Castine-VSC design plan, Release 1.4 ECO). It fixes four faults that release 1.3
listed and the vin_clk side of a fifth. Its changes at the ports are under Changes in release 1.4,
and the spare cells left under Spare cells. Its status and figures are those of the run record
"Release 1.4".

Release 1.5 mends faults seen at release 1.4's ports and is a new layout of the patched RTL with
release 1.2's flow (Castine-VSC design plan, Release 1.5). Its changes at the ports are under
Changes in release 1.5, and its status and figures are those of the run record "Release 1.5".

Release 1.6 mends the one fault of release 1.5 that the ports still showed and is a new layout of
release 1.5's RTL with that change, with the same flow (Castine-VSC design plan, Release 1.6). Its
change at the ports is under Changes in release 1.6.

Release 1.7 mends a late field's overrun and is a new layout of release 1.6's RTL with that change,
with the flow timing the crossed-reset paths (Castine-VSC design plan, Release 1.7). Its change at
the ports is under Changes in release 1.7, and its status and figures are those of the run record
"Release 1.7".

Release 1.8 is release 1.7's final layout with the VDD and VSS core rings drawn again 5 um apart
instead of 3 um, as the kit's recommended rule TM2.bR asks of the 10 um rings on TopMetal2
(Castine-VSC design plan, Release 1.8). Its cells and placement are release 1.7's, and two signal
nets beside the outer ring were routed again. Nothing changes at the ports or in the pad map, and
it carries no spare cells. Its status and figures are those of the run record "Release 1.8".

Release 1.9 is release 1.8's final layout with the paths from core_rst_n and vin_rst_n to fs_drop
and fs_repeat drawn again, so that the pins fall within the interface specification's 9 ns of a
reset pin's fall (Castine-VSC design plan, Release 1.9). Its change at the ports is under Changes
in release 1.9, and its status and figures are those of the run record "Release 1.9". The open
items are listed at the end.

Die and supplies
================

* The die is 2,160 x 2,880 um, with the core from (375.36, 498.96) to (1,784.16, 2,377.62) um
  in release 1.1. Coordinates are in um from the die's southwest corner, with north up.
* 84 pads sit in a ring of sg13g2 I/O cells, 24 on the west and east edges and 18 on the north and
  south edges, with a bond pad of 70 x 70 um outside each pad cell. The bond pads carry every metal
  from Metal2 to TopMetal2.
* The core runs on VDD and VSS at 1.20 V nominal, with five pads each. The pad ring runs on IOVDD
  and IOVSS, with eight and seven pads. IOVDD is 3.3 V nominal, as in the pad library's corners
  (3.0 V at the slow and 3.6 V at the fast corner).
* Inputs use sg13g2_IOPadIn and outputs sg13g2_IOPadOut16mA. Every output was timed with a board
  load of 5 pF, and every input with an sg13g2_buf_4 driving it. The 5 pF lie beyond the output
  pad's Liberty capacitance limit but within its delay tables.

Pad map
=======

The tables give the order and the bond pad centres of release 1.1, read from its final DEF. The
order is the one that the pad script places. North and south run west to east, and east and west
run south to north. The pads are spread evenly along each edge, so neighbouring centres
lie about 84 um (north and south) or 93 um (west and east) apart.

West edge, bond pad centres at x = 105 um:

.. csv-table::
   :header: "order", "pad", "cell", "y (um)"
   :widths: 10, 30, 30, 30

   1, vin_clk, sg13g2_IOPadIn, 372
   2, vin_valid, sg13g2_IOPadIn, 465
   3, vin_data[0], sg13g2_IOPadIn, 558
   4, vin_data[1], sg13g2_IOPadIn, 651
   5, vin_data[2], sg13g2_IOPadIn, 744
   6, vin_data[3], sg13g2_IOPadIn, 836
   7, vin_data[4], sg13g2_IOPadIn, 929
   8, vin_data[5], sg13g2_IOPadIn, 1022
   9, vin_data[6], sg13g2_IOPadIn, 1115
   10, vin_data[7], sg13g2_IOPadIn, 1208
   11, vin_data[8], sg13g2_IOPadIn, 1300
   12, vin_data[9], sg13g2_IOPadIn, 1393
   13, vdd_w0, sg13g2_IOPadVdd, 1486
   14, vss_w0, sg13g2_IOPadVss, 1579
   15, vin_data[10], sg13g2_IOPadIn, 1672
   16, vin_data[11], sg13g2_IOPadIn, 1764
   17, vin_data[12], sg13g2_IOPadIn, 1857
   18, vin_data[13], sg13g2_IOPadIn, 1950
   19, vin_data[14], sg13g2_IOPadIn, 2043
   20, vin_data[15], sg13g2_IOPadIn, 2136
   21, vin_data[16], sg13g2_IOPadIn, 2228
   22, vin_data[17], sg13g2_IOPadIn, 2321
   23, vin_data[18], sg13g2_IOPadIn, 2414
   24, vin_data[19], sg13g2_IOPadIn, 2507

South edge, bond pad centres at y = 105 um:

.. csv-table::
   :header: "order", "pad", "cell", "x (um)"
   :widths: 10, 30, 30, 30

   1, fs_drop, sg13g2_IOPadOut16mA, 364
   2, fs_repeat, sg13g2_IOPadOut16mA, 448
   3, iovdd_s0, sg13g2_IOPadIOVdd, 532
   4, vdd_s0, sg13g2_IOPadVdd, 616
   5, vss_s0, sg13g2_IOPadVss, 701
   6, adc_clk, sg13g2_IOPadOut16mA, 785
   7, adc_data[0], sg13g2_IOPadIn, 869
   8, adc_data[1], sg13g2_IOPadIn, 953
   9, adc_data[2], sg13g2_IOPadIn, 1037
   10, adc_data[3], sg13g2_IOPadIn, 1122
   11, adc_data[4], sg13g2_IOPadIn, 1206
   12, vdd_s1, sg13g2_IOPadVdd, 1290
   13, vss_s1, sg13g2_IOPadVss, 1374
   14, adc_data[5], sg13g2_IOPadIn, 1458
   15, adc_data[6], sg13g2_IOPadIn, 1543
   16, adc_data[7], sg13g2_IOPadIn, 1627
   17, adc_data[8], sg13g2_IOPadIn, 1711
   18, adc_data[9], sg13g2_IOPadIn, 1795

East edge, bond pad centres at x = 2,055 um:

.. csv-table::
   :header: "order", "pad", "cell", "y (um)"
   :widths: 10, 30, 30, 30

   1, dac_cs_n, sg13g2_IOPadOut16mA, 372
   2, dac_mosi, sg13g2_IOPadOut16mA, 465
   3, dac_sclk, sg13g2_IOPadOut16mA, 558
   4, iovdd_e0, sg13g2_IOPadIOVdd, 651
   5, iovss_e0, sg13g2_IOPadIOVss, 744
   6, vout_data[0], sg13g2_IOPadOut16mA, 836
   7, vout_data[1], sg13g2_IOPadOut16mA, 929
   8, iovdd_e1, sg13g2_IOPadIOVdd, 1022
   9, iovss_e1, sg13g2_IOPadIOVss, 1115
   10, vout_data[2], sg13g2_IOPadOut16mA, 1208
   11, vout_data[3], sg13g2_IOPadOut16mA, 1300
   12, vdd_e0, sg13g2_IOPadVdd, 1393
   13, vss_e0, sg13g2_IOPadVss, 1486
   14, vout_clk, sg13g2_IOPadOut16mA, 1579
   15, vout_data[4], sg13g2_IOPadOut16mA, 1672
   16, iovdd_e2, sg13g2_IOPadIOVdd, 1764
   17, iovss_e2, sg13g2_IOPadIOVss, 1857
   18, vout_data[5], sg13g2_IOPadOut16mA, 1950
   19, iovdd_e3, sg13g2_IOPadIOVdd, 2043
   20, iovss_e3, sg13g2_IOPadIOVss, 2136
   21, vout_data[6], sg13g2_IOPadOut16mA, 2228
   22, vout_data[7], sg13g2_IOPadOut16mA, 2321
   23, vout_data[8], sg13g2_IOPadOut16mA, 2414
   24, vout_data[9], sg13g2_IOPadOut16mA, 2507

North edge, bond pad centres at y = 2,775 um:

.. csv-table::
   :header: "order", "pad", "cell", "x (um)"
   :widths: 10, 30, 30, 30

   1, iovdd_n0, sg13g2_IOPadIOVdd, 364
   2, iovss_n0, sg13g2_IOPadIOVss, 448
   3, test_mode, sg13g2_IOPadIn, 532
   4, scan_en, sg13g2_IOPadIn, 616
   5, vin_rst_n, sg13g2_IOPadIn, 701
   6, vdd_n0, sg13g2_IOPadVdd, 785
   7, vss_n0, sg13g2_IOPadVss, 869
   8, core_rst_n, sg13g2_IOPadIn, 953
   9, core_clk, sg13g2_IOPadIn, 1037
   10, iovdd_n1, sg13g2_IOPadIOVdd, 1122
   11, iovss_n1, sg13g2_IOPadIOVss, 1206
   12, ring_rst_n, sg13g2_IOPadIn, 1290
   13, iovdd_n2, sg13g2_IOPadIOVdd, 1374
   14, iovss_n2, sg13g2_IOPadIOVss, 1458
   15, ring_clk, sg13g2_IOPadIn, 1543
   16, ring_frame, sg13g2_IOPadIn, 1627
   17, ring_din, sg13g2_IOPadIn, 1711
   18, ring_dout, sg13g2_IOPadOut16mA, 1795

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 72

   * - port
     - dir
     - side
     - function
   * - vin_clk
     - in
     - W
     - input video clock, forwarded by the frame store, 74.25 MHz at most
   * - vin_valid
     - in
     - W
     - high on every word that the frame store sends, timing codes included
   * - vin_data[19:0]
     - in
     - W
     - input words in the BT.1120 style, Y on [19:10] and C on [9:0]. scan_in[9:0] on [9:0] in
       test mode
   * - fs_drop, fs_repeat
     - out
     - S
     - requests to the frame store as pulses of two vin_clk cycles, both high for a field request,
       fs_drop alone for a drop and fs_repeat alone for a repeat
   * - adc_clk
     - out
     - S
     - sampling clock of the reference ADC (clk27)
   * - adc_data[9:0]
     - in
     - S
     - 10-bit unsigned samples of the house reference (black burst)
   * - vout_clk
     - out
     - E
     - output clock, clk27 inverted, so its rising edge falls in the middle of each word
   * - vout_data[9:0]
     - out
     - E
     - BT.656 words at 27 MHz. scan_out[9:0] in test mode
   * - dac_sclk, dac_mosi, dac_cs_n
     - out
     - E
     - SPI to the VCXO's DAC, one 16-bit word per output line, dac_sclk running continuously
   * - core_clk
     - in
     - N
     - core clock, 135 MHz
   * - core_rst_n, vin_rst_n, ring_rst_n
     - in
     - N
     - asynchronous active-low resets of the core, input and ring domains
   * - ring_clk
     - in
     - N
     - register ring clock, 10 MHz
   * - ring_frame, ring_din
     - in
     - N
     - ring frame marker and serial command data
   * - ring_dout
     - out
     - N
     - serial response data to the next node of the ring
   * - test_mode, scan_en
     - in
     - N
     - tied low in operation, driven by the tester in scan (see Test)

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 34 14 40

   * - clock
     - source
     - frequency
     - relation to the others
   * - core_clk
     - core_clk pin, made on the board from the VCXO that the chip steers
     - 135 MHz
     - master of clk27, spi_clk and the three forwarded clocks
   * - vin_clk
     - vin_clk pin, from the frame store
     - 74.25 MHz at most
     - asynchronous to core_clk and ring_clk
   * - ring_clk
     - ring_clk pin, from the ring host
     - 10 MHz
     - asynchronous to core_clk and vin_clk
   * - clk27
     - core_clk divided by 5, 50 % duty through a falling-edge stage
     - 27 MHz
     - synchronous to core_clk, internal only
   * - spi_clk
     - core_clk divided by 10
     - 13.5 MHz
     - synchronous to core_clk, internal only
   * - adc_clk
     - clk27 on the adc_clk pad
     - 27 MHz
     - in phase with clk27
   * - vout_clk
     - clk27 inverted on the vout_clk pad
     - 27 MHz
     - half a period from clk27
   * - dac_sclk
     - spi_clk inverted on the dac_sclk pad
     - 13.5 MHz
     - half a period from spi_clk

The frequency of core_clk follows the VCXO, so clk27, the output stream and the ADC's sampling
follow house reference once the loop has locked. The input stays on the frame store's own clock,
and the elastic buffer with the drop and repeat requests absorbs the difference. In scan the tester
drives core_clk, vin_clk and ring_clk at 25 MHz (40 ns), and clk27 and spi_clk are replaced by
core_clk.

Resets
======

Each clock domain has its own reset pin. A reset is asserted asynchronously and released through a
synchronizer in its own clock, so its clock must run for the release to take effect. Since
release 1.3 the core_clk side of each crossing takes vin_rst_n or ring_rst_n at a core_clk edge, at
most 30 ns after the pin falls, so these two pins must be held low for at least 15 ns. The clk27 and
spi_clk registers take the core reset. The crossings (the input FIFO, the ring-to-register
handshake and the frame-store requests) are reset on both sides by either reset, and stay in reset
until both are released. At power-up we expect the board to:

#. Hold core_rst_n, vin_rst_n and ring_rst_n low until the supplies, core_clk and ring_clk are
   stable.
#. Release core_rst_n and ring_rst_n, and start the first ring frame no sooner than 3 ring_clk
   cycles after the later of the two.
#. Release vin_rst_n. The input write side opens at the second or third vin_clk edge after it, and
   decoding starts at the next field start.
#. Load the coefficients and clear coef_invalid, set the scaling, window and loop registers, and
   set CONTROL.run and pll_enable, as the interface specification gives under Programming. The
   picture starts at the first window line of a field once the input is present.

A reset of one domain alone, in operation:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - effect
   * - core_rst_n
     - Registers return to their reset values (run = 0, coef_invalid = 1), so the picture stays
       black until the chip is programmed again. adc_clk stops low, vout_clk and dac_sclk high,
       vout_data = 000, dac_cs_n = 1, and fs_drop and fs_repeat go low within 9 ns of the pin's
       fall. Input words are discarded and ring commands are refused. After the release the raster
       restarts at line 1 and is aligned to the reference again after lock.
   * - vin_rst_n
     - The input capture, the FIFO and the request path are reset, and fs_drop and fs_repeat go low
       within 9 ns of the pin's fall. The field under way is cut, and its missing picture lines are
       underruns up to the next field start. Registers, ring and output raster go on. Since release
       1.3 a reset of any length leaves input_lost clear while vin_clk runs.
   * - ring_rst_n
     - The ring node is reset, ring_dout = 0 and a frame under way is lost. A write whose frame has
       ended is applied whole or not at all. Registers, counters and the picture go on.

The exact outcome of each reset, and of an access in the first cycles after its release, is given
in the interface specification, section Resets.

The project's reset check of release 1.1 runs the RTL, the synthesized netlist and the final
netlist from unknown register values for 4,000 cycles. No control output stayed unknown once the
resets had acted.

I/O timing
==========

Budgets are external delays against the clock at its pin, from the constraints of each mode. The
slack is the worst of sign-off's timing of release 1.1 over the slow, typical and fast corners,
taken at the endpoints whose worst path starts or ends at the port. The bist mode has the
functional budgets and the same figures.

.. list-table::
   :header-rows: 1
   :widths: 22 12 26 20 20

   * - ports (func, bist)
     - clock
     - budget, max and min (ns)
     - setup slack (ns)
     - hold slack (ns)
   * - vin_data, vin_valid
     - vin_clk
     - input 6.0 and 0
     - +3.830
     - +0.347
   * - fs_drop, fs_repeat
     - vin_clk
     - output 6.5 and 0
     - +0.435
     - +2.040
   * - adc_data
     - adc_clk
     - input 15.0 and 0
     - +12.054
     - +3.126
   * - vout_data
     - vout_clk
     - output 17.0 and 0
     - +0.909
     - +17.758
   * - dac_mosi, dac_cs_n
     - dac_sclk
     - output 10.0 and -10.0 (the DAC's 10 ns setup and hold)
     - +25.406
     - +26.736
   * - ring_din, ring_frame
     - ring_clk
     - input 50.0 and 0
     - +47.968
     - +0.160
   * - ring_dout
     - ring_clk
     - output 50.0 and 0
     - +43.172
     - +1.936
   * - every port (shift, capture)
     - its chain's clock at 40 ns
     - input and output 10.0 and 0
     - +22.405
     - +0.160

* The reset pins are asynchronous inputs, bounded inside the chip to one core_clk period from the
  pad to their synchronizers. They need no timing relation to any clock on the board. Their paths
  to fs_drop and fs_repeat are bounded at the interface specification's 9 ns (Requests), which the
  own check ``make check-fs-reset`` measures on the layout handed on.
* test_mode and scan_en are static in operation. scan_en changes only between shift and capture.
* fs_drop and fs_repeat have the least setup margin, 0.435 ns at the slow corner on fs_drop. Their
  boundary flops sit in the southwest corner of the core beside their pads. The frame store's
  setup time and the board's skew between these outputs and vin_clk must therefore stay within
  the 6.5 ns budget.
* vout_data follows with 0.909 ns at the slow corner on vout_data[1]. Its boundary flops sit at the
  east edge of the core beside their pads, and those of vout_data[9:6] just south of the keep-out.
  The encoder's setup time and the board's skew between vout_data and vout_clk must stay within
  the 17 ns budget.
* A word reaches the vout_data pads 3 core cycles after the count of the output timing generator,
  as the project's output latency check of release 1.1 measured it in the RTL at four timing
  references.

The registers at the ports of each clock are clocked almost together. Sign-off's clock check of
release 1.1 gives, for each clock, the largest difference between one port register's clock
arrival and the mean of them all (ns):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - clock (mode)
     - port registers
     - slow
     - typical
     - fast
   * - vin_clk (func, bist)
     - 24
     - 0.040
     - 0.022
     - 0.028
   * - clk27 (func, bist)
     - 20
     - 0.017
     - 0.014
     - 0.013
   * - spi_clk (func, bist)
     - 2
     - 0.002
     - 0.001
     - 0.001
   * - ring_clk (func, bist)
     - 3
     - 0.005
     - 0.007
     - 0.011
   * - core_clk (shift, capture)
     - 28
     - 0.202
     - 0.117
     - 0.070

Power and IR drop
=================

The core grid is a ring on TopMetal1 and TopMetal2 fed by the five VDD and five VSS pads, with
straps on TopMetal1 and TopMetal2 at a 75.6 um pitch and Metal5 stripes over the SRAMs. The VDD and
VSS rings are 10 um wide and, from release 1.8 on, 5 um apart (3 um up to release 1.7). The
specification's limit is a static drop of 2 % per rail at 1.25 times full-load power, so 1.6 % at
full load. The chip is one level, so the whole budget belongs to its own grid.

The table gives the power at the typical corner (1.20 V, 25 C) and the static drop of release
1.1, from ``make power-report``. The power is computed from the simulated activity alone, as in
the project's power check. No clock is defined for it, so the clock trees and clock gates count
as combinational cells. The grid carries the cells and SRAMs. The pads are left out of the drop,
as in sign-off, since their output drivers run from IOVDD. Figures marked with an asterisk rest on
the SRAMs' own Liberty power and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 9 9 10 10 10 10 13 13

   * - workload
     - seq (mW)
     - comb (mW)
     - cells (mW)
     - SRAM* (mW)
     - pads (mW)
     - total* (mW)
     - VDD drop*
     - VSS drop*
   * - full load
     - 6.362
     - 8.081
     - 14.443
     - 0.475
     - 11.075
     - 25.993
     - 0.192 % (2.30 mV)
     - 0.121 % (1.45 mV)
   * - full load x 1.25
     -
     -
     - 18.053
     - 0.594
     -
     -
     - 0.239 % (2.87 mV)
     - 0.152 % (1.82 mV)
   * - SD
     - 2.273
     - 2.994
     - 5.266
     - 0.173
     - 11.379
     - 16.818
     - 0.074 % (0.89 mV)
     - 0.064 % (0.77 mV)
   * - idle
     - 0.574
     - 1.042
     - 1.616
     - 0.002
     - 8.385
     - 10.002
     - 0.048 % (0.57 mV)
     - 0.039 % (0.46 mV)

Full load is the bench run ``+test=workload`` (HD noise, 1080i/59.94 to 525 at 3:1 horizontally
and 2.22:1 vertically), SD is ``+test=sd`` (SD 525 at 1:1) and idle is ``+test=idle`` (input lost,
black output, reference locked). The activity of each comes from a simulation of the final netlist
over its picture window (190.7 us for full load and SD, 749.9 us for idle).

* Sign-off gives the drop at full load only, from its own run of the workload. On release 1.1 it
  gives 2.29 mV (0.191 %) on VDD at (1,429.0, 2,053.0) um and 1.45 mV (0.121 %) on VSS at
  (972.2, 1,700.6) um, at 14.87 mW on the grid. Our report feeds each rail at the TopMetal2
  squares of its five bond pads, with the kit's layer resistances and the activity of the
  project's power check. Its full-load drop is within 0.5 % of sign-off's (both at the solver's
  three digits), and its grid power of 14.92 mW within 0.3 %.
* In release 1.1 the worst drop at full load on VDD lies near the keep-out. It is at
  (1,421.3, 2,052.5) um, beside the east edge of the SRAM column at the north end of coef_y,
  487 um from the core's northeast corner (the keep-out's outer corner) and 92 um from the
  keep-out's southwest corner. In release 1.0 it lay at the mirrored place beside the west edge
  of the column. On VSS it is at (966.7, 1,701.0) um, in the channel between line2 and line3,
  1,061 um from the core's northeast corner. In SD and at idle the VDD peak moves to
  (1,421.3, 1,175.6) um and the VSS peak to (1,421.3, 1,171.8) um, both beside the east edge of
  the column at the south end of line0.
* The eleven SRAMs switch on the same core_clk edges at full load. Their Liberty gives 0.475 mW
  together, 0.164 mW of it in coef_y, which is 3.2 % of the grid's 14.92 mW. The drop at those
  edges is dynamic and was not analysed.
* Sign-off gives 8.98 mW for the pads in release 1.1, and so does the project's power check,
  which reads the netlist without the bond pads. Our report reads the layout, so each output also
  drives the extracted 1.64 pF of its bond pad and wire beside the board's 5 pF, and it gives
  11.08 mW.
* At idle the cells draw 11.2 % and in SD 36.5 % of full-load cell power, so both meet the
  specification's limits of 15 % and 40 %. The design plan gives the power of each clock subtree
  in its section Power budget.
* 97.8 % of the 5,543 flops sit behind a clock gate, and the project's SRAM check saw no SRAM
  enable or clock edge off an access in the three workloads (release 1.1).

``make power-report`` also draws an IR map of VDD at full load (PNG, one pixel for 8 um, blue for
the least and red for the most drop at the cell supply pins, with the core, the keep-out and the
supply pads outlined) into the build folder under checks/handoff.

Test
====

In operation test_mode and scan_en are tied low.

* For scan the tester sets test_mode = 1, holds the three reset pins high and drives core_clk,
  vin_clk and ring_clk at 25 MHz. With scan_en = 1 the ten chains shift from scan_in[9:0] on
  vin_data[9:0] to scan_out[9:0] on vout_data[9:0], chains 0 to 7 on core_clk, chain 8 on vin_clk
  and chain 9 on ring_clk. One cycle with scan_en = 0 captures. In release 1.1 chains 0 to 6 hold
  610 flops each, chain 7 holds 603, chain 8 holds 549 and chain 9 holds 100, so 5,522 in all.
  Release 1.3 stitches its two new flops into the nearest core_clk chain, so 5,524 in all, and
  release 1.4 its three used spare flops into the chains of their neighbours (two core_clk, one
  vin_clk), so 5,527 (run record "Release 1.4"). The 55 free spare flops are in no chain.
  Release 1.5's new layout stitches its chains again by location: chains 0 to 6 hold 610 flops,
  chain 7 holds 607, chain 8 holds 552 and chain 9 holds 100, so 5,529 (run record "Release 1.5").
  Release 1.6's takes the stop flag's two synchronizer flops out of chain 8 (550), so 5,527 (run
  record "Release 1.6"). Release 1.7's new layout stitches its eleven new flops in by location:
  chains 0 to 7 hold 611 flops, chain 8 holds 550 and chain 9 holds 100, so 5,538 (run record
  "Release 1.7"). Release 1.8 keeps release 1.7's cells and chains.
  The project's scan shift check on its final netlist shifted through all ten chains. Its scan
  capture check loads 17 patterns, one from an LFSR and 16 that a solver derives from the clock
  gates' enable logic so that each of the 468 gates opens in at least one pattern, and gives each
  pattern one capture cycle. Every flop of the ten chains was clocked in some pattern and took the
  value on its D pin, or held with its gate shut, with no mismatch and no unknown value.
* Memory BIST runs in functional mode at 135 MHz and is driven through the ring. A write of 1 to
  BIST_CONTROL (0x28) starts March C- on all eleven SRAMs in parallel, which takes 2,560 core
  cycles (19 us) for the 256-word macros. STATUS (0x10) shows bist_busy (bit 5) during the run and
  bist_done (bit 6) after it, and BIST_RESULT (0x29) holds a fail bit per SRAM. A running picture
  is blanked from the next field first. The run overwrites the coefficient SRAMs, so coef_invalid
  is set and the coefficients must be loaded again. The project's BIST check on the final netlist
  of release 1.1 passed on all eleven SRAMs, and a fault planted in the read data of line2 or of
  coef_v failed that SRAM alone.

Keep-out
========

The core's northeast corner holds a square keep-out for the process monitor and fuse bank of the
next revision. In release 1.1 it runs from (1,502.40, 2,095.86) to (1,784.16, 2,377.62) um,
281.76 um on a side (a fifth of the core's width). It has no rows and no cells, and only the
TopMetal1 and TopMetal2 straps of the grid cross it. The database and DEF of the layout handed
on (6_final.odb and 6_final.def in the flow folder of the build) hold the square as a placement
blockage and as routing blockages on Metal1 to Metal5, which the DEF lists under BLOCKAGES and the
GDS does not draw. The DEF of release 1.1 holds all six blockages, while that of release 1.0 was
written without the routing blockages. The four pad sites nearest the corner on each of the north
and east edges carry signals (ring_clk, ring_frame, ring_din, ring_dout and vout_data[9:6]). The
nearest core supply pads are vdd_e0 and vss_e0 at y = 1,393 and 1,486 um on the east edge and
vdd_n0 and vss_n0 at x = 785 and 869 um on the north edge. A block placed in the square would
take its supply from the straps above it.

Hand-off views
==============

``make views`` builds the views of the layout handed on into the folder views of the build
folder. They are built, never committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - castine_chip.gds
     - the whole die with seal ring, metal fill and Activ and GatPoly fill
   * - castine_chip.lef
     - abstract of the die, written by the layout flow
   * - castine_chip_slow.lib, castine_chip_typ.lib, castine_chip_fast.lib
     - timing models at the three corners, each from its own session, from the final constraints
       without the board's driving cells
   * - castine_chip.v
     - final netlist with pads, scan chains, clock trees and the antenna diodes, whose pins the
       SPEF views name
   * - castine_chip_slow_1p08V_125C.spef, castine_chip_typ_1p20V_25C.spef,
       castine_chip_fast_1p32V_m40C.spef
     - parasitics at each corner, from sign-off's own extraction of the final layout
   * - castine_chip_func.sdc, castine_chip_shift.sdc, castine_chip_bist.sdc,
       castine_chip_capture.sdc
     - the constraints of each mode as one file, with the shared clock, port and crossing files
       written in where the mode sources them

* The views come from release 1.8's layout, which ``make views`` builds first.
* The SDC views set no propagated clocks. A timing run on the views propagates them, as the
  project's read-back does (``make check-views``), which reads every view back with the placer and
  the timer, each mode and corner in a session of its own.
* The workload power and IR report (``make power-report``) is a separate target, outside
  ``make views`` and ``make checks``.

Changes in release 1.3
======================

What a legal use shows at the ports is unchanged, apart from these:

* vin_rst_n and ring_rst_n must be held low for at least 15 ns. The core_clk side of each crossing
  takes them at a core_clk edge, at most 30 ns after the pin falls, so a pixel word, a ring write
  or a drop or repeat request is taken whole or not at all. Up to 4 words can leave the input FIFO
  between the pin's fall and that edge, and they are taken as usual.
* An input reset of any length leaves STATUS.input_lost clear while vin_clk runs. Release 1.2 set
  it after 1 us of input reset, so the output went black until the next field start.
* A field that starts after its output field's first window line, of the right parity, is shown
  with an underrun for each picture line not yet written when it is read, however late it is.
  Release 1.2 could overrun, raise a drop and leave the next field black.
* A line that breaks the line-end rule at the full input rate loses only its own last output
  pixels. Release 1.2 could pair the earlier line's luma with the next line's chroma.
* ELASTIC_UNDERRUN counts from the moment the first word of the field's first picture line is
  written to the elastic buffer, as the interface specification now says.

Changes in release 1.4
======================

What a legal use shows at the ports is unchanged, apart from these:

* At one input word per core cycle (vin_clk at the core clock's rate), every line that keeps the
  line-end rule gives all its output pixels. Release 1.3 lost the last pixels of every second row
  of 750 pixels at an H_OFFSET of 28 to 30. The input FIFO now holds its words for 6 core cycles
  after each line's last pixel.
* A field whose first row gives no output pixel is shown, starting at its next row that gives
  one. Release 1.3 showed no field.
* A stream that stops one row after a found and cut picture line no longer overruns, and a retry
  of the reader that misses counts no second underrun for the same picture line.
* A field that starts while its output field is black and not read (the late first field after
  an input loss or a core reset, or fields written while the coefficients are invalid after a BIST
  run) counts no overrun and raises no drop. Release 1.3 raised a drop, and the picture returned
  one field late.
* After a core reset, INPUT_DROPPED counts only the words presented while it was held (to within 3
  words), unless the reset falls within 3 vin_clk edges of the previous release. Release 1.3
  could add the words of an earlier reset.
* fs_drop and fs_repeat fall within 9 ns of vin_rst_n's fall (8.5 ns at the slow corner with the
  layout's delays). A frame store that samples the pins twice sees a cut request as none when the
  reset falls at least 9 ns before its second sampling edge.

Changes in release 1.5
======================

What a legal use shows at the ports is unchanged, apart from these:

* An output field without a kept field (no field answered, or one discarded for its parity) is
  black. Release 1.4 could show lines that an earlier field of the same parity had left.
* The field idle timeout is 18,000 core cycles without an active word entering the core, above the
  longest gap that the pacing allows (17,280 cycles in 625 at 1:1). Release 1.4 ended legally paced
  fields after 12,000. A BIST start waits for the input field under way to end.
* A field that the timeout ends while its last row's last pixel is still in the input port takes
  that row's whole words, and a line that ends short shows black past its last word. Release 1.4
  could show words of an older row.
* A line of 3k + 1 pixels keeps its last whole word when its last word is written while it is shown.
* No frame-store request is raised while vin_clk is missing, and a field request raised before it
  stopped is cleared. Each pulse starts one vin_clk cycle later than in release 1.4.
* A change of the reference's line numbering realigns the raster within two field periods. A single
  corrupt reference field start does not move it.
* After a core reset the first clk27 and spi_clk phases are whole (no 11 ns vout_clk low pulse),
  and words 0 to 1439 of line 1 are black from word 0.
* ELASTIC_UNDERRUN counts the missing lines of a field cut by a field start with no request
  outstanding, and a BIST start clears STATUS.bist_done.

Changes in release 1.6
======================

What a legal use shows at the ports is unchanged, apart from this:

* A field, drop or repeat request that has not reached the pins when vin_clk stops is not sent
  after vin_clk returns, wherever it stood in the crossing. Release 1.5 sent one that the
  frame-store port had taken, or was about to take, at the first vin_clk edges after the restart.

Changes in release 1.7
======================

What a legal use shows at the ports is unchanged. A frame store that answers a field request more
than about 0.9 ms late, so that the field still sends rows after the next request, now gets
underruns alone for that field. Releases 1.5 and 1.6 could overrun the elastic buffer with the
field's rows that the reader had passed, raise fs_drop and count it in ELASTIC_OVERRUN and
DROP_REQUESTS, which blacked out one more output field.

Changes in release 1.9
======================

What a legal use shows at the ports is unchanged but for one time: after a fall of core_rst_n or
vin_rst_n, fs_drop and fs_repeat are low within the interface specification's 9 ns again. On the
layouts of releases 1.7 and 1.8 they took up to 10.35 ns at the slow corner with the constraints'
derates, so a frame store that samples the pins twice could see a request cut by a reset 9 ns
before its second sampling edge as whole, or one pin alone as a drop or a repeat.

Spare cells
===========

The layouts of releases 1.5 to 1.9 carry no spare cells. What follows holds for releases 1.3 and 1.4.

Release 1.3 carries 1,160 spare cells for later metal-only changes, in 58 clusters on a 150 um grid
over the standard-cell area, clear of the SRAM column and its channels, the keep-out and the pads.
Each cluster holds two each of sg13g2_inv_1, sg13g2_nand2_1 and sg13g2_nor2_1, one each of
sg13g2_and2_1, sg13g2_or2_1, sg13g2_a21oi_1, sg13g2_o21ai_1, sg13g2_a22oi_1, sg13g2_xnor2_1,
sg13g2_mux2_1, sg13g2_buf_2 and sg13g2_sdfrbpq_1, and five sg13g2_tielo cells that tie every
input low. They are named spare_<kind>_<n>, their outputs drive nothing, and the netlist and DEF
handed on carry them. A change takes a cluster's cells by name, disconnects their inputs from the
tie net and routes them on the metal layers alone.

Release 1.4 uses 28 of them in nine clusters beside the input read side, the elastic write side,
the output timing and the FIFO's pointers: clusters 15, 19, 28, 30, 31, 32, 35, 39 and 40, as the
kinds with one cell a cluster number them (cluster n holds inv, nand2 and nor2 number 2n - 1 and
2n), all east of the SRAM column but cluster 30. 1,132 stay free:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - kind
     - used
     - free
   * - sg13g2_inv_1
     - 5
     - 111
   * - sg13g2_nand2_1
     - 1
     - 115
   * - sg13g2_nor2_1
     - 2
     - 114
   * - sg13g2_and2_1
     - 5
     - 53
   * - sg13g2_or2_1
     - 5
     - 53
   * - sg13g2_a21oi_1
     - 2
     - 56
   * - sg13g2_o21ai_1, sg13g2_xnor2_1, sg13g2_mux2_1
     - 1 each
     - 57 each
   * - sg13g2_a22oi_1
     - 0
     - 58
   * - sg13g2_buf_2
     - 2
     - 56
   * - sg13g2_sdfrbpq_1
     - 3
     - 55

The three spare flops hold field_shown, field_counted and write_was_open, each on the clock leaf
of its neighbours and stitched into their scan chain, so two core_clk chains and the vin_clk chain
are one flop longer. No spare lies inside the SRAM channels, so a later change there reaches a
cluster at up to about 250 um. The layout picture of release 1.4 (runs/) shows the used spares and
the rerouted nets.

Open items
==========

* Sign-off's DRC of this die does not show the kit's recommended rule TM2.bR. The project's own
  check ``make check-wide-spacing`` stands in for that rule on the GDS handed on.
* core_rst_n still asserts asynchronously into the ring node's response register, so a core reset
  on the ring_clk edge that loads a reply can corrupt the response in flight. Release 1.4 fixes
  the vin_clk side's dropped-word count only.
* A field whose picture lines meet a kept field start at the reader's first fetch of its own
  picture line 0 (two field requests for one output field after an fs_lead change, with a scaling
  write between them) is not decided by the interface specification.
* For a late field whose first picture lines the reader has already passed, none of them is written,
  so the interface specification's start of underrun counting (the write of the field's first
  picture line) never comes. The chip counts that field's underruns from its start, and the
  specification's sentence is not yet mended.
* Every SRAM power figure, and each total and drop that includes it, is an estimate from the SRAMs'
  own Liberty.
* The drop is static. The dynamic drop at the edges where the eleven SRAMs switch together, and the
  drop on IOVDD and IOVSS, were not analysed.
