// Sync slicer that times reference line edges to 1/64 sample and finds the field start.
module ref_slicer (
  input  logic        clk,                // core_clk
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        clk27,
  input  logic        tick27,
  input  logic [9:0]  adc_data,           // clk27
  input  logic        cfg_standard,       // 0 = 525, 1 = 625
  input  logic [9:0]  cfg_ref_level,
  input  logic        line_start,
  output logic        pll_wake,           // a loop input may be set at the end of this cycle
  output logic        line_wrap,          // sample index has returned to 0
  output logic        pulse_seen,         // any sync pulse, equalizing and broad included
  output logic        edge_valid,
  output logic [16:0] edge_time,          // sample index and 1/64 fraction of the last line edge
  output logic        field_start,
  output logic        field_parity,
  output logic [9:0]  line_at_start
);

  // PULSE WIDTHS IN SAMPLES
  // Equalizing pulses are 2.3 us (63 samples), line sync 4.7 us (127) and broad pulses 27.1 us
  // (732). The limits sit half way between them on a log scale.
  localparam logic [9:0] WIDTH_GLITCH = 10'd24;
  localparam logic [9:0] WIDTH_EQUALIZING = 10'd96;
  localparam logic [9:0] WIDTH_SYNC = 10'd400;
  localparam logic [9:0] HYSTERESIS = 10'd8;
  localparam logic [9:0] LEVEL_MAX = 10'd1015;

  logic [9:0]  adc_sample;
  logic        sample_load;
  logic        slice_step;
  logic [9:0]  sample;
  logic [9:0]  sample_prev;
  logic [10:0] index;
  logic [10:0] index_prev;
  logic [10:0] index_last;
  logic [10:0] index_quarter;
  logic [10:0] index_three_quarters;
  logic        restart_pending;
  logic        in_pulse;
  logic        below;
  logic        above;
  logic [9:0]  rise_level;
  logic [9:0]  width;
  logic        falling;
  logic        rising;
  logic        sample_clk;
  logic        event_clk;
  logic        wrap_next;
  logic        slice_clk;

  logic        divide_busy;
  logic [2:0]  divide_count;
  logic [9:0]  remainder;
  logic [9:0]  divisor;
  logic [5:0]  quotient;
  logic [10:0] remainder_shifted;
  logic [9:0]  remainder_reduced;
  logic [10:0] edge_index;

  logic        in_vertical;
  logic [1:0]  wraps_since_fall;
  logic        whole_line;
  logic        late_edge;
  logic [9:0]  first_broad_line;
  logic        field_pending;
  logic [9:0]  pending_line;

  // ADC BOUNDARY
  always_ff @(posedge clk27 or negedge rst_n) begin
    if (!rst_n) begin
      adc_sample <= 10'd0;
    end else begin
      adc_sample <= adc_data;
    end
  end

  // SAMPLE TRANSFER
  // adc_sample changes on the clk27 edge that ends the tick27 cycle and is read one core cycle
  // later, never on that edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_load <= 1'b0;
      slice_step <= 1'b0;
    end else begin
      sample_load <= tick27;
      slice_step <= sample_load;
    end
  end

  // SAMPLE AND SLICE GATES
  // The sample stage loads once a sample and the slicer a cycle later, so each runs on a gate that
  // passes only its edge.
  root_gate u_sample_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .en_next (tick27),
    .gclk    (sample_clk)
  );

  root_gate u_slice_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .en_next (sample_load),
    .gclk    (slice_clk)
  );

  assign pll_wake = wrap_next | rising;

  // Apart from the sample and slice stages, the slicer changes only around an edge, a line wrap or
  // a line start, a few cycles a line, so the rest is clocked only then.
  cg_cell u_cg_events (
    .clk     (clk),
    .en      (line_start | (sample_load & restart_pending) | wrap_next | line_wrap | falling | rising | divide_busy
              | edge_valid | pulse_seen | field_start),
    .test_en (test_en),
    .gclk    (event_clk)
  );

  // SAMPLE INDEX
  // line_start restarts the index so that the sample taken on the clk27 edge launching the 0H
  // word gets index 0. That sample is the second one read after line_start.
  assign index_last = cfg_standard ? 11'd1727 : 11'd1715;
  assign index_quarter = cfg_standard ? 11'd432 : 11'd429;
  assign index_three_quarters = cfg_standard ? 11'd1296 : 11'd1287;

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= 1'b0;
    end else if (line_start) begin
      restart_pending <= 1'b1;
    end else if (sample_load) begin
      restart_pending <= 1'b0;
    end
  end

  assign wrap_next = sample_load && !(restart_pending && !line_start) && (index >= index_last);

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= 10'd0;
      sample_prev <= 10'd0;
      index <= 11'd0;
      index_prev <= 11'd0;
    end else begin
      sample <= adc_sample;
      sample_prev <= sample;
      index_prev <= index;
      if (restart_pending && !line_start) begin
        index <= index_last;
      end else if (index >= index_last) begin
        index <= 11'd0;
      end else begin
        index <= index + 11'd1;
      end
    end
  end

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_wrap <= 1'b0;
    end else begin
      line_wrap <= wrap_next;
    end
  end

  // SLICING
  // The pulse ends only above the level plus a small hysteresis, so noise on a slow rising
  // edge cannot split one pulse into two.
  assign rise_level = (cfg_ref_level > LEVEL_MAX) ? 10'd1023 : cfg_ref_level + HYSTERESIS;
  assign below = (sample < cfg_ref_level);
  assign above = (sample > rise_level);
  assign falling = slice_step && !in_pulse && below;
  assign rising = slice_step && in_pulse && above;

  // The state starts inside a pulse so that the first edge after reset is a real falling one.
  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_pulse <= 1'b1;
      width <= 10'd0;
    end else if (falling) begin
      in_pulse <= 1'b1;
      width <= 10'd1;
    end else if (rising) begin
      in_pulse <= 1'b0;
    end else if (slice_step && in_pulse && below && (width != 10'd1023)) begin
      width <= width + 10'd1;
    end
  end

  // EDGE FRACTION
  // The crossing lies (sample_prev - level) / (sample_prev - sample) of a sample after
  // sample_prev. Six restoring steps give that fraction in 1/64.
  assign remainder_shifted = {remainder, 1'b0};
  assign remainder_reduced = remainder_shifted[9:0] - divisor;

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_busy <= 1'b0;
      divide_count <= 3'd0;
      remainder <= 10'd0;
      divisor <= 10'd1;
      quotient <= 6'd0;
      edge_index <= 11'd0;
    end else if (falling) begin
      divide_busy <= 1'b1;
      divide_count <= 3'd0;
      remainder <= sample_prev - cfg_ref_level;
      divisor <= sample_prev - sample;
      edge_index <= index_prev;
    end else if (divide_busy) begin
      if (remainder_shifted >= {1'b0, divisor}) begin
        remainder <= remainder_reduced;
        quotient <= {quotient[4:0], 1'b1};
      end else begin
        remainder <= remainder_shifted[9:0];
        quotient <= {quotient[4:0], 1'b0};
      end
      divide_count <= divide_count + 3'd1;
      if (divide_count == 3'd5) begin
        divide_busy <= 1'b0;
      end
    end
  end

  // PULSE CLASSES
  // The fraction is ready long before the rising edge, at least 24 samples after the fall.
  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
      edge_time <= 17'd0;
      pulse_seen <= 1'b0;
    end else begin
      edge_valid <= 1'b0;
      pulse_seen <= 1'b0;
      if (rising && (width >= WIDTH_GLITCH)) begin
        pulse_seen <= 1'b1;
        if ((width >= WIDTH_EQUALIZING) && (width < WIDTH_SYNC)) begin
          edge_valid <= 1'b1;
          edge_time <= {edge_index, quotient};
        end
      end
    end
  end

  // FIELD START
  // The first broad pulse of a field starts at 0H in field 0 and half a line later in field 1.
  // The field start is reported at the next sample index wrap with the number of the line that
  // begins there, counted from the line in which the broad pulse starts. A wrap in the same
  // cycle as a fall or a rise belongs to the sample that made that edge, so it is counted.
  assign whole_line = (edge_index < index_quarter) || (edge_index >= index_three_quarters);
  assign late_edge = (edge_index >= index_three_quarters);

  always_comb begin
    case ({cfg_standard, whole_line})
      2'b00: first_broad_line = 10'd266;
      2'b01: first_broad_line = 10'd4;
      2'b10: first_broad_line = 10'd313;
      default: first_broad_line = 10'd1;
    endcase
  end

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      wraps_since_fall <= 2'd0;
    end else if (falling) begin
      wraps_since_fall <= {1'b0, line_wrap};
    end else if (line_wrap && (wraps_since_fall != 2'd3)) begin
      wraps_since_fall <= wraps_since_fall + 2'd1;
    end
  end

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_vertical <= 1'b0;
      field_pending <= 1'b0;
      pending_line <= 10'd0;
      field_parity <= 1'b0;
      field_start <= 1'b0;
      line_at_start <= 10'd0;
    end else begin
      field_start <= 1'b0;
      if (rising && (width >= WIDTH_EQUALIZING) && (width < WIDTH_SYNC)) begin
        in_vertical <= 1'b0;
      end else if (rising && (width >= WIDTH_SYNC)) begin
        in_vertical <= 1'b1;
        if (!in_vertical) begin
          field_pending <= 1'b1;
          field_parity <= !whole_line;
          pending_line <= first_broad_line - {9'd0, late_edge} + {8'd0, wraps_since_fall} + {9'd0, line_wrap};
        end
      end
      if (line_wrap && field_pending) begin
        field_pending <= 1'b0;
        field_start <= 1'b1;
        line_at_start <= pending_line + 10'd1;
      end
    end
  end

endmodule
