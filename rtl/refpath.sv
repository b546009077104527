// Reference path from the house sync samples to the VCXO steering DAC.
module refpath (
  input  logic        clk,                // core_clk
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        clk27,
  input  logic        tick27,
  input  logic        spi_clk,
  input  logic        tick_spi,
  input  logic [9:0]  adc_data,           // clk27
  input  logic        cfg_standard,       // 0 = 525, 1 = 625
  input  logic        cfg_pll_enable,
  input  logic        cfg_dac_invert,
  input  logic [9:0]  cfg_ref_level,
  input  logic [7:0]  cfg_kp,
  input  logic [7:0]  cfg_ki,
  input  logic [15:0] cfg_dac_center,
  input  logic [15:0] cfg_lock_window,
  input  logic        line_start,         // expected edge, from vout
  output logic        ref_field_start,
  output logic        ref_field,
  output logic [9:0]  ref_line_at_start,
  output logic        sts_ref_locked,
  output logic [15:0] sts_phase_error,
  output logic [15:0] sts_dac_word,
  output logic        dac_mosi,           // spi_clk
  output logic        dac_cs_n            // spi_clk
);

  logic        pll_wake;
  logic        line_wrap;
  logic        pulse_seen;
  logic        edge_valid;
  logic [16:0] edge_time;
  logic [15:0] spi_word;

  ref_slicer u_slicer (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (test_en),
    .clk27         (clk27),
    .tick27        (tick27),
    .adc_data      (adc_data),
    .cfg_standard  (cfg_standard),
    .cfg_ref_level (cfg_ref_level),
    .line_start    (line_start),
    .pll_wake      (pll_wake),
    .line_wrap     (line_wrap),
    .pulse_seen    (pulse_seen),
    .edge_valid    (edge_valid),
    .edge_time     (edge_time),
    .field_start   (ref_field_start),
    .field_parity  (ref_field),
    .line_at_start (ref_line_at_start)
  );

  ref_pll u_pll (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_en         (test_en),
    .wake            (pll_wake),
    .cfg_standard    (cfg_standard),
    .cfg_pll_enable  (cfg_pll_enable),
    .cfg_kp          (cfg_kp),
    .cfg_ki          (cfg_ki),
    .cfg_dac_center  (cfg_dac_center),
    .cfg_lock_window (cfg_lock_window),
    .edge_valid      (edge_valid),
    .edge_time       (edge_time),
    .pulse_seen      (pulse_seen),
    .line_wrap       (line_wrap),
    .phase_error     (sts_phase_error),
    .dac_word        (sts_dac_word),
    .locked          (sts_ref_locked)
  );

  // The word is complemented for a VCXO whose frequency rises with the DAC word, so the loop keeps
  // its sign whichever way the board is built.
  assign spi_word = cfg_dac_invert ? ~sts_dac_word : sts_dac_word;

  // One DAC word goes out per output line, started by the line strobe.
  spi_master u_spi (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_en  (test_en),
    .spi_clk  (spi_clk),
    .tick_spi (tick_spi),
    .start    (line_start),
    .word     (spi_word),
    .dac_mosi (dac_mosi),
    .dac_cs_n (dac_cs_n)
  );

endmodule
