// BT.656 word formatter with timing reference codes and the clk27 output register.
module vout_format (
  input  logic        format_clk,         // clk edges that end a format_load cycle
  input  logic        word_clk,           // clk edges that end a word_load cycle
  input  logic        rst_n,
  input  logic        clk27,
  input  logic        cfg_standard,
  input  logic [10:0] h_count,
  input  logic        field_bit,
  input  logic        vblank,
  input  logic        pixel_on,
  input  logic [9:0]  pixel_value,
  output logic [9:0]  vout_data
);

  localparam logic [10:0] EAV_START = 11'd1440;
  localparam logic [10:0] EAV_END = 11'd1443;
  localparam logic [10:0] SAV_START_525 = 11'd1712;
  localparam logic [10:0] SAV_START_625 = 11'd1724;
  localparam logic [9:0]  CODE_MAX = 10'h3FB;
  localparam logic [9:0]  CODE_MIN = 10'h004;

  logic [10:0] sav_start;
  logic        eav_word;
  logic        sav_word;
  logic        reference_bit;
  logic [9:0]  status_word;
  logic        code_word;
  logic [9:0]  code_value;
  logic        chroma_slot;
  logic [9:0]  clipped;
  logic [9:0]  word_next;

  // TIMING REFERENCE DECODE
  assign sav_start = cfg_standard ? SAV_START_625 : SAV_START_525;
  assign eav_word = (h_count >= EAV_START) && (h_count <= EAV_END);
  assign sav_word = (h_count >= sav_start);
  assign reference_bit = !sav_word;
  assign status_word = {1'b1, field_bit, vblank, reference_bit, vblank ^ reference_bit, field_bit ^ reference_bit,
                        field_bit ^ vblank, field_bit ^ vblank ^ reference_bit, 2'b00};

  always_ff @(posedge format_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_word <= 1'b0;
      code_value <= 10'd0;
      chroma_slot <= 1'b1;
    end else begin
      code_word <= eav_word || sav_word;
      chroma_slot <= !h_count[0];
      case (h_count[1:0])
        2'd0: code_value <= 10'h3FF;
        2'd3: code_value <= status_word;
        default: code_value <= 10'h000;
      endcase
    end
  end

  // WORD SELECT
  always_comb begin
    if (pixel_value > CODE_MAX) begin
      clipped = CODE_MAX;
    end else if (pixel_value < CODE_MIN) begin
      clipped = CODE_MIN;
    end else begin
      clipped = pixel_value;
    end
  end

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_next <= 10'd0;
    end else begin
      if (code_word) begin
        word_next <= code_value;
      end else if (pixel_on) begin
        word_next <= clipped;
      end else if (chroma_slot) begin
        word_next <= castine_pkg::BLACK_C;
      end else begin
        word_next <= castine_pkg::BLACK_Y;
      end
    end
  end

  // OUTPUT REGISTER
  // These flops launch vout_data and must stay the last ones before the pads. word_next loads at
  // the end of the cycle before tick27, so it holds through the clk27 edge that samples it.
  always_ff @(posedge clk27 or negedge rst_n) begin
    if (!rst_n) begin
      vout_data <= 10'd0;
    end else begin
      vout_data <= word_next;
    end
  end

endmodule
