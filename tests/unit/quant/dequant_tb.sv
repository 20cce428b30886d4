// ============================================================================
// dequant_tb.sv   Self-checking testbench of the dequantizer
// ============================================================================

module dequant_tb;

  import argon_tq_pkg::*;
  import quant_ref_pkg::*;

  localparam int UNITS = 3000;

  // clock and DUT
  logic clk = 1'b0;

  always #1 clk = !clk;

  logic        rst;
  desc_t       desc;
  logic        decode;
  logic        col_req;
  logic [5:0]  col_x;
  logic        in_valid;
  logic [63:0] in_data;
  logic [5:0]  in_y0;
  logic        in_col_last;
  logic [15:0] in_tag;
  logic        scan_valid;
  logic        scan_ready;
  logic [63:0] scan_data;
  logic [5:0]  scan_sx;
  logic [5:0]  scan_sy;
  logic [1:0]  scan_beat;
  logic        scan_first;
  logic        out_valid;
  logic [63:0] out_data;
  logic [15:0] out_tag;
  logic [5:0]  out_x;
  logic [5:0]  out_y0;
  logic        list_ren;
  logic [7:0]  list_addr;
  logic [63:0] list_rdata;
  longint      seed;

  dequantizer u_dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .desc        (desc),
    .decode      (decode),
    .col_req     (col_req),
    .col_x       (col_x),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_y0       (in_y0),
    .in_col_last (in_col_last),
    .in_tag      (in_tag),
    .scan_valid  (scan_valid),
    .scan_ready  (scan_ready),
    .scan_data   (scan_data),
    .scan_sx     (scan_sx),
    .scan_sy     (scan_sy),
    .scan_beat   (scan_beat),
    .scan_first  (scan_first),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_tag     (out_tag),
    .out_x       (out_x),
    .out_y0      (out_y0),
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

  typedef struct {
    logic [63:0] data;
    logic [5:0]  y0;
    logic        last;
    logic [15:0] tag;
  } group_t;

  typedef struct {
    logic [63:0] data;
    logic [15:0] tag;
    logic        has_tag;
    logic [5:0]  x;
    logic [5:0]  y0;
  } result_t;

  typedef struct {
    logic [63:0] data;
    logic [5:0]  sx;
    logic [5:0]  sy;
    logic [1:0]  beat;
    logic        first;
  } beat_t;

  // column-mode stimulus and all expected results, by edge
  int      request_at [int];
  group_t  group_at [int];
  result_t expected [int];

  // the edge that the next negedge follows, and the inputs for the next edge
  int     now;
  int     errors;
  int     checked;
  bit     reset_now;
  desc_t  desc_now;
  bit     decode_now;
  bit     desc_held;
  beat_t  beat_now;
  bit     beat_present;

  // coverage counts
  int units_of_class [7];
  int scan_units;
  int column_units;
  int dependent_units;
  int list_units;
  int dc_units;
  int rect_units;
  int qp_high_units;
  int cut_units;
  int state_high;
  int clipped;
  int extremes;
  int stalls;

  // advance one edge: check outputs after it, then drive the inputs of the next one
  task automatic step();
    group_t  group;
    @(negedge clk);
    now++;
    if (now > 4) begin
      if (expected.exists(now)) begin
        checked++;
        if (!out_valid || out_data !== expected[now].data || out_x !== expected[now].x || out_y0 !== expected[now].y0
            || (expected[now].has_tag && out_tag !== expected[now].tag)) begin
          errors++;
          if (errors <= 10)
            $display("edge %0d: got valid %b x %0d y0 %0d data %h tag %h, expected x %0d y0 %0d data %h tag %h", now,
                     out_valid, out_x, out_y0, out_data, out_tag, expected[now].x, expected[now].y0,
                     expected[now].data, expected[now].tag);
        end
        expected.delete(now);
      end else if (out_valid !== 1'b0) begin
        errors++;
        if (errors <= 10)
          $display("edge %0d: unexpected out_valid", now);
      end
    end

    rst = reset_now;
    desc = desc_held ? desc_now : desc_t'($urandom);
    decode = desc_held ? decode_now : 1'($urandom);
    col_req = request_at.exists(now + 1);
    col_x = col_req ? 6'(request_at[now + 1]) : 6'($urandom);
    in_valid = group_at.exists(now + 1);
    if (in_valid) begin
      group = group_at[now + 1];
      in_data = group.data;
      in_y0 = group.y0;
      in_col_last = group.last;
      in_tag = group.tag;
    end else begin
      in_data = {$urandom, $urandom};
      in_y0 = 6'($urandom);
      in_col_last = 1'($urandom);
      in_tag = 16'($urandom);
    end
    scan_valid = beat_present;
    if (beat_present) begin
      scan_data = beat_now.data;
      scan_sx = beat_now.sx;
      scan_sy = beat_now.sy;
      scan_beat = beat_now.beat;
      scan_first = beat_now.first;
    end else begin
      scan_data = {$urandom, $urandom};
      scan_sx = 6'($urandom);
      scan_sy = 6'($urandom);
      scan_beat = 2'($urandom);
      scan_first = 1'($urandom);
    end
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++)
      step();
  endtask

  // Reset in mid-unit, first taken at the edge after the one already driven; every
  // result from that edge on is dropped.
  task automatic cut_by_reset();
    int length;
    int dropped [$];
    length = 1 + int'($urandom_range(3));
    cut_units++;
    request_at.delete();
    group_at.delete();
    beat_present = 1'b0;
    foreach (expected[e])
      if (e >= now + 2)
        dropped.push_back(e);
    foreach (dropped[i])
      expected.delete(dropped[i]);
    reset_now = 1'b1;
    idle(length);
    reset_now = 1'b0;
  endtask

  function automatic desc_t unit_desc();
    desc_t d;
    d = random_desc();
    units_of_class[size_class(d)]++;
    list_units += int'(d.slen);
    dc_units += int'(d.slen && size_class(d) >= 4);
    rect_units += (int'(d.log2w) + int'(d.log2h)) % 2;
    qp_high_units += int'(d.qp == 7'd75);
    return d;
  endfunction

  // one column-mode unit
  task automatic column_unit(input int number);
    desc_t   d;
    longint  unit_seed;
    int      kept_width;
    int      kept_height;
    int      columns [$];
    int      column_last [$];
    int      rows [$];
    bit      dc;
    int      start;
    int      previous_request;
    bit      previous_dc;
    int      last_group;
    int      request;
    int      edge_index;
    int      open;
    int      value;
    int      cut;
    group_t  group;
    result_t result;

    d = unit_desc();
    column_units++;
    unit_seed = longint'(number) * 5 + longint'($urandom_range(3));
    kept_width = kept(d.log2w, d.trh);
    kept_height = kept(d.log2h, d.trv);
    dc = d.slen && size_class(d) >= 4;
    start = now + 2;

    for (int x = 0; x < kept_width; x++)
      columns.push_back(x);
    if ($urandom_range(3) == 0)
      columns.shuffle();

    previous_request = start - 1;
    previous_dc = 1'b0;
    last_group = start - 1;

    foreach (columns[n]) begin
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
      if ($urandom_range(3) == 0)
        request += int'($urandom_range(3));
      request_at[request] = columns[n];
      previous_request = request;
      previous_dc = dc && (columns[n] == 0);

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
      foreach (rows[k]) begin
        group.y0 = 6'(rows[k]);
        group.last = (k == rows.size() - 1);
        group.tag = 16'($urandom);
        for (int lane = 0; lane < 4; lane++) begin
          value = random_value(2000);
          extremes += int'(value == -32768 || value == 32767);
          group.data[16*lane +: 16] = 16'(value);
          result.data[16*lane +: 16] = dequantize(unit_seed, d, 1'b0, columns[n], rows[k] + lane, value, 0);
          clipped += int'(result.data[16*lane +: 16] == 16'h7fff || result.data[16*lane +: 16] == 16'h8000);
        end
        result.tag = group.tag;
        result.has_tag = 1'b1;
        result.x = 6'(columns[n]);
        result.y0 = group.y0;
        group_at[edge_index] = group;
        expected[edge_index + 3] = result;
        last_group = edge_index;
        if (k != rows.size() - 1)
          edge_index += 1 + (($urandom_range(5) == 0) ? int'($urandom_range(2)) : 0);
      end
      column_last.push_back(last_group);
    end

    // run it; the descriptor and lists are set in the cycle before the first request
    cut = ($urandom_range(40) == 0) ? start + int'($urandom_range(last_group + 3 - start)) : -1;
    seed = unit_seed;
    desc_now = d;
    decode_now = 1'b0;
    desc_held = 1'b1;
    while (now < last_group + 3) begin
      if (cut >= 0 && now + 2 >= cut) begin
        desc_held = 1'b0;
        cut_by_reset();
        return;
      end
      step();
    end
    request_at.delete();
    group_at.delete();
    desc_held = 1'b0;
  endtask

  // one decode unit in coding order
  task automatic scan_unit(input int number);
    desc_t   d;
    longint  unit_seed;
    int      kept_width;
    int      kept_height;
    int      grid_x [$];
    int      grid_y [$];
    int      sub_x [16];
    int      sub_y [16];
    int      levels [64][64];
    logic [15:0] results [64][64];
    int      state;
    int      x;
    int      y;
    beat_t   beats [$];
    int      cut_beat;
    int      taken;
    int      last_accept;
    int      accept_edge;
    int      run_length;
    result_t result;

    d = unit_desc();
    scan_units++;
    dependent_units += int'(d.dq);
    unit_seed = longint'(number) * 5 + longint'($urandom_range(3));
    kept_width = kept(d.log2w, d.trh);
    kept_height = kept(d.log2h, d.trv);

    // up-right diagonal orders of the subblock grid and of a subblock
    for (int line = 0; line < kept_width / 4 + kept_height / 4; line++)
      for (int i = 0; i <= line; i++)
        if (i < kept_width / 4 && line - i < kept_height / 4) begin
          grid_x.push_back(i);
          grid_y.push_back(line - i);
        end
    begin
      int i;
      i = 0;
      for (int line = 0; line < 7; line++)
        for (int k = 0; k <= line; k++)
          if (k < 4 && line - k < 4) begin
            sub_x[i] = k;
            sub_y[i] = line - k;
            i++;
          end
    end

    // levels and reference results in coding order; runs of one kind of value
    state = 0;
    run_length = 0;
    for (int s = grid_x.size() - 1; s >= 0; s--) begin
      for (int beat = 0; beat < 4; beat++) begin
        beat_t b;
        b.sx = 6'(4 * grid_x[s]);
        b.sy = 6'(4 * grid_y[s]);
        b.beat = 2'(beat);
        b.first = (s == grid_x.size() - 1) && (beat == 0);
        for (int lane = 0; lane < 4; lane++) begin
          int value;
          x = 4 * grid_x[s] + sub_x[15 - 4 * beat - lane];
          y = 4 * grid_y[s] + sub_y[15 - 4 * beat - lane];
          if (run_length == 0)
            run_length = int'($urandom_range(40));
          run_length--;
          value = (run_length % 7 == 0) ? random_value(5000) : int'($urandom_range(8)) - 4;
          extremes += int'(value == -32768 || value == 32767);
          state_high += int'(d.dq && state > 1 && value != 0);
          levels[y][x] = value;
          results[y][x] = dequantize(unit_seed, d, d.dq, x, y, value, state);
          clipped += int'(results[y][x] == 16'h7fff || results[y][x] == 16'h8000);
          if (d.dq)
            state = next_state(state, value);
          b.data[16*lane +: 16] = 16'(value);
        end
        beats.push_back(b);
      end
    end

    // present the beats with random gaps; results follow the accept edges
    cut_beat = ($urandom_range(40) == 0) ? int'($urandom_range(beats.size() - 1)) : -1;
    seed = unit_seed;
    desc_now = d;
    decode_now = 1'b1;
    desc_held = 1'b1;
    taken = 0;
    last_accept = now;
    while (taken < beats.size()) begin
      if (taken == cut_beat && $urandom_range(2) == 0) begin
        desc_held = 1'b0;
        cut_by_reset();
        return;
      end
      beat_present = ($urandom_range(4) != 0);
      beat_now = beats[taken];
      step();
      if (scan_valid && !scan_ready)
        stalls++;
      if (scan_valid && scan_ready) begin
        accept_edge = now + 1;
        result.has_tag = 1'b0;
        result.tag = '0;
        result.y0 = beat_now.sy;
        // columns sx + 3, sx + 2 and sx + 1 complete with beats 1, 2 and 3, and column sx follows
        if (beat_now.beat != 2'd0) begin
          result.x = beat_now.sx + 6'(4 - int'(beat_now.beat));
          for (int lane = 0; lane < 4; lane++)
            result.data[16*lane +: 16] = results[beat_now.sy + 6'(lane)][result.x];
          expected[accept_edge + 6] = result;
        end
        if (beat_now.beat == 2'd3) begin
          result.x = beat_now.sx;
          for (int lane = 0; lane < 4; lane++)
            result.data[16*lane +: 16] = results[beat_now.sy + 6'(lane)][result.x];
          expected[accept_edge + 7] = result;
        end
        last_accept = accept_edge;
        taken++;
      end
    end
    beat_present = 1'b0;
    while (now < last_accept + 7)
      step();
    desc_held = 1'b0;
  endtask

  initial begin
    now = 0;
    rst = 1'b1;
    desc = '0;
    decode = 1'b0;
    col_req = 1'b0;
    col_x = '0;
    in_valid = 1'b0;
    in_data = '0;
    in_y0 = '0;
    in_col_last = 1'b0;
    in_tag = '0;
    scan_valid = 1'b0;
    scan_data = '0;
    scan_sx = '0;
    scan_sy = '0;
    scan_beat = '0;
    scan_first = 1'b0;
    seed = 0;
    reset_now = 1'b1;
    desc_held = 1'b0;
    beat_present = 1'b0;
    idle(4);
    reset_now = 1'b0;
    idle(2);

    for (int u = 0; u < UNITS; u++) begin
      if ($urandom_range(1) == 0)
        scan_unit(u);
      else
        column_unit(u);
      if ($urandom_range(2) == 0)
        idle(int'($urandom_range(5)));
    end
    idle(10);

    if (expected.size() != 0) begin
      errors++;
      $display("%0d expected results never checked", expected.size());
    end
    for (int c = 2; c <= 6; c++)
      if (units_of_class[c] == 0)
        errors++;
    if (scan_units == 0 || column_units == 0 || dependent_units == 0 || list_units == 0 || dc_units == 0)
      errors++;
    if (rect_units == 0 || qp_high_units == 0 || cut_units == 0 || state_high == 0 || clipped == 0 || extremes == 0 || stalls == 0)
      errors++;

    $display("dequant_tb: %0d groups checked, %0d decode and %0d column units, %0d cut by reset",
             checked, scan_units, column_units, cut_units);
    $display("dequant_tb: classes 2..6: %0d %0d %0d %0d %0d, rect %0d, lists %0d, DC %0d, dependent %0d, qp 75: %0d",
             units_of_class[2], units_of_class[3], units_of_class[4], units_of_class[5], units_of_class[6],
             rect_units, list_units, dc_units, dependent_units, qp_high_units);
    $display("dequant_tb: %0d levels in states 2 and 3, %0d extreme inputs, %0d clipped, %0d beats held off",
             state_high, extremes, clipped, stalls);
    if (errors != 0)
      $fatal(1, "dequant_tb: FAIL, %0d errors", errors);
    $display("dequant_tb: PASS");
    $finish;
  end

endmodule
