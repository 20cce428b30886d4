// ============================================================================
// output_store_tb.sv   Unit testbench of the output store
// ============================================================================

module output_store_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import argon_tq_pkg::*;

  localparam int MESSAGE_LIMIT = 10;
  localparam int WAIT_LIMIT    = 2000;

  logic                  clk;
  logic                  rst;
  logic signed [31:0]    acc [16];
  logic                  capture;
  logic                  step_valid;
  logic [5:0]            step_source;
  logic                  step_swap;
  logic                  step_paired;
  logic                  step_write;
  logic                  step_wide;
  logic [3:0]            step_shift;
  logic [3:0]            step_base;
  logic [3:0]            step_beat [4];
  logic [4:0]            step_beats_out;
  logic [4:0]            step_commit;
  logic signed [28:0]    even [4];
  logic signed [28:0]    core_group [4];
  logic signed [28:0]    pair_sum [4];
  logic signed [28:0]    pair_difference [4];
  logic                  line4_write;
  logic [3:0]            line4_entry;
  logic [15:0]           line4_data [4];
  logic                  reserve;
  logic [4:0]            reserve_beats;
  logic                  reserve_wide;
  logic [LINE_TAG_W-1:0] reserve_tag;
  logic [4:0]            free;
  logic [3:0]            next;
  logic                  queue_full;
  logic                  out_valid;
  logic                  out_ready;
  logic [63:0]           out_data;
  logic                  out_last;
  logic [LINE_TAG_W-1:0] out_tag;
  logic                  busy;

  array_output_store dut (
    .clk             (clk),
    .rst             (rst),
    .acc             (acc),
    .capture         (capture),
    .step_valid      (step_valid),
    .step_source     (step_source),
    .step_swap       (step_swap),
    .step_paired     (step_paired),
    .step_write      (step_write),
    .step_wide       (step_wide),
    .step_shift      (step_shift),
    .step_base       (step_base),
    .step_beat       (step_beat),
    .step_beats_out  (step_beats_out),
    .step_commit     (step_commit),
    .even            (even),
    .core_group      (core_group),
    .pair_sum        (pair_sum),
    .pair_difference (pair_difference),
    .line4_write     (line4_write),
    .line4_entry     (line4_entry),
    .line4_data      (line4_data),
    .reserve         (reserve),
    .reserve_beats   (reserve_beats),
    .reserve_wide    (reserve_wide),
    .reserve_tag     (reserve_tag),
    .free            (free),
    .next            (next),
    .queue_full      (queue_full),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_last        (out_last),
    .out_tag         (out_tag),
    .busy            (busy)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  typedef struct {
    string                 name;
    logic [LINE_TAG_W-1:0] tag;
    int                    beats;
    logic [15:0]           value [64];
  } line_t;

  int    errors = 0;
  int    checks = 0;
  int    lines_sent = 0;
  int    beats_seen = 0;
  int    ready_percent = 100;
  line_t expected [$];
  int    expected_beat = 0;
  bit    flushing = 1'b0;

  function automatic void fail(string message);
    if (errors < MESSAGE_LIMIT) $error("output_store_tb: %s", message);
    errors++;
  endfunction

  function automatic logic [15:0] round16(logic signed [28:0] value, logic [3:0] shift);
    logic signed [28:0] shifted;
    shifted = value >>> shift;
    if (shifted > 29'sd32767) return 16'h7fff;
    if (shifted < -29'sd32768) return 16'h8000;
    return shifted[15:0];
  endfunction

  function automatic logic [1:0] rotation(int beat, bit wide);
    return wide ? 2'(beat / 2 + beat / 8) : 2'(beat);
  endfunction

  // values near the rounding and saturation edges as well as plain ones
  function automatic logic signed [28:0] random_value(int limit_bits);
    case ($urandom_range(0, 5))
      0: return (29'sd1 <<< (limit_bits - 1)) - 29'sd1;
      1: return -(29'sd1 <<< (limit_bits - 1));
      default: return 29'($signed($urandom) >>> (32 - limit_bits));
    endcase
  endfunction

  task automatic idle_inputs();
    capture = 1'b0;
    step_valid = 1'b0;
    step_source = '0;
    step_swap = 1'b0;
    step_paired = 1'b0;
    step_write = 1'b0;
    step_wide = 1'b0;
    step_shift = '0;
    step_base = '0;
    step_beats_out = '0;
    step_commit = '0;
    line4_write = 1'b0;
    line4_entry = '0;
    reserve = 1'b0;
    reserve_beats = '0;
    reserve_wide = 1'b0;
    reserve_tag = '0;
    for (int k = 0; k < 4; k++) begin
      step_beat[k] = '0;
      even[k] = 29'($urandom);
      line4_data[k] = 16'($urandom);
    end
    for (int j = 0; j < 16; j++) begin
      acc[j] = $urandom;
    end
  endtask

  // inputs hold for exactly one edge
  task automatic end_cycle();
    @(posedge clk);
    #0.1;
    idle_inputs();
  endtask

  // ==========================================================================
  // Reservation
  // ==========================================================================

  task automatic reserve_line(int beats, bit wide, ref line_t line, output logic [3:0] base);
    int waited = 0;

    @(negedge clk);
    idle_inputs();
    while (free < 5'(beats) || queue_full) begin
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("no room for %0d beats after %0d cycles (free %0d, queue full %0d)", beats, waited, free,
                       queue_full));
        break;
      end
      @(negedge clk);
      idle_inputs();
    end
    checks++;
    if (free > 5'd16) fail($sformatf("free count %0d over 16", free));
    base = next;
    reserve = 1'b1;
    reserve_beats = 5'(beats);
    reserve_wide = wide;
    reserve_tag = line.tag;
    expected.push_back(line);
    end_cycle();
  endtask

  // ==========================================================================
  // One pass of steps
  // ==========================================================================

  typedef struct {
    bit                 paired;
    bit                 write;
    logic signed [28:0] odd [4];
    logic signed [28:0] even [4];
    int                 beat [4];
    int                 commit;
  } step_t;

  // Step 0 reads group 3 or 0 (or 2 in an inverse first pass) from the
  // accumulators, and later steps read groups 2, 0 and 1 from the capture.
  task automatic run_pass(step_t steps [$], bit wide, logic [3:0] shift, logic [3:0] base, int beats_out,
                          bit swap);
    int group_of [4];
    int first_group;

    // only group 3 is left out of the capture, so four steps start there
    first_group = $urandom_range(0, 2) == 0 ? 0 : ($urandom_range(0, 1) ? 3 : 2);
    if (steps.size() == 4) first_group = 3;
    group_of[0] = first_group;
    group_of[1] = 2;
    group_of[2] = 0;
    group_of[3] = 1;
    if (first_group == 2) group_of[1] = 0;
    if (first_group == 2) group_of[2] = 1;
    if (first_group == 0) group_of[1] = 2;
    if (first_group == 0) group_of[2] = 1;

    foreach (steps[s]) begin
      @(negedge clk);
      idle_inputs();
      if (s == 0) begin
        for (int t = 0; t < steps.size(); t++) begin
          for (int l = 0; l < 4; l++) begin
            int lane;
            lane = l;
            if (group_of[t] == 3 && swap && l == 1) lane = 2;
            if (group_of[t] == 3 && swap && l == 2) lane = 1;
            acc[4 * group_of[t] + lane] = 32'(steps[t].odd[l]);
          end
        end
        capture = 1'b1;
      end
      step_valid = 1'b1;
      if (s == 0) begin
        step_source = (group_of[s] == 3) ? 6'b000001 : (group_of[s] == 2) ? 6'b000010 : 6'b000100;
      end else begin
        step_source = (group_of[s] == 2) ? 6'b001000 : (group_of[s] == 0) ? 6'b010000 : 6'b100000;
      end
      step_swap = swap;
      step_paired = steps[s].paired;
      step_write = steps[s].write;
      step_wide = wide;
      step_shift = shift;
      step_base = base;
      step_beats_out = 5'(beats_out);
      step_commit = 5'(steps[s].commit);
      for (int k = 0; k < 4; k++) begin
        step_beat[k] = 4'(steps[s].beat[k]);
        even[k] = steps[s].paired ? steps[s].even[k] : '0;
      end
      #0.1;
      checks++;
      for (int l = 0; l < 4; l++) begin
        logic signed [28:0] even_part;
        even_part = steps[s].paired ? steps[s].even[l] : '0;
        if (pair_sum[l] !== even_part + steps[s].odd[l] || pair_difference[l] !== even_part - steps[s].odd[l]) begin
          fail($sformatf("step %0d lane %0d: pair %0d, %0d from even %0d and odd %0d", s, l, pair_sum[l],
                         pair_difference[l], even_part, steps[s].odd[l]));
        end
      end
      end_cycle();
    end
  endtask

  // ==========================================================================
  // Lines
  // ==========================================================================

  // complete beats from the line's first, cut at the reserved count
  function automatic int complete_prefix(bit done [16], int beats_out);
    int prefix = 0;
    while (prefix < beats_out && done[prefix]) prefix++;
    return prefix;
  endfunction

  task automatic forward_line(int log2n, int beats_out);
    line_t      line;
    logic [3:0] base;
    int         beats;
    bit         wide;
    logic [3:0] shift;
    bit         swap;
    int         by_value [4][$];
    step_t      steps [$];
    bit         done [16];
    int         committed;

    beats = (1 << log2n) / 4;
    wide = log2n >= 5;
    shift = 4'($urandom_range(1, 15));
    swap = $urandom_range(0, 1);
    line.name = $sformatf("forward %0d-point line, %0d beats", 1 << log2n, beats_out);
    line.tag = 16'($urandom);
    line.beats = beats_out;
    foreach (done[b]) done[b] = 1'b0;

    // each beat holds one result of every value (i + r) mod 4, and a step
    // takes one result of each value, from beats in random order
    for (int p = 0; p < 4 * beats; p++) begin
      by_value[(p % 4 + rotation(p / 4, wide)) % 4].push_back(p);
    end
    for (int v = 0; v < 4; v++) by_value[v].shuffle();
    for (int t = 0; t < beats; t++) begin
      step_t step;
      step.paired = 1'b0;
      step.write = 1'b1;
      step.commit = 0;
      for (int v = 0; v < 4; v++) begin
        int position;
        position = by_value[v][t];
        step.beat[v] = position / 4;
        step.odd[v] = random_value($urandom_range(12, 29));
        step.even[v] = 29'($urandom);
        if (position < 4 * beats_out) line.value[position] = round16(step.odd[v], shift);
      end
      steps.push_back(step);
    end

    reserve_line(beats_out, wide, line, base);
    committed = 0;
    while (steps.size() > 0) begin
      step_t pass [$];
      repeat ($urandom_range(1, 4)) begin
        if (steps.size() > 0) pass.push_back(steps.pop_front());
      end
      // a beat is complete when no step left holds one of its results
      for (int b = 0; b < beats_out; b++) begin
        done[b] = 1'b1;
        foreach (steps[s]) begin
          for (int k = 0; k < 4; k++) begin
            if (steps[s].beat[k] == b) done[b] = 1'b0;
          end
        end
      end
      pass[pass.size() - 1].commit = complete_prefix(done, beats_out) - committed;
      committed += pass[pass.size() - 1].commit;
      run_pass(pass, wide, shift, base, beats_out, swap);
      repeat ($urandom_range(0, 2)) @(posedge clk);
    end
    if (committed != beats_out) fail($sformatf("bench committed %0d of %0d beats", committed, beats_out));
    lines_sent++;
  endtask

  // Inverse steps pair beat n / 4 with beat N / 4 - 1 - n / 4. Pairs that
  // hold beats 0 to 3 go first where the line has 16 beats, as in pass C1.
  task automatic inverse_line(int log2n);
    line_t      line;
    logic [3:0] base;
    int         beats;
    bit         wide;
    logic [3:0] shift;
    step_t      steps [$];
    bit         done [16];
    int         committed;

    beats = (1 << log2n) / 4;
    wide = log2n >= 5;
    shift = 4'($urandom_range(1, 15));
    line.name = $sformatf("inverse %0d-point line", 1 << log2n);
    line.tag = 16'($urandom);
    line.beats = beats;
    foreach (done[b]) done[b] = 1'b0;

    for (int a = 0; a < beats / 2; a++) begin
      step_t step;
      step.paired = 1'b1;
      step.write = 1'b1;
      step.commit = 0;
      step.beat[0] = a;
      step.beat[1] = beats - 1 - a;
      step.beat[2] = $urandom_range(0, 15);
      step.beat[3] = $urandom_range(0, 15);
      for (int l = 0; l < 4; l++) begin
        step.even[l] = random_value($urandom_range(12, 27));
        step.odd[l] = random_value($urandom_range(12, 27));
        line.value[4 * a + l] = round16(step.even[l] + step.odd[l], shift);
        line.value[4 * (beats - 1 - a) + 3 - l] = round16(step.even[l] - step.odd[l], shift);
      end
      steps.push_back(step);
    end
    if (beats != 16) steps.shuffle();

    // a pass that fills only the even-part store writes nothing
    if ($urandom_range(0, 1)) begin
      step_t pass [$];
      step_t step;
      step = steps[0];
      step.write = 1'b0;
      pass.push_back(step);
      run_pass(pass, wide, shift, 4'($urandom), beats, 1'b0);
    end

    reserve_line(beats, wide, line, base);
    committed = 0;
    while (steps.size() > 0) begin
      step_t pass [$];
      repeat ($urandom_range(1, 4)) begin
        if (steps.size() > 0) pass.push_back(steps.pop_front());
      end
      foreach (pass[s]) begin
        done[pass[s].beat[0]] = 1'b1;
        done[pass[s].beat[1]] = 1'b1;
      end
      pass[pass.size() - 1].commit = complete_prefix(done, beats) - committed;
      committed += pass[pass.size() - 1].commit;
      run_pass(pass, wide, shift, base, beats, 1'b0);
      repeat ($urandom_range(0, 2)) @(posedge clk);
    end
    if (committed != beats) fail($sformatf("bench committed %0d of %0d beats", committed, beats));
    lines_sent++;
  endtask

  // the 4-point stage writes and commits its beat at one edge, never beside a step
  task automatic point4_line();
    line_t      line;
    logic [3:0] base;

    line.name = "4-point line";
    line.tag = 16'($urandom);
    line.beats = 1;
    for (int i = 0; i < 4; i++) line.value[i] = 16'($urandom);
    reserve_line(1, 1'b0, line, base);
    @(negedge clk);
    idle_inputs();
    @(negedge clk);
    idle_inputs();
    line4_write = 1'b1;
    line4_entry = base;
    for (int i = 0; i < 4; i++) line4_data[i] = line.value[i];
    end_cycle();
    lines_sent++;
  endtask

  // ==========================================================================
  // Output side
  // ==========================================================================

  always @(negedge clk) begin
    out_ready <= ($urandom_range(1, 100) <= ready_percent);
  end

  always @(posedge clk) begin
    if (!rst && out_valid && out_ready && !flushing) begin
      beats_seen++;
      if (expected.size() == 0) begin
        fail("beat with no line reserved");
      end else begin
        checks++;
        for (int i = 0; i < 4; i++) begin
          if (out_data[16*i +: 16] !== expected[0].value[4 * expected_beat + i]) begin
            fail($sformatf("%s tag %h beat %0d lane %0d is %h, expected %h", expected[0].name, expected[0].tag,
                           expected_beat, i, out_data[16*i +: 16], expected[0].value[4 * expected_beat + i]));
          end
        end
        if (out_tag !== expected[0].tag) fail($sformatf("tag %h, expected %h", out_tag, expected[0].tag));
        if (out_last !== (expected_beat == expected[0].beats - 1)) begin
          fail($sformatf("tag %h beat %0d of %0d: out_last %b", expected[0].tag, expected_beat, expected[0].beats,
                         out_last));
        end
        if (expected_beat == expected[0].beats - 1) begin
          void'(expected.pop_front());
          expected_beat = 0;
        end else begin
          expected_beat++;
        end
      end
    end
  end

  task automatic drain(int limit);
    int waited = 0;
    while ((expected.size() > 0 || busy) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (expected.size() > 0 || busy) begin
      fail($sformatf("%0d lines still expected, busy %b, after %0d cycles", expected.size(), busy, limit));
    end
  endtask

  task automatic random_line();
    case ($urandom_range(0, 5))
      0: point4_line();
      1: forward_full($urandom_range(3, 6));
      2: inverse_line($urandom_range(3, 6));
      default: begin
        int log2n;
        log2n = $urandom_range(3, 6);
        forward_line(log2n, $urandom_range(1, (1 << log2n) / 4));
      end
    endcase
  endtask

  task automatic forward_full(int log2n);
    forward_line(log2n, (1 << log2n) / 4);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  initial begin
    idle_inputs();
    out_ready = 1'b1;
    rst = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // every size and direction, sink always ready
    for (int log2n = 3; log2n <= 6; log2n++) begin
      forward_full(log2n);
      inverse_line(log2n);
    end
    drain(WAIT_LIMIT);

    // 4-point lines between long lines, so that lines start at every store beat
    for (int n = 0; n < 300; n++) begin
      if ($urandom_range(0, 2) == 0) begin
        point4_line();
      end else if ($urandom_range(0, 1)) begin
        int log2n;
        log2n = $urandom_range(3, 6);
        forward_line(log2n, $urandom_range(1, log2n == 3 ? 2 : 4));
      end else begin
        random_line();
      end
    end
    drain(WAIT_LIMIT);

    // slow and stalling sink, so that reservations wait for the store and the queue
    ready_percent = 30;
    for (int n = 0; n < 200; n++) random_line();
    ready_percent = 100;
    drain(WAIT_LIMIT);
    ready_percent = 0;
    for (int n = 0; n < 8; n++) point4_line();
    repeat (4) @(posedge clk);
    checks++;
    if (queue_full !== 1'b1 || free !== 5'd8) begin
      fail($sformatf("eight 4-point lines with the sink stopped: queue full %b, free %0d", queue_full, free));
    end
    ready_percent = 100;
    drain(WAIT_LIMIT);
    ready_percent = 0;
    inverse_line(6);
    if (free != 5'd0) fail($sformatf("a 64-point line left %0d beats free, expected 0", free));
    ready_percent = 60;
    for (int n = 0; n < 200; n++) random_line();
    ready_percent = 100;
    drain(WAIT_LIMIT);

    // reset with lines in the store
    ready_percent = 0;
    point4_line();
    forward_line(5, 4);
    inverse_line(3);
    @(negedge clk);
    idle_inputs();
    rst = 1'b1;
    flushing = 1'b1;
    @(posedge clk);
    #0.1;
    checks++;
    if (out_valid !== 1'b0) fail("out_valid is not 0 after the reset edge");
    @(negedge clk);
    rst = 1'b0;
    flushing = 1'b0;
    expected.delete();
    expected_beat = 0;
    #0.1;
    if (free !== 5'd16 || queue_full !== 1'b0 || busy !== 1'b0) begin
      fail($sformatf("after reset: free %0d, queue full %b, busy %b", free, queue_full, busy));
    end
    ready_percent = 100;
    for (int n = 0; n < 100; n++) random_line();
    drain(WAIT_LIMIT);

    $display("output_store_tb: %0d checks, %0d errors, %0d lines, %0d beats", checks, errors, lines_sent, beats_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("output_store_tb: failed");
    end
    $finish;
  end

endmodule
