// ============================================================================
// quantizer.sv   Four-lane forward quantizer with scaling lists
// ============================================================================

module quantizer
  import argon_tq_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  desc_t       desc,

  input  logic        col_req,
  input  logic [5:0]  col_x,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [5:0]  in_y0,
  input  logic        in_col_last,
  input  logic [15:0] in_tag,

  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [15:0] out_tag,

  output logic        list_ren,
  output logic [7:0]  list_addr,
  input  logic [63:0] list_rdata
);

  // step size QS of qp mod 6
  function automatic logic [14:0] step_size(input logic [2:0] phase, input logic rect);
    case ({rect, phase})
      4'b0_000: return 15'd26214;
      4'b0_001: return 15'd23302;
      4'b0_010: return 15'd20560;
      4'b0_011: return 15'd18396;
      4'b0_100: return 15'd16384;
      4'b0_101: return 15'd14564;
      4'b1_000: return 15'd18396;
      4'b1_001: return 15'd16384;
      4'b1_010: return 15'd14564;
      4'b1_011: return 15'd13107;
      4'b1_100: return 15'd11651;
      4'b1_101: return 15'd10280;
      default:  return 15'd0;
    endcase
  endfunction

  // qp / 6 and qp mod 6 as a table, which stays shallow where a divider would not
  function automatic logic [6:0] qp_split(input logic [6:0] qp);
    logic [6:0] split;
    split = '0;
    for (int value = 0; value <= 75; value++) begin
      if (qp == 7'(value))
        split = {4'(value / 6), 3'(value % 6)};
    end
    return split;
  endfunction

  // unit clock gate
  logic gclk;
  logic gate_enable;
  logic reader_busy;
  logic group_valid;
  logic scale_valid;
  logic product_valid;

  assign gate_enable = rst || col_req || in_valid || group_valid || scale_valid || product_valid || out_valid || reader_busy;

  clock_gate u_cg (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // descriptor constants
  logic [3:0]  size_sum;
  logic [3:0]  qp_div6;
  logic [2:0]  qp_mod6;
  logic [4:0]  qbits_less13;
  logic [14:0] step_next;

  assign size_sum = {1'b0, desc.log2w} + {1'b0, desc.log2h};
  assign {qp_div6, qp_mod6} = qp_split(desc.qp);
  assign qbits_less13 = 5'd6 + 5'(qp_div6) - 5'(size_sum[3:1]) - 5'(size_sum[0]);
  assign step_next = step_size(qp_mod6, size_sum[0]);

  // input stage
  logic [63:0] group_data;
  logic        group_last;
  logic [15:0] group_tag;
  logic [14:0] step;
  logic        inter;
  logic [4:0]  shift;

  always_ff @(posedge gclk) begin
    if (rst)
      group_valid <= 1'b0;
    else
      group_valid <= in_valid;
  end

  always_ff @(posedge gclk) begin
    if (in_valid) begin
      group_data <= in_data;
      group_last <= in_col_last;
      group_tag <= in_tag;
      step <= step_next;
      inter <= desc.inter;
      shift <= qbits_less13;
    end
  end

  // list values
  logic [5:0]      group_x;
  logic [3:0][7:0] weight;

  list_reader u_list (
    .clk           (gclk),
    .rst           (rst),
    .desc          (desc),
    .scan_mode     (1'b0),
    .col_req       (col_req),
    .col_x         (col_x),
    .column_read   (1'b0),
    .column_read_x (6'd0),
    .dc_read       (1'b0),
    .next_valid    (in_valid),
    .next_y0       (in_y0),
    .group_valid   (group_valid),
    .group_last    (group_last),
    .group_x       (6'd0),
    .x             (group_x),
    .value         (weight),
    .busy          (reader_busy),
    .list_ren      (list_ren),
    .list_addr     (list_addr),
    .list_rdata    (list_rdata)
  );

  // control and tag pipeline, with the rounding offset (85 or 171) << (qbits - 9)
  logic [15:0] scale_tag;
  logic [27:0] offset;
  logic [15:0] product_tag;

  always_ff @(posedge gclk) begin
    if (rst) begin
      scale_valid <= 1'b0;
      product_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      scale_valid <= group_valid;
      product_valid <= scale_valid;
      out_valid <= product_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (group_valid) begin
      scale_tag <= group_tag;
      offset <= (inter ? 28'd85 : 28'd171) << (shift + 5'd4);
    end
    if (scale_valid)
      product_tag <= scale_tag;
    if (product_valid)
      out_tag <= product_tag;
  end

  // lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    quant_lane u_lane (
      .clk          (gclk),
      .scale_load   (group_valid),
      .product_load (scale_valid),
      .level_load   (product_valid),
      .coefficient  (group_data[16*lane +: 16]),
      .weight       (weight[lane]),
      .step         (step),
      .offset       (offset),
      .shift        (shift),
      .level        (out_data[16*lane +: 16])
    );
  end

endmodule
