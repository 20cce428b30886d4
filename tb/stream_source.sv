// ============================================================================
// stream_source.sv   AXI4-Stream driver with random starvation
// ============================================================================

// Pins are sampled on the sample strobe just before each clk rising edge
// and driven on the falling edge, so that no bench process races a flop of
// the design, whatever buffers lie on its clock.
module stream_source #(
  parameter int USER_BITS = 22
) (
  input  logic                 clk,
  input  logic                 sample,
  input  longint               cycle,
  output logic                 tvalid,
  input  logic                 tready,
  output logic [63:0]          tdata,
  output logic [USER_BITS-1:0] tuser,
  output logic                 tlast
);

  timeunit 1ns;
  timeprecision 1ps;

  import tq_bench_pkg::*;

  beat_t  queue [$];
  int     valid_percent = 100;
  bit     flush_request = 0;

  longint beats_sent = 0;
  longint last_beat_cycle = -1;
  longint unit_first_cycles [$];
  longint unit_last_cycles [$];

  logic   seen_transfer = 1'b0;
  logic   seen_first = 1'b0;
  logic   seen_last = 1'b0;

  initial begin
    tvalid = 1'b0;
    tdata = '0;
    tuser = '0;
    tlast = 1'b0;
  end

  function automatic void push(beat_t beat);
    queue.push_back(beat);
  endfunction

  // Drops everything queued at the next falling edge, as after a block reset.
  function automatic void flush();
    flush_request = 1;
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !tvalid;
  endfunction

  // ==========================================================================
  // Sample and drive
  // ==========================================================================

  always @(posedge sample) begin
    seen_transfer = tvalid && tready;
    seen_first = tuser[0];
    seen_last = tlast;
  end

  always @(negedge clk) begin
    bit transferred;
    transferred = seen_transfer;
    seen_transfer = 1'b0;

    if (transferred) begin
      void'(queue.pop_front());
      beats_sent++;
      last_beat_cycle = cycle;
      if (seen_first) begin
        unit_first_cycles.push_back(cycle);
      end
      if (seen_last) begin
        unit_last_cycles.push_back(cycle);
      end
    end

    if (flush_request) begin
      queue.delete();
      flush_request = 0;
      tvalid = 1'b0;
    end else if (tvalid && !transferred) begin
      tvalid = 1'b1;
    end else if (queue.size() != 0 && bench_random::chance(valid_percent)) begin
      tvalid = 1'b1;
      tdata = queue[0].data;
      tuser = queue[0].user[USER_BITS-1:0];
      tlast = queue[0].last;
    end else begin
      tvalid = 1'b0;
    end
  end

endmodule
