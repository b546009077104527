// Input port: capture, timing-code decode and the crossing of active pixels into the core clock.
module vin_port (
  input  logic        vin_clk,
  input  logic        vin_rst_n,
  input  logic        clk,
  input  logic        run_clk,                  // clk behind the input root gate
  input  logic        tick,                     // one core cycle in five
  input  logic        core_rst_n,
  input  logic        test_en,
  input  logic        vin_valid,
  input  logic [19:0] vin_data,
  input  logic        cfg_run,
  input  logic        cnt_clear_overflow,
  input  logic        cnt_clear_dropped,
  output logic        pix_valid,
  output logic [19:0] pix_data,
  output logic        pix_sol,
  output logic        pix_eol,
  output logic        pix_sof,
  output logic        pix_field,
  output logic        pix_eof,
  output logic        input_lost,
  output logic        run_en_next,              // enable of the input root gate for the next cycle
  output logic        input_cut,                // the read side has entered reset
  output logic [15:0] sts_fifo_overflow,
  output logic [15:0] sts_input_dropped
);

  localparam int CLOCK_TIMEOUT = 135;           // 1 us of core cycles

  // One missing 625 field leaves exactly 40 ms between field starts, so the timeout sits halfway
  // between one and two missing fields instead of on the first.
  localparam int FIELD_TIMEOUT = 1_350_000;     // 50 ms of ticks, two and a half 625 field periods

  // The core side runs this many cycles after a wake-up, enough for the write pointer, the overflow
  // count and the dropped-word toggle to cross its two-flop synchronizers.
  localparam int WAKE_CYCLES = 4;

  // The core side is woken this many cycles after the last vin_clk edge, well before the clock is
  // declared missing, so that the words of a cut line leave ahead of the loss.
  localparam int WAKE_AFTER_STOP = 8;

  // RESETS
  logic both_rst_n;
  logic vin_local_rst_n;
  logic wr_rst_n;
  logic core_local_rst_n;
  logic rd_rst_n;

  assign both_rst_n = vin_rst_n & core_rst_n;

  rst_sync u_rst_vin (
    .clk       (vin_clk),
    .rst_n_in  (vin_rst_n),
    .rst_n_out (vin_local_rst_n)
  );

  rst_sync u_rst_wr (
    .clk       (vin_clk),
    .rst_n_in  (both_rst_n),
    .rst_n_out (wr_rst_n)
  );

  rst_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_local_rst_n)
  );

  rst_sync u_rst_rd (
    .clk       (clk),
    .rst_n_in  (both_rst_n),
    .rst_n_out (rd_rst_n)
  );

  // BOUNDARY REGISTERS
  logic        capture_valid;
  logic [19:0] capture_data;
  logic        write_open;                      // write side out of reset, seen in vin_clk
  logic        word_clk;                        // vin_clk edges that take a captured word
  logic        capture_clk;

  always_ff @(posedge vin_clk or negedge vin_local_rst_n) begin
    if (!vin_local_rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= vin_valid;
    end
  end

  // The data flops take only the words that vin_valid marks, since no other word is read.
  cg_cell u_cg_capture (
    .clk     (vin_clk),
    .en      (vin_valid),
    .test_en (test_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= vin_data;
  end

  // The decoder, the line and field state, the FIFO's write side and the counts of the write side
  // change only on a captured word, so their clock passes only the edges that take one.
  root_gate u_word_gate (
    .clk     (vin_clk),
    .rst_n   (vin_local_rst_n),
    .test_en (test_en),
    .en_next (vin_valid),
    .gclk    (word_clk)
  );

  // The release of the write-side reset is resynchronized so that words are either decoded or counted as dropped.
  sync_2ff #(
    .WIDTH (1)
  ) u_sync_write_open (
    .clk   (vin_clk),
    .rst_n (vin_local_rst_n),
    .d     (wr_rst_n),
    .q     (write_open)
  );

  // TIMING-CODE DECODE
  logic [9:0] word_y;
  logic       word_valid;
  logic       word_ones;
  logic       word_zero;
  logic [1:0] trs_step;                          // preamble words seen: 3FF, 000, 000
  logic       word_xyz;
  logic       line_active;
  logic       line_start;
  logic       field_start;
  logic       field;
  logic       field_known;
  logic       pixel_in;

  assign word_y = capture_data[19:10];
  assign word_valid = capture_valid & write_open;
  assign word_ones = word_y == 10'h3FF;
  assign word_zero = word_y == 10'h000;
  assign word_xyz = word_valid & (trs_step == 2'd3);
  assign pixel_in = word_valid & line_active & ~word_ones;

  always_ff @(posedge word_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      trs_step <= 2'd0;
    end else if (word_valid) begin
      if (word_ones) begin
        trs_step <= 2'd1;
      end else if (word_zero && (trs_step == 2'd1 || trs_step == 2'd2)) begin
        trs_step <= trs_step + 2'd1;
      end else begin
        trs_step <= 2'd0;
      end
    end
  end

  // XYZ carries 1, F, V, H in its top bits. A 3FF word always ends the active line.
  always_ff @(posedge word_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      line_active <= 1'b0;
      line_start <= 1'b0;
      field_start <= 1'b0;
      field <= 1'b0;
      field_known <= 1'b0;
    end else begin
      if (word_xyz) begin
        field <= word_y[8];
        field_known <= 1'b1;
        if (!word_y[7] && !word_y[6]) begin
          line_active <= 1'b1;
          line_start <= 1'b1;
        end
        if (word_y[7] || (field_known && word_y[8] != field)) begin
          field_start <= 1'b1;
        end
      end else if (word_valid && word_ones) begin
        line_active <= 1'b0;
      end else if (pixel_in) begin
        line_start <= 1'b0;
        if (line_start) begin
          field_start <= 1'b0;
        end
      end
    end
  end

  // END-OF-LINE LOOKAHEAD
  logic        hold_valid;
  logic [19:0] hold_data;
  logic        hold_sol;
  logic        hold_sof;
  logic        hold_field;
  logic        push;
  logic        push_eol;
  logic        fifo_full;

  assign push_eol = word_valid & word_ones;
  assign push = hold_valid & (pixel_in | push_eol);

  always_ff @(posedge word_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      hold_valid <= 1'b0;
    end else if (pixel_in) begin
      hold_valid <= 1'b1;
    end else if (push_eol) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge word_clk) begin
    if (pixel_in) begin
      hold_data <= capture_data;
      hold_sol <= line_start;
      hold_sof <= line_start & field_start;
      hold_field <= field;
    end
  end

  // END-OF-FIELD MARKER
  // The first TRS with V = 1 after pixels of a field sends one marker entry, which carries no pixel.
  logic       field_rows;                        // pixels sent since the last marker
  logic       eof_push;
  logic [4:0] push_flags;                        // sol, eol, sof, field, eof

  assign eof_push = word_xyz & word_y[7] & field_rows;
  assign push_flags = eof_push ? 5'b00001 : {hold_sol, push_eol, hold_sof, hold_field, 1'b0};

  always_ff @(posedge word_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      field_rows <= 1'b0;
    end else if (pixel_in) begin
      field_rows <= 1'b1;
    end else if (eof_push) begin
      field_rows <= 1'b0;
    end
  end

  // FIFO
  logic        fifo_valid;
  logic [24:0] fifo_word;
  logic        fifo_write;
  logic        fifo_quarter;

  vin_fifo #(
    .WIDTH     (25),
    .ADDR_BITS (4)
  ) u_fifo (
    .wr_clk      (word_clk),
    .wr_sync_clk (vin_clk),
    .wr_rst_n    (wr_rst_n),
    .test_en     (test_en),
    .wr_push     (push | eof_push),
    .wr_data     ({hold_data, push_flags}),
    .wr_full     (fifo_full),
    .wr_done     (fifo_write),
    .wr_quarter  (fifo_quarter),
    .rd_clk      (run_clk),
    .rd_rst_n    (rd_rst_n),
    .rd_valid    (fifo_valid),
    .rd_data     (fifo_word)
  );

  // OVERFLOW COUNT TRANSFER
  logic [3:0] overflow_bin;
  logic [3:0] overflow_gray;
  logic [3:0] overflow_bin_next;

  assign overflow_bin_next = overflow_bin + 4'd1;

  always_ff @(posedge word_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      overflow_bin <= '0;
      overflow_gray <= '0;
    end else if (push && fifo_full) begin
      overflow_bin <= overflow_bin_next;
      overflow_gray <= overflow_bin_next ^ (overflow_bin_next >> 1);
    end
  end

  // CUT LINE COUNT
  // After a release the decoder cannot tell the rest of a cut line from blanking. The words before
  // the first timing code are counted apart and join the dropped words only if that code is an EAV.
  logic        code_seen;                        // a timing code has been decoded since the release
  logic [10:0] cut_count;
  logic        cut_word;
  logic        cut_end;

  assign cut_word = word_valid & ~code_seen & ~word_ones & (trs_step == 2'd0);
  assign cut_end = word_xyz & ~code_seen & word_y[6];

  always_ff @(posedge word_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      code_seen <= 1'b0;
      cut_count <= '0;
    end else begin
      if (word_xyz) begin
        code_seen <= 1'b1;
      end
      if (cut_word && (cut_count != 11'h7FF)) begin
        cut_count <= cut_count + 11'd1;
      end
    end
  end

  // DROPPED WORD COUNT
  // Words are counted in vin_clk while the write side is held, and handed over once after the
  // first timing code that follows its release.
  logic [15:0] drop_pending;
  logic [16:0] drop_cut_sum;
  logic [15:0] drop_value;
  logic        drop_take;
  logic        drop_taken;
  logic        drop_take_seen;
  logic        drop_toggle;
  logic        drop_clk;

  assign drop_take = write_open & code_seen & ~drop_taken & (drop_pending != 16'd0);
  assign drop_cut_sum = {1'b0, drop_pending} + {6'd0, cut_count};

  cg_cell u_cg_drop (
    .clk     (vin_clk),
    .en      ((capture_valid & ~write_open) | cut_end | drop_take | drop_take_seen),
    .test_en (test_en),
    .gclk    (drop_clk)
  );

  always_ff @(posedge drop_clk or negedge vin_local_rst_n) begin
    if (!vin_local_rst_n) begin
      drop_pending <= '0;
    end else if (capture_valid && !write_open) begin
      if (drop_pending != 16'hFFFF) begin
        drop_pending <= drop_pending + 16'd1;
      end
    end else if (cut_end) begin
      drop_pending <= drop_cut_sum[16] ? 16'hFFFF : drop_cut_sum[15:0];
    end else if (drop_take) begin
      drop_pending <= '0;
    end
  end

  always_ff @(posedge drop_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      drop_value <= '0;
      drop_taken <= 1'b0;
      drop_take_seen <= 1'b0;
      drop_toggle <= 1'b0;
    end else begin
      drop_take_seen <= drop_take;
      if (drop_take) begin
        drop_value <= drop_pending;
        drop_taken <= 1'b1;
      end
      if (drop_take_seen) begin
        drop_toggle <= ~drop_toggle;
      end
    end
  end

  // ACTIVITY TOGGLE
  logic vin_toggle;

  always_ff @(posedge vin_clk or negedge vin_local_rst_n) begin
    if (!vin_local_rst_n) begin
      vin_toggle <= 1'b0;
    end else begin
      vin_toggle <= ~vin_toggle;
    end
  end

  // WAKE-UP TOGGLE
  // The core side sleeps until it is told of work: every fourth word, a line end, an end-of-field
  // marker, an overflow or a dropped-word count. Words in between wait in the FIFO, which holds
  // sixteen, and leave in a burst. A word still unannounced after 32 vin_clk edges without a write
  // also wakes it, so that a stream that stops inside a line leaves no word behind.
  localparam int QUIET_EDGES = 32;

  logic       wake_write;
  logic       wake_now;
  logic       unannounced;
  logic       quiet_clk;
  logic [4:0] quiet_count;
  logic       wake_toggle;

  assign wake_write = fifo_write & (fifo_quarter | push_eol | eof_push);
  assign wake_now = wake_write | (push & fifo_full) | drop_take_seen | (unannounced & (quiet_count == 5'(QUIET_EDGES - 1)));

  always_ff @(posedge vin_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wake_toggle <= 1'b0;
      unannounced <= 1'b0;
    end else begin
      if (wake_now) begin
        wake_toggle <= ~wake_toggle;
      end
      unannounced <= (unannounced | fifo_write) & ~wake_now;
    end
  end

  cg_cell u_cg_quiet (
    .clk     (vin_clk),
    .en      (unannounced | fifo_write),
    .test_en (test_en),
    .gclk    (quiet_clk)
  );

  always_ff @(posedge quiet_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      quiet_count <= '0;
    end else if (fifo_write || wake_now) begin
      quiet_count <= '0;
    end else begin
      quiet_count <= quiet_count + 5'd1;
    end
  end

  // CORE SIDE STREAM
  logic [19:0] word_data;
  logic        word_sol;
  logic        word_eol;
  logic        word_sof;
  logic        word_field;
  logic        word_eof;
  logic        stream_on;
  logic        word_pass;

  assign {word_data, word_sol, word_eol, word_sof, word_field, word_eof} = fifo_word;

  // The stream opens at a field start and closes after a line end, so lines leave whole. A loss of
  // the input closes it at once, and the rest of a line cut by the loss is counted as dropped.
  assign word_pass = (stream_on & ~input_lost) | (word_sof & cfg_run);

  always_ff @(posedge run_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      stream_on <= 1'b0;
      pix_valid <= 1'b0;
      pix_eof <= 1'b0;
    end else begin
      pix_valid <= fifo_valid & word_pass & ~word_eof;
      pix_eof <= fifo_valid & word_pass & word_eof;
      if (fifo_valid) begin
        if (word_sof && cfg_run) begin
          stream_on <= 1'b1;
        end else if (input_lost || (word_eol && !cfg_run)) begin
          stream_on <= 1'b0;
        end
      end
    end
  end

  logic pixel_clk;

  cg_cell u_cg_pixel (
    .clk     (run_clk),
    .en      (fifo_valid && word_pass && !word_eof),
    .test_en (test_en),
    .gclk    (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pix_data <= word_data;
    pix_sol <= word_sol;
    pix_eol <= word_eol;
    pix_sof <= word_sof;
    pix_field <= word_field;
  end

  // INPUT CUT
  // A reset of the input side cuts the field under way, which the vertical scaler must then not
  // complete from its last row. A pulse marks the read side entering reset.
  logic read_open;                               // read side out of reset, seen in core_clk
  logic read_open_seen;
  logic watch_clk;                               // loss detector and cut flag

  sync_2ff #(
    .WIDTH (1)
  ) u_sync_read_open (
    .clk   (clk),
    .rst_n (core_local_rst_n),
    .d     (rd_rst_n),
    .q     (read_open)
  );

  always_ff @(posedge watch_clk or negedge core_local_rst_n) begin
    if (!core_local_rst_n) begin
      read_open_seen <= 1'b0;
    end else begin
      read_open_seen <= read_open;
    end
  end

  assign input_cut = read_open_seen & ~read_open;

  // CORE SIDE COUNT TRANSFERS
  logic [3:0]  overflow_gray_core;
  logic [3:0]  overflow_bin_core;
  logic [3:0]  overflow_seen;
  logic [3:0]  overflow_delta;
  logic        drop_toggle_core;
  logic [15:0] drop_value_core;
  logic        drop_toggle_seen;
  logic        drop_arrived;

  sync_2ff #(
    .WIDTH (4)
  ) u_sync_overflow (
    .clk   (run_clk),
    .rst_n (rd_rst_n),
    .d     (overflow_gray),
    .q     (overflow_gray_core)
  );

  for (genvar i = 0; i < 4; i++) begin : g_overflow_bin
    assign overflow_bin_core[i] = ^overflow_gray_core[3:i];
  end

  assign overflow_delta = overflow_bin_core - overflow_seen;

  // The value is set one vin_clk cycle before its toggle, so it has settled when the toggle arrives.
  sync_2ff #(
    .WIDTH (1)
  ) u_sync_drop_toggle (
    .clk   (run_clk),
    .rst_n (rd_rst_n),
    .d     (drop_toggle),
    .q     (drop_toggle_core)
  );

  sync_2ff #(
    .WIDTH (16)
  ) u_sync_drop_value (
    .clk   (run_clk),
    .rst_n (rd_rst_n),
    .d     (drop_value),
    .q     (drop_value_core)
  );

  assign drop_arrived = drop_toggle_core ^ drop_toggle_seen;

  always_ff @(posedge run_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      overflow_seen <= '0;
      drop_toggle_seen <= 1'b0;
    end else begin
      overflow_seen <= overflow_bin_core;
      drop_toggle_seen <= drop_toggle_core;
    end
  end

  // STATUS COUNTERS
  // Words that reach the core while the stream is closed (run off, BIST, or before the first
  // field start) are dropped and counted with those lost in reset. Markers are not counted.
  logic [16:0] overflow_sum;
  logic [16:0] dropped_sum;
  logic        word_discard;
  logic [15:0] dropped_delta;

  assign word_discard = fifo_valid & ~word_pass & ~word_eof;
  assign dropped_delta = (drop_arrived ? drop_value_core : 16'd0) + {15'd0, word_discard};
  assign overflow_sum = {1'b0, sts_fifo_overflow} + {13'd0, overflow_delta};
  assign dropped_sum = {1'b0, sts_input_dropped} + {1'b0, dropped_delta};

  always_ff @(posedge run_clk or negedge core_local_rst_n) begin
    if (!core_local_rst_n) begin
      sts_fifo_overflow <= '0;
      sts_input_dropped <= '0;
    end else begin
      if (cnt_clear_overflow) begin
        sts_fifo_overflow <= '0;
      end else if (overflow_delta != 4'd0) begin
        sts_fifo_overflow <= overflow_sum[16] ? 16'hFFFF : overflow_sum[15:0];
      end
      if (cnt_clear_dropped) begin
        sts_input_dropped <= '0;
      end else if (drop_arrived || word_discard) begin
        sts_input_dropped <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
      end
    end
  end

  // INPUT LOSS
  logic        vin_toggle_core;
  logic        vin_toggle_seen;
  logic [7:0]  clock_timer;
  logic [20:0] field_timer;
  logic        field_clk;
  logic        clock_missing;
  logic        field_missing;
  logic        field_seen;

  sync_2ff #(
    .WIDTH (1)
  ) u_sync_activity (
    .clk   (clk),
    .rst_n (core_local_rst_n),
    .d     (vin_toggle),
    .q     (vin_toggle_core)
  );

  assign clock_missing = clock_timer == 8'(CLOCK_TIMEOUT);
  assign field_missing = field_timer == 21'(FIELD_TIMEOUT);
  assign field_seen = fifo_valid & word_sof;


  // The loss detector and the cut flag are clocked while vin_clk is present and when one of them
  // changes, so they stop in idle.
  cg_cell u_cg_watch (
    .clk     (clk),
    .en      (~clock_missing | (vin_toggle_core ^ vin_toggle_seen) | field_seen | (~input_lost & (clock_missing | field_missing))
              | (read_open ^ read_open_seen)),
    .test_en (test_en),
    .gclk    (watch_clk)
  );

  always_ff @(posedge watch_clk or negedge core_local_rst_n) begin
    if (!core_local_rst_n) begin
      vin_toggle_seen <= 1'b0;
      clock_timer <= '0;
    end else begin
      vin_toggle_seen <= vin_toggle_core;
      if (vin_toggle_core != vin_toggle_seen) begin
        clock_timer <= '0;
      end else if (!clock_missing) begin
        clock_timer <= clock_timer + 8'd1;
      end
    end
  end

  // The field timer counts ticks, and stops once vin_clk is missing, which has already marked the
  // input lost.
  cg_cell u_cg_field_timer (
    .clk     (clk),
    .en      (field_seen | (tick & ~field_missing & ~clock_missing)),
    .test_en (test_en),
    .gclk    (field_clk)
  );

  always_ff @(posedge field_clk or negedge core_local_rst_n) begin
    if (!core_local_rst_n) begin
      field_timer <= '0;
    end else if (field_seen) begin
      field_timer <= '0;
    end else begin
      field_timer <= field_timer + 21'd1;
    end
  end

  always_ff @(posedge watch_clk or negedge core_local_rst_n) begin
    if (!core_local_rst_n) begin
      input_lost <= 1'b1;
    end else begin
      if (field_seen) begin
        input_lost <= 1'b0;
      end else if (clock_missing || field_missing) begin
        input_lost <= 1'b1;
      end
    end
  end

  // CORE SIDE WAKE-UP
  // The wake-up toggle is watched on the free-running clock while vin_clk is present. A wake-up also
  // comes a few cycles after a stop of vin_clk and at the loss of the input, so that no word waits
  // in the FIFO through a loss. The count covers the two synchronizer stages between a wake-up and
  // the first word read.
  logic       wake_clk;
  logic       wake_core;
  logic       wake_seen;
  logic       wake_start;
  logic [2:0] wake_count;

  assign wake_start = (wake_core ^ wake_seen) | (clock_timer == 8'(WAKE_AFTER_STOP))
                      | (~input_lost & (clock_missing | field_missing));

  cg_cell u_cg_wake (
    .clk     (clk),
    .en      (~clock_missing | wake_start | (wake_count != '0)),
    .test_en (test_en),
    .gclk    (wake_clk)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_sync_wake (
    .clk   (wake_clk),
    .rst_n (rd_rst_n),
    .d     (wake_toggle),
    .q     (wake_core)
  );

  always_ff @(posedge wake_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wake_seen <= 1'b0;
      wake_count <= '0;
    end else begin
      wake_seen <= wake_core;
      if (wake_start) begin
        wake_count <= 3'(WAKE_CYCLES);
      end else if (wake_count != '0) begin
        wake_count <= wake_count - 3'd1;
      end
    end
  end

  // The section also runs while it holds a word or an output.
  assign run_en_next = wake_start | (wake_count != '0) | fifo_valid | pix_valid | pix_eof;

endmodule
