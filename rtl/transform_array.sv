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

  initial assert (ARRAY_MULTIPLIERS == MULTIPLIERS);

  localparam int OPERAND_W = 20;
  localparam int PRODUCT_W = 28;
    localparam int ACC_W     = 32;

  localparam logic [1:0] MODE_16 = 2'd0;
  localparam logic [1:0] MODE_8  = 2'd1;
  localparam logic [1:0] MODE_4  = 2'd2;
  localparam logic [1:0] MODE_4L = 2'd3;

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
  logic control_busy;
  logic pipe_busy;
  logic point4_busy;
  logic drain_busy;
  logic ring_busy;

  assign gate_enable = rst || in_valid || input_busy || control_busy || pipe_busy || point4_busy || drain_busy || ring_busy;

  clock_gate u_cg (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Line store
  // ==========================================================================

  logic                        x_full;
  line_cmd_t                   x_cmd;
  logic                        x_half;
  logic                        x_wide;
  logic [6:0]                  x_count;
  logic                        take_long;
  logic                        take_line4;
  logic                        compute_active;
  logic                        compute_half;
  logic                        compute_wide;
  logic                        read_half;
  logic [5:0]                  read_entry [4];
  logic [3:0]                  read_mask;
  logic [5:0]                  core_entry [4];
  logic [3:0]                  core_mask;
  logic signed [OPERAND_W-1:0] store_operand [4];
  logic signed [OPERAND_W-1:0] store_core [4];
  logic signed [OPERAND_W-1:0] store_line4 [4];

  // select stage, read by the store
  logic                        sel_valid;
  logic [8:0]                  sel_row [4];
  logic [3:0]                  sel_negate_odd;
  logic [3:0]                  sel_negate_all;
  logic [1:0]                  sel_mode;
  logic                        sel_core;
  logic                        sel_inverse;
  logic                        sel_half;
  logic [5:0]                  sel_entry [4];
  logic [3:0]                  sel_mask;
  logic [5:0]                  sel_core_entry [4];
  logic [3:0]                  sel_core_mask;

  array_line_store u_store (
    .clk            (gclk),
    .rst            (rst),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_last        (in_last),
    .in_cmd         (in_cmd),
    .take           (take_long || take_line4),
    .take_line4     (take_line4),
    .loaded         (x_full),
    .cmd            (x_cmd),
    .half           (x_half),
    .wide           (x_wide),
    .count          (x_count),
    .compute_active (compute_active),
    .compute_half   (compute_half),
    .compute_wide   (compute_wide),
    .read_half      (sel_half),
    .read_entry     (sel_entry),
    .read_mask      (sel_mask),
    .core_entry     (sel_core_entry),
    .core_mask      (sel_core_mask),
    .operand        (store_operand),
    .core           (store_core),
    .line4          (store_line4),
    .busy           (input_busy)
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
  logic                  launch;
  logic [8:0]            launch_row;
  logic                  launch_negate_odd;
  logic                  launch_negate_all;
  logic                  launch_core;
  logic [1:0]            launch_mode;
  logic                  launch_inverse;
  logic                  op_valid;
  logic                  op_first;
  logic                  op_last;
  logic [1:0]            op_mode;
  pass_desc_t            op_desc;

  array_control u_control (
    .clk              (gclk),
    .rst              (rst),
    .x_full           (x_full),
    .x_cmd            (x_cmd),
    .x_half           (x_half),
    .x_wide           (x_wide),
    .x_count          (x_count),
    .take_long        (take_long),
    .take_line4       (take_line4),
    .compute_active   (compute_active),
    .compute_half     (compute_half),
    .compute_wide     (compute_wide),
    .ring_free        (ring_free),
    .ring_next        (ring_next),
    .lines_full       (lines_full),
    .reserve          (reserve),
    .reserve_beats    (reserve_beats),
    .reserve_tag      (reserve_tag),
    .launch            (launch),
    .launch_row        (launch_row),
    .launch_negate_odd (launch_negate_odd),
    .launch_negate_all (launch_negate_all),
    .launch_core       (launch_core),
    .launch_mode       (launch_mode),
    .launch_inverse    (launch_inverse),
    .read_half        (read_half),
    .read_entry       (read_entry),
    .read_mask        (read_mask),
    .core_entry       (core_entry),
    .core_mask        (core_mask),
    .op_valid         (op_valid),
    .op_first         (op_first),
    .op_last          (op_last),
    .op_mode          (op_mode),
    .op_kind          (op_desc.kind),
    .op_half          (op_desc.half),
    .op_line_end      (op_desc.line_end),
    .op_log2n         (op_desc.log2n),
    .op_inverse       (op_desc.inverse),
    .op_ttype         (op_desc.ttype),
    .op_n_out         (op_desc.n_out),
    .op_shift         (op_desc.shift),
    .op_base          (op_desc.base),
    .busy             (control_busy)
  );

  // ==========================================================================
  // Stage 1: table rows and store addresses
  // ==========================================================================

  always_ff @(posedge gclk) begin
    if (rst) begin
      sel_valid <= 1'b0;
    end else begin
      sel_valid <= launch;
    end
  end

  // the row and the sign controls fan out to every product term, so each
  // multiplier group has its own copy
  always_ff @(posedge gclk) begin
    for (int g = 0; g < 4; g++) begin
      sel_row[g] <= launch_row;
      sel_negate_odd[g] <= launch_negate_odd;
      sel_negate_all[g] <= launch_negate_all;
    end
    sel_mode <= launch_mode;
    sel_core <= launch_core;
    sel_inverse <= launch_inverse;
    sel_half <= read_half;
    sel_entry <= read_entry;
    sel_mask <= read_mask;
    sel_core_entry <= core_entry;
    sel_core_mask <= core_mask;
  end

  // ==========================================================================
  // Stage 2: Booth digits and one operand per multiplier group
  // ==========================================================================

  logic [3:0]                  digit_neg [MULTIPLIERS];
  logic [3:0]                  digit_one [MULTIPLIERS];
  logic [3:0]                  digit_two [MULTIPLIERS];
  logic signed [OPERAND_W-1:0] group_operand [4];

  for (genvar g = 0; g < 4; g++) begin : g_group
    array_coef_table #(
      .GROUP (g)
    ) u_table (
      .clk        (gclk),
      .enable     (sel_valid),
      .row        (sel_row[g]),
      .negate_odd (sel_negate_odd[g]),
      .negate_all (sel_negate_all[g]),
      .digit_neg  (digit_neg[4*g +: 4]),
      .digit_one  (digit_one[4*g +: 4]),
      .digit_two  (digit_two[4*g +: 4])
    );

    // all four multipliers of a group take the same operand in every mode
    always_ff @(posedge gclk) begin
      if (sel_mode == MODE_16) begin
        group_operand[g] <= store_operand[0];
      end else if (sel_mode == MODE_8) begin
        group_operand[g] <= store_operand[g/2];
      end else begin
        group_operand[g] <= store_operand[g];
      end
    end
  end

  logic       mid_valid;
  logic       mid_first;
  logic       mid_last;
  logic [1:0] mid_mode;
  pass_desc_t mid_desc;

  always_ff @(posedge gclk) begin
    if (rst) begin
      mid_valid <= 1'b0;
    end else begin
      mid_valid <= op_valid;
    end
  end

  // accumulators start from the rounding offset, except that the inverse
  // DCT-II gets it once, through the core
  logic [14:0] mid_offset;
  logic        mid_even_from_core;

  assign mid_offset = 15'd1 << (mid_desc.shift - 4'd1);
  assign mid_even_from_core = (mid_desc.ttype == TR_DCT2) && mid_desc.inverse;

  always_ff @(posedge gclk) begin
    mid_first <= op_first;
    mid_last <= op_last;
    mid_mode <= op_mode;
    mid_desc <= op_desc;
  end

  // ==========================================================================
  // Stage 3: products and the 4-point stage
  // ==========================================================================

  logic                        prod_valid;
  logic                        prod_first;
  logic                        prod_last;
  logic                        prod_16;
  logic                        prod_8;
  logic                        prod_4;
  logic                        prod_4l;
  pass_desc_t                  prod_desc;
  logic [14:0]                 prod_start;
  logic [14:0]                 prod_start_core;
  logic signed [PRODUCT_W-1:0] product [MULTIPLIERS];

  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_multiplier
    logic signed [PRODUCT_W-1:0] result;

    booth_multiplier #(
      .OPERAND_W (OPERAND_W),
      .PRODUCT_W (PRODUCT_W)
    ) u_multiplier (
      .operand   (group_operand[m/4]),
      .digit_neg (digit_neg[m]),
      .digit_one (digit_one[m]),
      .digit_two (digit_two[m]),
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
      prod_valid <= mid_valid;
    end
  end

  always_ff @(posedge gclk) begin
    prod_first <= mid_first;
    prod_last <= mid_last;
    prod_16 <= (mid_mode == MODE_16);
    prod_8 <= (mid_mode == MODE_8);
    prod_4 <= (mid_mode == MODE_4);
    prod_4l <= (mid_mode == MODE_4L);
    prod_desc <= mid_desc;
    prod_start <= mid_even_from_core ? '0 : mid_offset;
    prod_start_core <= (mid_even_from_core && mid_desc.kind != PASS_MERGED) ? '0 : mid_offset;
  end

  logic               core_valid;
  logic signed [28:0] core_y [4];
  logic               line4_write;
  logic [3:0]         line4_entry;
  logic [15:0]        line4_data [4];

  array_point4 u_point4 (
    .clk          (gclk),
    .rst          (rst),
    .line_start   (take_line4),
    .line_x       (store_line4),
    .line_ttype   (x_cmd.ttype),
    .line_inverse (x_cmd.inverse),
    .line_shift   (x_cmd.shift),
    .line_entry   (ring_next),
    .core_start   (sel_valid && sel_core),
    .core_x       (store_core),
    .core_inverse (sel_inverse),
    .core_valid   (core_valid),
    .core_y       (core_y),
    .write_en     (line4_write),
    .write_entry  (line4_entry),
    .write_data   (line4_data),
    .busy         (point4_busy)
  );

  // ==========================================================================
  // Stage 4: accumulators
  // ==========================================================================

  logic                    acc_valid;
  logic                    acc_last;
  pass_desc_t              acc_desc;
  logic signed [ACC_W-1:0] acc [16];

  // 16 outputs take one product each, 8 outputs two, 4 outputs four (in
  // accumulators 8 to 11, or 0 to 3 beside a second 4-output level)
  always_ff @(posedge gclk) begin
    for (int j = 0; j < 16; j++) begin
      logic signed [ACC_W-1:0] start;
      logic signed [ACC_W-1:0] term [4];
      start = ACC_W'(j >= 12 ? prod_start_core : prod_start);
      if (j < 4) begin
        term[0] = (prod_16 || prod_8 || prod_4l) ? ACC_W'(product[j]) : '0;
        term[1] = (prod_8 || prod_4l) ? ACC_W'(product[j+8]) : '0;
        term[2] = prod_4l ? ACC_W'(product[j+4]) : '0;
        term[3] = prod_4l ? ACC_W'(product[j+12]) : '0;
      end else if (j < 8) begin
        term[0] = (prod_16 || prod_8) ? ACC_W'(product[j]) : '0;
        term[1] = prod_8 ? ACC_W'(product[j+8]) : '0;
        term[2] = '0;
        term[3] = '0;
      end else if (j < 12) begin
        term[0] = (prod_16 || prod_4) ? ACC_W'(product[j]) : '0;
        term[1] = prod_4 ? ACC_W'(product[j-8]) : '0;
        term[2] = prod_4 ? ACC_W'(product[j-4]) : '0;
        term[3] = prod_4 ? ACC_W'(product[j+4]) : '0;
      end else begin
        term[0] = prod_16 ? ACC_W'(product[j]) : '0;
        term[1] = core_valid ? ACC_W'(core_y[j-12]) : '0;
        term[2] = '0;
        term[3] = '0;
      end
      acc[j] <= (prod_first ? start : acc[j]) + term[0] + term[1] + term[2] + term[3];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= prod_valid;
    end
  end

  always_ff @(posedge gclk) begin
    acc_last <= prod_last;
    acc_desc <= prod_desc;
  end

  assign pipe_busy = sel_valid || op_valid || mid_valid || prod_valid || acc_valid;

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
