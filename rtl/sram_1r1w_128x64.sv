// ============================================================================
// sram_1r1w_128x64.sv   Registered wrapper of the 128x64 register file
// ============================================================================

module sram_1r1w_128x64 (
  input  logic        clk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [3:0]  wmask
);

  logic        ren_q;
  logic [6:0]  raddr_q;
  logic        wen_q;
  logic [6:0]  waddr_q;
  logic [63:0] wdata_q;
  logic [3:0]  wmask_q;
  logic        read_done;
  logic [63:0] macro_rdata;
  logic [63:0] macro_wmask;

  // macro input registers
  always_ff @(posedge clk) begin
    ren_q   <= ren;
    raddr_q <= raddr;
    wen_q   <= wen;
    waddr_q <= waddr;
    wdata_q <= wdata;
    wmask_q <= wmask;
  end

  assign macro_wmask = {{16{wmask_q[3]}}, {16{wmask_q[2]}}, {16{wmask_q[1]}}, {16{wmask_q[0]}}};

  fakeregfile_128x64 u_ram (
    .rclk      (clk),
    .ren_in    (ren_q),
    .raddr_in  (raddr_q),
    .rdata_out (macro_rdata),
    .wclk      (clk),
    .wen_in    (wen_q),
    .waddr_in  (waddr_q),
    .wdata_in  (wdata_q),
    .wmask_in  (macro_wmask)
  );

  // read data register, loaded only by a read
  always_ff @(posedge clk) begin
    read_done <= ren_q;
    if (read_done)
      rdata <= macro_rdata;
  end

endmodule
