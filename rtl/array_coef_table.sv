// ============================================================================
// array_coef_table.sv   Coefficient table of one multiplier group
// ============================================================================

module array_coef_table #(
  parameter int GROUP = 0
) (
  input  logic       clk,
  input  logic       enable,
  input  logic [8:0] row,
  input  logic       negate_odd,
  input  logic       negate_all,
  output logic [3:0] digit_neg [4],
  output logic [3:0] digit_one [4],
  output logic [3:0] digit_two [4]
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

  // odd row 2j+1 of the size-point DCT-II
  function automatic int dct2_odd(input int size, input int j, input int n);
    return dct2_entry((2 * j + 1) * (64 / size), n);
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
  // Rows: one per launch cycle, one coefficient per multiplier
  // ==========================================================================

  function automatic int row_entry(input int table_row, input int m);
    if (table_row < 64) begin
      return dct2_odd(64, m + 16 * (table_row / 32), table_row % 32);
    end
    if (table_row < 80) begin
      return dct2_odd(32, m, table_row - 64);
    end
    if (table_row < 84) begin
      return dct2_odd(16, m % 8, 4 * (m / 8) + table_row - 80);
    end
    if (table_row == 84) begin
      return dct2_odd(8, m % 4, m / 4);
    end
    if (table_row < 149) begin
      return dst7_entry(32, m + 16 * ((table_row - 85) / 32), (table_row - 85) % 32);
    end
    if (table_row < 165) begin
      return dst7_entry(16, m, table_row - 149);
    end
    if (table_row < 169) begin
      return dst7_entry(8, m % 8, 4 * (m / 8) + table_row - 165);
    end
    if (table_row < 233) begin
      return dst7_entry(32, (table_row - 169) % 32, m + 16 * ((table_row - 169) / 32));
    end
    if (table_row < 249) begin
      return dst7_entry(16, table_row - 233, m);
    end
    if (table_row < 253) begin
      return dst7_entry(8, 4 * (m / 8) + table_row - 249, m % 8);
    end
    if (table_row < 261) begin
      return dct2_odd(32, m % 8, 8 * (m / 8) + table_row - 253);
    end
    if (table_row < 263) begin
      return dct2_odd(16, m % 4, 4 * (table_row - 261) + m / 4);
    end
    return 0;
  endfunction

  function automatic logic [512*32-1:0] build_table();
    logic [512*32-1:0] table_bits;
    int value;
    for (int table_row = 0; table_row < 512; table_row++) begin
      for (int lane = 0; lane < 4; lane++) begin
        value = row_entry(table_row, 4 * GROUP + lane);
        table_bits[table_row*32+lane*8 +: 8] = value[7:0];
      end
    end
    return table_bits;
  endfunction

  localparam logic [512*32-1:0] TABLE = build_table();

  // ==========================================================================
  // Lookup and Booth digits, registered for the group's four multipliers
  // ==========================================================================

  logic [31:0] word;

  assign word = TABLE[row*32 +: 32];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [3:0] neg;
    logic [3:0] one;
    logic [3:0] two;

    booth_recoder u_recoder (
      .coef      (word[8*lane +: 8]),
      .negate    (negate_all || (negate_odd && (lane % 2 == 1))),
      .digit_neg (neg),
      .digit_one (one),
      .digit_two (two)
    );

    // without an operation the digits are zero, so the accumulators add nothing
    always_ff @(posedge clk) begin
      digit_neg[lane] <= enable ? neg : 4'b0000;
      digit_one[lane] <= enable ? one : 4'b0000;
      digit_two[lane] <= enable ? two : 4'b0000;
    end
  end

endmodule
