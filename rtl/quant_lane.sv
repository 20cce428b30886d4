// ============================================================================
// quant_lane.sv   One quantizer lane, scale to level
// ============================================================================

module quant_lane (
  input  logic        clk,
  input  logic        scale_load,
  input  logic        product_load,
  input  logic        level_load,
  input  logic [15:0] coefficient,
  input  logic [7:0]  weight,
  input  logic [14:0] step,
  input  logic [27:0] offset,
  input  logic [4:0]  shift,
  output logic [15:0] level
);

  // magnitude and scale
  logic [15:0] magnitude;
  logic        negative;
  logic [22:0] weighted_step;
  logic [18:0] scale;

  assign weighted_step = step * weight;

  always_ff @(posedge clk) begin
    if (scale_load) begin
      magnitude <= coefficient[15] ? 16'(-coefficient) : coefficient;
      negative <= coefficient[15];
      scale <= weighted_step[22:4];
    end
  end

  // Bits below 13 are dropped here because qbits is never below 13.
  logic [33:0] product;
  logic [20:0] product_high;
  logic        product_negative;

  assign product = magnitude * scale + {6'd0, offset};

  always_ff @(posedge clk) begin
    if (product_load) begin
      product_high <= product[33:13];
      product_negative <= negative;
    end
  end

  // shift, clip and sign
  logic [20:0] shifted;
  logic [14:0] clipped;

  assign shifted = product_high >> shift;
  assign clipped = (shifted[20:15] != 6'd0) ? 15'h7fff : shifted[14:0];

  always_ff @(posedge clk) begin
    if (level_load)
      level <= product_negative ? -{1'b0, clipped} : {1'b0, clipped};
  end

endmodule
