// ============================================================================
// array_round.sv   Arithmetic shift and 16-bit saturation
// ============================================================================

module array_round #(
  parameter int VALUE_W = 29
) (
  input  logic signed [VALUE_W-1:0] value,
  input  logic [3:0]                shift,
  output logic signed [15:0]        result
);

  logic signed [VALUE_W-1:0] shifted;

  // the rounding offset is already in value
  assign shifted = value >>> shift;

  always_comb begin
    if (shifted > VALUE_W'(32767)) begin
      result = 16'sd32767;
    end else if (shifted < -VALUE_W'(32768)) begin
      result = -16'sd32768;
    end else begin
      result = shifted[15:0];
    end
  end

endmodule
