  // CHIP PORTS
  // The including bench declares the resets, test_mode, scan_en and adc_data ahead of this file, as
  // variables or as tied nets.
  logic        core_clk = 0;
  logic        vin_clk = 0;
  logic        ring_clk = 0;
  logic        ring_frame = 0;
  logic        ring_din = 0;
  logic        vin_valid = 0;
  logic [19:0] vin_data = '0;
  wire  [9:0]  vout_data;
  wire         vout_clk;
  wire         dac_sclk;
  wire         dac_mosi;
  wire         dac_cs_n;
  wire         adc_clk;
  wire         fs_drop;
  wire         fs_repeat;
  wire         ring_dout;

  castine_chip dut (
    .vin_clk    (vin_clk),
    .vin_valid  (vin_valid),
    .vin_data   (vin_data),
    .adc_data   (adc_data),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .vin_rst_n  (vin_rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_frame (ring_frame),
    .ring_din   (ring_din),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .vout_clk   (vout_clk),
    .vout_data  (vout_data),
    .dac_sclk   (dac_sclk),
    .dac_mosi   (dac_mosi),
    .dac_cs_n   (dac_cs_n),
    .adc_clk    (adc_clk),
    .fs_drop    (fs_drop),
    .fs_repeat  (fs_repeat),
    .ring_dout  (ring_dout)
  );
