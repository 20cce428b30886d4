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

  // 64-point DCT-II matrix
  function automatic logic [64*64*8-1:0] build_dct2();
    logic [64*64*8-1:0] matrix;
    logic [64*8-1:0] row;
    for (int k = 0; k < 64; k++) begin
      for (int n = 0; n < 64; n++) begin
        row[n * 8 +: 8] = 8'(dct2_entry(k, n));
      end
      matrix[k * 64 * 8 +: 64 * 8] = row;
    end
    return matrix;
  endfunction

  localparam logic [64*64*8-1:0] DCT2 = build_dct2();

  // c[k][n] of the size-point DCT-II, DST-VII and DCT-VIII
  function automatic int dct2_coef(int log2n, int k, int n);
    return $signed(DCT2[((k << (6 - log2n)) * 64 + n) * 8 +: 8]);
  endfunction

  function automatic int dct8_coef(int size, int k, int n);
    return ((k % 2 != 0) ? -1 : 1) * dst7_entry(size, k, size - 1 - n);
  endfunction

  // Forward differences of level f sit in the files as +D1[4j + c],
  // -D2[4j + 3 - c], -D3[4j + c] and -D4[3 - c] for word j in writing
  // order, because each lower level pairs its words in reverse lane order.
  function automatic int forward_operand(int words, int level, int index);
    int word;
    int lane;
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

  // Coefficients of a phase, one 32-bit value per multiplier and cycle.
  // Whatever holds for the whole phase or for one multiplier is found once,
  // to keep the tables within the step limit of constant evaluation in some
  // front ends.
  localparam int CYCLES = 32;

  // coefficient rules
  localparam int KIND_INVERSE      = 0;
  localparam int KIND_DST7_INVERSE = 1;
  localparam int KIND_FORWARD      = 2;
  localparam int KIND_DCT8_8       = 3;
  localparam int KIND_DST7         = 4;

  function automatic logic [CYCLES*16*32-1:0] phase_entries(logic [ACC_TABLE_W-1:0] acc_table, int set, int pass, int phase);
    logic [CYCLES*16*32-1:0] entries;
    logic [16*32-1:0] row;
    int prog;
    int log2n;
    int size;
    int mode;
    int level;
    int words;
    int cycles;
    int kind;
    int accumulator;
    logic [16*8-1:0] positions;
    logic [16*8-1:0] signs;
    int position;
    int sign;
    int index;
    int value;
    entries = '0;
    prog = set_prog(set);
    log2n = prog_log2n(prog);
    size = 1 << log2n;
    mode = phase_mode(prog, pass, phase);
    level = phase_level(prog, pass, phase);
    words = level_words(log2n, level, 1'b0, 1'b0, 0);
    cycles = phase_rows(prog, pass, phase);
    if (prog_inverse(prog)) kind = KIND_INVERSE;
    else if (set >= SET_DST7_INVERSE && set < SET_DCT8_FORWARD_8) kind = KIND_DST7_INVERSE;
    else if (prog_forward(prog)) kind = KIND_FORWARD;
    else if (set == SET_DCT8_FORWARD_8) kind = KIND_DCT8_8;
    else kind = KIND_DST7;

    // output position and sign of each multiplier
    for (int m = 0; m < 16; m++) begin
      case (mode)
        MODE_16: accumulator = m;
        MODE_8:  accumulator = m % 8;
        MODE_4:  accumulator = 8 + m % 4;
        default: accumulator = m % 4;
      endcase
      sign = (level == 1) ? 1 : -1;
      case (kind)
        KIND_INVERSE: begin
          position = inverse_index(prog, pass, accumulator);
          sign = inverse_sign(prog, pass, accumulator);
        end
        KIND_DST7_INVERSE: position = matrix_inverse_position(prog, pass, accumulator);
        default:           position = acc_position(acc_table, prog, pass, accumulator);
      endcase
      positions[m * 8 +: 8] = 8'(position);
      signs[m * 8 +: 8] = 8'(sign);
    end

    // coefficients of each cycle
    for (int cycle = 0; cycle < cycles; cycle++) begin
      row = '0;
      for (int m = 0; m < 16; m++) begin
        position = $signed(positions[m * 8 +: 8]);
        sign = $signed(signs[m * 8 +: 8]);
        if (position < 0 && kind != KIND_DST7_INVERSE) continue;
        index = read_index(mode, cycle, m / 4);
        case (kind)
          KIND_INVERSE:      value = sign * dct2_coef(log2n, (1 << (level - 1)) * (2 * index + 1), position);
          KIND_DST7_INVERSE: value = dst7_entry(size, index, position);
          KIND_FORWARD:      value = sign * dct2_coef(log2n, position, forward_operand(words, level, index));
          KIND_DCT8_8:       value = dct8_coef(size, position, index);
          default:           value = dst7_entry(size, position, index);
        endcase
        row[m * 32 +: 32] = value;
      end
      entries[cycle * 16 * 32 +: 16 * 32] = row;
    end
    return entries;
  endfunction

  localparam int ROWS = 512;

  // rows of the phases that own them, one coefficient per multiplier
  function automatic logic [ROWS*128-1:0] build_table();
    logic [ROWS*128-1:0] table_bits;
    logic [ACC_TABLE_W-1:0] acc_table;
    logic [BASE_TABLE_W-1:0] bases;
    logic [CYCLES*16*32-1:0] entries;
    logic [127:0] row;
    int first;
    int cycles;
    table_bits = '0;
    acc_table = build_acc_positions();
    bases = build_row_bases();
    for (int set = 0; set < SETS; set++) begin
      for (int pass = 0; pass < PASSES; pass++) begin
        for (int phase = 0; phase < PHASES; phase++) begin
          if (row_owner(set, pass, phase) != phase_id(set, pass, phase)) continue;
          entries = phase_entries(acc_table, set, pass, phase);
          first = row_base(bases, set, pass, phase);
          cycles = phase_rows(set_prog(set), pass, phase);
          for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int m = 0; m < 16; m++) begin
              row[m * 8 +: 8] = entries[(cycle * 16 + m) * 32 +: 8];
            end
            table_bits[(first + cycle) * 128 +: 128] = row;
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
    logic [4*16*8-1:0] sources;
    logic [ACC_TABLE_W-1:0] acc_table;
    logic [BASE_TABLE_W-1:0] bases;
    logic [CYCLES*16*32-1:0] entries;
    logic [3:0] negate;
    int first;
    int cycles;
    int order;
    int lanes;
    int table_row;
    int value;
    int wanted;
    faults = 0;
    acc_table = build_acc_positions();
    bases = build_row_bases();
    for (int lane_order = 0; lane_order < 4; lane_order++) begin
      for (int m = 0; m < 16; m++) begin
        sources[(lane_order * 16 + m) * 8 +: 8] = 8'(owner_lane(acc_table, lane_order, m));
      end
    end

    for (int set = 0; set < SETS; set++) begin
      for (int pass = 0; pass < PASSES; pass++) begin
        for (int phase = 0; phase < PHASES; phase++) begin
          cycles = phase_rows(set_prog(set), pass, phase);
          if (cycles == 0) continue;
          entries = phase_entries(acc_table, set, pass, phase);
          negate = row_negate(set, pass, phase);
          first = row_base(bases, set, pass, phase);
          order = row_order(set, pass);
          lanes = row_lanes(set, pass);
          for (int cycle = 0; cycle < cycles; cycle++) begin
            table_row = first + (cycle ^ order);
            for (int m = 0; m < 16; m++) begin
              value = $signed(TABLE[table_row*128+$signed(sources[(lanes * 16 + m) * 8 +: 8])*8 +: 8]);
              wanted = entries[(cycle * 16 + m) * 32 +: 32];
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
    logic [ACC_TABLE_W-1:0] acc_table;
    acc_table = build_acc_positions();
    for (int lanes = 0; lanes < 3; lanes++) begin
      for (int m = 0; m < 16; m++) begin
        sources[(lanes * 16 + m) * 4 +: 4] = 4'(owner_lane(acc_table, lanes + 1, m));
      end
    end
    return sources;
  endfunction

  localparam logic [16*4*3-1:0] LANE_SOURCES = build_lane_sources();

  // ==========================================================================
  // Lookup, lane order and Booth digits, registered for the multipliers
  // ==========================================================================

  // row copies of the table
  typedef logic [127:0] table_row_t [ROWS];

  function automatic table_row_t split_table();
    table_row_t rows;
    for (int r = 0; r < ROWS; r++) rows[r] = TABLE[r*128 +: 128];
    return rows;
  endfunction

  localparam table_row_t TABLE_ROWS = split_table();

  logic [127:0] word;

  // The lookup reads the row copies, because a variable part-select of the
  // packed table made the sign-off's RTL reader build a shifter over all
  // 65,536 bits.
  assign word = TABLE_ROWS[row];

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
