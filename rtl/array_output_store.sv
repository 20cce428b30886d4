// ============================================================================
// array_output_store.sv   Step path, output banks and line queue
// ============================================================================

module array_output_store
  import argon_tq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // accumulators, captured at the last issue of a pass plus five edges
  input  logic signed [31:0]    acc [16],
  input  logic                  capture,

  // step of the pass program, valid in its read cycle, with a one-hot
  // source: accumulator groups 3, 2 and 0, then captured groups 2, 0 and 1
  input  logic                  step_valid,
  input  logic [5:0]            step_source,
  input  logic                  step_swap,
  input  logic                  step_paired,
  input  logic                  step_write,
  input  logic                  step_wide,
  input  logic [3:0]            step_shift,
  input  logic [3:0]            step_base,
  input  logic [3:0]            step_beat [4],
  input  logic [4:0]            step_beats_out,
  input  logic [4:0]            step_commit,

  // even part, zero on a forward step, and the values that the even-part
  // store keeps
  input  logic signed [28:0]    even [4],
  output logic signed [28:0]    core_group [4],
  output logic signed [28:0]    pair_sum [4],
  output logic signed [28:0]    pair_difference [4],

  // 4-point line, written and committed at one edge
  input  logic                  line4_write,
  input  logic [3:0]            line4_entry,
  input  logic [15:0]           line4_data [4],

  // reservation in line order
  input  logic                  reserve,
  input  logic [4:0]            reserve_beats,
  input  logic                  reserve_wide,
  input  logic [LINE_TAG_W-1:0] reserve_tag,
  output logic [4:0]            free,
  output logic [3:0]            next,
  output logic                  queue_full,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [63:0]           out_data,
  output logic                  out_last,
  output logic [LINE_TAG_W-1:0] out_tag,

  output logic                  busy
);

  localparam int VALUE_W = 29;
  localparam int LINES   = 8;

  // lane k of beat b lies in bank (k + rotation) mod 4 of its half
  function automatic logic [1:0] rotation(input logic [3:0] beat, input logic wide);
    return wide ? (beat[2:1] + 2'(beat[3])) : beat[1:0];
  endfunction

  // ==========================================================================
  // Capture of groups 0 to 2
  // ==========================================================================

  logic signed [VALUE_W-1:0] held [12];

  always_ff @(posedge clk) begin
    if (capture) begin
      for (int j = 0; j < 12; j++) begin
        held[j] <= acc[j][VALUE_W-1:0];
      end
    end
  end

  // ==========================================================================
  // Step source
  // ==========================================================================

  logic signed [VALUE_W-1:0] group3 [4];
  logic signed [VALUE_W-1:0] odd [4];

  // The core reaches group 3 with lanes 1 and 2 exchanged on 8- and
  // 64-point lines, so the swap is undone on the way out.
  always_comb begin
    group3[0] = acc[12][VALUE_W-1:0];
    group3[1] = step_swap ? acc[14][VALUE_W-1:0] : acc[13][VALUE_W-1:0];
    group3[2] = step_swap ? acc[13][VALUE_W-1:0] : acc[14][VALUE_W-1:0];
    group3[3] = acc[15][VALUE_W-1:0];
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      odd[l] = ({VALUE_W{step_source[0]}} & group3[l])
             | ({VALUE_W{step_source[1]}} & acc[8+l][VALUE_W-1:0])
             | ({VALUE_W{step_source[2]}} & acc[l][VALUE_W-1:0])
             | ({VALUE_W{step_source[3]}} & held[8+l])
             | ({VALUE_W{step_source[4]}} & held[l])
             | ({VALUE_W{step_source[5]}} & held[4+l]);
      pair_sum[l] = even[l] + odd[l];
      pair_difference[l] = even[l] - odd[l];
    end
  end

  assign core_group = group3;

  // ==========================================================================
  // Rounding, sums on lanes 0 to 3 and differences reversed on 4 to 7
  // ==========================================================================

  logic [15:0] rounded [8];

  for (genvar l = 0; l < 4; l++) begin : g_round
    array_round #(
      .VALUE_W (VALUE_W)
    ) u_round_sum (
      .value  (pair_sum[l]),
      .shift  (step_shift),
      .result (rounded[l])
    );

    array_round #(
      .VALUE_W (VALUE_W)
    ) u_round_difference (
      .value  (pair_difference[3-l]),
      .shift  (step_shift),
      .result (rounded[4+l])
    );
  end

  // ==========================================================================
  // Bank addresses of the step
  // ==========================================================================

  logic [3:0] store_beat [4];
  logic [3:0] pair_beat;
  logic [3:0] front_enable;
  logic       back_enable;

  // A forward step has one beat per lane. An inverse step has the beat of
  // its sums on lane 0 and of its differences on lane 1.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      store_beat[k] = step_base + (step_paired ? step_beat[0] : step_beat[k]);
      front_enable[k] = step_valid && step_write && 5'(step_paired ? step_beat[0] : step_beat[k]) < step_beats_out;
    end
    pair_beat = step_base + step_beat[1];
    back_enable = step_valid && step_write && step_paired && 5'(step_beat[1]) < step_beats_out;
  end

  // ==========================================================================
  // Step register
  // ==========================================================================

  logic        write_valid;
  logic [15:0] write_lane [8];
  logic [1:0]  front_rotation;
  logic [1:0]  back_rotation;
  logic [7:0]  bank_enable;
  logic [7:0]  bank_back;
  logic [2:0]  bank_entry [8];
  logic [4:0]  write_commit;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= step_valid && step_write;
    end
  end

  always_ff @(posedge clk) begin
    write_lane <= rounded;
    write_commit <= step_commit;
    front_rotation <= step_paired ? rotation(step_beat[0], step_wide) : 2'd0;
    back_rotation <= rotation(step_beat[1], step_wide);
    for (int h = 0; h < 2; h++) begin
      for (int k = 0; k < 4; k++) begin
        logic front_here;
        logic back_here;
        front_here = front_enable[k] && store_beat[k][0] == 1'(h);
        back_here = back_enable && pair_beat[0] == 1'(h);
        bank_enable[4*h+k] <= front_here || back_here;
        bank_back[4*h+k] <= back_here && !front_here;
        bank_entry[4*h+k] <= front_here ? store_beat[k][3:1] : pair_beat[3:1];
      end
    end
  end

  // ==========================================================================
  // Rotators and banks
  // ==========================================================================

  logic [15:0] front [4];
  logic [15:0] back [4];
  logic [15:0] bank_data [8];
  logic [15:0] bank [8][8];

  // The 4-point beat has rotation zero and joins at the last select, so
  // that the path from the 4-point rounding meets one select before the
  // banks. Its select is formed from registers alone.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      front[k] = write_lane[2'(2'(k) - front_rotation)];
      back[k] = write_lane[4 + 2'(2'(k) - back_rotation)];
    end
    for (int h = 0; h < 2; h++) begin
      for (int k = 0; k < 4; k++) begin
        if (line4_write && !bank_back[4*h+k]) begin
          bank_data[4*h+k] = line4_data[k];
        end else begin
          bank_data[4*h+k] = bank_back[4*h+k] ? back[k] : front[k];
        end
      end
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    for (genvar e = 0; e < 8; e++) begin : g_entry
      logic enable;

      assign enable = (line4_write && line4_entry[0] == 1'(b / 4) && line4_entry[3:1] == 3'(e))
                   || (write_valid && bank_enable[b] && bank_entry[b] == 3'(e));

      always_ff @(posedge clk) begin
        if (enable) begin
          bank[b][e] <= bank_data[b];
        end
      end
    end
  end

  // ==========================================================================
  // Pointers and line queue
  // ==========================================================================

  logic [4:0]            read_ptr;
  logic [4:0]            reserve_ptr;
  logic [4:0]            commit_ptr;
  logic [3:0]            beat;
  logic [3:0]            queue_write;
  logic [3:0]            queue_read;
  logic [LINE_TAG_W-1:0] queue_tag [LINES];
  logic [4:0]            queue_beats [LINES];
  logic                  queue_wide [LINES];
  logic                  transfer;
  logic [4:0]            commit_next;
  logic [4:0]            read_next;

  assign transfer = out_valid && out_ready;
  assign commit_next = commit_ptr + (write_valid ? write_commit : 5'd0) + 5'(line4_write);
  assign read_next = read_ptr + 5'(transfer);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= '0;
      reserve_ptr <= '0;
      commit_ptr <= '0;
      beat <= '0;
      queue_write <= '0;
      queue_read <= '0;
      out_valid <= 1'b0;
    end else begin
      if (reserve) begin
        reserve_ptr <= reserve_ptr + reserve_beats;
        queue_write <= queue_write + 4'd1;
      end
      commit_ptr <= commit_next;
      read_ptr <= read_next;
      if (transfer && out_last) begin
        beat <= '0;
        queue_read <= queue_read + 4'd1;
      end else if (transfer) begin
        beat <= beat + 4'd1;
      end
      out_valid <= (commit_next != read_next);
    end
  end

  always_ff @(posedge clk) begin
    if (reserve) begin
      queue_tag[queue_write[2:0]] <= reserve_tag;
      queue_beats[queue_write[2:0]] <= reserve_beats;
      queue_wide[queue_write[2:0]] <= reserve_wide;
    end
  end

  assign free = 5'd16 - (reserve_ptr - read_ptr);
  assign next = reserve_ptr[3:0];
  assign queue_full = (queue_write[2:0] == queue_read[2:0]) && (queue_write[3] != queue_read[3]);

  // ==========================================================================
  // Output beat
  // ==========================================================================

  logic [1:0]  read_rotation;
  logic [15:0] read_select;
  logic [15:0] half_word [4];

  // The rotation of the next beat is registered to keep the queue out of
  // the read path. A line's beat 0 has rotation 0 whatever its size.
  always_ff @(posedge clk) begin
    if (rst || (transfer && out_last)) begin
      read_rotation <= 2'd0;
    end else begin
      read_rotation <= rotation(beat + 4'(transfer), queue_wide[queue_read[2:0]]);
    end
  end

  // The read beat is also kept one-hot, so that no pointer decode lies
  // between the register and out_data.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= 16'd1;
    end else if (transfer) begin
      read_select <= {read_select[14:0], read_select[15]};
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      half_word[k] = '0;
      for (int s = 0; s < 16; s++) begin
        half_word[k] = half_word[k] | ({16{read_select[s]}} & bank[4*(s%2)+k][s/2]);
      end
    end
    for (int i = 0; i < 4; i++) begin
      out_data[16*i +: 16] = half_word[2'(i) + read_rotation];
    end
  end

  // the head line's beat count is registered for the same reason, taken
  // from the reservation where it enters an empty queue
  logic [3:0] head_last;
  logic [2:0] queue_read_next;

  assign queue_read_next = queue_read[2:0] + 3'(transfer && out_last);

  always_ff @(posedge clk) begin
    if (reserve && queue_write[2:0] == queue_read_next) begin
      head_last <= 4'(reserve_beats - 5'd1);
    end else begin
      head_last <= 4'(queue_beats[queue_read_next] - 5'd1);
    end
  end

  assign out_last = (beat == head_last);
  assign out_tag = queue_tag[queue_read[2:0]];
  assign busy = (reserve_ptr != read_ptr) || (queue_write != queue_read) || write_valid;

endmodule
