// ============================================================================
// axi_lite_slave.sv   AXI4-Lite slave, one transaction at a time
// ============================================================================

module axi_lite_slave (
  input  logic        clk_cfg,
  input  logic        cfg_rst,
  output logic        capture,
  input  logic        capture_clk,

  input  logic        awvalid,
  output logic        awready,
  input  logic [15:0] awaddr,
  input  logic        wvalid,
  output logic        wready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  output logic        bvalid,
  input  logic        bready,
  output logic [1:0]  bresp,
  input  logic        arvalid,
  output logic        arready,
  input  logic [15:0] araddr,
  output logic        rvalid,
  input  logic        rready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,

  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        resp_valid,
  input  logic        resp_error,
  input  logic [31:0] resp_rdata
);

  logic write_accept;
  logic read_accept;
  logic executing;
  logic bvalid_q;
  logic rvalid_q;
  logic response_error;
  logic idle;

  // transaction state
  assign idle = ~(write_accept | read_accept | executing | bvalid_q | rvalid_q);

  // READY comes from a register, so a write is accepted only after AW and W
  // have both been seen valid. It takes priority over a read presented in
  // the same cycle.
  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      write_accept <= 1'b0;
      read_accept  <= 1'b0;
      executing    <= 1'b0;
      bvalid_q     <= 1'b0;
      rvalid_q     <= 1'b0;
    end
    else begin
      write_accept <= idle & awvalid & wvalid;
      read_accept  <= idle & ~(awvalid & wvalid) & arvalid;

      if (write_accept | read_accept)
        executing <= 1'b1;
      else if (resp_valid)
        executing <= 1'b0;

      if (resp_valid & req_write)
        bvalid_q <= 1'b1;
      else if (bready)
        bvalid_q <= 1'b0;

      if (resp_valid & ~req_write)
        rvalid_q <= 1'b1;
      else if (rready)
        rvalid_q <= 1'b0;
    end
  end

  // request capture, on a clock gated by capture
  assign capture = write_accept | read_accept;

  always_ff @(posedge capture_clk) begin
    req_write <= write_accept;
    req_addr  <= write_accept ? awaddr : araddr;
    req_wdata <= wdata;
    req_wstrb <= wstrb;
  end

  assign req_valid = executing;

  // response, taken while req_valid is 1
  always_ff @(posedge clk_cfg) begin
    if (cfg_rst)
      response_error <= 1'b0;
    else if (resp_valid)
      response_error <= resp_error;
  end

  always_ff @(posedge clk_cfg) begin
    if (resp_valid)
      rdata <= resp_rdata;
  end

  assign bresp = {response_error, 1'b0};
  assign rresp = {response_error, 1'b0};

  // no handshake while the configuration domain is in reset
  assign awready = write_accept & ~cfg_rst;
  assign wready  = write_accept & ~cfg_rst;
  assign arready = read_accept & ~cfg_rst;
  assign bvalid  = bvalid_q & ~cfg_rst;
  assign rvalid  = rvalid_q & ~cfg_rst;

endmodule
