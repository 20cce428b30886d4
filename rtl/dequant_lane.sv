// ============================================================================
// dequant_lane.sv   One dequantizer lane, level to coefficient
// ============================================================================

module dequant_lane (
  input  logic        clk,
  input  logic        scale_load,
  input  logic        product_load,
  input  logic        result_load,
  input  logic [16:0] level,
  input  logic [7:0]  factor,
  input  logic [6:0]  level_scale,
  input  logic [11:0] rounding,
  input  logic [4:0]  shift,
  output logic [15:0] result
);

  // factor times level scale
  logic [14:0]        scale_next;
  logic [14:0]        scale;
  logic signed [16:0] scaled_level;

  assign scale_next = factor * level_scale;

  always_ff @(posedge clk) begin
    if (scale_load) begin
      scale <= scale_next;
      scaled_level <= level;
    end
  end

  // The product fits 32 bits, because 2^16 * 255 * 102 plus the rounding term is below 2^31.
  logic signed [15:0] scale_signed;
  logic signed [31:0] rounding_signed;
  logic signed [31:0] product_next;
  logic signed [31:0] product;

  assign scale_signed = {1'b0, scale};
  assign rounding_signed = {20'd0, rounding};
  assign product_next = scaled_level * scale_signed + rounding_signed;

  always_ff @(posedge clk) begin
    if (product_load)
      product <= product_next;
  end

  // The shift is applied as a right shift of the product times 32 by bdShift - qP / 6 + 5.
  logic signed [36:0] widened;
  logic signed [36:0] shifted;
  logic               fits;

  assign widened = {product, 5'd0};
  assign shifted = widened >>> shift;
  assign fits = (shifted[36:15] == {22{shifted[15]}});

  always_ff @(posedge clk) begin
    if (result_load)
      result <= fits ? shifted[15:0] : (shifted[36] ? 16'h8000 : 16'h7fff);
  end

endmodule
