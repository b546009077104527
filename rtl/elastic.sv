// Elastic line buffer between the vertical scaler and the output raster.
module elastic
  import castine_pkg::*;
(
  input  logic            clk,
  input  logic            run_clk,                // clk behind the elastic root gate
  input  logic            rst_n,
  input  logic            test_en,
  input  logic            test_mode,
  input  logic            core_rst_n,             // raw pin, for the request crossing
  input  logic            vin_rst_n,              // raw pin, for the request crossing
  input  logic            vin_clk,

  // VSCALE STREAM
  input  logic            vs_valid,
  input  logic [19:0]     vs_data,
  input  logic            vs_sol,
  input  logic            vs_eol,
  input  logic            vs_sof,
  input  logic            vs_field,
  input  logic [8:0]      vs_line,

  // READ PORT
  input  logic            rd_req,
  input  logic [8:0]      rd_line,
  input  logic [7:0]      rd_word,
  input  logic            rd_field,
  output logic            rd_valid,
  output logic [59:0]     rd_data,
  output logic            rd_hit,
  output logic            busy,                   // a read or a write in flight, for the root gate

  // FIELD TIMING AND INPUT STATE
  input  logic            fs_field_req,
  input  logic            request_field,          // output field that the field request announces
  input  logic            field_begin,            // first pixel of an input field at the input port
  input  logic            input_lost,
  input  logic            input_cut,              // input side reset, the field under way is cut

  // STATUS
  input  logic            cnt_clear_elastic_overrun,
  input  logic            cnt_clear_elastic_underrun,
  input  logic            cnt_clear_drop_requests,
  input  logic            cnt_clear_repeat_requests,
  output logic [15:0]     sts_elastic_overrun,
  output logic [15:0]     sts_elastic_underrun,
  output logic [15:0]     sts_drop_requests,
  output logic [15:0]     sts_repeat_requests,

  // FRAME STORE REQUESTS (vin_clk)
  output logic            fs_drop,
  output logic            fs_repeat,

  // BIST OF ELASTIC0 TO ELASTIC3
  input  logic [3:0]      bist_en,
  input  logic [3:0]      bist_req,
  input  logic [3:0]      bist_we,
  input  logic [3:0][7:0] bist_addr,
  input  logic [3:0]      bist_data,
  input  logic [3:0]      bist_cmp,
  input  logic [3:0]      bist_clear,
  output logic [3:0]      bist_fail
);

  // SLOT TABLE
  logic [3:0]      slot_busy;                     // holds a line, or one being written
  logic [3:0]      slot_done;                     // every word of the line is written
  logic [3:0]      slot_field;
  logic [3:0][8:0] slot_line;
  logic [3:0][7:0] slot_words;                    // words written so far

  // WRITE SIDE STATE
  logic            field_open;                    // lines of the current input field are kept
  logic            expect_field;                  // output field the next input field must fill
  logic            recentre;
  logic            drop_sent;                     // one drop request per input field
  logic            field_started;                 // an input field has started since the last field request
  logic            field_requested;               // the input field under way started with a request outstanding
  logic            first_read_done;               // the output field has read its first picture line
  logic            repeat_due;                    // first picture line read with no field started
  logic            field_cut;                     // an input reset cut the field, and none has started since
  logic            write_active;
  logic [1:0]      write_slot;
  logic [1:0]      write_pos;
  logic [7:0]      write_word;
  logic [19:0]     pack0;
  logic [19:0]     pack1;
  logic            pend_valid;                    // packed word waiting for its SRAM cycle
  logic            field_begin_seen;              // field_begin one cycle late, for the gated side
  logic            fields_clk;
  logic            pend_last;
  logic [1:0]      pend_slot;
  logic [7:0]      pend_word;
  logic [63:0]     pend_data;
  logic [63:0]     mem_wdata;                     // DIN launch register shared by the four SRAMs

  // READ SIDE STATE
  logic            cur_valid;
  logic            cur_field;
  logic [8:0]      cur_line;
  logic [3:1]      rd_stage_valid;
  logic [3:1]      rd_stage_hit;
  logic [3:1][1:0] rd_stage_slot;

  // SRAM PORTS
  logic [3:0]      mem_req;
  logic [3:0]      mem_we;
  logic [3:0][7:0] mem_addr;
  logic [3:0][63:0] mem_rdata;
  logic [3:0]      mem_rvalid;

  // COMBINATIONAL
  logic            line_start;
  logic            field_first;
  logic            field_match;
  logic            field_keep;
  logic            line_keep;
  logic [3:0]      tag_match;
  logic [3:0]      free_slot;
  logic            alloc_ok;
  logic [1:0]      alloc_slot;
  logic            overrun;
  logic            mismatch;
  logic            write_keep;
  logic [3:0]      abandon_mask;
  logic            pixel_write;
  logic            word_ready;
  logic [3:0]      read_match;
  logic [1:0]      read_slot;
  logic [3:0]      read_avail;
  logic            read_hit;
  logic            read_issue;
  logic            read_new_line;
  logic [3:0]      stale;
  logic [3:0]      release_mask;
  logic            write_issue;
  logic            pend_cancel;
  logic            underrun;
  logic            underrun_counted;
  logic            repeat_event;
  logic            buffer_clear;
  logic            drop_event;
  logic            drop_launch;
  logic            repeat_launch;

  // FIELD ACCEPTANCE
  // An input field is kept when it is the first to start after a field request and its output
  // parity is the one that request announced. A field that starts with no request outstanding is
  // discarded without a drop. The first field after reset or after input loss empties the buffer.
  // After an input reset no line is taken until the next field starts.
  assign line_start = vs_valid & vs_sol & !input_lost & !input_cut & !field_cut;
  assign field_first = line_start & vs_sof;
  assign field_match = vs_field == expect_field;
  assign mismatch = field_first & field_requested & !field_match;
  assign field_keep = field_first ? field_requested & field_match : field_open;
  assign line_keep = line_start & field_keep;

  // SLOT ALLOCATION
  // A repeated line takes the slot that already holds its tag, so no tag is held twice.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      tag_match[s] = slot_busy[s] & (slot_field[s] == vs_field) & (slot_line[s] == vs_line) & !(field_first & recentre);
      free_slot[s] = !slot_busy[s] | (field_first & recentre);
    end
    alloc_ok = 1'b1;
    alloc_slot = 2'd0;
    if (tag_match[0]) begin
      alloc_slot = 2'd0;
    end else if (tag_match[1]) begin
      alloc_slot = 2'd1;
    end else if (tag_match[2]) begin
      alloc_slot = 2'd2;
    end else if (tag_match[3]) begin
      alloc_slot = 2'd3;
    end else if (free_slot[0]) begin
      alloc_slot = 2'd0;
    end else if (free_slot[1]) begin
      alloc_slot = 2'd1;
    end else if (free_slot[2]) begin
      alloc_slot = 2'd2;
    end else if (free_slot[3]) begin
      alloc_slot = 2'd3;
    end else begin
      alloc_ok = 1'b0;
    end
  end

  assign overrun = line_keep & !alloc_ok;

  // READ LOOKUP
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      read_match[s] = slot_busy[s] & (slot_field[s] == rd_field) & (slot_line[s] == rd_line);
    end
    read_slot = read_match[1] ? 2'd1 : read_match[2] ? 2'd2 : read_match[3] ? 2'd3 : 2'd0;
  end

  // Each slot checks its word count on its own, which keeps the count compare off the tag path.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      read_avail[s] = slot_done[s] | (slot_words[s] > rd_word);
    end
  end

  assign read_hit = |(read_match & read_avail);
  assign read_issue = rd_req & read_hit;
  assign read_new_line = rd_req & (!cur_valid | (rd_line != cur_line) | (rd_field != cur_field));
  assign underrun = read_new_line & !read_hit;

  // REPEAT AND UNDERRUN RULES
  // The first read after a field request is the output field's first picture line. A repeat is
  // only marked due there if no input field has started since the request, and it is raised at
  // the next field request if none has started by then either. A field that starts after its
  // first picture line was read gives underruns alone and is not sent again. A probe of the line
  // before a missing one is never a first read.
  assign repeat_event = fs_field_req & repeat_due & !field_started & !input_lost;
  assign underrun_counted = underrun & field_started & field_open;

  // The field bookkeeping changes only at a field request, a field start and the read of a new
  // line, so its clock is gated by them.
  cg_cell u_cg_fields (
    .clk     (clk),
    .en      (fs_field_req | field_begin | field_begin_seen | read_new_line),
    .test_en (test_en),
    .gclk    (fields_clk)
  );

  always_ff @(posedge fields_clk or negedge rst_n) begin
    if (!rst_n) begin
      repeat_due <= 1'b0;
    end else if (fs_field_req) begin
      repeat_due <= 1'b0;
    end else if (read_new_line && !first_read_done && !field_started) begin
      repeat_due <= 1'b1;
    end
  end

  always_ff @(posedge fields_clk or negedge rst_n) begin
    if (!rst_n) begin
      field_started <= 1'b1;
      field_requested <= 1'b0;
      first_read_done <= 1'b1;
    end else if (fs_field_req) begin
      field_started <= 1'b0;
      first_read_done <= 1'b0;
    end else begin
      if (field_begin) begin
        field_started <= 1'b1;
        field_requested <= !field_started;
      end
      if (read_new_line) begin
        first_read_done <= 1'b1;
      end
    end
  end

  // The gated side sees the field start one cycle late, when its root gate has opened for it.
  always_ff @(posedge fields_clk or negedge rst_n) begin
    if (!rst_n) begin
      field_begin_seen <= 1'b0;
    end else begin
      field_begin_seen <= field_begin;
    end
  end

  assign busy = pend_valid | (|rd_stage_valid) | (|mem_req);

  // SLOT RELEASE
  // Once the reader has found the next line, every line behind it is released: earlier lines of
  // its field and lines of the other field not before it, which belong to the previous field.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (slot_field[s] == rd_field) begin
        stale[s] = (slot_line[s] < rd_line);
      end else begin
        stale[s] = (slot_line[s] >= rd_line);
      end
      release_mask[s] = read_new_line & read_hit & slot_busy[s] & stale[s] & !read_match[s];
    end
  end

  // WRITE PACKING
  assign write_keep = write_active & !input_cut & !release_mask[write_slot];
  assign pixel_write = vs_valid & (vs_sol ? line_keep & alloc_ok : write_keep);
  assign word_ready = pixel_write & ((vs_sol ? 2'd0 : write_pos) == 2'd2 | vs_eol);

  // A read has the SRAM first. The packed word waits one cycle, which the three-cycle spacing of
  // the writer's words allows.
  assign write_issue = pend_valid & !pend_cancel & !(read_issue & (read_slot == pend_slot));
  assign pend_cancel = release_mask[pend_slot] | abandon_mask[pend_slot] | (field_first & recentre) | (line_keep & alloc_ok & (alloc_slot == pend_slot));

  // A line cut short by the next line start or by an input reset gives its slot back.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      abandon_mask[s] = write_active & ((vs_valid & vs_sol) | input_cut) & (write_slot == 2'(s)) & !(line_keep & alloc_ok & (alloc_slot == 2'(s)));
    end
  end

  always_ff @(posedge run_clk) begin
    if (pixel_write && (vs_sol || (write_pos == 2'd0))) begin
      pack0 <= vs_data;
    end
    if (pixel_write && !vs_sol && (write_pos == 2'd1)) begin
      pack1 <= vs_data;
    end
    if (word_ready) begin
      pend_data[63:60] <= 4'd0;
      pend_data[59:40] <= vs_data;
      pend_data[39:20] <= (!vs_sol && (write_pos == 2'd1)) ? vs_data : pack1;
      pend_data[19:0] <= (vs_sol || (write_pos == 2'd0)) ? vs_data : pack0;
      pend_word <= vs_sol ? 8'd0 : write_word;
      pend_slot <= vs_sol ? alloc_slot : write_slot;
      pend_last <= vs_eol;
    end
  end

  // WRITE SIDE CONTROL
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      field_open <= 1'b0;
      recentre <= 1'b1;
      drop_sent <= 1'b0;
      field_cut <= 1'b0;
      write_active <= 1'b0;
      write_slot <= 2'd0;
      write_pos <= 2'd0;
      write_word <= 8'd0;
      pend_valid <= 1'b0;
    end else begin
      if (input_lost) begin
        field_open <= 1'b0;
        recentre <= 1'b1;
      end else if (field_first) begin
        field_open <= field_requested & field_match;
        recentre <= 1'b0;
      end

      if (field_first) begin
        drop_sent <= mismatch;
      end else if (overrun) begin
        drop_sent <= 1'b1;
      end

      if (input_cut) begin
        field_cut <= 1'b1;
      end else if (field_begin_seen) begin
        field_cut <= 1'b0;
      end

      if (input_lost || input_cut) begin
        write_active <= 1'b0;
      end else if (vs_valid && vs_sol) begin
        write_active <= line_keep & alloc_ok & !vs_eol;
        write_slot <= alloc_slot;
      end else if (vs_valid && vs_eol) begin
        write_active <= 1'b0;
      end else if (release_mask[write_slot]) begin
        write_active <= 1'b0;
      end

      if (pixel_write) begin
        if ((vs_sol ? 2'd0 : write_pos) == 2'd2) begin
          write_pos <= 2'd0;
          write_word <= (vs_sol ? 8'd0 : write_word) + 8'd1;
        end else begin
          write_pos <= (vs_sol ? 2'd0 : write_pos) + 2'd1;
          write_word <= vs_sol ? 8'd0 : write_word;
        end
      end

      pend_valid <= word_ready | (pend_valid & !write_issue & !pend_cancel);
    end
  end

  // SLOT TABLE UPDATE
  // BIST overwrites the elastic SRAMs, so their lines are forgotten while it owns them.
  assign buffer_clear = |bist_en;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= 4'd0;
      slot_done <= 4'd0;
      slot_field <= 4'd0;
      slot_line <= '0;
      slot_words <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if ((field_first && recentre) || buffer_clear) begin
          slot_busy[s] <= 1'b0;
        end
        if (release_mask[s]) begin
          slot_busy[s] <= 1'b0;
        end
        if (abandon_mask[s]) begin
          slot_busy[s] <= 1'b0;
        end
        if (write_issue && (pend_slot == 2'(s))) begin
          slot_words[s] <= pend_word + 8'd1;
          slot_done[s] <= pend_last;
        end
        if (line_keep && alloc_ok && (alloc_slot == 2'(s))) begin
          slot_busy[s] <= 1'b1;
          slot_done[s] <= 1'b0;
          slot_words[s] <= 8'd0;
          slot_field[s] <= vs_field;
          slot_line[s] <= vs_line;
        end
      end
    end
  end

  // FIELD EXPECTATION
  // Requests go on while the input is lost, so the field that ends a loss is judged like any other.
  always_ff @(posedge fields_clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_field <= 1'b0;
    end else if (fs_field_req) begin
      expect_field <= request_field;
    end
  end

  // READ SIDE
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      cur_field <= 1'b0;
      cur_line <= 9'd0;
      rd_stage_valid <= '0;
      rd_stage_hit <= '0;
      rd_stage_slot <= '0;
    end else begin
      if (rd_req) begin
        cur_valid <= 1'b1;
        cur_field <= rd_field;
        cur_line <= rd_line;
      end
      rd_stage_valid <= {rd_stage_valid[2:1], rd_req};
      rd_stage_hit <= {rd_stage_hit[2:1], read_hit};
      rd_stage_slot <= {rd_stage_slot[2:1], read_slot};
    end
  end

  assign rd_valid = rd_stage_valid[3];
  assign rd_hit = rd_stage_hit[3];
  assign rd_data = mem_rdata[rd_stage_slot[3]][59:0];

  // SRAM REQUESTS
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req <= 4'd0;
      mem_we <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        mem_req[s] <= (read_issue & (read_slot == 2'(s))) | (write_issue & (pend_slot == 2'(s)));
        mem_we[s] <= write_issue & (pend_slot == 2'(s));
      end
    end
  end

  // A partial last word can follow a full word by one cycle, so the SRAM data gets its own
  // register, loaded when the write is issued.
  always_ff @(posedge run_clk) begin
    if (write_issue) begin
      mem_wdata <= pend_data;
    end
    for (int s = 0; s < 4; s++) begin
      if (read_issue && (read_slot == 2'(s))) begin
        mem_addr[s] <= rd_word;
      end else if (write_issue && (pend_slot == 2'(s))) begin
        mem_addr[s] <= pend_word;
      end
    end
  end

  // COUNTERS
  assign drop_event = (mismatch | (overrun & !drop_sent)) & !input_lost;

  elastic_counter u_overrun_count (
    .clk   (clk),
    .rst_n (rst_n),
    .test_en (test_en),
    .clear (cnt_clear_elastic_overrun),
    .event_pulse (overrun),
    .count (sts_elastic_overrun)
  );

  elastic_counter u_underrun_count (
    .clk   (clk),
    .rst_n (rst_n),
    .test_en (test_en),
    .clear (cnt_clear_elastic_underrun),
    .event_pulse (underrun_counted),
    .count (sts_elastic_underrun)
  );

  elastic_counter u_drop_count (
    .clk   (clk),
    .rst_n (rst_n),
    .test_en (test_en),
    .clear (cnt_clear_drop_requests),
    .event_pulse (drop_launch),
    .count (sts_drop_requests)
  );

  elastic_counter u_repeat_count (
    .clk   (clk),
    .rst_n (rst_n),
    .test_en (test_en),
    .clear (cnt_clear_repeat_requests),
    .event_pulse (repeat_launch),
    .count (sts_repeat_requests)
  );

  // FRAME STORE REQUESTS
  elastic_request u_request (
    .clk           (clk),
    .test_en       (test_en),
    .core_rst_n    (core_rst_n),
    .vin_rst_n     (vin_rst_n),
    .vin_clk       (vin_clk),
    .input_lost    (input_lost),
    .field_event   (fs_field_req),
    .drop_event    (drop_event),
    .repeat_event  (repeat_event),
    .drop_launch   (drop_launch),
    .repeat_launch (repeat_launch),
    .fs_drop       (fs_drop),
    .fs_repeat     (fs_repeat)
  );

  // ELASTIC SRAMS
  for (genvar s = 0; s < 4; s++) begin : g_slot
    sram_256x64 u_elastic (
      .clk        (run_clk),
      .rst_n      (rst_n),
      .test_en    (test_en),
      .test_mode  (test_mode),
      .req        (mem_req[s]),
      .we         (mem_we[s]),
      .addr       (mem_addr[s]),
      .wdata      (mem_wdata),
      .rdata      (mem_rdata[s]),
      .rvalid     (mem_rvalid[s]),
      .bist_en    (bist_en[s]),
      .bist_req   (bist_req[s]),
      .bist_we    (bist_we[s]),
      .bist_addr  (bist_addr[s]),
      .bist_data  (bist_data[s]),
      .bist_cmp   (bist_cmp[s]),
      .bist_clear (bist_clear[s]),
      .bist_fail  (bist_fail[s])
    );
  end

  // ASSERTIONS
  logic [3:0] tag_pair_equal;

  always_comb begin
    tag_pair_equal = 4'd0;
    for (int a = 0; a < 4; a++) begin
      for (int b = a + 1; b < 4; b++) begin
        if (slot_busy[a] && slot_busy[b] && (slot_field[a] == slot_field[b]) && (slot_line[a] == slot_line[b])) begin
          tag_pair_equal[a] = 1'b1;
        end
      end
    end
  end

  property p_no_duplicate_tag;
    @(posedge clk) disable iff (!rst_n)
      tag_pair_equal == 4'd0;
  endproperty

  property p_alloc_unread_slot;
    @(posedge clk) disable iff (!rst_n)
      (line_keep && alloc_ok && slot_busy[alloc_slot] && !(field_first && recentre))
        |-> tag_match[alloc_slot];
  endproperty

  property p_pending_word_kept;
    @(posedge clk) disable iff (!rst_n)
      (word_ready && pend_valid) |-> (write_issue || pend_cancel);
  endproperty

  property p_one_access_per_sram;
    @(posedge clk) disable iff (!rst_n)
      !(read_issue && write_issue && (read_slot == pend_slot));
  endproperty

  property p_read_latency;
    @(posedge clk) disable iff (!rst_n)
      (rd_valid && rd_hit) |-> mem_rvalid[rd_stage_slot[3]];
  endproperty

  property p_write_inside_busy_slot;
    @(posedge clk) disable iff (!rst_n)
      write_issue |-> slot_busy[pend_slot];
  endproperty

  a_no_duplicate_tag : assert property (p_no_duplicate_tag);
  a_alloc_unread_slot : assert property (p_alloc_unread_slot);
  a_pending_word_kept : assert property (p_pending_word_kept);
  a_one_access_per_sram : assert property (p_one_access_per_sram);
  a_read_latency : assert property (p_read_latency);
  a_write_inside_busy_slot : assert property (p_write_inside_busy_slot);

endmodule
