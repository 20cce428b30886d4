// ============================================================================
// cfg_tb.sv   Clocking, resets and configuration port testbench
// ============================================================================

module cfg_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime HALF    = 0.5555ns;
  localparam realtime QUARTER = 0.2777ns;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [15:0] ADDR_ID        = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG    = 16'h0004;
  localparam logic [15:0] ADDR_STATUS    = 16'h0008;
  localparam logic [15:0] ADDR_ERROR     = 16'h000C;
  localparam logic [15:0] ADDR_UNITS_IN  = 16'h0010;
  localparam logic [15:0] ADDR_UNITS_OUT = 16'h0014;
  localparam logic [15:0] ADDR_CAPS      = 16'h0018;
  localparam logic [15:0] ADDR_QLIST     = 16'h1000;
  localparam logic [15:0] ADDR_DQLIST    = 16'h2000;

  // ==========================================================================
  // Clock and stimulus
  // ==========================================================================

  logic clk = 1'b0;

  always #HALF clk = ~clk;

  logic rst_n     = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic scan_mode = 1'b0;
  logic scan_en   = 1'b0;

  logic        awvalid = 1'b0;
  logic [15:0] awaddr  = '0;
  logic        wvalid  = 1'b0;
  logic [31:0] wdata   = '0;
  logic [3:0]  wstrb   = '0;
  logic        bready  = 1'b0;
  logic        arvalid = 1'b0;
  logic [15:0] araddr  = '0;
  logic        rready  = 1'b0;

  logic        awready;
  logic        wready;
  logic        bvalid;
  logic [1:0]  bresp;
  logic        arready;
  logic        rvalid;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic clk_cfg;
  logic cfg_tick;
  logic block_rst;
  logic core_rst;
  logic cfg_rst;
  logic cfg_busy;

  logic        cfg_mode;
  logic [4:0]  err_clear;
  logic        list_req;
  logic        list_sel;
  logic        list_we;
  logic [7:0]  list_addr;
  logic [63:0] list_wdata;

  logic        status_busy;
  logic [4:0]  err_flags;
  logic [31:0] units_in;
  logic [31:0] units_out;
  logic        list_ack;
  logic        list_err;
  logic [63:0] list_rdata;

  clock_divider u_clkdiv (
    .clk       (clk),
    .block_rst (block_rst),
    .scan_mode (scan_mode),
    .clk_cfg   (clk_cfg),
    .cfg_tick  (cfg_tick)
  );

  reset_sync_core u_rst_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_busy  (cfg_busy),
    .block_rst (block_rst),
    .core_rst  (core_rst)
  );

  reset_sync_cfg u_rst_cfg (
    .clk       (clk),
    .clk_cfg   (clk_cfg),
    .rst_n     (rst_n),
    .rst_cfg_n (rst_cfg_n),
    .block_rst (block_rst),
    .cfg_tick  (cfg_tick),
    .cfg_rst   (cfg_rst),
    .cfg_busy  (cfg_busy)
  );

  cfg_regs #(
    .ARRAY_MULTIPLIERS (16)
  ) u_cfg (
    .clk_cfg     (clk_cfg),
    .cfg_rst     (cfg_rst),
    .scan_en     (scan_en),
    .cfg_awvalid (awvalid),
    .cfg_awready (awready),
    .cfg_awaddr  (awaddr),
    .cfg_wvalid  (wvalid),
    .cfg_wready  (wready),
    .cfg_wdata   (wdata),
    .cfg_wstrb   (wstrb),
    .cfg_bvalid  (bvalid),
    .cfg_bready  (bready),
    .cfg_bresp   (bresp),
    .cfg_arvalid (arvalid),
    .cfg_arready (arready),
    .cfg_araddr  (araddr),
    .cfg_rvalid  (rvalid),
    .cfg_rready  (rready),
    .cfg_rdata   (rdata),
    .cfg_rresp   (rresp),
    .cfg_mode    (cfg_mode),
    .err_clear   (err_clear),
    .status_busy (status_busy),
    .err_flags   (err_flags),
    .units_in    (units_in),
    .units_out   (units_out),
    .list_req    (list_req),
    .list_sel    (list_sel),
    .list_we     (list_we),
    .list_addr   (list_addr),
    .list_wdata  (list_wdata),
    .list_ack    (list_ack),
    .list_err    (list_err),
    .list_rdata  (list_rdata)
  );

  // ==========================================================================
  // Behavioral core side
  // ==========================================================================

  logic [63:0] qlist  [256];
  logic [63:0] dqlist [256];
  logic        engine_busy = 1'b0;
  logic [4:0]  err_events  = '0;
  int          ack_delay   = 0;
  int          ack_hold    = 0;
  int          ack_wait;
  logic        slist_event;

  assign status_busy = engine_busy;

  // The core starts the memory operation in the cycle after it sees
  // list_req, with the command as it is then, and completes it even if
  // list_req falls. It answers only while list_req is 1 and drops list_ack
  // some cycles after list_req has fallen.
  typedef enum logic [1:0] {CORE_IDLE, CORE_ACCESS, CORE_WAIT, CORE_RELEASE} core_state_t;

  core_state_t core_state;
  logic        refused;

  always @(posedge clk) begin
    slist_event <= 1'b0;
    if (core_rst) begin
      core_state <= CORE_IDLE;
      list_ack   <= 1'b0;
      list_err   <= 1'b0;
      ack_wait   <= 0;
    end
    else begin
      case (core_state)
        CORE_IDLE: begin
          if (list_req && !list_ack)
            core_state <= CORE_ACCESS;
        end
        CORE_ACCESS: begin
          refused  <= engine_busy;
          ack_wait <= 0;
          if (engine_busy) begin
            slist_event <= 1'b1;
          end
          else if (list_we) begin
            if (list_sel)
              dqlist[list_addr] <= list_wdata;
            else
              qlist[list_addr] <= list_wdata;
          end
          else begin
            list_rdata <= list_sel ? dqlist[list_addr] : qlist[list_addr];
          end
          core_state <= CORE_WAIT;
        end
        CORE_WAIT: begin
          if (ack_wait < ack_delay) begin
            ack_wait <= ack_wait + 1;
          end
          else if (list_req) begin
            ack_wait   <= 0;
            list_ack   <= 1'b1;
            list_err   <= refused;
            core_state <= CORE_RELEASE;
          end
          else begin
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          if (list_req) begin
            ack_wait <= 0;
          end
          else if (ack_wait < ack_hold) begin
            ack_wait <= ack_wait + 1;
          end
          else begin
            list_ack   <= 1'b0;
            list_err   <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // sticky error flags, an event wins over a clear
  always_ff @(posedge clk) begin
    if (core_rst)
      err_flags <= '0;
    else
      err_flags <= (err_flags & ~err_clear) | err_events | {slist_event, 4'b0};
  end

  // ==========================================================================
  // Checkers
  // ==========================================================================

  int errors = 0;
  int checks = 0;
  bit checking = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  task automatic expect_equal(input string what, input logic [63:0] actual, input logic [63:0] expected);
    checks++;
    if (actual !== expected)
      fail($sformatf("%s is %h, expected %h", what, actual, expected));
  endtask

  int  edge_count = 0;
  bit  tick_before_edge;
  bit  block_seen;
  int  last_pulse = 0;
  bit  core_rst_seen;

  always @(posedge clk)
    edge_count++;

  // AXI outputs gated by the configuration reset
  task automatic check_axi_quiet();
    checks++;
    if (checking && cfg_rst && (awready || wready || arready || bvalid || rvalid))
      fail("an AXI4-Lite VALID or READY output is 1 while cfg_rst = 1");
  endtask

  // clk_cfg follows the divider, one pulse every other edge
  always begin
    @(posedge clk);
    #QUARTER;
    check_axi_quiet();
    checks++;
    if (checking && clk_cfg !== (tick_before_edge | scan_mode))
      fail($sformatf("clk_cfg is %b after edge %0d, cfg_tick was %b", clk_cfg, edge_count, tick_before_edge));
    if (clk_cfg && !scan_mode) begin
      if (checking && !block_seen && last_pulse != 0 && edge_count - last_pulse != 2)
        fail($sformatf("clk_cfg edges %0d and %0d are not two edges apart", last_pulse, edge_count));
      last_pulse = edge_count;
      block_seen = 1'b0;
    end
    if (checking && !clk_cfg && !scan_mode && !block_seen && last_pulse != 0 && edge_count - last_pulse >= 2)
      fail($sformatf("clk_cfg stopped after edge %0d without a block reset", last_pulse));
  end

  // state between edges
  logic        list_req_prev;
  logic        list_ack_prev;
  logic [73:0] list_cmd_prev;

  always begin
    @(negedge clk);
    tick_before_edge = cfg_tick;
    if (block_rst)
      block_seen = 1'b1;
    if (core_rst)
      core_rst_seen = 1'b1;
    check_axi_quiet();
    if (checking) begin
      checks++;
      if (block_rst && (!cfg_rst || cfg_tick))
        fail("block reset flag without configuration flag or with cfg_tick");

      // list handshake
      if (list_req && !list_req_prev && list_ack)
        fail("list_req rose while list_ack = 1");
      if (!list_req && list_req_prev && !list_ack && !cfg_rst)
        fail("list_req fell before list_ack outside a configuration reset");
      if (list_req && list_req_prev && list_cmd_prev != {list_sel, list_we, list_addr, list_wdata})
        fail("list command changed while list_req = 1");
    end
    list_req_prev = list_req;
    list_ack_prev = list_ack;
    list_cmd_prev = {list_sel, list_we, list_addr, list_wdata};

    #QUARTER;
    checks++;
    if (checking && clk_cfg)
      fail("clk_cfg high while clk is low");
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // Inputs change at falling clk edges only. A value driven on the rising
  // edge would reach the registers behind the clock gates one delta late,
  // after they had taken the new value.

  int response_delay    = 0;
  int read_address_edge = 0;

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    bit fire_aw;
    bit fire_w;
    bit fire_b;
    int cycles;
    int delay;
    fire_aw  = 1'b0;
    fire_w   = 1'b0;
    fire_b   = 1'b0;
    cycles   = 0;
    delay    = response_delay;
    response = 2'bxx;
    awaddr   = addr;
    wdata    = data;
    wstrb    = strobe;
    awvalid  = 1'b1;
    wvalid   = 1'b1;
    bready   = delay == 0;
    while (!fire_b) begin
      @(negedge clk);
      if (fire_aw)
        awvalid = 1'b0;
      if (fire_w)
        wvalid = 1'b0;
      if (cfg_tick) begin
        if (bvalid && !bready) begin
          delay--;
          if (delay <= 0)
            bready = 1'b1;
        end
        fire_aw = awvalid & awready;
        fire_w  = wvalid & wready;
        fire_b  = bvalid & bready;
        if (fire_b)
          response = bresp;
      end
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("write of %h timed out", addr));
        break;
      end
    end
    @(negedge clk);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    bready  = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] response);
    bit fire_ar;
    bit fire_r;
    int cycles;
    int delay;
    logic [31:0] held;
    fire_ar  = 1'b0;
    fire_r   = 1'b0;
    cycles   = 0;
    delay    = response_delay;
    data     = 'x;
    response = 2'bxx;
    araddr   = addr;
    arvalid  = 1'b1;
    rready   = delay == 0;
    while (!fire_r) begin
      @(negedge clk);
      if (fire_ar)
        arvalid = 1'b0;
      if (cfg_tick) begin
        if (arvalid && arready)
          read_address_edge = edge_count + 1;
        if (rvalid && !rready) begin
          if (delay < response_delay && held !== rdata)
            fail("read data changed while rvalid = 1");
          held = rdata;
          delay--;
          if (delay <= 0)
            rready = 1'b1;
        end
        fire_ar = arvalid & arready;
        fire_r  = rvalid & rready;
        if (fire_r) begin
          data     = rdata;
          response = rresp;
          if (response_delay > 0 && held !== rdata)
            fail("read data changed while rvalid = 1");
        end
      end
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("read of %h timed out", addr));
        break;
      end
    end
    @(negedge clk);
    arvalid = 1'b0;
    rready  = 1'b0;
  endtask

  task automatic master_idle();
    awvalid = 1'b0;
    wvalid  = 1'b0;
    bready  = 1'b0;
    arvalid = 1'b0;
    rready  = 1'b0;
  endtask

  task automatic write_ok(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                          input logic [1:0] expected);
    logic [1:0] response;
    axi_write(addr, data, strobe, response);
    expect_equal($sformatf("write response of %h", addr), 64'(response), 64'(expected));
  endtask

  task automatic read_check(input logic [15:0] addr, input logic [31:0] expected_data,
                            input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(addr, data, response);
    expect_equal($sformatf("read response of %h", addr), 64'(response), 64'(expected));
    expect_equal($sformatf("read data of %h", addr), 64'(data), 64'(expected_data));
  endtask

  // ==========================================================================
  // Shadow memories
  // ==========================================================================

  logic [63:0] qlist_shadow  [256];
  logic [63:0] dqlist_shadow [256];

  task automatic fill_lists();
    for (int i = 0; i < 256; i++) begin
      qlist[i]         = {$urandom, $urandom};
      dqlist[i]        = {$urandom, $urandom};
      qlist_shadow[i]  = qlist[i];
      dqlist_shadow[i] = dqlist[i];
    end
  endtask

  task automatic compare_lists(input string where);
    for (int i = 0; i < 256; i++) begin
      checks++;
      if (qlist[i] !== qlist_shadow[i])
        fail($sformatf("%s: QLIST word %0d is %h, expected %h", where, i, qlist[i], qlist_shadow[i]));
      if (dqlist[i] !== dqlist_shadow[i])
        fail($sformatf("%s: DQLIST word %0d is %h, expected %h", where, i, dqlist[i], dqlist_shadow[i]));
    end
  endtask

  function automatic logic [15:0] list_address(input bit dequant, input int word, input bit high);
    return (dequant ? ADDR_DQLIST : ADDR_QLIST) + 16'(word * 8) + (high ? 16'd4 : 16'd0);
  endfunction

  // ==========================================================================
  // Reset sequences
  // ==========================================================================

  // Edges are counted as in the reset sequence table: edge 1 is the first
  // edge at which rst_n is sampled high.
  task automatic check_block_release();
    bit pulse;
    rst_n    = 1'b1;
    checking = 1'b1;
    for (int k = 1; k <= 8; k++) begin
      @(posedge clk);
      #QUARTER;
      pulse = clk_cfg;
      expect_equal($sformatf("clk_cfg pulse at edge %0d", k), 64'(pulse), 64'(k == 4 || k == 6 || k == 8));
      @(negedge clk);
      expect_equal($sformatf("block_rst after edge %0d", k), 64'(block_rst), 64'(k < 2));
      expect_equal($sformatf("cfg_rst after edge %0d", k), 64'(cfg_rst), 64'(k < 6));
      expect_equal($sformatf("core_rst after edge %0d", k), 64'(core_rst), 64'(k < 7));
    end

    // no unknown control output after the reset
    checks++;
    if ($isunknown({awready, wready, bvalid, bresp, arready, rvalid, rresp, cfg_mode, err_clear, list_req, cfg_tick, cfg_busy}))
      fail("a control output is unknown after the block reset");
  endtask

  // A read is presented from the release on, so it is pending in the first
  // clk_cfg cycle after the configuration domain leaves reset. Its address
  // handshake must not come before edge 8.
  task automatic release_and_access(input logic [31:0] config_value);
    int release_edge;
    release_edge = edge_count;
    fork
      check_block_release();
      read_check(ADDR_CONFIG, config_value, OKAY);
    join
    checks++;
    if (read_address_edge - release_edge < 8)
      fail($sformatf("read address taken on edge %0d of the reset sequence", read_address_edge - release_edge));
  endtask

  task automatic block_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    release_and_access(32'd0);
  endtask

  task automatic wait_ready(input string where);
    int cycles;
    cycles = 0;
    while (cfg_rst || core_rst) begin
      @(negedge clk);
      cycles++;
      if (cycles > 100) begin
        fail($sformatf("%s: no release from reset", where));
        break;
      end
    end
  endtask

  // ==========================================================================
  // Register tests
  // ==========================================================================

  logic [15:0] unmapped [16] = '{16'h0001, 16'h0002, 16'h0006, 16'h001C, 16'h0020, 16'h0FFC,
                                 16'h1001, 16'h1003, 16'h1800, 16'h1FFC, 16'h2002, 16'h2800,
                                 16'h3000, 16'h4000, 16'h8004, 16'hFFFC};

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0]  response;
    int          pulse_cycles;

    $display("registers");
    units_in  = $urandom;
    units_out = $urandom;

    // read-only registers
    read_check(ADDR_ID, 32'h4154_5131, OKAY);
    read_check(ADDR_CAPS, 32'd16, OKAY);
    read_check(ADDR_UNITS_IN, units_in, OKAY);
    read_check(ADDR_UNITS_OUT, units_out, OKAY);
    engine_busy = 1'b1;
    read_check(ADDR_STATUS, 32'd1, OKAY);
    engine_busy = 1'b0;
    read_check(ADDR_STATUS, 32'd0, OKAY);
    write_ok(ADDR_ID, 32'hFFFF_FFFF, 4'hF, OKAY);
    write_ok(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
    write_ok(ADDR_CAPS, 32'hFFFF_FFFF, 4'hF, OKAY);
    write_ok(ADDR_UNITS_IN, 32'h0, 4'hF, OKAY);
    read_check(ADDR_ID, 32'h4154_5131, OKAY);
    read_check(ADDR_CAPS, 32'd16, OKAY);
    read_check(ADDR_UNITS_IN, units_in, OKAY);

    // CONFIG and its strobes
    read_check(ADDR_CONFIG, 32'd0, OKAY);
    write_ok(ADDR_CONFIG, 32'hFFFF_FFFF, 4'hF, OKAY);
    read_check(ADDR_CONFIG, 32'd1, OKAY);
    expect_equal("cfg_mode", 64'(cfg_mode), 64'(1'b1));
    write_ok(ADDR_CONFIG, 32'h0000_0000, 4'hE, OKAY);
    read_check(ADDR_CONFIG, 32'd1, OKAY);
    write_ok(ADDR_CONFIG, 32'hFFFF_FF00, 4'h1, OKAY);
    read_check(ADDR_CONFIG, 32'd0, OKAY);
    expect_equal("cfg_mode", 64'(cfg_mode), 64'(1'b0));

    // ERROR, write one to clear
    @(negedge clk);
    err_events = 5'h1F;
    @(negedge clk);
    err_events = 5'h00;
    read_check(ADDR_ERROR, 32'h1F, OKAY);
    write_ok(ADDR_ERROR, 32'hFFFF_FFFF, 4'hE, OKAY);
    read_check(ADDR_ERROR, 32'h1F, OKAY);
    pulse_cycles = 0;
    fork
      write_ok(ADDR_ERROR, 32'h0000_0005, 4'h1, OKAY);
      repeat (40) begin
        @(negedge clk);
        if (err_clear != 5'd0) begin
          pulse_cycles++;
          expect_equal("err_clear", 64'(err_clear), 64'(5'h05));
        end
      end
    join
    expect_equal("err_clear length in clk cycles", 64'(pulse_cycles), 64'(2));
    read_check(ADDR_ERROR, 32'h1A, OKAY);
    write_ok(ADDR_ERROR, 32'h0000_001A, 4'hF, OKAY);
    read_check(ADDR_ERROR, 32'h00, OKAY);

    // unmapped addresses
    foreach (unmapped[i]) begin
      read_check(unmapped[i], 32'd0, SLVERR);
      write_ok(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    read_check(ADDR_CONFIG, 32'd0, OKAY);
    compare_lists("after unmapped writes");

    // back pressure on the responses
    response_delay = 3;
    write_ok(ADDR_CONFIG, 32'd1, 4'hF, OKAY);
    read_check(ADDR_CONFIG, 32'd1, OKAY);
    read_check(ADDR_ID, 32'h4154_5131, OKAY);
    response_delay = 0;
    write_ok(ADDR_CONFIG, 32'd0, 4'hF, OKAY);
  endtask

  // ==========================================================================
  // Scaling-list windows
  // ==========================================================================

  task automatic test_lists();
    logic [63:0] word;
    int          index;
    bit          dequant;

    $display("lists");
    fill_lists();
    for (int sel = 0; sel < 2; sel++) begin
      dequant = sel[0];
      for (int n = 0; n < 4; n++) begin
        index = n == 0 ? 0 : (n == 1 ? 255 : int'($urandom_range(1, 254)));
        word  = {$urandom, $urandom};
        ack_delay = n;
        write_ok(list_address(dequant, index, 0), word[31:0], 4'hF, OKAY);
        compare_lists("after a low-half write");
        write_ok(list_address(dequant, index, 1), word[63:32], 4'hF, OKAY);
        if (dequant)
          dqlist_shadow[index] = word;
        else
          qlist_shadow[index] = word;
        compare_lists("after a high-half write");
        read_check(list_address(dequant, index, 0), word[31:0], OKAY);
        read_check(list_address(dequant, index, 1), word[63:32], OKAY);
      end
    end
    ack_delay = 0;

    // partial strobes are refused and leave the staging register
    index = 17;
    word  = {$urandom, $urandom};
    write_ok(list_address(0, index, 0), word[31:0], 4'hF, OKAY);
    write_ok(list_address(0, index, 0), 32'h0BAD_0BAD, 4'h7, SLVERR);
    write_ok(list_address(0, index, 1), 32'h0BAD_0BAD, 4'hE, SLVERR);
    compare_lists("after partial strobes");
    write_ok(list_address(0, index, 1), word[63:32], 4'hF, OKAY);
    qlist_shadow[index] = word;
    compare_lists("after a write staged across refusals");
    read_check(list_address(0, index, 0), word[31:0], OKAY);

    // refused while the engine is busy
    engine_busy = 1'b1;
    word = {$urandom, $urandom};
    write_ok(list_address(1, 40, 0), word[31:0], 4'hF, OKAY);
    write_ok(list_address(1, 40, 1), word[63:32], 4'hF, SLVERR);
    compare_lists("after a refused write");
    read_check(list_address(1, 40, 1), 32'd0, SLVERR);
    read_check(list_address(0, index, 0), 32'd0, SLVERR);
    read_check(ADDR_STATUS, 32'd1, OKAY);
    engine_busy = 1'b0;
    read_check(ADDR_ERROR, 32'h10, OKAY);
    write_ok(ADDR_ERROR, 32'h10, 4'h1, OKAY);
    read_check(ADDR_ERROR, 32'h00, OKAY);

    // the staged half survives the refusal
    write_ok(list_address(1, 40, 1), word[63:32], 4'hF, OKAY);
    dqlist_shadow[40] = word;
    compare_lists("after the retried write");
  endtask

  // ==========================================================================
  // Write and read in one cycle
  // ==========================================================================

  task automatic test_concurrent();
    logic [1:0]  write_response;
    logic [31:0] data;
    logic [1:0]  read_response;
    logic [63:0] word;

    $display("concurrent");
    for (int n = 0; n < 4; n++) begin
      @(negedge clk);
      if (n[0])
        @(negedge clk);
      fork
        axi_write(ADDR_CONFIG, n[1] ? 32'd0 : 32'd1, 4'hF, write_response);
        axi_read(ADDR_CONFIG, data, read_response);
      join
      expect_equal("concurrent write response", 64'(write_response), 64'(OKAY));
      expect_equal("concurrent read response", 64'(read_response), 64'(OKAY));
      expect_equal("read after concurrent write", 64'(data), 64'(n[1] ? 32'd0 : 32'd1));
    end

    word = {$urandom, $urandom};
    write_ok(list_address(0, 99, 0), word[31:0], 4'hF, OKAY);
    ack_delay = 2;
    fork
      axi_write(list_address(0, 99, 1), word[63:32], 4'hF, write_response);
      axi_read(list_address(0, 99, 1), data, read_response);
    join
    ack_delay = 0;
    qlist_shadow[99] = word;
    expect_equal("concurrent list write response", 64'(write_response), 64'(OKAY));
    expect_equal("concurrent list read response", 64'(read_response), 64'(OKAY));
    expect_equal("list read after concurrent write", 64'(data), 64'(word[63:32]));
    compare_lists("after the concurrent list write");

    // AW ahead of W: the write completes once both are valid
    @(negedge clk);
    awaddr  = ADDR_CONFIG;
    awvalid = 1'b1;
    repeat (5) begin
      @(negedge clk);
      expect_equal("awready without wvalid", 64'(awready), 64'(1'b0));
    end
    write_ok(ADDR_CONFIG, 32'd1, 4'hF, OKAY);
    read_check(ADDR_CONFIG, 32'd1, OKAY);
    write_ok(ADDR_CONFIG, 32'd0, 4'hF, OKAY);
  endtask

  // ==========================================================================
  // Resets across a list access
  // ==========================================================================

  // One list access is started, and a reset of exactly four cycles begins
  // after a given number of clk cycles. Every offset from the first cycle of
  // the access to past its end is tried.
  task automatic reset_across_access(input bit use_block, input bit use_cfg, input bit write_access,
                                     input int offset, input int delay);
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] word;
    logic [31:0] data;
    logic [1:0]  response;
    int          index;
    bit          dequant;
    bit          abandoned;
    string       where;

    where   = $sformatf("%s%s reset at offset %0d of a %s (ack delay %0d)",
                        use_block ? "block" : "", use_cfg ? (use_block ? " and configuration" : "configuration") : "",
                        offset, write_access ? "write" : "read", delay);
    dequant = offset[0];
    index   = int'($urandom_range(0, 255));

    // known state: CONFIG set, a status flag set, a word staged
    write_ok(ADDR_CONFIG, 32'd1, 4'hF, OKAY);
    @(negedge clk);
    err_events = 5'h01;
    @(negedge clk);
    err_events = 5'h00;
    old_word = dequant ? dqlist[index] : qlist[index];
    new_word = {$urandom, $urandom};
    write_ok(list_address(dequant, index, 0), new_word[31:0], 4'hF, OKAY);
    ack_delay     = delay;
    ack_hold      = delay * 10;
    core_rst_seen = 1'b0;

    @(negedge clk);
    fork
      if (write_access)
        axi_write(list_address(dequant, index, 1), new_word[63:32], 4'hF, response);
      else
        axi_read(list_address(dequant, index, 1), data, response);
    join_none
    repeat (offset) @(negedge clk);
    if (use_block)
      rst_n = 1'b0;
    if (use_cfg)
      rst_cfg_n = 1'b0;

    // the master abandons its transaction once the flag is seen
    abandoned = 1'b0;
    for (int k = 0; k < 4; k++) begin
      @(negedge clk);
      if (cfg_rst && !abandoned) begin
        disable fork;
        master_idle();
        abandoned = 1'b1;
      end
    end
    rst_cfg_n = 1'b1;
    checks++;
    if (!abandoned)
      fail({where, ": no configuration reset flag within four cycles"});
    ack_delay = 0;

    // an access in the first cycle after the reset
    if (use_block) begin
      release_and_access(32'd0);
    end
    else begin
      while (!cfg_rst)
        @(negedge clk);
      wait_ready(where);
      read_check(ADDR_CONFIG, 32'd0, OKAY);
    end

    checks++;
    if (!use_block && core_rst_seen)
      fail({where, ": the configuration reset disturbed the core"});
    read_check(ADDR_ERROR, use_block ? 32'd0 : 32'd1, OKAY);
    if (!use_block)
      write_ok(ADDR_ERROR, 32'd1, 4'h1, OKAY);

    // the addressed word is old or new, every other word unchanged
    word = dequant ? dqlist[index] : qlist[index];
    checks++;
    if (word !== old_word && !(write_access && word === new_word))
      fail($sformatf("%s: word %0d is %h, neither old %h nor new %h", where, index, word, old_word, new_word));
    if (dequant)
      dqlist_shadow[index] = word;
    else
      qlist_shadow[index] = word;
    compare_lists(where);

    // the staging register was cleared
    index = (index + 1) % 256;
    write_ok(list_address(dequant, index, 1), 32'h600D_600D, 4'hF, OKAY);
    read_check(list_address(dequant, index, 0), 32'd0, OKAY);
    word = dequant ? dqlist[index] : qlist[index];
    expect_equal({where, ": word written after the reset"}, 64'(word), 64'(64'h600D_600D_0000_0000));
    if (dequant)
      dqlist_shadow[index] = word;
    else
      qlist_shadow[index] = word;
  endtask

  task automatic test_resets();
    int last_offset;

    $display("resets across list accesses");
    for (int kind = 0; kind < 3; kind++) begin
      for (int write_access = 0; write_access < 2; write_access++) begin
        for (int delay = 0; delay < 4; delay += 3) begin
          last_offset = 20 + 2 * delay;
          for (int offset = 0; offset <= last_offset; offset++)
            reset_across_access(kind != 1, kind != 0, write_access[0], offset, delay);
        end
      end
    end
    ack_hold = 0;
  endtask

  // ==========================================================================
  // Reset orders
  // ==========================================================================

  task automatic test_reset_orders();
    int cycles;
    bit released;

    $display("reset orders");

    // configuration reset alone keeps the core and the divider running
    write_ok(ADDR_CONFIG, 32'd1, 4'hF, OKAY);
    core_rst_seen = 1'b0;
    @(negedge clk);
    rst_cfg_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_cfg_n = 1'b1;
    while (!cfg_rst)
      @(negedge clk);
    wait_ready("configuration reset alone");
    expect_equal("core reset during a configuration reset", 64'(core_rst_seen), 64'(1'b0));
    expect_equal("cfg_mode after a configuration reset", 64'(cfg_mode), 64'(1'b0));

    // both together
    write_ok(ADDR_CONFIG, 32'd1, 4'hF, OKAY);
    @(negedge clk);
    rst_n     = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_cfg_n = 1'b1;
    release_and_access(32'd0);

    // configuration reset first, block reset inside it
    @(negedge clk);
    rst_cfg_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_cfg_n = 1'b1;
    repeat (2) @(negedge clk);
    release_and_access(32'd0);

    // configuration reset held past the block reset: the core waits for it
    for (int extra = 1; extra <= 6; extra++) begin
      write_ok(ADDR_CONFIG, 32'd1, 4'hF, OKAY);
      @(negedge clk);
      rst_n     = 1'b0;
      rst_cfg_n = 1'b0;
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
      repeat (extra) @(negedge clk);
      rst_cfg_n = 1'b1;
      cycles   = 0;
      released = 1'b0;
      while (core_rst) begin
        checks++;
        if (released)
          fail("core_rst held after the configuration domain was released");
        released = !cfg_busy && !block_rst;
        @(negedge clk);
        checks++;
        if (!core_rst && cfg_busy)
          fail("core_rst released while the configuration domain is busy");
        cycles++;
        if (cycles > 100) begin
          fail("core_rst not released");
          break;
        end
      end
      expect_equal("cfg_rst at the core release", 64'(cfg_rst), 64'(1'b0));
      read_check(ADDR_CONFIG, 32'd0, OKAY);
    end

    // configuration reset started during a block reset release
    for (int offset = 0; offset < 8; offset++) begin
      write_ok(ADDR_CONFIG, 32'd1, 4'hF, OKAY);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
      repeat (offset) @(negedge clk);
      rst_cfg_n = 1'b0;
      repeat (4) @(negedge clk);
      rst_cfg_n = 1'b1;
      while (!cfg_rst && !core_rst)
        @(negedge clk);
      wait_ready($sformatf("configuration reset %0d cycles after a block reset", offset));
      read_check(ADDR_CONFIG, 32'd0, OKAY);
    end
  endtask

  // ==========================================================================
  // Scan mode
  // ==========================================================================

  task automatic test_scan_mode();
    int pulses;

    $display("scan mode");
    @(negedge clk);
    scan_mode = 1'b1;
    pulses = 0;
    repeat (10) begin
      @(posedge clk);
      #QUARTER;
      if (clk_cfg)
        pulses++;
    end
    expect_equal("clk_cfg pulses in scan mode", 64'(pulses), 64'(10));
    @(negedge clk);
    scan_mode  = 1'b0;
    last_pulse = 0;
    read_check(ADDR_ID, 32'h4154_5131, OKAY);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    units_in  = '0;
    units_out = '0;

    // power-up from a random state, minimum length
    $display("power-up reset");
    repeat (3) @(negedge clk);
    block_reset(4);
    fill_lists();
    read_check(ADDR_ID, 32'h4154_5131, OKAY);

    // block reset at its minimum length
    write_ok(ADDR_CONFIG, 32'd1, 4'hF, OKAY);
    block_reset(4);

    test_registers();
    test_lists();
    test_concurrent();
    test_resets();
    test_reset_orders();
    test_scan_mode();

    $display("cfg_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0)
      $fatal(1, "BENCH FAIL");
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $fatal(1, "BENCH FAIL: watchdog");
  end

endmodule
