// SPI master that sends the 16-bit DAC word, most significant bit first.
module spi_master (
  input  logic        clk,                // core_clk
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        spi_clk,
  input  logic        tick_spi,
  input  logic        start,
  input  logic [15:0] word,
  output logic        dac_mosi,           // spi_clk
  output logic        dac_cs_n            // spi_clk
);

  logic        slot;
  logic        pending;
  logic        active;
  logic [3:0]  bit_count;
  logic [15:0] shift;
  logic        mosi_next;
  logic        cs_n_next;
  logic        frame_clk;

  // BIT SLOTS
  // The next bit is set up in the cycle after tick_spi, one core cycle after a spi_clk rising
  // edge, and holds for the nine cycles up to the edge that launches it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 1'b0;
    end else begin
      slot <= tick_spi;
    end
  end

  // The frame moves only in a bit slot or at a start.
  cg_cell u_cg_frame (
    .clk     (clk),
    .en      (slot | start),
    .test_en (test_en),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (start) begin
      pending <= 1'b1;
    end else if (slot && !active) begin
      pending <= 1'b0;
    end
  end

  // FRAME
  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      bit_count <= 4'd0;
      shift <= 16'd0;
      mosi_next <= 1'b0;
      cs_n_next <= 1'b1;
    end else if (slot) begin
      if (active) begin
        if (bit_count == 4'd15) begin
          active <= 1'b0;
          mosi_next <= 1'b0;
          cs_n_next <= 1'b1;
        end else begin
          bit_count <= bit_count + 4'd1;
          mosi_next <= shift[15];
          shift <= {shift[14:0], 1'b0};
        end
      end else if (pending) begin
        active <= 1'b1;
        bit_count <= 4'd0;
        mosi_next <= word[15];
        shift <= {word[14:0], 1'b0};
        cs_n_next <= 1'b0;
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_mosi <= 1'b0;
      dac_cs_n <= 1'b1;
    end else begin
      dac_mosi <= mosi_next;
      dac_cs_n <= cs_n_next;
    end
  end

endmodule
