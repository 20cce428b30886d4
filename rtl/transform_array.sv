// ============================================================================
// transform_array.sv   One-dimensional transform engine
// ============================================================================

module transform_array
  import argon_tq_pkg::*;
#(
  parameter int ARRAY_MULTIPLIERS = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [63:0]           in_data,
  input  logic                  in_last,
  input  line_cmd_t             in_cmd,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [63:0]           out_data,
  output logic                  out_last,
  output logic [LINE_TAG_W-1:0] out_tag
);

  // the pass program divides the odd parts over exactly 16 multipliers
  localparam int MULTIPLIERS = 16;

  localparam int OPERAND_W = 20;
  localparam int PRODUCT_W = 28;
  localparam int SUM_W     = 30;
  localparam int ACC_W     = 32;

  localparam logic [1:0] MODE_16 = 2'd0;
  localparam logic [1:0] MODE_8  = 2'd1;

  localparam logic [1:0] PASS_MERGED = 2'd0;

  // pass descriptor carried down the multiplier pipeline
  typedef struct packed {
    logic [1:0] kind;
    logic       half;
    logic       line_end;
    logic [2:0] log2n;
    logic       inverse;
    logic [1:0] ttype;
    logic [6:0] n_out;
    logic [3:0] shift;
    logic [3:0] base;
  } pass_desc_t;

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================

  logic gclk;
  logic gate_enable;
  logic input_busy;
  logic issue_busy;
  logic pipe_busy;
  logic point4_busy;
  logic drain_busy;
  logic ring_busy;

  assign gate_enable = rst || in_valid || input_busy || issue_busy || pipe_busy || point4_busy || drain_busy || ring_busy;

  clock_gate u_cg (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Input line buffer
  // ==========================================================================

  logic                     x_full;
  line_cmd_t                x_cmd;
  logic signed [OPERAND_W-1:0] x_data [64];
  logic                     take_long;
  logic                     take_line4;

  array_input_buffer u_input (
    .clk      (gclk),
    .rst      (rst),
    .in_valid (in_valid),
    .in_ready (in_ready),
    .in_data  (in_data),
    .in_last  (in_last),
    .in_cmd   (in_cmd),
    .take     (take_long || take_line4),
    .full     (x_full),
    .cmd      (x_cmd),
    .data     (x_data),
    .busy     (input_busy)
  );

  // ==========================================================================
  // Pass sequencer
  // ==========================================================================

  logic [4:0]            ring_free;
  logic [3:0]            ring_next;
  logic                  lines_full;
  logic                  reserve;
  logic [4:0]            reserve_beats;
  logic [LINE_TAG_W-1:0] reserve_tag;
  logic [7:0]            issue_row;
  logic [5:0]            issue_addr [4];
  logic [5:0]            issue_core_addr [4];
  logic                  op_valid;
  logic                  op_first;
  logic                  op_last;
  logic                  op_core;
  logic [1:0]            op_mode;
  logic [3:0]            op_negate_odd;
  logic [3:0]            op_negate_all;
  pass_desc_t            op_desc;

  array_issue u_issue (
    .clk             (gclk),
    .rst             (rst),
    .x_full          (x_full),
    .x_cmd           (x_cmd),
    .take_long       (take_long),
    .take_line4      (take_line4),
    .ring_free       (ring_free),
    .ring_next       (ring_next),
    .lines_full      (lines_full),
    .reserve         (reserve),
    .reserve_beats   (reserve_beats),
    .reserve_tag     (reserve_tag),
    .issue           (),
    .issue_row       (issue_row),
    .issue_addr      (issue_addr),
    .issue_core_addr (issue_core_addr),
    .op_valid        (op_valid),
    .op_first        (op_first),
    .op_last         (op_last),
    .op_core         (op_core),
    .op_mode         (op_mode),
    .op_negate_odd   (op_negate_odd),
    .op_negate_all   (op_negate_all),
    .op_kind         (op_desc.kind),
    .op_half         (op_desc.half),
    .op_line_end     (op_desc.line_end),
    .op_log2n        (op_desc.log2n),
    .op_inverse      (op_desc.inverse),
    .op_ttype        (op_desc.ttype),
    .op_n_out        (op_desc.n_out),
    .op_shift        (op_desc.shift),
    .op_base         (op_desc.base),
    .busy            (issue_busy)
  );

  // ==========================================================================
  // Working store and operand slots
  // ==========================================================================

  logic signed [OPERAND_W-1:0] work [64];
  logic signed [OPERAND_W-1:0] op_slot [4];
  logic signed [OPERAND_W-1:0] op_core_x [4];

  always_ff @(posedge gclk) begin
    if (take_long) begin
      work <= x_data;
    end
  end

  always_ff @(posedge gclk) begin
    for (int g = 0; g < 4; g++) begin
      op_slot[g] <= work[issue_addr[g]];
      op_core_x[g] <= work[issue_core_addr[g]];
    end
  end

  // ==========================================================================
  // Coefficient tables, one per group of four multipliers
  // ==========================================================================

  logic [31:0] op_coef [4];

  for (genvar g = 0; g < 4; g++) begin : g_table
    array_coef_table #(
      .GROUP (g)
    ) u_table (
      .clk  (gclk),
      .row  (issue_row),
      .coef (op_coef[g])
    );
  end

  // ==========================================================================
  // Stage 2: Booth digits and operands
  // ==========================================================================

  logic                        mul_valid;
  logic                        mul_first;
  logic                        mul_last;
  logic [1:0]                  mul_mode;
  pass_desc_t                  mul_desc;
  logic signed [OPERAND_W-1:0] mul_operand [MULTIPLIERS];
  logic [3:0]                  mul_neg [MULTIPLIERS];
  logic [3:0]                  mul_one [MULTIPLIERS];
  logic [3:0]                  mul_two [MULTIPLIERS];

  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_digits
    logic [3:0] neg;
    logic [3:0] one;
    logic [3:0] two;
    logic       negate;

    assign negate = op_negate_all[m/4] || (op_negate_odd[m/4] && (m % 2 == 1));

    booth_recoder u_recoder (
      .coef      (op_coef[m/4][8*(m%4) +: 8]),
      .negate    (negate),
      .digit_neg (neg),
      .digit_one (one),
      .digit_two (two)
    );

    always_ff @(posedge gclk) begin
      mul_neg[m] <= neg;
      mul_one[m] <= one;
      mul_two[m] <= two;
      if (op_mode == MODE_16) begin
        mul_operand[m] <= op_slot[0];
      end else if (op_mode == MODE_8) begin
        mul_operand[m] <= op_slot[m/8];
      end else begin
        mul_operand[m] <= op_slot[m/4];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      mul_valid <= 1'b0;
    end else begin
      mul_valid <= op_valid;
    end
  end

  always_ff @(posedge gclk) begin
    mul_first <= op_first;
    mul_last <= op_last;
    mul_mode <= op_mode;
    mul_desc <= op_desc;
  end

  // ==========================================================================
  // Stage 3: products and the 4-point stage
  // ==========================================================================

  logic                        prod_valid;
  logic                        prod_first;
  logic                        prod_last;
  logic [1:0]                  prod_mode;
  pass_desc_t                  prod_desc;
  logic signed [PRODUCT_W-1:0] product [MULTIPLIERS];

  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_multiplier
    logic signed [PRODUCT_W-1:0] result;

    booth_multiplier #(
      .OPERAND_W (OPERAND_W),
      .PRODUCT_W (PRODUCT_W)
    ) u_multiplier (
      .operand   (mul_operand[m]),
      .digit_neg (mul_neg[m]),
      .digit_one (mul_one[m]),
      .digit_two (mul_two[m]),
      .product   (result)
    );

    always_ff @(posedge gclk) begin
      product[m] <= result;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      prod_valid <= 1'b0;
    end else begin
      prod_valid <= mul_valid;
    end
  end

  always_ff @(posedge gclk) begin
    prod_first <= mul_first;
    prod_last <= mul_last;
    prod_mode <= mul_mode;
    prod_desc <= mul_desc;
  end

  logic               core_valid;
  logic signed [28:0] core_y [4];
  logic               line4_write;
  logic [3:0]         line4_entry;
  logic [15:0]        line4_data [4];
  logic signed [19:0] line4_x [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      line4_x[i] = x_data[i];
    end
  end

  array_point4 u_point4 (
    .clk          (gclk),
    .rst          (rst),
    .line_issue   (take_line4),
    .line_x       (line4_x),
    .line_ttype   (x_cmd.ttype),
    .line_inverse (x_cmd.inverse),
    .line_shift   (x_cmd.shift),
    .line_entry   (ring_next),
    .core_issue   (op_valid && op_core),
    .core_x       (op_core_x),
    .core_inverse (op_desc.inverse),
    .core_valid   (core_valid),
    .core_y       (core_y),
    .write_en     (line4_write),
    .write_entry  (line4_entry),
    .write_data   (line4_data),
    .busy         (point4_busy)
  );

  // ==========================================================================
  // Stage 4: group sums
  // ==========================================================================

  logic                    sum_valid;
  logic                    sum_first;
  logic                    sum_last;
  pass_desc_t              sum_desc;
  logic signed [SUM_W-1:0] group_sum [16];
  logic signed [SUM_W-1:0] pair_sum [8];
  logic signed [SUM_W-1:0] quad_sum [4];
  logic signed [SUM_W-1:0] next_sum [16];

  // 8 outputs take two products each, 4 outputs four products each
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      pair_sum[j] = SUM_W'(product[j]) + SUM_W'(product[j+8]);
    end
    for (int j = 0; j < 4; j++) begin
      quad_sum[j] = pair_sum[j] + pair_sum[j+4];
    end
    for (int j = 0; j < 16; j++) begin
      if (prod_mode == MODE_16) begin
        next_sum[j] = SUM_W'(product[j]);
      end else if (prod_mode == MODE_8) begin
        next_sum[j] = (j < 8) ? pair_sum[j % 8] : '0;
      end else begin
        next_sum[j] = (j >= 8 && j < 12) ? quad_sum[j % 4] : '0;
      end
    end
    if (core_valid) begin
      for (int l = 0; l < 4; l++) begin
        next_sum[12+l] = SUM_W'(core_y[l]);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= prod_valid;
    end
  end

  always_ff @(posedge gclk) begin
    group_sum <= next_sum;
    sum_first <= prod_first;
    sum_last <= prod_last;
    sum_desc <= prod_desc;
  end

  // ==========================================================================
  // Stage 5: accumulators
  // ==========================================================================

  logic                    acc_valid;
  logic                    acc_last;
  pass_desc_t              acc_desc;
  logic signed [ACC_W-1:0] acc [16];
  logic signed [ACC_W-1:0] offset;
  logic                    even_from_core;

  // the inverse DCT-II gets its rounding offset once, through the core
  assign offset = ACC_W'(1) <<< (sum_desc.shift - 4'd1);
  assign even_from_core = (sum_desc.ttype == TR_DCT2) && sum_desc.inverse;

  always_ff @(posedge gclk) begin
    for (int j = 0; j < 16; j++) begin
      logic signed [ACC_W-1:0] start;
      if (even_from_core && !(sum_desc.kind == PASS_MERGED && j >= 12)) begin
        start = '0;
      end else begin
        start = offset;
      end
      if (sum_valid) begin
        acc[j] <= (sum_first ? start : acc[j]) + ACC_W'(group_sum[j]);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= sum_valid;
    end
  end

  always_ff @(posedge gclk) begin
    acc_last <= sum_last;
    acc_desc <= sum_desc;
  end

  assign pipe_busy = op_valid || mul_valid || prod_valid || sum_valid || acc_valid;

  // ==========================================================================
  // Drain and result ring
  // ==========================================================================

  logic [3:0]  drain_a_en;
  logic [3:0]  drain_a_entry [4];
  logic [15:0] drain_a_data [4];
  logic [3:0]  b_en;
  logic [3:0]  b_entry [4];
  logic [15:0] b_data [4];
  logic        commit;
  logic [4:0]  commit_beats;
  logic [3:0]  a_en;
  logic [3:0]  a_entry [4];
  logic [15:0] a_data [4];

  array_drain u_drain (
    .clk          (gclk),
    .rst          (rst),
    .capture      (acc_valid && acc_last),
    .acc          (acc),
    .kind         (acc_desc.kind),
    .half         (acc_desc.half),
    .line_end     (acc_desc.line_end),
    .log2n        (acc_desc.log2n),
    .inverse      (acc_desc.inverse),
    .ttype        (acc_desc.ttype),
    .n_out        (acc_desc.n_out),
    .shift        (acc_desc.shift),
    .base         (acc_desc.base),
    .a_en         (drain_a_en),
    .a_entry      (drain_a_entry),
    .a_data       (drain_a_data),
    .b_en         (b_en),
    .b_entry      (b_entry),
    .b_data       (b_data),
    .commit       (commit),
    .commit_beats (commit_beats),
    .busy         (drain_busy)
  );

  // a 4-point line never meets a drain write, and its beat 0 keeps lane i in bank i
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      a_en[k] = drain_a_en[k] || line4_write;
      a_entry[k] = line4_write ? line4_entry : drain_a_entry[k];
      a_data[k] = line4_write ? line4_data[k] : drain_a_data[k];
    end
  end

  array_result_ring u_ring (
    .clk           (gclk),
    .rst           (rst),
    .a_en          (a_en),
    .a_entry       (a_entry),
    .a_data        (a_data),
    .b_en          (b_en),
    .b_entry       (b_entry),
    .b_data        (b_data),
    .commit        (commit),
    .commit_beats  (commit_beats),
    .commit_line4  (line4_write),
    .reserve       (reserve),
    .reserve_beats (reserve_beats),
    .reserve_tag   (reserve_tag),
    .free          (ring_free),
    .next          (ring_next),
    .lines_full    (lines_full),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_tag       (out_tag),
    .busy          (ring_busy)
  );

endmodule
