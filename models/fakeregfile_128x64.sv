// ============================================================================
// fakeregfile_128x64.sv   Simulation model of the 128x64 register file
// ============================================================================

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // write port, masked per bit
  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // The macro does not define a read of the address written on the same
  // edge, so the model returns unknown data, which the scoreboard then
  // catches. It raises no error of its own, because from an arbitrary start
  // state the enable registers in front of it collide on the first edges,
  // before any reset has acted.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && raddr_in == waddr_in)
        rdata_out <= 'x;
      else
        rdata_out <= memory[raddr_in];
    end
  end

endmodule
