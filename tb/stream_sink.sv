// ============================================================================
// stream_sink.sv   AXI4-Stream receiver and scoreboard
// ============================================================================

// Sampled on the strobe before each clk rising edge, driven on the falling
// edge, like the source.
module stream_sink #(
  parameter int    USER_BITS = 22,
  parameter string NAME      = "stream"
) (
  input  logic                 clk,
  input  logic                 sample,
  input  longint               cycle,
  input  logic                 protocol_check,
  input  logic                 score,
  input  logic                 tvalid,
  output logic                 tready,
  input  logic [63:0]          tdata,
  input  logic [USER_BITS-1:0] tuser,
  input  logic                 tlast
);

  timeunit 1ns;
  timeprecision 1ps;

  import tq_bench_pkg::*;

  expected_beat_t expected [$];
  beat_t          received [$];
  int             ready_percent = 100;
  bit             record = 0;

  int             errors = 0;
  int             reported = 0;
  longint         beats_taken = 0;
  longint         units_taken = 0;
  longint         last_beat_cycle = -1;
  longint         unit_last_cycles [$];

  logic           seen_valid = 1'b0;
  logic           seen_transfer = 1'b0;
  logic           seen_unknown = 1'b0;
  beat_t          seen_beat;
  logic           stalled = 1'b0;
  beat_t          stalled_beat;

  initial begin
    tready = 1'b0;
  end

  function automatic void expect_beat(beat_t beat, int unit, int index);
    expected_beat_t entry;
    entry.beat = beat;
    entry.unit = unit;
    entry.index = index;
    expected.push_back(entry);
  endfunction

  function automatic void flush();
    expected.delete();
    stalled = 1'b0;
  endfunction

  function automatic void error(string text);
    errors++;
    if (reported < 12) begin
      $display("ERROR %0s cycle %0d: %0s", NAME, cycle, text);
      reported++;
    end
  endfunction

  function automatic string show(beat_t beat);
    return $sformatf("[%0d %0d %0d %0d] user %06h last %0d",
                     lane_of(beat.data, 0), lane_of(beat.data, 1), lane_of(beat.data, 2),
                     lane_of(beat.data, 3), beat.user, beat.last);
  endfunction

  // ==========================================================================
  // Sample
  // ==========================================================================

  always @(posedge sample) begin
    seen_valid = tvalid;
    seen_unknown = $isunknown(tvalid);
    seen_transfer = tvalid && tready && score;
    seen_beat.data = tdata;
    seen_beat.user = 23'(tuser);
    seen_beat.last = tlast;

    if (protocol_check) begin
      if (seen_unknown) begin
        error("TVALID is unknown");
      end
      if (stalled && !tvalid) begin
        error("TVALID fell before the beat transferred");
      end else if (stalled && seen_beat !== stalled_beat) begin
        error($sformatf("beat changed while stalled, %0s became %0s", show(stalled_beat), show(seen_beat)));
      end
    end
    stalled = tvalid && !tready && protocol_check;
    stalled_beat = seen_beat;
  end

  // ==========================================================================
  // Score and drive
  // ==========================================================================

  always @(negedge clk) begin
    if (seen_transfer) begin
      seen_transfer = 1'b0;
      beats_taken++;
      last_beat_cycle = cycle;
      if (record) begin
        received.push_back(seen_beat);
      end
      if (seen_beat.last) begin
        units_taken++;
        unit_last_cycles.push_back(cycle);
      end
      if (expected.size() == 0) begin
        error($sformatf("unexpected beat %0s", show(seen_beat)));
      end else begin
        expected_beat_t entry;
        entry = expected.pop_front();
        if (seen_beat !== entry.beat) begin
          error($sformatf("unit %0d beat %0d: expected %0s, got %0s",
                          entry.unit, entry.index, show(entry.beat), show(seen_beat)));
        end
      end
    end
    tready = bench_random::chance(ready_percent);
  end

endmodule
