Power recovery for release 1.1
==============================

Release 1.0 read SD at 47.3 % and idle at 14.9 % of full-load standard-cell power on the project's
power script, against limits of 40 % and 15 %. The power breakdown of its layout (``make
power-breakdown``, same activity as the power script) showed where the SD and idle power went:

* At SD the input section's root gate was open on every cycle (its enable followed vin_clk), so
  its subtree drew 1.12 mW against 1.27 at full load, and the vin_clk tree and the 147 flops on it
  drew another 1.03 mW, although vin_valid is high on a sixth of the vin_clk edges.
* The always-running core_clk trunk reached 210 sinks in the east strip: 104 clock gates, 89 of
  them vout's and the reference path's, and 104 flops, many of them one-bit flags and pulses. The
  trunk and its flops drew 1.86 mW in every workload, three quarters of idle.
* With the PLL disabled (full load and SD run without a reference) its integrator and DAC word
  were rewritten every cycle, 0.24 mW.

Every change that lowers full load alone raises the idle ratio, so the plan's budget takes most of
its saving from terms that idle shares (Castine-VSC design plan, Power budget).

Changes
-------

* Input section: the core side sleeps until the write side toggles a wake-up flag (every fourth
  word, a line end, an end-of-field marker, an overflow, a dropped-word count, or 32 vin_clk edges
  after an unannounced word), eight cycles after the last vin_clk edge, or at the loss of the
  input. The field timer counts 27 MHz ticks on a gate of its own.
* vin_clk: the decoder, the FIFO's write side and the write-side counts sit behind a root gate
  enabled by vin_valid, and the data capture flops behind a gate of their own.
* Phase gates for vout (advance, format, word) and the reference path (sample, slice), a loop
  gate for the PLL, and the PLL's registers written only when they differ with the loop off.
* Shared event gates for the always-running flags and pulses; the output fetch's word register
  below the elastic gate and the scaler's input register below the input gate.
* The elastic gate opened a cycle ahead of each output of the vertical filter instead of with the
  whole scaler.
* A loss of the input closes the stream at once (a fault found by the new loss-and-regain run:
  release 1.0 passed the rest of the cut line into the scaler uncounted after a regain).

Trial layouts
-------------

Each trial is the whole flow from the commit named, with the power script and the breakdown on
its final netlist. Sign-off slack is from ``signoff run --only slack,electrical`` on the same
layout. GR overflow is the global router's final congestion report before repair.

=====  ==============================================  =========  =========  =========  ======  ======  ========  =====
run    change                                          full (mW)  SD (mW)    idle (mW)  SD %    idle %  setup ns  GR
=====  ==============================================  =========  =========  =========  ======  ======  ========  =====
1.0    release 1.0                                     16.290     7.704      2.422      47.3    14.9    +0.533    0
p6     input wake-up, vin_clk gate, phase gates,       15.779     5.957      2.312      37.8    14.7    +0.732    7
       PLL hold, core_clk pad moved east
p7     shared event gates, 32-edge wake-up             15.519     5.764      2.069      37.1    13.3    +0.662    1
p8     elastic gate from the filter's output,          14.428     5.431      1.862      37.6    12.9    not run   7
       capture gate, Metal2 band
p11    word register below the elastic gate, no        14.450     5.274      1.624      36.5    11.2    not run   1,758
       second gate under the phase gates, pad back
p12    layer reserves 0.5, 0.2, 0.05, 0.1              14.443     5.266      1.616      36.5    11.2    +0.435    0
=====  ==============================================  =========  =========  =========  ======  ======  ========  =====

* The elastic gate change took full load down by 1.09 mW (its subtree from 1.08 to 0.36 mW) and
  raised the SD ratio for that reason alone, while both SD and idle fell.
* Moving the core_clk pad four sites east did not make the trunk cheaper (0.826 against 0.812 mW
  on two layouts of the same RTL, p9 and p10), so the pad went back.
* Region adjustments of the global router took capacity away on top of the layer's own, which
  made the gcells beside the column and at the coef_v and coef_y mouth worse (p8 to p11). Smaller
  layer reserves (p12) left no overflow in the final report; after the repair's incremental routes
  three gcell edges stood one track over the reserve with free tracks, and detailed routing left
  no violation.

Release 1.0 against release 1.1
-------------------------------

By class of cell, from the breakdown on each release's final netlist (typical corner, mW; release
1.1's final netlist is p12's, whose DEF the release run reproduced byte for byte):

==============================  =========  =========  =========  =========  =========  =========
class                           1.0 full   1.0 SD     1.0 idle   1.1 full   1.1 SD     1.1 idle 
==============================  =========  =========  =========  =========  =========  =========
core_clk trunk                  1.153      1.153      1.153      0.756      0.756      0.756    
core_clk root gate              0.023      0.018      0.010      0.043      0.037      0.034    
core_clk root-gate buffers      3.136      0.931      0.000      2.940      0.726      0.074    
core_clk fine gate              1.091      0.506      0.237      0.848      0.329      0.064    
core_clk fine-gate buffers      0.783      0.313      0.040      0.743      0.251      0.003    
vin_clk trunk                   0.552      0.552      0.000      0.334      0.334      0.000    
vin_clk root gate               0.000      0.000      0.000      0.003      0.002      0.000    
vin_clk root-gate buffers       0.000      0.000      0.000      0.195      0.033      0.000    
vin_clk fine gate               0.024      0.019      0.000      0.029      0.008      0.000    
vin_clk fine-gate buffers       0.045      0.008      0.000      0.103      0.017      0.000    
ring_clk trunk                  0.009      0.009      0.009      0.010      0.010      0.010    
clk27 trunk                     0.056      0.056      0.056      0.052      0.052      0.052    
spi_clk trunk                   0.005      0.005      0.005      0.004      0.004      0.004    
flops behind a gate             6.028      2.483      0.157      5.813      1.735      0.164    
flops outside any gate          1.326      1.207      0.709      0.549      0.537      0.410    
combinational logic             2.059      0.446      0.047      2.020      0.437      0.044    
total                           16.290     7.704      2.422      14.443     5.266      1.616    
==============================  =========  =========  =========  =========  =========  =========

Not measured: the SRAMs' power, which rests on their typical Liberty only, and the pads', which the
ratios leave out.
