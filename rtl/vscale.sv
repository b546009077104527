// Vertical four-tap polyphase scaler over four line stores.
module vscale
  import castine_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_en,
  input  logic            test_mode,

  // HSCALE STREAM
  input  logic            hs_valid,
  input  logic [19:0]     hs_data,
  input  logic            hs_sol,
  input  logic            hs_eol,
  input  logic            hs_sof,
  input  logic            hs_field,
  input  logic            field_end,              // end-of-field marker, after the last row
  input  logic            gap_expired,            // no pixel for the idle timeout, held
  output logic            field_active,           // a field is open and taking rows
  input  logic            input_cut,              // input side reset, the field under way is cut

  // CONFIGURATION
  input  logic [23:0]     cfg_v_step,
  input  logic [23:0]     cfg_v_offset0,
  input  logic [23:0]     cfg_v_offset1,
  input  logic            cfg_field_invert,
  input  logic [8:0]      cfg_out_lines,

  // COEFFICIENT WRITE
  input  logic            coef_wr_req,
  input  logic [1:0]      coef_wr_bank,
  input  logic [5:0]      coef_wr_addr,
  input  logic [63:0]     coef_wr_data,
  output logic            coef_wr_busy_v,

  // OUTPUT STREAM
  output logic            busy,                   // work in flight, for the root gate
  output logic            vs_valid_next,          // vs_valid at the next edge, for the elastic root gate
  output logic            vs_valid,
  output logic [19:0]     vs_data,
  output logic            vs_sol,
  output logic            vs_eol,
  output logic            vs_sof,
  output logic            vs_field,
  output logic [8:0]      vs_line,

  // STATUS
  input  logic            cnt_clear_line_overrun,
  output logic [15:0]     sts_line_overrun,

  // BIST OF LINE0 TO LINE3
  input  logic [3:0]      bist_line_en,
  input  logic [3:0]      bist_line_req,
  input  logic [3:0]      bist_line_we,
  input  logic [3:0][7:0] bist_line_addr,
  input  logic [3:0]      bist_line_data,
  input  logic [3:0]      bist_line_cmp,
  input  logic [3:0]      bist_line_clear,
  output logic [3:0]      bist_line_fail,

  // BIST OF COEF_V
  input  logic            bist_coef_en,
  input  logic            bist_coef_req,
  input  logic            bist_coef_we,
  input  logic [5:0]      bist_coef_addr,
  input  logic            bist_coef_data,
  input  logic            bist_coef_cmp,
  input  logic            bist_coef_clear,
  output logic            bist_coef_fail
);

  typedef enum logic [2:0] {
    FIELD_IDLE,
    FIELD_ACTIVE,
    FLUSH_SETUP,
    FLUSH_RUN,
    FLUSH_STEP,
    FIELD_DONE
  } field_state_t;


  // FIELD STATE
  field_state_t        state;
  logic                out_field;                 // output field parity
  logic [23:0]         step;
  logic                bypass;
  logic [8:0]          lines;                     // output lines of this field
  logic [26:0]         position;                  // Q11.16 row position of the next output line
  logic [8:0]          line_index;                // index of the next output line
  logic                advance;
  logic [10:0]         row;                       // index of the current input row
  logic [9:0]          width;                     // pixels of the last complete row
  logic                width_seen;
  logic                end_pending;               // marker seen, waiting for the row in progress
  logic                row_open;                  // a row has started and not yet ended

  // ROW STATE
  logic                row_out;                   // current row produces an output line
  logic [8:0]          row_line;
  logic [5:0]          row_sel;                   // stores of taps 2, 1, 0
  logic [1:0]          word_pos;                  // pixel position within the store word
  logic [7:0]          word_index;
  logic [19:0]         pack0;
  logic [19:0]         pack1;

  // FLUSH GENERATOR
  logic [5:0]          flush_sel;
  logic [9:0]          flush_x;

  // INPUT REGISTER
  logic                in_valid;
  logic [19:0]         in_data;
  logic                in_sol;
  logic                in_eol;
  logic                in_sof;

  // LINE STORE AND COEFFICIENT PORTS
  logic [3:0]          line_req;
  logic [3:0]          line_we;
  logic [3:0][7:0]     line_addr;
  logic [63:0]         line_wdata;
  logic [3:0][63:0]    line_rdata;
  logic [3:0]          line_rvalid;
  logic                coef_req;
  logic                coef_we;
  logic [5:0]          coef_addr;
  logic [63:0]         coef_rdata;
  logic                coef_rvalid;
  logic                coef_pending;
  logic [5:0]          coef_pending_addr;
  logic [63:0]         coef_pending_data;

  // OUTPUT PIPELINE, STAGES 1 TO 3
  logic [3:1]          pipe_valid;
  logic                filter_busy;
  logic [3:1][19:0]    pipe_data;
  logic [3:1]          pipe_sol;
  logic [3:1]          pipe_eol;
  logic [3:1]          pipe_sof;
  logic [3:1]          pipe_field;
  logic [3:1][8:0]     pipe_line;
  logic [3:1][1:0]     pipe_pos;
  logic [3:1][5:0]     pipe_sel;
  logic [3:1]          pipe_flush;
  logic [3:1]          pipe_bypass;

  // CONTROL SIGNALS
  logic                field_start;
  logic                pending;
  logic [23:0]         start_offset;
  logic                live;
  logic [10:0]         row_next;
  logic [10:0]         row_tap3;                  // row index that triggers the pending line
  logic                trigger;
  logic [5:0]          live_sel;
  logic                gen_valid;
  logic                gen_sol;
  logic                gen_eol;
  logic                slot_valid;
  logic                slot_sol;
  logic                slot_eol;
  logic [1:0]          slot_pos;
  logic [7:0]          slot_word;
  logic                slot_out;
  logic [5:0]          slot_sel;
  logic [8:0]          slot_line;
  logic                slot_read;
  logic [3:0]          read_mask;
  logic                slot_write;
  logic [1:0]          write_store;
  logic                coef_read;
  logic                flush_abort;
  logic                field_close;
  logic                field_abandon;
  logic [11:0]         tap_row [3];
  logic [5:0]          clamp_sel;
  logic [11:0]         row_last;
  logic [11:0]         n_signed;

  // INPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= hs_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hs_valid) begin
      in_data <= hs_data;
      in_sol <= hs_sol;
      in_eol <= hs_eol;
      in_sof <= hs_sof;
    end
  end

  // FIELD START LOOK-AHEAD
  // The field registers load from the raw stream one cycle before its first pixel reaches the
  // row logic, so the first row of a field sees its own step, offset and parity.
  assign field_start = hs_valid & hs_sof;
  assign start_offset = (hs_field ^ cfg_field_invert) ? cfg_v_offset1 : cfg_v_offset0;
  assign pending = (line_index < lines);
  assign flush_abort = hs_valid & ((state == FLUSH_SETUP) | (state == FLUSH_RUN) | (state == FLUSH_STEP));
  assign field_abandon = field_start & (state == FIELD_ACTIVE) & pending;

  // FIELD END
  // The marker ends the field once the row in progress has been written, and the idle timeout,
  // counted outside on the running clock, stays as the fallback for a field that no timing code
  // closes. A field cut by an input reset ends at once without a flush, because its last row may
  // be half written.
  assign field_close = gap_expired | (end_pending & !row_open);
  assign field_active = (state == FIELD_ACTIVE);

  // BUSY
  // The scaler's root gate stays open while a row or a flushed line is in the pipeline, while a
  // flush runs and while the end of the field waits for its last row.
  assign busy = (|pipe_valid) | filter_busy | advance | end_pending
                | (state == FLUSH_SETUP) | (state == FLUSH_RUN) | (state == FLUSH_STEP);

  // ROW TRIGGER
  // Output line i is produced while the row of its newest tap arrives, n + 2 when filtering and n
  // in bypass, so the three older taps are in the stores that are not being written.
  assign live = in_valid & (state != FIELD_IDLE);
  assign row_next = in_sof ? 11'd0 : row + 11'd1;
  assign row_tap3 = bypass ? position[26:16] : position[26:16] + 11'd2;
  assign trigger = live & in_sol & (state == FIELD_ACTIVE) & pending & !advance & (row_next == row_tap3);

  // Rows n - 1, n and n + 1 live in stores row - 3, row - 2 and row - 1, with row n - 1 clamped to
  // row 0 at the top of the field.
  assign live_sel[5:4] = row_next[1:0] - 2'd1;
  assign live_sel[3:2] = row_next[1:0] - 2'd2;
  assign live_sel[1:0] = (position[26:16] == 11'd0) ? 2'd0 : row_next[1:0] - 2'd3;

  // FLUSH TAPS
  // After the field has ended, rows beyond the last are replaced by the last row.
  assign n_signed = {1'b0, position[26:16]};
  assign row_last = {1'b0, row};

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      tap_row[k] = n_signed - 12'd1 + 12'(k);
      if (tap_row[k][11]) begin
        tap_row[k] = 12'd0;
      end else if (tap_row[k] > row_last) begin
        tap_row[k] = row_last;
      end
    end
    clamp_sel = {tap_row[2][1:0], tap_row[1][1:0], tap_row[0][1:0]};
  end

  // FLUSH GENERATOR
  assign gen_valid = (state == FLUSH_RUN);
  assign gen_sol = (flush_x == 10'd0);
  assign gen_eol = (flush_x == width - 10'd1);

  // SLOT OF THIS CYCLE
  assign slot_valid = live | gen_valid;
  assign slot_sol = live ? in_sol : gen_sol;
  assign slot_eol = live ? in_eol : gen_eol;
  assign slot_pos = slot_sol ? 2'd0 : word_pos;
  assign slot_word = slot_sol ? 8'd0 : word_index;
  assign slot_out = live ? (in_sol ? trigger : row_out) : gen_valid;
  assign slot_sel = live ? (in_sol ? live_sel : row_sel) : flush_sel;
  assign slot_line = (live && !in_sol) ? row_line : line_index;
  assign slot_read = slot_out & (slot_pos == 2'd0) & (gen_valid | !bypass);
  assign slot_write = live & ((slot_pos == 2'd2) | slot_eol);
  assign write_store = in_sol ? row_next[1:0] : row[1:0];

  always_comb begin
    read_mask = 4'd0;
    read_mask[slot_sel[5:4]] = 1'b1;
    if (!bypass) begin
      read_mask[slot_sel[3:2]] = 1'b1;
      read_mask[slot_sel[1:0]] = 1'b1;
    end
  end

  // FIELD AND FLUSH SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FIELD_IDLE;
      out_field <= 1'b0;
      step <= STEP_ONE;
      bypass <= 1'b1;
      lines <= 9'd0;
      position <= 27'd0;
      line_index <= 9'd0;
      advance <= 1'b0;
      end_pending <= 1'b0;
      row_open <= 1'b0;
      flush_x <= 10'd0;
      flush_sel <= 6'd0;
    end else begin
      advance <= trigger | (gen_valid & gen_eol);

      if (field_start) begin
        state <= FIELD_ACTIVE;
        out_field <= hs_field ^ cfg_field_invert;
        step <= cfg_v_step;
        bypass <= (cfg_v_step == STEP_ONE);
        lines <= cfg_out_lines;
        position <= {3'd0, start_offset};
        line_index <= 9'd0;
      end else begin
        if (advance) begin
          position <= position + {3'd0, step};
          line_index <= line_index + 9'd1;
        end

        case (state)
          FIELD_ACTIVE: begin
            if (input_cut) begin
              state <= FIELD_DONE;
            end else if (field_close) begin
              state <= (pending && width_seen) ? FLUSH_SETUP : FIELD_DONE;
            end
          end
          FLUSH_SETUP: begin
            state <= FLUSH_RUN;
            flush_sel <= clamp_sel;
            flush_x <= 10'd0;
          end
          FLUSH_RUN: begin
            flush_x <= flush_x + 10'd1;
            if (gen_eol) begin
              state <= FLUSH_STEP;
            end
          end
          FLUSH_STEP: begin
            if (!advance) begin
              state <= pending ? FLUSH_SETUP : FIELD_DONE;
            end
          end
          default: begin
          end
        endcase

        if (flush_abort) begin
          state <= FIELD_DONE;
        end
      end

      if (field_start || (state != FIELD_ACTIVE)) begin
        end_pending <= 1'b0;
      end else if (field_end) begin
        end_pending <= 1'b1;
      end

      if (in_valid && in_eol) begin
        row_open <= 1'b0;
      end else if (in_valid && in_sol) begin
        row_open <= 1'b1;
      end
    end
  end

  // ROW AND WORD COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= 11'd0;
      row_out <= 1'b0;
      row_line <= 9'd0;
      row_sel <= 6'd0;
      word_pos <= 2'd0;
      word_index <= 8'd0;
      width <= 10'd0;
      width_seen <= 1'b0;
    end else begin
      if (live && in_sol) begin
        row <= row_next;
        row_out <= trigger;
        row_line <= line_index;
        row_sel <= live_sel;
      end

      if (slot_valid) begin
        if (slot_pos == 2'd2) begin
          word_pos <= 2'd0;
          word_index <= slot_word + 8'd1;
        end else begin
          word_pos <= slot_pos + 2'd1;
          word_index <= slot_word;
        end
      end

      if (field_start) begin
        width_seen <= 1'b0;
      end else if (live && in_eol) begin
        width <= 10'({slot_word, 1'b0}) + 10'(slot_word) + 10'(slot_pos) + 10'd1;
        width_seen <= 1'b1;
      end
    end
  end

  // WORD PACKING
  always_ff @(posedge clk) begin
    if (live && (slot_pos == 2'd0)) begin
      pack0 <= in_data;
    end
    if (live && (slot_pos == 2'd1)) begin
      pack1 <= in_data;
    end
  end

  // LINE STORE REQUESTS
  // The row being written goes to store row mod 4, and only the other three are read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_req <= 4'd0;
      line_we <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        line_req[s] <= (slot_read & read_mask[s]) | (slot_write & (write_store == 2'(s)));
        line_we[s] <= slot_write & (write_store == 2'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if ((slot_read & read_mask[s]) | (slot_write & (write_store == 2'(s)))) begin
        line_addr[s] <= slot_word;
      end
    end
    if (slot_write) begin
      line_wdata[59:40] <= in_data;
      line_wdata[39:20] <= (slot_pos == 2'd1) ? in_data : pack1;
      line_wdata[19:0] <= (slot_pos == 2'd0) ? in_data : pack0;
    end
  end

  assign line_wdata[63:60] = 4'd0;

  // COEFFICIENT PORT
  // A coefficient write waits for a cycle without a read, and a read is one per output line.
  assign coef_read = (trigger & !bypass) | (gen_valid & gen_sol & !bypass);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_pending <= 1'b0;
      coef_req <= 1'b0;
      coef_we <= 1'b0;
    end else begin
      coef_req <= coef_read | coef_pending;
      coef_we <= !coef_read & coef_pending;
      if (!coef_read && coef_pending) begin
        coef_pending <= 1'b0;
      end else if (coef_wr_req && (coef_wr_bank == 2'd2) && !coef_wr_busy_v) begin
        coef_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (coef_wr_req && (coef_wr_bank == 2'd2) && !coef_wr_busy_v) begin
      coef_pending_addr <= coef_wr_addr;
      coef_pending_data <= coef_wr_data;
    end
    if (coef_read) begin
      coef_addr <= position[15:10];
    end else if (coef_pending) begin
      coef_addr <= coef_pending_addr;
    end
  end

  assign coef_wr_busy_v = coef_pending | (coef_req & coef_we);

  // OUTPUT PIPELINE, STAGES 1 TO 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[2:1], slot_valid & slot_out};
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid && slot_out) begin
      pipe_data[1] <= in_data;
      pipe_sol[1] <= slot_sol;
      pipe_eol[1] <= slot_eol;
      pipe_sof[1] <= slot_sol & (slot_line == 9'd0);
      pipe_field[1] <= out_field;
      pipe_line[1] <= slot_line;
      pipe_pos[1] <= slot_pos;
      pipe_sel[1] <= slot_sel;
      pipe_flush[1] <= gen_valid;
      pipe_bypass[1] <= bypass;
    end
    for (int p = 2; p <= 3; p++) begin
      if (pipe_valid[p-1]) begin
        pipe_data[p] <= pipe_data[p-1];
        pipe_sol[p] <= pipe_sol[p-1];
        pipe_eol[p] <= pipe_eol[p-1];
        pipe_sof[p] <= pipe_sof[p-1];
        pipe_field[p] <= pipe_field[p-1];
        pipe_line[p] <= pipe_line[p-1];
        pipe_pos[p] <= pipe_pos[p-1];
        pipe_sel[p] <= pipe_sel[p-1];
        pipe_flush[p] <= pipe_flush[p-1];
        pipe_bypass[p] <= pipe_bypass[p-1];
      end
    end
  end

  // FILTER, STAGES 4 TO 7
  vscale_filter u_filter (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (test_en),
    .busy       (filter_busy),
    .in_valid   (pipe_valid[3]),
    .in_data    (pipe_data[3]),
    .in_sol     (pipe_sol[3]),
    .in_eol     (pipe_eol[3]),
    .in_sof     (pipe_sof[3]),
    .in_field   (pipe_field[3]),
    .in_line    (pipe_line[3]),
    .in_pos     (pipe_pos[3]),
    .in_sel     (pipe_sel[3]),
    .in_flush   (pipe_flush[3]),
    .in_bypass  (pipe_bypass[3]),
    .line_rdata (line_rdata),
    .coef_rdata (coef_rdata),
    .out_next   (vs_valid_next),
    .vs_valid   (vs_valid),
    .vs_data    (vs_data),
    .vs_sol     (vs_sol),
    .vs_eol     (vs_eol),
    .vs_sof     (vs_sof),
    .vs_field   (vs_field),
    .vs_line    (vs_line)
  );

  // LINE OVERRUN COUNT
  // Output lines left when a field ends early, or a flush cut short by new input, are lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_line_overrun <= 16'd0;
    end else if (cnt_clear_line_overrun) begin
      sts_line_overrun <= 16'd0;
    end else if ((flush_abort || field_abandon) && (sts_line_overrun != 16'hFFFF)) begin
      sts_line_overrun <= sts_line_overrun + 16'd1;
    end
  end

  // LINE STORES
  for (genvar s = 0; s < 4; s++) begin : g_line
    sram_256x64 u_line (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_en    (test_en),
      .test_mode  (test_mode),
      .req        (line_req[s]),
      .we         (line_we[s]),
      .addr       (line_addr[s]),
      .wdata      (line_wdata),
      .rdata      (line_rdata[s]),
      .rvalid     (line_rvalid[s]),
      .bist_en    (bist_line_en[s]),
      .bist_req   (bist_line_req[s]),
      .bist_we    (bist_line_we[s]),
      .bist_addr  (bist_line_addr[s]),
      .bist_data  (bist_line_data[s]),
      .bist_cmp   (bist_line_cmp[s]),
      .bist_clear (bist_line_clear[s]),
      .bist_fail  (bist_line_fail[s])
    );
  end

  // COEFFICIENT STORE
  sram_64x64 u_coef_v (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (test_en),
    .test_mode  (test_mode),
    .req        (coef_req),
    .we         (coef_we),
    .addr       (coef_addr),
    .wdata      (coef_pending_data),
    .rdata      (coef_rdata),
    .rvalid     (coef_rvalid),
    .bist_en    (bist_coef_en),
    .bist_req   (bist_coef_req),
    .bist_we    (bist_coef_we),
    .bist_addr  (bist_coef_addr),
    .bist_data  (bist_coef_data),
    .bist_cmp   (bist_coef_cmp),
    .bist_clear (bist_coef_clear),
    .bist_fail  (bist_coef_fail)
  );

  // ASSERTIONS
  property p_store_read_not_written;
    @(posedge clk) disable iff (!rst_n)
      slot_write |-> !(slot_read && read_mask[write_store]);
  endproperty

  property p_read_data_in_time;
    @(posedge clk) disable iff (!rst_n)
      (pipe_valid[3] && (pipe_pos[3] == 2'd0) && (pipe_flush[3] || !pipe_bypass[3]))
        |-> line_rvalid[pipe_sel[3][5:4]];
  endproperty

  property p_coef_in_time;
    @(posedge clk) disable iff (!rst_n)
      (pipe_valid[3] && pipe_sol[3] && !pipe_bypass[3]) |-> coef_rvalid;
  endproperty

  a_store_read_not_written : assert property (p_store_read_not_written);
  a_read_data_in_time : assert property (p_read_data_in_time);
  a_coef_in_time : assert property (p_coef_in_time);

endmodule
