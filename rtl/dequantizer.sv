// ============================================================================
// dequantizer.sv   Four-lane dequantizer for encode and decode
// ============================================================================

module dequantizer
  import argon_tq_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  desc_t       desc,
  input  logic        decode,

  input  logic        col_req,
  input  logic [5:0]  col_x,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [5:0]  in_y0,
  input  logic        in_col_last,
  input  logic [15:0] in_tag,

  input  logic        scan_valid,
  output logic        scan_ready,
  input  logic [63:0] scan_data,
  input  logic [5:0]  scan_sx,
  input  logic [5:0]  scan_sy,
  input  logic [1:0]  scan_beat,
  input  logic        scan_first,

  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [15:0] out_tag,
  output logic [5:0]  out_x,
  output logic [5:0]  out_y0,

  output logic        list_ren,
  output logic [7:0]  list_addr,
  input  logic [63:0] list_rdata
);

  // levelScale of qP mod 6
  function automatic logic [6:0] level_scale_of(input logic [2:0] phase, input logic rect);
    case ({rect, phase})
      4'b0_000: return 7'd40;
      4'b0_001: return 7'd45;
      4'b0_010: return 7'd51;
      4'b0_011: return 7'd57;
      4'b0_100: return 7'd64;
      4'b0_101: return 7'd72;
      4'b1_000: return 7'd57;
      4'b1_001: return 7'd64;
      4'b1_010: return 7'd72;
      4'b1_011: return 7'd80;
      4'b1_100: return 7'd90;
      4'b1_101: return 7'd102;
      default:  return 7'd0;
    endcase
  endfunction

  // (qp + extra) / 6 and (qp + extra) mod 6 as a table, which stays shallow where a divider would not
  function automatic logic [6:0] qp_split(input logic [6:0] qp, input logic extra);
    logic [6:0] split;
    split = '0;
    for (int value = 0; value <= 75; value++) begin
      for (int step = 0; step < 2; step++) begin
        if (qp == 7'(value) && extra == 1'(step))
          split = {4'((value + step) / 6), 3'((value + step) % 6)};
      end
    end
    return split;
  endfunction

  // unit clock gate
  logic gclk;
  logic gate_enable;
  logic reader_busy;
  logic scan_busy;
  logic group_valid;
  logic scale_valid;
  logic product_valid;

  assign gate_enable = rst || col_req || in_valid || scan_valid || scan_busy || group_valid || scale_valid || product_valid || out_valid || reader_busy;

  clock_gate u_cg (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // descriptor constants
  logic       dependent;
  logic [3:0] size_sum;
  logic [2:0] size_class;
  logic       dc_used;
  logic [3:0] qp_div6;
  logic [2:0] qp_mod6;
  logic [4:0] shift_next;
  logic [6:0] level_scale_next;

  assign dependent = decode && desc.dq;
  assign size_sum = {1'b0, desc.log2w} + {1'b0, desc.log2h};
  assign size_class = (desc.log2w > desc.log2h) ? desc.log2w : desc.log2h;
  assign dc_used = desc.slen && (size_class >= 3'd4);
  assign {qp_div6, qp_mod6} = qp_split(desc.qp, dependent);
  assign level_scale_next = level_scale_of(qp_mod6, size_sum[0]);

  // With ls = m * levelScale << k, k = qP / 6 and b = bdShift, (dz * ls + 2^(b-1)) >> b
  // equals dz * m * levelScale << (k - b) for k >= b, because the rounding term is below
  // 2^b and the rest is a multiple of it. For k < b both terms divide by 2^k, which leaves
  // (dz * m * levelScale + 2^(b-k-1)) >> (b - k).
  assign shift_next = 5'd10 + 5'(size_sum[0]) + 5'(size_sum[3:1]) + 5'(dependent) - 5'(qp_div6);

  // decode front end
  logic             emit_valid;
  logic [5:0]       emit_x;
  logic [5:0]       emit_y0;
  logic [3:0][16:0] emit_level;
  logic             column_read;
  logic [5:0]       column_read_x;
  logic             dc_read;

  dequant_scan u_scan (
    .clk           (gclk),
    .rst           (rst),
    .dependent     (dependent),
    .dc_used       (dc_used),
    .scan_valid    (scan_valid),
    .scan_ready    (scan_ready),
    .scan_data     (scan_data),
    .scan_sx       (scan_sx),
    .scan_sy       (scan_sy),
    .scan_beat     (scan_beat),
    .scan_first    (scan_first),
    .column_read   (column_read),
    .column_read_x (column_read_x),
    .dc_read       (dc_read),
    .emit_valid    (emit_valid),
    .emit_x        (emit_x),
    .emit_y0       (emit_y0),
    .emit_level    (emit_level),
    .busy          (scan_busy)
  );

  // input stage, from the column port or the decode front end
  logic             group_next;
  logic [3:0][16:0] group_level;
  logic [5:0]       group_x;
  logic [5:0]       group_y0;
  logic             group_last;
  logic [15:0]      group_tag;
  logic [6:0]       level_scale;
  logic [4:0]       shift;

  assign group_next = decode ? emit_valid : in_valid;

  always_ff @(posedge gclk) begin
    if (rst)
      group_valid <= 1'b0;
    else
      group_valid <= group_next;
  end

  always_ff @(posedge gclk) begin
    if (group_next) begin
      level_scale <= level_scale_next;
      shift <= shift_next;
    end
    if (decode && emit_valid) begin
      group_level <= emit_level;
      group_x <= emit_x;
      group_y0 <= emit_y0;
      group_last <= 1'b1;
    end
    if (!decode && in_valid) begin
      for (int lane = 0; lane < 4; lane++)
        group_level[lane] <= {in_data[16*lane+15], in_data[16*lane +: 16]};
      group_y0 <= in_y0;
      group_last <= in_col_last;
      group_tag <= in_tag;
    end
  end

  // list values
  logic [5:0]      column_x;
  logic [3:0][7:0] factor;

  list_reader u_list (
    .clk           (gclk),
    .rst           (rst),
    .desc          (desc),
    .scan_mode     (decode),
    .col_req       (col_req),
    .col_x         (col_x),
    .column_read   (column_read),
    .column_read_x (column_read_x),
    .dc_read       (dc_read),
    .next_valid    (group_next),
    .next_y0       (decode ? emit_y0 : in_y0),
    .group_valid   (group_valid),
    .group_last    (group_last),
    .group_x       (group_x),
    .x             (column_x),
    .value         (factor),
    .busy          (reader_busy),
    .list_ren      (list_ren),
    .list_addr     (list_addr),
    .list_rdata    (list_rdata)
  );

  // control, tag and position pipeline, with the rounding term of a right shift
  logic [11:0] rounding;
  logic [15:0] scale_tag;
  logic [5:0]  scale_x;
  logic [5:0]  scale_y0;
  logic [15:0] product_tag;
  logic [5:0]  product_x;
  logic [5:0]  product_y0;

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
      rounding <= (shift >= 5'd6) ? 12'd1 << (shift - 5'd6) : 12'd0;
      scale_tag <= group_tag;
      scale_x <= column_x;
      scale_y0 <= group_y0;
    end
    if (scale_valid) begin
      product_tag <= scale_tag;
      product_x <= scale_x;
      product_y0 <= scale_y0;
    end
    if (product_valid) begin
      out_tag <= product_tag;
      out_x <= product_x;
      out_y0 <= product_y0;
    end
  end

  // lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    dequant_lane u_lane (
      .clk          (gclk),
      .scale_load   (group_valid),
      .product_load (scale_valid),
      .result_load  (product_valid),
      .level        (group_level[lane]),
      .factor       (factor[lane]),
      .level_scale  (level_scale),
      .rounding     (rounding),
      .shift        (shift),
      .result       (out_data[16*lane +: 16])
    );
  end

endmodule
