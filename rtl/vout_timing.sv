// Output raster generator for 525 and 625 lines with its genlock alignment.
module vout_timing (
  input  logic        clk,
  input  logic        advance_clk,        // clk edges that end an advance cycle
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        tick27,
  input  logic        cfg_standard,       // 0 = 525, 1 = 625
  input  logic        cfg_run,
  input  logic [3:0]  cfg_fs_lead,
  input  logic [8:0]  cfg_out_top,
  input  logic [8:0]  cfg_out_lines,
  input  logic        input_lost,
  input  logic        coef_invalid,
  input  logic        bist_stop_req,
  input  logic        ref_locked,
  input  logic        ref_field_start,
  input  logic [9:0]  ref_line_at_start,
  output logic [2:0]  load_next,          // advance, format_load and word_load of the next cycle
  output logic        format_load,        // formatter decode stage loads this cycle
  output logic [10:0] h_count,
  output logic        line_begin,         // first cycle of a line at its EAV
  output logic        field_bit,
  output logic        vblank,
  output logic        picture_line,       // this line shows picture line picture_index
  output logic [8:0]  picture_index,
  output logic        fs_field_req,
  output logic        line_start,
  output logic        bist_stop_ack,
  output logic        picture_running
);

  // RASTER CONSTANTS
  localparam logic [10:0] LAST_ACTIVE = 11'd1439;
  localparam logic [10:0] LAST_WORD_525 = 11'd1715;
  localparam logic [10:0] LAST_WORD_625 = 11'd1727;
  localparam logic [10:0] HSYNC_WORD_525 = 11'd1472; // 0H, 16 samples after the active line
  localparam logic [10:0] HSYNC_WORD_625 = 11'd1464; // 0H, 12 samples after the active line
  localparam logic [9:0]  LINES_525 = 10'd525;
  localparam logic [9:0]  LINES_625 = 10'd625;

  logic [2:0]  tick_delay;
  logic        advance;
  logic        line_step;
  logic [10:0] last_word;
  logic [10:0] hsync_word;
  logic [9:0]  line_count;
  logic [9:0]  line_total;
  logic        aligned;
  logic        align;

  logic [9:0]  next_line;
  logic        next_field;
  logic        next_vblank;
  logic        next_window;
  logic        next_window_first;
  logic        next_fs_req;
  logic [9:0]  next_window_index;
  logic        next_picture;
  logic [8:0]  next_picture_index;
  logic        picture_on;
  logic        picture_on_next;
  logic        line_start_next;
  logic        stop_ack_next;
  logic        strobe_clk;

  logic        decode_field;
  logic        decode_vblank;
  logic        decode_window0;
  logic        decode_window1;
  logic [9:0]  decode_first0;
  logic [9:0]  decode_first1;
  logic [9:0]  decode_last0;
  logic [9:0]  decode_last1;
  logic [9:0]  decode_lead_line;
  logic [9:0]  picture_offset;

  // WORD PHASE
  // The count moves two cycles after tick27, so that two formatter stages fit before the
  // clk27 edge that ends the next tick27 cycle. No formatter register changes on a clk27 edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_delay <= 3'd0;
    end else begin
      tick_delay <= {tick_delay[1:0], tick27};
    end
  end

  assign load_next = tick_delay[2:0];
  assign advance = tick_delay[1];
  assign format_load = tick_delay[2];

  // WORD COUNT
  assign last_word = cfg_standard ? LAST_WORD_625 : LAST_WORD_525;
  assign hsync_word = cfg_standard ? HSYNC_WORD_625 : HSYNC_WORD_525;
  assign line_total = cfg_standard ? LINES_625 : LINES_525;
  assign line_step = advance && (h_count == LAST_ACTIVE);

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      h_count <= 11'd0;
    end else begin
      if (h_count >= last_word) begin
        h_count <= 11'd0;
      end else begin
        h_count <= h_count + 11'd1;
      end
    end
  end

  // LINE COUNT AND GENLOCK
  // The reference field start arrives one sample after 0H, far from the line step, and an
  // alignment that meets a line step waits for the next field start.
  assign align = ref_field_start && ref_locked && !aligned && !line_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_count <= 10'd1;
      aligned <= 1'b0;
    end else begin
      if (line_step) begin
        line_count <= next_line;
      end else if (align) begin
        line_count <= ref_line_at_start;
      end
      if (!ref_locked) begin
        aligned <= 1'b0;
      end else if (align) begin
        aligned <= 1'b1;
      end
    end
  end

  // NEXT LINE DECODE
  // Three register stages, each loaded once a word, follow a change of line_count. Their
  // results are taken at the next line step, a whole line later.
  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_line <= 10'd2;
    end else begin
      if (line_count >= line_total) begin
        next_line <= 10'd1;
      end else begin
        next_line <= line_count + 10'd1;
      end
    end
  end

  always_comb begin
    if (cfg_standard) begin
      decode_field = (next_line >= 10'd313);
      decode_vblank = (next_line <= 10'd22) || ((next_line >= 10'd311) && (next_line <= 10'd335)) || (next_line >= 10'd624);
      decode_first0 = 10'd23;
      decode_last0 = 10'd310;
      decode_first1 = 10'd336;
      decode_last1 = 10'd623;
    end else begin
      decode_field = (next_line <= 10'd3) || (next_line >= 10'd266);
      decode_vblank = (next_line <= 10'd19) || ((next_line >= 10'd264) && (next_line <= 10'd282));
      decode_first0 = 10'd21;
      decode_last0 = 10'd263;
      decode_first1 = 10'd283;
      decode_last1 = 10'd525;
    end
  end

  assign decode_window0 = (next_line >= decode_first0) && (next_line <= decode_last0);
  assign decode_window1 = (next_line >= decode_first1) && (next_line <= decode_last1);
  // The field request leads the first picture line, not the first window line, so a black band
  // at the top of the window never eats into the frame store's lead.
  assign decode_lead_line = next_line + {6'd0, cfg_fs_lead} - {1'b0, cfg_out_top};

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_field <= 1'b0;
      next_vblank <= 1'b1;
      next_window <= 1'b0;
      next_window_first <= 1'b0;
      next_fs_req <= 1'b0;
      next_window_index <= 10'd0;
    end else begin
      next_field <= decode_field;
      next_vblank <= decode_vblank;
      next_window <= decode_window0 || decode_window1;
      next_window_first <= (next_line == decode_first0) || (next_line == decode_first1);
      next_fs_req <= (decode_lead_line == decode_first0) || (decode_lead_line == decode_first1);
      if (decode_window1) begin
        next_window_index <= next_line - decode_first1;
      end else begin
        next_window_index <= next_line - decode_first0;
      end
    end
  end

  assign picture_offset = next_window_index - {1'b0, cfg_out_top};

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_picture <= 1'b0;
      next_picture_index <= 9'd0;
    end else begin
      next_picture <= next_window && (next_window_index >= {1'b0, cfg_out_top}) && (picture_offset < {1'b0, cfg_out_lines});
      next_picture_index <= picture_offset[8:0];
    end
  end

  // PICTURE ENABLE
  // Loss of input or coefficients blanks from the next line. Run and BIST stop take effect at
  // the first window line of a field, and the picture only ever returns there.
  always_comb begin
    if (input_lost || coef_invalid) begin
      picture_on_next = 1'b0;
    end else if (next_window_first) begin
      picture_on_next = cfg_run && !bist_stop_req;
    end else begin
      picture_on_next = picture_on;
    end
  end

  // CURRENT LINE
  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      picture_on <= 1'b0;
      field_bit <= 1'b0;
      vblank <= 1'b1;
      picture_line <= 1'b0;
      picture_index <= 9'd0;
    end else if (line_step) begin
      picture_on <= picture_on_next;
      field_bit <= next_field;
      vblank <= next_vblank;
      picture_line <= next_picture && picture_on_next;
      picture_index <= next_picture_index;
    end
  end

  // STROBES
  // line_start is high in the cycle before the tick27 cycle whose clk27 edge launches the 0H word.
  // The strobes are clocked only when one of them changes.
  assign line_start_next = format_load && (h_count == hsync_word);
  assign stop_ack_next = bist_stop_req && !picture_on;

  cg_cell u_cg_strobes (
    .clk     (clk),
    .en      ((line_step ^ line_begin) | ((line_step && next_fs_req) ^ fs_field_req) | (line_start_next ^ line_start)
              | (stop_ack_next ^ bist_stop_ack)),
    .test_en (test_en),
    .gclk    (strobe_clk)
  );

  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_begin <= 1'b0;
      fs_field_req <= 1'b0;
      line_start <= 1'b0;
      bist_stop_ack <= 1'b0;
    end else begin
      line_begin <= line_step;
      fs_field_req <= line_step && next_fs_req;
      line_start <= line_start_next;
      bist_stop_ack <= stop_ack_next;
    end
  end

  assign picture_running = picture_on;

endmodule
