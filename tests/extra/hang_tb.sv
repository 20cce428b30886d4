// ============================================================================
// hang_tb.sv   Mode changes, paused input and waiting sinks against hangs
// ============================================================================

module hang_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tq_model_pkg::*;
  import tq_bench_pkg::*;

  localparam logic [15:0] ADDR_CONFIG    = 16'h0004;
  localparam logic [15:0] ADDR_STATUS    = 16'h0008;
  localparam logic [15:0] ADDR_ERROR     = 16'h000C;
  localparam logic [15:0] ADDR_UNITS_IN  = 16'h0010;
  localparam logic [15:0] ADDR_UNITS_OUT = 16'h0014;

  localparam longint STALL_LIMIT  = 5000;
  localparam int     HOLD_LENGTH  = 6000;
  localparam longint SETTLE_LIMIT = 40000;
  localparam longint IDLE_LIMIT   = 200;
  localparam longint RUN_LIMIT    = 4000000;
  localparam longint LOOP_LIMIT   = 34;
  localparam int     ERROR_LIMIT  = 40;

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

  string test_name = "";
  int    errors = 0;
  int    reported = 0;
  int    trials = 0;
  int    failed_trials = 0;
  bit    broken = 0;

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
    $display("hang_tb %0s: %0d trials, %0d failed, %0d coef_out and %0d recon_out beats checked, %0d cycles",
             test_name, trials, failed_trials, u_coef_out.beats_taken, u_recon.beats_taken, cycle);
    total = total_errors();
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("hang_tb: %0d errors", total);
      $display("BENCH FAIL");
      $error("hang_tb %0s failed with %0d errors", test_name, total);
    end
    $finish;
  endtask

  // ==========================================================================
  // Units in flight
  // ==========================================================================

  // Units are followed at the ports from the transfer of their first input
  // beat, so that the bench learns the order of starts from the design and
  // needs no guess about when a CONFIG write or reset takes effect.
  typedef struct {
    bit     encode;
    int     inputs_left;
    int     coef_left;
    int     recon_left;
    longint first_cycle;
    longint input_cycle;
    longint coef_cycle;
    longint recon_cycle;
    bit     done;
  } flight_t;

  bit      tracking = 0;
  flight_t flights [$];
  int      coef_owed [$];
  int      recon_owed [$];
  tq_unit  resid_offered [$];
  tq_unit  coef_offered [$];
  int      open_unit [2] = '{-1, -1};
  int      last_start [2] = '{-1, -1};
  int      in_flight [2] = '{0, 0};
  int      owed = 0;
  int      mixed_starts = 0;
  longint  units_started = 0;
  longint  units_completed = 0;
  longint  output_stall = 0;
  longint  input_stall [2] = '{0, 0};
  bit      mode = 0;

  // Cross-waiting sinks, index 1 for coef_out and 0 for recon_out
  bit      cross_wait [2] = '{0, 0};
  bit      cross_held [2] = '{0, 0};
  int      cross_ready [2] = '{100, 100};
  longint  held_cycles [2] = '{0, 0};
  longint  held_offered [2] = '{0, 0};

  function automatic string mode_name(bit encode);
    return encode ? "encode" : "decode";
  endfunction

  function automatic string port_name(bit encode);
    return encode ? "resid_in" : "coef_in";
  endfunction

  function automatic void check_done(int id);
    if (!flights[id].done && flights[id].inputs_left == 0 && flights[id].coef_left == 0
        && flights[id].recon_left == 0) begin
      flights[id].done = 1;
      in_flight[flights[id].encode]--;
      owed--;
      units_completed++;
    end
  endfunction

  function automatic void start_unit(bit encode);
    tq_unit  unit;
    flight_t flight;
    int      id;

    if ((encode ? resid_offered.size() : coef_offered.size()) == 0) begin
      fail($sformatf("%0s took a first beat with no unit offered", port_name(encode)));
      return;
    end
    unit = encode ? resid_offered.pop_front() : coef_offered.pop_front();
    id = flights.size();

    if (in_flight[!encode] != 0) begin
      mixed_starts++;
      fail($sformatf("%0s unit %0d started on %0s while %0d %0s units were in flight (last started: unit %0d)",
                     mode_name(encode), id, port_name(encode), in_flight[!encode], mode_name(!encode),
                     last_start[!encode]));
    end

    flight.encode = encode;
    flight.inputs_left = unit.input_beats.size() - 1;
    flight.coef_left = encode ? unit.coef_beats.size() : 0;
    flight.recon_left = unit.recon_beats.size();
    flight.first_cycle = cycle;
    flight.input_cycle = -1;
    flight.coef_cycle = -1;
    flight.recon_cycle = -1;
    flight.done = 0;
    flights.push_back(flight);
    in_flight[encode]++;
    last_start[encode] = id;
    units_started++;

    if (encode) begin
      foreach (unit.coef_beats[i]) begin
        u_coef_out.expect_beat(unit.coef_beats[i], id, i);
      end
      coef_owed.push_back(id);
    end
    foreach (unit.recon_beats[i]) begin
      u_recon.expect_beat(unit.recon_beats[i], id, i);
    end
    recon_owed.push_back(id);

    if (flight.inputs_left == 0) begin
      flights[id].input_cycle = cycle;
      owed++;
    end else begin
      open_unit[encode] = id;
    end
  endfunction

  function automatic void take_input(bit encode);
    int id;
    id = open_unit[encode];
    if (id < 0) begin
      start_unit(encode);
      return;
    end
    flights[id].inputs_left--;
    if (flights[id].inputs_left == 0) begin
      flights[id].input_cycle = cycle;
      open_unit[encode] = -1;
      owed++;
      check_done(id);
    end
  endfunction

  function automatic void give_output(bit coefficients);
    int id;
    if ((coefficients ? coef_owed.size() : recon_owed.size()) == 0) begin
      fail($sformatf("%0s beat with no unit owed", coefficients ? "coef_out" : "recon_out"));
      return;
    end
    if (coefficients) begin
      id = coef_owed[0];
      flights[id].coef_left--;
      if (flights[id].coef_left == 0) begin
        flights[id].coef_cycle = cycle;
        void'(coef_owed.pop_front());
      end
    end else begin
      id = recon_owed[0];
      flights[id].recon_left--;
      if (flights[id].recon_left == 0) begin
        flights[id].recon_cycle = cycle;
        void'(recon_owed.pop_front());
      end
    end
    check_done(id);
  endfunction

  // True while the unit at the head of one output, or the next unit to
  // start when none is owed there, has beats left on the other output.
  function automatic bit other_open(bit coefficients);
    int id;
    if ((coefficients ? coef_owed.size() : recon_owed.size()) == 0) begin
      return 1;
    end
    id = coefficients ? coef_owed[0] : recon_owed[0];
    return coefficients ? flights[id].recon_left != 0 : flights[id].coef_left != 0;
  endfunction

  function automatic string output_heads();
    string coef_head;
    string recon_head;
    coef_head = "none";
    recon_head = "none";
    if (coef_owed.size() != 0) begin
      coef_head = $sformatf("unit %0d with %0d beats left", coef_owed[0], flights[coef_owed[0]].coef_left);
    end
    if (recon_owed.size() != 0) begin
      recon_head = $sformatf("unit %0d with %0d beats left", recon_owed[0], flights[recon_owed[0]].recon_left);
    end
    return $sformatf("coef_out at %0s, recon_out at %0s; resid_in valid %b ready %b, coef_out valid %b ready %b, recon_out valid %b ready %b",
                     coef_head, recon_head, resid_in_tvalid, resid_in_tready, coef_out_tvalid, coef_out_tready,
                     recon_out_tvalid, recon_out_tready);
  endfunction

  function automatic void clear_tracking();
    flights.delete();
    coef_owed.delete();
    recon_owed.delete();
    resid_offered.delete();
    coef_offered.delete();
    open_unit = '{-1, -1};
    last_start = '{-1, -1};
    in_flight = '{0, 0};
    owed = 0;
    units_started = 0;
    units_completed = 0;
    output_stall = 0;
    input_stall = '{0, 0};
    cross_held = '{0, 0};
  endfunction

  // Starts are taken ahead of outputs, so that a unit of the other mode
  // whose first beat meets the last output beat of the old one counts as a
  // start beside it.
  always @(posedge sample) begin
    bit resid_take;
    bit coef_take;
    bit coef_give;
    bit recon_give;
    bit sinks_ready;

    resid_take = resid_in_tvalid === 1'b1 && resid_in_tready === 1'b1;
    coef_take = coef_in_tvalid === 1'b1 && coef_in_tready === 1'b1;
    coef_give = coef_out_tvalid === 1'b1 && coef_out_tready === 1'b1;
    recon_give = recon_out_tvalid === 1'b1 && recon_out_tready === 1'b1;
    sinks_ready = (coef_out_tready === 1'b1 || cross_held[1]) && (recon_out_tready === 1'b1 || cross_held[0]);

    if (tracking) begin
      if (resid_take) begin
        take_input(1);
      end
      if (coef_take) begin
        take_input(0);
      end
      if (coef_give) begin
        give_output(1);
      end
      if (recon_give) begin
        give_output(0);
      end

      // Watchdog
      // A sink that holds TREADY low by its cross-wait rule counts as
      // ready, because the engine must never wait for it.
      if (owed == 0 || coef_give || recon_give) begin
        output_stall = 0;
      end else if (sinks_ready) begin
        output_stall++;
      end
      if (output_stall == STALL_LIMIT) begin
        fail($sformatf("no output beat for %0d cycles with both sinks ready or waiting by rule, %0d encode and %0d decode units in flight, %0d coef_out and %0d recon_out beats owed",
                       STALL_LIMIT, in_flight[1], in_flight[0], u_coef_out.expected.size(),
                       u_recon.expected.size()));
        fail(output_heads());
        broken = 1;
      end

      // Cross-waiting sinks
      for (int out = 0; out < 2; out++) begin
        if (cross_held[out]) begin
          held_cycles[out]++;
          if ((out == 1) ? coef_out_tvalid === 1'b1 : recon_out_tvalid === 1'b1) begin
            held_offered[out]++;
          end
        end
        cross_held[out] = cross_wait[out] && other_open(out != 0);
      end
      if (cross_wait[1]) begin
        u_coef_out.ready_percent = cross_held[1] ? 0 : cross_ready[1];
      end
      if (cross_wait[0]) begin
        u_recon.ready_percent = cross_held[0] ? 0 : cross_ready[0];
      end

      // A unit begun takes its remaining beats whatever the mode. The count
      // pauses while a sink keeps owed output back, because the engine may
      // then fill up and stop its input.
      for (int port = 0; port < 2; port++) begin
        bit offered;
        offered = (port == 1) ? (resid_in_tvalid === 1'b1 && !resid_take)
                              : (coef_in_tvalid === 1'b1 && !coef_take);
        if (open_unit[port] < 0 || !offered) begin
          input_stall[port] = 0;
        end else if (owed == 0 || (coef_out_tready === 1'b1 && recon_out_tready === 1'b1)) begin
          input_stall[port]++;
        end
        if (input_stall[port] == STALL_LIMIT) begin
          fail($sformatf("%0s took no beat of its open unit %0d for %0d cycles with both sinks ready or no output owed",
                         port_name(port != 0), open_unit[port], STALL_LIMIT));
          fail(output_heads());
          broken = 1;
        end
      end
    end

    if (cycle > RUN_LIMIT) begin
      fail($sformatf("run longer than %0d cycles", RUN_LIMIT));
      finish_run();
    end
  end

  // ==========================================================================
  // Resets and configuration port
  // ==========================================================================

  task automatic block_reset();
    tracking = 0;
    @(negedge clk);
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (2) @(negedge clk);
    streams_checked = 1'b0;
    @(negedge clk);
    u_coef_out.flush();
    u_recon.flush();
    u_resid.flush();
    u_coef_in.flush();
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    rst_cfg_n = 1'b1;
    clear_tracking();
    mode = 0;
    broken = 0;
    repeat (10) @(posedge clk);
    streams_checked = 1'b1;
    streams_scored = 1'b1;
    tracking = 1;
  endtask

  // Held low for the given number of clk edges. The AXI4-Lite master is
  // kept idle until the configuration domain has left reset.
  task automatic cfg_reset(int edges);
    @(negedge clk);
    rst_cfg_n = 1'b0;
    repeat (edges) @(negedge clk);
    rst_cfg_n = 1'b1;
    mode = 0;
    repeat (8) @(posedge clk);
  endtask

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

  task automatic set_mode(bit encode);
    cfg_write(ADDR_CONFIG, {31'b0, encode});
    mode = encode;
  endtask

  // ==========================================================================
  // Units
  // ==========================================================================

  tq_model     model;
  unit_builder builder;

  function automatic tq_unit make_unit(bit encode, int log2w, int log2h);
    descriptor_t d;
    if (encode) begin
      d = unit_builder::random_descriptor(log2w, log2h, 0, 0);
      return builder.random_encode(d, bench_random::range(0, 1));
    end
    d = unit_builder::random_descriptor(log2w, log2h, 0, 30);
    return builder.random_decode(d, bench_random::range(0, 1));
  endfunction

  // The unit joins the port's queue with its first beat.
  function automatic void offer_beats(tq_unit unit, int first, int count);
    if (first == 0) begin
      if (unit.encode) begin
        resid_offered.push_back(unit);
      end else begin
        coef_offered.push_back(unit);
      end
    end
    for (int i = first; i < first + count && i < unit.input_beats.size(); i++) begin
      if (unit.encode) begin
        u_resid.push(unit.input_beats[i]);
      end else begin
        u_coef_in.push(unit.input_beats[i]);
      end
    end
  endfunction

  function automatic void offer(tq_unit unit);
    offer_beats(unit, 0, unit.input_beats.size());
  endfunction

  function automatic bit port_waiting(bit encode);
    return encode ? (resid_offered.size() != 0 || !u_resid.idle())
                  : (coef_offered.size() != 0 || !u_coef_in.idle());
  endfunction

  // Runs until every offered unit has been taken and answered. A unit that
  // waits on the port of the other mode with the engine idle gets its mode
  // written. The trial is marked broken on a hang.
  task automatic settle(string what);
    longint start;
    longint idle;
    start = cycle;
    idle = 0;
    forever begin
      bit busy;
      if (broken) begin
        return;
      end
      busy = in_flight[0] + in_flight[1] != 0;
      if (!busy && !port_waiting(0) && !port_waiting(1)) begin
        break;
      end
      if (!busy && port_waiting(!mode) && !port_waiting(mode)) begin
        set_mode(!mode);
        idle = 0;
        continue;
      end
      idle = busy ? 0 : idle + 1;
      if (idle > IDLE_LIMIT) begin
        fail($sformatf("%0s: the unit offered on %0s was not taken in %0d idle cycles of %0s mode",
                       what, port_name(mode), IDLE_LIMIT, mode_name(mode)));
        broken = 1;
        return;
      end
      if (cycle - start > SETTLE_LIMIT) begin
        fail($sformatf("%0s: units not answered after %0d cycles", what, SETTLE_LIMIT));
        broken = 1;
        return;
      end
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic check_registers(string what);
    cfg_check(ADDR_UNITS_IN, 32'(units_started), {what, ": units in"});
    cfg_check(ADDR_UNITS_OUT, 32'(units_completed), {what, ": units out"});
    cfg_check(ADDR_STATUS, 32'h0, {what, ": status"});
    cfg_check(ADDR_ERROR, 32'h0, {what, ": error flags"});
  endtask

  // A trial that hung ends with a block reset, so that the remaining
  // trials still run.
  task automatic end_trial(string what, int errors_before);
    trials++;
    if (broken || total_errors() != errors_before) begin
      failed_trials++;
      $display("ERROR trial failed: %0s", what);
      if (broken) begin
        block_reset();
      end
    end
  endtask

  // ==========================================================================
  // Run: mode switch
  // ==========================================================================

  // A unit of the target mode waits on its port while the other mode is
  // set. CONFIG is then written to the target mode, or the configuration
  // reset returns it to decode, and a unit of the old mode is offered on
  // the other port a given number of cycles after the write or reset
  // begins. Across the offsets its first beat moves from well before the
  // change to well after it, so that some trial has it transfer right at
  // the change.
  task automatic switch_trial(bit target, bit previous, bit by_reset, int racing_log2, int waiting_log2,
                              int phase, int offset, inout int racing_first, inout int waiting_first);
    tq_unit waiting;
    tq_unit racing;
    longint begin_cycle;
    int     base;
    int     errors_before;
    int     racing_id;
    int     waiting_id;
    string  what;

    errors_before = total_errors();
    what = $sformatf("%0s %0dx%0d beside %0dx%0d, previous unit %0s, phase %0d, offset %0d",
                     by_reset ? "configuration reset" : "CONFIG write", 1 << racing_log2, 1 << racing_log2,
                     1 << waiting_log2, 1 << waiting_log2, mode_name(previous), phase, offset);

    // Last unit started
    if (mode != previous) begin
      set_mode(previous);
    end
    offer(make_unit(previous, 2, 2));
    settle(what);
    if (mode != !target) begin
      set_mode(!target);
    end

    // Unit waiting on the target port
    base = flights.size();
    waiting = make_unit(target, waiting_log2, waiting_log2);
    racing = make_unit(!target, racing_log2, racing_log2);
    offer(waiting);
    repeat (16) @(posedge clk);
    if (flights.size() != base) begin
      fail($sformatf("%0s: %0s took a beat in %0s mode", what, port_name(target), mode_name(!target)));
    end

    // Change and race
    repeat (phase) @(posedge clk);
    begin_cycle = cycle;
    fork
      begin
        if (by_reset) begin
          cfg_reset(4);
        end else begin
          set_mode(target);
        end
      end
      begin
        repeat (offset) @(posedge clk);
        offer(racing);
      end
    join
    settle(what);

    racing_id = last_start[!target];
    waiting_id = last_start[target];
    if (!broken && (racing_id < base || waiting_id < base)) begin
      fail($sformatf("%0s: a unit was never started", what));
    end
    if (!broken && racing_id >= base && waiting_id >= base) begin
      if (flights[racing_id].first_cycle < flights[waiting_id].first_cycle) begin
        racing_first++;
      end else begin
        waiting_first++;
      end
      $display("%0s: %0s first beat +%0d, %0s first beat +%0d, answered by +%0d and +%0d",
               what, port_name(!target), flights[racing_id].first_cycle - begin_cycle,
               port_name(target), flights[waiting_id].first_cycle - begin_cycle,
               flights[racing_id].recon_cycle - begin_cycle, flights[waiting_id].recon_cycle - begin_cycle);
    end
    end_trial(what, errors_before);
  endtask

  task automatic run_switch(bit target, bit by_reset);
    int shapes [4][2];

    // log2 sides of the arriving and the waiting unit
    shapes = '{'{2, 2}, '{3, 3}, '{4, 2}, '{2, 4}};

    foreach (shapes[s]) begin
      for (int previous = 0; previous < 2; previous++) begin
        for (int phase = 0; phase < 2; phase++) begin
          int racing_first;
          int waiting_first;
          racing_first = 0;
          waiting_first = 0;
          for (int offset = 0; offset < 24; offset++) begin
            switch_trial(target, previous != 0, by_reset, shapes[s][0], shapes[s][1], phase, offset,
                         racing_first, waiting_first);
          end
          if (racing_first == 0 || waiting_first == 0) begin
            fail($sformatf("offsets do not straddle the change: %0s unit first in %0d trials, %0s unit first in %0d",
                           port_name(!target), racing_first, port_name(target), waiting_first));
          end
        end
      end
    end
  endtask

  // ==========================================================================
  // Run: reconstruction with paused input
  // ==========================================================================

  // An encode unit is taken in full, then only the first beats of the next
  // unit, after which resid_in_tvalid stays low until the first unit has
  // left both output streams. A loop limit of 0 leaves the latency
  // unchecked.
  task automatic pause_trial(int first_log2, int next_log2w, int next_log2h, int stop, longint limit,
                             output longint latency);
    tq_unit first;
    tq_unit next;
    longint offered;
    int     base;
    int     errors_before;
    string  what;

    errors_before = total_errors();
    if (stop == 0) begin
      what = $sformatf("%0dx%0d alone", 1 << first_log2, 1 << first_log2);
    end else begin
      what = $sformatf("%0dx%0d, then %0d of %0d beats of %0dx%0d", 1 << first_log2, 1 << first_log2, stop,
                       (1 << next_log2w) * (1 << next_log2h) / 4, 1 << next_log2w, 1 << next_log2h);
    end
    latency = -1;
    if (mode != 1) begin
      set_mode(1);
    end

    base = flights.size();
    first = make_unit(1, first_log2, first_log2);
    next = make_unit(1, next_log2w, next_log2h);
    offered = cycle;
    offer(first);
    if (stop > 0) begin
      offer_beats(next, 0, stop);
    end

    while (!broken && !(flights.size() > base && flights[base].done)) begin
      if (cycle - offered > SETTLE_LIMIT) begin
        fail($sformatf("recon_pause %0s: first unit not answered after %0d cycles", what, SETTLE_LIMIT));
        broken = 1;
      end
      @(posedge clk);
    end
    if (!broken) begin
      latency = flights[base].recon_cycle - flights[base].input_cycle;
      $display("recon_pause %0s: coef_out done +%0d, recon_out done +%0d after the last input beat",
               what, flights[base].coef_cycle - flights[base].input_cycle, latency);
      if (limit > 0 && latency > limit) begin
        fail($sformatf("recon_pause %0s: reconstruction loop of %0d cycles, limit %0d", what, latency, limit));
      end
      repeat (20) @(posedge clk);
      if (stop > 0) begin
        offer_beats(next, stop, next.input_beats.size() - stop);
      end
      settle(what);
    end
    end_trial({"recon_pause ", what}, errors_before);
  endtask

  // Each next width stops inside its first row and around the ends of its
  // first two rows. The loop limit holds for a 4x4 unit only while the
  // beats held of the next unit complete no row. A complete row is work
  // for the horizontal array, which the limit does not cover, so that loop
  // is only reported.
  task automatic run_pause();
    int     heights [7];
    longint worst_free;
    longint worst_held;
    heights = '{0, 0, 3, 3, 4, 3, 2};
    worst_free = 0;
    worst_held = 0;
    set_mode(1);
    for (int first_log2 = 2; first_log2 <= 5; first_log2++) begin
      longint alone;
      pause_trial(first_log2, 2, 2, 0, (first_log2 == 2) ? LOOP_LIMIT : 0, alone);
      for (int next_log2w = 2; next_log2w <= 6; next_log2w++) begin
        int row;
        int beats;
        int stops [$];
        row = (1 << next_log2w) / 4;
        beats = row << heights[next_log2w];
        stops = '{1, 2, 3, 4, 5};
        for (int more = 0; more < 5; more++) begin
          int stop;
          stop = (more == 0) ? row - 1 : (more == 1) ? row : (more == 2) ? row + 1
               : (more == 3) ? 2 * row - 1 : 2 * row + 1;
          if (stop > 5) begin
            stops.push_back(stop);
          end
        end
        foreach (stops[i]) begin
          longint latency;
          bit     held;
          if (stops[i] >= beats) begin
            continue;
          end
          held = stops[i] >= row;
          pause_trial(first_log2, next_log2w, heights[next_log2w], stops[i],
                      (first_log2 == 2 && !held) ? LOOP_LIMIT : 0, latency);
          if (first_log2 == 2 && !held && latency > worst_free) begin
            worst_free = latency;
          end
          if (first_log2 == 2 && held && latency > worst_held) begin
            worst_held = latency;
          end
        end
      end
    end
    $display("recon_pause: 4x4 loop at most %0d cycles with no row of the next unit held, at most %0d with rows held",
             worst_free, worst_held);
  endtask

  // ==========================================================================
  // Run: mixed modes
  // ==========================================================================

  // Units of both modes are offered on both ports at random under random
  // valid and ready. Many units arrive a few cycles after a CONFIG write or
  // a configuration reset begins, so that first beats meet mode changes.
  task automatic change_mode();
    if (bench_random::chance(8)) begin
      cfg_reset(bench_random::range(4, 6));
    end else begin
      set_mode(bench_random::chance(50));
    end
  endtask

  task automatic run_mix(int count);
    int errors_before;
    u_resid.valid_percent = 80;
    u_coef_in.valid_percent = 80;
    u_coef_out.ready_percent = 80;
    u_recon.ready_percent = 80;
    errors_before = total_errors();
    for (int i = 0; i < count && !broken; i++) begin
      tq_unit unit;
      int     log2w;
      int     log2h;
      int     delay;
      log2w = bench_random::chance(85) ? bench_random::range(2, 3) : bench_random::range(4, 5);
      log2h = bench_random::chance(85) ? bench_random::range(2, 3) : bench_random::range(4, 5);
      unit = make_unit(bench_random::chance(50), log2w, log2h);
      delay = bench_random::range(0, 12);
      if (bench_random::chance(40)) begin
        fork
          change_mode();
          begin
            repeat (delay) @(posedge clk);
            offer(unit);
          end
        join
      end else begin
        repeat (delay) @(posedge clk);
        offer(unit);
      end
      while (!broken && resid_offered.size() + coef_offered.size() > 3) begin
        repeat (bench_random::range(0, 40)) @(posedge clk);
        change_mode();
      end
    end
    settle("mixed run");
    u_coef_out.ready_percent = 100;
    u_recon.ready_percent = 100;
    end_trial("mixed run", errors_before);
  endtask

  // ==========================================================================
  // Run: sinks that wait across the outputs
  // ==========================================================================

  function automatic string output_name(bit coefficients);
    return coefficients ? "coef_out" : "recon_out";
  endfunction

  function automatic tq_unit make_square(int log2_side, int transform);
    descriptor_t d;
    d = unit_builder::descriptor(log2_side, log2_side, transform, transform, bench_random::range(0, 2),
                                 bench_random::range(0, 1), bench_random::range(0, 75), 0, 0);
    return builder.random_encode(d, bench_random::range(0, 1));
  endfunction

  function automatic void set_ready(bit coefficients, int percent);
    if (coefficients) begin
      u_coef_out.ready_percent = percent;
    end else begin
      u_recon.ready_percent = percent;
    end
  endfunction

  // Three units of the shape go in at once, then three of random shapes,
  // each as the last one starts, so that the input stays back to back and
  // the settling time covers only the last units.
  task automatic cross_trial(bit waiting, int shape_log2 [6], int shape_transform [6], int shape,
                             int waiting_ready, int other_ready);
    int     base;
    int     errors_before;
    longint begin_cycle;
    longint offered_before;
    string  what;

    errors_before = total_errors();
    what = $sformatf("%0s waits for %0s TLAST, %0dx%0d %0s, %0s ready %0d%%, %0s ready %0d%%",
                     output_name(waiting), output_name(!waiting), 1 << shape_log2[shape], 1 << shape_log2[shape],
                     shape_transform[shape] == DST7 ? "DST-VII" : "DCT-II", output_name(waiting), waiting_ready,
                     output_name(!waiting), other_ready);
    if (mode != 1) begin
      set_mode(1);
    end

    base = flights.size();
    begin_cycle = cycle;
    offered_before = held_offered[waiting];
    cross_ready[waiting] = waiting_ready;
    set_ready(!waiting, other_ready);
    cross_wait[waiting] = 1;

    for (int i = 0; i < 3; i++) begin
      offer(make_square(shape_log2[shape], shape_transform[shape]));
    end
    for (int i = 0; i < 3 && !broken; i++) begin
      int pick;
      pick = bench_random::range(0, 5);
      while (!broken && resid_offered.size() != 0) begin
        if (cycle - begin_cycle > SETTLE_LIMIT) begin
          fail($sformatf("%0s: unit %0d not started after %0d cycles", what, flights.size(), SETTLE_LIMIT));
          broken = 1;
        end
        @(posedge clk);
      end
      if (!broken) begin
        offer(make_square(shape_log2[pick], shape_transform[pick]));
      end
    end
    settle(what);
    cross_wait[waiting] = 0;
    cross_held[waiting] = 0;
    set_ready(1, 100);
    set_ready(0, 100);

    if (broken) begin
      $display("%0s: hung at cycle %0d, %0d units of the trial started from unit %0d", what, cycle,
               flights.size() - base, base);
    end else begin
      if (flights.size() != base + 6) begin
        fail($sformatf("%0s: %0d units started, 6 offered", what, flights.size() - base));
      end
      $display("%0s: %0d cycles, %0s held with a beat offered for %0d cycles", what, cycle - begin_cycle,
               output_name(waiting), held_offered[waiting] - offered_before);
    end
    end_trial(what, errors_before);
  endtask

  // The allowed wait. One sink holds TREADY low for longer than the
  // watchdog limit while units are offered. The first unit must still
  // leave the other output, later units may stop there, and the watchdog
  // must not take that for a hang.
  task automatic allowed_trial(bit held);
    int     base;
    int     errors_before;
    int     answered;
    string  what;

    errors_before = total_errors();
    what = $sformatf("%0s held for %0d cycles, six 8x8 units", output_name(held), HOLD_LENGTH);
    if (mode != 1) begin
      set_mode(1);
    end

    base = flights.size();
    set_ready(held, 0);
    for (int i = 0; i < 6; i++) begin
      offer(make_square(3, DCT2));
    end
    repeat (HOLD_LENGTH) @(posedge clk);

    answered = 0;
    for (int id = base; id < flights.size(); id++) begin
      if ((held ? flights[id].recon_left : flights[id].coef_left) == 0) begin
        answered++;
      end
    end
    if (broken) begin
      fail($sformatf("%0s: a watchdog fired on an allowed wait", what));
    end else if (flights.size() == base || (held ? flights[base].recon_left : flights[base].coef_left) != 0) begin
      fail($sformatf("%0s: the first unit never left %0s", what, output_name(!held)));
    end else if (answered == 6) begin
      fail($sformatf("%0s: every unit left %0s, so the run saw no wait", what, output_name(!held)));
    end
    $display("%0s: %0d units started, %0d answered on %0s during the hold", what, flights.size() - base, answered,
             output_name(!held));
    set_ready(held, 100);
    settle(what);
    end_trial(what, errors_before);
  endtask

  task automatic run_cross();
    int shape_log2 [6];
    int shape_transform [6];
    int readies [4][2];
    shape_log2 = '{2, 3, 4, 5, 6, 4};
    shape_transform = '{DCT2, DCT2, DCT2, DCT2, DCT2, DST7};

    // Ready of the waiting sink once released, and of the other sink
    readies = '{'{100, 100}, '{50, 100}, '{100, 25}, '{50, 25}};

    for (int waiting = 1; waiting >= 0; waiting--) begin
      longint offered_before;
      int     failed_before;
      offered_before = held_offered[waiting];
      failed_before = failed_trials;
      foreach (shape_log2[shape]) begin
        foreach (readies[r]) begin
          cross_trial(waiting != 0, shape_log2, shape_transform, shape, readies[r][0], readies[r][1]);
        end
      end
      if (held_offered[waiting] == offered_before) begin
        fail($sformatf("%0s was never held with a beat offered, so its rule was not tested", output_name(waiting != 0)));
      end
      $display("sink_cross_wait: %0s rule, %0d failed trials, held %0d cycles, %0d of them with a beat offered",
               output_name(waiting != 0), failed_trials - failed_before, held_cycles[waiting],
               held_offered[waiting] - offered_before);
    end
    allowed_trial(1);
    allowed_trial(0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    longint seed;
    int     model_errors;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    bench_random::set_seed(longint'(seed) * 104723 + longint'(test_name.len()));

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
    tracking = 1;

    case (test_name)
      "mode_switch_enc_to_dec": run_switch(0, 0);
      "mode_switch_dec_to_enc": run_switch(1, 0);
      "cfg_reset_switch":       run_switch(0, 1);
      "recon_pause":            run_pause();
      "mode_mix":               run_mix(1200);
      "sink_cross_wait":        run_cross();
      default:                  fail($sformatf("unknown run '%0s'", test_name));
    endcase

    if (!broken) begin
      settle("end of run");
    end
    if (broken) begin
      block_reset();
    end else begin
      check_registers("end of run");
    end
    if (mixed_starts != 0) begin
      fail($sformatf("%0d units started beside units of the other mode", mixed_starts));
    end
    finish_run();
  end

endmodule
