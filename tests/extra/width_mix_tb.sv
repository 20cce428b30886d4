// ============================================================================
// width_mix_tb.sv   Encode units of changing width, slow sinks
// ============================================================================

module width_mix_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tq_model_pkg::*;
  import tq_bench_pkg::*;

  localparam logic [15:0] ADDR_CONFIG    = 16'h0004;
  localparam logic [15:0] ADDR_STATUS    = 16'h0008;
  localparam logic [15:0] ADDR_ERROR     = 16'h000C;
  localparam logic [15:0] ADDR_UNITS_IN  = 16'h0010;
  localparam logic [15:0] ADDR_UNITS_OUT = 16'h0014;

  localparam int STALL_LIMIT = 20000;
  localparam int RUN_LIMIT   = 400000;
  localparam int ERROR_LIMIT = 24;

  // ==========================================================================
  // Clock, resets and ports
  // ==========================================================================

  logic   clk = 1'b0;
  logic   sample = 1'b0;
  logic   rst_n = 1'b0;
  logic   rst_cfg_n = 1'b0;
  longint cycle = 0;
  real    period_ns = 1.111;

  wire        clk_cfg_out;

  wire        resid_in_tvalid;
  wire        resid_in_tready;
  wire [63:0] resid_in_tdata;
  wire [21:0] resid_in_tuser;
  wire        resid_in_tlast;

  wire        coef_out_tvalid;
  wire        coef_out_tready;
  wire [63:0] coef_out_tdata;
  wire [21:0] coef_out_tuser;
  wire        coef_out_tlast;

  wire        coef_in_tvalid;
  wire        coef_in_tready;
  wire [63:0] coef_in_tdata;
  wire [22:0] coef_in_tuser;
  wire        coef_in_tlast;

  wire        recon_out_tvalid;
  wire        recon_out_tready;
  wire [63:0] recon_out_tdata;
  wire [22:0] recon_out_tuser;
  wire        recon_out_tlast;

  wire        cfg_awvalid;
  wire        cfg_awready;
  wire [15:0] cfg_awaddr;
  wire [2:0]  cfg_awprot;
  wire        cfg_wvalid;
  wire        cfg_wready;
  wire [31:0] cfg_wdata;
  wire [3:0]  cfg_wstrb;
  wire        cfg_bvalid;
  wire        cfg_bready;
  wire [1:0]  cfg_bresp;
  wire        cfg_arvalid;
  wire        cfg_arready;
  wire [15:0] cfg_araddr;
  wire [2:0]  cfg_arprot;
  wire        cfg_rvalid;
  wire        cfg_rready;
  wire [31:0] cfg_rdata;
  wire [1:0]  cfg_rresp;

  wire [7:0]  scan_out;

  logic       streams_checked = 1'b0;
  logic       streams_scored = 1'b0;

  // ==========================================================================
  // Design and bench components
  // ==========================================================================

  argon_tq dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_cfg_n        (rst_cfg_n),
    .clk_cfg_out      (clk_cfg_out),
    .resid_in_tvalid  (resid_in_tvalid),
    .resid_in_tready  (resid_in_tready),
    .resid_in_tdata   (resid_in_tdata),
    .resid_in_tuser   (resid_in_tuser),
    .resid_in_tlast   (resid_in_tlast),
    .coef_out_tvalid  (coef_out_tvalid),
    .coef_out_tready  (coef_out_tready),
    .coef_out_tdata   (coef_out_tdata),
    .coef_out_tuser   (coef_out_tuser),
    .coef_out_tlast   (coef_out_tlast),
    .coef_in_tvalid   (coef_in_tvalid),
    .coef_in_tready   (coef_in_tready),
    .coef_in_tdata    (coef_in_tdata),
    .coef_in_tuser    (coef_in_tuser),
    .coef_in_tlast    (coef_in_tlast),
    .recon_out_tvalid (recon_out_tvalid),
    .recon_out_tready (recon_out_tready),
    .recon_out_tdata  (recon_out_tdata),
    .recon_out_tuser  (recon_out_tuser),
    .recon_out_tlast  (recon_out_tlast),
    .cfg_awvalid      (cfg_awvalid),
    .cfg_awready      (cfg_awready),
    .cfg_awaddr       (cfg_awaddr),
    .cfg_awprot       (cfg_awprot),
    .cfg_wvalid       (cfg_wvalid),
    .cfg_wready       (cfg_wready),
    .cfg_wdata        (cfg_wdata),
    .cfg_wstrb        (cfg_wstrb),
    .cfg_bvalid       (cfg_bvalid),
    .cfg_bready       (cfg_bready),
    .cfg_bresp        (cfg_bresp),
    .cfg_arvalid      (cfg_arvalid),
    .cfg_arready      (cfg_arready),
    .cfg_araddr       (cfg_araddr),
    .cfg_arprot       (cfg_arprot),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rready       (cfg_rready),
    .cfg_rdata        (cfg_rdata),
    .cfg_rresp        (cfg_rresp),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out)
  );

  stream_source #(.USER_BITS(22)) u_resid (
    .clk    (clk),
    .sample (sample),
    .cycle  (cycle),
    .tvalid (resid_in_tvalid),
    .tready (resid_in_tready),
    .tdata  (resid_in_tdata),
    .tuser  (resid_in_tuser),
    .tlast  (resid_in_tlast)
  );

  stream_source #(.USER_BITS(23)) u_coef_in (
    .clk    (clk),
    .sample (sample),
    .cycle  (cycle),
    .tvalid (coef_in_tvalid),
    .tready (coef_in_tready),
    .tdata  (coef_in_tdata),
    .tuser  (coef_in_tuser),
    .tlast  (coef_in_tlast)
  );

  stream_sink #(.USER_BITS(22), .NAME("coef_out")) u_coef_out (
    .clk            (clk),
    .sample         (sample),
    .cycle          (cycle),
    .protocol_check (streams_checked),
    .score          (streams_scored),
    .tvalid         (coef_out_tvalid),
    .tready         (coef_out_tready),
    .tdata          (coef_out_tdata),
    .tuser          (coef_out_tuser),
    .tlast          (coef_out_tlast)
  );

  stream_sink #(.USER_BITS(23), .NAME("recon_out")) u_recon (
    .clk            (clk),
    .sample         (sample),
    .cycle          (cycle),
    .protocol_check (streams_checked),
    .score          (streams_scored),
    .tvalid         (recon_out_tvalid),
    .tready         (recon_out_tready),
    .tdata          (recon_out_tdata),
    .tuser          (recon_out_tuser),
    .tlast          (recon_out_tlast)
  );

  axi_lite_master u_axi (
    .clk     (clk),
    .sample  (sample),
    .aclk    (clk_cfg_out),
    .aresetn (rst_n && rst_cfg_n),
    .awvalid (cfg_awvalid),
    .awready (cfg_awready),
    .awaddr  (cfg_awaddr),
    .awprot  (cfg_awprot),
    .wvalid  (cfg_wvalid),
    .wready  (cfg_wready),
    .wdata   (cfg_wdata),
    .wstrb   (cfg_wstrb),
    .bvalid  (cfg_bvalid),
    .bready  (cfg_bready),
    .bresp   (cfg_bresp),
    .arvalid (cfg_arvalid),
    .arready (cfg_arready),
    .araddr  (cfg_araddr),
    .arprot  (cfg_arprot),
    .rvalid  (cfg_rvalid),
    .rready  (cfg_rready),
    .rdata   (cfg_rdata),
    .rresp   (cfg_rresp)
  );

  // ==========================================================================
  // Clock
  // ==========================================================================

  // The sample strobe rises 1 ps ahead of each clk rising edge, as the
  // sources and sinks expect. Inputs change on the falling edge.
  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps - 1) / 1000.0) sample = 1'b1;
      #0.001 clk = 1'b1;
      #((high_ps / 2) / 1000.0) sample = 1'b0;
      #((high_ps - high_ps / 2) / 1000.0) clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Errors and the end of a run
  // ==========================================================================

  int errors = 0;
  int reported = 0;
  int units_sent = 0;

  function automatic void fail(string text);
    errors++;
    if (reported < ERROR_LIMIT) begin
      $display("ERROR cycle %0d: %0s", cycle, text);
      reported++;
    end
  endfunction

  function automatic int total_errors();
    return errors + u_coef_out.errors + u_recon.errors + u_axi.errors;
  endfunction

  task automatic finish_run();
    int total;
    repeat (4) @(posedge clk);
    $display("width_mix_tb: %0d units, %0d coef_out and %0d recon_out beats checked, %0d cycles",
             units_sent, u_coef_out.beats_taken, u_recon.beats_taken, cycle);
    total = total_errors();
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("width_mix_tb: %0d errors", total);
      $display("BENCH FAIL");
      $error("width_mix_tb failed with %0d errors", total);
    end
    $finish;
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  longint progress_cycle = 0;
  longint progress_beats = 0;

  always @(posedge clk) begin
    longint beats;
    bit busy;
    beats = u_resid.beats_sent + u_coef_out.beats_taken + u_recon.beats_taken;
    if (beats != progress_beats) begin
      progress_beats = beats;
      progress_cycle = cycle;
    end
    busy = u_coef_out.expected.size() != 0 || u_recon.expected.size() != 0 || !u_resid.idle();
    if (!busy) begin
      progress_cycle = cycle;
    end
    if (cycle - progress_cycle > STALL_LIMIT) begin
      fail($sformatf("no beat moved for %0d cycles, %0d coef_out and %0d recon_out beats owed",
                     STALL_LIMIT, u_coef_out.expected.size(), u_recon.expected.size()));
      finish_run();
    end
    if (cycle > RUN_LIMIT) begin
      fail($sformatf("run longer than %0d cycles", RUN_LIMIT));
      finish_run();
    end
  end

  // ==========================================================================
  // Configuration port
  // ==========================================================================

  task automatic cfg_write(logic [15:0] address, logic [31:0] data);
    logic [1:0] response;
    bit done;
    u_axi.write(address, data, 4'hF, response, done);
    if (!done || response !== 2'b00) begin
      fail($sformatf("write of %08h to %04h: done %0d, response %b", data, address, done, response));
    end
  endtask

  task automatic cfg_check(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    u_axi.read(address, data, response, done);
    if (!done || response !== 2'b00) begin
      fail($sformatf("read of %04h: done %0d, response %b", address, done, response));
    end else if (data !== expected) begin
      fail($sformatf("%0s: %04h reads %08h, expected %08h", what, address, data, expected));
    end
  endtask

  // ==========================================================================
  // Units
  // ==========================================================================

  tq_model     model;
  unit_builder builder;

  task automatic send_encode(int log2w, int log2h);
    descriptor_t d;
    tq_unit unit;
    d = unit_builder::random_descriptor(log2w, log2h, 0, 0);
    d.trh = DCT2;
    unit = builder.random_encode(d, bench_random::range(0, 1));
    foreach (unit.coef_beats[i]) begin
      u_coef_out.expect_beat(unit.coef_beats[i], units_sent, i);
    end
    foreach (unit.recon_beats[i]) begin
      u_recon.expect_beat(unit.recon_beats[i], units_sent, i);
    end
    foreach (unit.input_beats[i]) begin
      u_resid.push(unit.input_beats[i]);
    end
    units_sent++;
  endtask

  task automatic wait_idle(int limit);
    int start;
    start = int'(cycle);
    while ((!u_resid.idle() || u_coef_out.expected.size() != 0 || u_recon.expected.size() != 0)
           && int'(cycle) - start < limit) begin
      @(posedge clk);
    end
    if (!u_resid.idle() || u_coef_out.expected.size() != 0 || u_recon.expected.size() != 0) begin
      fail($sformatf("not idle after %0d cycles", limit));
    end
    repeat (4) @(posedge clk);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // Rows of 16 and 64 points alternate under slow sinks, so that a fold-2
  // sum of a 64-point row can find the slot at its take pointer still held
  // and has to wait for it. Units of four or eight rows keep many width
  // changes in a short run.
  initial begin
    longint seed;
    int     ready;
    int     model_errors;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("ready=%d", ready)) begin
      ready = 20;
    end
    bench_random::set_seed(longint'(seed) * 104729 + 17);

    model = new();
    builder = new(model);
    model_errors = tq_model::self_check(longint'(seed));
    if (model_errors != 0) begin
      fail($sformatf("reference model self-check failed %0d times", model_errors));
    end

    // Resets
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (8) @(posedge clk);
    streams_checked = 1'b1;
    streams_scored = 1'b1;

    // Encode units of changing width
    u_resid.valid_percent = 100;
    u_coef_out.ready_percent = ready;
    u_recon.ready_percent = ready;
    cfg_write(ADDR_CONFIG, 32'h0000_0001);
    for (int round = 0; round < 6; round++) begin
      send_encode(4, bench_random::range(2, 3));
      send_encode(6, 2);
      send_encode(6, bench_random::range(2, 3));
      send_encode(bench_random::range(3, 5), 2);
    end
    wait_idle(200000);

    // Counters and flags
    u_coef_out.ready_percent = 100;
    u_recon.ready_percent = 100;
    cfg_check(ADDR_UNITS_IN, 32'(units_sent), "units in");
    cfg_check(ADDR_UNITS_OUT, 32'(units_sent), "units out");
    cfg_check(ADDR_STATUS, 32'h0, "status after the last unit");
    cfg_check(ADDR_ERROR, 32'h0, "error flags");
    finish_run();
  end

endmodule
