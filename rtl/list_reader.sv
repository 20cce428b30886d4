// ============================================================================
// list_reader.sv   Scaling-list reads and per-lane list values
// ============================================================================

module list_reader
  import argon_tq_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  desc_t           desc,
  input  logic            scan_mode,

  input  logic            col_req,
  input  logic [5:0]      col_x,
  input  logic            column_read,
  input  logic [5:0]      column_read_x,
  input  logic            dc_read,

  input  logic            next_valid,
  input  logic [5:0]      next_y0,
  input  logic            group_valid,
  input  logic            group_last,
  input  logic [5:0]      group_x,
  output logic [5:0]      x,
  output logic [3:0][7:0] value,
  output logic            busy,

  output logic            list_ren,
  output logic [7:0]      list_addr,
  input  logic [63:0]     list_rdata
);

  localparam int DEPTH = 4;

  // list index of a position along one side
  function automatic logic [2:0] list_index(input logic [5:0] position, input logic [2:0] log2n, input logic smallest);
    logic [8:0] scaled;
    scaled = {position, 3'b000} >> log2n;
    return smallest ? position[2:0] : scaled[2:0];
  endfunction

  // descriptor decode
  logic [2:0] size_class;
  logic       smallest;
  logic [2:0] matrix;
  logic [4:0] matrix_base;
  logic [7:0] dc_address;
  logic       dc_used;

  assign size_class = (desc.log2w > desc.log2h) ? desc.log2w : desc.log2h;
  assign smallest = (size_class == 3'd2);
  assign matrix = {1'b0, desc.comp} + (desc.inter ? 3'd3 : 3'd0);
  assign matrix_base = 5'(size_class - 3'd2) * 5'd6 + 5'(matrix);
  assign dc_address = 8'd236 + 8'(size_class);
  assign dc_used = desc.slen && (size_class >= 3'd4);

  // read requests
  logic       column_request;
  logic [5:0] request_x;
  logic       dc_pending;
  logic       dc_request;

  assign column_request = desc.slen && (col_req || column_read);
  assign request_x = col_req ? col_x : column_read_x;
  assign dc_request = dc_pending || dc_read;
  assign list_ren = column_request || dc_request;
  assign list_addr = dc_request ? dc_address : {matrix_base, list_index(request_x, desc.log2w, smallest)};

  // Column 0 of a large unit also needs the DC word, read in the next cycle.
  always_ff @(posedge clk) begin
    if (rst)
      dc_pending <= 1'b0;
    else
      dc_pending <= col_req && !scan_mode && dc_used && (col_x == 6'd0);
  end

  // read data tracking
  logic [2:0] read_valid;
  logic [2:0] read_dc;
  logic       word_arrival;
  logic       dc_arrival;

  always_ff @(posedge clk) begin
    if (rst)
      read_valid <= '0;
    else
      read_valid <= {read_valid[1:0], list_ren};
  end

  always_ff @(posedge clk) begin
    read_dc <= {read_dc[1:0], dc_request};
  end

  assign word_arrival = read_valid[2] && !read_dc[2];
  assign dc_arrival = read_valid[2] && read_dc[2];
  assign busy = dc_pending || (read_valid != 3'd0);

  // list word queue
  logic [63:0] word_store [DEPTH];
  logic [1:0]  word_write;
  logic [1:0]  word_read;
  logic [2:0]  word_count;
  logic        word_pop;

  assign word_pop = group_valid && group_last && desc.slen;

  always_ff @(posedge clk) begin
    if (word_arrival)
      word_store[word_write] <= list_rdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_write <= '0;
      word_read <= '0;
      word_count <= '0;
    end else begin
      if (word_arrival)
        word_write <= word_write + 2'd1;
      if (word_pop)
        word_read <= word_read + 2'd1;
      if (word_arrival && !word_pop)
        word_count <= word_count + 3'd1;
      else if (word_pop && !word_arrival)
        word_count <= word_count - 3'd1;
    end
  end

  // column queue of column mode
  logic       group_scan;
  logic [5:0] x_store [DEPTH];
  logic [1:0] x_write;
  logic [1:0] x_read;
  logic [2:0] x_count;
  logic       x_push;
  logic       x_pop;

  assign x_push = col_req && !scan_mode;
  assign x_pop = group_valid && group_last && !group_scan;

  always_ff @(posedge clk) begin
    if (x_push)
      x_store[x_write] <= col_x;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      x_write <= '0;
      x_read <= '0;
      x_count <= '0;
    end else begin
      if (x_push)
        x_write <= x_write + 2'd1;
      if (x_pop)
        x_read <= x_read + 2'd1;
      if (x_push && !x_pop)
        x_count <= x_count + 3'd1;
      else if (x_pop && !x_push)
        x_count <= x_count - 3'd1;
    end
  end

  // DC value
  logic [2:0] dc_matrix;
  logic [7:0] dc_byte;
  logic [7:0] dc_value;

  always_ff @(posedge clk) begin
    if (col_req || dc_read)
      dc_matrix <= matrix;
  end

  always_ff @(posedge clk) begin
    if (dc_arrival)
      dc_byte <= list_rdata[{dc_matrix, 3'b000} +: 8];
  end

  // The DC word of column mode can arrive in the cycle that first needs it.
  assign dc_value = dc_arrival ? list_rdata[{dc_matrix, 3'b000} +: 8] : dc_byte;

  // Byte indexes and selects are taken with the group, so the value select starts from registers.
  logic [3:0][2:0] byte_index;
  logic            list_used;
  logic            dc_row;

  always_ff @(posedge clk) begin
    if (next_valid) begin
      for (int lane = 0; lane < 4; lane++)
        byte_index[lane] <= list_index(next_y0 + 6'(lane), desc.log2h, smallest);
      list_used <= desc.slen;
      dc_row <= dc_used && (next_y0 == 6'd0);
      group_scan <= scan_mode;
    end
  end

  // per-lane values of the current group
  logic [63:0] head_word;
  logic        dc_position;

  assign head_word = word_store[word_read];
  assign x = group_scan ? group_x : x_store[x_read];
  assign dc_position = dc_row && (x == 6'd0);

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    if (lane == 0) begin : g_dc
      assign value[lane] = !list_used ? 8'd16 : dc_position ? dc_value : head_word[{byte_index[lane], 3'b000} +: 8];
    end else begin : g_plain
      assign value[lane] = !list_used ? 8'd16 : head_word[{byte_index[lane], 3'b000} +: 8];
    end
  end

  // protocol checks
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(dc_pending && column_request))
    else $error("list read collides with the DC read");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(word_arrival && !word_pop && word_count == 3'(DEPTH)))
    else $error("list word queue overflow");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(x_push && !x_pop && x_count == 3'(DEPTH)))
    else $error("column queue overflow");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(word_pop && word_count == 3'd0))
    else $error("group without its list word");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(x_pop && x_count == 3'd0))
    else $error("group without its column announcement");

endmodule
