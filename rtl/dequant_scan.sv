// ============================================================================
// dequant_scan.sv   Decode levels to column groups, dependent quantization
// ============================================================================

module dequant_scan (
  input  logic             clk,
  input  logic             rst,
  input  logic             dependent,
  input  logic             dc_used,

  input  logic             scan_valid,
  output logic             scan_ready,
  input  logic [63:0]      scan_data,
  input  logic [5:0]       scan_sx,
  input  logic [5:0]       scan_sy,
  input  logic [1:0]       scan_beat,
  input  logic             scan_first,

  output logic             column_read,
  output logic [5:0]       column_read_x,
  output logic             dc_read,

  output logic             emit_valid,
  output logic [5:0]       emit_x,
  output logic [5:0]       emit_y0,
  output logic [3:0][16:0] emit_level,
  output logic             busy
);

  // diagonal scan index of a position in a 4x4 subblock
  function automatic int scan_index(input int column, input int row);
    case (column * 4 + row)
      0:       return 0;
      1:       return 1;
      2:       return 3;
      3:       return 6;
      4:       return 2;
      5:       return 4;
      6:       return 7;
      7:       return 10;
      8:       return 5;
      9:       return 8;
      10:      return 11;
      11:      return 13;
      12:      return 9;
      13:      return 12;
      14:      return 14;
      default: return 15;
    endcase
  endfunction

  // dependent quantization state after one level
  function automatic logic [1:0] next_state(input logic [1:0] state, input logic parity);
    case ({state, parity})
      3'b00_0: return 2'd0;
      3'b00_1: return 2'd2;
      3'b01_0: return 2'd2;
      3'b01_1: return 2'd0;
      3'b10_0: return 2'd1;
      3'b10_1: return 2'd3;
      3'b11_0: return 2'd3;
      default: return 2'd1;
    endcase
  endfunction

  // beat register
  logic        accept;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [5:0]  beat_sx;
  logic [5:0]  beat_sy;
  logic [1:0]  beat_index;
  logic        beat_first;
  logic        beat_dependent;

  assign accept = scan_valid && scan_ready;

  always_ff @(posedge clk) begin
    if (rst)
      beat_valid <= 1'b0;
    else
      beat_valid <= accept;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= scan_data;
      beat_sx <= scan_sx;
      beat_sy <= scan_sy;
      beat_index <= scan_beat;
      beat_first <= scan_first;
      beat_dependent <= dependent;
    end
  end

  // Hold off the beat after a first beat, so the DC word read gets a free cycle.
  always_ff @(posedge clk) begin
    if (rst)
      scan_ready <= 1'b0;
    else
      scan_ready <= !(accept && scan_first && dc_used);
  end

  always_ff @(posedge clk) begin
    if (rst)
      dc_read <= 1'b0;
    else
      dc_read <= beat_valid && beat_first && dc_used;
  end

  // The word of column sx + 3 - beat is read now, three cycles before that column leaves.
  assign column_read = beat_valid;
  assign column_read_x = beat_sx + 6'd3 - 6'(beat_index);

  // dependent quantization across the lanes
  logic [4:0][1:0]  lane_state;
  logic [3:0][16:0] level_out;
  logic [1:0]       state;

  assign lane_state[0] = beat_first ? 2'd0 : state;

  for (genvar lane = 0; lane < 4; lane++) begin : g_state
    logic [15:0] level;
    logic        odd_step;

    assign level = beat_data[16*lane +: 16];
    assign lane_state[lane+1] = next_state(lane_state[lane], level[0]);
    assign odd_step = lane_state[lane][1] && (level != 16'd0);

    // 2L - Sign(L) is {L - 1, 1} for a positive level and {L, 1} for a negative one
    always_comb begin
      if (!beat_dependent)
        level_out[lane] = {level[15], level};
      else if (!odd_step)
        level_out[lane] = {level, 1'b0};
      else if (level[15])
        level_out[lane] = {level, 1'b1};
      else
        level_out[lane] = {level - 16'd1, 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid)
      state <= lane_state[4];
  end

  // subblock store, indexed by column and row
  logic [16:0] store [4][4];

  // Beat b carries scan indexes 15 - 4b down to 12 - 4b, in lanes 0 to 3.
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      for (int column = 0; column < 4; column++) begin
        for (int row = 0; row < 4; row++) begin
          if (int'(beat_index) == (15 - scan_index(column, row)) / 4)
            store[column][row] <= level_out[(15 - scan_index(column, row)) % 4];
        end
      end
    end
  end

  // written-beat events
  logic       written_valid;
  logic [1:0] written_beat;
  logic [5:0] written_sx;
  logic [5:0] written_sy;
  logic       ready_valid;
  logic [1:0] ready_beat;
  logic [5:0] ready_sx;
  logic [5:0] ready_sy;
  logic       column0_pending;
  logic [5:0] column0_sx;
  logic [5:0] column0_sy;

  always_ff @(posedge clk) begin
    if (rst) begin
      written_valid <= 1'b0;
      ready_valid <= 1'b0;
      column0_pending <= 1'b0;
    end else begin
      written_valid <= beat_valid;
      ready_valid <= written_valid;
      column0_pending <= ready_valid && (ready_beat == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      written_beat <= beat_index;
      written_sx <= beat_sx;
      written_sy <= beat_sy;
    end
    if (written_valid) begin
      ready_beat <= written_beat;
      ready_sx <= written_sx;
      ready_sy <= written_sy;
    end
    if (ready_valid && ready_beat == 2'd3) begin
      column0_sx <= ready_sx;
      column0_sy <= ready_sy;
    end
  end

  // Columns leave from sx + 3 down to sx, each as soon as its last level is stored,
  // so the next subblock overwrites only columns that have left.
  logic [1:0] column;

  assign column = column0_pending ? 2'd0 : 2'd0 - ready_beat;
  assign emit_valid = column0_pending || (ready_valid && ready_beat != 2'd0);
  assign emit_x = (column0_pending ? column0_sx : ready_sx) + 6'(column);
  assign emit_y0 = column0_pending ? column0_sy : ready_sy;

  for (genvar lane = 0; lane < 4; lane++) begin : g_emit
    assign emit_level[lane] = store[column][lane];
  end

  assign busy = !scan_ready || beat_valid || dc_read || written_valid || ready_valid || column0_pending;

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(column0_pending && ready_valid && ready_beat != 2'd0))
    else $error("two subblock columns leave in one cycle");

endmodule
