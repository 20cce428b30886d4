// ============================================================================
// array_line_store.sv   Line store with input butterflies and operand reads
// ============================================================================

module array_line_store
  import argon_tq_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic               in_valid,
  output logic               in_ready,
  input  logic [63:0]        in_data,
  input  logic               in_last,
  input  line_cmd_t          in_cmd,

  // loaded line handed to the pass sequencer
  input  logic               take,
  input  logic               take_line4,
  output logic               loaded,
  output line_cmd_t          cmd,
  output logic               half,
  output logic               wide,
  output logic [6:0]         count,

  // halves held by the line being computed
  input  logic               compute_active,
  input  logic               compute_half,
  input  logic               compute_wide,

  // operand reads, by local entry within a line's halves
  input  logic               read_half,
  input  logic [5:0]         read_entry [4],
  input  logic [3:0]         read_mask,
  input  logic [5:0]         core_entry [4],
  input  logic [3:0]         core_mask,
  output logic signed [19:0] operand [4],
  output logic signed [19:0] core [4],
  output logic signed [19:0] line4 [4],

  output logic               busy
);

  typedef enum logic [2:0] {
    EMPTY,
    FILL,
    ZERO,
    BUTTERFLY,
    LOADED
  } fill_state_t;

  fill_state_t        state;
  line_cmd_t          cmd_reg;
  logic               half_reg;
  logic               wide_reg;
  logic               next_half;
  logic [4:0]         beat;
  logic               taken;
  logic [2:0]         level;
  logic [2:0]         pair;
  logic signed [19:0] slot [16][4];

  // ==========================================================================
  // Free halves
  // ==========================================================================

  logic held [2];
  logic free [2];

  // Only registers decide which halves are free, so that in_ready stays
  // short. A long line's successor therefore starts a cycle after the take.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      held[h] = compute_active && (compute_wide || compute_half == 1'(h));
      free[h] = !held[h];
    end
  end

  // ==========================================================================
  // Beat or butterfly operation of this cycle
  // ==========================================================================

  logic               between_lines;
  logic               accept;
  logic               line_start;
  line_cmd_t          line_cmd;
  logic               line_half;
  logic               line_wide;
  logic [3:0]         beat_index;
  logic [3:0]         last_beat;
  logic               forward_dct2;
  logic               beat_op;
  logic               butterfly_op;
  logic               paired_beat;
  logic [3:0]         even_slot;
  logic [3:0]         odd_slot;
  logic               write_even;
  logic               write_odd;
  logic [3:0]         read_a;
  logic [3:0]         read_b;
  logic signed [19:0] beat_value [4];
  logic signed [19:0] operand_p [4];
  logic signed [19:0] operand_q [4];
  logic signed [19:0] sum [4];
  logic signed [19:0] difference [4];
  logic               input_done;
  logic               upper_ok;

  assign between_lines = (state == EMPTY) || (state == LOADED && take_line4);
  assign line_cmd = between_lines ? in_cmd : cmd_reg;
  assign line_half = between_lines ? next_half : half_reg;
  assign line_wide = between_lines ? ((in_cmd.ttype == TR_DCT2 && !in_cmd.inverse && in_cmd.log2n == 3'd6) || in_cmd.n_in > 7'd32) : wide_reg;
  assign beat_index = between_lines ? 4'd0 : beat[3:0];
  assign last_beat = 4'((7'd1 << line_cmd.log2n) >> 2) - 4'd1;
  assign forward_dct2 = (line_cmd.ttype == TR_DCT2) && !line_cmd.inverse && (line_cmd.log2n >= 3'd3);
  // a line's first beat is never paired, so pairing looks at the stored command only
  assign paired_beat = !between_lines && (cmd_reg.ttype == TR_DCT2) && !cmd_reg.inverse && (cmd_reg.log2n >= 3'd3)
                       && (5'(beat) >= 5'(((7'd1 << cmd_reg.log2n) >> 3)));

  // a beat that lands in the far half of a wide line waits for that half
  assign upper_ok = !beat_index[3] || free[!line_half];
  assign in_ready = (between_lines && free[next_half]) || (state == FILL && upper_ok);
  assign accept = in_valid && in_ready;
  assign line_start = accept && between_lines;
  assign beat_op = accept || (state == ZERO && upper_ok);
  assign butterfly_op = (state == BUTTERFLY);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      beat_value[i] = accept ? 20'(signed'(in_data[16*i +: 16])) : '0;
    end
  end

  always_comb begin
    read_a = '0;
    read_b = '0;
    even_slot = beat_index;
    odd_slot = beat_index;
    write_even = 1'b0;
    write_odd = 1'b0;
    if (butterfly_op) begin
      read_a = 4'(pair);
      read_b = (4'd1 << (level - 3'd2)) - 4'd1 - 4'(pair);
      even_slot = 4'(pair);
      odd_slot = read_b;
      write_even = 1'b1;
      write_odd = 1'b1;
    end else if (beat_op && paired_beat) begin
      read_a = 4'(((7'd1 << cmd_reg.log2n) >> 2) - 7'd1) - beat[3:0];
      even_slot = read_a;
      odd_slot = beat_index;
      write_even = 1'b1;
      write_odd = 1'b1;
    end else if (beat_op) begin
      write_even = 1'b1;
    end
  end

  // local slots map to physical ones through the line's half
  logic [3:0] phys_a;
  logic [3:0] phys_b;

  assign phys_a = read_a ^ {line_half, 3'b000};
  assign phys_b = read_b ^ {line_half, 3'b000};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (butterfly_op) begin
        operand_p[i] = slot[phys_a][i];
        operand_q[i] = slot[phys_b][3-i];
      end else if (paired_beat) begin
        operand_p[i] = slot[phys_a][i];
        operand_q[i] = beat_value[3-i];
      end else begin
        operand_p[i] = beat_value[i];
        operand_q[i] = '0;
      end
      sum[i] = operand_p[i] + operand_q[i];
      difference[i] = operand_p[i] - operand_q[i];
    end
  end

  // ==========================================================================
  // Store, each slot as wide as its deepest butterfly level in either half
  // ==========================================================================

  logic [3:0] even_phys;
  logic [3:0] odd_phys;

  assign even_phys = even_slot ^ {line_half, 3'b000};
  assign odd_phys = odd_slot ^ {line_half, 3'b000};

  for (genvar s = 0; s < 16; s++) begin : g_slot
    localparam int LOCAL = s % 8;
    localparam int WIDTH = (LOCAL >= 4) ? 18 : (LOCAL >= 2) ? 19 : 20;

    logic [WIDTH-1:0] value [4];

    always_ff @(posedge clk) begin
      for (int i = 0; i < 4; i++) begin
        if (write_even && even_phys == 4'(s)) begin
          value[i] <= sum[i][WIDTH-1:0];
        end else if (write_odd && odd_phys == 4'(s)) begin
          value[i] <= difference[i][WIDTH-1:0];
        end
      end
    end

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        slot[s][i] = 20'(signed'(value[i]));
      end
    end
  end

  // ==========================================================================
  // Fill state
  // ==========================================================================

  assign input_done = beat_op && ((accept && in_last) || (beat_index == last_beat));

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= EMPTY;
      next_half <= 1'b0;
    end else begin
      if (beat_op && beat_index == last_beat && forward_dct2 && line_cmd.log2n >= 3'd4) begin
        state <= BUTTERFLY;
      end else if (beat_op && input_done && forward_dct2 && beat_index != last_beat) begin
        state <= ZERO;
      end else if (beat_op && input_done) begin
        state <= LOADED;
      end else if (accept) begin
        state <= FILL;
      end else if (butterfly_op && level == 3'd3) begin
        state <= (taken || take) ? EMPTY : LOADED;
      end else if (state == LOADED && take) begin
        state <= EMPTY;
      end
      if (line_start) begin
        next_half <= !next_half;
      end
    end
  end

  // natural-order lines end at their last beat, forward DCT-II lines are zero-filled
  always_ff @(posedge clk) begin
    if (line_start) begin
      taken <= 1'b0;
    end else if (take) begin
      taken <= 1'b1;
    end
    if (line_start) begin
      cmd_reg <= in_cmd;
      half_reg <= next_half;
      wide_reg <= line_wide;
    end
    if (beat_op) begin
      beat <= 5'(beat_index) + 5'd1;
    end
    if (beat_op && input_done) begin
      level <= line_cmd.log2n - 3'd1;
      pair <= '0;
    end else if (butterfly_op && pair == 3'((4'd1 << (level - 3'd3)) - 4'd1)) begin
      level <= level - 3'd1;
      pair <= '0;
    end else if (butterfly_op) begin
      pair <= pair + 3'd1;
    end
  end

  // a forward 64-point line may start on its top level while the lower levels are butterflied
  assign loaded = (state == LOADED) || (state == BUTTERFLY && wide_reg && !cmd_reg.inverse && !taken);
  assign cmd = cmd_reg;
  assign half = half_reg;
  assign wide = wide_reg;
  assign count = (cmd_reg.ttype == TR_DCT2 && !cmd_reg.inverse) ? (7'd1 << cmd_reg.log2n) : {beat, 2'b00};
  assign busy = (state != EMPTY);

  // ==========================================================================
  // Operand reads
  // ==========================================================================

  // a local entry of the line's halves, zero beyond the line's input
  function automatic logic signed [19:0] entry_value(input logic [5:0] entry, input logic upper);
    logic [5:0] phys;
    phys = entry ^ {upper, 5'b00000};
    return slot[phys[5:2]][phys[1:0]];
  endfunction

  logic signed [19:0] port1;
  logic signed [19:0] port2;
  logic signed [19:0] port3;

  // ports 1 to 3 serve only the 8- and 4-output passes, so their entries are few
  always_comb begin
    case (read_entry[1])
      6'd0: port1 = entry_value(6'd0, read_half);
      6'd1: port1 = entry_value(6'd1, read_half);
      6'd2: port1 = entry_value(6'd2, read_half);
      6'd3: port1 = entry_value(6'd3, read_half);
      6'd4: port1 = entry_value(6'd4, read_half);
      6'd5: port1 = entry_value(6'd5, read_half);
      6'd6: port1 = entry_value(6'd6, read_half);
      6'd7: port1 = entry_value(6'd7, read_half);
      6'd8: port1 = entry_value(6'd8, read_half);
      6'd9: port1 = entry_value(6'd9, read_half);
      6'd10: port1 = entry_value(6'd10, read_half);
      6'd11: port1 = entry_value(6'd11, read_half);
      6'd12: port1 = entry_value(6'd12, read_half);
      6'd13: port1 = entry_value(6'd13, read_half);
      6'd14: port1 = entry_value(6'd14, read_half);
      6'd15: port1 = entry_value(6'd15, read_half);
      6'd16: port1 = entry_value(6'd16, read_half);
      6'd17: port1 = entry_value(6'd17, read_half);
      6'd18: port1 = entry_value(6'd18, read_half);
      6'd19: port1 = entry_value(6'd19, read_half);
      6'd20: port1 = entry_value(6'd20, read_half);
      6'd21: port1 = entry_value(6'd21, read_half);
      6'd22: port1 = entry_value(6'd22, read_half);
      6'd23: port1 = entry_value(6'd23, read_half);
      6'd24: port1 = entry_value(6'd24, read_half);
      6'd26: port1 = entry_value(6'd26, read_half);
      6'd30: port1 = entry_value(6'd30, read_half);
      6'd36: port1 = entry_value(6'd36, read_half);
      6'd44: port1 = entry_value(6'd44, read_half);
      6'd52: port1 = entry_value(6'd52, read_half);
      6'd60: port1 = entry_value(6'd60, read_half);
      default: port1 = '0;
    endcase
    case (read_entry[2])
      6'd5: port2 = entry_value(6'd5, read_half);
      6'd6: port2 = entry_value(6'd6, read_half);
      6'd10: port2 = entry_value(6'd10, read_half);
      6'd14: port2 = entry_value(6'd14, read_half);
      6'd20: port2 = entry_value(6'd20, read_half);
      6'd40: port2 = entry_value(6'd40, read_half);
      default: port2 = '0;
    endcase
    case (read_entry[3])
      6'd7: port3 = entry_value(6'd7, read_half);
      6'd11: port3 = entry_value(6'd11, read_half);
      6'd15: port3 = entry_value(6'd15, read_half);
      6'd14: port3 = entry_value(6'd14, read_half);
      6'd28: port3 = entry_value(6'd28, read_half);
      6'd56: port3 = entry_value(6'd56, read_half);
      default: port3 = '0;
    endcase
  end

  always_comb begin
    operand[0] = read_mask[0] ? '0 : entry_value(read_entry[0], read_half);
    operand[1] = read_mask[1] ? '0 : port1;
    operand[2] = read_mask[2] ? '0 : port2;
    operand[3] = read_mask[3] ? '0 : port3;
  end

  // core inputs: entries 0 to 3 forward, 0, N/4, N/2 and 3N/4 inverse
  logic signed [19:0] core_read [4];

  always_comb begin
    core_read[0] = entry_value(6'd0, read_half);
    case (core_entry[1])
      6'd2: core_read[1] = entry_value(6'd2, read_half);
      6'd4: core_read[1] = entry_value(6'd4, read_half);
      6'd8: core_read[1] = entry_value(6'd8, read_half);
      6'd16: core_read[1] = entry_value(6'd16, read_half);
      default: core_read[1] = entry_value(6'd1, read_half);
    endcase
    case (core_entry[2])
      6'd4: core_read[2] = entry_value(6'd4, read_half);
      6'd8: core_read[2] = entry_value(6'd8, read_half);
      6'd16: core_read[2] = entry_value(6'd16, read_half);
      6'd32: core_read[2] = entry_value(6'd32, read_half);
      default: core_read[2] = entry_value(6'd2, read_half);
    endcase
    case (core_entry[3])
      6'd6: core_read[3] = entry_value(6'd6, read_half);
      6'd12: core_read[3] = entry_value(6'd12, read_half);
      6'd24: core_read[3] = entry_value(6'd24, read_half);
      6'd48: core_read[3] = entry_value(6'd48, read_half);
      default: core_read[3] = entry_value(6'd3, read_half);
    endcase
    for (int l = 0; l < 4; l++) begin
      core[l] = core_mask[l] ? '0 : core_read[l];
    end
  end

  // a 4-point line is read straight from slot 0 of its half
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      line4[i] = slot[{half_reg, 3'b000}][i];
    end
  end

endmodule
