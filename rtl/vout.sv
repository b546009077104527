// Output timing generator and BT.656 formatter reading the elastic buffer.
module vout (
  input  logic        clk,                // core_clk
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        clk27,
  input  logic        read_clk,           // clk behind the elastic root gate
  input  logic        tick27,
  input  logic        cfg_standard,       // 0 = 525, 1 = 625
  input  logic        cfg_run,
  input  logic [3:0]  cfg_fs_lead,
  input  logic [9:0]  cfg_out_width,
  input  logic [9:0]  cfg_out_left,
  input  logic [8:0]  cfg_out_lines,
  input  logic [8:0]  cfg_out_top,
  input  logic        input_lost,
  input  logic        coef_invalid,
  input  logic        bist_stop_req,
  output logic        bist_stop_ack,
  input  logic        ref_locked,
  input  logic        ref_field_start,
  input  logic [9:0]  ref_line_at_start,
  output logic        line_start,         // expected reference edge, to refpath
  output logic        fs_field_req,
  output logic        rd_req_next,
  output logic        rd_req,
  output logic [8:0]  rd_line,
  output logic [7:0]  rd_word,
  output logic        rd_field,
  input  logic        rd_valid,
  input  logic [59:0] rd_data,
  input  logic        rd_hit,
  output logic        sts_out_field,
  output logic        sts_picture_running,
  output logic [9:0]  vout_data           // clk27
);

  logic [2:0]  load_next;
  logic        advance_clk;
  logic        format_clk;
  logic        word_clk;
  logic        format_load;
  logic [10:0] h_count;
  logic        line_begin;
  logic        field_bit;
  logic        vblank;
  logic        picture_line;
  logic [8:0]  picture_index;
  logic        pixel_on;
  logic [9:0]  pixel_value;

  // WORD PHASE GATES
  // Most of the raster and formatter registers load once a word, each in its own cycle of the five,
  // so they run on gates that pass only those edges.
  root_gate u_advance_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .en_next (load_next[0]),
    .gclk    (advance_clk)
  );

  root_gate u_format_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .en_next (load_next[1]),
    .gclk    (format_clk)
  );

  root_gate u_word_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .en_next (load_next[2]),
    .gclk    (word_clk)
  );

  vout_timing u_timing (
    .clk               (clk),
    .advance_clk       (advance_clk),
    .test_en           (test_en),
    .rst_n             (rst_n),
    .tick27            (tick27),
    .cfg_standard      (cfg_standard),
    .cfg_run           (cfg_run),
    .cfg_fs_lead       (cfg_fs_lead),
    .cfg_out_top       (cfg_out_top),
    .cfg_out_lines     (cfg_out_lines),
    .input_lost        (input_lost),
    .coef_invalid      (coef_invalid),
    .bist_stop_req     (bist_stop_req),
    .ref_locked        (ref_locked),
    .ref_field_start   (ref_field_start),
    .ref_line_at_start (ref_line_at_start),
    .load_next         (load_next),
    .format_load       (format_load),
    .h_count           (h_count),
    .line_begin        (line_begin),
    .field_bit         (field_bit),
    .vblank            (vblank),
    .picture_line      (picture_line),
    .picture_index     (picture_index),
    .fs_field_req      (fs_field_req),
    .line_start        (line_start),
    .bist_stop_ack     (bist_stop_ack),
    .picture_running   (sts_picture_running)
  );

  vout_fetch u_fetch (
    .clk           (clk),
    .format_clk    (format_clk),
    .read_clk      (read_clk),
    .test_en       (test_en),
    .rst_n         (rst_n),
    .format_load   (format_load),
    .h_count       (h_count),
    .line_begin    (line_begin),
    .field_bit     (field_bit),
    .picture_line  (picture_line),
    .picture_index (picture_index),
    .cfg_out_left  (cfg_out_left),
    .cfg_out_width (cfg_out_width),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_hit        (rd_hit),
    .rd_req_next   (rd_req_next),
    .rd_req        (rd_req),
    .rd_line       (rd_line),
    .rd_word       (rd_word),
    .rd_field      (rd_field),
    .pixel_on      (pixel_on),
    .pixel_value   (pixel_value)
  );

  vout_format u_format (
    .format_clk   (format_clk),
    .word_clk     (word_clk),
    .rst_n        (rst_n),
    .clk27        (clk27),
    .cfg_standard (cfg_standard),
    .h_count      (h_count),
    .field_bit    (field_bit),
    .vblank       (vblank),
    .pixel_on     (pixel_on),
    .pixel_value  (pixel_value),
    .vout_data    (vout_data)
  );

  assign sts_out_field = field_bit;

endmodule
