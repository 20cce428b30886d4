// ============================================================================
// scan_order.sv   Subblock walk in reverse diagonal coding order
// ============================================================================

module scan_order (
  input  logic       clk,
  input  logic       rst,
  input  logic       load,
  input  logic       step,
  input  logic [2:0] last_x,
  input  logic [2:0] last_y,
  output logic [2:0] sx,
  output logic [2:0] sy,
  output logic       at_origin
);

  logic [3:0] diagonal;
  logic [3:0] next_x;

  // next diagonal starts at its top-right end
  assign diagonal = {1'b0, sx} + {1'b0, sy} - 4'd1;
  assign next_x   = (diagonal > {1'b0, last_x}) ? {1'b0, last_x} : diagonal;

  always_ff @(posedge clk) begin
    if (rst) begin
      sx <= 3'd0;
      sy <= 3'd0;
    end else if (load) begin
      sx <= last_x;
      sy <= last_y;
    end else if (step) begin
      if (sx != 3'd0 && sy != last_y) begin
        sx <= sx - 3'd1;
        sy <= sy + 3'd1;
      end else begin
        sx <= next_x[2:0];
        sy <= diagonal[2:0] - next_x[2:0];
      end
    end
  end

  assign at_origin = (sx == 3'd0) && (sy == 3'd0);

endmodule
