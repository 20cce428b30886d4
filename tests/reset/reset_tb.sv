// ============================================================================
// reset_tb.sv   Control outputs known after reset from unknown state
// ============================================================================

`timescale 1ns / 10ps

module reset_tb;

  localparam time HalfCycle   = 5ns;
  localparam time SampleDelay = 2.5ns;
  localparam int  ResetEdges  = 4;
  localparam int  CoreEdge    = 7;
  localparam int  WatchEdges  = 40;
  localparam int  ReportMax   = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  wire        clk_cfg_out;
  wire        resid_in_tready;
  wire        coef_out_tvalid;
  wire        coef_out_tlast;
  wire        coef_in_tready;
  wire        recon_out_tvalid;
  wire        recon_out_tlast;
  wire        cfg_awready;
  wire        cfg_wready;
  wire        cfg_bvalid;
  wire  [1:0] cfg_bresp;
  wire        cfg_arready;
  wire        cfg_rvalid;
  wire  [1:0] cfg_rresp;

  int edge_count;
  int unknowns;
  int samples;

  always #HalfCycle clk = ~clk;

  // Functional mode, every input idle
  argon_tq dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_cfg_n        (rst_cfg_n),
    .clk_cfg_out      (clk_cfg_out),
    .resid_in_tvalid  (1'b0),
    .resid_in_tready  (resid_in_tready),
    .resid_in_tdata   (64'd0),
    .resid_in_tuser   (22'd0),
    .resid_in_tlast   (1'b0),
    .coef_out_tvalid  (coef_out_tvalid),
    .coef_out_tready  (1'b0),
    .coef_out_tdata   (),
    .coef_out_tuser   (),
    .coef_out_tlast   (coef_out_tlast),
    .coef_in_tvalid   (1'b0),
    .coef_in_tready   (coef_in_tready),
    .coef_in_tdata    (64'd0),
    .coef_in_tuser    (23'd0),
    .coef_in_tlast    (1'b0),
    .recon_out_tvalid (recon_out_tvalid),
    .recon_out_tready (1'b0),
    .recon_out_tdata  (),
    .recon_out_tuser  (),
    .recon_out_tlast  (recon_out_tlast),
    .cfg_awvalid      (1'b0),
    .cfg_awready      (cfg_awready),
    .cfg_awaddr       (16'd0),
    .cfg_awprot       (3'd0),
    .cfg_wvalid       (1'b0),
    .cfg_wready       (cfg_wready),
    .cfg_wdata        (32'd0),
    .cfg_wstrb        (4'd0),
    .cfg_bvalid       (cfg_bvalid),
    .cfg_bready       (1'b0),
    .cfg_bresp        (cfg_bresp),
    .cfg_arvalid      (1'b0),
    .cfg_arready      (cfg_arready),
    .cfg_araddr       (16'd0),
    .cfg_arprot       (3'd0),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rready       (1'b0),
    .cfg_rdata        (),
    .cfg_rresp        (cfg_rresp),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (8'd0),
    .scan_out         ()
  );

  task automatic check_bit(string name, logic value, string phase);
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= ReportMax) begin
        $display("reset_tb: %s is %b %s edge %0d", name, value, phase, edge_count);
      end
    end
  endtask

  // Data outputs are qualified by their valids, and scan_out carries no
  // function in functional mode, so neither is checked.
  task automatic check_controls(string phase);
    check_bit("clk_cfg_out", clk_cfg_out, phase);
    check_bit("resid_in_tready", resid_in_tready, phase);
    check_bit("coef_out_tvalid", coef_out_tvalid, phase);
    check_bit("coef_out_tlast", coef_out_tlast, phase);
    check_bit("coef_in_tready", coef_in_tready, phase);
    check_bit("recon_out_tvalid", recon_out_tvalid, phase);
    check_bit("recon_out_tlast", recon_out_tlast, phase);
    check_bit("cfg_awready", cfg_awready, phase);
    check_bit("cfg_wready", cfg_wready, phase);
    check_bit("cfg_bvalid", cfg_bvalid, phase);
    check_bit("cfg_bresp[1]", cfg_bresp[1], phase);
    check_bit("cfg_bresp[0]", cfg_bresp[0], phase);
    check_bit("cfg_arready", cfg_arready, phase);
    check_bit("cfg_rvalid", cfg_rvalid, phase);
    check_bit("cfg_rresp[1]", cfg_rresp[1], phase);
    check_bit("cfg_rresp[0]", cfg_rresp[0], phase);
  endtask

  initial begin
    unknowns = 0;
    samples = 0;

    // Both resets low from power-up for their minimum length, then released
    // together away from the clock edge
    repeat (ResetEdges) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    rst_cfg_n = 1'b1;

    // Edge 1 is the first that samples rst_n high.
    edge_count = 0;
    while (edge_count < CoreEdge) begin
      @(posedge clk);
      edge_count++;
    end

    // From edge 7 on, in the high and the low phase of clk
    repeat (WatchEdges) begin
      #SampleDelay;
      check_controls("in the high phase after");
      @(negedge clk);
      #SampleDelay;
      check_controls("in the low phase after");
      @(posedge clk);
      edge_count++;
    end

    $display("reset_tb: %0d samples from edge %0d to edge %0d, %0d unknown",
             samples, CoreEdge, edge_count - 1, unknowns);
    if (unknowns != 0) begin
      $error("reset_tb: %0d control output samples are unknown after the reset", unknowns);
      $display("RESET FAIL");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
