// ============================================================================
// array_point4.sv   Four-point shift-and-add transform stage
// ============================================================================

module array_point4
  import argon_tq_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // a whole 4-point line from the line store
  input  logic               line_start,
  input  logic signed [19:0] line_x [4],
  input  logic [1:0]         line_ttype,
  input  logic               line_inverse,
  input  logic [3:0]         line_shift,
  input  logic [3:0]         line_entry,

  // the DCT-II core of a longer line
  input  logic               core_start,
  input  logic signed [19:0] core_x [4],
  input  logic               core_inverse,

  output logic               core_valid,
  output logic signed [28:0] core_y [4],

  output logic               write_en,
  output logic [3:0]         write_entry,
  output logic [15:0]        write_data [4],
  output logic               busy
);

  logic               s1_line;
  logic               s1_core;
  logic signed [20:0] s1_r [5];
  logic               s1_dct;
  logic               s1_inverse;
  logic               s1_dct8;
  logic [3:0]         s1_shift;
  logic [3:0]         s1_entry;

  logic               s2_line;
  logic               s2_core;
  logic signed [28:0] s2_y [4];
  logic [3:0]         s2_negate;
  logic [3:0]         s2_shift;
  logic [3:0]         s2_entry;

  // ==========================================================================
  // Stage 1: pre-adds
  // ==========================================================================

  logic signed [20:0] x [4];
  logic [1:0]         ttype;
  logic               inverse;
  logic signed [20:0] pre [5];

  // The operands are chosen by core_start, a register, because line_start
  // arrives late from the ring's free count. The two never start together,
  // since a 4-point line waits until the pass pipeline has drained.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      x[i] = core_start ? 21'(core_x[i]) : 21'(line_x[i]);
    end
    ttype = core_start ? TR_DCT2 : line_ttype;
    inverse = core_start ? core_inverse : line_inverse;
  end

  always_comb begin
    pre[4] = '0;
    if (ttype == TR_DCT2) begin
      pre[0] = inverse ? x[0] : x[0] + x[3];
      pre[1] = inverse ? x[2] : x[1] + x[2];
      pre[2] = inverse ? x[1] : x[0] - x[3];
      pre[3] = inverse ? x[3] : x[1] - x[2];
    end else if (ttype == TR_DCT8 && !inverse) begin
      pre[0] = x[3] + x[0];
      pre[1] = x[2] + x[0];
      pre[2] = x[3] - x[2];
      pre[3] = x[1];
      pre[4] = x[3] + x[2] - x[0];
    end else if (ttype == TR_DCT8) begin
      pre[0] = x[0] + x[2];
      pre[1] = x[2] - x[3];
      pre[2] = x[0] + x[3];
      pre[3] = -x[1];
      pre[4] = x[0] - x[2] - x[3];
    end else if (!inverse) begin
      pre[0] = x[0] + x[3];
      pre[1] = x[1] + x[3];
      pre[2] = x[0] - x[1];
      pre[3] = x[2];
      pre[4] = x[0] + x[1] - x[3];
    end else begin
      pre[0] = x[0] + x[2];
      pre[1] = x[2] + x[3];
      pre[2] = x[0] - x[3];
      pre[3] = x[1];
      pre[4] = x[0] - x[2] + x[3];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_line <= 1'b0;
      s1_core <= 1'b0;
    end else begin
      s1_line <= line_start;
      s1_core <= core_start && !line_start;
    end
  end

  always_ff @(posedge clk) begin
    if (line_start || core_start) begin
      s1_r <= pre;
      s1_dct <= ttype == TR_DCT2;
      s1_inverse <= inverse;
      s1_dct8 <= ttype == TR_DCT8;
      s1_shift <= line_shift;
      s1_entry <= line_entry;
    end
  end

  // ==========================================================================
  // Stage 2: constant products
  // ==========================================================================

  logic signed [28:0] even0;
  logic signed [28:0] even1;
  logic signed [28:0] even0_split;
  logic signed [28:0] even1_split;
  logic signed [28:0] odd0;
  logic signed [28:0] odd1;
  logic signed [28:0] dst_a;
  logic signed [28:0] dst_b;
  logic signed [28:0] dst_c;
  logic signed [28:0] dst_t;
  logic signed [28:0] y [4];

  always_comb begin
    even0 = 29'sd64 * (29'(s1_r[0]) + 29'(s1_r[1]));
    even1 = 29'sd64 * (29'(s1_r[0]) - 29'(s1_r[1]));
    // The inverse sums take the even part as two products, so that each
    // output is one carry-propagate add rather than two in series.
    even0_split = 29'sd64 * 29'(s1_r[0]) + 29'sd64 * 29'(s1_r[1]);
    even1_split = 29'sd64 * 29'(s1_r[0]) - 29'sd64 * 29'(s1_r[1]);
    odd0 = 29'sd83 * 29'(s1_r[2]) + 29'sd36 * 29'(s1_r[3]);
    odd1 = 29'sd36 * 29'(s1_r[2]) - 29'sd83 * 29'(s1_r[3]);
    dst_a = 29'sd29 * 29'(s1_r[0]) + 29'sd55 * 29'(s1_r[1]) + 29'sd74 * 29'(s1_r[3]);
    dst_b = 29'sd29 * 29'(s1_r[2]) + 29'sd55 * 29'(s1_r[0]) - 29'sd74 * 29'(s1_r[3]);
    dst_c = 29'sd55 * 29'(s1_r[2]) - 29'sd29 * 29'(s1_r[1]) + 29'sd74 * 29'(s1_r[3]);
    dst_t = 29'sd74 * 29'(s1_r[4]);

    if (s1_dct && !s1_inverse) begin
      y[0] = even0;
      y[1] = odd0;
      y[2] = even1;
      y[3] = odd1;
    end else if (s1_dct) begin
      y[0] = even0_split + odd0;
      y[1] = even1_split + odd1;
      y[2] = even1_split - odd1;
      y[3] = even0_split - odd0;
    end else if (!s1_inverse) begin
      y[0] = dst_a;
      y[1] = dst_t;
      y[2] = dst_b;
      y[3] = dst_c;
    end else if (!s1_dct8) begin
      y[0] = dst_a;
      y[1] = dst_c;
      y[2] = dst_t;
      y[3] = dst_b;
    end else begin
      y[0] = dst_b;
      y[1] = dst_t;
      y[2] = dst_c;
      y[3] = dst_a;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_line <= 1'b0;
      s2_core <= 1'b0;
    end else begin
      s2_line <= s1_line;
      s2_core <= s1_core;
    end
  end

  // DCT-VIII forward rows 1 and 3 are DST-VII rows of the reversed line, negated
  always_ff @(posedge clk) begin
    if (s1_line || s1_core) begin
      s2_y <= y;
      s2_negate <= (s1_dct8 && !s1_inverse) ? 4'b1010 : 4'b0000;
      s2_shift <= s1_shift;
      s2_entry <= s1_entry;
    end
  end

  // ==========================================================================
  // Stage 3: rounding of a 4-point line
  // ==========================================================================

  logic signed [28:0] offset;

  assign offset = 29'sd1 <<< (s2_shift - 4'd1);

  for (genvar k = 0; k < 4; k++) begin : g_round
    logic signed [28:0] signed_y;
    logic signed [28:0] biased;

    assign signed_y = s2_negate[k] ? -s2_y[k] : s2_y[k];
    assign biased = signed_y + offset;

    array_round #(
      .VALUE_W (29)
    ) u_round (
      .value  (biased),
      .shift  (s2_shift),
      .result (write_data[k])
    );
  end

  assign write_en = s2_line;
  assign write_entry = s2_entry;
  assign core_valid = s2_core;
  assign core_y = s2_y;
  assign busy = s1_line || s1_core || s2_line || s2_core;

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(line_start && core_start));

endmodule
