`timescale 1ns/1ps

// Loads each pattern of a file into every scan chain, pulses one capture edge with scan_en low and unloads.
module scan_capture_tb;

  localparam int CHAINS = 10;
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_PATTERNS = 32;
  localparam int PREAMBLE = 4;

  // CHIP INPUTS
  logic        scan_en = 1;
  wire         core_rst_n = 1'b1, vin_rst_n = 1'b1, ring_rst_n = 1'b1;
  wire         test_mode = 1'b1;
  wire  [9:0]  adc_data = 10'h000;

  `include "chip_harness.svh"

  // Files compiled alongside wait for these.
  event memories_free;                 // every flop holds a known value
  event before_capture;                // 1 ns before the capture edge
  event after_capture;                 // 1 ns after it

  // PATTERNS
  // The file holds one bit a word, at (pattern * CHAINS + chain) * MAX_LENGTH + position, positions
  // counted from the scan input. vin_valid is set for the capture edge of each pattern from +valid.
  int                      length [CHAINS];
  int                      patterns;
  int                      pattern = 0;
  string                   pattern_file;
  logic                    image [MAX_PATTERNS * CHAINS * MAX_LENGTH];
  logic [MAX_PATTERNS-1:0] valid = '0;
  logic                    unloaded [CHAINS][MAX_LENGTH];
  int                      longest = 0;

  function automatic logic image_bit(input int k, input int n, input int p);
    return image[(k * CHAINS + n) * MAX_LENGTH + p];
  endfunction

  function automatic string bits(input int k, input int n, input logic from_image);
    string text;
    logic  value;
    text = "";
    for (int p = 0; p < length[n]; p++) begin
      value = from_image ? image_bit(k, n, p) : unloaded[n][p];
      text = {text, value === 1'b1 ? "1" : value === 1'b0 ? "0" : "x"};
    end
    return text;
  endfunction

  initial begin
    for (int n = 0; n < CHAINS; n++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", n), length[n]))
        $fatal(1, "no +length%0d", n);
      if (length[n] > MAX_LENGTH)
        $fatal(1, "chain %0d of %0d flops is longer than %0d", n, length[n], MAX_LENGTH);
      if (length[n] > longest)
        longest = length[n];
    end
    if (!$value$plusargs("patterns=%d", patterns) || patterns < 1 || patterns > MAX_PATTERNS)
      $fatal(1, "+patterns must give 1 to %0d patterns", MAX_PATTERNS);
    if (!$value$plusargs("pattern_file=%s", pattern_file))
      $fatal(1, "no +pattern_file");
    void'($value$plusargs("valid=%b", valid));
    $readmemb(pattern_file, image);
  end

  // CLOCKS
  // core_clk, vin_clk and ring_clk rise together for 20 ns of every 40 ns period. Inputs change
  // 1 ns after the falling edge, and scan_out is read then too.
  task automatic pulse();
    #19;
    {core_clk, vin_clk, ring_clk} = 3'b111;
    #20;
    {core_clk, vin_clk, ring_clk} = 3'b000;
    #1;
  endtask

  // RUN
  // A first pass of zeros gives every flop a value, so that the SRAM models, which the shift
  // clocks with whatever the chains hold, can then be given a known content. The reset
  // synchronizers stay out of the chains and release during the preamble.
  initial begin
    #1;
    repeat (PREAMBLE)
      pulse();
    repeat (longest)
      pulse();
    -> memories_free;

    for (int k = 0; k <= patterns; k++) begin

      // UNLOAD THE LAST PATTERN, LOAD THE NEXT
      for (int s = 0; s < longest; s++) begin
        for (int n = 0; n < CHAINS; n++) begin
          if (k > 0 && s < length[n])
            unloaded[n][length[n] - 1 - s] = vout_data[n];
          vin_data[n] = k < patterns && longest - 1 - s < length[n] ? image_bit(k, n, longest - 1 - s) : 1'b0;
        end
        pulse();
      end

      // Bits are printed as sent and as seen at the pads, by chain position from the scan input.
      if (k > 0) begin
        for (int n = 0; n < CHAINS; n++) begin
          $display("SCAN pattern %0d chain %0d length %0d", k - 1, n, length[n]);
          $display("SCAN pattern %0d chain %0d loaded %s", k - 1, n, bits(k - 1, n, 1'b1));
          $display("SCAN pattern %0d chain %0d unloaded %s", k - 1, n, bits(k - 1, n, 1'b0));
        end
      end
      if (k == patterns)
        break;

      // CAPTURE
      pattern = k;
      scan_en = 0;
      vin_valid = valid[k];
      #18;
      -> before_capture;
      #1;
      {core_clk, vin_clk, ring_clk} = 3'b111;
      #1;
      -> after_capture;
      #19;
      {core_clk, vin_clk, ring_clk} = 3'b000;
      #1;
      scan_en = 1;
      vin_valid = 0;
    end
    $display("SCAN CAPTURE DONE");
    $finish;
  end

endmodule
