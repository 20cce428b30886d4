// ============================================================================
// array_fold.sv   Fold registers and shared butterflies of folds 2 to 4
// ============================================================================

module array_fold (
  input  logic               clk,
  input  logic               rst,

  // fold-1 sums of a forward line of 16 points or more
  input  logic               sum_valid,
  input  logic [1:0]         sum_size,
  input  logic signed [16:0] sum_word [4],

  // files of folds 2 to 4 with their take pointers and ends
  input  logic signed [17:0] fold2 [4][4],
  input  logic signed [18:0] fold3 [2][4],
  input  logic signed [19:0] fold4 [4],
  input  logic [3:0]         fold2_valid,
  input  logic [1:0]         fold3_valid,
  input  logic               fold4_valid,
  input  logic               fold2_high,
  input  logic [1:0]         fold2_take,
  input  logic               fold3_high,
  input  logic               fold3_take,

  // fold2 as it will be after the edge, for the registered in_ready
  input  logic [3:0]         fold2_valid_next,
  input  logic [1:0]         fold2_take_next,

  // one word a cycle into a file, raw at the pointer or differences in place
  output logic [2:0]         file_write,
  output logic [1:0]         file_slot,
  output logic               file_raw,
  output logic               file_flip,
  output logic [1:0]         file_first,
  output logic signed [19:0] raw_word [4],
  output logic signed [19:0] difference [4],
  output logic               core_write,
  output logic signed [19:0] core_word [4],

  output logic               sum_ready_next,
  output logic               empty_next
);

  localparam logic [1:0] SIZE_64 = 2'd2;

  // fold registers of levels 2 to 4 (index 0 to 2), each word with its line's size
  logic signed [16:0] word2 [4];
  logic signed [17:0] word3 [4];
  logic signed [18:0] word4 [4];
  logic [2:0]         full;
  logic [1:0]         size [2];
  logic [2:0]         count [3];

  // first slot and direction of the line's kept words at levels 2 and 3
  logic [1:0]         base [2];
  logic               base_high [2];

  // ==========================================================================
  // Deepest full level moves
  // ==========================================================================

  logic [1:0] level;
  logic       any;

  always_comb begin
    any = |full;
    if (full[2]) begin
      level = 2'd2;
    end else if (full[1]) begin
      level = 2'd1;
    end else begin
      level = 2'd0;
    end
  end

  // words kept at a level, the first half of the words that reach it
  function automatic logic [2:0] kept_words(input logic [1:0] at_level, input logic [1:0] line_size);
    case (at_level)
      2'd0:    return 3'd1 << line_size;
      2'd1:    return (line_size == SIZE_64) ? 3'd2 : 3'd1;
      default: return 3'd1;
    endcase
  endfunction

  logic [2:0] kept;
  logic       raw;
  logic [1:0] pair_index;
  logic [1:0] pair_slot;
  logic [1:0] slot;
  logic       slot_free;
  logic       move;
  logic       last_pair;
  logic       last_level;

  // a later word pairs with the last unpaired kept word, counted from the base
  always_comb begin
    kept = (level == 2'd2) ? 3'd1 : kept_words(level, size[level[0]]);
    raw = count[level] < kept;
    pair_index = 2'(kept - 3'd1 - (count[level] - kept));
    case (level)
      2'd0:    pair_slot = base_high[0] ? base[0] - pair_index : base[0] + pair_index;
      2'd1:    pair_slot = {1'b0, base[1][0] ^ pair_index[0]};
      default: pair_slot = 2'd0;
    endcase
    case (level)
      2'd0: begin
        slot = raw ? fold2_take : pair_slot;
        slot_free = !fold2_valid[fold2_take];
      end
      2'd1: begin
        slot = raw ? {1'b0, fold3_take} : pair_slot;
        slot_free = !fold3_valid[fold3_take];
      end
      default: begin
        slot = 2'd0;
        slot_free = !fold4_valid;
      end
    endcase
    move = any && (!raw || slot_free);
    last_pair = !raw && (count[level] == 3'(2 * kept - 3'd1));
    last_level = (level == 2'd2) || (2'(size[level[0]]) == level);
  end

  // ==========================================================================
  // Shared adder set
  // ==========================================================================

  logic signed [19:0] paired [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      case (level)
        2'd0: begin
          paired[i] = 20'(fold2[slot][i]);
          raw_word[i] = 20'(word2[i]);
        end
        2'd1: begin
          paired[i] = 20'(fold3[slot[0]][i]);
          raw_word[i] = 20'(word3[i]);
        end
        default: begin
          paired[i] = fold4[i];
          raw_word[i] = 20'(word4[i]);
        end
      endcase
    end
    for (int i = 0; i < 4; i++) begin
      difference[i] = paired[i] - raw_word[3-i];
      core_word[i] = paired[i] + raw_word[3-i];
    end
  end

  // the end flips after the line's last kept word is taken
  always_comb begin
    file_write = '0;
    file_write[level] = move;
    file_slot = slot;
    file_raw = raw;
    file_flip = raw && count[level] == kept - 3'd1;
    file_first = (count[level] == 3'd0) ? slot : base[level[0]];
    core_write = move && !raw && last_level;
  end

  // ==========================================================================
  // Fold registers and level counts
  // ==========================================================================

  logic [2:0] full_next;

  always_comb begin
    full_next = full;
    if (move) begin
      full_next[level] = 1'b0;
    end
    if (move && !raw && !last_level) begin
      full_next[level+1] = 1'b1;
    end
    if (sum_valid) begin
      full_next[0] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      full <= '0;
      for (int f = 0; f < 3; f++) begin
        count[f] <= '0;
      end
    end else begin
      full <= full_next;
      if (move && last_pair) begin
        count[level] <= '0;
      end else if (move) begin
        count[level] <= count[level] + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move && raw && count[level] == 3'd0 && level == 2'd0) begin
      base[0] <= fold2_take;
      base_high[0] <= fold2_high;
    end
    if (move && raw && count[level] == 3'd0 && level == 2'd1) begin
      base[1] <= {1'b0, fold3_take};
      base_high[1] <= fold3_high;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      word2 <= sum_word;
      size[0] <= sum_size;
    end
    if (move && !raw && !last_level && level == 2'd0) begin
      for (int i = 0; i < 4; i++) begin
        word3[i] <= core_word[i][17:0];
      end
      size[1] <= size[0];
    end
    if (move && !raw && !last_level && level == 2'd1) begin
      for (int i = 0; i < 4; i++) begin
        word4[i] <= core_word[i][18:0];
      end
    end
  end

  // ==========================================================================
  // Next cycle
  // ==========================================================================

  // The fold-2 register takes a word next cycle if it is empty then, or if
  // it is the deepest full level and its word moves.
  logic [2:0] count_next;
  logic [1:0] size_next;

  always_comb begin
    count_next = count[0];
    if (move && level == 2'd0 && last_pair) begin
      count_next = '0;
    end else if (move && level == 2'd0) begin
      count_next = count[0] + 3'd1;
    end
    size_next = sum_valid ? sum_size : size[0];
    sum_ready_next = !full_next[0]
                  || (!full_next[1] && !full_next[2]
                      && (count_next >= kept_words(2'd0, size_next) || !fold2_valid_next[fold2_take_next]));
    empty_next = (full_next == 3'd0);
  end

endmodule
