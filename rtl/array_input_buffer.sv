// ============================================================================
// array_input_buffer.sv   Input line buffer with forward butterflies
// ============================================================================

module array_input_buffer
  import argon_tq_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic               in_valid,
  output logic               in_ready,
  input  logic [63:0]        in_data,
  input  logic               in_last,
  input  line_cmd_t          in_cmd,

  input  logic               take,
  output logic               full,
  output line_cmd_t          cmd,
  output logic signed [19:0] data [64],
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
  logic [3:0]         beat;
  logic [2:0]         level;
  logic [2:0]         pair;
  logic signed [19:0] slot [16][4];

  // ==========================================================================
  // Beat or butterfly operation of this cycle
  // ==========================================================================

  logic               accept;
  logic               line_start;
  line_cmd_t          line_cmd;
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
  logic [2:0]         read_a;
  logic [2:0]         read_b;
  logic signed [19:0] beat_value [4];
  logic signed [19:0] operand_p [4];
  logic signed [19:0] operand_q [4];
  logic signed [19:0] sum [4];
  logic signed [19:0] difference [4];
  logic               input_done;

  assign in_ready = (state == EMPTY) || (state == FILL) || (state == LOADED && take);
  assign accept = in_valid && in_ready;
  assign line_start = accept && (state != FILL);
  assign line_cmd = line_start ? in_cmd : cmd_reg;
  assign beat_index = line_start ? 4'd0 : beat;
  assign last_beat = 4'((7'd1 << line_cmd.log2n) >> 2) - 4'd1;
  assign forward_dct2 = (line_cmd.ttype == TR_DCT2) && !line_cmd.inverse && (line_cmd.log2n >= 3'd3);
  assign beat_op = accept || (state == ZERO);
  assign butterfly_op = (state == BUTTERFLY);

  // second-half beats meet their mirror beat on arrival
  assign paired_beat = forward_dct2 && (5'(beat_index) >= 5'(((7'd1 << line_cmd.log2n) >> 3)));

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
      read_a = pair;
      read_b = 3'((4'd1 << (level - 3'd2)) - 4'd1 - 4'(pair));
      even_slot = 4'(pair);
      odd_slot = 4'(read_b);
      write_even = 1'b1;
      write_odd = 1'b1;
    end else if (beat_op && paired_beat) begin
      read_a = 3'(last_beat - beat_index);
      even_slot = 4'(read_a);
      odd_slot = beat_index;
      write_even = 1'b1;
      write_odd = 1'b1;
    end else if (beat_op) begin
      write_even = 1'b1;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (butterfly_op) begin
        operand_p[i] = slot[4'(read_a)][i];
        operand_q[i] = slot[4'(read_b)][3-i];
      end else if (paired_beat) begin
        operand_p[i] = slot[4'(read_a)][i];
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
  // Line buffer
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      if (write_even && even_slot == 4'(s)) begin
        slot[s] <= sum;
      end else if (write_odd && odd_slot == 4'(s)) begin
        slot[s] <= difference;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      for (int i = 0; i < 4; i++) begin
        data[4*s+i] = slot[s][i];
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
    end else if (beat_op && beat_index == last_beat && forward_dct2 && line_cmd.log2n >= 3'd4) begin
      state <= BUTTERFLY;
    end else if (beat_op && beat_index == last_beat) begin
      state <= LOADED;
    end else if (beat_op && input_done) begin
      state <= ZERO;
    end else if (accept) begin
      state <= FILL;
    end else if (butterfly_op && level == 3'd3) begin
      state <= LOADED;
    end else if (state == LOADED && take) begin
      state <= EMPTY;
    end
  end

  // a line that ends early on in_last is zero-filled and then butterflied
  always_ff @(posedge clk) begin
    if (line_start) begin
      cmd_reg <= in_cmd;
    end
    if (beat_op) begin
      beat <= beat_index + 4'd1;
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

  assign full = (state == LOADED);
  assign cmd = cmd_reg;
  assign busy = (state != EMPTY);

endmodule
