// ============================================================================
// cfg_regs.sv   Configuration registers and scaling-list access
// ============================================================================

module cfg_regs #(
  parameter int ARRAY_MULTIPLIERS = 16
) (
  input  logic        clk_cfg,
  input  logic        cfg_rst,
  input  logic        scan_en,

  // AXI4-Lite port
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [15:0] cfg_awaddr,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [15:0] cfg_araddr,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,

  // core side
  output logic        cfg_mode,
  output logic [4:0]  err_clear,
  input  logic        status_busy,
  input  logic [4:0]  err_flags,
  input  logic [31:0] units_in,
  input  logic [31:0] units_out,
  output logic        list_req,
  output logic        list_sel,
  output logic        list_we,
  output logic [7:0]  list_addr,
  output logic [63:0] list_wdata,
  input  logic        list_ack,
  input  logic        list_err,
  input  logic [63:0] list_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4154_5131;

  logic        req_valid;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        resp_valid;
  logic        resp_error;
  logic [31:0] resp_rdata;
  logic        capture;
  logic        capture_clk;

  clock_gate u_cg (
    .clk         (clk_cfg),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  axi_lite_slave u_slave (
    .clk_cfg     (clk_cfg),
    .cfg_rst     (cfg_rst),
    .capture     (capture),
    .capture_clk (capture_clk),
    .awvalid     (cfg_awvalid),
    .awready     (cfg_awready),
    .awaddr      (cfg_awaddr),
    .wvalid      (cfg_wvalid),
    .wready      (cfg_wready),
    .wdata       (cfg_wdata),
    .wstrb       (cfg_wstrb),
    .bvalid      (cfg_bvalid),
    .bready      (cfg_bready),
    .bresp       (cfg_bresp),
    .arvalid     (cfg_arvalid),
    .arready     (cfg_arready),
    .araddr      (cfg_araddr),
    .rvalid      (cfg_rvalid),
    .rready      (cfg_rready),
    .rdata       (cfg_rdata),
    .rresp       (cfg_rresp),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_wstrb   (req_wstrb),
    .resp_valid  (resp_valid),
    .resp_error  (resp_error),
    .resp_rdata  (resp_rdata)
  );

  // address decode
  logic sel_id;
  logic sel_config;
  logic sel_status;
  logic sel_error;
  logic sel_units_in;
  logic sel_units_out;
  logic sel_caps;
  logic sel_list;
  logic sel_register;
  logic list_high;
  logic full_strobe;
  logic memory_access;
  logic staging_write;
  logic list_reject;

  assign sel_id        = req_addr == 16'h0000;
  assign sel_config    = req_addr == 16'h0004;
  assign sel_status    = req_addr == 16'h0008;
  assign sel_error     = req_addr == 16'h000C;
  assign sel_units_in  = req_addr == 16'h0010;
  assign sel_units_out = req_addr == 16'h0014;
  assign sel_caps      = req_addr == 16'h0018;
  assign sel_register  = sel_id | sel_config | sel_status | sel_error | sel_units_in | sel_units_out | sel_caps;

  // QLIST at 0x1000 and DQLIST at 0x2000, 2 KB each
  assign sel_list      = (req_addr[15:11] == 5'b00010 || req_addr[15:11] == 5'b00100) && req_addr[1:0] == 2'b00;
  assign list_high     = req_addr[2];
  assign full_strobe   = req_wstrb == 4'hF;

  assign memory_access = sel_list & (~req_write | (list_high & full_strobe));
  assign staging_write = sel_list & req_write & ~list_high & full_strobe;
  assign list_reject   = sel_list & req_write & ~full_strobe;

  // CONFIG
  always_ff @(posedge clk_cfg) begin
    if (cfg_rst)
      cfg_mode <= 1'b0;
    else if (req_valid & req_write & sel_config & req_wstrb[0])
      cfg_mode <= req_wdata[0];
  end

  // ERROR clear, one clk_cfg cycle
  always_ff @(posedge clk_cfg) begin
    if (cfg_rst)
      err_clear <= 5'd0;
    else if (req_valid & req_write & sel_error & req_wstrb[0])
      err_clear <= req_wdata[4:0];
    else
      err_clear <= 5'd0;
  end

  // low-half staging register
  logic [31:0] staging;

  always_ff @(posedge clk_cfg) begin
    if (cfg_rst)
      staging <= 32'd0;
    else if (req_valid & staging_write)
      staging <= req_wdata;
  end

  // A list request waits for list_ack to fall first, because a configuration
  // reset can abandon a handshake that the core is still finishing.
  always_ff @(posedge clk_cfg) begin
    if (cfg_rst)
      list_req <= 1'b0;
    else if (list_req & list_ack)
      list_req <= 1'b0;
    else if (req_valid & memory_access & ~list_ack)
      list_req <= 1'b1;
  end

  assign list_sel   = req_addr[13];
  assign list_we    = req_write;
  assign list_addr  = req_addr[10:3];
  assign list_wdata = {req_wdata, staging};

  // response
  logic [31:0] register_rdata;
  logic [31:0] list_half;

  always_comb begin
    register_rdata = 32'd0;
    if (sel_id)
      register_rdata = ID_VALUE;
    if (sel_config)
      register_rdata[0] = cfg_mode;
    if (sel_status)
      register_rdata[0] = status_busy;
    if (sel_error)
      register_rdata[4:0] = err_flags;
    if (sel_units_in)
      register_rdata = units_in;
    if (sel_units_out)
      register_rdata = units_out;
    if (sel_caps)
      register_rdata[7:0] = 8'(ARRAY_MULTIPLIERS);
  end

  assign list_half = list_high ? list_rdata[63:32] : list_rdata[31:0];

  assign resp_valid = req_valid & (~memory_access | (list_req & list_ack));
  assign resp_error = memory_access ? list_err : (list_reject | ~(sel_register | sel_list));
  assign resp_rdata = memory_access ? (list_err ? 32'd0 : list_half) : register_rdata;

endmodule
