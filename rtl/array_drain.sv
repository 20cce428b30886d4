// ============================================================================
// array_drain.sv   Accumulator drain, inverse butterflies and rounding
// ============================================================================

module array_drain
  import argon_tq_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // completed pass
  input  logic               capture,
  input  logic signed [31:0] acc [16],
  input  logic [1:0]         kind,
  input  logic               half,
  input  logic               line_end,
  input  logic [2:0]         log2n,
  input  logic               inverse,
  input  logic [1:0]         ttype,
  input  logic [6:0]         n_out,
  input  logic [3:0]         shift,
  input  logic [3:0]         base,

  // ring write ports, one per bank
  output logic [3:0]         a_en,
  output logic [3:0]         a_entry [4],
  output logic [15:0]        a_data [4],
  output logic [3:0]         b_en,
  output logic [3:0]         b_entry [4],
  output logic [15:0]        b_data [4],
  output logic               commit,
  output logic [4:0]         commit_beats,

  output logic               busy
);

  localparam logic [1:0] PASS_MERGED = 2'd0;
  localparam logic [1:0] PASS_L32    = 2'd1;
  localparam logic [1:0] PASS_L64    = 2'd2;

  localparam int VALUE_W = 29;
  localparam int EVEN_W  = 27;

  logic signed [VALUE_W-1:0] hold [16];
  logic                      active;
  logic [1:0]                step;
  logic [1:0]                d_kind;
  logic                      d_half;
  logic                      d_line_end;
  logic [2:0]                d_log2n;
  logic                      d_inverse;
  logic [1:0]                d_ttype;
  logic [6:0]                d_n_out;
  logic [3:0]                d_shift;
  logic [3:0]                d_base;

  // even-part store of the inverse DCT-II, banked by n mod 4
  logic signed [EVEN_W-1:0]  even_store [4][8];

  // ==========================================================================
  // Step plan, registered a cycle ahead of its step
  // ==========================================================================

  typedef struct packed {
    logic [3:0]      group;
    logic            from_hold;
    logic            paired;
    logic            write_even;
    logic [2:0]      even_entry;
    logic [2:0]      mirror_entry;
    logic [3:0][5:0] pos_a;
    logic [3:0][5:0] pos_b;
    logic [3:0]      write_a;
    logic [3:0]      write_b;
    logic            last;
  } step_plan_t;

  function automatic step_plan_t plan_step(
    input logic [1:0] pass_kind,
    input logic       pass_half,
    input logic [2:0] pass_log2n,
    input logic       pass_inverse,
    input logic [1:0] pass_ttype,
    input logic [6:0] pass_n_out,
    input logic [1:0] index
  );
    step_plan_t plan;
    logic       paired;
    logic       kept_half;
    logic [6:0] size;
    logic [1:0] group;
    logic [5:0] even_base;
    logic [6:0] even_size;
    logic [6:0] start;
    logic [6:0] stride;
    logic       reversed;
    logic [1:0] last_step;
    logic       final_level;
    logic [6:0] position;

    paired = (pass_ttype == TR_DCT2) && pass_inverse;
    kept_half = (pass_ttype == TR_DCT2) && !pass_inverse && (pass_log2n == 3'd6) && (pass_n_out <= 7'd32);
    size = 7'd1 << pass_log2n;

    // steps per pass
    if (pass_kind == PASS_MERGED && paired) begin
      last_step = (pass_log2n >= 3'd4) ? 2'd2 : 2'd0;
    end else if (pass_kind == PASS_MERGED && kept_half) begin
      last_step = 2'd2;
    end else if (pass_kind == PASS_MERGED) begin
      last_step = (pass_log2n >= 3'd4) ? 2'd3 : 2'd1;
    end else if (pass_kind == PASS_L32 && kept_half) begin
      last_step = 2'd1;
    end else if (pass_kind != PASS_L32 && pass_kind != PASS_L64 && pass_log2n == 3'd3) begin
      last_step = 2'd1;
    end else begin
      last_step = 2'd3;
    end

    // accumulator group and output positions
    group = index;
    even_base = '0;
    even_size = 7'd8;
    plan.from_hold = 1'b0;
    start = '0;
    stride = 7'd1;
    reversed = 1'b0;
    case (pass_kind)
      PASS_MERGED: begin
        if (paired) begin
          case (index)
            2'd0: begin
              group = 2'd2;
              plan.from_hold = 1'b1;
            end
            2'd1: begin
              group = 2'd0;
              even_size = 7'd16;
            end
            default: begin
              group = 2'd1;
              even_base = 6'd4;
              even_size = 7'd16;
            end
          endcase
        end else begin
          case (index)
            2'd0: begin
              group = 2'd3;
              stride = size >> 2;
            end
            2'd1: begin
              group = 2'd2;
              start = size >> 3;
              stride = size >> 2;
            end
            2'd2: begin
              group = 2'd0;
              start = size >> 4;
              stride = size >> 3;
            end
            default: begin
              group = 2'd1;
              start = (size >> 4) * 7'd9;
              stride = size >> 3;
            end
          endcase
        end
      end
      PASS_L32: begin
        even_base = {2'b00, index, 2'b00};
        even_size = 7'd32;
        start = (size >> 5) * {2'b00, index, 3'b001};
        stride = size >> 4;
      end
      PASS_L64: begin
        even_base = {1'b0, pass_half, index, 2'b00};
        even_size = 7'd64;
        start = {1'b0, pass_half, index, 3'b001};
        stride = 7'd2;
      end
      default: begin
        start = {2'b00, pass_half, index, 2'b00};
        reversed = (pass_ttype == TR_DCT8) && pass_inverse;
      end
    endcase

    final_level = (even_size == size);
    plan.group = 4'b0001 << group;
    plan.paired = paired;
    plan.write_even = paired && !final_level;
    plan.even_entry = even_base[4:2];
    plan.mirror_entry = 3'((even_size - 7'd4 - 7'(even_base)) >> 2);
    plan.last = (index == last_step);

    for (int l = 0; l < 4; l++) begin
      position = start + 7'(stride * 7'(l));
      if (paired) begin
        plan.pos_a[l] = 6'(7'(even_base) + 7'(l));
        plan.pos_b[l] = 6'(size - 7'd1 - 7'(even_base) - 7'(l));
        plan.write_a[l] = final_level && (7'(plan.pos_a[l]) < pass_n_out);
        plan.write_b[l] = final_level && (7'(plan.pos_b[l]) < pass_n_out);
      end else begin
        plan.pos_a[l] = reversed ? 6'(size - 7'd1 - position) : 6'(position);
        plan.pos_b[l] = '0;
        plan.write_a[l] = (7'(plan.pos_a[l]) < pass_n_out);
        plan.write_b[l] = 1'b0;
      end
    end
    return plan;
  endfunction

  // ==========================================================================
  // Capture
  // ==========================================================================

  step_plan_t plan;

  always_ff @(posedge clk) begin
    if (capture) begin
      for (int j = 0; j < 16; j++) begin
        hold[j] <= acc[j][VALUE_W-1:0];
      end
      d_kind <= kind;
      d_half <= half;
      d_line_end <= line_end;
      d_log2n <= log2n;
      d_inverse <= inverse;
      d_ttype <= ttype;
      d_n_out <= n_out;
      d_shift <= shift;
      d_base <= base;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      plan <= plan_step(kind, half, log2n, inverse, ttype, n_out, 2'd0);
    end else if (active) begin
      plan <= plan_step(d_kind, d_half, d_log2n, d_inverse, d_ttype, d_n_out, step);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      step <= '0;
    end else if (capture) begin
      active <= 1'b1;
      step <= 2'd1;
    end else if (active && plan.last) begin
      active <= 1'b0;
    end else if (active) begin
      step <= step + 2'd1;
    end
  end

  // ==========================================================================
  // Step: odd part against even part
  // ==========================================================================

  logic signed [VALUE_W-1:0] sum_a [4];
  logic signed [VALUE_W-1:0] sum_b [4];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic signed [VALUE_W-1:0] odd;
      logic signed [VALUE_W-1:0] even;
      odd = '0;
      for (int g = 0; g < 4; g++) begin
        if (plan.group[g]) begin
          odd = hold[4*g+l];
        end
      end
      even = plan.from_hold ? hold[12+l] : VALUE_W'(even_store[l][plan.even_entry]);
      sum_a[l] = plan.paired ? even + odd : odd;
      sum_b[l] = even - odd;
    end
  end

  // each step writes E[n] into bank l and E[M-1-n] into bank 3-l
  always_ff @(posedge clk) begin
    if (active && plan.write_even) begin
      for (int l = 0; l < 4; l++) begin
        even_store[l][plan.even_entry] <= sum_a[l][EVEN_W-1:0];
        even_store[3-l][plan.mirror_entry] <= sum_b[l][EVEN_W-1:0];
      end
    end
  end

  // ==========================================================================
  // Rounding and ring ports
  // ==========================================================================

  logic [15:0] round_a [4];
  logic [15:0] round_b [4];

  for (genvar l = 0; l < 4; l++) begin : g_lane
    array_round #(
      .VALUE_W (VALUE_W)
    ) u_round_a (
      .value  (sum_a[l]),
      .shift  (d_shift),
      .result (round_a[l])
    );

    array_round #(
      .VALUE_W (VALUE_W)
    ) u_round_b (
      .value  (sum_b[l]),
      .shift  (d_shift),
      .result (round_b[l])
    );
  end

  logic        d1_valid;
  logic        d1_commit;
  logic [15:0] d1_a [4];
  logic [15:0] d1_b [4];
  logic [5:0]  d1_pos_a [4];
  logic [5:0]  d1_pos_b [4];
  logic [3:0]  d1_write_a;
  logic [3:0]  d1_write_b;
  logic [3:0]  d1_base;
  logic [4:0]  d1_beats;

  always_ff @(posedge clk) begin
    if (rst) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= active;
    end
  end

  always_ff @(posedge clk) begin
    d1_commit <= active && d_line_end && plan.last;
    d1_a <= round_a;
    d1_b <= round_b;
    for (int l = 0; l < 4; l++) begin
      d1_pos_a[l] <= plan.pos_a[l];
      d1_pos_b[l] <= plan.pos_b[l];
    end
    d1_write_a <= plan.write_a;
    d1_write_b <= plan.write_b;
    d1_base <= d_base;
    d1_beats <= 5'(d_n_out >> 2);
  end

  // beat b of a line keeps its lane i in bank (i + b + b/4) mod 4
  logic [1:0] bank_a [4];
  logic [1:0] bank_b [4];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      bank_a[l] = d1_pos_a[l][1:0] + d1_pos_a[l][3:2] + d1_pos_a[l][5:4];
      bank_b[l] = d1_pos_b[l][1:0] + d1_pos_b[l][3:2] + d1_pos_b[l][5:4];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      a_en[k] = 1'b0;
      a_entry[k] = '0;
      a_data[k] = '0;
      b_en[k] = 1'b0;
      b_entry[k] = '0;
      b_data[k] = '0;
      for (int l = 0; l < 4; l++) begin
        if (d1_valid && d1_write_a[l] && bank_a[l] == 2'(k)) begin
          a_en[k] = 1'b1;
          a_entry[k] = d1_base + d1_pos_a[l][5:2];
          a_data[k] = d1_a[l];
        end
        if (d1_valid && d1_write_b[l] && bank_b[l] == 2'(k)) begin
          b_en[k] = 1'b1;
          b_entry[k] = d1_base + d1_pos_b[l][5:2];
          b_data[k] = d1_b[l];
        end
      end
    end
  end

  assign commit = d1_valid && d1_commit;
  assign commit_beats = d1_beats;
  assign busy = active || d1_valid;

endmodule
