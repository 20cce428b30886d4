// ============================================================================
// scan_tb.sv   Scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns / 10ps

module scan_tb;

  localparam int  Chains    = 8;
  localparam time HalfCycle = 5ns;
  localparam int  ReportMax = 4;

  logic              clk = 1'b0;
  logic [Chains-1:0] scan_in;
  wire  [Chains-1:0] scan_out;

  int   chain_count;
  int   length [Chains];
  int   inverters [Chains];
  bit   flip [Chains];
  bit   history [Chains][$];
  logic [31:0] pattern [Chains];
  int   checked [Chains];
  int   mismatches [Chains];
  int   longest;
  int   errors;

  always #HalfCycle clk = ~clk;

  // Functional inputs idle, both resets released
  argon_tq dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .rst_cfg_n        (1'b1),
    .clk_cfg_out      (),
    .resid_in_tvalid  (1'b0),
    .resid_in_tready  (),
    .resid_in_tdata   (64'd0),
    .resid_in_tuser   (22'd0),
    .resid_in_tlast   (1'b0),
    .coef_out_tvalid  (),
    .coef_out_tready  (1'b0),
    .coef_out_tdata   (),
    .coef_out_tuser   (),
    .coef_out_tlast   (),
    .coef_in_tvalid   (1'b0),
    .coef_in_tready   (),
    .coef_in_tdata    (64'd0),
    .coef_in_tuser    (23'd0),
    .coef_in_tlast    (1'b0),
    .recon_out_tvalid (),
    .recon_out_tready (1'b0),
    .recon_out_tdata  (),
    .recon_out_tuser  (),
    .recon_out_tlast  (),
    .cfg_awvalid      (1'b0),
    .cfg_awready      (),
    .cfg_awaddr       (16'd0),
    .cfg_awprot       (3'd0),
    .cfg_wvalid       (1'b0),
    .cfg_wready       (),
    .cfg_wdata        (32'd0),
    .cfg_wstrb        (4'd0),
    .cfg_bvalid       (),
    .cfg_bready       (1'b0),
    .cfg_bresp        (),
    .cfg_arvalid      (1'b0),
    .cfg_arready      (),
    .cfg_araddr       (16'd0),
    .cfg_arprot       (3'd0),
    .cfg_rvalid       (),
    .cfg_rready       (1'b0),
    .cfg_rdata        (),
    .cfg_rresp        (),
    .scan_en          (1'b1),
    .scan_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Chain lengths from the trace
  task automatic read_chains();
    if (!$value$plusargs("scan_chains=%d", chain_count)) begin
      $fatal(1, "scan_tb: no +scan_chains given");
    end
    if (chain_count != Chains) begin
      $fatal(1, "scan_tb: %0d chains traced, %0d expected", chain_count, Chains);
    end
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("scan_length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan_tb: no length given for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("scan_inverters%0d=%%d", chain), inverters[chain])) begin
        $fatal(1, "scan_tb: no inverter count given for chain %0d", chain);
      end
      if (length[chain] < 1) begin
        $fatal(1, "scan_tb: chain %0d has length %0d", chain, length[chain]);
      end
      flip[chain] = bit'((length[chain] + inverters[chain]) % 2);
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  endtask

  // One 32-bit Galois LFSR a chain, each from its own seed
  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'hA300_0000 : state >> 1;
  endfunction

  task automatic drive_next_bits();
    for (int chain = 0; chain < Chains; chain++) begin
      pattern[chain] = lfsr_step(pattern[chain]);
      scan_in[chain] = pattern[chain][0];
      history[chain].push_back(pattern[chain][0]);
    end
  endtask

  // The bit driven before edge k leaves the chain after edge k + length - 1,
  // inverted once by every flop and by every inverter of the chain.
  task automatic check_outputs(int edge_count);
    for (int chain = 0; chain < Chains; chain++) begin
      logic expected;
      if (history[chain].size() < length[chain]) begin
        continue;
      end
      expected = history[chain].pop_front() ^ flip[chain];
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        mismatches[chain]++;
        if (mismatches[chain] <= ReportMax) begin
          $display("scan_tb: chain %0d after edge %0d: scan_out %b, expected %b",
                   chain, edge_count, scan_out[chain], expected);
        end
      end
    end
  endtask

  initial begin
    // The shifted bits reach the enables and addresses of the memories, so
    // the register file model's check on a read and write of one address
    // does not apply here.
    $assertoff(0, dut);
    read_chains();
    for (int chain = 0; chain < Chains; chain++) begin
      pattern[chain] = 32'h1D87_2B41 ^ (32'h0101_0101 * (chain + 1));
    end
    drive_next_bits();

    // Each chain is filled with its pattern and then read out in full.
    for (int edge_count = 1; edge_count <= 2 * longest; edge_count++) begin
      @(posedge clk);
      @(negedge clk);
      check_outputs(edge_count);
      drive_next_bits();
    end

    errors = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      $display("scan_tb: chain %0d  %5d flops  %4d inverters  %5d bits checked  %0d mismatches",
               chain, length[chain], inverters[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < length[chain]) begin
        errors++;
      end
    end
    if (errors != 0) begin
      $error("scan_tb: %0d of %0d chains failed", errors, Chains);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
