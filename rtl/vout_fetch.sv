// Elastic buffer reader that keeps one SRAM word ahead of the output pixel.
module vout_fetch (
  input  logic        clk,
  input  logic        format_clk,         // clk edges that end a format_load cycle
  input  logic        read_clk,           // clk behind the elastic root gate, which passes each rd_valid edge
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        format_load,
  input  logic [10:0] h_count,
  input  logic        line_begin,
  input  logic        field_bit,
  input  logic        picture_line,
  input  logic [8:0]  picture_index,
  input  logic [9:0]  cfg_out_left,
  input  logic [9:0]  cfg_out_width,
  input  logic        rd_valid,
  input  logic [59:0] rd_data,
  input  logic        rd_hit,
  output logic        rd_req_next,         // rd_req of the next cycle, for the elastic root gate
  output logic        rd_req,
  output logic [8:0]  rd_line,
  output logic [7:0]  rd_word,
  output logic        rd_field,
  output logic        pixel_on,
  output logic [9:0]  pixel_value
);

  localparam logic [10:0] EAV_START = 11'd1440;
  localparam logic [59:0] BLACK_WORD = {3{10'h040, 10'h200}};

  logic        probe_wait;
  logic        probe_retried;
  logic [8:0]  shown_line;                       // last picture line found in this field
  logic        shown_valid;
  logic        line_ready;
  logic [9:0]  start_pair;
  logic [11:0] start_word;
  logic        picture_start;
  logic        word_change;
  logic [1:0]  sub_pixel;
  logic        luma_slot;
  logic [9:0]  pixels_left;
  logic [9:0]  pixels_unread;
  logic        fetch_more;
  logic [7:0]  next_word;
  logic [59:0] word_ahead;
  logic [59:0] word_current;
  logic [19:0] pixel_word;
  logic        probe_clk;

  // LINE PROBE
  // The first read of a line fetches its word 0 and learns whether the line is there. A missed
  // line is replaced by the last picture line shown in the field, so a run of missed lines repeats
  // one line, and a field whose first lines are missed shows them black. The probe and the read
  // request are clocked only at a line start, a probe's answer or a change of the request.
  cg_cell u_cg_probe (
    .clk     (clk),
    .en      (line_begin | (probe_wait & rd_valid) | (rd_req_next ^ rd_req)),
    .test_en (test_en),
    .gclk    (probe_clk)
  );

  always_ff @(posedge probe_clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_wait <= 1'b0;
      probe_retried <= 1'b0;
      line_ready <= 1'b0;
      shown_line <= 9'd0;
      shown_valid <= 1'b0;
    end else if (line_begin) begin
      probe_wait <= picture_line;
      probe_retried <= 1'b0;
      line_ready <= 1'b0;
      if (picture_index == 9'd0) begin
        shown_valid <= 1'b0;
      end
    end else if (probe_wait && rd_valid) begin
      if (rd_hit) begin
        probe_wait <= 1'b0;
        line_ready <= 1'b1;
        shown_line <= rd_line;
        shown_valid <= 1'b1;
      end else if (!probe_retried && shown_valid) begin
        probe_retried <= 1'b1;
      end else begin
        probe_wait <= 1'b0;
      end
    end
  end

  // WORD POINTER
  // An odd OUT_LEFT is rounded up to even so that Cb stays on even output pixels.
  assign start_pair = {1'b0, cfg_out_left[9:1]} + {9'd0, cfg_out_left[0]};
  assign start_word = {start_pair, 2'b00};
  assign picture_start = ({1'b0, h_count} == start_word) && (h_count < EAV_START) && line_ready && (cfg_out_width != 10'd0);
  assign word_change = pixel_on && luma_slot && (sub_pixel == 2'd2) && (pixels_left != 10'd1);
  assign fetch_more = (pixels_unread != 10'd0);

  always_ff @(posedge format_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_on <= 1'b0;
      sub_pixel <= 2'd0;
      luma_slot <= 1'b0;
      pixels_left <= 10'd0;
    end else begin
      if (h_count == EAV_START) begin
        pixel_on <= 1'b0;
      end else if (picture_start) begin
        pixel_on <= 1'b1;
        sub_pixel <= 2'd0;
        luma_slot <= 1'b0;
        pixels_left <= cfg_out_width;
      end else if (pixel_on) begin
        luma_slot <= !luma_slot;
        if (luma_slot) begin
          pixels_left <= pixels_left - 10'd1;
          if (pixels_left == 10'd1) begin
            pixel_on <= 1'b0;
          end
          if (sub_pixel == 2'd2) begin
            sub_pixel <= 2'd0;
          end else begin
            sub_pixel <= sub_pixel + 2'd1;
          end
        end
      end
    end
  end

  // READ REQUESTS
  // Entering word k of the line requests word k + 1, thirty cycles before it is shown.
  always_comb begin
    if (line_begin) begin
      rd_req_next = picture_line;
    end else if (probe_wait && rd_valid && !rd_hit && !probe_retried && shown_valid) begin
      rd_req_next = 1'b1;
    end else if (format_load && picture_start) begin
      rd_req_next = (cfg_out_width > 10'd3);
    end else if (format_load && word_change && (h_count != EAV_START)) begin
      rd_req_next = fetch_more;
    end else begin
      rd_req_next = 1'b0;
    end
  end

  always_ff @(posedge probe_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req <= 1'b0;
    end else begin
      rd_req <= rd_req_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_line <= 9'd0;
      rd_word <= 8'd0;
      rd_field <= 1'b0;
      next_word <= 8'd0;
      pixels_unread <= 10'd0;
    end else if (line_begin) begin
      rd_line <= picture_index;
      rd_word <= 8'd0;
      rd_field <= field_bit;
    end else if (probe_wait && rd_valid && !rd_hit && !probe_retried && shown_valid) begin
      rd_line <= shown_line;
    end else if (format_load && picture_start) begin
      rd_word <= 8'd1;
      next_word <= 8'd2;
      if (cfg_out_width > 10'd6) begin
        pixels_unread <= cfg_out_width - 10'd6;
      end else begin
        pixels_unread <= 10'd0;
      end
    end else if (format_load && word_change && (h_count != EAV_START)) begin
      rd_word <= next_word;
      next_word <= next_word + 8'd1;
      if (pixels_unread > 10'd3) begin
        pixels_unread <= pixels_unread - 10'd3;
      end else begin
        pixels_unread <= 10'd0;
      end
    end
  end

  // WORD BUFFERS
  // A word that misses after the line has started, because an input reset abandoned the line or
  // the writer fell behind, is shown black rather than whatever the SRAM register last held.
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_ahead <= '0;
    end else if (rd_valid) begin
      word_ahead <= rd_hit ? rd_data : BLACK_WORD;
    end
  end

  always_ff @(posedge format_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_current <= '0;
    end else if (format_load && (h_count != EAV_START) && (picture_start || word_change)) begin
      word_current <= word_ahead;
    end
  end

  // PIXEL SELECT
  always_comb begin
    case (sub_pixel)
      2'd1: pixel_word = word_current[39:20];
      2'd2: pixel_word = word_current[59:40];
      default: pixel_word = word_current[19:0];
    endcase
  end

  assign pixel_value = luma_slot ? pixel_word[19:10] : pixel_word[9:0];

endmodule
