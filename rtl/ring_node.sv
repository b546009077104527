// Node of the daisy-chained register ring and its handshake into the core clock.
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,       // pin, asynchronous
  input  logic        core_clk,
  input  logic        core_rst_n,       // pin, asynchronous
  input  logic        test_en,
  input  logic        ring_frame,
  input  logic        ring_din,
  output logic        ring_dout,
  output logic        bus_valid,
  output logic        bus_write,
  output logic [7:0]  bus_addr,
  output logic [31:0] bus_wdata,
  input  logic [31:0] bus_rdata
);

  localparam logic [1:0] STATUS_NONE = 2'b00;
  localparam logic [1:0] STATUS_DONE = 2'b01;
  localparam logic [1:0] STATUS_REFUSED = 2'b10;

  logic        link_rst_n_pins;
  logic        frame_rst_n;                 // ring reset alone
  logic        link_ring_rst_n;             // either reset, in ring_clk
  logic        link_core_rst_n;             // either reset, in core_clk

  logic        frame_q;
  logic        din_q;
  logic        frame_last;
  logic        frame_start;
  logic        frame_end;
  logic        armed;
  logic [47:0] shift;
  logic [1:0]  command_op;
  logic        command_valid;
  logic        accept;

  logic        link_ready;
  logic        in_flight;
  logic        waiting;
  logic        request_toggle;
  logic        ack_sync;
  logic        ack_seen;
  logic        done;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        shift_clk;
  logic        hold_clk;
  logic        capture_clk;
  logic        handshake_clk;

  logic        request_sync;
  logic        request_seen;
  logic        start;
  logic        reply;
  logic        ack_toggle;

  // RESETS
  // The handshake on both sides is held in reset while either pin is asserted, so a transfer
  // in progress is dropped on both sides together. The shift register takes the ring reset
  // alone and keeps the chain running while the core is in reset.
  assign link_rst_n_pins = ring_rst_n & core_rst_n;

  rst_sync u_frame_rst (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (frame_rst_n)
  );

  rst_sync u_link_ring_rst (
    .clk       (ring_clk),
    .rst_n_in  (link_rst_n_pins),
    .rst_n_out (link_ring_rst_n)
  );

  rst_sync u_link_core_rst (
    .clk       (core_clk),
    .rst_n_in  (link_rst_n_pins),
    .rst_n_out (link_core_rst_n)
  );

  // BOUNDARY REGISTERS
  // frame_q resets high so that a frame already running when the reset ends is never taken
  // as a frame start.
  always_ff @(posedge ring_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      frame_q <= 1'b1;
      din_q <= 1'b0;
    end else begin
      frame_q <= ring_frame;
      din_q <= ring_din;
    end
  end

  // FRAME TRACKING
  always_ff @(posedge ring_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      frame_last <= 1'b1;
    end else begin
      frame_last <= frame_q;
    end
  end

  assign frame_start = frame_q & ~frame_last;
  assign frame_end = ~frame_q & frame_last;

  always_ff @(posedge ring_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      armed <= 1'b0;
    end else if (frame_start) begin
      armed <= 1'b1;
    end else if (frame_end) begin
      armed <= 1'b0;
    end
  end

  // COMMAND DECODE
  assign command_op = shift[47:46];
  assign command_valid = armed & frame_end & (command_op == 2'b01 || command_op == 2'b10);
  assign accept = command_valid & link_ready & ~in_flight;

  // SHIFT REGISTER
  // The register doubles as the response holder between frames, so ring_dout already shows
  // the response MSB when the frame starts. The boundary register din_q is the first bit of
  // the 48-bit chain and shift[47] drives the pin, which keeps the node at 48 cycles. An
  // accepted command reads as refused until its reply arrives, so a frame that follows too
  // closely reports 10 and the host repeats the command.
  cg_cell u_cg_shift (
    .clk     (ring_clk),
    .en      (frame_q | frame_end | (done & waiting)),
    .test_en (test_en),
    .gclk    (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      shift <= '0;
    end else if (frame_q) begin
      shift <= {shift[46:0], din_q};
    end else if (frame_end) begin
      if (command_valid) begin
        shift <= {STATUS_REFUSED, 6'b0, shift[39:32], 32'b0};
      end else begin
        shift <= {STATUS_NONE, 46'b0};
      end
    end else if (done && waiting) begin
      shift <= {STATUS_DONE, 6'b0, hold_addr, hold_write ? hold_wdata : bus_rdata};
    end
  end

  assign ring_dout = shift[47];

  // COMMAND HOLD
  // No reset here, because the core samples these bits after it sees the request and a reset
  // racing that sample would apply a half-cleared command.
  cg_cell u_cg_hold (
    .clk     (ring_clk),
    .en      (accept),
    .test_en (test_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= command_op[1];
    hold_addr <= shift[39:32];
    hold_wdata <= shift[31:0];
  end

  // RING SIDE HANDSHAKE
  always_ff @(posedge ring_clk or negedge link_ring_rst_n) begin
    if (!link_ring_rst_n) begin
      link_ready <= 1'b0;
      in_flight <= 1'b0;
      waiting <= 1'b0;
      request_toggle <= 1'b0;
      ack_seen <= 1'b0;
    end else begin
      link_ready <= 1'b1;
      ack_seen <= ack_sync;
      if (accept) begin
        request_toggle <= ~request_toggle;
        in_flight <= 1'b1;
      end else if (done) begin
        in_flight <= 1'b0;
      end
      if (accept) begin
        waiting <= 1'b1;
      end else if (done || frame_end) begin
        waiting <= 1'b0;
      end
    end
  end

  sync_2ff #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (link_ring_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  assign done = ack_sync ^ ack_seen;

  // CORE SIDE HANDSHAKE
  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (link_core_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign start = request_sync ^ request_seen;

  // The handshake moves for three cycles a command.
  cg_cell u_cg_handshake (
    .clk     (core_clk),
    .en      (start | bus_valid | reply),
    .test_en (test_en),
    .gclk    (handshake_clk)
  );

  always_ff @(posedge handshake_clk or negedge link_core_rst_n) begin
    if (!link_core_rst_n) begin
      request_seen <= 1'b0;
      bus_valid <= 1'b0;
      reply <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      request_seen <= request_sync;
      bus_valid <= start;
      reply <= bus_valid;
      if (reply) begin
        ack_toggle <= ~ack_toggle;
      end
    end
  end

  // COMMAND CAPTURE
  // Not reset, for the same reason as the hold register: the register file may already have
  // taken bus_valid when a ring reset arrives.
  cg_cell u_cg_capture (
    .clk     (core_clk),
    .en      (start),
    .test_en (test_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    bus_write <= hold_write;
    bus_addr <= hold_addr;
    bus_wdata <= hold_wdata;
  end

endmodule
