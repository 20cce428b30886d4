// ============================================================================
// register_transpose.sv   4x4 register transpose for small units
// ============================================================================

module register_transpose (
  input  logic        clk,
  input  logic        rst,
  input  logic        write,
  input  logic [1:0]  write_index,
  input  logic [63:0] write_data,
  input  logic [1:0]  read_index,
  output logic [63:0] read_data
);

  logic [63:0] line [4];

  always_ff @(posedge clk) begin
    if (rst)
      line <= '{default: '0};
    else if (write)
      line[write_index] <= write_data;
  end

  // lane k of the result is lane read_index of line k
  always_comb begin
    for (int k = 0; k < 4; k++)
      read_data[16*k +: 16] = line[k][16*read_index +: 16];
  end

endmodule
