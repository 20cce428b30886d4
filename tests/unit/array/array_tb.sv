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

  function automatic int sample_width(shape_t shape, int shift);
    int width;
    width = shift + 16 - (shape.log2n + 7) + $urandom_range(0, 2);
    if (width < 2) width = 2;
    if (width > 16) width = 16;
    return width;
  endfunction

  task automatic add_line(shape_t shape, int shift, int pattern);
    samples_t x;
    int       width;
    width = sample_width(shape, shift);
    x = '{default: 16'h0000};
    for (int i = 0; i < shape.n_in; i++) x[i] = sample(pattern, i, width);
    add_samples(shape, shift, x);
  endtask

  // inputs at n_in and above are dropped, as the line carries none
  task automatic add_samples(shape_t shape, int shift, samples_t x);
    line_t    line;
    samples_t y;
    line.cmd.log2n = 3'(shape.log2n);
    line.cmd.ttype = 2'(shape.ttype);
    line.cmd.inverse = shape.inverse;
    line.cmd.n_in = 7'(shape.n_in);
    line.cmd.n_out = 7'(shape.n_out);
    line.cmd.shift = 4'(shift);
    line.cmd.tag = LINE_TAG_W'(tag_count);
    tag_count++;

    line.x = '{default: 16'h0000};
    for (int i = 0; i < shape.n_in; i++) line.x[i] = x[i];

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
  bit  offer_in_reset = 1'b0;
  int    reset_edges = 0;
  int    reset_edges_checked = 0;
  int    reset_port_errors = 0;
  string first_reset_port_error = "";
  int  idle_cycles = 0;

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

  function automatic void offer_first_beat();
    in_valid = 1'b1;
    in_cmd = send_queue[0].cmd;
    in_data = {send_queue[0].x[3], send_queue[0].x[2], send_queue[0].x[1], send_queue[0].x[0]};
    in_last = (int'(send_queue[0].cmd.n_in) == 4);
    beat_index = 0;
  endfunction

  // Valid never waits for ready, and a beat holds until it transfers. The
  // command is sampled with the first beat only, so the other beats and
  // idle cycles carry random commands and data.
  always @(negedge clk) begin
    if (rst && offer_in_reset && send_queue.size() > 0) begin
      offer_first_beat();
    end else if (rst) begin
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
  // Watchdog and ports in reset
  // ==========================================================================

  localparam int WATCHDOG_CYCLES = 1000;

  // A cycle counts as idle when a line is owed, no beat moves and the bench
  // holds back neither stream, so long out_ready stalls never trip it.
  always @(posedge clk) begin
    bit moved;
    bit bench_holds;
    moved = (in_valid && in_ready) || (out_valid && out_ready);
    bench_holds = (out_valid && !out_ready) || (in_ready && !in_valid && send_queue.size() > 0);
    if (rst || moved || bench_holds || expect_queue.size() == 0) begin
      idle_cycles = 0;
    end else begin
      idle_cycles++;
    end
    if (idle_cycles == WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no beat moved for %0d cycles with %0d lines unsent and %0d beats owed",
                     WATCHDOG_CYCLES, send_queue.size(), expect_queue.size()));
      end_case();
      $display("BENCH FAIL");
      $finish;
    end
  end

  // From the second reset edge on, the values seen were set by a reset edge.
  always @(posedge clk) begin
    if (rst) begin
      reset_edges++;
      if (reset_edges >= 2) reset_edges_checked++;
      if (reset_edges >= 2 && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
        if (reset_port_errors == 0) begin
          first_reset_port_error = $sformatf("first at cycle %0d: in_ready %b, out_valid %b", edge_count, in_ready,
                                             out_valid);
        end
        reset_port_errors++;
      end
    end else begin
      reset_edges = 0;
    end
  end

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

    partial_stale_lanes();
    partial_short_outputs();
    partial_limits();
    partial_pointer_wrap();
  endtask

  function automatic shape_t line_shape(int log2n, int ttype, bit inverse, int n_in, int n_out);
    shape_t shape;
    shape = full_shape(log2n, ttype, inverse);
    shape.n_in = n_in;
    shape.n_out = n_out;
    return shape;
  endfunction

  // Each short inverse line follows a line that filled the same storage with
  // extreme values, so any lane read at or above n_in shows in its result.
  task automatic partial_stale_lanes();
    int counts [] = '{4, 8, 16, 32};
    int fills [] = '{PATTERN_MAX, PATTERN_MIN, PATTERN_ALT, PATTERN_ALT_NEG};

    for (int log2n = 4; log2n <= 6; log2n++) begin
      int size;
      size = 1 << log2n;
      begin_case($sformatf("partial stale lanes: inverse %0d at 4 to %0d inputs after extreme lines", size,
                           size < 32 ? size : 32));
      set_traffic(100, 100);
      foreach (counts[c]) begin
        if (counts[c] > size) continue;
        foreach (fills[f]) begin
          shape_t short_line;
          short_line = line_shape(log2n, DCT2, 1'b1, counts[c], size);
          add_line(line_shape(log2n, DCT2, 1'b1, size, size), 10, fills[f]);
          add_random_line(short_line);
          add_line(kept_shape(log2n, DCT2, 1'b1), 7, fills[f]);
          add_random_line(short_line);
          add_line(full_shape(log2n, DCT2, 1'b0), log2n + 1, fills[f]);
          add_random_line(short_line);
          if (log2n < 6) begin
            add_line(full_shape(log2n, DST7, 1'b1), 10, fills[f]);
            add_random_line(short_line);
            add_line(full_shape(log2n, DCT8, 1'b1), 10, fills[f]);
            add_line(short_line, 7, PATTERN_SCALED);
          end
        end
      end
      wait_drained(40000);
      end_case();
    end

    begin_case("partial stale lanes: inverse DST-VII and DCT-VIII 32 at 4 to 16 inputs after extreme lines");
    set_traffic(100, 100);
    for (int ttype = DST7; ttype <= DCT8; ttype++) begin
      foreach (counts[c]) begin
        if (counts[c] > 16) continue;
        foreach (fills[f]) begin
          add_line(full_shape(5, ttype, 1'b1), 10, fills[f]);
          add_random_line(line_shape(5, ttype, 1'b1, counts[c], 32));
        end
      end
    end
    wait_drained(40000);
    end_case();
  endtask

  // A forward line with fewer outputs must leave the store beats of other
  // lines alone. At out_ready 30% the beats past its own still hold results
  // of earlier lines that have not left.
  task automatic partial_short_outputs();
    int rates [] = '{100, 30};
    foreach (rates[r]) for (int log2n = 3; log2n <= 6; log2n++) begin
      int size;
      size = 1 << log2n;
      begin_case($sformatf("partial random n_out of forward %0d-point lines, each followed by other lines, %s %0d%%",
                           size, "out_ready", rates[r]));
      set_traffic(100, rates[r]);
      for (int ttype = 0; ttype < 3; ttype++) begin
        if (log2n == 6 && ttype != DCT2) continue;
        repeat (12) begin
          shape_t shape;
          shape = line_shape(log2n, ttype, 1'b0, size, 4 * $urandom_range(1, size / 4));
          add_line(shape, log2n + 1, $urandom_range(PATTERN_MAX, PATTERNS - 1));
          case ($urandom_range(0, 3))
            0: add_random_line(sized_shape(4));
            1: add_random_line(random_shape());
            2: add_random_line(full_shape(log2n, ttype, 1'b0));
            default: begin
              add_random_line(sized_shape(4));
              add_random_line(sized_shape(size));
            end
          endcase
        end
      end
      wait_drained(80000);
      end_case();
    end
  endtask

  // n_in and n_out of 4 and N, the inverse lines with all N outputs
  task automatic partial_limits();
    int shifts [] = '{1, 15};
    begin_case("partial n_in and n_out of 4 and N at shifts 1 and 15, every shape");
    set_traffic(100, 100);
    for (int log2n = 2; log2n <= 6; log2n++) begin
      for (int ttype = 0; ttype < 3; ttype++) begin
        if (log2n == 6 && ttype != DCT2) continue;
        for (int inverse = 0; inverse < 2; inverse++) begin
          int size;
          size = 1 << log2n;
          foreach (shifts[h]) begin
            for (int in_pick = 0; in_pick < 2; in_pick++) begin
              for (int out_pick = 0; out_pick < 2; out_pick++) begin
                shape_t shape;
                if (inverse && out_pick == 0) continue;
                shape = line_shape(log2n, ttype, 1'(inverse), in_pick ? size : 4, out_pick ? size : 4);
                add_line(shape, shifts[h], PATTERN_SCALED);
                add_line(shape, shifts[h], PATTERN_ALT);
              end
            end
          end
        end
      end
    end
    wait_drained(60000);
    end_case();
  endtask

  // 0 to 33 4-point lines move the store pointers through every offset,
  // past the wrap, before a line of 16 beats.
  task automatic partial_pointer_wrap();
    int rates [] = '{100, 50};
    foreach (rates[r]) begin
      begin_case($sformatf("partial 16-beat lines after 0 to 33 other lines, out_ready %0d%%", rates[r]));
      set_traffic(100, rates[r]);
      for (int lines = 0; lines <= 33; lines++) begin
        repeat (lines) add_random_line(sized_shape(4));
        add_random_line(kept_shape(6, DCT2, 1'b1));
        add_random_line(full_shape(6, DCT2, 1'b0));
        add_random_line(sized_shape(4));
        add_random_line(line_shape(6, DCT2, 1'b1, 64, 64));
      end
      wait_drained(200000);
      end_case();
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

    mixed_even_parts();
    mixed_start_order();
    mixed_store_offsets();
    mixed_after_idle();
    mixed_fold_chain();
  endtask

  localparam int EVEN_ONLY = 0;
  localparam int CORE_ONLY = 1;
  localparam int LOW_ONLY  = 2;
  localparam int ALL_INPUTS = 3;

  // An inverse line whose inputs are limited to one group of indices, so
  // that an even part taken from a neighbouring line shows at once.
  task automatic add_inverse_line(int log2n, int content);
    shape_t   shape;
    samples_t x;
    int       size;
    int       width;
    shape = kept_shape(log2n, DCT2, 1'b1);
    size = 1 << log2n;
    width = sample_width(shape, 7);
    x = '{default: 16'h0000};
    for (int k = 0; k < shape.n_in; k++) begin
      bit used;
      case (content)
        EVEN_ONLY: used = (k % 2 == 0);
        CORE_ONLY: used = (k % (size / 4) == 0);
        LOW_ONLY:  used = (k < 8);
        default:   used = 1'b1;
      endcase
      if (used) x[k] = sample(PATTERN_SCALED, k, width);
    end
    add_samples(shape, 7, x);
  endtask

  task automatic mixed_even_parts();
    for (int log2n = 4; log2n <= 6; log2n++) begin
      begin_case($sformatf("mixed consecutive inverse %0d-point lines with different low-index inputs", 1 << log2n));
      set_traffic(100, 100);
      for (int i = 0; i < 40; i++) add_inverse_line(log2n, (i % 7 == 6) ? ALL_INPUTS : i % 3);
      wait_drained(20000);
      end_case();
    end

    begin_case("mixed inverse 16, 32 and 64 lines in turn with different low-index inputs");
    set_traffic(100, 100);
    for (int i = 0; i < 90; i++) add_inverse_line(4 + i % 3, $urandom_range(EVEN_ONLY, ALL_INPUTS));
    for (int i = 0; i < 60; i++) add_inverse_line($urandom_range(4, 6), $urandom_range(EVEN_ONLY, ALL_INPUTS));
    wait_drained(40000);
    end_case();
  endtask

  // A long line behind waiting 4-point lines, as A, P, B and A, P, Q, B.
  // The scoreboard holds the tag order and the watchdog a lock.
  task automatic mixed_start_order();
    begin_case("mixed A, P, B and A, P, Q, B back to back (A and B forward 32, P and Q 4-point)");
    for (int points = 1; points <= 2; points++) begin
      repeat (8) begin
        set_traffic(100, 100);
        add_random_line(kept_shape(5, DCT2, 1'b0));
        repeat (points) add_random_line(sized_shape(4));
        add_random_line(kept_shape(5, DCT2, 1'b0));
        wait_drained(2000);
      end
      set_traffic(100, 100);
      repeat (10) begin
        add_random_line(kept_shape(5, DCT2, 1'b0));
        repeat (points) add_random_line(sized_shape(4));
      end
      add_random_line(kept_shape(5, DCT2, 1'b0));
      wait_drained(5000);
      set_traffic(100, 50);
      repeat (10) begin
        add_random_line(kept_shape(5, DCT2, 1'b0));
        repeat (points) add_random_line(sized_shape(4));
      end
      add_random_line(kept_shape(5, DCT2, 1'b0));
      wait_drained(10000);
    end
    end_case();
  endtask

  // 1, 2, 3 and 5 4-point lines put a long line's first beat at other
  // store offsets.
  task automatic mixed_store_offsets();
    int counts [] = '{1, 2, 3, 5};
    shape_t longs [3];
    longs[0] = kept_shape(5, DCT2, 1'b0);
    longs[1] = kept_shape(6, DCT2, 1'b0);
    longs[2] = full_shape(6, DCT2, 1'b0);
    foreach (counts[c]) begin
      begin_case($sformatf("mixed %0d 4-point lines ahead of forward 32- and 64-point lines", counts[c]));
      set_traffic(100, 100);
      foreach (longs[l]) begin
        repeat (6) begin
          repeat (counts[c]) add_random_line(sized_shape(4));
          add_line(longs[l], longs[l].log2n + 1, $urandom_range(0, 1) ? PATTERN_SCALED : PATTERN_ALT);
        end
      end
      wait_drained(20000);
      end_case();
    end
  endtask

  task automatic mixed_after_idle();
    begin_case("mixed idle array, then one forward 16-, 32- or 64-point line and 2 to 4 4-point lines");
    for (int log2n = 4; log2n <= 6; log2n++) begin
      for (int points = 2; points <= 4; points++) begin
        repeat (2) begin
          check_quiet(20);
          add_random_line(kept_shape(log2n, DCT2, 1'b0));
          repeat (points) add_random_line(sized_shape(4));
          wait_drained(2000);
        end
      end
    end
    end_case();
  endtask

  task automatic mixed_fold_chain();
    begin_case("mixed back-to-back forward 64-point lines, and 64-point lines after 32-point lines");
    set_traffic(100, 100);
    repeat (12) add_random_line(kept_shape(6, DCT2, 1'b0));
    repeat (12) add_random_line(full_shape(6, DCT2, 1'b0));
    repeat (12) add_random_line($urandom_range(0, 1) ? kept_shape(6, DCT2, 1'b0) : full_shape(6, DCT2, 1'b0));
    repeat (12) begin
      add_random_line(kept_shape(5, DCT2, 1'b0));
      add_random_line($urandom_range(0, 1) ? kept_shape(6, DCT2, 1'b0) : full_shape(6, DCT2, 1'b0));
    end
    repeat (6) begin
      add_random_line(kept_shape(5, DCT2, 1'b0));
      add_random_line(kept_shape(5, DCT2, 1'b0));
      add_random_line(kept_shape(6, DCT2, 1'b0));
      add_random_line(kept_shape(6, DCT2, 1'b1));
      add_random_line(kept_shape(5, DCT2, 1'b1));
      add_random_line(kept_shape(6, DCT2, 1'b1));
    end
    wait_drained(40000);
    set_traffic(70, 100);
    repeat (16) add_random_line($urandom_range(0, 1) ? kept_shape(6, DCT2, 1'b0) : full_shape(6, DCT2, 1'b0));
    wait_drained(40000);
    end_case();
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

    stall_point4_runs();

    set_traffic(100, 100);
    check_quiet(50);
  endtask

  // A run of 4-point lines against out_ready held low for 200 cycles, from
  // the first line or from the middle of the run. in_ready must fall and
  // every line must leave in order once out_ready returns.
  task automatic stall_point4_runs();
    int lengths [] = '{20, 24, 40};
    foreach (lengths[n]) begin
      for (int late = 0; late < 2; late++) begin
        int  first_tag;
        int  start;
        int  held_out;
        bit  timed_out;
        begin_case($sformatf("stall %0d back-to-back 4-point lines, out_ready low for 200 cycles %s", lengths[n],
                             late ? "after 6 lines left" : "from the first line"));
        set_traffic(100, 100);
        clear_timing();
        backpressure_cycles = 0;
        first_tag = tag_count;
        ready_hold_low = !late;
        repeat (lengths[n]) add_random_line(sized_shape(4));
        start = edge_count;
        timed_out = 1'b0;
        if (late) begin
          while (!end_edge.exists(first_tag + 5) && !timed_out) wait_limit(start, "six lines did not leave", timed_out);
          @(negedge clk);
          ready_hold_low = 1'b1;
        end else begin
          while (!start_edge.exists(first_tag) && !timed_out) begin
            wait_limit(start, "the first line was not taken", timed_out);
          end
        end
        held_out = lines_out;
        repeat (200) @(posedge clk);
        if (lines_out != held_out) fail("a line left while out_ready was low");
        if (backpressure_cycles == 0) fail("in_ready never held a beat back");
        if (send_queue.size() == 0) fail("every line was taken with out_ready low");
        @(negedge clk);
        ready_hold_low = 1'b0;
        wait_drained(2000);
        for (int i = 0; i < lengths[n]; i++) begin
          if (!end_edge.exists(first_tag + i)) begin
            fail($sformatf("line %0d of the run never ended", i));
          end else if (i > 0 && end_edge.exists(first_tag + i - 1)
                       && end_edge[first_tag + i] <= end_edge[first_tag + i - 1]) begin
            fail($sformatf("line %0d of the run left before line %0d", i, i - 1));
          end
        end
        end_case();
      end
    end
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

    reset_offered_line();
  endtask

  // A line offered all through a reset must not be taken before it ends,
  // and must be taken in the first cycle after it. in_ready and out_valid
  // stay 0 from the second reset edge on.
  task automatic reset_offered_line();
    shape_t offered [4];
    int     lengths [] = '{1, 2, 4, 9};
    offered[0] = sized_shape(4);
    offered[1] = kept_shape(5, DCT2, 1'b0);
    offered[2] = kept_shape(6, DCT2, 1'b1);
    offered[3] = kept_shape(4, DST7, 1'b0);

    begin_case("reset with a line offered through it, taken in the first cycle after");
    foreach (lengths[r]) begin
      for (int busy = 0; busy < 3; busy++) begin
        foreach (offered[o]) begin
          int  tag;
          int  release_edge;
          int  start;
          bit  timed_out;

          // nothing, results held back by out_ready, or lines still coming in
          set_traffic(100, 100);
          if (busy == 1) begin
            ready_hold_low = 1'b1;
            repeat (3) add_random_line(kept_shape(6, DCT2, 1'b1));
            start = edge_count;
            timed_out = 1'b0;
            while (!out_valid && !timed_out) wait_limit(start, "no result became valid", timed_out);
          end else if (busy == 2) begin
            repeat (6) add_random_line(random_shape());
            start = edge_count;
            timed_out = 1'b0;
            while (send_queue.size() > 3 && !timed_out) wait_limit(start, "three lines were not taken", timed_out);
          end

          @(negedge clk);
          rst = 1'b1;
          send_queue.delete();
          expect_queue.delete();
          beat_index = 0;
          out_beat_index = 0;
          set_traffic(100, 100);
          clear_timing();
          tag = tag_count;
          add_random_line(offered[o]);
          offer_in_reset = 1'b1;
          offer_first_beat();
          repeat (lengths[r]) @(negedge clk);
          rst = 1'b0;
          release_edge = edge_count + 1;
          @(posedge clk);
          offer_in_reset = 1'b0;
          wait_drained(2000);
          if (!start_edge.exists(tag)) begin
            fail($sformatf("%s line offered in a reset of %0d cycles was never taken", shape_name(offered[o]),
                           lengths[r]));
          end else if (start_edge[tag] < release_edge || start_edge[tag] > release_edge + 1) begin
            fail($sformatf("%s line offered in a reset of %0d cycles taken %0d edges after the first edge out of it",
                           shape_name(offered[o]), lengths[r], start_edge[tag] - release_edge));
          end
          check_quiet(10);
        end
      end
    end
    end_case();

    begin_case("in_ready and out_valid at 0 from the second edge of every reset of the run");
    if (reset_edges_checked == 0) fail("no reset edge was checked");
    if (reset_port_errors > 0) begin
      fail($sformatf("%0d of %0d reset edges saw in_ready or out_valid at 1, %s", reset_port_errors,
                     reset_edges_checked, first_reset_port_error));
    end
    end_case();
  endtask

  // ==========================================================================
  // Run cycles: cycles per line of every shape
  // ==========================================================================

  localparam int RATE_LINES = 24;
  localparam int KEY_WIDTH  = 46;
  localparam int RATE_SKIP  = 8;

  string measured_key [$];
  real   measured_value [$];
  string table_lines [$];
  string mix_lines [$];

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
    record(shape_name(shape), cycles, $sformatf("%s %8.2f %8.2f %8d", pad(shape_name(shape), KEY_WIDTH), cycles,
                                                start_cycles, latency));
  endtask

  // Two shapes in turn. The period is per pair, from the second line's last
  // beats and the first line's first beats.
  task automatic measure_pair(shape_t first, shape_t second);
    int    tag;
    int    last_pair;
    real   cycles;
    real   start_cycles;
    string key;

    set_traffic(100, 100);
    clear_timing();
    tag = tag_count;
    repeat (RATE_LINES) begin
      add_random_line(first);
      add_random_line(second);
    end
    wait_drained(RATE_LINES * 400);
    last_pair = tag + 2 * (RATE_LINES - 1);
    if (!end_edge.exists(last_pair + 1)) return;
    cycles = real'(end_edge[last_pair + 1] - end_edge[tag + 2 * RATE_SKIP + 1]) / real'(RATE_LINES - 1 - RATE_SKIP);
    start_cycles = real'(start_edge[last_pair] - start_edge[tag + 2 * RATE_SKIP]) / real'(RATE_LINES - 1 - RATE_SKIP);
    key = {shape_name(first), "+", shape_name(second)};
    record(key, cycles, $sformatf("%s %8.2f %8.2f %8s", pad(key, KEY_WIDTH), cycles, start_cycles, "-"));
  endtask

  // Twelve lines back to back, timed from the last beat of line 4 to that of
  // line 12, as the plan's release 1.0 figures were taken.
  task automatic measure_twelve(shape_t shape, output real cycles);
    int    tag;
    string key;
    set_traffic(100, 100);
    clear_timing();
    tag = tag_count;
    repeat (12) add_random_line(shape);
    wait_drained(12 * 200);
    cycles = -1.0;
    if (!end_edge.exists(tag + 11) || !end_edge.exists(tag + 3)) return;
    cycles = real'(end_edge[tag + 11] - end_edge[tag + 3]) / 8.0;
    key = {shape_name(shape), ".x12"};
    record(key, cycles, $sformatf("%s %8.2f %8s %8s", pad(key, KEY_WIDTH), cycles, "-", "-"));
  endtask

  // Forward 32-point line A, 4-point lines, then forward 32-point line B.
  // Edges count from A's first beat.
  task automatic measure_mix(int points, output int b_first, output int b_last, output string text);
    int tag;
    set_traffic(100, 100);
    clear_timing();
    tag = tag_count;
    add_random_line(kept_shape(5, DCT2, 1'b0));
    repeat (points) add_random_line(sized_shape(4));
    add_random_line(kept_shape(5, DCT2, 1'b0));
    wait_drained(2000);
    b_first = -1;
    b_last = -1;
    text = "";
    for (int i = 0; i <= points + 1; i++) begin
      if (!start_edge.exists(tag + i) || !end_edge.exists(tag + i)) return;
    end
    b_first = start_edge[tag + points + 1] - start_edge[tag];
    b_last = end_edge[tag + points + 1] - start_edge[tag];
    text = $sformatf("first beat of A at 0, last result of A at %0d", end_edge[tag] - start_edge[tag]);
    for (int i = 1; i <= points; i++) begin
      text = {text, $sformatf(", 4-point line %0d in at %0d and out at %0d", i, start_edge[tag + i] - start_edge[tag],
                              end_edge[tag + i] - start_edge[tag])};
    end
    text = {text, $sformatf(", B in at %0d and out at %0d", b_first, b_last)};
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
    record(key, real'(cycles), $sformatf("%s %8d %8s %8s", pad(key, KEY_WIDTH), cycles, "-", "-"));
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

    begin_case("cycles per line of inverse lines with fewer inputs: 16 at 4, 32 at 4, 64 at 16 and 8, DST-VII 32 at 8");
    measure_shape(line_shape(4, DCT2, 1'b1, 4, 16));
    measure_shape(line_shape(5, DCT2, 1'b1, 4, 32));
    measure_shape(line_shape(6, DCT2, 1'b1, 16, 64));
    measure_shape(line_shape(6, DCT2, 1'b1, 8, 64));
    measure_shape(line_shape(5, DST7, 1'b1, 8, 32));
    if (measured_key.size() != shapes.size() + 7) fail("a shape could not be measured");
    end_case();

    begin_case({"step spacing: back-to-back inverse 64 at 32 inputs, inverse 32 at 16 and 8, ",
                "forward 32 then inverse 16 at 8, forward 16 then forward 8"});
    set_traffic(100, 100);
    repeat (RATE_LINES) add_random_line(kept_shape(6, DCT2, 1'b1));
    wait_drained(RATE_LINES * 200);
    measure_shape(line_shape(5, DCT2, 1'b1, 16, 32));
    measure_shape(line_shape(5, DCT2, 1'b1, 8, 32));
    measure_pair(kept_shape(5, DCT2, 1'b0), line_shape(4, DCT2, 1'b1, 8, 16));
    measure_pair(kept_shape(4, DCT2, 1'b0), kept_shape(3, DCT2, 1'b0));
    if (measured_key.size() != shapes.size() + 11) fail("a sequence could not be measured");
    end_case();

    begin_case({"DST-VII and DCT-VIII 32 at 32 inputs, 16 and 32 outputs, ",
                "12 lines back to back within 32 and 64 cycles"});
    for (int ttype = DST7; ttype <= DCT8; ttype++) begin
      shape_t twelve [3];
      real    limits [3];
      twelve[0] = line_shape(5, ttype, 1'b0, 32, 16);
      twelve[1] = line_shape(5, ttype, 1'b0, 32, 32);
      twelve[2] = line_shape(5, ttype, 1'b1, 32, 32);
      limits = '{32.0, 64.0, 64.0};
      foreach (twelve[t]) begin
        real cycles;
        measure_twelve(twelve[t], cycles);
        if (cycles < 0.0) fail($sformatf("%s could not be measured", shape_name(twelve[t])));
        else if (cycles > limits[t] + 0.005) fail($sformatf("%s takes %0.2f cycles a line, limit %0.0f",
                                                           shape_name(twelve[t]), cycles, limits[t]));
      end
    end
    end_case();

    begin_case("back-to-back forward 64-point lines with 32 kept outputs, 12 lines");
    begin
      real cycles;
      measure_twelve(kept_shape(6, DCT2, 1'b0), cycles);
      if (cycles < 0.0) fail("the lines could not be measured");
    end
    end_case();

    begin_case("mix A (forward 32), P, Q, R (4-point), B (forward 32), measured beside A, B");
    begin
      int    alone_first;
      int    alone_last;
      int    mix_first;
      int    mix_last;
      string alone_text;
      string mix_text;
      measure_mix(0, alone_first, alone_last, alone_text);
      measure_mix(3, mix_first, mix_last, mix_text);
      if (alone_last < 0 || mix_last < 0) fail("the mix could not be measured");
      mix_lines.delete();
      mix_lines.push_back({"A, B: ", alone_text});
      mix_lines.push_back({"A, P, Q, R, B: ", mix_text});
      mix_lines.push_back($sformatf("B out %0d cycles later behind P, Q and R than behind A alone",
                                    mix_last - alone_last));
      foreach (mix_lines[i]) $display("array_tb: mix %s", mix_lines[i]);
    end
    end_case();

    $display("array_tb: %s %8s %8s %8s", pad("shape", KEY_WIDTH), "cycles", "start", "latency");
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
        $fdisplay(file, "# A + B: the two shapes in turn, cycles per pair. x12: 12 lines back to back, from the");
        $fdisplay(file, "# last beat of line 4 to that of line 12, over 8.");
        $fdisplay(file, "# %s %8s %8s %8s", pad("shape", KEY_WIDTH - 2), "cycles", "start", "latency");
        foreach (table_lines[i]) $fdisplay(file, "%s", table_lines[i]);
        foreach (mix_lines[i]) $fdisplay(file, "# mix %s", mix_lines[i]);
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
