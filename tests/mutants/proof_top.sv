// ============================================================================
// proof_top.sv   Reset and ports of the merged transform array miter
// ============================================================================

module proof_top (
  input logic        clk,
  input logic        rst,
  input logic        scan_en,
  input logic        in_valid,
  input logic [63:0] in_data,
  input logic        in_last,
  input logic [39:0] in_cmd,
  input logic        out_ready
);

  logic        in_ready;
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_last;
  logic [15:0] out_tag;

  equiv u_miter (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_last   (in_last),
    .in_cmd    (in_cmd),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_last  (out_last),
    .out_tag   (out_tag)
  );

  // The first edge is a reset edge. Later resets, scan_en and the data
  // inputs are left free.
  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) assume (rst);
  end

endmodule
