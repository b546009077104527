// Asynchronous FIFO from the input clock into the core clock with Gray-coded pointers.
module vin_fifo #(
  parameter int WIDTH = 24,
  parameter int ADDR_BITS = 4
) (
  input  logic             wr_clk,                  // stops while no word arrives
  input  logic             wr_sync_clk,             // free-running write clock
  input  logic             wr_rst_n,
  input  logic             test_en,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             wr_done,
  output logic             wr_quarter,              // every fourth write
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [WIDTH-1:0]   mem [DEPTH];
  logic [ADDR_BITS:0] wr_bin;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] wr_bin_next;
  logic [ADDR_BITS:0] rd_gray_at_wr;
  logic [ADDR_BITS:0] rd_bin;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] rd_bin_next;
  logic [ADDR_BITS:0] wr_gray_at_rd;
  logic               write;

  // WRITE SIDE
  assign wr_full = wr_gray == {~rd_gray_at_wr[ADDR_BITS:ADDR_BITS-1], rd_gray_at_wr[ADDR_BITS-2:0]};
  assign write = wr_push & ~wr_full;
  assign wr_bin_next = wr_bin + 1'b1;
  assign wr_done = write;
  assign wr_quarter = wr_bin_next[ADDR_BITS-3:0] == '0;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // Each entry sits behind a gate of its own, so the storage is clocked only when it is written.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    cg_cell u_cg (
      .clk     (wr_clk),
      .en      (write && (wr_bin[ADDR_BITS-1:0] == ADDR_BITS'(entry))),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= wr_data;
    end

    assign mem[entry] = entry_q;
  end

  // The full flag must follow the reads while the write clock is stopped.
  sync_2ff #(
    .WIDTH (ADDR_BITS + 1)
  ) u_sync_rd_gray (
    .clk   (wr_sync_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  // READ SIDE
  // The read side pops on every cycle in which a word is present.
  assign rd_valid = rd_gray != wr_gray_at_rd;
  assign rd_data = mem[rd_bin[ADDR_BITS-1:0]];
  assign rd_bin_next = rd_bin + 1'b1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_valid) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  sync_2ff #(
    .WIDTH (ADDR_BITS + 1)
  ) u_sync_wr_gray (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

endmodule
