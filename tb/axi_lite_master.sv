// ============================================================================
// axi_lite_master.sv   AXI4-Lite master for the configuration port
// ============================================================================

// Pins are sampled on the strobe before each clk rising edge and driven on
// the falling edge of clk. A clk cycle counts as an aclk cycle when aclk is
// high in the middle of its high phase, which ignores zero-width pulses
// that a simulator may make on a gated clock.
module axi_lite_master (
  input  logic        clk,
  input  logic        sample,
  input  logic        aclk,
  input  logic        aresetn,
  output logic        awvalid,
  input  logic        awready,
  output logic [15:0] awaddr,
  output logic [2:0]  awprot,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [15:0] araddr,
  output logic [2:0]  arprot,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  timeunit 1ns;
  timeprecision 1ps;

  import tq_bench_pkg::*;

  int  response_delay_percent = 0;
  int  errors = 0;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    awprot = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    arprot = '0;
    rready = 1'b0;
  end

  // ==========================================================================
  // Sample
  // ==========================================================================

  logic        seen_aw = 1'b0;
  logic        seen_w = 1'b0;
  logic        seen_ar = 1'b0;
  logic        seen_bvalid = 1'b0;
  logic        seen_bready = 1'b0;
  logic [1:0]  seen_bresp;
  logic        seen_rvalid = 1'b0;
  logic        seen_rready = 1'b0;
  logic [31:0] seen_rdata;
  logic [1:0]  seen_rresp;

  logic        aclk_edge = 1'b0;
  logic        seen_resetn = 1'b0;

  // An edge taken while the master itself was in reset does not count.
  always @(negedge sample) begin
    aclk_edge = (aclk === 1'b1) && seen_resetn && aresetn;
  end

  always @(posedge sample) begin
    seen_resetn = aresetn;
    seen_aw = awvalid && awready;
    seen_w = wvalid && wready;
    seen_ar = arvalid && arready;
    seen_bvalid = bvalid;
    seen_bready = bready;
    seen_bresp = bresp;
    seen_rvalid = rvalid;
    seen_rready = rready;
    seen_rdata = rdata;
    seen_rresp = rresp;
  end

  // ==========================================================================
  // Response checks
  // ==========================================================================

  int          writes_open = 0;
  int          reads_open = 0;
  logic        b_stalled = 1'b0;
  logic        r_stalled = 1'b0;
  logic [1:0]  b_held;
  logic [33:0] r_held;

  function automatic void error(string text);
    errors++;
    $display("ERROR axi at %0.3f ns: %0s", $realtime, text);
  endfunction

  always @(negedge clk or negedge aresetn) begin
    if (!aresetn) begin
      writes_open = 0;
      reads_open = 0;
      b_stalled = 1'b0;
      r_stalled = 1'b0;
    end else if (aclk_edge) begin
      if (seen_bvalid && writes_open == 0) begin
        error("BVALID without a write in flight");
      end
      if (seen_rvalid && reads_open == 0) begin
        error("RVALID without a read in flight");
      end
      if (b_stalled && (!seen_bvalid || seen_bresp != b_held)) begin
        error("write response changed before BREADY");
      end
      if (r_stalled && (!seen_rvalid || {seen_rresp, seen_rdata} != r_held)) begin
        error("read response changed before RREADY");
      end

      if (seen_aw) begin
        writes_open++;
      end
      if (seen_bvalid && seen_bready && writes_open > 0) begin
        writes_open--;
      end
      if (seen_ar) begin
        reads_open++;
      end
      if (seen_rvalid && seen_rready && reads_open > 0) begin
        reads_open--;
      end

      b_stalled = seen_bvalid && !seen_bready;
      b_held = seen_bresp;
      r_stalled = seen_rvalid && !seen_rready;
      r_held = {seen_rresp, seen_rdata};
    end
  end

  // ==========================================================================
  // Transactions
  // ==========================================================================

  // Waits for the falling clk edge that follows an aclk rising edge.
  // Returns 0 when a reset cut the wait short.
  task automatic next_edge(output bit alive);
    while (aresetn) begin
      @(negedge clk or negedge aresetn);
      if (aclk_edge) begin
        break;
      end
    end
    alive = aresetn;
  endtask

  task automatic abandon();
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
  endtask

  // A write and a read may be presented together; either may be skipped.
  task automatic transaction(input bit do_write, input logic [15:0] write_address,
                             input logic [31:0] data, input logic [3:0] strobe,
                             input bit do_read, input logic [15:0] read_address,
                             output logic [1:0] write_response, output logic [31:0] read_data,
                             output logic [1:0] read_response, output bit completed);
    bit alive;
    bit aw_pending;
    bit w_pending;
    bit ar_pending;
    bit b_pending;
    bit r_pending;

    completed = 0;
    write_response = 2'bxx;
    read_response = 2'bxx;
    read_data = 'x;

    next_edge(alive);
    if (!alive) begin
      abandon();
      return;
    end

    aw_pending = do_write;
    w_pending = do_write;
    ar_pending = do_read;
    b_pending = do_write;
    r_pending = do_read;

    if (do_write) begin
      awvalid = 1'b1;
      awaddr = write_address;
      awprot = 3'(bench_random::range(0, 7));
      wvalid = 1'b1;
      wdata = data;
      wstrb = strobe;
    end
    if (do_read) begin
      arvalid = 1'b1;
      araddr = read_address;
      arprot = 3'(bench_random::range(0, 7));
    end
    bready = do_write && !bench_random::chance(response_delay_percent);
    rready = do_read && !bench_random::chance(response_delay_percent);

    while (aw_pending || w_pending || ar_pending || b_pending || r_pending) begin
      next_edge(alive);
      if (!alive) begin
        abandon();
        return;
      end

      if (aw_pending && seen_aw) begin
        aw_pending = 0;
        awvalid = 1'b0;
      end
      if (w_pending && seen_w) begin
        w_pending = 0;
        wvalid = 1'b0;
      end
      if (ar_pending && seen_ar) begin
        ar_pending = 0;
        arvalid = 1'b0;
      end
      if (b_pending && seen_bvalid && seen_bready) begin
        b_pending = 0;
        write_response = seen_bresp;
      end
      if (r_pending && seen_rvalid && seen_rready) begin
        r_pending = 0;
        read_data = seen_rdata;
        read_response = seen_rresp;
      end

      bready = b_pending && !bench_random::chance(response_delay_percent);
      rready = r_pending && !bench_random::chance(response_delay_percent);
    end

    completed = 1;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, output bit completed);
    logic [31:0] unused_data;
    logic [1:0]  unused_response;
    transaction(1, address, data, strobe, 0, '0, response, unused_data, unused_response, completed);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data,
                      output logic [1:0] response, output bit completed);
    logic [1:0] unused_response;
    transaction(0, '0, '0, '0, 1, address, unused_response, data, response, completed);
  endtask

endmodule
