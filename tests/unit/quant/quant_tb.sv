// ============================================================================
// quant_tb.sv   Self-checking testbench of the quantizer
// ============================================================================

module quant_tb;

  import argon_tq_pkg::*;
  import quant_ref_pkg::*;

  localparam int UNITS = 3000;

  // clock and DUT
  logic clk = 1'b0;

  always #1 clk = !clk;

  logic        rst;
  desc_t       desc;
  logic        col_req;
  logic [5:0]  col_x;
  logic        in_valid;
  logic [63:0] in_data;
  logic [5:0]  in_y0;
  logic        in_col_last;
  logic [15:0] in_tag;
  logic        out_valid;
  logic [63:0] out_data;
  logic [15:0] out_tag;
  logic        list_ren;
  logic [7:0]  list_addr;
  logic [63:0] list_rdata;
  longint      seed;

  quantizer u_dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .desc        (desc),
    .col_req     (col_req),
    .col_x       (col_x),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_y0       (in_y0),
    .in_col_last (in_col_last),
    .in_tag      (in_tag),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_tag     (out_tag),
    .list_ren    (list_ren),
    .list_addr   (list_addr),
    .list_rdata  (list_rdata)
  );

  list_memory u_list (
    .clk   (clk),
    .seed  (seed),
    .ren   (list_ren),
    .addr  (list_addr),
    .rdata (list_rdata)
  );

  // schedule, indexed by the edge at which an input is taken
  typedef struct {
    logic [63:0] data;
    logic [5:0]  y0;
    logic        last;
    logic [15:0] tag;
  } group_t;

  typedef struct {
    logic [63:0] data;
    logic [15:0] tag;
  } result_t;

  int      request_at [int];
  group_t  group_at [int];
  desc_t   desc_at [int];
  longint  seed_at [int];
  bit      reset_at [int];
  result_t expected [int];

  // coverage counts
  int units_of_class [7];
  int units_rect;
  int units_inter;
  int units_list;
  int units_dc;
  int units_qp_low;
  int units_qp_high;
  int units_cut;
  int late_requests;
  int saturated;
  int extremes;

  // one unit of columns, from edge start on; returns the first free edge after it
  function automatic int plan_unit(input int start, input int number);
    desc_t  d;
    longint unit_seed;
    int     kept_width;
    int     kept_height;
    int     columns [$];
    int     column_last [$];
    int     rows [$];
    bit     dc;
    int     previous_request;
    bit     previous_dc;
    int     last_group;
    int     request;
    int     edge_index;
    int     open;
    int     first_request;
    int     cut;
    int     reset_length;
    group_t group;
    result_t result;
    int     value;

    d = random_desc();
    unit_seed = longint'(number) * 7 + longint'($urandom_range(3));
    kept_width = kept(d.log2w, d.trh);
    kept_height = kept(d.log2h, d.trv);
    dc = d.slen && size_class(d) >= 4;

    units_of_class[size_class(d)]++;
    units_rect += (int'(d.log2w) + int'(d.log2h)) % 2;
    units_inter += int'(d.inter);
    units_list += int'(d.slen);
    units_dc += int'(dc);
    units_qp_low += int'(d.qp == 7'd0);
    units_qp_high += int'(d.qp == 7'd75);

    for (int x = 0; x < kept_width; x++)
      columns.push_back(x);
    if ($urandom_range(3) == 0)
      columns.shuffle();

    previous_request = start - 1;
    previous_dc = 1'b0;
    last_group = start - 1;
    first_request = -1;

    foreach (columns[n]) begin
      // earliest request with at most three other columns open
      request = previous_request + 1 + int'(previous_dc);
      if (request < start)
        request = start;
      forever begin
        open = 0;
        foreach (column_last[m])
          open += int'(column_last[m] >= request);
        if (open <= 3)
          break;
        request++;
      end
      case ($urandom_range(9))
        0, 1, 2:  request += int'($urandom_range(2));
        3:        request += int'($urandom_range(8));
        default:  request += 0;
      endcase
      if (first_request < 0)
        first_request = request;
      request_at[request] = columns[n];
      previous_request = request;
      previous_dc = dc && (columns[n] == 0);

      // groups of the column
      rows.delete();
      for (int y = 0; y < kept_height; y += 4)
        rows.push_back(y);
      if ($urandom_range(3) == 0)
        rows.shuffle();
      edge_index = last_group + 1;
      if (edge_index < request + (d.slen ? 3 : 0))
        edge_index = request + (d.slen ? 3 : 0);
      if ($urandom_range(4) == 0)
        edge_index += int'($urandom_range(3));
      late_requests += int'(edge_index == request);
      foreach (rows[k]) begin
        group.y0 = 6'(rows[k]);
        group.last = (k == rows.size() - 1);
        group.tag = 16'($urandom);
        for (int lane = 0; lane < 4; lane++) begin
          value = random_value(300);
          extremes += int'(value == -32768 || value == 32767);
          group.data[16*lane +: 16] = 16'(value);
          result.data[16*lane +: 16] = quantize(unit_seed, d, columns[n], rows[k] + lane, value);
          saturated += int'(result.data[16*lane +: 16] == 16'h7fff || result.data[16*lane +: 16] == 16'h8001);
        end
        result.tag = group.tag;
        group_at[edge_index] = group;
        expected[edge_index + 3] = result;
        last_group = edge_index;
        if (k != rows.size() - 1)
          edge_index += 1 + (($urandom_range(5) == 0) ? int'($urandom_range(2)) : 0);
      end
      column_last.push_back(last_group);
    end

    // descriptor and list contents for the whole unit
    seed_at[first_request - 1] = unit_seed;
    for (int e = first_request; e <= last_group + 3; e++)
      desc_at[e] = d;

    // a few units are cut by a reset, which drops everything from its first edge on
    if ($urandom_range(40) == 0) begin
      units_cut++;
      cut = first_request + int'($urandom_range(last_group + 3 - first_request));
      reset_length = 1 + int'($urandom_range(3));
      for (int e = cut; e <= last_group + 3; e++) begin
        request_at.delete(e);
        group_at.delete(e);
        expected.delete(e);
      end
      for (int e = cut; e < cut + reset_length; e++)
        reset_at[e] = 1'b1;
      return cut + reset_length;
    end
    return last_group + 4 + (($urandom_range(2) == 0) ? int'($urandom_range(6)) : 0);
  endfunction

  // drive and check
  int errors;
  int checked;
  int last_edge;

  initial begin
    int next_start;
    next_start = 8;
    for (int e = 1; e <= 4; e++)
      reset_at[e] = 1'b1;
    for (int u = 0; u < UNITS; u++)
      next_start = plan_unit(next_start, u);
    last_edge = next_start + 8;

    rst = 1'b1;
    desc = '0;
    col_req = 1'b0;
    col_x = '0;
    in_valid = 1'b0;
    in_data = '0;
    in_y0 = '0;
    in_col_last = 1'b0;
    in_tag = '0;
    seed = 0;

    for (int e = 0; e <= last_edge; e++) begin
      @(negedge clk);

      // outputs right after edge e
      if (e > 4) begin
        if (expected.exists(e)) begin
          checked++;
          if (!out_valid || out_data !== expected[e].data || out_tag !== expected[e].tag) begin
            errors++;
            if (errors <= 10)
              $display("edge %0d: got valid %b data %h tag %h, expected data %h tag %h",
                       e, out_valid, out_data, out_tag, expected[e].data, expected[e].tag);
          end
        end else if (out_valid !== 1'b0) begin
          errors++;
          if (errors <= 10)
            $display("edge %0d: unexpected out_valid", e);
        end
      end

      // inputs taken at edge e + 1
      rst = reset_at.exists(e + 1);
      if (seed_at.exists(e))
        seed = seed_at[e];
      desc = desc_at.exists(e + 1) ? desc_at[e + 1] : desc_t'($urandom);
      col_req = request_at.exists(e + 1);
      col_x = col_req ? 6'(request_at[e + 1]) : 6'($urandom);
      in_valid = group_at.exists(e + 1);
      if (in_valid) begin
        in_data = group_at[e + 1].data;
        in_y0 = group_at[e + 1].y0;
        in_col_last = group_at[e + 1].last;
        in_tag = group_at[e + 1].tag;
      end else begin
        in_data = {$urandom, $urandom};
        in_y0 = 6'($urandom);
        in_col_last = 1'($urandom);
        in_tag = 16'($urandom);
      end
    end

    // every case must have been met
    for (int c = 2; c <= 6; c++)
      if (units_of_class[c] == 0)
        errors++;
    if (units_rect == 0 || units_inter == 0 || units_list == 0 || units_dc == 0 || units_qp_low == 0 || units_qp_high == 0)
      errors++;
    if (units_cut == 0 || late_requests == 0 || saturated == 0 || extremes == 0)
      errors++;

    $display("quant_tb: %0d groups checked, %0d units (%0d cut by reset), %0d with lists, %0d with DC",
             checked, UNITS, units_cut, units_list, units_dc);
    $display("quant_tb: classes 2..6: %0d %0d %0d %0d %0d, rect %0d, inter %0d, qp 0: %0d, qp 75: %0d",
             units_of_class[2], units_of_class[3], units_of_class[4], units_of_class[5], units_of_class[6],
             units_rect, units_inter, units_qp_low, units_qp_high);
    $display("quant_tb: %0d extreme inputs, %0d clipped levels, %0d requests with the group", extremes, saturated, late_requests);
    if (errors != 0)
      $fatal(1, "quant_tb: FAIL, %0d errors", errors);
    $display("quant_tb: PASS");
    $finish;
  end

endmodule
