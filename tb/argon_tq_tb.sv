// ============================================================================
// argon_tq_tb.sv   Self-checking top-level testbench of Argon-TQ
// ============================================================================

module argon_tq_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tq_model_pkg::*;
  import tq_bench_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] ADDR_ID        = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG    = 16'h0004;
  localparam logic [15:0] ADDR_STATUS    = 16'h0008;
  localparam logic [15:0] ADDR_ERROR     = 16'h000C;
  localparam logic [15:0] ADDR_UNITS_IN  = 16'h0010;
  localparam logic [15:0] ADDR_UNITS_OUT = 16'h0014;
  localparam logic [15:0] ADDR_CAPS      = 16'h0018;
  localparam logic [15:0] ADDR_QLIST     = 16'h1000;
  localparam logic [15:0] ADDR_DQLIST    = 16'h2000;

  localparam logic [31:0] ID_VALUE = 32'h4154_5131;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int ERROR_DESC  = 1;
  localparam int ERROR_SHORT = 2;
  localparam int ERROR_LONG  = 4;
  localparam int ERROR_STRAY = 8;
  localparam int ERROR_SLIST = 16;

  localparam int  LOOP_LIMIT     = 34;
  localparam int  STALL_LIMIT    = 40000;
  localparam int  ERROR_LIMIT    = 24;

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

  // Sinks check stream protocol only while the block is out of reset, and
  // score beats once the first reset has acted, since a gate-level start
  // state may hold a beat.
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

  // The sample strobe rises 1 ps before each clk rising edge and falls in
  // the middle of the high phase, where clk_cfg_out shows whether it rose
  // with clk. Bench inputs change on the falling edge of clk.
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
  // Error accounting
  // ==========================================================================

  int    errors = 0;
  int    reported = 0;
  string test_name = "workload";
  longint run_limit = 400000;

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
    $display("%0s: %0d coef_out and %0d recon_out beats checked, %0d units, %0d cycles",
             test_name, u_coef_out.beats_taken, u_recon.beats_taken, u_recon.units_taken, cycle);
    total = total_errors();
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in run %0s", total, test_name);
      $display("BENCH FAIL");
      $error("run %0s failed with %0d errors", test_name, total);
    end
    $finish;
  endtask

  // ==========================================================================
  // Reset monitor
  // ==========================================================================

  // Counted on the sample strobe, so edge numbers follow the interface
  // specification: edge 1 is the first edge that samples rst_n high.
  int  block_low = 0;
  int  block_edge = 0;
  bit  block_armed = 0;
  int  cfg_low = 0;
  int  cfg_edge = 0;
  bit  cfg_armed = 0;

  int  first_stream_edge = 0;
  int  first_axi_edge = 0;

  always @(posedge sample) begin
    bit core_held;
    bit axi_held;

    if (rst_n) begin
      block_low = 0;
      block_edge = (block_edge < 1_000_000) ? block_edge + 1 : block_edge;
    end else begin
      block_low++;
      block_edge = 0;
      first_stream_edge = 0;
      first_axi_edge = 0;
      if (block_low >= 4) begin
        block_armed = 1;
      end
    end
    if (rst_cfg_n) begin
      cfg_low = 0;
      cfg_edge = (cfg_edge < 1_000_000) ? cfg_edge + 1 : cfg_edge;
    end else begin
      cfg_low++;
      cfg_edge = 0;
      if (cfg_low >= 4) begin
        cfg_armed = 1;
      end
    end

    // Edges at which the logic behind each port is in reset. The block flag
    // asserts on the edge after rst_n is first sampled low. The core flag
    // is only known to follow it, so the streams are held from one edge
    // later, and the AXI4-Lite outputs from the edge after the flag.
    core_held = (!rst_n && block_low >= 4) || (rst_n && block_armed && block_edge <= 7);
    axi_held = (!rst_n && block_low >= 3) || (rst_n && block_armed && block_edge <= 6)
               || (!rst_cfg_n && cfg_low >= 6) || (rst_cfg_n && cfg_armed && cfg_edge <= 3);

    if (core_held) begin
      if (resid_in_tready !== 1'b0 || coef_in_tready !== 1'b0) begin
        fail($sformatf("stream TREADY not 0 in reset (edge %0d, low %0d)", block_edge, block_low));
      end
      if (coef_out_tvalid !== 1'b0 || recon_out_tvalid !== 1'b0) begin
        fail($sformatf("stream TVALID not 0 in reset (edge %0d, low %0d)", block_edge, block_low));
      end
    end
    if (axi_held) begin
      if (cfg_awready !== 1'b0 || cfg_wready !== 1'b0 || cfg_arready !== 1'b0
          || cfg_bvalid !== 1'b0 || cfg_rvalid !== 1'b0) begin
        fail($sformatf("AXI4-Lite READY or VALID not 0 in reset (edge %0d, configuration edge %0d)",
                       block_edge, cfg_edge));
      end
    end

    // First transfers after a block reset
    if (rst_n && block_armed) begin
      if (first_stream_edge == 0
          && ((resid_in_tvalid && resid_in_tready) || (coef_in_tvalid && coef_in_tready))) begin
        first_stream_edge = block_edge;
      end
      if (first_axi_edge == 0 && block_edge >= 4 && block_edge % 2 == 0
          && ((cfg_awvalid && cfg_awready) || (cfg_arvalid && cfg_arready))) begin
        first_axi_edge = block_edge;
      end
    end
  end

  // clk_cfg_out is high for the clk high phase that follows each of its
  // rising edges.
  always @(negedge sample) begin
    if (block_edge > 0 && block_armed) begin
      if (clk_cfg_out !== ((block_edge >= 4) && (block_edge % 2 == 0))) begin
        fail($sformatf("clk_cfg_out is %b on edge %0d after the block reset", clk_cfg_out, block_edge));
      end
    end else if (block_low >= 3) begin
      if (clk_cfg_out !== 1'b0) begin
        fail("clk_cfg_out runs during the block reset");
      end
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  longint progress_cycle = 0;
  longint progress_beats = 0;

  always @(posedge clk) begin
    longint beats;
    bit busy;
    beats = u_resid.beats_sent + u_coef_in.beats_sent + u_coef_out.beats_taken + u_recon.beats_taken;
    if (beats != progress_beats) begin
      progress_beats = beats;
      progress_cycle = cycle;
    end
    busy = u_coef_out.expected.size() != 0 || u_recon.expected.size() != 0
           || !u_resid.idle() || !u_coef_in.idle();
    if (!busy) begin
      progress_cycle = cycle;
    end
    if (cycle - progress_cycle > STALL_LIMIT) begin
      fail($sformatf("no progress for %0d cycles: %0d coef_out and %0d recon_out beats outstanding",
                     STALL_LIMIT, u_coef_out.expected.size(), u_recon.expected.size()));
      finish_run();
    end
    if (cycle > run_limit) begin
      fail($sformatf("run longer than %0d cycles", run_limit));
      finish_run();
    end
    if (total_errors() > 4 * ERROR_LIMIT) begin
      fail("too many errors");
      finish_run();
    end
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  tq_model     model;
  unit_builder builder;

  bit     mode = 0;
  int     coef_units = 0;
  int     recon_units = 0;
  longint units_started = 0;
  longint units_completed = 0;
  bit     lists_loaded = 0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Lengths are counted in clk edges with the input low. Expectations are
  // dropped once the block reset has taken hold, and queued input beats are
  // dropped too unless the test wants them offered through the reset.
  task automatic pulse_resets(int block_edges, int cfg_edges, bit flush_inputs);
    int longest;
    longest = (block_edges > cfg_edges) ? block_edges : cfg_edges;
    @(negedge clk);
    if (block_edges > 0) begin
      rst_n = 1'b0;
    end
    if (cfg_edges > 0) begin
      rst_cfg_n = 1'b0;
    end
    for (int i = 1; i <= longest; i++) begin
      @(negedge clk);
      if (i == 2 && block_edges > 0) begin
        streams_checked = 1'b0;
      end
      if (i == 3 && block_edges > 0) begin
        u_coef_out.flush();
        u_recon.flush();
        if (flush_inputs) begin
          u_resid.flush();
          u_coef_in.flush();
        end
      end
      if (i == block_edges) begin
        rst_n = 1'b1;
      end
      if (i == cfg_edges) begin
        rst_cfg_n = 1'b1;
      end
    end
    if (block_edges > 0) begin
      units_started = 0;
      units_completed = 0;
      lists_loaded = 0;
    end
    if (block_edges > 0 || cfg_edges > 0) begin
      mode = 0;
    end

    // Lets the reset inputs settle into every port before the next access.
    @(posedge clk);
  endtask

  // Returns right after edge 7, so that a beat driven now meets edge 8.
  task automatic wait_core_ready();
    while (!(rst_n && block_edge >= 7)) begin
      @(posedge clk);
    end
    streams_checked = 1'b1;
    streams_scored = 1'b1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // ==========================================================================
  // Configuration port
  // ==========================================================================

  task automatic cfg_write(logic [15:0] address, logic [31:0] data,
                           logic [3:0] strobe = 4'hF, logic [1:0] expected = OKAY);
    logic [1:0] response;
    bit done;
    u_axi.write(address, data, strobe, response, done);
    if (!done) begin
      fail($sformatf("write to %04h abandoned", address));
    end else if (response !== expected) begin
      fail($sformatf("write to %04h answered %b, expected %b", address, response, expected));
    end
  endtask

  task automatic cfg_read(logic [15:0] address, output logic [31:0] data,
                          input logic [1:0] expected = OKAY);
    logic [1:0] response;
    bit done;
    u_axi.read(address, data, response, done);
    if (!done) begin
      fail($sformatf("read of %04h abandoned (resets %b %b)", address, rst_n, rst_cfg_n));
    end else if (response !== expected) begin
      fail($sformatf("read of %04h answered %b, expected %b", address, response, expected));
    end
  endtask

  task automatic cfg_check(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    cfg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%0s: %04h reads %08h, expected %08h", what, address, data, expected));
    end
  endtask

  task automatic set_mode(bit encode);
    cfg_write(ADDR_CONFIG, {31'b0, encode});
    mode = encode;
  endtask

  task automatic clear_errors();
    cfg_write(ADDR_ERROR, 32'h0000_001F);
  endtask

  // Low half stages, high half writes the word.
  task automatic list_write(bit dequantizer, int word, logic [63:0] value);
    logic [15:0] address;
    address = (dequantizer ? ADDR_DQLIST : ADDR_QLIST) + 16'(8 * word);
    cfg_write(address, value[31:0]);
    cfg_write(address + 16'd4, value[63:32]);
    if (dequantizer) begin
      model.dqlist[word] = value;
    end else begin
      model.qlist[word] = value;
    end
  endtask

  task automatic list_check(bit dequantizer, int word, logic [63:0] expected, string what);
    logic [15:0] address;
    address = (dequantizer ? ADDR_DQLIST : ADDR_QLIST) + 16'(8 * word);
    cfg_check(address, expected[31:0], what);
    cfg_check(address + 16'd4, expected[63:32], what);
  endtask

  function automatic logic [63:0] random_list_word(int low, int high);
    logic [63:0] value;
    for (int i = 0; i < 8; i++) begin
      value[8 * i +: 8] = 8'(bench_random::range(low, high));
    end
    return value;
  endfunction

  // Words 0 to 242 of both lists
  task automatic load_random_lists();
    for (int word = 0; word < 243; word++) begin
      list_write(0, word, random_list_word(1, 255));
      list_write(1, word, random_list_word(1, 255));
    end
    lists_loaded = 1;
  endtask

  // ==========================================================================
  // Units
  // ==========================================================================

  function automatic void expect_unit(tq_unit unit);
    if (unit.encode) begin
      foreach (unit.coef_beats[i]) begin
        u_coef_out.expect_beat(unit.coef_beats[i], coef_units, i);
      end
      coef_units++;
    end
    foreach (unit.recon_beats[i]) begin
      u_recon.expect_beat(unit.recon_beats[i], recon_units, i);
    end
    recon_units++;
  endfunction

  function automatic void offer_inputs(tq_unit unit);
    foreach (unit.input_beats[i]) begin
      if (unit.encode) begin
        u_resid.push(unit.input_beats[i]);
      end else begin
        u_coef_in.push(unit.input_beats[i]);
      end
    end
  endfunction

  task automatic wait_inputs_taken();
    while (!u_resid.idle() || !u_coef_in.idle()) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_idle();
    while (!u_resid.idle() || !u_coef_in.idle()
           || u_coef_out.expected.size() != 0 || u_recon.expected.size() != 0) begin
      @(posedge clk);
    end
    wait_cycles(4);
  endtask

  // A mode change waits until every unit of the old mode has started.
  task automatic send(tq_unit unit);
    if (unit.encode != mode) begin
      wait_inputs_taken();
      set_mode(unit.encode);
    end
    expect_unit(unit);
    offer_inputs(unit);
    units_started++;
    units_completed++;
  endtask

  task automatic send_stray_beats(bit encode, int count);
    for (int i = 0; i < count; i++) begin
      beat_t beat;
      beat.data = {bench_random::next(), bench_random::next()};
      beat.user = 23'(bench_random::next()) & ~23'h1;
      beat.last = bench_random::chance(50);
      if (encode) begin
        u_resid.push(beat);
      end else begin
        u_coef_in.push(beat);
      end
    end
  endtask

  task automatic set_flow(int valid_percent, int ready_percent);
    u_resid.valid_percent = valid_percent;
    u_coef_in.valid_percent = valid_percent;
    u_coef_out.ready_percent = ready_percent;
    u_recon.ready_percent = ready_percent;
  endtask

  task automatic check_counters(string what);
    cfg_check(ADDR_UNITS_IN, 32'(units_started), what);
    cfg_check(ADDR_UNITS_OUT, 32'(units_completed), what);
  endtask

  function automatic int random_log2(int small_percent);
    return bench_random::chance(small_percent) ? bench_random::range(2, 4) : bench_random::range(2, 6);
  endfunction

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    int intervals [$];
    int interval;
    logic [31:0] caps;

    set_flow(100, 100);
    set_mode(0);
    for (int i = 0; i < 8; i++) begin
      descriptor_t d;
      d = unit_builder::random_descriptor(5, 5, 0, 30);
      d.trh = DCT2;
      d.trv = DCT2;
      send(builder.random_decode(d, 1));
    end
    wait_idle();

    for (int i = 1; i < u_recon.unit_last_cycles.size(); i++) begin
      intervals.push_back(int'(u_recon.unit_last_cycles[i] - u_recon.unit_last_cycles[i - 1]));
    end
    // Units alternate between the two halves of the ping-pong buffers, so
    // the steady interval is the mean over the last four, rounded up.
    $display("decode intervals between last beats: %p", intervals);
    interval = 0;
    for (int i = intervals.size() - 4; i < intervals.size(); i++) begin
      interval += intervals[i];
    end
    $display("FIGURE dct32_array_cycles %0d", (interval + 3) / 4);
    $display("FIGURE decode_samples_per_cycle %0.3f", 4096.0 / interval);

    for (int i = 0; i < 4; i++) begin
      descriptor_t d;
      d = unit_builder::random_descriptor(5, 5, 0, 0);
      d.trh = DCT2;
      d.trv = DCT2;
      send(builder.random_encode(d, 0));
    end
    wait_idle();

    cfg_read(ADDR_CAPS, caps);
    $display("FIGURE array_multipliers %0d", caps[7:0]);
    if (caps[31:8] != 0) begin
      fail($sformatf("CAPS unused bits set: %08h", caps));
    end
    check_counters("workload counters");
  endtask

  // ==========================================================================
  // Run: loop
  // ==========================================================================

  task automatic run_loop();
    int worst;
    worst = 0;
    set_flow(100, 100);
    set_mode(1);
    for (int pair = 0; pair < 9; pair++) begin
      descriptor_t d;
      int loop;
      d = unit_builder::random_descriptor(2, 2, 0, 0);
      d.trh = pair % 3;
      d.trv = pair / 3;
      send(builder.random_encode(d, 1));
      wait_idle();
      loop = int'(u_recon.unit_last_cycles[u_recon.unit_last_cycles.size() - 1]
                  - u_resid.unit_last_cycles[u_resid.unit_last_cycles.size() - 1]);
      $display("4x4 loop, transforms %0d and %0d: %0d cycles", d.trh, d.trv, loop);
      if (loop > worst) begin
        worst = loop;
      end
      wait_cycles(20);
    end
    $display("FIGURE recon_loop_cycles %0d", worst);
    if (worst > LOOP_LIMIT) begin
      fail($sformatf("reconstruction loop takes %0d cycles, limit %0d", worst, LOOP_LIMIT));
    end
  endtask

  // ==========================================================================
  // Run: roundtrip
  // ==========================================================================

  task automatic run_roundtrip();
    beat_t coefficients [$];
    beat_t encoded [$];
    int count;

    set_flow(80, 80);
    u_coef_out.record = 1;
    u_recon.record = 1;
    set_mode(1);
    count = 16;
    for (int i = 0; i < count; i++) begin
      descriptor_t d;
      d = unit_builder::random_descriptor(random_log2(70), random_log2(70), 0, 0);
      send(builder.random_encode(d, bench_random::range(0, 1)));
    end
    wait_idle();

    coefficients = u_coef_out.received;
    encoded = u_recon.received;
    u_coef_out.received.delete();
    u_recon.received.delete();

    // The received level stream goes back in unchanged, with dq = 0, and
    // must give back the received reconstruction beat for beat.
    wait_inputs_taken();
    set_mode(0);
    foreach (encoded[i]) begin
      u_recon.expect_beat(encoded[i], recon_units, i);
      if (encoded[i].last) begin
        recon_units++;
      end
    end
    foreach (coefficients[i]) begin
      beat_t beat;
      beat = coefficients[i];
      beat.user[22] = 1'b0;
      u_coef_in.push(beat);
    end
    units_started += count;
    units_completed += count;
    wait_idle();

    if (u_recon.received.size() != encoded.size()) begin
      fail($sformatf("decode gave %0d beats, encode %0d", u_recon.received.size(), encoded.size()));
    end
    u_recon.record = 0;
    u_coef_out.record = 0;
    check_counters("roundtrip counters");
  endtask

  // ==========================================================================
  // Run: sizes
  // ==========================================================================

  task automatic run_sizes();
    set_flow(100, 100);
    load_random_lists();
    for (int encode = 1; encode >= 0; encode--) begin
      for (int log2w = 2; log2w <= 6; log2w++) begin
        for (int log2h = 2; log2h <= 6; log2h++) begin
          for (int pair = 0; pair < 9; pair++) begin
            descriptor_t d;
            if ((log2w == 6 && pair % 3 != 0) || (log2h == 6 && pair / 3 != 0)) begin
              continue;
            end
            d = unit_builder::random_descriptor(log2w, log2h, 50, 50);
            d.trh = pair % 3;
            d.trv = pair / 3;
            if (encode != 0) begin
              send(builder.random_encode(d, bench_random::range(0, 1)));
            end else begin
              send(builder.random_decode(d, bench_random::range(0, 1)));
            end
          end
        end
      end
    end
    wait_idle();
    check_counters("sizes counters");
    cfg_check(ADDR_ERROR, 0, "sizes error flags");
  endtask

  // ==========================================================================
  // Run: stress
  // ==========================================================================

  task automatic run_stress();
    int flags;
    flags = 0;
    load_random_lists();
    for (int group = 0; group < 10; group++) begin
      bit encode;
      int count;
      encode = bench_random::chance(50);
      count = bench_random::range(1, 5);
      set_flow(bench_random::range(20, 100), bench_random::range(20, 100));
      u_axi.response_delay_percent = bench_random::range(0, 60);
      for (int i = 0; i < count; i++) begin
        descriptor_t d;
        int style;
        d = unit_builder::random_descriptor(random_log2(75), random_log2(75), 40, 40);
        style = bench_random::chance(10) ? 2 : bench_random::range(0, 1);
        if (bench_random::chance(8)) begin
          d.comp = 3;
          flags |= ERROR_DESC;
        end
        if (encode) begin
          send(builder.random_encode(d, style));
        end else begin
          send(builder.random_decode(d, style));
        end
        if (bench_random::chance(30)) begin
          logic [31:0] status;
          cfg_read(ADDR_STATUS, status);
        end
      end
    end
    wait_idle();
    set_flow(100, 100);
    check_counters("stress counters");
    cfg_check(ADDR_STATUS, 0, "stress status after the last unit");
    cfg_check(ADDR_ERROR, 32'(flags), "stress error flags");
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  task automatic run_registers();
    logic [31:0] data;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [63:0] word_a;
    logic [63:0] word_b;
    bit          done;
    logic [15:0] unmapped [12];

    set_flow(100, 100);
    u_axi.response_delay_percent = 30;

    // Reset values and read-only registers
    cfg_check(ADDR_ID, ID_VALUE, "ID");
    cfg_check(ADDR_CONFIG, 0, "CONFIG after reset");
    cfg_check(ADDR_STATUS, 0, "STATUS after reset");
    cfg_check(ADDR_ERROR, 0, "ERROR after reset");
    cfg_check(ADDR_UNITS_IN, 0, "UNITS_IN after reset");
    cfg_check(ADDR_UNITS_OUT, 0, "UNITS_OUT after reset");
    cfg_read(ADDR_CAPS, data);
    if (data[31:8] != 0 || data[7:0] < 12 || data[7:0] > 24) begin
      fail($sformatf("CAPS reads %08h", data));
    end
    cfg_write(ADDR_ID, 32'h1234_5678);
    cfg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    cfg_write(ADDR_UNITS_IN, 32'h0000_0055);
    cfg_write(ADDR_UNITS_OUT, 32'h0000_0066);
    cfg_write(ADDR_CAPS, 32'h0000_00FF);
    cfg_check(ADDR_ID, ID_VALUE, "ID after a write");
    cfg_check(ADDR_STATUS, 0, "STATUS after a write");
    cfg_check(ADDR_UNITS_IN, 0, "UNITS_IN after a write");
    cfg_check(ADDR_UNITS_OUT, 0, "UNITS_OUT after a write");
    cfg_check(ADDR_CAPS, data, "CAPS after a write");

    // CONFIG strobes and unused bits
    cfg_write(ADDR_CONFIG, 32'hFFFF_FFFF);
    cfg_check(ADDR_CONFIG, 1, "CONFIG after writing ones");
    cfg_write(ADDR_CONFIG, 32'h0000_0000, 4'hE);
    cfg_check(ADDR_CONFIG, 1, "CONFIG after a write without byte 0");
    cfg_write(ADDR_CONFIG, 32'hFFFF_FF00, 4'h1);
    cfg_check(ADDR_CONFIG, 0, "CONFIG after a write of byte 0");
    mode = 0;

    // Unmapped addresses
    unmapped = '{16'h001C, 16'h0020, 16'h0100, 16'h0800, 16'h0FFC, 16'h0FFF, 16'h0006,
                 16'h1800, 16'h1FFC, 16'h2800, 16'h3000, 16'hFFFC};
    foreach (unmapped[i]) begin
      cfg_read(unmapped[i], data, SLVERR);
      if (data !== 0) begin
        fail($sformatf("unmapped %04h reads %08h", unmapped[i], data));
      end
      cfg_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    cfg_check(ADDR_CONFIG, 0, "CONFIG after unmapped writes");
    cfg_check(ADDR_ERROR, 0, "ERROR after unmapped writes");

    // Units and error flags
    send(builder.random_decode(unit_builder::random_descriptor(2, 3, 0, 0), 1));
    send(builder.random_decode(unit_builder::descriptor(2, 2, 0, 0, 3, 0, 20, 0, 0), 1));
    wait_idle();
    cfg_check(ADDR_ERROR, ERROR_DESC, "ERROR after an illegal descriptor");
    send_stray_beats(0, 2);
    wait_cycles(16);
    cfg_check(ADDR_ERROR, ERROR_DESC | ERROR_STRAY, "ERROR after stray beats");
    cfg_write(ADDR_ERROR, 32'hFFFF_FFFF, 4'hE);
    cfg_check(ADDR_ERROR, ERROR_DESC | ERROR_STRAY, "ERROR after a clear without byte 0");
    cfg_write(ADDR_ERROR, ERROR_DESC);
    cfg_check(ADDR_ERROR, ERROR_STRAY, "ERROR after clearing DESC");
    cfg_write(ADDR_ERROR, ERROR_STRAY);
    cfg_check(ADDR_ERROR, 0, "ERROR after clearing STRAY");
    check_counters("counters after two units");
    cfg_check(ADDR_STATUS, 0, "STATUS when idle");

    // List windows, staging and strobes
    word_a = random_list_word(0, 255);
    word_b = random_list_word(0, 255);
    list_write(0, 0, word_a);
    list_write(0, 255, word_b);
    list_write(1, 0, word_b);
    list_write(1, 255, word_a);
    list_check(0, 0, word_a, "QLIST word 0");
    list_check(0, 255, word_b, "QLIST word 255");
    list_check(1, 0, word_b, "DQLIST word 0");
    list_check(1, 255, word_a, "DQLIST word 255");

    list_write(0, 77, random_list_word(0, 255));
    list_write(1, 13, random_list_word(0, 255));
    list_write(0, 5, random_list_word(0, 255));
    cfg_write(ADDR_QLIST + 16'd8 * 77, word_a[31:0]);
    cfg_check(ADDR_QLIST + 16'd8 * 77, model.qlist[77][31:0], "QLIST low half before its high half");
    cfg_write(ADDR_QLIST + 16'd8 * 77, word_b[31:0], 4'h3, SLVERR);
    cfg_write(ADDR_QLIST + 16'd8 * 77 + 16'd4, word_b[63:32], 4'h7, SLVERR);
    list_check(0, 77, model.qlist[77], "QLIST word after refused strobes");
    cfg_write(ADDR_QLIST + 16'd8 * 77 + 16'd4, word_b[63:32]);
    model.qlist[77] = {word_b[63:32], word_a[31:0]};
    list_check(0, 77, model.qlist[77], "QLIST word with the staged low half");
    cfg_write(ADDR_DQLIST + 16'd8 * 13, word_b[31:0], 4'hE, SLVERR);
    cfg_write(ADDR_DQLIST + 16'd8 * 13 + 16'd4, word_a[63:32], 4'h0, SLVERR);
    list_check(1, 13, model.dqlist[13], "DQLIST word after refused strobes");
    cfg_check(ADDR_ERROR, 0, "ERROR after refused strobes");

    // Write and read presented together
    u_axi.transaction(1, ADDR_CONFIG, 32'h1, 4'hF, 1, ADDR_CONFIG,
                      write_response, data, read_response, done);
    if (!done || write_response !== OKAY || read_response !== OKAY || data !== 1) begin
      fail($sformatf("CONFIG write and read together: read %08h, responses %b %b", data,
                     write_response, read_response));
    end
    mode = 1;
    list_write(1, 200, word_a);
    u_axi.transaction(1, ADDR_DQLIST + 16'd8 * 200 + 16'd4, word_b[63:32], 4'hF,
                      1, ADDR_DQLIST + 16'd8 * 200 + 16'd4, write_response, data, read_response, done);
    model.dqlist[200][63:32] = word_b[63:32];
    if (!done || write_response !== OKAY || read_response !== OKAY || data !== word_b[63:32]) begin
      fail($sformatf("list write and read together: read %08h, responses %b %b", data,
                     write_response, read_response));
    end
    send_stray_beats(1, 1);
    wait_cycles(16);
    u_axi.transaction(1, ADDR_ERROR, ERROR_STRAY, 4'hF, 1, ADDR_ERROR,
                      write_response, data, read_response, done);
    if (!done || write_response !== OKAY || read_response !== OKAY || data !== 0) begin
      fail($sformatf("ERROR clear and read together: read %08h, responses %b %b", data,
                     write_response, read_response));
    end

    // List access while busy
    set_mode(0);
    u_recon.ready_percent = 0;
    send(builder.random_decode(unit_builder::random_descriptor(3, 3, 0, 0), 1));
    wait_inputs_taken();
    wait_cycles(4);
    cfg_check(ADDR_STATUS, 1, "STATUS while a unit is held");
    cfg_read(ADDR_QLIST + 16'd8 * 5, data, SLVERR);
    // A low half only reaches the staging register, so it is not refused.
    cfg_write(ADDR_QLIST + 16'd8 * 5, 32'hDEAD_BEEF, 4'hF, OKAY);
    cfg_write(ADDR_QLIST + 16'd8 * 5 + 16'd4, 32'hDEAD_BEEF, 4'hF, SLVERR);
    cfg_write(ADDR_DQLIST + 16'd8 * 255 + 16'd4, 32'hDEAD_BEEF, 4'hF, SLVERR);
    cfg_check(ADDR_ERROR, ERROR_SLIST, "ERROR after list accesses while busy");
    cfg_check(ADDR_STATUS, 1, "STATUS while a unit is still held");
    u_recon.ready_percent = 100;
    wait_idle();
    cfg_check(ADDR_STATUS, 0, "STATUS after the unit");
    list_check(0, 5, model.qlist[5], "QLIST word refused while busy");
    list_check(1, 255, model.dqlist[255], "DQLIST word refused while busy");
    cfg_write(ADDR_ERROR, ERROR_SLIST);
    cfg_check(ADDR_ERROR, 0, "ERROR after clearing SLIST");
    check_counters("register run counters");
  endtask

  // ==========================================================================
  // Run: lists
  // ==========================================================================

  // Every list byte of matrix m of class c holds a value that differs
  // between intra and inter, and DC words differ from their neighbours.
  task automatic load_patterned_lists();
    for (int group = 2; group <= 6; group++) begin
      for (int matrix = 0; matrix < 6; matrix++) begin
        for (int i = 0; i < 8; i++) begin
          logic [63:0] weights;
          logic [63:0] factors;
          for (int j = 0; j < 8; j++) begin
            weights[8 * j +: 8] = 8'((matrix < 3) ? 8 + 3 * i + 2 * j + group : 40 + 9 * i + 7 * j + matrix);
            factors[8 * j +: 8] = 8'((matrix < 3) ? 12 + 4 * i + 3 * j + matrix : 30 + 11 * i + 5 * j + group);
          end
          list_write(0, ((group - 2) * 6 + matrix) * 8 + i, weights);
          list_write(1, ((group - 2) * 6 + matrix) * 8 + i, factors);
        end
      end
    end
    list_write(0, 240, 64'h0000_5F4E_3D2C_1B0A);
    list_write(1, 240, 64'h0000_0A1B_2C3D_4E5F);
    list_write(0, 241, 64'h0000_1122_3344_5566);
    list_write(1, 241, 64'h0000_6655_4433_2211);
    list_write(0, 242, 64'h0000_A0B0_C0D0_E0F0);
    list_write(1, 242, 64'h0000_F0E0_D0C0_B0A0);
    lists_loaded = 1;
  endtask

  task automatic run_lists();
    int shapes [9][2];
    set_flow(100, 100);
    load_patterned_lists();
    shapes = '{'{2, 2}, '{3, 3}, '{4, 4}, '{5, 5}, '{6, 6}, '{3, 4}, '{5, 3}, '{2, 6}, '{6, 4}};

    // Intra and inter units with equal residuals
    foreach (shapes[s]) begin
      descriptor_t d;
      tq_unit intra;
      tq_unit inter;
      bit differ;
      d = unit_builder::random_descriptor(shapes[s][0], shapes[s][1], 100, 0);
      d.qp = bench_random::range(4, 30);
      d.inter = 0;
      intra = builder.random_encode(d, 1);
      d.inter = 1;
      inter = builder.make_encode(d, clean_framing());
      differ = 0;
      foreach (intra.coef_beats[i]) begin
        if (intra.coef_beats[i].data != inter.coef_beats[i].data) begin
          differ = 1;
        end
      end
      if (!differ) begin
        fail($sformatf("intra and inter levels are equal for shape %0d; the case proves nothing", s));
      end
      send(intra);
      send(inter);
    end

    // Decode with each list, with and without dependent quantization
    foreach (shapes[s]) begin
      for (int dq = 0; dq < 2; dq++) begin
        descriptor_t d;
        d = unit_builder::random_descriptor(shapes[s][0], shapes[s][1], 100, 0);
        d.dq = dq;
        d.qp = bench_random::range(0, 75);
        send(builder.random_decode(d, (s % 3 == 0) ? 0 : 1));
      end
    end

    // Dependent quantization without lists, sparse and dense
    for (int i = 0; i < 6; i++) begin
      descriptor_t d;
      d = unit_builder::random_descriptor(random_log2(80), random_log2(80), 0, 100);
      send(builder.random_decode(d, i % 3));
    end
    wait_idle();
    cfg_check(ADDR_ERROR, 0, "list run error flags");
    check_counters("list run counters");
  endtask

  // ==========================================================================
  // Run: malformed
  // ==========================================================================

  task automatic send_framed(bit encode, descriptor_t d, framing_t framing);
    descriptor_t legal;
    bit replaced;
    tq_unit unit;
    legal = legalize(d, replaced);
    if (encode) begin
      builder.random_residuals(legal, 1);
      unit = builder.make_encode(d, framing);
    end else begin
      builder.random_levels(legal, 1);
      unit = builder.make_decode(d, framing);
    end
    send(unit);
  endtask

  task automatic expect_flags(int flags, string what);
    wait_idle();
    cfg_check(ADDR_ERROR, 32'(flags), what);
    clear_errors();
    cfg_check(ADDR_ERROR, 0, {what, ", cleared"});
  endtask

  task automatic run_malformed();
    descriptor_t bad [14];
    framing_t framing;

    set_flow(100, 100);
    bad[0]  = unit_builder::descriptor(0, 2, 0, 0, 0, 0, 30, 0, 0);
    bad[1]  = unit_builder::descriptor(1, 3, 1, 0, 1, 0, 30, 0, 0);
    bad[2]  = unit_builder::descriptor(7, 2, 0, 0, 2, 1, 30, 0, 0);
    bad[3]  = unit_builder::descriptor(3, 0, 0, 2, 0, 0, 30, 0, 0);
    bad[4]  = unit_builder::descriptor(2, 1, 0, 0, 0, 1, 30, 0, 0);
    bad[5]  = unit_builder::descriptor(2, 7, 0, 0, 0, 0, 30, 0, 0);
    bad[6]  = unit_builder::descriptor(3, 3, 3, 1, 0, 0, 30, 0, 0);
    bad[7]  = unit_builder::descriptor(3, 2, 2, 3, 1, 0, 30, 0, 0);
    bad[8]  = unit_builder::descriptor(6, 2, 1, 0, 0, 0, 30, 0, 0);
    bad[9]  = unit_builder::descriptor(2, 6, 0, 2, 0, 0, 30, 0, 0);
    bad[10] = unit_builder::descriptor(7, 2, 1, 0, 0, 0, 30, 0, 0);
    bad[11] = unit_builder::descriptor(2, 3, 0, 0, 3, 1, 30, 0, 0);
    bad[12] = unit_builder::descriptor(3, 2, 0, 0, 0, 0, 76, 0, 0);
    bad[13] = unit_builder::descriptor(2, 2, 1, 2, 2, 0, 127, 0, 1);

    for (int encode = 1; encode >= 0; encode--) begin
      // A legal unit sets nothing.
      send_framed(encode, unit_builder::random_descriptor(3, 2, 0, 0), clean_framing());
      expect_flags(0, "flags after a legal unit");

      // Each replaced field, followed by a legal unit
      foreach (bad[i]) begin
        send_framed(encode, bad[i], clean_framing());
        send_framed(encode, unit_builder::random_descriptor(2, 3, 0, 0), clean_framing());
        expect_flags(ERROR_DESC, $sformatf("flags after illegal descriptor %0d", i));
      end

      // TLAST early, on the first beat and in the middle
      framing = clean_framing();
      framing.cut_beat = 0;
      send_framed(encode, unit_builder::random_descriptor(3, 3, 0, 0), framing);
      framing.cut_beat = 5;
      send_framed(encode, unit_builder::random_descriptor(3, 3, 0, 0), framing);
      send_framed(encode, unit_builder::random_descriptor(2, 2, 0, 0), clean_framing());
      expect_flags(ERROR_SHORT, "flags after early TLAST");

      // TLAST missing, with the next unit right behind
      framing = clean_framing();
      framing.drop_last = 1;
      send_framed(encode, unit_builder::random_descriptor(3, 2, 0, 0), framing);
      send_framed(encode, unit_builder::random_descriptor(2, 2, 0, 0), clean_framing());
      expect_flags(ERROR_LONG, "flags after a missing TLAST");

      // TLAST missing with extra beats, which are stray beats too
      framing.extra_beats = 3;
      send_framed(encode, unit_builder::random_descriptor(2, 3, 0, 0), framing);
      send_framed(encode, unit_builder::random_descriptor(2, 2, 0, 0), clean_framing());
      expect_flags(ERROR_LONG | ERROR_STRAY, "flags after a long unit with extra beats");

      // Stray beats between units
      send_stray_beats(encode, 3);
      send_framed(encode, unit_builder::random_descriptor(3, 2, 0, 0), clean_framing());
      expect_flags(ERROR_STRAY, "flags after stray beats");

      // A start flag inside a unit is an ordinary beat.
      framing = clean_framing();
      framing.sou_beat = 3;
      send_framed(encode, unit_builder::random_descriptor(3, 3, 0, 0), framing);
      send_framed(encode, unit_builder::random_descriptor(2, 2, 0, 0), clean_framing());
      expect_flags(0, "flags after a start flag inside a unit");
    end
    check_counters("malformed run counters");
    run_mode_rules();
  endtask

  // A unit offered on the port of the other mode waits for a CONFIG write,
  // and a unit of a new mode starts only after the old units have left.
  task automatic run_mode_rules();
    tq_unit waiting;
    longint taken;
    longint old_last;

    for (int encode = 0; encode < 2; encode++) begin
      set_mode(!encode);
      wait_idle();
      if (encode != 0) begin
        waiting = builder.random_encode(unit_builder::random_descriptor(3, 2, 0, 0), 1);
        taken = u_resid.beats_sent;
      end else begin
        waiting = builder.random_decode(unit_builder::random_descriptor(3, 2, 0, 0), 1);
        taken = u_coef_in.beats_sent;
      end
      expect_unit(waiting);
      offer_inputs(waiting);
      units_started++;
      units_completed++;
      wait_cycles(60);
      if ((encode != 0 && u_resid.beats_sent != taken) || (encode == 0 && u_coef_in.beats_sent != taken)) begin
        fail($sformatf("the %0s port took a beat in the other mode", (encode != 0) ? "resid_in" : "coef_in"));
      end
      set_mode(encode);
      wait_idle();
    end

    for (int encode = 0; encode < 2; encode++) begin
      descriptor_t d;
      d = unit_builder::random_descriptor(5, 5, 0, 0);
      d.trh = DCT2;
      d.trv = DCT2;
      if (encode != 0) begin
        send(builder.random_encode(d, 1));
        send(builder.random_decode(unit_builder::random_descriptor(2, 2, 0, 0), 1));
      end else begin
        send(builder.random_decode(d, 1));
        send(builder.random_encode(unit_builder::random_descriptor(2, 2, 0, 0), 1));
      end
      wait_idle();
      old_last = u_recon.unit_last_cycles[u_recon.unit_last_cycles.size() - 2];
      taken = (encode != 0) ? u_coef_in.unit_first_cycles[u_coef_in.unit_first_cycles.size() - 1]
                            : u_resid.unit_first_cycles[u_resid.unit_first_cycles.size() - 1];
      if (taken <= old_last) begin
        fail($sformatf("a unit of the new mode was taken on cycle %0d, before the old unit left on cycle %0d",
                       taken, old_last));
      end
    end
    check_counters("mode rule counters");
  endtask

  // ==========================================================================
  // Run: reset_block
  // ==========================================================================

  // Waits until the given stream has moved the given number of beats.
  task automatic wait_beats(int stream, longint count);
    longint start;
    start = (stream == 0) ? u_resid.beats_sent : (stream == 1) ? u_coef_in.beats_sent
          : (stream == 2) ? u_coef_out.beats_taken : u_recon.beats_taken;
    forever begin
      longint now;
      now = (stream == 0) ? u_resid.beats_sent : (stream == 1) ? u_coef_in.beats_sent
          : (stream == 2) ? u_coef_out.beats_taken : u_recon.beats_taken;
      if (now - start >= count) begin
        break;
      end
      @(posedge clk);
    end
  endtask

  task automatic check_after_block_reset(string what);
    cfg_check(ADDR_CONFIG, 0, {what, ": CONFIG"});
    cfg_check(ADDR_ERROR, 0, {what, ": ERROR"});
    check_counters(what);
  endtask

  task automatic run_reset_block();
    // stream: 0 resid_in, 1 coef_in, 2 coef_out, 3 recon_out
    int cases [5][2];
    cases = '{'{1, 0}, '{1, 2}, '{1, 3}, '{0, 1}, '{0, 3}};

    set_flow(100, 100);
    foreach (cases[c]) begin
      bit encode;
      int stream;
      logic [31:0] flags;
      encode = cases[c][0];
      stream = cases[c][1];

      set_mode(encode);
      if (encode) begin
        send(builder.random_encode(unit_builder::random_descriptor(4, 4, 0, 0), 1));
      end else begin
        send(builder.random_decode(unit_builder::random_descriptor(4, 4, 0, 0), 1));
      end
      if (stream >= 2) begin
        send(builder.random_encode(unit_builder::random_descriptor(3, 3, 0, 0), 1));
      end
      wait_beats(stream, 9);

      // An input unit cut by the reset stays queued, and its remaining
      // beats must be dropped as stray beats afterwards.
      pulse_resets(bench_random::range(4, 9), 0, stream >= 2);
      wait_core_ready();
      cfg_check(ADDR_CONFIG, 0, $sformatf("reset case %0d: CONFIG", c));
      if (stream < 2) begin
        if (encode) begin
          set_mode(1);
        end
        wait_inputs_taken();
        wait_cycles(8);
        cfg_check(ADDR_ERROR, ERROR_STRAY, $sformatf("reset case %0d: ERROR after the cut unit", c));
        clear_errors();
      end
      cfg_check(ADDR_ERROR, 0, $sformatf("reset case %0d: ERROR", c));
      check_counters($sformatf("reset case %0d", c));

      send(builder.random_encode(unit_builder::random_descriptor(3, 2, 0, 0), 1));
      send(builder.random_decode(unit_builder::random_descriptor(2, 3, 0, 0), 1));
      wait_idle();
      check_counters($sformatf("reset case %0d, next units", c));
    end

    // Stream and AXI4-Lite access in the first cycle allowed after a reset
    for (int trial = 0; trial < 3; trial++) begin
      logic [31:0] data;
      pulse_resets(4 + trial, (trial == 1) ? 4 : 0, 1);
      // The unit is offered through the rest of the reset.
      send(builder.random_decode(unit_builder::random_descriptor(2, 2, 0, 0), 1));
      fork
        cfg_read(ADDR_ID, data);
        wait_core_ready();
      join
      if (data !== ID_VALUE) begin
        fail($sformatf("first read after reset returned %08h", data));
      end
      wait_idle();
      $display("reset trial %0d: first stream beat on edge %0d, first AXI4-Lite address on edge %0d",
               trial, first_stream_edge, first_axi_edge);
      if (first_stream_edge < 8 || first_axi_edge < 8) begin
        fail("a port transferred before edge 8");
      end
      check_counters("first-cycle trial");
    end

    // A block reset in the middle of an AXI4-Lite write
    fork
      begin
        logic [1:0] response;
        bit done;
        u_axi.response_delay_percent = 100;
        u_axi.write(ADDR_CONFIG, 32'h1, 4'hF, response, done);
        if (done) begin
          fail("write completed through a block reset");
        end
        u_axi.response_delay_percent = 0;
      end
      begin
        while (cfg_bvalid !== 1'b1) begin
          @(posedge sample);
        end
        wait_cycles(bench_random::range(0, 3));
        pulse_resets(5, 0, 1);
      end
    join
    wait_core_ready();
    check_after_block_reset("reset in mid-write");
  endtask

  // ==========================================================================
  // Run: reset_cfg
  // ==========================================================================

  task automatic run_reset_cfg();
    logic [31:0] data;
    logic [63:0] word;

    set_flow(100, 100);
    load_patterned_lists();
    send_stray_beats(0, 1);
    wait_cycles(12);
    cfg_check(ADDR_ERROR, ERROR_STRAY, "stray flag before the configuration resets");

    // In mid-write, with the response held back
    word = random_list_word(1, 255);
    cfg_write(ADDR_QLIST + 16'd8 * 9, word[31:0]);
    fork
      begin
        logic [1:0] response;
        bit done;
        u_axi.response_delay_percent = 100;
        u_axi.write(ADDR_QLIST + 16'd8 * 9 + 16'd4, word[63:32], 4'hF, response, done);
        u_axi.response_delay_percent = 0;
      end
      begin
        wait_cycles(7);
        pulse_resets(0, 4, 0);
      end
    join
    begin
      logic [31:0] low;
      cfg_read(ADDR_QLIST + 16'd8 * 9, low);
      cfg_read(ADDR_QLIST + 16'd8 * 9 + 16'd4, data);
      if ({data, low} !== word && {data, low} !== model.qlist[9]) begin
        fail($sformatf("list word written through a reset reads %08h_%08h", data, low));
      end
      model.qlist[9] = {data, low};
    end
    list_check(0, 10, model.qlist[10], "neighbour of the word written through a reset");
    cfg_check(ADDR_CONFIG, 0, "CONFIG after a configuration reset");
    cfg_check(ADDR_ERROR, ERROR_STRAY, "ERROR kept through a configuration reset");
    check_counters("counters kept through a configuration reset");

    // While decode units flow, then encode units
    $display("configuration resets while units flow");
    for (int encode = 0; encode < 2; encode++) begin
      for (int i = 0; i < 6; i++) begin
        descriptor_t d;
        d = unit_builder::random_descriptor(random_log2(80), random_log2(80), 50, 30);
        if (encode != 0) begin
          send(builder.random_encode(d, 1));
        end else begin
          send(builder.random_decode(d, 1));
        end
      end
      wait_beats(3, 40);
      pulse_resets(0, bench_random::range(4, 8), 0);
      cfg_check(ADDR_CONFIG, 0, "CONFIG after a reset while units flow");
      if (encode != 0) begin
        set_mode(1);
      end
      wait_idle();
      check_counters("counters after a reset while units flow");
    end
    cfg_check(ADDR_ERROR, ERROR_STRAY, "ERROR after resets while units flow");

    // Minimum lengths from a random point in the traffic, alone and together
    $display("minimum-length resets");
    for (int kind = 0; kind < 3; kind++) begin
      bit encode;
      encode = bench_random::chance(50);
      for (int i = 0; i < 3; i++) begin
        descriptor_t d;
        d = unit_builder::random_descriptor(random_log2(60), random_log2(60), 0, 30);
        if (encode) begin
          send(builder.random_encode(d, 1));
        end else begin
          send(builder.random_decode(d, 1));
        end
      end
      wait_cycles(bench_random::range(0, 400));
      pulse_resets((kind != 1) ? 4 : 0, (kind != 0) ? 4 : 0, 1);

      // First access right after the release
      cfg_check(ADDR_ID, ID_VALUE, "first read after a minimum-length reset");
      cfg_check(ADDR_CONFIG, 0, "CONFIG after a minimum-length reset");
      if (kind != 1) begin
        wait_core_ready();
        cfg_check(ADDR_ERROR, 0, "ERROR after a minimum-length block reset");
      end else if (encode) begin
        set_mode(1);
      end
      wait_idle();
      check_counters($sformatf("counters after minimum-length reset %0d", kind));
      send(builder.random_decode(unit_builder::random_descriptor(2, 3, 0, 50), 1));
      wait_idle();
    end

    // Configuration reset at every clk offset across a CONFIG write and
    // the unit start that samples it. The unit is offered at once and may
    // start only once the new mode is seen.
    $display("configuration resets across a CONFIG write");
    for (int offset = 0; offset < 24; offset++) begin
      bit target;
      tq_unit unit;
      longint taken;
      target = (offset % 2) == 0;
      set_mode(!target);
      wait_idle();
      if (target) begin
        unit = builder.random_encode(unit_builder::random_descriptor(2, 2, 0, 0), 1);
      end else begin
        unit = builder.random_decode(unit_builder::random_descriptor(2, 2, 0, 0), 1);
      end
      taken = target ? u_resid.beats_sent : u_coef_in.beats_sent;
      expect_unit(unit);
      offer_inputs(unit);
      units_started++;
      units_completed++;
      fork
        begin
          logic [1:0] response;
          bit done;
          u_axi.write(ADDR_CONFIG, {31'b0, target}, 4'hF, response, done);
          if (done && response !== OKAY) begin
            fail("CONFIG write before a reset answered with an error");
          end
        end
        begin
          wait_cycles(offset);
          pulse_resets(0, 4, 0);
        end
      join
      wait_cycles(12);
      cfg_check(ADDR_CONFIG, 0, $sformatf("CONFIG after a reset at offset %0d", offset));
      if (target && taken == u_resid.beats_sent) begin
        set_mode(1);
      end
      wait_idle();
      check_counters($sformatf("counters after a reset at offset %0d", offset));
    end
  endtask

  // ==========================================================================
  // Run: rates
  // ==========================================================================

  localparam int RATE_UNITS = 6;

  // Mean cycles between the last recon_out beats of successive units, each
  // shape starting from an idle engine
  task automatic measure_period(bit encode, int shape [6]);
    descriptor_t d;
    int first;
    int bound;
    longint span;
    string name;

    first = u_recon.unit_last_cycles.size();
    for (int i = 0; i < RATE_UNITS; i++) begin
      d = unit_builder::random_descriptor(shape[0], shape[1], 0, 0);
      d.trh = shape[2];
      d.trv = shape[3];
      if (encode) begin
        send(builder.random_encode(d, 1));
      end else begin
        send(builder.random_decode(d, 1));
      end
    end
    wait_idle();

    name = $sformatf("%0s %0dx%0d, trh %0d, trv %0d", encode ? "encode" : "decode",
                     1 << shape[0], 1 << shape[1], shape[2], shape[3]);
    if (u_recon.unit_last_cycles.size() != first + RATE_UNITS) begin
      fail($sformatf("%0s: %0d units left recon_out, expected %0d", name,
                     u_recon.unit_last_cycles.size() - first, RATE_UNITS));
      return;
    end
    span = u_recon.unit_last_cycles[first + RATE_UNITS - 1] - u_recon.unit_last_cycles[first];
    bound = encode ? shape[5] : shape[4];
    $display("%0s: period %0.1f cycles, bound %0d", name, real'(span) / (RATE_UNITS - 1), bound);
    if (span > longint'(bound) * (RATE_UNITS - 1)) begin
      fail($sformatf("%0s: period %0.1f cycles is over the bound of %0d", name,
                     real'(span) / (RATE_UNITS - 1), bound));
    end
  endtask

  // Period bounds per shape, in cycles
  task automatic run_rates();
    int shapes [12][6];

    //           log2w  log2h  trh   trv   decode  encode
    shapes = '{'{2,     2,     DCT2, DCT2, 12,     25},
               '{3,     3,     DCT2, DCT2, 30,     72},
               '{4,     4,     DCT2, DCT2, 90,     213},
               '{5,     5,     DCT2, DCT2, 676,    1381},
               '{6,     6,     DCT2, DCT2, 4289,   8471},
               '{5,     6,     DCT2, DCT2, 2801,   4955},
               '{6,     5,     DCT2, DCT2, 1440,   3103},
               '{4,     6,     DCT2, DCT2, 720,    1607},
               '{2,     5,     DCT2, DCT2, 84,     208},
               '{5,     5,     DST7, DST7, 1024,   2036},
               '{4,     4,     DST7, DCT8, 256,    540},
               '{3,     3,     DCT8, DST7, 37,     89}};

    set_flow(100, 100);
    for (int encode = 0; encode < 2; encode++) begin
      foreach (shapes[s]) begin
        measure_period(encode, shapes[s]);
      end
    end
    check_counters("rate run counters");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    longint seed;
    int model_errors;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    bench_random::set_seed(longint'(seed) * 7919 + test_name.len());

    model = new();
    builder = new(model);
    model_errors = tq_model::self_check(longint'(seed));
    if (model_errors != 0) begin
      fail($sformatf("reference model self-check failed %0d times", model_errors));
    end

    pulse_resets(8, 8, 1);
    wait_core_ready();
    cfg_check(ADDR_ID, ID_VALUE, "ID after reset");

    case (test_name)
      "workload":    run_workload();
      "loop":        run_loop();
      "roundtrip":   run_roundtrip();
      "sizes":       run_sizes();
      "stress":      run_stress();
      "registers":   run_registers();
      "lists":       run_lists();
      "malformed":   run_malformed();
      "reset_block": run_reset_block();
      "reset_cfg":   run_reset_cfg();
      "rates":       run_rates();
      default:       fail($sformatf("unknown run %0s", test_name));
    endcase

    wait_idle();
    finish_run();
  end

endmodule
