// ============================================================================
// array_result_ring.sv   Result ring, reordering beats of each line
// ============================================================================

module array_result_ring
  import argon_tq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // write ports, one per bank
  input  logic [3:0]            a_en,
  input  logic [3:0]            a_entry [4],
  input  logic [15:0]           a_data [4],
  input  logic [3:0]            b_en,
  input  logic [3:0]            b_entry [4],
  input  logic [15:0]           b_data [4],

  // completed lines
  input  logic                  commit,
  input  logic [4:0]            commit_beats,
  input  logic                  commit_line4,

  // reservation of a line's beats
  input  logic                  reserve,
  input  logic [4:0]            reserve_beats,
  input  logic [LINE_TAG_W-1:0] reserve_tag,
  output logic [4:0]            free,
  output logic [3:0]            next,
  output logic                  lines_full,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [63:0]           out_data,
  output logic                  out_last,
  output logic [LINE_TAG_W-1:0] out_tag,

  output logic                  busy
);

  localparam int LINES = 8;

  logic [15:0]           bank [4][16];
  logic [4:0]            read_ptr;
  logic [4:0]            reserve_ptr;
  logic [4:0]            commit_ptr;
  logic [3:0]            beat;
  logic [LINE_TAG_W-1:0] line_tag [LINES];
  logic [4:0]            line_beats [LINES];
  logic [3:0]            line_write;
  logic [3:0]            line_read;

  // ==========================================================================
  // Banks
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int e = 0; e < 16; e++) begin
        if (a_en[k] && a_entry[k] == 4'(e)) begin
          bank[k][e] <= a_data[k];
        end else if (b_en[k] && b_entry[k] == 4'(e)) begin
          bank[k][e] <= b_data[k];
        end
      end
    end
  end

  // ==========================================================================
  // Pointers and line queue
  // ==========================================================================

  logic transfer;
  logic [4:0] commit_add;

  assign transfer = out_valid && out_ready;
  assign commit_add = (commit ? commit_beats : 5'd0) + (commit_line4 ? 5'd1 : 5'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= '0;
      reserve_ptr <= '0;
      commit_ptr <= '0;
      beat <= '0;
      line_write <= '0;
      line_read <= '0;
    end else begin
      if (reserve) begin
        reserve_ptr <= reserve_ptr + reserve_beats;
        line_write <= line_write + 4'd1;
      end
      commit_ptr <= commit_ptr + commit_add;
      if (transfer) begin
        read_ptr <= read_ptr + 5'd1;
      end
      if (transfer && out_last) begin
        beat <= '0;
        line_read <= line_read + 4'd1;
      end else if (transfer) begin
        beat <= beat + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reserve) begin
      line_tag[line_write[2:0]] <= reserve_tag;
      line_beats[line_write[2:0]] <= reserve_beats;
    end
  end

  assign free = 5'd16 - (reserve_ptr - read_ptr);
  assign next = reserve_ptr[3:0];
  assign lines_full = (line_write[2:0] == line_read[2:0]) && (line_write[3] != line_read[3]);

  // ==========================================================================
  // Output beat
  // ==========================================================================

  logic [1:0] rotate;

  assign rotate = beat[1:0] + beat[3:2];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      out_data[16*i +: 16] = bank[2'(i) + rotate][read_ptr[3:0]];
    end
  end

  assign out_valid = (commit_ptr != read_ptr);
  assign out_last = out_valid && (5'(beat) == line_beats[line_read[2:0]] - 5'd1);
  assign out_tag = line_tag[line_read[2:0]];
  assign busy = (reserve_ptr != read_ptr) || (line_write != line_read);

endmodule
