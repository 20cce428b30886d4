// ============================================================================
// sram_sp_256x64.sv   Registered wrapper of the 256x64 single-port RAM
// ============================================================================

module sram_sp_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;
  logic        read_done;
  logic [63:0] macro_rdata;

  // macro input registers
  always_ff @(posedge clk) begin
    ce_q    <= ce;
    we_q    <= we;
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (macro_rdata)
  );

  // read data register, loaded only by a read
  always_ff @(posedge clk) begin
    read_done <= ce_q & ~we_q;
    if (read_done)
      rdata <= macro_rdata;
  end

endmodule
