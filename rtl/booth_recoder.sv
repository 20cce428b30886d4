// ============================================================================
// booth_recoder.sv   Radix-4 Booth digits of a coefficient
// ============================================================================

module booth_recoder (
  input  logic signed [7:0] coef,
  input  logic              negate,
  output logic [3:0]        digit_neg,
  output logic [3:0]        digit_one,
  output logic [3:0]        digit_two
);

  logic [8:0] bits;

  assign bits = {coef, 1'b0};

  for (genvar i = 0; i < 4; i++) begin : g_digit
    logic [2:0] triple;

    assign triple = bits[2*i+2 -: 3];
    assign digit_one[i] = triple[1] ^ triple[0];
    assign digit_two[i] = (triple == 3'b011) || (triple == 3'b100);
    assign digit_neg[i] = triple[2] ^ negate;
  end

endmodule
