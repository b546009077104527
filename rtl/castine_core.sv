// Scaler core with every unit, SRAM, clock divider and root clock gate of Castine-VSC.
module castine_core
  import castine_pkg::*;
#(
  parameter int H_TAPS = 6
) (
  input  logic        vin_clk,
  input  logic        vin_valid,
  input  logic [19:0] vin_data,
  input  logic [9:0]  adc_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        vin_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_frame,
  input  logic        ring_din,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        vout_clk,
  output logic [9:0]  vout_data,
  output logic        dac_sclk,
  output logic        dac_mosi,
  output logic        dac_cs_n,
  output logic        adc_clk,
  output logic        fs_drop,
  output logic        fs_repeat,
  output logic        ring_dout
);

  // The scaler clock runs on for this many cycles after the last input pixel, longer than the
  // 22 cycles from the horizontal scaler's input to its output. The vertical scaler keeps the
  // gate open itself while it holds a row, a flush or an output.
  localparam int SCALER_HOLD = 32;

  // The end-of-field marker reaches the vertical scaler this many cycles after it leaves the input
  // port. That is after the last row's first output pixel, as long as that pixel fires no later
  // than the row's last input pixel, and before the first output pixel of the next row.
  localparam int EOF_DELAY = 12;

  // A field that no timing code closes ends after this many cycles without a pixel, longer than
  // the gap between two SD rows (7,260 cycles).
  localparam int FLUSH_GAP = 12000;

  // BIST waits for this many quiet cycles of the scaler pipeline before it takes the SRAMs.
  localparam int BIST_QUIET = 16383;

  // RESETS AND CLOCKS
  logic        core_rst_sync_n;
  logic        clk27;
  logic        spi_clk;
  logic        tick27;
  logic        tick_spi;

  // ROOT GATES
  logic        scaler_clk;
  logic        regs_clk;
  logic        regs_clk_en_next;
  logic        bist_clk;
  logic        bist_clk_en_next;
  logic [5:0]  scaler_hold;
  logic        hs_busy;
  logic        vs_busy;
  logic        input_cut_q;                     // input_cut one cycle late, for the gated sections
  logic        input_lost_q;
  logic        rd_req_next;
  logic        elastic_busy;
  logic        vs_valid_next;
  logic        field_active;
  logic [13:0] field_gap;
  logic        gap_expired;
  logic        gap_clk;
  logic        scaler_busy;
  logic        bus_write_seen;
  logic        hold_clk;
  logic        input_clk;
  logic        input_clk_en_next;
  logic        input_run_next;
  logic        elastic_clk;
  logic        elastic_clk_en_next;
  logic        elastic_open;                    // elastic root gate passes this cycle's edge
  logic        input_open;                      // input root gate passes this cycle's edge
  logic        flags_clk;

  // REGISTER BUS
  logic        bus_valid;
  logic        bus_write;
  logic [7:0]  bus_addr;
  logic [31:0] bus_wdata;
  logic [31:0] bus_rdata;

  // CONFIGURATION
  logic        cfg_run;
  logic        cfg_standard;
  logic        cfg_field_invert;
  logic        cfg_pll_enable;
  logic        cfg_dac_invert;
  logic [3:0]  cfg_fs_lead;
  logic [23:0] cfg_h_step;
  logic [23:0] cfg_h_offset;
  logic [23:0] cfg_v_step;
  logic [23:0] cfg_v_offset0;
  logic [23:0] cfg_v_offset1;
  logic [9:0]  cfg_out_width;
  logic [9:0]  cfg_out_left;
  logic [8:0]  cfg_out_lines;
  logic [8:0]  cfg_out_top;
  logic [9:0]  cfg_ref_level;
  logic [7:0]  cfg_pll_kp;
  logic [7:0]  cfg_pll_ki;
  logic [15:0] cfg_dac_center;
  logic [15:0] cfg_lock_window;
  logic        coef_invalid;

  // COEFFICIENT LOADING
  logic        coef_wr_req;
  logic [1:0]  coef_wr_bank;
  logic [5:0]  coef_wr_addr;
  logic [63:0] coef_wr_data;
  logic        coef_wr_busy_y;
  logic        coef_wr_busy_c;
  logic        coef_wr_busy_v;

  // STATUS AND COUNTERS
  logic [15:0] cnt_value [7];
  logic [6:0]  cnt_clear;
  logic        input_lost;
  logic        sts_ref_locked;
  logic        sts_out_field;
  logic        sts_picture_running;
  logic [15:0] sts_phase_error;
  logic [15:0] sts_dac_word;

  // PIXEL STREAMS
  logic        pix_valid;
  logic [19:0] pix_data;
  logic        pix_sol;
  logic        pix_eol;
  logic        pix_sof;
  logic        pix_field;
  logic        pix_eof;
  logic        pix_valid_q;
  logic        pixel_stage_clk;
  logic [19:0] pix_data_q;
  logic        pix_sol_q;
  logic        pix_eol_q;
  logic        pix_sof_q;
  logic        pix_field_q;
  logic        pix_eof_q;
  logic [EOF_DELAY-2:0] eof_delay;
  logic        field_end;
  logic        input_cut;
  logic        hs_valid;
  logic [19:0] hs_data;
  logic        hs_sol;
  logic        hs_eol;
  logic        hs_sof;
  logic        hs_field;
  logic        vs_valid;
  logic [19:0] vs_data;
  logic        vs_sol;
  logic        vs_eol;
  logic        vs_sof;
  logic        vs_field;
  logic [8:0]  vs_line;

  // ELASTIC READ PORT
  logic        rd_req;
  logic [8:0]  rd_line;
  logic [7:0]  rd_word;
  logic        rd_field;
  logic        rd_valid;
  logic [59:0] rd_data;
  logic        rd_hit;
  logic        fs_field_req;

  // REFERENCE
  logic        line_start;
  logic        ref_field_start;
  logic        ref_field;
  logic [9:0]  ref_line_at_start;

  // MEMORY BIST
  logic                  bist_start;
  logic                  bist_busy;
  logic                  bist_done;
  logic [SRAM_COUNT-1:0] bist_result;
  logic                  bist_stop_req;
  logic                  bist_stop_ack;
  logic                  picture_stopped;
  logic [13:0]           bist_quiet;
  logic                  quiet_clk;
  logic [SRAM_COUNT-1:0] bist_en;
  logic [SRAM_COUNT-1:0] bist_req;
  logic [SRAM_COUNT-1:0] bist_we;
  logic [SRAM_COUNT-1:0] bist_data;
  logic [SRAM_COUNT-1:0] bist_cmp;
  logic [SRAM_COUNT-1:0] bist_clear;
  logic [SRAM_COUNT-1:0] bist_fail;
  logic [2:0][5:0]       bist_addr_64;
  logic [7:0][7:0]       bist_addr_256;

  // SCAN
  logic [9:0]  vout_data_func;
  logic [9:0]  scan_out;

  // CORE RESET
  rst_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_sync_n)
  );

  // DIVIDED CLOCKS
  clk_div u_clk_div (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .test_mode (test_mode),
    .clk27     (clk27),
    .spi_clk   (spi_clk),
    .tick27    (tick27),
    .tick_spi  (tick_spi)
  );

  // FORWARDED CLOCKS
  // vout_clk and dac_sclk leave inverted so that their rising edges fall in the middle of a word.
  sg13g2_buf_1 u_adc_clk_buf (
    .A (clk27),
    .X (adc_clk)
  );

  sg13g2_inv_1 u_vout_clk_inv (
    .A (clk27),
    .Y (vout_clk)
  );

  sg13g2_inv_1 u_dac_sclk_inv (
    .A (spi_clk),
    .Y (dac_sclk)
  );

  // SCALER ROOT GATE
  // The enable register sees the input stream one cycle before the scaler does, so the first
  // pixel after a stop is never lost. A register write opens the gate for the cycle in which
  // the coefficient write that it may start reaches the scaler; reads leave the gate shut. The
  // input cut reaches the vertical scaler one cycle late for the same reason. Between lines the
  // gate shuts with output pixels still waiting in the horizontal pipeline for their input.
  // These flags change only around their events, so they share a clock gated by any change.
  cg_cell u_cg_flags (
    .clk     (core_clk),
    .en      (((bus_valid & bus_write) ^ bus_write_seen) | (input_cut ^ input_cut_q) | (input_lost ^ input_lost_q)
              | (pix_valid ^ pix_valid_q) | (pix_eof ^ pix_eof_q)),
    .test_en (scan_en),
    .gclk    (flags_clk)
  );

  always_ff @(posedge flags_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      bus_write_seen <= 1'b0;
      input_cut_q <= 1'b0;
    end else begin
      bus_write_seen <= bus_valid & bus_write;
      input_cut_q <= input_cut;
    end
  end

  cg_cell u_cg_scaler_hold (
    .clk     (core_clk),
    .en      (pix_valid | pix_eof | (scaler_hold != '0)),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      scaler_hold <= '0;
    end else if (pix_valid || pix_eof) begin
      scaler_hold <= 6'(SCALER_HOLD);
    end else if (scaler_hold != '0) begin
      scaler_hold <= scaler_hold - 6'd1;
    end
  end

  // FIELD IDLE TIMEOUT
  // Counted here on the running clock, because the scaler's own clock stops between rows. The
  // expiry is held until the vertical scaler has closed the field, and keeps its gate open.
  cg_cell u_cg_field_gap (
    .clk     (core_clk),
    .en      (((field_gap != '0) & (pix_valid_q | ~field_active)) | (field_active & ~pix_valid_q & ~gap_expired)),
    .test_en (scan_en),
    .gclk    (gap_clk)
  );

  always_ff @(posedge gap_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      field_gap <= '0;
    end else if (pix_valid_q || !field_active) begin
      field_gap <= '0;
    end else if (!gap_expired) begin
      field_gap <= field_gap + 14'd1;
    end
  end

  assign gap_expired = (field_gap == 14'(FLUSH_GAP - 1));

  assign scaler_busy = pix_valid | pix_eof | (scaler_hold != '0) | hs_busy | vs_busy | gap_expired | input_cut
                       | bus_write_seen | coef_wr_req | coef_wr_busy_y | coef_wr_busy_c | coef_wr_busy_v
                       | bist_busy;

  root_gate u_scaler_gate (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .test_en (scan_en),
    .en_next (scaler_busy),
    .gclk    (scaler_clk)
  );

  always_ff @(posedge flags_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      pix_valid_q <= 1'b0;
      pix_eof_q <= 1'b0;
    end else begin
      pix_valid_q <= pix_valid;
      pix_eof_q <= pix_eof;
    end
  end

  // The scaler's input register hangs below the input root gate, which passes every edge that ends a
  // pix_valid cycle.
  cg_cell u_cg_pixel_stage (
    .clk     (input_clk),
    .en      (pix_valid),
    .test_en (scan_en),
    .gclk    (pixel_stage_clk)
  );

  always_ff @(posedge pixel_stage_clk) begin
    pix_data_q <= pix_data;
    pix_sol_q <= pix_sol;
    pix_eol_q <= pix_eol;
    pix_sof_q <= pix_sof;
    pix_field_q <= pix_field;
  end

  // END-OF-FIELD DELAY
  always_ff @(posedge scaler_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      eof_delay <= '0;
    end else begin
      eof_delay <= {eof_delay[EOF_DELAY-3:0], pix_eof_q};
    end
  end

  assign field_end = eof_delay[EOF_DELAY-2];

  // REGISTER-FILE AND BIST ROOT GATES
  root_gate u_regs_gate (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .test_en (scan_en),
    .en_next (regs_clk_en_next),
    .gclk    (regs_clk)
  );

  root_gate u_bist_gate (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .test_en (scan_en),
    .en_next (bist_clk_en_next),
    .gclk    (bist_clk)
  );

  // INPUT AND ELASTIC ROOT GATES
  // The input section runs when the input port wakes it and while it holds a word or an output. A
  // register write opens it for the cycle of a counter clear. The elastic section runs a cycle ahead
  // of each read request and of each output of the scaler, while a read or write is in flight, for
  // the cycle after a field start, an input cut or a change of input_lost, and during BIST. The
  // field start and the cut reach its gated side one cycle late.
  always_ff @(posedge flags_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      input_lost_q <= 1'b1;
    end else begin
      input_lost_q <= input_lost;
    end
  end

  assign input_clk_en_next = input_run_next | regs_clk_en_next;
  assign elastic_clk_en_next = rd_req_next | rd_req | vs_valid_next | vs_valid | elastic_busy | (pix_valid & pix_sof)
                               | input_cut | (input_lost ^ input_lost_q) | bist_busy;

  root_gate u_input_gate (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .test_en (scan_en),
    .en_next (input_clk_en_next),
    .gclk    (input_clk)
  );

  root_gate u_elastic_gate (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .test_en (scan_en),
    .en_next (elastic_clk_en_next),
    .gclk    (elastic_clk)
  );

  // RING AND REGISTERS
  ring_node u_ring_node (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .test_en    (scan_en),
    .ring_frame (ring_frame),
    .ring_din   (ring_din),
    .ring_dout  (ring_dout),
    .bus_valid  (bus_valid),
    .bus_write  (bus_write),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .bus_rdata  (bus_rdata)
  );

  regs u_regs (
    .clk                 (core_clk),
    .wr_clk              (regs_clk),
    .rst_n               (core_rst_sync_n),
    .wr_clk_en_next      (regs_clk_en_next),
    .bus_valid           (bus_valid),
    .bus_write           (bus_write),
    .bus_addr            (bus_addr),
    .bus_wdata           (bus_wdata),
    .bus_rdata           (bus_rdata),
    .cfg_run             (cfg_run),
    .cfg_standard        (cfg_standard),
    .cfg_field_invert    (cfg_field_invert),
    .cfg_pll_enable      (cfg_pll_enable),
    .cfg_dac_invert      (cfg_dac_invert),
    .cfg_fs_lead         (cfg_fs_lead),
    .cfg_h_step          (cfg_h_step),
    .cfg_h_offset        (cfg_h_offset),
    .cfg_v_step          (cfg_v_step),
    .cfg_v_offset0       (cfg_v_offset0),
    .cfg_v_offset1       (cfg_v_offset1),
    .cfg_out_width       (cfg_out_width),
    .cfg_out_left        (cfg_out_left),
    .cfg_out_lines       (cfg_out_lines),
    .cfg_out_top         (cfg_out_top),
    .cfg_ref_level       (cfg_ref_level),
    .cfg_pll_kp          (cfg_pll_kp),
    .cfg_pll_ki          (cfg_pll_ki),
    .cfg_dac_center      (cfg_dac_center),
    .cfg_lock_window     (cfg_lock_window),
    .coef_invalid        (coef_invalid),
    .coef_wr_req         (coef_wr_req),
    .coef_wr_bank        (coef_wr_bank),
    .coef_wr_addr        (coef_wr_addr),
    .coef_wr_data        (coef_wr_data),
    .coef_wr_busy_y      (coef_wr_busy_y),
    .coef_wr_busy_c      (coef_wr_busy_c),
    .coef_wr_busy_v      (coef_wr_busy_v),
    .bist_start          (bist_start),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_result         (bist_result),
    .sts_input_lost      (input_lost),
    .sts_ref_locked      (sts_ref_locked),
    .sts_output_field    (sts_out_field),
    .sts_picture_running (sts_picture_running),
    .sts_phase_error     (sts_phase_error),
    .sts_dac_word        (sts_dac_word),
    .cnt_value           (cnt_value),
    .cnt_clear           (cnt_clear)
  );

  // INPUT PORT
  // BIST stops the input at the next line end, so that no line is half written when the SRAMs
  // change hands.
  vin_port u_vin_port (
    .vin_clk            (vin_clk),
    .vin_rst_n          (vin_rst_n),
    .clk                (core_clk),
    .run_clk            (input_clk),
    .tick               (tick27),
    .core_rst_n         (core_rst_n),
    .test_en            (scan_en),
    .vin_valid          (vin_valid),
    .vin_data           (vin_data),
    .cfg_run            (cfg_run & ~bist_stop_req),
    .cnt_clear_overflow (cnt_clear[0]),
    .cnt_clear_dropped  (cnt_clear[1]),
    .pix_valid          (pix_valid),
    .pix_data           (pix_data),
    .pix_sol            (pix_sol),
    .pix_eol            (pix_eol),
    .pix_sof            (pix_sof),
    .pix_field          (pix_field),
    .pix_eof            (pix_eof),
    .input_lost         (input_lost),
    .run_en_next        (input_run_next),
    .input_cut          (input_cut),
    .sts_fifo_overflow  (cnt_value[0]),
    .sts_input_dropped  (cnt_value[1])
  );

  // HORIZONTAL SCALER
  hscale #(
    .H_TAPS (H_TAPS)
  ) u_hscale (
    .clk            (scaler_clk),
    .rst_n          (core_rst_sync_n),
    .test_en        (scan_en),
    .test_mode      (test_mode),
    .pix_valid      (pix_valid_q),
    .pix_data       (pix_data_q),
    .pix_sol        (pix_sol_q),
    .pix_eol        (pix_eol_q),
    .pix_sof        (pix_sof_q),
    .pix_field      (pix_field_q),
    .cfg_h_step     (cfg_h_step),
    .cfg_h_offset   (cfg_h_offset),
    .cfg_out_width  (cfg_out_width),
    .coef_wr_req    (coef_wr_req),
    .coef_wr_bank   (coef_wr_bank),
    .coef_wr_addr   (coef_wr_addr),
    .coef_wr_data   (coef_wr_data),
    .coef_wr_busy_y (coef_wr_busy_y),
    .coef_wr_busy_c (coef_wr_busy_c),
    .busy           (hs_busy),
    .hs_valid       (hs_valid),
    .hs_data        (hs_data),
    .hs_sol         (hs_sol),
    .hs_eol         (hs_eol),
    .hs_sof         (hs_sof),
    .hs_field       (hs_field),
    .bist_en        (bist_en[SRAM_COEF_Y]),
    .bist_req       (bist_req[SRAM_COEF_C:SRAM_COEF_Y]),
    .bist_we        (bist_we[SRAM_COEF_C:SRAM_COEF_Y]),
    .bist_addr      (bist_addr_64[1:0]),
    .bist_data      (bist_data[SRAM_COEF_C:SRAM_COEF_Y]),
    .bist_cmp       (bist_cmp[SRAM_COEF_C:SRAM_COEF_Y]),
    .bist_clear     (bist_clear[SRAM_COEF_C:SRAM_COEF_Y]),
    .bist_fail      (bist_fail[SRAM_COEF_C:SRAM_COEF_Y])
  );

  // VERTICAL SCALER
  vscale u_vscale (
    .clk                    (scaler_clk),
    .rst_n                  (core_rst_sync_n),
    .test_en                (scan_en),
    .test_mode              (test_mode),
    .hs_valid               (hs_valid),
    .hs_data                (hs_data),
    .hs_sol                 (hs_sol),
    .hs_eol                 (hs_eol),
    .hs_sof                 (hs_sof),
    .hs_field               (hs_field),
    .field_end              (field_end),
    .gap_expired            (gap_expired),
    .field_active           (field_active),
    .input_cut              (input_cut_q),
    .cfg_v_step             (cfg_v_step),
    .cfg_v_offset0          (cfg_v_offset0),
    .cfg_v_offset1          (cfg_v_offset1),
    .cfg_field_invert       (cfg_field_invert),
    .cfg_out_lines          (cfg_out_lines),
    .coef_wr_req            (coef_wr_req),
    .coef_wr_bank           (coef_wr_bank),
    .coef_wr_addr           (coef_wr_addr),
    .coef_wr_data           (coef_wr_data),
    .coef_wr_busy_v         (coef_wr_busy_v),
    .busy                   (vs_busy),
    .vs_valid_next          (vs_valid_next),
    .vs_valid               (vs_valid),
    .vs_data                (vs_data),
    .vs_sol                 (vs_sol),
    .vs_eol                 (vs_eol),
    .vs_sof                 (vs_sof),
    .vs_field               (vs_field),
    .vs_line                (vs_line),
    .cnt_clear_line_overrun (cnt_clear[2]),
    .sts_line_overrun       (cnt_value[2]),
    .bist_line_en           (bist_en[SRAM_LINE0+3:SRAM_LINE0]),
    .bist_line_req          (bist_req[SRAM_LINE0+3:SRAM_LINE0]),
    .bist_line_we           (bist_we[SRAM_LINE0+3:SRAM_LINE0]),
    .bist_line_addr         (bist_addr_256[3:0]),
    .bist_line_data         (bist_data[SRAM_LINE0+3:SRAM_LINE0]),
    .bist_line_cmp          (bist_cmp[SRAM_LINE0+3:SRAM_LINE0]),
    .bist_line_clear        (bist_clear[SRAM_LINE0+3:SRAM_LINE0]),
    .bist_line_fail         (bist_fail[SRAM_LINE0+3:SRAM_LINE0]),
    .bist_coef_en           (bist_en[SRAM_COEF_V]),
    .bist_coef_req          (bist_req[SRAM_COEF_V]),
    .bist_coef_we           (bist_we[SRAM_COEF_V]),
    .bist_coef_addr         (bist_addr_64[2]),
    .bist_coef_data         (bist_data[SRAM_COEF_V]),
    .bist_coef_cmp          (bist_cmp[SRAM_COEF_V]),
    .bist_coef_clear        (bist_clear[SRAM_COEF_V]),
    .bist_coef_fail         (bist_fail[SRAM_COEF_V])
  );

  // ELASTIC LINE BUFFER
  // No field is asked for while the picture is stopped or BIST is pending.
  elastic u_elastic (
    .clk                        (core_clk),
    .run_clk                    (elastic_clk),
    .rst_n                      (core_rst_sync_n),
    .test_en                    (scan_en),
    .test_mode                  (test_mode),
    .core_rst_n                 (core_rst_n),
    .vin_rst_n                  (vin_rst_n),
    .vin_clk                    (vin_clk),
    .vs_valid                   (vs_valid),
    .vs_data                    (vs_data),
    .vs_sol                     (vs_sol),
    .vs_eol                     (vs_eol),
    .vs_sof                     (vs_sof),
    .vs_field                   (vs_field),
    .vs_line                    (vs_line),
    .rd_req                     (rd_req),
    .rd_line                    (rd_line),
    .rd_word                    (rd_word),
    .rd_field                   (rd_field),
    .rd_valid                   (rd_valid),
    .rd_data                    (rd_data),
    .rd_hit                     (rd_hit),
    .busy                       (elastic_busy),
    .fs_field_req               (fs_field_req & cfg_run & ~bist_stop_req),
    .request_field              (sts_out_field),
    .field_begin                (pix_valid & pix_sof),
    .input_lost                 (input_lost),
    .input_cut                  (input_cut_q),
    .cnt_clear_elastic_overrun  (cnt_clear[3]),
    .cnt_clear_elastic_underrun (cnt_clear[4]),
    .cnt_clear_drop_requests    (cnt_clear[5]),
    .cnt_clear_repeat_requests  (cnt_clear[6]),
    .sts_elastic_overrun        (cnt_value[3]),
    .sts_elastic_underrun       (cnt_value[4]),
    .sts_drop_requests          (cnt_value[5]),
    .sts_repeat_requests        (cnt_value[6]),
    .fs_drop                    (fs_drop),
    .fs_repeat                  (fs_repeat),
    .bist_en                    (bist_en[SRAM_ELASTIC0+3:SRAM_ELASTIC0]),
    .bist_req                   (bist_req[SRAM_ELASTIC0+3:SRAM_ELASTIC0]),
    .bist_we                    (bist_we[SRAM_ELASTIC0+3:SRAM_ELASTIC0]),
    .bist_addr                  (bist_addr_256[7:4]),
    .bist_data                  (bist_data[SRAM_ELASTIC0+3:SRAM_ELASTIC0]),
    .bist_cmp                   (bist_cmp[SRAM_ELASTIC0+3:SRAM_ELASTIC0]),
    .bist_clear                 (bist_clear[SRAM_ELASTIC0+3:SRAM_ELASTIC0]),
    .bist_fail                  (bist_fail[SRAM_ELASTIC0+3:SRAM_ELASTIC0])
  );

  // OUTPUT
  vout u_vout (
    .clk                 (core_clk),
    .read_clk            (elastic_clk),
    .rst_n               (core_rst_sync_n),
    .test_en             (scan_en),
    .clk27               (clk27),
    .tick27              (tick27),
    .cfg_standard        (cfg_standard),
    .cfg_run             (cfg_run),
    .cfg_fs_lead         (cfg_fs_lead),
    .cfg_out_width       (cfg_out_width),
    .cfg_out_left        (cfg_out_left),
    .cfg_out_lines       (cfg_out_lines),
    .cfg_out_top         (cfg_out_top),
    .input_lost          (input_lost),
    .coef_invalid        (coef_invalid),
    .bist_stop_req       (bist_stop_req),
    .bist_stop_ack       (picture_stopped),
    .ref_locked          (sts_ref_locked),
    .ref_field_start     (ref_field_start),
    .ref_line_at_start   (ref_line_at_start),
    .line_start          (line_start),
    .fs_field_req        (fs_field_req),
    .rd_req_next         (rd_req_next),
    .rd_req              (rd_req),
    .rd_line             (rd_line),
    .rd_word             (rd_word),
    .rd_field            (rd_field),
    .rd_valid            (rd_valid),
    .rd_data             (rd_data),
    .rd_hit              (rd_hit),
    .sts_out_field       (sts_out_field),
    .sts_picture_running (sts_picture_running),
    .vout_data           (vout_data_func)
  );

  // REFERENCE PATH
  refpath u_refpath (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .test_en           (scan_en),
    .clk27             (clk27),
    .tick27            (tick27),
    .spi_clk           (spi_clk),
    .tick_spi          (tick_spi),
    .adc_data          (adc_data),
    .cfg_standard      (cfg_standard),
    .cfg_pll_enable    (cfg_pll_enable),
    .cfg_dac_invert    (cfg_dac_invert),
    .cfg_ref_level     (cfg_ref_level),
    .cfg_kp            (cfg_pll_kp),
    .cfg_ki            (cfg_pll_ki),
    .cfg_dac_center    (cfg_dac_center),
    .cfg_lock_window   (cfg_lock_window),
    .line_start        (line_start),
    .ref_field_start   (ref_field_start),
    .ref_field         (ref_field),
    .ref_line_at_start (ref_line_at_start),
    .sts_ref_locked    (sts_ref_locked),
    .sts_phase_error   (sts_phase_error),
    .sts_dac_word      (sts_dac_word),
    .dac_mosi          (dac_mosi),
    .dac_cs_n          (dac_cs_n)
  );

  // MEMORY BIST
  // The SRAMs change hands only once the picture is stopped and the scaler pipeline, including
  // the vertical scaler's end-of-field flush, has been quiet for BIST_QUIET cycles.
  cg_cell u_cg_bist_quiet (
    .clk     (core_clk),
    .en      (bist_stop_req | (bist_quiet != '0)),
    .test_en (scan_en),
    .gclk    (quiet_clk)
  );

  always_ff @(posedge quiet_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      bist_quiet <= '0;
    end else if (!bist_stop_req || pix_valid || hs_valid || vs_valid) begin
      bist_quiet <= '0;
    end else if (bist_quiet != 14'(BIST_QUIET)) begin
      bist_quiet <= bist_quiet + 14'd1;
    end
  end

  assign bist_stop_ack = picture_stopped & (bist_quiet == 14'(BIST_QUIET));

  mbist u_mbist (
    .clk             (core_clk),
    .run_clk         (bist_clk),
    .rst_n           (core_rst_sync_n),
    .run_clk_en_next (bist_clk_en_next),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_result     (bist_result),
    .bist_stop_req   (bist_stop_req),
    .bist_stop_ack   (bist_stop_ack),
    .bist_en         (bist_en),
    .bist_req        (bist_req),
    .bist_we         (bist_we),
    .bist_data       (bist_data),
    .bist_cmp        (bist_cmp),
    .bist_clear      (bist_clear),
    .bist_addr_64    (bist_addr_64),
    .bist_addr_256   (bist_addr_256),
    .bist_fail       (bist_fail)
  );

  // SCAN OUTPUTS
  // The chains are stitched after placement; until then their ends read as constant zero.
  assign scan_out = '0;

  scan_mux #(
    .WIDTH (10)
  ) u_scan_mux (
    .func_data (vout_data_func),
    .scan_data (scan_out),
    .test_mode (test_mode),
    .pad_data  (vout_data)
  );

  // ROOT GATE RULES
  // A read, a read answer or a scaler write must never meet the elastic section with its clock
  // stopped, nor a pixel the input section.
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      elastic_open <= 1'b0;
      input_open <= 1'b0;
    end else begin
      elastic_open <= elastic_clk_en_next;
      input_open <= input_clk_en_next;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_sync_n && !test_mode && (rd_req || rd_valid || vs_valid)) begin
      assert (elastic_open)
        else $error("castine_core: elastic access with its root gate shut");
    end
    if (core_rst_sync_n && !test_mode && pix_valid) begin
      assert (input_open)
        else $error("castine_core: input pixel with its root gate shut");
    end
  end

endmodule
