// ============================================================================
// array_line_files.sv   Line store written in read order
// ============================================================================

module array_line_files
  import argon_tq_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic               in_valid,
  output logic               in_ready,
  input  logic [63:0]        in_data,
  input  logic               in_last,
  input  line_cmd_t          in_cmd,

  // the control's line queue is full, so no first beat is taken
  input  logic               hold,

  // a line whose fold-1 words are all written, in line order, and a
  // forward DCT-II line whose lower folds and core are written too
  output logic               loaded,
  output line_cmd_t          loaded_cmd,
  output logic               folded,

  // operand read of the select stage
  input  logic               read_valid,
  input  logic [1:0]         read_file,
  input  logic [2:0]         read_slot,
  input  logic [1:0]         read_mode,
  input  logic [1:0]         read_cycle,
  input  logic               read_free,
  input  logic [3:0]         read_mask,
  output logic signed [19:0] operand [4],

  // core word and 4-point beat, each read once from the head of its file
  input  logic               core_read,
  input  logic [3:0]         core_mask,
  output logic signed [19:0] core [4],
  input  logic               line4_take,
  output logic signed [19:0] line4 [4]
);

  localparam logic [1:0] FILE_TOP   = 2'd0;
  localparam logic [1:0] FILE_FOLD2 = 2'd1;
  localparam logic [1:0] FILE_FOLD3 = 2'd2;

  localparam logic [1:0] MODE_16 = 2'd0;
  localparam logic [1:0] MODE_8  = 2'd1;

  // ==========================================================================
  // Files
  // ==========================================================================

  logic signed [16:0] top [8][4];
  logic signed [17:0] fold2 [4][4];
  logic signed [18:0] fold3 [2][4];
  logic signed [19:0] fold4 [4];
  logic signed [19:0] core_file [2][4];
  logic signed [15:0] beat_file [2][4];

  logic [7:0]         top_valid;
  logic [3:0]         fold2_valid;
  logic [1:0]         fold3_valid;
  logic               fold4_valid;
  logic [1:0]         core_valid;
  logic [1:0]         beat_valid;

  // take pointers and ends; core and beat file are plain rings
  logic               top_high;
  logic [2:0]         top_take;
  logic [2:0]         top_last;
  logic [2:0]         top_first;
  logic [2:0]         pair_slot;
  logic               pair_high;
  logic               fold2_high;
  logic [1:0]         fold2_take;
  logic [1:0]         fold2_last;
  logic               fold3_high;
  logic               fold3_take;
  logic               fold3_last;
  logic               core_tail;
  logic               core_head;
  logic               core_slot;
  logic               beat_tail;
  logic               beat_head;

  // ==========================================================================
  // Line being written
  // ==========================================================================

  line_cmd_t          cmd;
  logic               active;
  logic               zero_fill;
  logic [3:0]         beat;
  logic               beat_ok;

  logic               first;
  line_cmd_t          line_cmd;
  logic [3:0]         index;
  logic               go;
  logic               point4;
  logic               forward;
  logic               inverse;
  logic               full_matrix;
  logic [3:0]         last_beat;
  logic [3:0]         raw_beats;
  logic               pair;
  logic               pair8;
  logic               line_done;
  logic signed [15:0] sample [4];

  assign first = !active;
  assign line_cmd = first ? in_cmd : cmd;
  assign index = first ? 4'd0 : beat;
  assign go = zero_fill ? beat_ok : (in_valid && in_ready);

  // a line's first beat never pairs, so pairing looks at the stored command only
  always_comb begin
    point4 = (line_cmd.log2n == 3'd2);
    forward = !point4 && line_cmd.ttype == TR_DCT2 && !line_cmd.inverse;
    inverse = !point4 && line_cmd.ttype == TR_DCT2 && line_cmd.inverse;
    full_matrix = !point4 && line_cmd.ttype != TR_DCT2;
    last_beat = 4'((7'd1 << line_cmd.log2n) >> 2) - 4'd1;
    raw_beats = 4'((7'd1 << line_cmd.log2n) >> 3);
    pair = !first && cmd.ttype == TR_DCT2 && !cmd.inverse && beat >= 4'((7'd1 << cmd.log2n) >> 3);
    pair8 = pair && cmd.log2n == 3'd3;
    line_done = forward ? (index == last_beat) : (zero_fill || in_last);
    for (int i = 0; i < 4; i++) begin
      sample[i] = zero_fill ? '0 : in_data[16*i +: 16];
    end
  end

  // ==========================================================================
  // Fold 1, formed in the cycle of the beat
  // ==========================================================================

  logic signed [15:0] raw_word [4];
  logic signed [16:0] fold1_sum [4];
  logic signed [16:0] fold1_difference [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      raw_word[i] = top[pair_slot][i][15:0];
    end
    for (int i = 0; i < 4; i++) begin
      fold1_sum[i] = 17'(raw_word[i]) + 17'(sample[3-i]);
      fold1_difference[i] = 17'(raw_word[i]) - 17'(sample[3-i]);
    end
  end

  // ==========================================================================
  // Fold chain
  // ==========================================================================

  logic               chain_sum;
  logic [1:0]         chain_size;
  logic [2:0]         chain_write;
  logic [1:0]         chain_slot;
  logic               chain_raw;
  logic               chain_flip;
  logic [1:0]         chain_first;
  logic signed [19:0] chain_word [4];
  logic signed [19:0] chain_difference [4];
  logic               chain_core;
  logic signed [19:0] chain_core_word [4];
  logic               sum_ready_next;
  logic               chain_empty_next;
  logic [3:0]         fold2_valid_next;
  logic [1:0]         fold2_take_next;
  logic [3:0]         fold2_chain_valid;
  logic [1:0]         fold2_chain_take;

  assign chain_sum = go && pair && cmd.log2n >= 3'd4;
  assign chain_size = 2'(cmd.log2n - 3'd4);

  array_fold u_fold (
    .clk              (clk),
    .rst              (rst),
    .sum_valid        (chain_sum),
    .sum_size         (chain_size),
    .sum_word         (fold1_sum),
    .fold2            (fold2),
    .fold3            (fold3),
    .fold4            (fold4),
    .fold2_valid      (fold2_valid),
    .fold3_valid      (fold3_valid),
    .fold4_valid      (fold4_valid),
    .fold2_high       (fold2_high),
    .fold2_take       (fold2_take),
    .fold3_high       (fold3_high),
    .fold3_take       (fold3_take),
    .fold2_valid_next (fold2_chain_valid),
    .fold2_take_next  (fold2_chain_take),
    .file_write       (chain_write),
    .file_slot        (chain_slot),
    .file_raw         (chain_raw),
    .file_flip        (chain_flip),
    .file_first       (chain_first),
    .raw_word         (chain_word),
    .difference       (chain_difference),
    .core_write       (chain_core),
    .core_word        (chain_core_word),
    .sum_ready_next   (sum_ready_next),
    .empty_next       (chain_empty_next)
  );

  // ==========================================================================
  // Sorting of inverse DCT-II beats by fold level
  // ==========================================================================

  // Lanes 1 and 3 of every beat are fold 1, lane 2 is fold 2 from 16 points
  // on, and lane 0 goes by beat to the core or a deeper fold. An 8-point
  // line puts lanes 0 and 2 into the core.
  logic       to_fold2;
  logic       to_fold3;
  logic       to_fold4;
  logic       to_core;
  logic [1:0] fold2_lane;
  logic [1:0] fold3_lane;
  logic [1:0] fold4_lane;
  logic [1:0] core_lane;

  always_comb begin
    to_fold2 = inverse && line_cmd.log2n >= 3'd4;
    to_fold3 = 1'b0;
    to_fold4 = 1'b0;
    to_core = inverse;
    fold2_lane = index[1:0];
    fold3_lane = index[2:1];
    fold4_lane = index[3:2];
    core_lane = index[1:0];
    case (line_cmd.log2n)
      3'd3: begin
        core_lane = {index[0], 1'b0};
      end
      3'd5: begin
        to_fold3 = inverse && index[0];
        to_core = inverse && !index[0];
        core_lane = index[2:1];
      end
      3'd6: begin
        to_fold3 = inverse && index[0];
        to_fold4 = inverse && index[1:0] == 2'd2;
        to_core = inverse && index[1:0] == 2'd0;
        core_lane = index[3:2];
      end
      default: begin
      end
    endcase
  end

  // A word is taken at the pointer when its first lane comes, and its later
  // lanes go into the word last taken.
  logic       top_claim;
  logic [2:0] top_slot;
  logic       fold2_claim;
  logic [1:0] fold2_slot;
  logic       fold3_claim;
  logic       fold3_slot;

  always_comb begin
    top_claim = go && ((forward && !pair) || full_matrix || (inverse && !index[0]));
    if (pair) begin
      top_slot = pair_slot;
    end else if (inverse && index[0]) begin
      top_slot = top_last;
    end else begin
      top_slot = top_take;
    end
    fold2_claim = go && to_fold2 && fold2_lane == 2'd0;
    fold2_slot = (fold2_lane == 2'd0) ? fold2_take : fold2_last;
    fold3_claim = go && to_fold3 && fold3_lane == 2'd0;
    fold3_slot = (fold3_lane == 2'd0) ? fold3_take : fold3_last;
  end

  // ==========================================================================
  // Write buses, one per file
  // ==========================================================================

  logic               top_write;
  logic [3:0]         top_lanes;
  logic signed [16:0] top_bus [4];

  always_comb begin
    top_write = go && !point4;
    if (inverse) begin
      top_lanes = index[0] ? 4'b1100 : 4'b0011;
    end else begin
      top_lanes = 4'b1111;
    end
    for (int j = 0; j < 4; j++) begin
      if (inverse) begin
        top_bus[j] = 17'(sample[(j % 2 == 0) ? 1 : 3]);
      end else if (pair) begin
        top_bus[j] = fold1_difference[j];
      end else begin
        top_bus[j] = 17'(sample[j]);
      end
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_top
    for (genvar j = 0; j < 4; j++) begin : g_lane
      always_ff @(posedge clk) begin
        if (top_write && top_slot == 3'(s) && top_lanes[j]) begin
          top[s][j] <= top_bus[j];
        end
      end
    end
  end

  logic               fold2_write;
  logic [1:0]         fold2_write_slot;
  logic signed [17:0] fold2_bus [4];
  logic               fold3_write;
  logic               fold3_write_slot;
  logic signed [18:0] fold3_bus [4];
  logic               fold4_write;
  logic signed [19:0] fold4_bus [4];

  // the chain and inverse beats never write one file in the same cycle
  always_comb begin
    fold2_write = chain_write[0] || (go && to_fold2);
    fold2_write_slot = chain_write[0] ? chain_slot : fold2_slot;
    fold3_write = chain_write[1] || (go && to_fold3);
    fold3_write_slot = chain_write[1] ? chain_slot[0] : fold3_slot;
    fold4_write = chain_write[2] || (go && to_fold4);
    for (int j = 0; j < 4; j++) begin
      fold2_bus[j] = chain_write[0] ? (chain_raw ? chain_word[j][17:0] : chain_difference[j][17:0]) : 18'(sample[2]);
      fold3_bus[j] = chain_write[1] ? (chain_raw ? chain_word[j][18:0] : chain_difference[j][18:0]) : 19'(sample[0]);
      fold4_bus[j] = chain_write[2] ? (chain_raw ? chain_word[j] : chain_difference[j]) : 20'(sample[0]);
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_fold2
    for (genvar j = 0; j < 4; j++) begin : g_lane
      always_ff @(posedge clk) begin
        if (fold2_write && fold2_write_slot == 2'(s) && (chain_write[0] || fold2_lane == 2'(j))) begin
          fold2[s][j] <= fold2_bus[j];
        end
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_fold3
    for (genvar j = 0; j < 4; j++) begin : g_lane
      always_ff @(posedge clk) begin
        if (fold3_write && fold3_write_slot == 1'(s) && (chain_write[1] || fold3_lane == 2'(j))) begin
          fold3[s][j] <= fold3_bus[j];
        end
      end
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_fold4
    always_ff @(posedge clk) begin
      if (fold4_write && (chain_write[2] || fold4_lane == 2'(j))) begin
        fold4[j] <= fold4_bus[j];
      end
    end
  end

  // Core word: fold-1 sums of an 8-point line, chain sums, or inverse lanes.
  // The chain pairs lane i with lane 3 - i at every level, so the core word
  // of a forward 16- or 64-point line comes out reversed and is written
  // back in natural order. The chain works on the stored command's line,
  // because a next line waits for an empty chain.
  logic               core_write;
  logic [3:0]         core_lanes;
  logic signed [19:0] core_bus [4];
  logic               core8;
  logic               core_slot_write;

  // a line's core slot is taken with its first beat, so that a late forward
  // core word keeps its place in line order
  assign core_slot_write = (go && first) ? core_tail : core_slot;

  always_comb begin
    core8 = go && pair8;
    core_write = chain_core || core8 || (go && to_core);
    core_lanes = 4'b1111;
    if (!chain_core && !core8) begin
      core_lanes = 4'b0001 << core_lane;
      if (line_cmd.log2n == 3'd3) begin
        core_lanes = core_lanes | (4'b0010 << core_lane);
      end
    end
    for (int j = 0; j < 4; j++) begin
      if (chain_core && (cmd.log2n == 3'd4 || cmd.log2n == 3'd6)) begin
        core_bus[j] = chain_core_word[3-j];
      end else if (chain_core) begin
        core_bus[j] = chain_core_word[j];
      end else if (core8) begin
        core_bus[j] = 20'(fold1_sum[j]);
      end else if (line_cmd.log2n == 3'd3 && j % 2 == 1) begin
        core_bus[j] = 20'(sample[2]);
      end else begin
        core_bus[j] = 20'(sample[0]);
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_core
    for (genvar j = 0; j < 4; j++) begin : g_lane
      always_ff @(posedge clk) begin
        if (core_write && core_slot_write == 1'(s) && core_lanes[j]) begin
          core_file[s][j] <= core_bus[j];
        end
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_beat
    always_ff @(posedge clk) begin
      if (go && point4 && beat_tail == 1'(s)) begin
        for (int j = 0; j < 4; j++) begin
          beat_file[s][j] <= sample[j];
        end
      end
    end
  end

  // ==========================================================================
  // Valid bits
  // ==========================================================================

  logic [7:0] top_valid_next;
  logic [1:0] fold3_valid_next;
  logic       fold4_valid_next;
  logic [1:0] core_valid_next;
  logic [1:0] beat_valid_next;
  logic       core_allocate;

  assign core_allocate = go && first && (forward || inverse);

  always_comb begin
    top_valid_next = top_valid;
    fold2_valid_next = fold2_valid;
    fold3_valid_next = fold3_valid;
    fold4_valid_next = fold4_valid;
    core_valid_next = core_valid;
    beat_valid_next = beat_valid;

    if (read_valid && read_free) begin
      case (read_file)
        FILE_TOP:   top_valid_next[read_slot] = 1'b0;
        FILE_FOLD2: fold2_valid_next[read_slot[1:0]] = 1'b0;
        FILE_FOLD3: fold3_valid_next[read_slot[0]] = 1'b0;
        default:    fold4_valid_next = 1'b0;
      endcase
    end
    if (core_read) begin
      core_valid_next[core_head] = 1'b0;
    end
    if (line4_take) begin
      beat_valid_next[beat_head] = 1'b0;
    end

    if (top_claim) begin
      top_valid_next[top_take] = 1'b1;
    end
    if (fold2_claim || (chain_write[0] && chain_raw)) begin
      fold2_valid_next[fold2_take] = 1'b1;
    end
    if (fold3_claim || (chain_write[1] && chain_raw)) begin
      fold3_valid_next[fold3_take] = 1'b1;
    end
    if ((go && to_fold4 && fold4_lane == 2'd0) || (chain_write[2] && chain_raw)) begin
      fold4_valid_next = 1'b1;
    end
    if (core_allocate) begin
      core_valid_next[core_tail] = 1'b1;
    end
    if (go && point4) begin
      beat_valid_next[beat_tail] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      top_valid <= '0;
      fold2_valid <= '0;
      fold3_valid <= '0;
      fold4_valid <= 1'b0;
      core_valid <= '0;
      beat_valid <= '0;
    end else begin
      top_valid <= top_valid_next;
      fold2_valid <= fold2_valid_next;
      fold3_valid <= fold3_valid_next;
      fold4_valid <= fold4_valid_next;
      core_valid <= core_valid_next;
      beat_valid <= beat_valid_next;
    end
  end

  // ==========================================================================
  // Take pointers
  // ==========================================================================

  // A pointer runs upward at the low end and downward at the high end. A
  // forward line flips the end after its last take, and the pointer goes to
  // the slot just past the line's first word in the new direction. After
  // forward lines alone that is the first slot of the new end. After a ring
  // line has moved the pointer, it keeps the flip off the line's own words.
  logic       top_flip;
  logic       fold2_flip;
  logic       fold3_flip;
  logic       top_high_next;
  logic [2:0] top_take_next;
  logic       fold2_high_next;
  logic       fold3_high_next;
  logic       fold3_take_next;

  assign top_flip = top_claim && forward && index == raw_beats - 4'd1;
  assign fold2_flip = chain_write[0] && chain_flip;
  assign fold3_flip = chain_write[1] && chain_flip;

  always_comb begin
    top_high_next = top_high ^ top_flip;
    if (top_flip && first) begin
      top_take_next = top_high ? top_take + 3'd1 : top_take - 3'd1;
    end else if (top_flip) begin
      top_take_next = top_high ? top_first + 3'd1 : top_first - 3'd1;
    end else if (top_claim) begin
      top_take_next = top_high ? top_take - 3'd1 : top_take + 3'd1;
    end else begin
      top_take_next = top_take;
    end

    fold2_high_next = fold2_high ^ fold2_flip;
    if (fold2_flip) begin
      fold2_take_next = fold2_high ? chain_first + 2'd1 : chain_first - 2'd1;
    end else if (fold2_claim || (chain_write[0] && chain_raw)) begin
      fold2_take_next = fold2_high ? fold2_take - 2'd1 : fold2_take + 2'd1;
    end else begin
      fold2_take_next = fold2_take;
    end

    fold3_high_next = fold3_high ^ fold3_flip;
    if (fold3_flip) begin
      fold3_take_next = !chain_first[0];
    end else if (fold3_claim || (chain_write[1] && chain_raw)) begin
      fold3_take_next = !fold3_take;
    end else begin
      fold3_take_next = fold3_take;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      top_high <= 1'b0;
      top_take <= '0;
      fold2_high <= 1'b0;
      fold2_take <= '0;
      fold3_high <= 1'b0;
      fold3_take <= 1'b0;
      core_tail <= 1'b0;
      core_head <= 1'b0;
      beat_tail <= 1'b0;
      beat_head <= 1'b0;
    end else begin
      top_high <= top_high_next;
      top_take <= top_take_next;
      fold2_high <= fold2_high_next;
      fold2_take <= fold2_take_next;
      fold3_high <= fold3_high_next;
      fold3_take <= fold3_take_next;
      if (core_allocate) begin
        core_tail <= !core_tail;
      end
      if (core_read) begin
        core_head <= !core_head;
      end
      if (go && point4) begin
        beat_tail <= !beat_tail;
      end
      if (line4_take) begin
        beat_head <= !beat_head;
      end
    end
  end

  // The word last taken, and the raw word that the next fold-1 pair reads.
  // Pairs start at the last raw word and walk back towards the first.
  always_ff @(posedge clk) begin
    if (top_claim) begin
      top_last <= top_take;
    end
    if (top_claim && forward && first) begin
      top_first <= top_take;
    end
    if (top_claim && forward) begin
      pair_slot <= top_take;
      pair_high <= top_high;
    end else if (go && pair) begin
      pair_slot <= pair_high ? pair_slot + 3'd1 : pair_slot - 3'd1;
    end
    if (fold2_claim) begin
      fold2_last <= fold2_take;
    end
    if (fold3_claim) begin
      fold3_last <= fold3_take;
    end
  end

  // ==========================================================================
  // Line state
  // ==========================================================================

  logic       active_next;
  logic       zero_next;
  logic [3:0] beat_next;

  always_comb begin
    active_next = active;
    zero_next = zero_fill;
    beat_next = beat;
    if (go) begin
      active_next = !line_done && !point4;
      zero_next = forward && !line_done && (zero_fill || in_last);
      beat_next = index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      zero_fill <= 1'b0;
    end else begin
      active <= active_next;
      zero_fill <= zero_next;
    end
  end

  always_ff @(posedge clk) begin
    if (go && first) begin
      cmd <= in_cmd;
      core_slot <= core_tail;
    end
    if (go) begin
      beat <= beat_next;
    end
  end

  // ==========================================================================
  // Next beat, registered
  // ==========================================================================

  // The flag takes the exact slot that the next beat writes in each file,
  // from registers and the stored command only, so that in_cmd has no path
  // to it. After a first beat the flag asks for the slot after each pointer
  // instead, for either the line's second beat or the next line's first.
  // Between lines the fold chain must also be empty, so that every older
  // forward line has taken its words of fold2 to fold4 before a younger
  // line takes any.
  logic       known_forward;
  logic       known_inverse;
  logic       known_later;
  logic [3:0] known_raw_beats;
  logic       known_top_claim;
  logic       known_top_flip;
  logic       known_fold2_claim;
  logic       known_fold3_claim;
  logic       known_fold4_claim;
  logic       known_active_next;
  logic [2:0] known_top_take;
  logic [1:0] known_fold2_take;
  logic       known_fold3_take;
  logic [7:0] top_freed;
  logic [3:0] fold2_freed;
  logic [1:0] fold3_freed;
  logic       fold4_freed;
  logic [1:0] core_freed;
  logic [1:0] beat_freed;
  logic [7:0] known_top_valid;
  logic [3:0] known_fold2_valid;
  logic [1:0] known_fold3_valid;
  logic       known_fold4_valid;
  logic       ready_next;

  always_comb begin
    top_freed = top_valid;
    fold2_freed = fold2_valid;
    fold3_freed = fold3_valid;
    fold4_freed = fold4_valid;
    core_freed = core_valid;
    beat_freed = beat_valid;
    if (read_valid && read_free) begin
      case (read_file)
        FILE_TOP:   top_freed[read_slot] = 1'b0;
        FILE_FOLD2: fold2_freed[read_slot[1:0]] = 1'b0;
        FILE_FOLD3: fold3_freed[read_slot[0]] = 1'b0;
        default:    fold4_freed = 1'b0;
      endcase
    end
    if (core_read) begin
      core_freed[core_head] = 1'b0;
    end
    if (line4_take) begin
      beat_freed[beat_head] = 1'b0;
    end
  end

  // the beat of this cycle as the stored command sees it, a later beat of its line
  always_comb begin
    known_forward = cmd.ttype == TR_DCT2 && !cmd.inverse;
    known_inverse = cmd.ttype == TR_DCT2 && cmd.inverse;
    known_later = go && !first;
    known_raw_beats = 4'((7'd1 << cmd.log2n) >> 3);
    known_top_claim = known_later && ((known_forward && !pair) || !known_forward && !(known_inverse && beat[0]));
    known_top_flip = known_top_claim && known_forward && beat == known_raw_beats - 4'd1;
    known_fold2_claim = known_later && known_inverse && cmd.log2n >= 3'd4 && beat[1:0] == 2'd0;
    known_fold3_claim = known_later && known_inverse && cmd.log2n >= 3'd5 && beat[0] && beat[2:1] == 2'd0;
    known_fold4_claim = known_later && known_inverse && cmd.log2n == 3'd6 && beat == 4'd2;
    if (known_forward) begin
      known_active_next = active && !(known_later && beat == 4'((7'd1 << cmd.log2n) >> 2) - 4'd1);
    end else begin
      known_active_next = active && !(known_later && (zero_fill || in_last));
    end

    if (known_top_flip) begin
      known_top_take = top_high ? top_first + 3'd1 : top_first - 3'd1;
    end else if (known_top_claim) begin
      known_top_take = top_high ? top_take - 3'd1 : top_take + 3'd1;
    end else begin
      known_top_take = top_take;
    end
    if (fold2_flip) begin
      known_fold2_take = fold2_high ? chain_first + 2'd1 : chain_first - 2'd1;
    end else if (known_fold2_claim || (chain_write[0] && chain_raw)) begin
      known_fold2_take = fold2_high ? fold2_take - 2'd1 : fold2_take + 2'd1;
    end else begin
      known_fold2_take = fold2_take;
    end
    if (fold3_flip) begin
      known_fold3_take = !chain_first[0];
    end else if (known_fold3_claim || (chain_write[1] && chain_raw)) begin
      known_fold3_take = !fold3_take;
    end else begin
      known_fold3_take = fold3_take;
    end

    known_top_valid = top_freed;
    known_fold2_valid = fold2_freed;
    known_fold3_valid = fold3_freed;
    known_fold4_valid = fold4_freed;
    if (known_top_claim) begin
      known_top_valid[top_take] = 1'b1;
    end
    if (known_fold2_claim || (chain_write[0] && chain_raw)) begin
      known_fold2_valid[fold2_take] = 1'b1;
    end
    if (known_fold3_claim || (chain_write[1] && chain_raw)) begin
      known_fold3_valid[fold3_take] = 1'b1;
    end
    if (known_fold4_claim || (chain_write[2] && chain_raw)) begin
      known_fold4_valid = 1'b1;
    end
  end

  assign fold2_chain_valid = known_fold2_valid;
  assign fold2_chain_take = known_fold2_take;

  always_comb begin
    if (go && first) begin
      ready_next = !top_freed[top_high ? top_take - 3'd1 : top_take + 3'd1]
                && !fold2_freed[fold2_high ? fold2_take - 2'd1 : fold2_take + 2'd1]
                && !core_freed[!core_tail]
                && !beat_freed[!beat_tail]
                && chain_empty_next;
    end else if (!known_active_next) begin
      ready_next = !known_top_valid[known_top_take]
                && !known_fold2_valid[known_fold2_take]
                && !core_freed[core_tail]
                && !beat_freed[beat_tail]
                && chain_empty_next;
    end else if (known_forward && beat_next >= known_raw_beats) begin
      ready_next = (cmd.log2n == 3'd3) || sum_ready_next;
    end else if (known_inverse) begin
      ready_next = (beat_next[0] || !known_top_valid[known_top_take])
                && (cmd.log2n < 3'd4 || beat_next[1:0] != 2'd0 || !known_fold2_valid[known_fold2_take])
                && (cmd.log2n < 3'd5 || beat_next[2:0] != 3'd1 || !known_fold3_valid[known_fold3_take])
                && (cmd.log2n < 3'd6 || beat_next[3:0] != 4'd2 || !known_fold4_valid);
    end else begin
      ready_next = !known_top_valid[known_top_take];
    end
  end

  // A second inverse beat of 32 or 64 points takes a fold3 word, which the
  // flag after a first beat cannot foresee, so the stored command holds it
  // off while that slot is taken. Zero beats of a short forward line hold
  // the input off too.
  logic second_beat;
  logic fold3_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_ok <= 1'b0;
      second_beat <= 1'b0;
    end else begin
      beat_ok <= ready_next;
      second_beat <= go && first;
    end
  end

  assign fold3_hold = second_beat && active && cmd.ttype == TR_DCT2 && cmd.inverse && cmd.log2n >= 3'd5 && fold3_valid[fold3_take];
  assign in_ready = beat_ok && !zero_fill && !fold3_hold && !(hold && !active);

  // ==========================================================================
  // Loaded lines
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded <= 1'b0;
      folded <= 1'b0;
    end else begin
      loaded <= go && (point4 || line_done);
      folded <= chain_core || core8;
    end
  end

  always_ff @(posedge clk) begin
    if (go && (point4 || line_done)) begin
      loaded_cmd <= line_cmd;
    end
  end

  // ==========================================================================
  // Operand select
  // ==========================================================================

  logic signed [19:0] head [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      case (read_file)
        FILE_TOP:   head[i] = 20'(top[read_slot][i]);
        FILE_FOLD2: head[i] = 20'(fold2[read_slot[1:0]][i]);
        FILE_FOLD3: head[i] = 20'(fold3[read_slot[0]][i]);
        default:    head[i] = fold4[i];
      endcase
    end
  end

  // MODE_16 gives every group lane c, MODE_8 lanes 2c and 2c + 1, and the
  // 4-operand modes lane g to group g
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic [1:0] lane;
      if (read_mode == MODE_16) begin
        lane = read_cycle;
      end else if (read_mode == MODE_8) begin
        lane = {read_cycle[0], 1'(g / 2)};
      end else begin
        lane = 2'(g);
      end
      operand[g] = read_mask[g] ? '0 : head[lane];
    end
  end

  // ==========================================================================
  // Core and 4-point reads
  // ==========================================================================

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      core[j] = core_mask[j] ? '0 : core_file[core_head][j];
      line4[j] = 20'(beat_file[beat_head][j]);
    end
  end

endmodule
