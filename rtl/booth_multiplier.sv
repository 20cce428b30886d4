// ============================================================================
// booth_multiplier.sv   Radix-4 Booth multiplier on recoded digits
// ============================================================================

module booth_multiplier #(
  parameter int OPERAND_W = 20,
  parameter int PRODUCT_W = 28
) (
  input  logic signed [OPERAND_W-1:0] operand,
  input  logic [3:0]                  digit_neg,
  input  logic [3:0]                  digit_one,
  input  logic [3:0]                  digit_two,
  output logic signed [PRODUCT_W-1:0] product
);

  localparam int PARTIAL_W = OPERAND_W + 1;

  logic signed [PARTIAL_W-1:0] single_x;
  logic signed [PARTIAL_W-1:0] double_x;
  logic signed [PRODUCT_W-1:0] partial [4];
  logic signed [PRODUCT_W-1:0] correction;

  assign single_x = PARTIAL_W'(operand);
  assign double_x = {operand, 1'b0};

  // partial products, inverted for negative digits
  for (genvar i = 0; i < 4; i++) begin : g_partial
    logic signed [PARTIAL_W-1:0] selected;
    logic signed [PARTIAL_W-1:0] flipped;

    assign selected = digit_one[i] ? single_x : (digit_two[i] ? double_x : '0);
    assign flipped = selected ^ {PARTIAL_W{digit_neg[i]}};
    assign partial[i] = PRODUCT_W'(flipped) <<< (2 * i);
  end

  // the +1 of each inverted partial product
  always_comb begin
    correction = '0;
    for (int i = 0; i < 4; i++) begin
      correction[2*i] = digit_neg[i];
    end
  end

  assign product = partial[0] + partial[1] + partial[2] + partial[3] + correction;

endmodule
