// ============================================================================
// array_coef_table.sv   Coefficient rows of the 16 multipliers
// ============================================================================

module array_coef_table
  import array_program_pkg::*;
(
  input  logic       clk,
  input  logic       enable,
  input  logic [8:0] row,
  input  logic [1:0] lanes,
  input  logic [3:0] negate_odd,
  input  logic [3:0] negate_all,
  output logic [3:0] digit_neg [16],
  output logic [3:0] digit_one [16],
  output logic [3:0] digit_two [16]
);

  // ==========================================================================
  // Magnitudes, H.266 clause 8.7.4.5
  // ==========================================================================

  // DCT-II, one set per lowest set bit p of the 64-point row
  localparam int DCT2_P0 [32] = '{91, 90, 90, 90, 88, 87, 86, 84, 83, 81, 79, 77, 73, 71, 69, 65,
                                   62, 59, 56, 52, 48, 44, 41, 37, 33, 28, 24, 20, 15, 11, 7, 2};
  localparam int DCT2_P1 [16] = '{90, 90, 88, 85, 82, 78, 73, 67, 61, 54, 46, 38, 31, 22, 13, 4};
  localparam int DCT2_P2 [8]  = '{90, 87, 80, 70, 57, 43, 25, 9};
  localparam int DCT2_P3 [4]  = '{89, 75, 50, 18};
  localparam int DCT2_P4 [2]  = '{83, 36};
  localparam int DCT2_P5 [1]  = '{64};

  // DST-VII and DCT-VIII, one set per size
  localparam int DST7_8 [8]   = '{17, 32, 46, 60, 71, 78, 85, 86};
  localparam int DST7_16 [16] = '{8, 17, 25, 33, 40, 48, 55, 62, 68, 73, 77, 81, 85, 87, 88, 88};
  localparam int DST7_32 [32] = '{4, 9, 13, 17, 21, 26, 30, 34, 38, 42, 46, 50, 53, 56, 60, 63,
                                   66, 68, 72, 74, 77, 78, 80, 82, 84, 85, 86, 87, 88, 89, 90, 90};

  // ==========================================================================
  // Index rules
  // ==========================================================================

  function automatic int dct2_magnitude(input int p, input int index);
    case (p)
      0: return DCT2_P0[index];
      1: return DCT2_P1[index];
      2: return DCT2_P2[index];
      3: return DCT2_P3[index];
      4: return DCT2_P4[index];
      default: return DCT2_P5[index];
    endcase
  endfunction

  function automatic int dst7_magnitude(input int size, input int index);
    case (size)
      8: return DST7_8[index];
      16: return DST7_16[index];
      default: return DST7_32[index];
    endcase
  endfunction

  // c[k][n] of the 64-point DCT-II
  function automatic int dct2_entry(input int k, input int n);
    int p;
    int q;
    int u;
    int quarter;
    if (k == 0) begin
      return 64;
    end
    p = 0;
    q = k;
    while (q % 2 == 0) begin
      q = q / 2;
      p = p + 1;
    end
    u = (q * (2 * n + 1)) % (1 << (8 - p));
    quarter = 1 << (6 - p);
    if (u < quarter) begin
      return dct2_magnitude(p, (u - 1) / 2);
    end
    if (u < 2 * quarter) begin
      return -dct2_magnitude(p, (2 * quarter - u - 1) / 2);
    end
    if (u < 3 * quarter) begin
      return -dct2_magnitude(p, (u - 2 * quarter - 1) / 2);
    end
    return dct2_magnitude(p, (4 * quarter - u - 1) / 2);
  endfunction

  // c[k][n] of the size-point DST-VII
  function automatic int dst7_entry(input int size, input int k, input int n);
    int period;
    int a;
    int b;
    int m;
    period = 2 * size + 1;
    a = ((2 * k + 1) * (n + 1)) % (2 * period);
    if (a == 0 || a == period) begin
      return 0;
    end
    b = a % period;
    m = (b <= size) ? b : period - b;
    return (a < period) ? dst7_magnitude(size, m - 1) : -dst7_magnitude(size, m - 1);
  endfunction

  // ==========================================================================
  // Rows in read and step order
  // ==========================================================================

  // c[k][n] of the size-point DCT-II, DST-VII and DCT-VIII
  function automatic int dct2_coef(int log2n, int k, int n);
    return dct2_entry(k << (6 - log2n), n);
  endfunction

  function automatic int dct8_coef(int size, int k, int n);
    return ((k % 2 != 0) ? -1 : 1) * dst7_entry(size, k, size - 1 - n);
  endfunction

  // Forward differences of level f sit in the files as +D1[4j + c],
  // -D2[4j + 3 - c], -D3[4j + c] and -D4[3 - c] for word j in writing
  // order, because each lower level pairs its words in reverse lane order.
  function automatic int forward_operand(int log2n, int level, int index);
    int words;
    int word;
    int lane;
    words = level_words(log2n, level, 1'b0, 1'b0, 0);
    word = words - 1 - index / 4;
    lane = index % 4;
    case (level)
      1, 3:    return 4 * word + lane;
      2:       return 4 * word + 3 - lane;
      default: return 3 - lane;
    endcase
  endfunction

  // operand index of group g in cycle t of a phase, as the line store reads it
  function automatic int read_index(int mode, int cycle, int group);
    case (mode)
      MODE_16: return cycle;
      MODE_8:  return 2 * cycle + group / 2;
      default: return 4 * cycle + group;
    endcase
  endfunction

  function automatic int row_entry(int set, int pass, int phase, int cycle, int m);
    int prog;
    int log2n;
    int size;
    int mode;
    int accumulator;
    int index;
    int position;
    int input_index;
    prog = set_prog(set);
    log2n = prog_log2n(prog);
    size = 1 << log2n;
    mode = phase_mode(prog, pass, phase);
    case (mode)
      MODE_16: accumulator = m;
      MODE_8:  accumulator = m % 8;
      MODE_4:  accumulator = 8 + m % 4;
      default: accumulator = m % 4;
    endcase
    index = read_index(mode, cycle, m / 4);

    if (prog_inverse(prog)) begin
      input_index = (1 << (phase_level(prog, pass, phase) - 1)) * (2 * index + 1);
      position = inverse_index(prog, pass, accumulator);
      if (position < 0) return 0;
      return inverse_sign(prog, pass, accumulator) * dct2_coef(log2n, input_index, position);
    end

    if (set >= SET_DST7_INVERSE && set < SET_DCT8_FORWARD_8) begin
      return dst7_entry(size, index, matrix_inverse_position(prog, pass, accumulator));
    end

    position = acc_position(prog, pass, accumulator);
    if (position < 0) return 0;
    if (prog_forward(prog)) begin
      input_index = forward_operand(log2n, phase_level(prog, pass, phase), index);
      return ((phase_level(prog, pass, phase) == 1) ? 1 : -1) * dct2_coef(log2n, position, input_index);
    end
    if (set == SET_DCT8_FORWARD_8) return dct8_coef(size, position, index);
    return dst7_entry(size, position, index);
  endfunction

  localparam int ROWS = 512;

  // rows of the phases that own them, one coefficient per multiplier
  function automatic logic [ROWS*128-1:0] build_table();
    logic [ROWS*128-1:0] table_bits;
    int value;
    int table_row;
    table_bits = '0;
    for (int set = 0; set < SETS; set++) begin
      for (int pass = 0; pass < PASSES; pass++) begin
        for (int phase = 0; phase < PHASES; phase++) begin
          if (row_owner(set, pass, phase) != phase_id(set, pass, phase)) continue;
          for (int cycle = 0; cycle < phase_rows(set_prog(set), pass, phase); cycle++) begin
            table_row = row_base(set, pass, phase) + cycle;
            for (int m = 0; m < 16; m++) begin
              value = row_entry(set, pass, phase, cycle, m);
              table_bits[table_row*128+m*8 +: 8] = value[7:0];
            end
          end
        end
      end
    end
    return table_bits;
  endfunction

  localparam logic [ROWS*128-1:0] TABLE = build_table();

  // Every phase, shared or not, must read its own coefficients through its
  // row order, lane order and group signs.
  function automatic int count_faults();
    int faults;
    int table_row;
    int value;
    int wanted;
    logic [3:0] negate;
    faults = 0;
    for (int set = 0; set < SETS; set++) begin
      for (int pass = 0; pass < PASSES; pass++) begin
        for (int phase = 0; phase < PHASES; phase++) begin
          negate = row_negate(set, pass, phase);
          for (int cycle = 0; cycle < phase_rows(set_prog(set), pass, phase); cycle++) begin
            table_row = row_base(set, pass, phase) + (cycle ^ row_order(set, pass));
            for (int m = 0; m < 16; m++) begin
              value = $signed(TABLE[table_row*128+owner_lane(row_lanes(set, pass), m)*8 +: 8]);
              wanted = row_entry(set, pass, phase, cycle, m);
              if ((negate[m/4] ? -value : value) != wanted) faults++;
            end
          end
        end
      end
    end
    return faults;
  endfunction

  localparam int FAULTS = count_faults();

  initial assert (FAULTS == 0);

  function automatic logic [16*4*3-1:0] build_lane_sources();
    logic [16*4*3-1:0] sources;
    for (int lanes = 0; lanes < 3; lanes++) begin
      for (int m = 0; m < 16; m++) begin
        sources[(lanes * 16 + m) * 4 +: 4] = 4'(owner_lane(lanes + 1, m));
      end
    end
    return sources;
  endfunction

  localparam logic [16*4*3-1:0] LANE_SOURCES = build_lane_sources();

  // ==========================================================================
  // Lookup, lane order and Booth digits, registered for the multipliers
  // ==========================================================================

  logic [127:0] word;

  assign word = TABLE[row*128 +: 128];

  for (genvar m = 0; m < 16; m++) begin : g_lane
    localparam int TRANSPOSED = LANE_SOURCES[m*4 +: 4];
    localparam int UPPER      = LANE_SOURCES[(16 + m)*4 +: 4];
    localparam int FOLD2      = LANE_SOURCES[(32 + m)*4 +: 4];

    logic [7:0] coef;
    logic [3:0] neg;
    logic [3:0] one;
    logic [3:0] two;

    always_comb begin
      case (lanes)
        2'(LANES_TRANSPOSED): coef = word[8*TRANSPOSED +: 8];
        2'(LANES_UPPER):      coef = word[8*UPPER +: 8];
        2'(LANES_FOLD2):      coef = word[8*FOLD2 +: 8];
        default:              coef = word[8*m +: 8];
      endcase
    end

    booth_recoder u_recoder (
      .coef      (coef),
      .negate    (negate_all[m/4] ^ (negate_odd[m/4] && (m % 2 == 1))),
      .digit_neg (neg),
      .digit_one (one),
      .digit_two (two)
    );

    // without an operation the digits are zero, so the accumulators add nothing
    always_ff @(posedge clk) begin
      digit_neg[m] <= enable ? neg : 4'b0000;
      digit_one[m] <= enable ? one : 4'b0000;
      digit_two[m] <= enable ? two : 4'b0000;
    end
  end

endmodule
