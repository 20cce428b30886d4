// ============================================================================
// array_tb.sv   Unit testbench of the transform array
// ============================================================================

module array_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import argon_tq_pkg::*;

  localparam int RESET_CYCLES = 4;
  localparam int MESSAGE_LIMIT = 10;
  localparam int WAIT_LIMIT = 5000;
  localparam int CYCLE_LIMIT = 5000000;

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
  // Case bookkeeping
  // ==========================================================================

  string case_name = "start-up";
  int    case_errors = 0;
  int    case_lines = 0;
  int    case_beats = 0;
  int    cases_passed = 0;
  int    cases_failed = 0;

  function automatic void fail(string message);
    if (case_errors < MESSAGE_LIMIT) $error("array_tb: %s: %s", case_name, message);
    case_errors++;
  endfunction

  function automatic void begin_case(string name);
    case_name = name;
    case_errors = 0;
    case_lines = 0;
    case_beats = 0;
  endfunction

  function automatic void end_case();
    if (case_errors == 0) begin
      $display("array_tb: PASS %s (%0d lines, %0d beats)", case_name, case_lines, case_beats);
      cases_passed++;
    end else begin
      $display("array_tb: FAIL %s (%0d errors, %0d lines, %0d beats)", case_name, case_errors, case_lines,
               case_beats);
      cases_failed++;
    end
  endfunction

  // ==========================================================================
  // Reference transforms
  // ==========================================================================

  typedef logic [15:0] samples_t [64];

  localparam int DCT2 = 0;
  localparam int DST7 = 1;
  localparam int DCT8 = 2;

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

    static int matrix [3][7][64][64];
    static bit built = 1'b0;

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

    static function int entry(int ttype, int size, int k, int n);
      if (ttype == DCT2) return dct2_64(k * (64 / size), n);
      if (ttype == DST7) return dst7(size, k, n);
      return dct8(size, k, n);
    endfunction

    static function void build();
      for (int log2n = 2; log2n <= 6; log2n++) begin
        for (int ttype = 0; ttype < 3; ttype++) begin
          if (log2n == 6 && ttype != DCT2) continue;
          for (int k = 0; k < (1 << log2n); k++) begin
            for (int n = 0; n < (1 << log2n); n++) begin
              matrix[ttype][log2n][k][n] = entry(ttype, 1 << log2n, k, n);
            end
          end
        end
      end
      built = 1'b1;
    endfunction

    // c[k][n], frequency k and sample position n
    static function int coef(int ttype, int log2n, int k, int n);
      if (!built) build();
      return matrix[ttype][log2n][k][n];
    endfunction

    static function logic [15:0] round16(longint sum, int shift);
      longint value;
      value = (sum + (longint'(1) <<< (shift - 1))) >>> shift;
      if (value > 32767) value = 32767;
      if (value < -32768) value = -32768;
      return value[15:0];
    endfunction

    static function samples_t line_result(line_cmd_t cmd, samples_t x);
      samples_t y;
      longint   sum;
      int       log2n;
      int       ttype;
      log2n = int'(cmd.log2n);
      ttype = int'(cmd.ttype);
      y = '{default: 16'h0000};
      for (int o = 0; o < int'(cmd.n_out); o++) begin
        sum = 0;
        for (int i = 0; i < int'(cmd.n_in); i++) begin
          if (cmd.inverse) sum += longint'(coef(ttype, log2n, i, o)) * longint'(signed'(x[i]));
          else sum += longint'(coef(ttype, log2n, o, i)) * longint'(signed'(x[i]));
        end
        y[o] = round16(sum, int'(cmd.shift));
      end
      return y;
    endfunction
  endclass

  // The bench's matrices against the locked model's and a few rows of the
  // standard, so that a slip in either index rule cannot pass unseen.
  task automatic check_matrices();
    int expected_dst [4][4] = '{'{29, 55, 74, 84}, '{74, 74, 0, -74}, '{84, -29, -74, 55}, '{55, -84, 74, -29}};
    int expected_dct8 [4][4] = '{'{84, 74, 55, 29}, '{74, 0, -74, -74}, '{55, -74, -29, 84}, '{29, -74, 84, -55}};
    int expected_row1 [8] = '{91, 90, 90, 90, 88, 87, 86, 84};
    int expected_dct4 [4][4] = '{'{64, 64, 64, 64}, '{83, 36, -36, -83}, '{64, -64, -64, 64}, '{36, -83, 83, -36}};
    int differences;
    begin_case("matrices against the model and the standard");
    differences = 0;
    for (int log2n = 2; log2n <= 6; log2n++) begin
      for (int ttype = 0; ttype < 3; ttype++) begin
        if (log2n == 6 && ttype != DCT2) continue;
        for (int k = 0; k < (1 << log2n); k++) begin
          for (int n = 0; n < (1 << log2n); n++) begin
            if (reference::coef(ttype, log2n, k, n) != tq_model_pkg::tq_model::matrix_entry(ttype, log2n, k, n)) begin
              differences++;
            end
          end
        end
      end
    end
    if (differences != 0) fail($sformatf("%0d matrix entries differ from the model", differences));
    for (int n = 0; n < 8; n++) begin
      if (reference::coef(DCT2, 6, 1, n) != expected_row1[n]) fail($sformatf("64-point DCT-II row 1 entry %0d", n));
    end
    for (int k = 0; k < 4; k++) begin
      for (int n = 0; n < 4; n++) begin
        if (reference::coef(DST7, 2, k, n) != expected_dst[k][n]) fail($sformatf("4-point DST-VII %0d,%0d", k, n));
        if (reference::coef(DCT8, 2, k, n) != expected_dct8[k][n]) fail($sformatf("4-point DCT-VIII %0d,%0d", k, n));
        if (reference::coef(DCT2, 2, k, n) != expected_dct4[k][n]) fail($sformatf("4-point DCT-II %0d,%0d", k, n));
      end
    end
    end_case();
  endtask

  // ==========================================================================
  // Lines and shapes
  // ==========================================================================

  localparam int PATTERN_SCALED  = 0;
  localparam int PATTERN_WIDE    = 1;
  localparam int PATTERN_MAX     = 2;
  localparam int PATTERN_MIN     = 3;
  localparam int PATTERN_ALT     = 4;
  localparam int PATTERN_ALT_NEG = 5;
  localparam int PATTERNS        = 6;

  typedef struct {
    line_cmd_t cmd;
    samples_t  x;
  } line_t;

  typedef struct {
    logic [63:0]           data;
    logic                  last;
    logic [LINE_TAG_W-1:0] tag;
  } beat_t;

  typedef struct {
    int log2n;
    int ttype;
    bit inverse;
    int n_in;
    int n_out;
  } shape_t;

  line_t send_queue [$];
  beat_t expect_queue [$];
  int    tag_count = 0;

  function automatic string type_name(int ttype);
    return (ttype == DCT2) ? "dct2" : (ttype == DST7) ? "dst7" : "dct8";
  endfunction

  function automatic string shape_name(shape_t shape);
    return $sformatf("%s.%0d.%s.in%0d.out%0d", type_name(shape.ttype), 1 << shape.log2n,
                     shape.inverse ? "inv" : "fwd", shape.n_in, shape.n_out);
  endfunction

  function automatic int kept_size(int log2n, int ttype);
    int limit;
    limit = (ttype == DCT2) ? 32 : 16;
    return ((1 << log2n) < limit) ? (1 << log2n) : limit;
  endfunction

  // the sequencer's line of a shape, with zero-out where it applies
  function automatic shape_t kept_shape(int log2n, int ttype, bit inverse);
    shape_t shape;
    shape.log2n = log2n;
    shape.ttype = ttype;
    shape.inverse = inverse;
    shape.n_in = inverse ? kept_size(log2n, ttype) : 1 << log2n;
    shape.n_out = inverse ? 1 << log2n : kept_size(log2n, ttype);
    return shape;
  endfunction

  function automatic shape_t full_shape(int log2n, int ttype, bit inverse);
    shape_t shape;
    shape = kept_shape(log2n, ttype, inverse);
    shape.n_in = 1 << log2n;
    shape.n_out = 1 << log2n;
    return shape;
  endfunction

  // every size, type and direction, with the kept and the full length
  function automatic void all_shapes(ref shape_t shapes [$]);
    shapes.delete();
    for (int log2n = 2; log2n <= 6; log2n++) begin
      for (int ttype = 0; ttype < 3; ttype++) begin
        if (log2n == 6 && ttype != DCT2) continue;
        for (int inverse = 0; inverse < 2; inverse++) begin
          shapes.push_back(kept_shape(log2n, ttype, 1'(inverse)));
          if (kept_size(log2n, ttype) != (1 << log2n)) shapes.push_back(full_shape(log2n, ttype, 1'(inverse)));
        end
      end
    end
  endfunction

  function automatic int random_type(int log2n);
    return (log2n == 6) ? DCT2 : $urandom_range(0, 2);
  endfunction

  // shifts of the block: log2n + 1 and log2n + 6 forward, 7 and 10 inverse
  function automatic int block_shift(shape_t shape, int pick);
    if (shape.inverse) return pick ? 10 : 7;
    return pick ? shape.log2n + 6 : shape.log2n + 1;
  endfunction

  function automatic shape_t random_shape();
    int log2n;
    int ttype;
    bit inverse;
    log2n = $urandom_range(2, 6);
    ttype = random_type(log2n);
    inverse = 1'($urandom());
    if ($urandom_range(0, 3) == 0) return full_shape(log2n, ttype, inverse);
    return kept_shape(log2n, ttype, inverse);
  endfunction

  function automatic shape_t sized_shape(int size);
    int log2n;
    log2n = $clog2(size);
    return kept_shape(log2n, random_type(log2n), 1'($urandom()));
  endfunction

  // Scaled samples keep most sums inside 16 bits, so that the rounding is
  // seen rather than the clip.
  function automatic logic [15:0] sample(int pattern, int index, int width);
    case (pattern)
      PATTERN_MAX:     return 16'h7fff;
      PATTERN_MIN:     return 16'h8000;
      PATTERN_ALT:     return (index % 2 == 0) ? 16'h7fff : 16'h8000;
      PATTERN_ALT_NEG: return (index % 2 == 0) ? 16'h8000 : 16'h7fff;
      PATTERN_WIDE: begin
        case ($urandom_range(0, 9))
          0: return 16'h8000;
          1: return 16'h7fff;
          default: return 16'($urandom());
        endcase
      end
      default: return 16'($signed($urandom_range(0, (1 << width) - 1)) - (1 << (width - 1)));
    endcase
  endfunction

  task automatic add_line(shape_t shape, int shift, int pattern);
    line_t    line;
    samples_t y;
    int       width;
    line.cmd.log2n = 3'(shape.log2n);
    line.cmd.ttype = 2'(shape.ttype);
    line.cmd.inverse = shape.inverse;
    line.cmd.n_in = 7'(shape.n_in);
    line.cmd.n_out = 7'(shape.n_out);
    line.cmd.shift = 4'(shift);
    line.cmd.tag = LINE_TAG_W'(tag_count);
    tag_count++;

    width = shift + 16 - (shape.log2n + 7) + $urandom_range(0, 2);
    if (width < 2) width = 2;
    if (width > 16) width = 16;
    line.x = '{default: 16'h0000};
    for (int i = 0; i < shape.n_in; i++) line.x[i] = sample(pattern, i, width);

    y = reference::line_result(line.cmd, line.x);
    for (int b = 0; b < shape.n_out / 4; b++) begin
      beat_t beat;
      beat.data = {y[4*b+3], y[4*b+2], y[4*b+1], y[4*b]};
      beat.last = (b == shape.n_out / 4 - 1);
      beat.tag = line.cmd.tag;
      expect_queue.push_back(beat);
    end
    send_queue.push_back(line);
    case_lines++;
  endtask

  task automatic add_random_line(shape_t shape);
    int pattern;
    int shift;
    pattern = ($urandom_range(0, 7) == 0) ? $urandom_range(1, PATTERNS - 1) : PATTERN_SCALED;
    shift = ($urandom_range(0, 4) == 0) ? $urandom_range(1, 15) : block_shift(shape, $urandom_range(0, 1));
    add_line(shape, shift, pattern);
  endtask

  // ==========================================================================
  // Drivers and scoreboard
  // ==========================================================================

  int  edge_count = 0;
  int  valid_percent = 100;
  int  ready_percent = 100;
  bit  ready_hold_low = 1'b0;
  int  stall_left = 0;
  int  stall_chance = 0;
  int  stall_min = 100;
  int  stall_max = 400;
  int  stall_mid_every = 0;
  int  stall_between_every = 0;
  int  beat_index = 0;
  bit  in_taken = 1'b0;
  int  out_beat_index = 0;
  int  lines_out = 0;
  int  backpressure_cycles = 0;
  int  stall_cycles = 0;
  int  last_in_edge = 0;
  int  last_out_edge = 0;

  // edges per tag of the first input beat, the first valid result and the last result
  int  start_edge [int];
  int  first_valid_edge [int];
  int  end_edge [int];

  function automatic void clear_timing();
    start_edge.delete();
    first_valid_edge.delete();
    end_edge.delete();
  endfunction

  function automatic int stall_length();
    return $urandom_range(stall_min, stall_max);
  endfunction

  always @(posedge clk) begin
    edge_count++;
    in_taken = 1'b0;
    if (!rst) begin
      if (in_valid && !in_ready) backpressure_cycles++;
      if (out_valid && !out_ready) stall_cycles++;

      if (in_valid && in_ready) begin
        in_taken = 1'b1;
        last_in_edge = edge_count;
        if (send_queue.size() == 0) begin
          fail("input beat taken with no line to send");
        end else begin
          if (beat_index == 0) start_edge[int'(send_queue[0].cmd.tag)] = edge_count;
          if (in_last) begin
            void'(send_queue.pop_front());
            beat_index = 0;
          end else begin
            beat_index++;
          end
        end
      end

      if (out_valid && !first_valid_edge.exists(int'(out_tag))) first_valid_edge[int'(out_tag)] = edge_count;

      if (out_valid && out_ready) begin
        beat_t expected;
        last_out_edge = edge_count;
        case_beats++;
        if (expect_queue.size() == 0) begin
          fail($sformatf("output beat %h tag %0d with nothing expected", out_data, out_tag));
        end else begin
          expected = expect_queue.pop_front();
          if (out_data !== expected.data || out_last !== expected.last || out_tag !== expected.tag) begin
            fail($sformatf("tag %0d beat %0d: got %h last %b tag %0d, expected %h last %b", expected.tag,
                           out_beat_index, out_data, out_last, out_tag, expected.data, expected.last));
          end
        end
        if (out_last) begin
          end_edge[int'(out_tag)] = edge_count;
          lines_out++;
          out_beat_index = 0;
          if (stall_between_every > 0 && lines_out % stall_between_every == 0) stall_left = stall_length();
        end else begin
          if (out_beat_index == 0 && stall_mid_every > 0 && lines_out % stall_mid_every == 0) begin
            stall_left = stall_length();
          end
          out_beat_index++;
        end
      end
    end
  end

  // Valid never waits for ready, and a beat holds until it transfers. The
  // command is sampled with the first beat only, so the other beats and
  // idle cycles carry random commands and data.
  always @(negedge clk) begin
    if (rst) begin
      in_valid = 1'b0;
      in_data = 64'($urandom()) << 32 | 64'($urandom());
      in_cmd = line_cmd_t'({$urandom(), $urandom()});
      in_last = 1'($urandom());
      beat_index = 0;
    end else if (!in_valid || in_taken) begin
      if (send_queue.size() > 0 && $urandom_range(1, 100) <= valid_percent) begin
        line_t line;
        line = send_queue[0];
        in_valid = 1'b1;
        in_cmd = (beat_index == 0) ? line.cmd : line_cmd_t'({$urandom(), $urandom()});
        in_data = {line.x[4*beat_index+3], line.x[4*beat_index+2], line.x[4*beat_index+1], line.x[4*beat_index]};
        in_last = (beat_index == int'(line.cmd.n_in) / 4 - 1);
      end else begin
        in_valid = 1'b0;
        in_data = 64'($urandom()) << 32 | 64'($urandom());
        in_cmd = line_cmd_t'({$urandom(), $urandom()});
        in_last = 1'($urandom());
      end
    end

    if (stall_left == 0 && stall_chance > 0 && $urandom_range(1, stall_chance) == 1) stall_left = stall_length();
    if (ready_hold_low) begin
      out_ready = 1'b0;
    end else if (stall_left > 0) begin
      out_ready = 1'b0;
      stall_left--;
    end else begin
      out_ready = ($urandom_range(1, 100) <= ready_percent);
    end
  end

  function automatic void set_traffic(int valid_rate, int ready_rate);
    valid_percent = valid_rate;
    ready_percent = ready_rate;
    ready_hold_low = 1'b0;
    stall_left = 0;
    stall_chance = 0;
    stall_mid_every = 0;
    stall_between_every = 0;
  endfunction

  task automatic wait_drained(int limit);
    int start;
    start = edge_count;
    while ((expect_queue.size() > 0 || send_queue.size() > 0) && edge_count - start < limit) begin
      @(posedge clk);
    end
    if (expect_queue.size() > 0 || send_queue.size() > 0) begin
      fail($sformatf("timed out after %0d cycles with %0d lines unsent and %0d beats missing", limit,
                     send_queue.size(), expect_queue.size()));
    end
    repeat (4) @(posedge clk);
  endtask

  // an idle array gives no beat, whatever out_ready does
  task automatic check_quiet(int cycles);
    set_traffic(100, 100);
    repeat (cycles) begin
      @(posedge clk);
      if (out_valid) begin
        fail("output valid with no line in flight");
        break;
      end
    end
  endtask

  task automatic run_lines(string name, int count, int valid_rate, int ready_rate);
    begin_case(name);
    set_traffic(valid_rate, ready_rate);
    for (int i = 0; i < count; i++) add_random_line(random_shape());
    wait_drained(count * 15000 / ready_rate + 2000);
    end_case();
  endtask

  // a wait that an array which never answers cannot hang
  task automatic wait_limit(int start, string what, output bit timed_out);
    @(posedge clk);
    timed_out = (edge_count - start >= WAIT_LIMIT);
    if (timed_out) fail($sformatf("%s within %0d cycles", what, WAIT_LIMIT));
  endtask

  task automatic reset_array(int cycles);
    @(negedge clk);
    rst = 1'b1;
    send_queue.delete();
    expect_queue.delete();
    beat_index = 0;
    out_beat_index = 0;
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
  endtask

  // ==========================================================================
  // Protocol assertions
  // ==========================================================================

  function automatic void protocol_error(string message);
    fail(message);
  endfunction

  a_out_hold: assert property (@(posedge clk) disable iff (rst)
    out_valid && !out_ready |=> out_valid && $stable(out_data) && $stable(out_last) && $stable(out_tag))
    else protocol_error("output beat changed or withdrawn while out_ready was low");

  a_out_reset: assert property (@(posedge clk) rst |=> !out_valid)
    else protocol_error("out_valid high after a reset edge");

  a_out_known: assert property (@(posedge clk) disable iff (rst) !$isunknown({out_valid, in_ready}))
    else protocol_error("out_valid or in_ready unknown");

  a_out_data_known: assert property (@(posedge clk) disable iff (rst)
    out_valid |-> !$isunknown({out_data, out_last, out_tag}))
    else protocol_error("output beat has unknown bits");

  a_in_hold: assert property (@(posedge clk) disable iff (rst)
    in_valid && !in_ready |=> in_valid && $stable(in_data) && $stable(in_last) && $stable(in_cmd))
    else protocol_error("bench changed an input beat before it transferred");

  // ==========================================================================
  // Run shapes: every shape, shift and input pattern
  // ==========================================================================

  task automatic run_shapes();
    shape_t shapes [$];
    all_shapes(shapes);
    foreach (shapes[s]) begin
      begin_case({"shape ", shape_name(shapes[s])});
      set_traffic(100, 100);
      for (int pick = 0; pick < 2; pick++) begin
        for (int pattern = 0; pattern < PATTERNS; pattern++) add_line(shapes[s], block_shift(shapes[s], pick), pattern);
        repeat (3) add_line(shapes[s], block_shift(shapes[s], pick), PATTERN_SCALED);
        add_line(shapes[s], block_shift(shapes[s], pick), PATTERN_WIDE);
      end
      for (int shift = 1; shift <= 15; shift++) begin
        add_line(shapes[s], shift, PATTERN_SCALED);
        add_line(shapes[s], shift, (shift % 2) ? PATTERN_MAX : PATTERN_ALT_NEG);
      end
      wait_drained(20000);
      end_case();
    end
  endtask

  // ==========================================================================
  // Run partial: any n_in and n_out in steps of four
  // ==========================================================================

  task automatic run_partial();
    for (int log2n = 2; log2n <= 6; log2n++) begin
      for (int ttype = 0; ttype < 3; ttype++) begin
        if (log2n == 6 && ttype != DCT2) continue;
        for (int inverse = 0; inverse < 2; inverse++) begin
          shape_t shape;
          int     size;
          shape = full_shape(log2n, ttype, 1'(inverse));
          size = 1 << log2n;
          begin_case($sformatf("partial %s.%0d.%s, n_in and n_out of 4 to %0d", type_name(ttype), size,
                               inverse ? "inv" : "fwd", size));
          set_traffic(100, 100);
          for (int n_in = 4; n_in <= size; n_in += (size > 16 ? size / 8 : 4)) begin
            for (int n_out = 4; n_out <= size; n_out += (size > 16 ? size / 8 : 4)) begin
              shape.n_in = n_in;
              shape.n_out = n_out;
              add_random_line(shape);
            end
          end
          repeat (8) begin
            shape.n_in = 4 * $urandom_range(1, size / 4);
            shape.n_out = 4 * $urandom_range(1, size / 4);
            add_random_line(shape);
          end
          wait_drained(40000);
          end_case();
        end
      end
    end
  endtask

  // ==========================================================================
  // Run mixed: back-to-back lines of mixed sizes
  // ==========================================================================

  task automatic run_mixed();
    int sequence_sizes [] = '{32, 4, 4, 4, 4, 64, 4, 8, 4, 16, 4, 4, 32, 8, 8, 4, 64, 64, 4, 16, 16, 4, 4, 4,
                              4, 4, 4, 4, 4, 32, 4, 64, 8, 4, 32, 32, 4, 16, 4, 8};
    int long_sizes [] = '{8, 16, 32, 64};
    int run_lengths [] = '{1, 2, 3, 4, 5, 6, 8, 12, 20};

    begin_case("mixed sequence 32 4 4 4 4 64 4 8 4 ..., valid and ready always high");
    set_traffic(100, 100);
    repeat (20) foreach (sequence_sizes[i]) add_random_line(sized_shape(sequence_sizes[i]));
    wait_drained(100000);
    end_case();

    foreach (long_sizes[l]) begin
      begin_case($sformatf("mixed runs of 1 to 20 4-point lines between %0d-point lines", long_sizes[l]));
      set_traffic(100, 100);
      foreach (run_lengths[r]) begin
        repeat (2) begin
          add_random_line(sized_shape(long_sizes[l]));
          repeat (run_lengths[r]) add_random_line(sized_shape(4));
        end
      end
      add_random_line(sized_shape(long_sizes[l]));
      wait_drained(50000);
      end_case();
    end

    begin_case("mixed long lines of every size in turn with full and kept lengths");
    set_traffic(100, 100);
    for (int i = 0; i < 200; i++) begin
      int log2n;
      log2n = 3 + i % 4;
      add_random_line(($urandom_range(0, 1) == 0) ? full_shape(log2n, random_type(log2n), 1'(i / 4 % 2))
                                                  : kept_shape(log2n, random_type(log2n), 1'(i / 4 % 2)));
    end
    wait_drained(100000);
    end_case();

    run_lines("mixed random 3000 lines, valid and ready always high", 3000, 100, 100);
    run_lines("mixed random 1000 lines, valid 60%", 1000, 60, 100);
  endtask

  // ==========================================================================
  // Run stall: out_ready low for long and at random
  // ==========================================================================

  task automatic run_stall();
    int rates [] = '{10, 50, 90};

    foreach (rates[r]) begin
      backpressure_cycles = 0;
      run_lines($sformatf("stall random out_ready %0d%%, valid always high", rates[r]), rates[r] * 12, 100,
                rates[r]);
    end
    run_lines("stall random out_ready 50%, valid 50%", 600, 50, 50);

    begin_case("stall 100 to 500 cycles after the first output beat of every third line");
    set_traffic(100, 100);
    stall_min = 100;
    stall_max = 500;
    stall_mid_every = 3;
    backpressure_cycles = 0;
    for (int i = 0; i < 60; i++) add_random_line(sized_shape(8 << (i % 4)));
    for (int i = 0; i < 30; i++) add_random_line(random_shape());
    wait_drained(100000);
    if (backpressure_cycles == 0) fail("in_ready never held a beat back");
    end_case();

    begin_case("stall 100 to 500 cycles between lines, every second line");
    set_traffic(100, 100);
    stall_between_every = 2;
    backpressure_cycles = 0;
    for (int i = 0; i < 80; i++) add_random_line(random_shape());
    wait_drained(100000);
    if (backpressure_cycles == 0) fail("in_ready never held a beat back");
    end_case();

    begin_case("stall 100 to 400 cycles at random times in runs of 4-point lines");
    set_traffic(100, 100);
    stall_min = 100;
    stall_max = 400;
    stall_chance = 60;
    backpressure_cycles = 0;
    for (int i = 0; i < 600; i++) begin
      add_random_line((i % 50 == 49) ? random_shape() : sized_shape(4));
    end
    wait_drained(200000);
    if (backpressure_cycles == 0) fail("in_ready never held a beat back");
    end_case();

    begin_case("stall 100 to 600 cycles at random times, random out_ready 80% and valid 80% otherwise");
    set_traffic(80, 80);
    stall_min = 100;
    stall_max = 600;
    stall_chance = 300;
    backpressure_cycles = 0;
    for (int i = 0; i < 600; i++) add_random_line(random_shape());
    wait_drained(400000);
    if (backpressure_cycles == 0) fail("in_ready never held a beat back");
    end_case();

    set_traffic(100, 100);
    check_quiet(50);
  endtask

  // ==========================================================================
  // Run reset: a block reset at points of a line's life
  // ==========================================================================

  // fresh lines after a reset, which must all come out right
  task automatic fresh_lines();
    set_traffic(100, 100);
    add_random_line(sized_shape(32));
    add_random_line(sized_shape(4));
    add_random_line(sized_shape(4));
    add_random_line(sized_shape(64));
    add_random_line(random_shape());
    wait_drained(5000);
  endtask

  // Reset once at each offset from the first input beat of a cut line.
  // With hold_low the cut line meets out_ready low until the reset.
  task automatic reset_sweep(string name, shape_t shape, int lines, int last_offset, int step, bit hold_low);
    begin_case(name);
    for (int offset = 0; offset <= last_offset; offset += step) begin
      int start;
      bit timed_out;
      set_traffic(100, 100);
      ready_hold_low = hold_low;
      repeat (lines) add_random_line(shape);
      add_random_line(random_shape());
      start = edge_count;
      timed_out = 1'b0;
      while (beat_index == 0 && send_queue.size() == lines + 1 && !timed_out) begin
        wait_limit(start, "the first beat was not taken", timed_out);
      end
      start = edge_count;
      while (edge_count - start < offset) @(posedge clk);
      reset_array(RESET_CYCLES);
      check_quiet(30);
      fresh_lines();
    end
    end_case();
  endtask

  task automatic run_reset();
    int start;
    bit timed_out;

    reset_sweep("reset at every cycle of a 32-point DCT-II line, out_ready high", kept_shape(5, DCT2, 1'b0), 1, 50,
                1, 1'b0);
    reset_sweep("reset at every cycle of a 64-point inverse line, out_ready high", kept_shape(6, DCT2, 1'b1), 1, 90,
                1, 1'b0);
    reset_sweep("reset at every cycle of a run of 4-point lines, out_ready high", sized_shape(4), 8, 16, 1, 1'b0);
    reset_sweep("reset along two 16-point DST-VII lines, out_ready low", kept_shape(4, DST7, 1'b0), 2, 60, 3, 1'b1);
    reset_sweep("reset along 12 lines of 8 points, out_ready low", kept_shape(3, DCT8, 1'b1), 12, 120, 7, 1'b1);

    begin_case("reset during input beats of a 64-point line, valid 50%");
    set_traffic(50, 100);
    add_random_line(full_shape(6, DCT2, 1'b0));
    start = edge_count;
    timed_out = 1'b0;
    while (beat_index < 5 && !timed_out) wait_limit(start, "five input beats were not taken", timed_out);
    reset_array(RESET_CYCLES);
    check_quiet(30);
    fresh_lines();
    end_case();

    begin_case("reset during the computation of a 32-point line");
    set_traffic(100, 100);
    add_random_line(kept_shape(5, DST7, 1'b1));
    start = edge_count;
    timed_out = 1'b0;
    while (send_queue.size() > 0 && !timed_out) wait_limit(start, "the line was not taken", timed_out);
    repeat (3) @(posedge clk);
    if (out_valid) fail("the cut line had a result before the reset point");
    reset_array(RESET_CYCLES);
    check_quiet(30);
    fresh_lines();
    end_case();

    begin_case("reset during output with out_ready low, input held back");
    set_traffic(100, 100);
    ready_hold_low = 1'b1;
    repeat (6) add_random_line(kept_shape(6, DCT2, 1'b1));
    repeat (20) add_random_line(sized_shape(4));
    start = edge_count;
    timed_out = 1'b0;
    while (!out_valid && !timed_out) wait_limit(start, "no result became valid", timed_out);
    repeat (200) @(posedge clk);
    if (!(in_valid && !in_ready)) fail("input was not held back by the stalled output");
    reset_array(RESET_CYCLES);
    check_quiet(30);
    fresh_lines();
    end_case();

    begin_case("reset in mid-line output with out_ready high");
    set_traffic(100, 100);
    add_random_line(kept_shape(6, DCT2, 1'b1));
    add_random_line(kept_shape(5, DCT2, 1'b0));
    start = edge_count;
    timed_out = 1'b0;
    while (case_beats < 7 && !timed_out) wait_limit(start, "seven beats did not leave", timed_out);
    reset_array(RESET_CYCLES);
    check_quiet(30);
    fresh_lines();
    end_case();
  endtask

  // ==========================================================================
  // Run cycles: cycles per line of every shape
  // ==========================================================================

  localparam int RATE_LINES = 24;
  localparam int RATE_SKIP  = 8;

  string measured_key [$];
  real   measured_value [$];
  string table_lines [$];

  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  function automatic void record(string key, real value, string text);
    measured_key.push_back(key);
    measured_value.push_back(value);
    table_lines.push_back(text);
  endfunction

  // period in cycles per line over the lines after the first RATE_SKIP
  function automatic real period(ref int edges [int], input int first_tag);
    return real'(edges[first_tag + RATE_LINES - 1] - edges[first_tag + RATE_SKIP]) / real'(RATE_LINES - 1 - RATE_SKIP);
  endfunction

  task automatic measure_shape(shape_t shape);
    int  tag;
    int  latency;
    real cycles;
    real start_cycles;

    set_traffic(100, 100);
    clear_timing();
    tag = tag_count;
    add_random_line(shape);
    wait_drained(2000);
    latency = end_edge[tag] - start_edge[tag];

    clear_timing();
    tag = tag_count;
    repeat (RATE_LINES) add_random_line(shape);
    wait_drained(RATE_LINES * 200);
    if (!end_edge.exists(tag + RATE_LINES - 1)) return;
    cycles = period(end_edge, tag);
    start_cycles = period(start_edge, tag);
    record(shape_name(shape), cycles, $sformatf("%s %8.2f %8.2f %8d", pad(shape_name(shape), 28), cycles,
                                                start_cycles, latency));
  endtask

  // Occupancy of a 32x32 DCT-II unit counts the edges after the one that
  // takes its first beat, up to the one that gives its last result, as the
  // plan counts the 4x4 loop.
  task automatic measure_occupancy(bit inverse, output int cycles);
    int    first_tag;
    string key;
    set_traffic(100, 100);
    clear_timing();
    first_tag = tag_count;
    repeat (32) add_random_line(full_shape(5, DCT2, inverse));
    wait_drained(5000);
    cycles = end_edge[first_tag + 31] - start_edge[first_tag];
    key = $sformatf("occupancy.dct2.32x32.%s", inverse ? "inv" : "fwd");
    record(key, real'(cycles), $sformatf("%s %8d %8s %8s", pad(key, 28), cycles, "-", "-"));
  endtask

  task automatic check_bounds(string file_name);
    int    file;
    string text;
    string key;
    real   bound;
    real   bounds [string];
    file = $fopen(file_name, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", file_name));
      return;
    end
    while ($fgets(text, file) > 0) begin
      if (text.len() < 2 || text[0] == "#") continue;
      if ($sscanf(text, "%s %f", key, bound) == 2) bounds[key] = bound;
    end
    $fclose(file);
    if (bounds.num() == 0) fail($sformatf("%s holds no bound", file_name));
    foreach (measured_key[i]) begin
      if (!bounds.exists(measured_key[i])) begin
        fail($sformatf("%s has no bound", measured_key[i]));
      end else if (measured_value[i] > bounds[measured_key[i]] + 0.005) begin
        fail($sformatf("%s takes %0.2f cycles, bound %0.2f", measured_key[i], measured_value[i],
                       bounds[measured_key[i]]));
      end
    end
    foreach (bounds[bound_key]) begin
      bit found;
      found = 1'b0;
      foreach (measured_key[i]) if (measured_key[i] == bound_key) found = 1'b1;
      if (!found) fail($sformatf("bound %s was not measured", bound_key));
    end
  endtask

  task automatic run_cycles();
    shape_t shapes [$];
    string  table_file;
    string  bound_file;
    int     file;
    int     forward_occupancy;
    int     inverse_occupancy;
    int     first_tag;

    // 4-point result after edge t + 3, one line a cycle
    begin_case("4-point lines: result valid after edge t + 3, one line a cycle in and out");
    set_traffic(100, 100);
    for (int ttype = 0; ttype < 3; ttype++) begin
      for (int inverse = 0; inverse < 2; inverse++) begin
        int tag;
        clear_timing();
        tag = tag_count;
        add_random_line(kept_shape(2, ttype, 1'(inverse)));
        wait_drained(100);
        if (first_valid_edge[tag] - start_edge[tag] != 4) begin
          fail($sformatf("%s line: result valid %0d edges after its beat, expected 3", type_name(ttype),
                         first_valid_edge[tag] - start_edge[tag] - 1));
        end
      end
    end
    clear_timing();
    first_tag = tag_count;
    for (int i = 0; i < 60; i++) add_random_line(sized_shape(4));
    wait_drained(500);
    for (int i = 0; i < 60; i++) begin
      if (first_valid_edge[first_tag + i] - start_edge[first_tag + i] != 4) begin
        fail($sformatf("line %0d of a run: result valid %0d edges after its beat", i,
                       first_valid_edge[first_tag + i] - start_edge[first_tag + i] - 1));
      end
      if (i > 0 && start_edge[first_tag + i] - start_edge[first_tag + i - 1] != 1) begin
        fail($sformatf("line %0d of a run taken %0d cycles after the one before", i,
                       start_edge[first_tag + i] - start_edge[first_tag + i - 1]));
      end
      if (i > 0 && end_edge[first_tag + i] - end_edge[first_tag + i - 1] != 1) begin
        fail($sformatf("line %0d of a run left %0d cycles after the one before", i,
                       end_edge[first_tag + i] - end_edge[first_tag + i - 1]));
      end
    end
    end_case();

    begin_case("cycles per line of every shape, valid and ready always high");
    measured_key.delete();
    measured_value.delete();
    table_lines.delete();
    all_shapes(shapes);
    foreach (shapes[s]) measure_shape(shapes[s]);
    measure_occupancy(1'b0, forward_occupancy);
    measure_occupancy(1'b1, inverse_occupancy);
    if (measured_key.size() != shapes.size() + 2) fail("a shape could not be measured");
    end_case();

    $display("array_tb: %s %8s %8s %8s", pad("shape", 28), "cycles", "start", "latency");
    foreach (table_lines[i]) $display("array_tb: %s", table_lines[i]);

    if ($value$plusargs("cycles_out=%s", table_file)) begin
      begin_case({"cycles table written to ", table_file});
      file = $fopen(table_file, "w");
      if (file == 0) begin
        fail("cannot write the table");
      end else begin
        $fdisplay(file, "# Written by array_tb +run=cycles: cycles per line of transform_array at 16 multipliers");
        $fdisplay(file, "# cycles and start: mean period between last result beats and between first input");
        $fdisplay(file, "# beats of back-to-back lines, valid and ready always high. latency: edges from the");
        $fdisplay(file, "# first input beat to the last result of a line alone. occupancy: the same for 32 lines.");
        $fdisplay(file, "# %s %8s %8s %8s", pad("shape", 26), "cycles", "start", "latency");
        foreach (table_lines[i]) $fdisplay(file, "%s", table_lines[i]);
        $fclose(file);
      end
      end_case();
    end

    begin_case("32-point DCT-II at 21 cycles a line, 32x32 occupancy within 700 cycles");
    foreach (measured_key[i]) begin
      if ((measured_key[i] == "dct2.32.fwd.in32.out32" || measured_key[i] == "dct2.32.inv.in32.out32")
          && measured_value[i] > 21.005) begin
        fail($sformatf("%s takes %0.2f cycles a line", measured_key[i], measured_value[i]));
      end
    end
    if (forward_occupancy > 700) fail($sformatf("forward 32x32 occupancy %0d cycles", forward_occupancy));
    if (inverse_occupancy > 700) fail($sformatf("inverse 32x32 occupancy %0d cycles", inverse_occupancy));
    end_case();

    if ($value$plusargs("cycles_bound=%s", bound_file)) begin
      begin_case({"cycles within the bounds of ", bound_file});
      check_bounds(bound_file);
      end_case();
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  always @(posedge clk) begin
    if (edge_count == CYCLE_LIMIT) begin
      fail($sformatf("the run reached %0d cycles", CYCLE_LIMIT));
      end_case();
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    string run;

    rst = 1'b1;
    in_valid = 1'b0;
    out_ready = 1'b0;
    in_data = '0;
    in_last = 1'b0;
    in_cmd = '0;
    if (!$value$plusargs("run=%s", run)) run = "shapes";
    repeat (RESET_CYCLES) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(posedge clk);

    check_matrices();
    check_quiet(20);
    case (run)
      "shapes":  run_shapes();
      "partial": run_partial();
      "mixed":   run_mixed();
      "stall":   run_stall();
      "reset":   run_reset();
      "cycles":  run_cycles();
      default: begin
        begin_case({"run ", run});
        fail("no such run; runs are shapes, partial, mixed, stall, reset and cycles");
        end_case();
      end
    endcase

    begin_case("no beat after the last line");
    check_quiet(100);
    if (expect_queue.size() != 0 || send_queue.size() != 0) fail("lines left over");
    end_case();

    $display("array_tb: run %s, %0d cases passed, %0d failed, %0d cycles", run, cases_passed, cases_failed, edge_count);
    if (cases_failed == 0 && cases_passed > 0) begin
      $display("BENCH PASS");
    end else begin
      $error("array_tb: run %s failed", run);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
