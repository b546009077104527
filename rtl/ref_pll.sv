// Proportional-integral phase loop and lock detector, updated once per reference line.
module ref_pll (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        wake,               // an input may be set at the end of this cycle
  input  logic        cfg_standard,       // 0 = 525, 1 = 625
  input  logic        cfg_pll_enable,
  input  logic [7:0]  cfg_kp,
  input  logic [7:0]  cfg_ki,
  input  logic [15:0] cfg_dac_center,
  input  logic [15:0] cfg_lock_window,
  input  logic        edge_valid,
  input  logic [16:0] edge_time,
  input  logic        pulse_seen,
  input  logic        line_wrap,
  output logic [15:0] phase_error,
  output logic [15:0] dac_word,
  output logic        locked
);

  localparam logic [16:0] HALF_LINE_525 = 17'd54912;   // 858 samples in 1/64
  localparam logic [16:0] HALF_LINE_625 = 17'd55296;   // 864 samples in 1/64
  localparam logic [17:0] LINE_525 = 18'd109824;
  localparam logic [17:0] LINE_625 = 18'd110592;
  localparam logic signed [26:0] INTEGRAL_MAX = 27'sh3FF_FFFF;
  localparam logic signed [26:0] INTEGRAL_MIN = -27'sh400_0000;
  localparam logic [4:0] LOCK_LINES = 5'd16;
  localparam logic [2:0] UNLOCK_LINES = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    SATURATE,
    MULTIPLY,
    INTEGRATE,
    SUM,
    OUTPUT
  } step_t;

  step_t              step;
  logic [2:0]         bit_index;
  logic [16:0]        half_line;
  logic [17:0]        line_length;
  logic signed [17:0] error_wide;
  logic signed [15:0] error;
  logic signed [23:0] product_p;
  logic signed [23:0] product_i;
  logic signed [23:0] addend_p;
  logic signed [23:0] addend_i;
  logic signed [26:0] integral;
  logic signed [27:0] integral_sum;
  logic signed [17:0] term_p;
  logic signed [19:0] dac_sum;
  logic signed [16:0] window;
  logic               in_window;
  logic               measured;
  logic               missing;
  logic [1:0]         lines_without_pulse;
  logic [4:0]         inside_count;
  logic [2:0]         outside_count;

  assign half_line = cfg_standard ? HALF_LINE_625 : HALF_LINE_525;
  assign line_length = cfg_standard ? LINE_625 : LINE_525;

  // LOOP GATE
  // The loop runs for its sequence, for the cycles in which the slicer may hand it an edge, a pulse
  // or a line wrap, and to clear itself when disabled. A clear ordered by a register write
  // therefore lands one cycle after the write.
  logic loop_clk;
  logic loop_clear;

  assign loop_clear = !cfg_pll_enable && ((integral != 27'sd0) || (dac_word != cfg_dac_center)
                                          || (inside_count != 5'd0) || (outside_count != 3'd0) || locked);

  root_gate u_loop_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .en_next (wake || (step != IDLE) || edge_valid || loop_clear),
    .gclk    (loop_clk)
  );

  // LOOP SEQUENCE
  // One update takes 13 cycles: wrap, saturate, 8 shift-add steps for both gains, integrate,
  // sum and limit.
  assign addend_p = cfg_kp[bit_index] ? 24'(error) : 24'sd0;
  assign addend_i = cfg_ki[bit_index] ? 24'(error) : 24'sd0;
  assign integral_sum = 28'(integral) + 28'(product_i);

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= IDLE;
      bit_index <= 3'd7;
      error_wide <= 18'sd0;
      error <= 16'sd0;
      product_p <= 24'sd0;
      product_i <= 24'sd0;
      term_p <= 18'sd0;
      dac_sum <= 20'sd0;
    end else begin
      case (step)
        IDLE: begin
          if (edge_valid) begin
            if (edge_time >= half_line) begin
              error_wide <= $signed({1'b0, edge_time}) - $signed(line_length);
            end else begin
              error_wide <= $signed({1'b0, edge_time});
            end
            step <= SATURATE;
          end
        end
        SATURATE: begin
          if (error_wide > 18'sd32767) begin
            error <= 16'sd32767;
          end else if (error_wide < -18'sd32768) begin
            error <= -16'sd32768;
          end else begin
            error <= error_wide[15:0];
          end
          product_p <= 24'sd0;
          product_i <= 24'sd0;
          bit_index <= 3'd7;
          step <= MULTIPLY;
        end
        MULTIPLY: begin
          product_p <= (product_p <<< 1) + addend_p;
          product_i <= (product_i <<< 1) + addend_i;
          bit_index <= bit_index - 3'd1;
          if (bit_index == 3'd0) begin
            step <= INTEGRATE;
          end
        end
        INTEGRATE: begin
          term_p <= product_p[23:6];
          step <= SUM;
        end
        SUM: begin
          dac_sum <= $signed({4'd0, cfg_dac_center}) + 20'(term_p) + 20'($signed(integral[26:10]));
          step <= OUTPUT;
        end
        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  // INTEGRATOR AND DAC WORD
  // The integrator is held within the range that the DAC word can use, so it recovers at once
  // when the error changes sign. With the loop disabled the word rests at the centre, and each
  // register is written only when it differs, so that its clock gate stays shut.
  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      integral <= 27'sd0;
    end else if (!cfg_pll_enable) begin
      if (integral != 27'sd0) begin
        integral <= 27'sd0;
      end
    end else if (step == INTEGRATE) begin
      if (integral_sum > 28'(INTEGRAL_MAX)) begin
        integral <= INTEGRAL_MAX;
      end else if (integral_sum < 28'(INTEGRAL_MIN)) begin
        integral <= INTEGRAL_MIN;
      end else begin
        integral <= integral_sum[26:0];
      end
    end
  end

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_word <= 16'h8000;
    end else if (!cfg_pll_enable) begin
      if (dac_word != cfg_dac_center) begin
        dac_word <= cfg_dac_center;
      end
    end else if (step == OUTPUT) begin
      if (dac_sum < 20'sd0) begin
        dac_word <= 16'h0000;
      end else if (dac_sum > 20'sd65535) begin
        dac_word <= 16'hFFFF;
      end else begin
        dac_word <= dac_sum[15:0];
      end
    end
  end

  assign phase_error = error;

  // LOCK DETECTION
  // A line without any sync pulse for two lines counts as outside the window, while the
  // equalizing and broad pulses of the vertical interval keep the count going.
  assign window = $signed({1'b0, cfg_lock_window});
  assign in_window = (17'(error) <= window) && (17'(error) >= -window);
  assign measured = (step == MULTIPLY) && (bit_index == 3'd7);
  assign missing = line_wrap && (lines_without_pulse >= 2'd2);

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_without_pulse <= 2'd0;
    end else if (pulse_seen) begin
      lines_without_pulse <= 2'd0;
    end else if (line_wrap && (lines_without_pulse != 2'd3)) begin
      lines_without_pulse <= lines_without_pulse + 2'd1;
    end
  end

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      inside_count <= 5'd0;
      outside_count <= 3'd0;
      locked <= 1'b0;
    end else if (!cfg_pll_enable) begin
      if ((inside_count != 5'd0) || (outside_count != 3'd0) || locked) begin
        inside_count <= 5'd0;
        outside_count <= 3'd0;
        locked <= 1'b0;
      end
    end else if (measured && in_window) begin
      outside_count <= 3'd0;
      if (inside_count != LOCK_LINES) begin
        inside_count <= inside_count + 5'd1;
      end
      if (inside_count == LOCK_LINES - 5'd1) begin
        locked <= 1'b1;
      end
    end else if ((measured && !in_window) || missing) begin
      inside_count <= 5'd0;
      if (outside_count != UNLOCK_LINES) begin
        outside_count <= outside_count + 3'd1;
      end
      if (outside_count == UNLOCK_LINES - 3'd1) begin
        locked <= 1'b0;
      end
    end
  end

endmodule
