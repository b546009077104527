// Tap selection, multipliers, adder tree and clipping of the vertical scaler.
module vscale_filter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  // STAGE 3
  input  logic             in_valid,
  input  logic [19:0]      in_data,               // newest row, taken live
  input  logic             in_sol,
  input  logic             in_eol,
  input  logic             in_sof,
  input  logic             in_field,
  input  logic [8:0]       in_line,
  input  logic [1:0]       in_pos,
  input  logic [5:0]       in_sel,
  input  logic             in_flush,
  input  logic             in_bypass,
  input  logic [3:0][63:0] line_rdata,
  input  logic [63:0]      coef_rdata,

  // OUTPUT STREAM
  output logic             busy,                  // a sample is in stages 4 to 7
  output logic             out_next,              // vs_valid at the next edge
  output logic             vs_valid,
  output logic [19:0]      vs_data,
  output logic             vs_sol,
  output logic             vs_eol,
  output logic             vs_sof,
  output logic             vs_field,
  output logic [8:0]       vs_line
);

  logic [2:0][63:0]   tap_word;
  logic [2:0][19:0]   tap_pixel;
  logic [19:0]        newest;

  // STAGE 4
  logic               s4_valid;
  logic [3:0][19:0]   s4_tap;
  logic [19:0]        s4_newest;
  logic [2:0][19:0]   s4_held;
  logic [3:0][9:0]    s4_coef;
  logic               s4_sol;
  logic               s4_eol;
  logic               s4_sof;
  logic               s4_field;
  logic [8:0]         s4_line;
  logic               s4_bypass;

  // STAGE 5
  logic               s5_valid;
  logic [3:0][20:0]   s5_product_y;
  logic [3:0][20:0]   s5_product_c;
  logic [19:0]        s5_pixel;
  logic               s5_sol;
  logic               s5_eol;
  logic               s5_sof;
  logic               s5_field;
  logic [8:0]         s5_line;
  logic               s5_bypass;

  // STAGE 6
  logic               s6_valid;
  logic [1:0][21:0]   s6_sum_y;
  logic [1:0][21:0]   s6_sum_c;
  logic [19:0]        s6_pixel;
  logic               s6_sol;
  logic               s6_eol;
  logic               s6_sof;
  logic               s6_field;
  logic [8:0]         s6_line;
  logic               s6_bypass;

  logic [22:0]        total_y;
  logic [22:0]        total_c;
  logic [9:0]         clip_y;
  logic [9:0]         clip_c;

  // TAP SELECT
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      tap_word[k] = line_rdata[in_sel[2*k +: 2]];
      case (in_pos)
        2'd1: tap_pixel[k] = tap_word[k][39:20];
        2'd2: tap_pixel[k] = tap_word[k][59:40];
        default: tap_pixel[k] = tap_word[k][19:0];
      endcase
    end
  end

  // During a flush the newest tap is the last row, which tap 2 already holds.
  assign newest = in_flush ? tap_pixel[2] : in_data;

  // STAGE 4 REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      vs_valid <= 1'b0;
    end else begin
      s4_valid <= in_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      vs_valid <= s6_valid;
    end
  end

  // CLOCK GATES
  // The tap, multiplier and adder registers get a clock only for a filtered sample, never in
  // bypass, so their own gates see no clock edge at 1:1.
  logic clk_taps;
  logic clk_product;
  logic clk_sum;

  cg_cell u_cg_taps (
    .clk     (clk),
    .en      (in_valid & ~in_bypass),
    .test_en (test_en),
    .gclk    (clk_taps)
  );

  cg_cell u_cg_product (
    .clk     (clk),
    .en      (s4_valid & ~s4_bypass),
    .test_en (test_en),
    .gclk    (clk_product)
  );

  cg_cell u_cg_sum (
    .clk     (clk),
    .en      (s5_valid & ~s5_bypass),
    .test_en (test_en),
    .gclk    (clk_sum)
  );

  always_ff @(posedge clk) begin
    if (in_valid) begin
      s4_newest <= newest;
      s4_sol <= in_sol;
      s4_eol <= in_eol;
      s4_sof <= in_sof;
      s4_field <= in_field;
      s4_line <= in_line;
      s4_bypass <= in_bypass;
    end
  end

  always_ff @(posedge clk_taps) begin
    s4_held <= tap_pixel;
    if (in_sol) begin
      for (int k = 0; k < 4; k++) begin
        s4_coef[k] <= coef_rdata[16*k +: 10];
      end
    end
  end

  assign s4_tap = {s4_newest, s4_held};
  assign busy = s4_valid | s5_valid | s6_valid | vs_valid;
  assign out_next = s6_valid;

  // STAGE 5 PRODUCTS
  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_sol <= s4_sol;
      s5_eol <= s4_eol;
      s5_sof <= s4_sof;
      s5_field <= s4_field;
      s5_line <= s4_line;
      s5_bypass <= s4_bypass;
    end
    if (s4_valid && s4_bypass) begin
      s5_pixel <= s4_tap[3];
    end
  end

  always_ff @(posedge clk_product) begin
    for (int k = 0; k < 4; k++) begin
      s5_product_y[k] <= $signed(s4_coef[k]) * $signed({1'b0, s4_tap[k][19:10]});
      s5_product_c[k] <= $signed(s4_coef[k]) * $signed({1'b0, s4_tap[k][9:0]});
    end
  end

  // STAGE 6 PAIR SUMS
  // The rounding constant joins the second pair so that the last stage adds only two terms.
  always_ff @(posedge clk) begin
    if (s5_valid) begin
      s6_sol <= s5_sol;
      s6_eol <= s5_eol;
      s6_sof <= s5_sof;
      s6_field <= s5_field;
      s6_line <= s5_line;
      s6_bypass <= s5_bypass;
    end
    if (s5_valid && s5_bypass) begin
      s6_pixel <= s5_pixel;
    end
  end

  always_ff @(posedge clk_sum) begin
    s6_sum_y[0] <= 22'($signed(s5_product_y[0])) + 22'($signed(s5_product_y[1]));
    s6_sum_y[1] <= 22'($signed(s5_product_y[2])) + 22'($signed(s5_product_y[3])) + 22'd128;
    s6_sum_c[0] <= 22'($signed(s5_product_c[0])) + 22'($signed(s5_product_c[1]));
    s6_sum_c[1] <= 22'($signed(s5_product_c[2])) + 22'($signed(s5_product_c[3])) + 22'd128;
  end

  // STAGE 7 ROUND AND CLIP
  assign total_y = 23'($signed(s6_sum_y[0])) + 23'($signed(s6_sum_y[1]));
  assign total_c = 23'($signed(s6_sum_c[0])) + 23'($signed(s6_sum_c[1]));

  vscale_clip u_clip_y (
    .total  (total_y),
    .sample (clip_y)
  );

  vscale_clip u_clip_c (
    .total  (total_c),
    .sample (clip_c)
  );

  always_ff @(posedge clk) begin
    if (s6_valid) begin
      vs_data <= s6_bypass ? s6_pixel : {clip_y, clip_c};
      vs_sol <= s6_sol;
      vs_eol <= s6_eol;
      vs_sof <= s6_sof;
      vs_field <= s6_field;
      vs_line <= s6_line;
    end
  end

endmodule
