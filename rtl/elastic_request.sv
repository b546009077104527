// Frame-store request queue in core_clk and its toggle handshake to the vin_clk outputs.
module elastic_request (
  input  logic clk,
  input  logic test_en,
  input  logic core_rst_n,                        // raw pin
  input  logic vin_rst_n,                         // raw pin
  input  logic vin_clk,
  input  logic input_lost,
  input  logic field_event,
  input  logic drop_event,
  input  logic repeat_event,
  output logic drop_launch,
  output logic repeat_launch,
  output logic fs_drop,
  output logic fs_repeat
);

  // Request codes as driven on {fs_drop, fs_repeat}
  localparam logic [1:0] CODE_FIELD = 2'b11;
  localparam logic [1:0] CODE_DROP = 2'b10;
  localparam logic [1:0] CODE_REPEAT = 2'b01;

  logic       both_rst_n;
  logic       rst_n;                              // core side of the crossing
  logic       field_pending;
  logic       drop_pending;
  logic       repeat_pending;
  logic       req_toggle;
  logic [1:0] req_code;
  logic       ack_toggle;
  logic       ack_sync;
  logic       idle;
  logic       launch;
  logic       field_launch;
  logic       repeat_first;
  logic       queue_clk;

  // CROSSING RESET
  // Either pin resets both sides, and each side leaves reset only when both pins are released.
  assign both_rst_n = core_rst_n & vin_rst_n;

  rst_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (both_rst_n),
    .rst_n_out (rst_n)
  );

  // LAUNCH
  // One request is in flight at a time, and a request of each kind waits at most once. Field
  // requests go on while the input is lost, since the frame store sends a field only when asked.
  // A repeat is raised together with a field request and must reach the frame store ahead of it,
  // so it goes first.
  assign idle = (req_toggle == ack_sync);
  assign repeat_first = !input_lost & repeat_pending;
  assign launch = idle & (field_pending | (!input_lost & (drop_pending | repeat_pending)));
  assign repeat_launch = launch & repeat_first;
  assign field_launch = launch & !repeat_first & field_pending;
  assign drop_launch = launch & !repeat_first & !field_pending & drop_pending;

  // The queue changes only at an event, a launch or a loss, so its clock is gated by them.
  cg_cell u_cg_queue (
    .clk     (clk),
    .en      (field_event | drop_event | repeat_event | launch | (input_lost & (drop_pending | repeat_pending))),
    .test_en (test_en),
    .gclk    (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      field_pending <= 1'b0;
      drop_pending <= 1'b0;
      repeat_pending <= 1'b0;
      req_toggle <= 1'b0;
      req_code <= 2'b00;
    end else begin
      field_pending <= field_event | (field_pending & !field_launch);
      drop_pending <= !input_lost & (drop_event | (drop_pending & !drop_launch));
      repeat_pending <= !input_lost & (repeat_event | (repeat_pending & !repeat_launch));
      if (launch) begin
        req_toggle <= !req_toggle;
        req_code <= field_launch ? CODE_FIELD : drop_launch ? CODE_DROP : CODE_REPEAT;
      end
    end
  end

  sync_2ff #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // VIN_CLK SIDE
  elastic_fs_port u_fs_port (
    .vin_clk    (vin_clk),
    .rst_n_in   (both_rst_n),
    .req_toggle (req_toggle),
    .req_code   (req_code),
    .lost       (input_lost),
    .ack_toggle (ack_toggle),
    .fs_drop    (fs_drop),
    .fs_repeat  (fs_repeat)
  );

  // ASSERTIONS
  property p_launch_when_idle;
    @(posedge clk) disable iff (!rst_n)
      launch |-> idle;
  endproperty

  property p_code_stable_in_flight;
    @(posedge clk) disable iff (!rst_n)
      (!idle && !$past(idle)) |-> $stable(req_code);
  endproperty

  a_launch_when_idle : assert property (p_launch_when_idle);
  a_code_stable_in_flight : assert property (p_code_stable_in_flight);

endmodule
