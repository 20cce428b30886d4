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
  localparam int VALUE_W   = 29;
  localparam int EVEN_W    = 27;

  localparam logic [1:0] MODE_16 = 2'd0;
  localparam logic [1:0] MODE_8  = 2'd1;
  localparam logic [1:0] MODE_4  = 2'd2;
  localparam logic [1:0] MODE_4L = 2'd3;

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================

  // The gate stays open one cycle after a reset and after the array falls
  // idle, so that the line store's registered in_ready is set before the
  // next first beat arrives.
  logic gclk;
  logic gate_enable;
  logic control_busy;
  logic pipe_busy;
  logic point4_busy;
  logic store_busy;
  logic busy_hold;

  assign gate_enable = rst || in_valid || control_busy || pipe_busy || point4_busy || store_busy || busy_hold;

  always_ff @(posedge gclk) begin
    busy_hold <= rst || control_busy || pipe_busy || point4_busy || store_busy;
  end

  clock_gate u_cg (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Line store
  // ==========================================================================

  logic                        loaded;
  logic                        folded;
  logic                        queue_hold;
  logic                        read_valid;
  logic [1:0]                  read_file;
  logic [2:0]                  read_slot;
  logic [1:0]                  read_mode;
  logic [1:0]                  read_cycle;
  logic                        read_free;
  logic [3:0]                  read_mask;
  logic signed [OPERAND_W-1:0] operand [4];
  logic                        core_read;
  logic [3:0]                  core_mask;
  logic signed [OPERAND_W-1:0] core_x [4];
  logic                        line4_take;
  line_cmd_t                   line4_cmd;
  logic signed [OPERAND_W-1:0] line4_x [4];

  // The control queues each command from the port at the line's first
  // beat, so the loaded command is left open.
  array_line_files u_files (
    .clk        (gclk),
    .rst        (rst),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_last    (in_last),
    .in_cmd     (in_cmd),
    .hold       (queue_hold),
    .loaded     (loaded),
    .loaded_cmd (),
    .folded     (folded),
    .read_valid (read_valid),
    .read_file  (read_file),
    .read_slot  (read_slot),
    .read_mode  (read_mode),
    .read_cycle (read_cycle),
    .read_free  (read_free),
    .read_mask  (read_mask),
    .operand    (operand),
    .core_read  (core_read),
    .core_mask  (core_mask),
    .core       (core_x),
    .line4_take (line4_take),
    .line4      (line4_x)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  logic                  sel_valid;
  logic [8:0]            sel_row;
  logic [1:0]            sel_lanes;
  logic [3:0]            sel_negate_odd;
  logic [3:0]            sel_negate_all;
  logic [1:0]            sel_mode;
  logic                  sel_first;
  logic                  sel_core;
  logic [3:0]            sel_core_lane;
  logic                  sel_inverse;
  logic                  sel_offset;
  logic                  sel_offset_core;
  logic                  sel_offset_negative;
  logic [3:0]            sel_shift;
  logic                  capture;
  logic                  step_valid;
  logic [5:0]            step_source;
  logic                  step_swap;
  logic                  step_paired;
  logic                  step_write;
  logic                  step_wide;
  logic [3:0]            step_shift;
  logic [3:0]            step_base;
  logic [3:0]            step_beat [4];
  logic [4:0]            step_beats_out;
  logic [4:0]            step_commit;
  logic                  write_rings;
  logic                  select_sums;
  logic                  select_differences;
  logic                  select_core;
  logic [4:0]            store_free;
  logic [3:0]            store_next;
  logic                  queue_full;
  logic                  reserve;
  logic [4:0]            reserve_beats;
  logic                  reserve_wide;
  logic [LINE_TAG_W-1:0] reserve_tag;
  logic [3:0]            line4_entry;

  array_control u_control (
    .clk                (gclk),
    .rst                (rst),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_last            (in_last),
    .in_cmd             (in_cmd),
    .loaded             (loaded),
    .folded             (folded),
    .queue_hold         (queue_hold),
    .read_valid         (read_valid),
    .read_file          (read_file),
    .read_slot          (read_slot),
    .read_mode          (read_mode),
    .read_cycle         (read_cycle),
    .read_free          (read_free),
    .read_mask          (read_mask),
    .core_read          (core_read),
    .core_mask          (core_mask),
    .line4_take         (line4_take),
    .line4_cmd          (line4_cmd),
    .sel_valid          (sel_valid),
    .sel_row            (sel_row),
    .sel_lanes          (sel_lanes),
    .sel_negate_odd     (sel_negate_odd),
    .sel_negate_all     (sel_negate_all),
    .sel_mode           (sel_mode),
    .sel_first          (sel_first),
    .sel_core           (sel_core),
    .sel_core_lane      (sel_core_lane),
    .sel_inverse        (sel_inverse),
    .sel_offset         (sel_offset),
    .sel_offset_core    (sel_offset_core),
    .sel_offset_negative (sel_offset_negative),
    .sel_shift          (sel_shift),
    .capture            (capture),
    .step_valid         (step_valid),
    .step_source        (step_source),
    .step_swap          (step_swap),
    .step_paired        (step_paired),
    .step_write         (step_write),
    .step_wide          (step_wide),
    .step_shift         (step_shift),
    .step_base          (step_base),
    .step_beat          (step_beat),
    .step_beats_out     (step_beats_out),
    .step_commit        (step_commit),
    .write_rings        (write_rings),
    .select_sums        (select_sums),
    .select_differences (select_differences),
    .select_core        (select_core),
    .free               (store_free),
    .next               (store_next),
    .queue_full         (queue_full),
    .reserve            (reserve),
    .reserve_beats      (reserve_beats),
    .reserve_wide       (reserve_wide),
    .reserve_tag        (reserve_tag),
    .line4_entry        (line4_entry),
    .busy               (control_busy)
  );

  // ==========================================================================
  // Stage 2: Booth digits and one operand per multiplier group
  // ==========================================================================

  logic [3:0]                  digit_neg [MULTIPLIERS];
  logic [3:0]                  digit_one [MULTIPLIERS];
  logic [3:0]                  digit_two [MULTIPLIERS];
  logic signed [OPERAND_W-1:0] group_operand [4];

  array_coef_table u_table (
    .clk        (gclk),
    .enable     (sel_valid),
    .row        (sel_row),
    .lanes      (sel_lanes),
    .negate_odd (sel_negate_odd),
    .negate_all (sel_negate_all),
    .digit_neg  (digit_neg),
    .digit_one  (digit_one),
    .digit_two  (digit_two)
  );

  for (genvar g = 0; g < 4; g++) begin : g_group
    always_ff @(posedge gclk) begin
      group_operand[g] <= operand[g];
    end
  end

  logic        mid_valid;
  logic        mid_first;
  logic [1:0]  mid_mode;
  logic        mid_offset;
  logic        mid_offset_core;
  logic        mid_offset_negative;
  logic [3:0]  mid_shift;

  always_ff @(posedge gclk) begin
    if (rst) begin
      mid_valid <= 1'b0;
    end else begin
      mid_valid <= sel_valid;
    end
  end

  always_ff @(posedge gclk) begin
    mid_first <= sel_valid && sel_first;
    mid_mode <= sel_mode;
    mid_offset <= sel_offset;
    mid_offset_core <= sel_offset_core;
    mid_offset_negative <= sel_offset_negative;
    mid_shift <= sel_shift;
  end

  // ==========================================================================
  // Stage 3: products and the 4-point stage
  // ==========================================================================

  logic                        prod_valid;
  logic                        prod_first;
  logic                        prod_16;
  logic                        prod_8;
  logic                        prod_4;
  logic                        prod_4l;
  logic signed [15:0]          prod_start;
  logic signed [15:0]          prod_start_core;
  logic signed [PRODUCT_W-1:0] product [MULTIPLIERS];
  logic [14:0]                 mid_rounding;

  assign mid_rounding = 15'd1 << (mid_shift - 4'd1);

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

  // The inverse DCT-II takes its rounding offset once, through the core. A
  // DCT-VIII inverse line starts from the negative offset, because its
  // sums are negated on the way out.
  always_ff @(posedge gclk) begin
    prod_first <= mid_first;
    prod_16 <= (mid_mode == MODE_16);
    prod_8 <= (mid_mode == MODE_8);
    prod_4 <= (mid_mode == MODE_4);
    prod_4l <= (mid_mode == MODE_4L);
    prod_start <= !mid_offset ? '0 : mid_offset_negative ? -16'(mid_rounding) : 16'(mid_rounding);
    prod_start_core <= !mid_offset_core ? '0 : mid_offset_negative ? -16'(mid_rounding) : 16'(mid_rounding);
  end

  logic               core_valid;
  logic signed [28:0] core_y [4];
  logic               line4_write;
  logic [3:0]         line4_write_entry;
  logic [15:0]        line4_data [4];

  // Both operand ports of the 4-point stage take the one selected word, so
  // that its own select falls away.
  logic signed [OPERAND_W-1:0] point4_x [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      point4_x[j] = sel_core_lane[j] ? core_x[j] : line4_x[j];
    end
  end

  array_point4 u_point4 (
    .clk          (gclk),
    .rst          (rst),
    .line_start   (line4_take),
    .line_x       (point4_x),
    .line_ttype   (line4_cmd.ttype),
    .line_inverse (line4_cmd.inverse),
    .line_shift   (line4_cmd.shift),
    .line_entry   (line4_entry),
    .core_start   (sel_core),
    .core_x       (point4_x),
    .core_inverse (sel_inverse),
    .core_valid   (core_valid),
    .core_y       (core_y),
    .write_en     (line4_write),
    .write_entry  (line4_write_entry),
    .write_data   (line4_data),
    .busy         (point4_busy)
  );

  // ==========================================================================
  // Stage 4: accumulators
  // ==========================================================================

  logic                    acc_valid;
  logic signed [ACC_W-1:0] acc [16];

  // 16 outputs take one product each, 8 outputs two, 4 outputs four (in
  // accumulators 8 to 11, or 0 to 3 beside a second 4-output level), and
  // the core enters accumulators 12 to 15 with the pass's first products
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

  assign pipe_busy = sel_valid || mid_valid || prod_valid || acc_valid;

  // ==========================================================================
  // Output store and even-part store
  // ==========================================================================

  logic signed [VALUE_W-1:0] even [4];
  logic signed [VALUE_W-1:0] core_group [4];
  logic signed [VALUE_W-1:0] pair_sum [4];
  logic signed [VALUE_W-1:0] pair_difference [4];
  logic signed [EVEN_W-1:0]  sum_lanes [4];
  logic signed [EVEN_W-1:0]  difference_lanes [4];

  array_output_store u_output (
    .clk             (gclk),
    .rst             (rst),
    .acc             (acc),
    .capture         (capture),
    .step_valid      (step_valid),
    .step_source     (step_source),
    .step_swap       (step_swap),
    .step_paired     (step_paired),
    .step_write      (step_write),
    .step_wide       (step_wide),
    .step_shift      (step_shift),
    .step_base       (step_base),
    .step_beat       (step_beat),
    .step_beats_out  (step_beats_out),
    .step_commit     (step_commit),
    .even            (even),
    .core_group      (core_group),
    .pair_sum        (pair_sum),
    .pair_difference (pair_difference),
    .line4_write     (line4_write),
    .line4_entry     (line4_write_entry),
    .line4_data      (line4_data),
    .reserve         (reserve),
    .reserve_beats   (reserve_beats),
    .reserve_wide    (reserve_wide),
    .reserve_tag     (reserve_tag),
    .free            (store_free),
    .next            (store_next),
    .queue_full      (queue_full),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_last        (out_last),
    .out_tag         (out_tag),
    .busy            (store_busy)
  );

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      sum_lanes[l] = pair_sum[l][EVEN_W-1:0];
      difference_lanes[l] = pair_difference[l][EVEN_W-1:0];
    end
  end

  array_even_store u_even (
    .clk                (gclk),
    .rst                (rst),
    .write_rings        (write_rings),
    .sum_lanes          (sum_lanes),
    .difference_lanes   (difference_lanes),
    .select_sums        (select_sums),
    .select_differences (select_differences),
    .select_core        (select_core),
    .core_group         (core_group),
    .even               (even)
  );

endmodule
