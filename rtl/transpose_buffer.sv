// ============================================================================
// transpose_buffer.sv   Four-bank column-word buffer between passes
// ============================================================================

module transpose_buffer #(
  parameter bit ROW_READS = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         pw_valid,
  input  logic [4:0]   pw_x,
  input  logic [3:0]   pw_group,
  input  logic         pw_half,
  input  logic [2:0]   pw_log2h,
  input  logic [63:0]  pw_data,

  input  logic         sw_valid,
  output logic         sw_ready,
  input  logic         sw_row,
  input  logic [4:0]   sw_x,
  input  logic [5:0]   sw_y,
  input  logic         sw_half,
  input  logic [2:0]   sw_log2h,
  input  logic [63:0]  sw_data,

  input  logic         cr_valid,
  output logic         cr_room,
  input  logic [4:0]   cr_x,
  input  logic [3:0]   cr_group,
  input  logic         cr_half,
  input  logic [2:0]   cr_log2h,
  output logic         cq_valid,
  input  logic         cq_ready,
  output logic [63:0]  cq_data,

  input  logic         sr_valid,
  output logic         sr_ready,
  output logic         sr_room,
  input  logic [2:0]   sr_column_group,
  input  logic [5:0]   sr_y,
  input  logic         sr_half,
  input  logic [2:0]   sr_log2h,
  output logic         sq_valid,
  input  logic         sq_ready,
  output logic [63:0]  sq_data,
  output logic         block_valid,
  output logic [255:0] block_data,
  input  logic         block_taken,

  input  logic         t_write,
  input  logic [1:0]   t_write_index,
  input  logic [63:0]  t_write_data,
  input  logic [1:0]   t_read_index,
  output logic [63:0]  t_read_data
);

  // word of column group xg, row group g
  function automatic logic [6:0] word_of(input logic half, input logic [2:0] column_group,
                                         input logic [2:0] log2h, input logic [3:0] group);
    logic [6:0] base;
    base = {4'd0, column_group} << (log2h - 3'd2);
    return {half, 6'd0} + base + {3'd0, group};
  endfunction

  logic gclk;
  logic gate_enable;

  // --------------------------------------------------------------------------
  // Write arbitration: priority writes never wait
  // --------------------------------------------------------------------------

  logic        sw_take;
  logic [6:0]  pw_word;
  logic [6:0]  sw_word;
  logic        bank_wen   [4];
  logic [6:0]  bank_waddr [4];
  logic [63:0] bank_wdata [4];
  logic [3:0]  bank_wmask [4];

  assign sw_ready = ~(pw_valid & (sw_row | (pw_x[1:0] == sw_x[1:0])));
  assign sw_take  = sw_valid & sw_ready;
  assign pw_word  = word_of(pw_half, pw_x[4:2], pw_log2h, pw_group);
  assign sw_word  = word_of(sw_half, sw_x[4:2], sw_log2h, sw_row ? sw_y[5:2] : sw_y[3:0]);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (pw_valid && pw_x[1:0] == 2'(b)) begin
        bank_wen[b]   = 1'b1;
        bank_waddr[b] = pw_word;
        bank_wdata[b] = pw_data;
        bank_wmask[b] = 4'hF;
      end else if (sw_row) begin
        bank_wen[b]   = sw_take;
        bank_waddr[b] = sw_word;
        bank_wdata[b] = {4{sw_data[16*b +: 16]}};
        bank_wmask[b] = 4'b0001 << sw_y[1:0];
      end else begin
        bank_wen[b]   = sw_take && sw_x[1:0] == 2'(b);
        bank_waddr[b] = sw_word;
        bank_wdata[b] = sw_data;
        bank_wmask[b] = 4'hF;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read arbitration: column reads first, span reads use all four banks
  // --------------------------------------------------------------------------

  logic        sr_take;
  logic [6:0]  cr_word;
  logic [6:0]  sr_word;
  logic        bank_ren   [4];
  logic [6:0]  bank_raddr [4];
  logic [63:0] bank_rdata [4];

  assign sr_ready = ~cr_valid;
  assign sr_take  = sr_valid & sr_ready;
  assign cr_word  = word_of(cr_half, cr_x[4:2], cr_log2h, cr_group);
  assign sr_word  = word_of(sr_half, sr_column_group, sr_log2h, sr_y[5:2]);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (cr_valid) begin
        bank_ren[b]   = (cr_x[1:0] == 2'(b));
        bank_raddr[b] = cr_word;
      end else begin
        bank_ren[b]   = sr_take;
        bank_raddr[b] = sr_word;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  sram_1r1w_128x64 u_bank0 (
    .clk   (clk),
    .ren   (bank_ren[0]),
    .raddr (bank_raddr[0]),
    .rdata (bank_rdata[0]),
    .wen   (bank_wen[0]),
    .waddr (bank_waddr[0]),
    .wdata (bank_wdata[0]),
    .wmask (bank_wmask[0])
  );

  sram_1r1w_128x64 u_bank1 (
    .clk   (clk),
    .ren   (bank_ren[1]),
    .raddr (bank_raddr[1]),
    .rdata (bank_rdata[1]),
    .wen   (bank_wen[1]),
    .waddr (bank_waddr[1]),
    .wdata (bank_wdata[1]),
    .wmask (bank_wmask[1])
  );

  sram_1r1w_128x64 u_bank2 (
    .clk   (clk),
    .ren   (bank_ren[2]),
    .raddr (bank_raddr[2]),
    .rdata (bank_rdata[2]),
    .wen   (bank_wen[2]),
    .waddr (bank_waddr[2]),
    .wdata (bank_wdata[2]),
    .wmask (bank_wmask[2])
  );

  sram_1r1w_128x64 u_bank3 (
    .clk   (clk),
    .ren   (bank_ren[3]),
    .raddr (bank_raddr[3]),
    .rdata (bank_rdata[3]),
    .wen   (bank_wen[3]),
    .waddr (bank_waddr[3]),
    .wdata (bank_wdata[3]),
    .wmask (bank_wmask[3])
  );

  // --------------------------------------------------------------------------
  // Reads in flight and registered read mux
  // --------------------------------------------------------------------------

  // data is on the bank outputs in the third cycle after the request
  logic [2:0] column_flight;
  logic [1:0] column_bank [3];
  logic [2:0] span_flight;
  logic [1:0] span_lane [3];
  logic [2:0] column_count;
  logic [63:0] column_word;

  always_ff @(posedge gclk) begin
    if (rst) begin
      column_flight <= 3'd0;
      span_flight   <= 3'd0;
      column_bank   <= '{default: '0};
      span_lane     <= '{default: '0};
    end else begin
      column_flight <= {column_flight[1:0], cr_valid};
      span_flight   <= {span_flight[1:0], sr_take};
      column_bank   <= '{cr_x[1:0], column_bank[0], column_bank[1]};
      span_lane     <= '{sr_y[1:0], span_lane[0], span_lane[1]};
    end
  end

  assign column_word = bank_rdata[column_bank[2]];

  line_queue u_column_queue (
    .clk       (gclk),
    .rst       (rst),
    .push      (column_flight[2]),
    .push_data (column_word),
    .pop       (cq_valid & cq_ready),
    .not_empty (cq_valid),
    .head_data (cq_data),
    .count     (column_count)
  );

  // Room is kept in a register, counted from the queue and flights after this edge.
  logic       column_room;
  logic [3:0] column_held_next;

  assign column_held_next = {1'b0, column_count} + {3'd0, column_flight[2]} - {3'd0, cq_valid & cq_ready}
                          + {3'd0, column_flight[1]} + {3'd0, column_flight[0]} + {3'd0, cr_valid};

  always_ff @(posedge gclk) begin
    if (rst)
      column_room <= 1'b1;
    else
      column_room <= (column_held_next < 4'd4);
  end

  assign cr_room = column_room;

  generate
    if (ROW_READS) begin : g_rows
      logic [63:0] row_beat;
      logic [2:0]  row_count;

      always_comb begin
        for (int b = 0; b < 4; b++)
          row_beat[16*b +: 16] = bank_rdata[b][16*span_lane[2] +: 16];
      end

      line_queue u_row_queue (
        .clk       (gclk),
        .rst       (rst),
        .push      (span_flight[2]),
        .push_data (row_beat),
        .pop       (sq_valid & sq_ready),
        .not_empty (sq_valid),
        .head_data (sq_data),
        .count     (row_count)
      );

      logic       row_room;
      logic [3:0] row_held_next;

      assign row_held_next = {1'b0, row_count} + {3'd0, span_flight[2]} - {3'd0, sq_valid & sq_ready}
                           + {3'd0, span_flight[1]} + {3'd0, span_flight[0]} + {3'd0, sr_take};

      always_ff @(posedge gclk) begin
        if (rst)
          row_room <= 1'b1;
        else
          row_room <= (row_held_next < 4'd4);
      end

      assign sr_room = row_room;

      assign block_valid = 1'b0;
      assign block_data  = '0;
    end else begin : g_blocks
      always_ff @(posedge gclk) begin
        if (rst) begin
          block_valid <= 1'b0;
          block_data  <= '0;
        end else if (span_flight[2]) begin
          block_valid <= 1'b1;
          block_data  <= {bank_rdata[3], bank_rdata[2], bank_rdata[1], bank_rdata[0]};
        end else if (block_taken) begin
          block_valid <= 1'b0;
        end
      end

      logic block_room;

      always_ff @(posedge gclk) begin
        if (rst)
          block_room <= 1'b1;
        else
          block_room <= ~(span_flight[2] | (block_valid & ~block_taken)) & ~span_flight[1] & ~span_flight[0]
                      & ~sr_take;
      end

      assign sr_room  = block_room;
      assign sq_valid = 1'b0;
      assign sq_data  = '0;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // 4x4 register transpose
  // --------------------------------------------------------------------------

  register_transpose u_transpose (
    .clk         (gclk),
    .rst         (rst),
    .write       (t_write),
    .write_index (t_write_index),
    .write_data  (t_write_data),
    .read_index  (t_read_index),
    .read_data   (t_read_data)
  );

  // --------------------------------------------------------------------------
  // Control clock gate
  // --------------------------------------------------------------------------

  assign gate_enable = rst | cr_valid | sr_take | t_write | (column_flight != 3'd0) | (span_flight != 3'd0)
                     | cq_valid | sq_valid | block_valid;

  clock_gate u_cg (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

endmodule
