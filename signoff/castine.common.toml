[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/castine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/castine_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/castine_bist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/castine_capture.sdc"]

# The DAC's own setup and hold at dac_sclk, the project's budget where the specification's limits name none.
[[timing.port]]
name = "dac_*"
modes = ["func", "bist"]
output_ns = [-10.0, 10.0]

# Scan capture, a test mode of the project's own beside the specification's three.
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# PAD RING
# The kit's pad cells and bond pads, taken as black boxes with their own LEF and GDS.
[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib = { slow = "flow/views/bondpad_70x70.lib", typical = "flow/views/bondpad_70x70.lib", fast = "flow/views/bondpad_70x70.lib" }
model = ["tb/pad_cells.sv"]

[[macro]]
name = "sg13g2_Corner"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler200"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler400"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler1000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler2000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_IOPadIn"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["tb/pad_cells.sv"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_IOPadOut16mA"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["tb/pad_cells.sv"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_IOPadVdd"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["tb/pad_cells.sv"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_IOPadVss"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["tb/pad_cells.sv"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_IOPadIOVdd"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["tb/pad_cells.sv"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_IOPadIOVss"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["tb/pad_cells.sv"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

# The board's 5 pF on each output lies beyond the output pads' Liberty capacitance limit, though within
# their delay tables.
[[timing.macro_pin]]
name = ["u_pad_vout_clk/pad", "u_pad_vout_data_*/pad", "u_pad_dac_sclk/pad", "u_pad_dac_mosi/pad", "u_pad_dac_cs_n/pad", "u_pad_adc_clk/pad", "u_pad_fs_drop/pad", "u_pad_fs_repeat/pad", "u_pad_ring_dout/pad"]
reason = "board load of 5 pF on every output pad, beyond the pad's Liberty limit and inside its tables"


# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_vin_port.u_fifo.wr_gray", "u_core.u_vin_port.u_fifo.rd_gray", "u_core.u_vin_port.overflow_gray", "u_core.u_vin_port.vin_toggle", "u_core.u_vin_port.wake_toggle", "u_core.u_vin_port.drop_toggle", "u_core.u_vin_port.input_lost", "u_core.u_elastic.u_request.req_toggle", "u_core.u_elastic.u_request.u_fs_port.ack_toggle", "u_core.u_ring_node.request_toggle", "u_core.u_ring_node.ack_toggle"]
reason = "Gray-coded FIFO pointers and overflow count, toggles of the two handshakes, the input clock's activity toggle, the input port's wake-up toggle and the input-loss level, each through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_vin_port.drop_value"]
reason = "the dropped-word count is loaded one vin_clk cycle before its toggle and held until the next, so every bit is stable when the core samples it after the toggle"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "vin_rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "the reset pins reach only reset synchronizers, alone or ANDed where both sides of a crossing reset together"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_vin_port.u_fifo.g_entry[*].entry_q"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows as written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring_node.hold_write", "u_core.u_ring_node.hold_addr", "u_core.u_ring_node.hold_wdata"]
reason = "the held command is captured in core_clk on the synchronized request toggle, and stays still until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.bus_rdata"]
reason = "the read word is loaded into the ring shift register on the synchronized acknowledge toggle, and stays still until the next command"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_elastic.u_request.req_code"]
reason = "the request code is set with its toggle and sampled in vin_clk only after the toggle has crossed, and it stays still until the acknowledge returns"

[[crossing]]
scheme = "other"
from = ["vin_data"]
modes = ["capture"]
reason = "in capture the tester drives vin_data and every clock from one timing generator, so vin_data is synchronous to vin_clk there"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement, with the chain ends on the vout_data muxes that test_mode selects, so the layout equals synthesis in functional mode"

# POWER
# The workload's power run keeps ring_clk and vin_clk at their signed-off periods from the start, since the
# power check reads the ring's period over the whole run, and power is taken over the compared picture lines.
[power]
workload = "test=workload +ring_nominal"
from_ns = "picture_start_ns"
to_ns = "picture_end_ns"
