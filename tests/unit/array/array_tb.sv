// ============================================================================
// array_tb.sv   Unit testbench of the transform array
// ============================================================================

module array_tb;
  import argon_tq_pkg::*;

  logic                  clk;
  logic                  rst;
  logic                  in_valid;
  logic                  in_ready;
  logic [63:0]           in_data;
  logic                  in_last;
  line_cmd_t             in_cmd;
  logic                  out_valid;
  logic                  out_ready;
  logic [63:0]           out_data;
  logic                  out_last;
  logic [LINE_TAG_W-1:0] out_tag;

  transform_array #(
    .ARRAY_MULTIPLIERS (16)
  ) dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_last   (in_last),
    .in_cmd    (in_cmd),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_last  (out_last),
    .out_tag   (out_tag)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // ==========================================================================
  // Reference matrices
  // ==========================================================================

  typedef logic [15:0] samples_t [64];

  class reference;

    static int dct2_p0 [32] = '{91, 90, 90, 90, 88, 87, 86, 84, 83, 81, 79, 77, 73, 71, 69, 65,
                                 62, 59, 56, 52, 48, 44, 41, 37, 33, 28, 24, 20, 15, 11, 7, 2};
    static int dct2_p1 [16] = '{90, 90, 88, 85, 82, 78, 73, 67, 61, 54, 46, 38, 31, 22, 13, 4};
    static int dct2_p2 [8]  = '{90, 87, 80, 70, 57, 43, 25, 9};
    static int dct2_p3 [4]  = '{89, 75, 50, 18};
    static int dct2_p4 [2]  = '{83, 36};
    static int dst7_4 [4]   = '{29, 55, 74, 84};
    static int dst7_8 [8]   = '{17, 32, 46, 60, 71, 78, 85, 86};
    static int dst7_16 [16] = '{8, 17, 25, 33, 40, 48, 55, 62, 68, 73, 77, 81, 85, 87, 88, 88};
    static int dst7_32 [32] = '{4, 9, 13, 17, 21, 26, 30, 34, 38, 42, 46, 50, 53, 56, 60, 63,
                                 66, 68, 72, 74, 77, 78, 80, 82, 84, 85, 86, 87, 88, 89, 90, 90};

    static function int dct2_magnitude(int p, int i);
      case (p)
        0: return dct2_p0[i];
        1: return dct2_p1[i];
        2: return dct2_p2[i];
        3: return dct2_p3[i];
        4: return dct2_p4[i];
        default: return 64;
      endcase
    endfunction

    static function int dst7_magnitude(int size, int i);
      case (size)
        4: return dst7_4[i];
        8: return dst7_8[i];
        16: return dst7_16[i];
        default: return dst7_32[i];
      endcase
    endfunction

    static function int dct2_64(int k, int n);
      int p;
      int q;
      int u;
      int quarter;
      if (k == 0) return 64;
      p = 0;
      q = k;
      while (q % 2 == 0) begin
        q = q / 2;
        p++;
      end
      u = (q * (2 * n + 1)) % (1 << (8 - p));
      quarter = 1 << (6 - p);
      if (u < quarter) return dct2_magnitude(p, (u - 1) / 2);
      if (u < 2 * quarter) return -dct2_magnitude(p, (2 * quarter - u - 1) / 2);
      if (u < 3 * quarter) return -dct2_magnitude(p, (u - 2 * quarter - 1) / 2);
      return dct2_magnitude(p, (4 * quarter - u - 1) / 2);
    endfunction

    static function int dst7(int size, int k, int n);
      int m2;
      int a;
      int b;
      int m;
      m2 = 2 * size + 1;
      a = ((2 * k + 1) * (n + 1)) % (2 * m2);
      if (a == 0 || a == m2) return 0;
      b = a % m2;
      m = (b <= size) ? b : m2 - b;
      return (a < m2) ? dst7_magnitude(size, m - 1) : -dst7_magnitude(size, m - 1);
    endfunction

    static function int dct8(int size, int k, int n);
      int m2;
      int a;
      int a2;
      m2 = 2 * size + 1;
      a = ((2 * k + 1) * (2 * n + 1)) % (4 * m2);
      a2 = (a > 2 * m2) ? 4 * m2 - a : a;
      if (a2 == m2) return 0;
      if (a2 < m2) return dst7_magnitude(size, (m2 - a2) / 2 - 1);
      return -dst7_magnitude(size, (a2 - m2) / 2 - 1);
    endfunction

    static function int coef(int ttype, int size, int k, int n);
      if (ttype == 0) return dct2_64(k * (64 / size), n);
      if (ttype == 1) return dst7(size, k, n);
      return dct8(size, k, n);
    endfunction

    static function logic [15:0] round16(longint sum, int shift);
      longint value;
      value = (sum + (longint'(1) <<< (shift - 1))) >>> shift;
      if (value > 32767) value = 32767;
      if (value < -32768) value = -32768;
      return value[15:0];
    endfunction

    // plain matrix product of one line, rounded
    static function samples_t line_result(line_cmd_t cmd, samples_t x);
      samples_t y;
      longint   sum;
      int       size;
      size = 1 << cmd.log2n;
      y = '{default: 16'h0000};
      for (int o = 0; o < int'(cmd.n_out); o++) begin
        sum = 0;
        for (int i = 0; i < int'(cmd.n_in); i++) begin
          if (cmd.inverse) sum += longint'(coef(int'(cmd.ttype), size, i, o)) * longint'(signed'(x[i]));
          else sum += longint'(coef(int'(cmd.ttype), size, o, i)) * longint'(signed'(x[i]));
        end
        y[o] = round16(sum, int'(cmd.shift));
      end
      return y;
    endfunction
  endclass

  int errors = 0;

  task automatic check_rows();
    int expected_dst [4][4] = '{'{29, 55, 74, 84}, '{74, 74, 0, -74}, '{84, -29, -74, 55}, '{55, -84, 74, -29}};
    int expected_dct8 [4][4] = '{'{84, 74, 55, 29}, '{74, 0, -74, -74}, '{55, -74, -29, 84}, '{29, -74, 84, -55}};
    int expected_row1 [8] = '{91, 90, 90, 90, 88, 87, 86, 84};
    for (int n = 0; n < 8; n++) begin
      if (reference::coef(0, 64, 1, n) != expected_row1[n]) begin
        $error("64-point DCT-II row 1 entry %0d is %0d", n, reference::coef(0, 64, 1, n));
        errors++;
      end
    end
    for (int k = 0; k < 4; k++) begin
      for (int n = 0; n < 4; n++) begin
        if (reference::coef(1, 4, k, n) != expected_dst[k][n] || reference::coef(2, 4, k, n) != expected_dct8[k][n]) begin
          $error("4-point DST-VII or DCT-VIII entry %0d,%0d differs", k, n);
          errors++;
        end
      end
    end
  endtask

  // ==========================================================================
  // Lines and expected beats
  // ==========================================================================

  typedef struct {
    line_cmd_t   cmd;
    samples_t    x;
  } line_t;

  typedef struct {
    logic [63:0]           data;
    logic                  last;
    logic [LINE_TAG_W-1:0] tag;
  } beat_t;

  line_t send_queue [$];
  beat_t expect_queue [$];
  int    tag_count = 0;

  function automatic logic [15:0] random_sample();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick == 0) return 16'h8000;
    if (pick == 1) return 16'h7fff;
    return 16'($urandom());
  endfunction

  task automatic add_line(int log2n, int ttype, bit inverse, int n_in, int n_out, int shift, bit extreme);
    line_t    line;
    samples_t y;
    line.cmd.log2n = 3'(log2n);
    line.cmd.ttype = 2'(ttype);
    line.cmd.inverse = inverse;
    line.cmd.n_in = 7'(n_in);
    line.cmd.n_out = 7'(n_out);
    line.cmd.shift = 4'(shift);
    line.cmd.tag = 16'(tag_count);
    tag_count++;
    line.x = '{default: 16'h0000};
    for (int i = 0; i < n_in; i++) begin
      line.x[i] = extreme ? ((i % 2 == 0) ? 16'h8000 : 16'h7fff) : random_sample();
    end
    y = reference::line_result(line.cmd, line.x);
    for (int b = 0; b < n_out / 4; b++) begin
      beat_t beat;
      beat.data = {y[4*b+3], y[4*b+2], y[4*b+1], y[4*b]};
      beat.last = (b == n_out / 4 - 1);
      beat.tag = line.cmd.tag;
      expect_queue.push_back(beat);
    end
    send_queue.push_back(line);
  endtask

  // a line as the sequencer sends it: forward keeps the zero-out length, inverse gives all N
  task automatic add_normal(int log2n, int ttype, bit inverse, int shift);
    int size;
    int kept;
    size = 1 << log2n;
    kept = (ttype != 0) ? ((size > 16) ? 16 : size) : ((size > 32) ? 32 : size);
    if (inverse) add_line(log2n, ttype, 1'b1, kept, size, shift, 1'b0);
    else add_line(log2n, ttype, 1'b0, size, kept, shift, 1'b0);
  endtask

  task automatic add_random();
    int log2n;
    int ttype;
    int size;
    bit inverse;
    log2n = $urandom_range(2, 6);
    ttype = (log2n == 6) ? 0 : $urandom_range(0, 2);
    inverse = 1'($urandom());
    size = 1 << log2n;
    if ($urandom_range(0, 2) == 0) begin
      add_normal(log2n, ttype, inverse, $urandom_range(1, 15));
    end else begin
      add_line(log2n, ttype, inverse, 4 * $urandom_range(1, size / 4), 4 * $urandom_range(1, size / 4),
               $urandom_range(1, 15), $urandom_range(0, 30) == 0);
    end
  endtask

  // ==========================================================================
  // Drivers and scoreboard
  // ==========================================================================

  int       cycle = 0;
  int       valid_percent = 100;
  int       ready_percent = 100;
  int       beat_index = 0;
  int       received = 0;
  int       in_cycle [$];
  int       in_size [$];
  int       last_cycle [$];
  int       first_out_cycle = -1;
  logic     in_ready_seen;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_valid && in_ready) begin
      in_cycle.push_back(cycle);
      if (in_last) begin
        void'(send_queue.pop_front());
        beat_index = 0;
      end else begin
        beat_index++;
      end
    end
    if (out_valid && first_out_cycle < 0) begin
      first_out_cycle = cycle;
    end
    if (out_valid && out_ready) begin
      beat_t expected;
      if (expect_queue.size() == 0) begin
        $error("output beat with nothing expected");
        errors++;
      end else begin
        expected = expect_queue.pop_front();
        if (out_data !== expected.data || out_last !== expected.last || out_tag !== expected.tag) begin
          if (errors < 20) begin
            $error("tag %0d: got %h last %b tag %0d, expected %h last %b", expected.tag, out_data, out_last,
                   out_tag, expected.data, expected.last);
          end
          errors++;
        end
        if (out_last) last_cycle.push_back(cycle);
      end
      received++;
    end
  end

  // valid holds until its beat transfers
  always @(negedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      out_ready <= 1'b0;
    end else begin
      if (!in_valid || in_ready_seen) begin
        if (send_queue.size() > 0 && $urandom_range(1, 100) <= valid_percent) begin
          line_t line;
          int    beats;
          line = send_queue[0];
          beats = int'(line.cmd.n_in) / 4;
          in_valid <= 1'b1;
          in_cmd <= line.cmd;
          in_data <= {line.x[4*beat_index+3], line.x[4*beat_index+2], line.x[4*beat_index+1], line.x[4*beat_index]};
          in_last <= (beat_index == beats - 1);
        end else begin
          in_valid <= 1'b0;
        end
      end
      out_ready <= ($urandom_range(1, 100) <= ready_percent);
    end
  end

  always @(posedge clk) begin
    in_ready_seen <= in_valid && in_ready;
  end

  // a beat that waits holds its value until it transfers
  logic        held_valid;
  logic [63:0] held_data;
  logic        held_last;
  logic [15:0] held_tag;

  always @(posedge clk) begin
    if (held_valid && !(out_valid && out_data === held_data && out_last === held_last && out_tag === held_tag)) begin
      $error("output beat changed while it waited");
      errors++;
    end
    held_valid <= !rst && out_valid && !out_ready;
    held_data <= out_data;
    held_last <= out_last;
    held_tag <= out_tag;
  end

  task automatic wait_drained(int limit);
    int start;
    start = cycle;
    while ((expect_queue.size() > 0 || send_queue.size() > 0) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (expect_queue.size() > 0 || send_queue.size() > 0) begin
      $error("timed out with %0d lines unsent and %0d beats missing", send_queue.size(), expect_queue.size());
      errors++;
    end
    repeat (4) @(posedge clk);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_random(int lines, int valid_rate, int ready_rate);
    valid_percent = valid_rate;
    ready_percent = ready_rate;
    for (int i = 0; i < lines; i++) begin
      add_random();
    end
    wait_drained(200 * lines + 1000);
  endtask

  task automatic run_every_shape();
    valid_percent = 100;
    ready_percent = 100;
    for (int log2n = 2; log2n <= 6; log2n++) begin
      for (int ttype = 0; ttype < 3; ttype++) begin
        if (log2n == 6 && ttype != 0) continue;
        for (int inverse = 0; inverse < 2; inverse++) begin
          add_normal(log2n, ttype, 1'(inverse), $urandom_range(1, 15));
          add_line(log2n, ttype, 1'(inverse), 1 << log2n, 1 << log2n, 15, 1'b1);
          add_line(log2n, ttype, 1'(inverse), 1 << log2n, 1 << log2n, 1, 1'b0);
        end
      end
    end
    wait_drained(20000);
  endtask

  task automatic run_latency();
    int start;
    valid_percent = 100;
    ready_percent = 100;
    for (int ttype = 0; ttype < 3; ttype++) begin
      for (int inverse = 0; inverse < 2; inverse++) begin
        in_cycle.delete();
        first_out_cycle = -1;
        add_normal(2, ttype, 1'(inverse), 7);
        wait_drained(100);
        if (first_out_cycle - in_cycle[0] != 4) begin
          $error("4-point result valid %0d edges after the beat, expected 3", first_out_cycle - in_cycle[0] - 1);
          errors++;
        end
      end
    end
  endtask

  task automatic run_line4_rate();
    int count;
    valid_percent = 100;
    ready_percent = 100;
    in_cycle.delete();
    last_cycle.delete();
    count = 48;
    for (int i = 0; i < count; i++) begin
      add_normal(2, i % 3, 1'(i % 2), 1 + i % 15);
    end
    wait_drained(1000);
    if (in_cycle[count-1] - in_cycle[0] != count - 1 || last_cycle[count-1] - last_cycle[0] != count - 1) begin
      $error("4-point lines took %0d input and %0d output cycles for %0d lines", in_cycle[count-1] - in_cycle[0] + 1,
             last_cycle[count-1] - last_cycle[0] + 1, count);
      errors++;
    end
  endtask

  // steady-state cycles per line of back-to-back lines
  task automatic run_rate(int log2n, bit inverse, int limit, string name);
    int count;
    int interval;
    valid_percent = 100;
    ready_percent = 100;
    last_cycle.delete();
    count = 12;
    for (int i = 0; i < count; i++) begin
      add_normal(log2n, 0, inverse, 10);
    end
    wait_drained(5000);
    interval = (last_cycle[count-1] - last_cycle[3]) / (count - 4);
    $display("%s: %0d cycles per line", name, interval);
    if (limit > 0 && interval > limit) begin
      $error("%s takes %0d cycles per line, limit %0d", name, interval, limit);
      errors++;
    end
  endtask

  initial begin
    rst = 1'b1;
    in_valid = 1'b0;
    out_ready = 1'b0;
    in_data = '0;
    in_last = 1'b0;
    in_cmd = '0;
    check_rows();
    repeat (4) @(posedge clk);
    rst = 1'b0;
    repeat (2) @(posedge clk);

    run_latency();
    run_line4_rate();
    run_rate(5, 1'b0, 21, "32-point forward DCT-II");
    run_rate(5, 1'b1, 21, "32-point inverse DCT-II");
    run_rate(6, 1'b0, 55, "64-point forward DCT-II, 32 kept");
    run_rate(6, 1'b1, 0, "64-point inverse DCT-II, 32 in");
    run_every_shape();
    run_random(1500, 100, 100);
    run_random(1500, 60, 50);
    run_random(500, 30, 90);

    $display("array_tb: %0d beats checked", received);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $error("array_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
