// ============================================================================
// array_control.sv   Phase program, issue and steps of the transform array
// ============================================================================

module array_control
  import argon_tq_pkg::*;
  import array_program_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // input port, watched for the command of each line
  input  logic                  in_valid,
  input  logic                  in_ready,
  input  logic                  in_last,
  input  line_cmd_t             in_cmd,

  // line store
  input  logic                  loaded,
  input  logic                  folded,
  output logic                  queue_hold,
  output logic                  read_valid,
  output logic [1:0]            read_file,
  output logic [2:0]            read_slot,
  output logic [1:0]            read_mode,
  output logic [1:0]            read_cycle,
  output logic                  read_free,
  output logic [3:0]            read_mask,
  output logic                  core_read,
  output logic [3:0]            core_mask,
  output logic                  line4_take,
  output line_cmd_t             line4_cmd,

  // multiplier pipeline, one cycle after issue
  output logic                  sel_valid,
  output logic [8:0]            sel_row,
  output logic [1:0]            sel_lanes,
  output logic [3:0]            sel_negate_odd,
  output logic [3:0]            sel_negate_all,
  output logic [1:0]            sel_mode,
  output logic                  sel_first,
  output logic                  sel_core,
  output logic [3:0]            sel_core_lane,
  output logic                  sel_inverse,
  output logic                  sel_offset,
  output logic                  sel_offset_core,
  output logic                  sel_offset_negative,
  output logic [3:0]            sel_shift,

  // steps of the output store and the even-part store
  output logic                  capture,
  output logic                  step_valid,
  output logic [5:0]            step_source,
  output logic                  step_swap,
  output logic                  step_paired,
  output logic                  step_write,
  output logic                  step_wide,
  output logic [3:0]            step_shift,
  output logic [3:0]            step_base,
  output logic [3:0]            step_beat [4],
  output logic [4:0]            step_beats_out,
  output logic [4:0]            step_commit,
  output logic                  write_rings,
  output logic                  select_sums,
  output logic                  select_differences,
  output logic                  select_core,

  // reservation in line order
  input  logic [4:0]            free,
  input  logic [3:0]            next,
  input  logic                  queue_full,
  output logic                  reserve,
  output logic [4:0]            reserve_beats,
  output logic                  reserve_wide,
  output logic [LINE_TAG_W-1:0] reserve_tag,
  output logic [3:0]            line4_entry,

  output logic                  busy
);

  // ==========================================================================
  // Constant tables of the program
  // ==========================================================================

  // The tables are padded with zeros to every code of the 4-bit program
  // and 5-bit set registers, because these have no reset and can power up
  // past the last program or set. A read past the end gives x in simulation
  // and an arbitrary value in the netlist, and the two cannot be proved equal.
  localparam int PROG_CODES = 16;
  localparam int SET_CODES  = 32;

  // first row, row order, lane order and negated groups of each phase
  function automatic logic [SET_CODES*PASSES*PHASES*20-1:0] build_rows();
    logic [SET_CODES*PASSES*PHASES*20-1:0] rows;
    logic [BASE_TABLE_W-1:0] bases;
    rows = '0;
    bases = build_row_bases();
    for (int set = 0; set < SETS; set++) begin
      for (int pass = 0; pass < PASSES; pass++) begin
        for (int phase = 0; phase < PHASES; phase++) begin
          rows[phase_id(set, pass, phase) * 20 +: 20] = {9'(row_base(bases, set, pass, phase)), 5'(row_order(set, pass)),
                                                        2'(row_lanes(set, pass)), row_negate(set, pass, phase)};
        end
      end
    end
    return rows;
  endfunction

  // beat of each step lane of a forward or matrix pass, group 3 after the core swap
  function automatic logic [PROG_CODES*PASSES*4*16-1:0] build_step_beats();
    logic [PROG_CODES*PASSES*4*16-1:0] beats;
    logic [ACC_TABLE_W-1:0] acc_table;
    int position;
    beats = '0;
    acc_table = build_acc_positions();
    for (int prog = 0; prog < PROGS; prog++) begin
      for (int pass = 0; pass < pass_count(prog); pass++) begin
        for (int group = 0; group < 4; group++) begin
          for (int lane = 0; lane < 4; lane++) begin
            int source;
            source = lane;
            if (group == 3 && core_swap(prog) && pass_core(prog, pass) && (lane == 1 || lane == 2)) source = 3 - lane;
            position = acc_position(acc_table, prog, pass, 4 * group + source);
            if (position >= 0) beats[((prog * PASSES + pass) * 4 + group) * 16 + 4 * lane +: 4] = 4'(position / 4);
          end
        end
      end
    end
    return beats;
  endfunction

  // phase modes, levels and last cycles at full length, and the groups
  // that each pass fills
  function automatic logic [PROG_CODES*PASSES*PHASES*9-1:0] build_phases();
    logic [PROG_CODES*PASSES*PHASES*9-1:0] phases;
    phases = '0;
    for (int prog = 0; prog < PROGS; prog++) begin
      for (int pass = 0; pass < pass_count(prog); pass++) begin
        for (int phase = 0; phase < phase_count(prog, pass); phase++) begin
          phases[((prog * PASSES + pass) * PHASES + phase) * 9 +: 9] =
            {2'(phase_mode(prog, pass, phase)), 2'(phase_level(prog, pass, phase) - 1),
             5'(phase_rows(prog, pass, phase) - 1)};
        end
      end
    end
    return phases;
  endfunction

  function automatic logic [PROG_CODES*PASSES*4-1:0] build_groups();
    logic [PROG_CODES*PASSES*4-1:0] groups;
    groups = '0;
    for (int prog = 0; prog < PROGS; prog++) begin
      for (int pass = 0; pass < pass_count(prog); pass++) begin
        for (int group = 0; group < 4; group++) begin
          bit filled;
          filled = (group == 3) && pass_core(prog, pass);
          for (int phase = 0; phase < phase_count(prog, pass); phase++) begin
            if (mode_group(phase_mode(prog, pass, phase), group)) filled = 1'b1;
          end
          groups[(prog * PASSES + pass) * 4 + group] = filled;
        end
      end
    end
    return groups;
  endfunction

  // core, reservation, frees alone and as a second half, and last phase of
  // each pass, and the last pass of each program
  function automatic logic [PROG_CODES*PASSES*5-1:0] build_passes();
    logic [PROG_CODES*PASSES*5-1:0] passes;
    passes = '0;
    for (int prog = 0; prog < PROGS; prog++) begin
      for (int pass = 0; pass < pass_count(prog); pass++) begin
        passes[(prog * PASSES + pass) * 5 +: 5] = {pass_core(prog, pass), pass_reserves(prog, pass),
                                                   pass_frees(prog, pass, 1'b0), pass_frees(prog, pass, 1'b1),
                                                   1'(phase_count(prog, pass) - 1)};
      end
    end
    return passes;
  endfunction

  function automatic logic [PROG_CODES*2-1:0] build_last_passes();
    logic [PROG_CODES*2-1:0] last;
    last = '0;
    for (int prog = 0; prog < PROGS; prog++) begin
      last[prog * 2 +: 2] = 2'(pass_count(prog) - 1);
    end
    return last;
  endfunction

  localparam logic [SET_CODES*PASSES*PHASES*20-1:0] ROWS       = build_rows();
  localparam logic [PROG_CODES*PASSES*5-1:0]        PASS_INFO  = build_passes();
  localparam logic [PROG_CODES*2-1:0]               LAST_PASS  = build_last_passes();
  localparam logic [PROG_CODES*PASSES*4*16-1:0]     STEP_BEATS = build_step_beats();
  localparam logic [PROG_CODES*PASSES*PHASES*9-1:0] PHASE_INFO = build_phases();
  localparam logic [PROG_CODES*PASSES*4-1:0]        GROUPS     = build_groups();

  localparam int QUEUE_LINES = 8;

  // ==========================================================================
  // Commands of the lines in the array
  // ==========================================================================

  // Every line is queued at its first beat, with n_in and n_out in beats. A
  // line counts as complete once the line store reports it loaded, and
  // only the youngest can still be entering. A full queue holds off the next
  // first beat.
  typedef struct packed {
    logic [LINE_TAG_W-1:0] tag;
    logic [3:0]            shift;
    logic [3:0]            out_beats;
    logic [3:0]            in_beats;
    logic                  inverse;
    logic [1:0]            ttype;
    logic [2:0]            log2n;
  } queued_t;

  logic            port_in_line;
  logic            first_beat;
  logic            entering;
  logic [4:0]      enter_beats;
  queued_t         queue [QUEUE_LINES];
  queued_t         incoming;
  queued_t         queued;
  logic [3:0]      queue_count;
  logic [3:0]      queue_count_next;
  logic [2:0]      queue_head;
  logic [2:0]      queue_tail;
  logic            pop;
  line_cmd_t       head;
  logic            head_complete;
  logic            head_point4;
  logic            head_matrix;

  assign first_beat = in_valid && in_ready && !port_in_line;
  assign incoming = '{tag: in_cmd.tag, shift: in_cmd.shift, out_beats: 4'((in_cmd.n_out >> 2) - 7'd1),
                      in_beats: 4'((in_cmd.n_in >> 2) - 7'd1), inverse: in_cmd.inverse,
                      ttype: in_cmd.ttype, log2n: in_cmd.log2n};
  assign head = '{tag: queued.tag, shift: queued.shift, n_out: {5'(queued.out_beats) + 5'd1, 2'b00},
                  n_in: {5'(queued.in_beats) + 5'd1, 2'b00}, inverse: queued.inverse, ttype: queued.ttype,
                  log2n: queued.log2n};
  assign head_complete = !(entering && queue_count == 4'd1) || loaded;
  assign queue_count_next = queue_count + 4'(first_beat) - 4'(pop);
  assign head_point4 = (head.log2n == 3'd2);
  assign head_matrix = (head.ttype != TR_DCT2);

  always_ff @(posedge clk) begin
    if (rst) begin
      port_in_line <= 1'b0;
      entering <= 1'b0;
      enter_beats <= '0;
      queue_count <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_hold <= 1'b0;
    end else begin
      if (in_valid && in_ready) begin
        port_in_line <= !in_last;
        enter_beats <= first_beat ? 5'd1 : enter_beats + 5'd1;
      end
      if (first_beat) begin
        entering <= 1'b1;
      end else if (loaded) begin
        entering <= 1'b0;
      end
      if (first_beat) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count_next;
      queue_hold <= (queue_count_next == 4'(QUEUE_LINES));
    end
  end

  // The head entry is kept in a register of its own, so that the 4-point
  // stage and the line start see no select over the queue.
  always_ff @(posedge clk) begin
    if (first_beat) begin
      queue[queue_tail] <= incoming;
    end
    if (first_beat && queue_count == 4'(pop)) begin
      queued <= incoming;
    end else if (pop) begin
      queued <= queue[queue_head + 3'd1];
    end
  end

  // forward lines whose lower folds and core are written
  logic [1:0] folded_count;
  logic       folded_use;

  always_ff @(posedge clk) begin
    if (rst) begin
      folded_count <= '0;
    end else begin
      folded_count <= folded_count + 2'(folded) - 2'(folded_use);
    end
  end

  // ==========================================================================
  // Program of a command
  // ==========================================================================

  function automatic logic [3:0] command_prog(line_cmd_t cmd);
    if (cmd.ttype != TR_DCT2) return 4'(PROG_M8 + int'(cmd.log2n) - 3);
    if (cmd.inverse) return 4'(PROG_I8 + int'(cmd.log2n) - 3);
    if (cmd.log2n == 3'd6) return (cmd.n_out > 7'd32) ? 4'(PROG_F64F) : 4'(PROG_F64K);
    return 4'(PROG_F8 + int'(cmd.log2n) - 3);
  endfunction

  function automatic logic [4:0] command_set(line_cmd_t cmd);
    int size_index;
    size_index = int'(cmd.log2n) - 3;
    if (cmd.ttype == TR_DCT2) return 5'(command_prog(cmd));
    if (cmd.inverse) return 5'(SET_DST7_INVERSE + size_index);
    if (cmd.ttype == TR_DCT8 && cmd.log2n == 3'd3) return 5'(SET_DCT8_FORWARD_8);
    return 5'(SET_DST7_FORWARD + size_index);
  endfunction

  // ==========================================================================
  // Line being issued
  // ==========================================================================

  logic       active;
  line_cmd_t  line;
  logic [3:0] prog;
  logic [4:0] set;
  logic       mirror;
  logic       reverse;
  logic       two_halves;
  logic       line_entering;
  logic [1:0] pass;
  logic       phase;
  logic [5:0] cycle;
  logic [3:0] line_base;

  logic       forward;
  logic       inverse;
  logic       matrix;
  logic [6:0] size;
  logic [4:0] beats_out;
  logic       wide;

  assign forward = (line.ttype == TR_DCT2) && !line.inverse;
  assign inverse = (line.ttype == TR_DCT2) && line.inverse;
  assign matrix = (line.ttype != TR_DCT2);
  assign size = 7'd1 << line.log2n;
  assign beats_out = 5'(line.n_out >> 2);
  assign wide = (line.log2n >= 3'd5);

  // file pointers as the line store moves them, replayed in line order
  logic       top_high;
  logic [2:0] top_take;
  logic       fold2_high;
  logic [1:0] fold2_take;
  logic       fold3_high;
  logic       fold3_take;
  logic       line_top_high;
  logic [2:0] line_top_base;
  logic       line_fold2_high;
  logic [1:0] line_fold2_base;
  logic       line_fold3_base;

  // phase of this cycle
  logic [8:0] phase_info;
  logic [4:0] pass_info;
  logic [1:0] mode;
  logic [1:0] level;
  logic [1:0] pass_last;
  logic       phase_last;
  logic [4:0] last_row;
  logic [6:0] next_index;
  logic       cycle_late;
  logic       cycle_last;
  logic       pass_end;
  logic       line_end;
  logic [3:0] groups;
  logic [2:0] steps;
  logic       core_pass;
  logic       frees;
  logic       reserving;

  assign phase_info = PHASE_INFO[((int'(prog) * PASSES + int'(pass)) * PHASES + int'(phase)) * 9 +: 9];
  assign mode = phase_info[8:7];
  assign level = phase_info[6:5];
  assign last_row = phase_info[4:0];
  assign groups = GROUPS[(int'(prog) * PASSES + int'(pass)) * 4 +: 4];
  assign pass_info = PASS_INFO[(int'(prog) * PASSES + int'(pass)) * 5 +: 5];

  // a 32-point matrix line with 16 outputs or fewer has one pass
  always_comb begin
    pass_last = (prog == 4'(PROG_M32) && !two_halves) ? 2'd0 : LAST_PASS[prog * 2 +: 2];
    phase_last = (phase == pass_info[0]);
    core_pass = pass_info[4];
    reserving = pass_info[3];
    frees = two_halves ? pass_info[1] : pass_info[2];

    // A phase ends at its full length, or before a cycle whose first
    // operand would lie at n_in or beyond, so it takes at least one cycle.
    case (mode)
      2'(MODE_16): next_index = 7'(cycle) + 7'd1;
      2'(MODE_8):  next_index = (7'(cycle) + 7'd1) << 1;
      default:     next_index = (7'(cycle) + 7'd1) << 2;
    endcase
    if (matrix) begin
      cycle_late = next_index >= line.n_in;
    end else if (inverse) begin
      cycle_late = (((10'(next_index) << 1) + 10'd1) << level) >= 10'(line.n_in);
    end else begin
      cycle_late = 1'b0;
    end
    cycle_last = (cycle == {1'b0, last_row}) || cycle_late;
    pass_end = cycle_last && phase_last;
    line_end = pass_end && (pass == pass_last);

    if (prog >= 4'(PROG_I8) && prog <= 4'(PROG_I64)) begin
      steps = (pass != 2'd0) ? 3'd4 : (prog == 4'(PROG_I8)) ? 3'd1 : 3'd3;
    end else begin
      steps = 3'(groups[0]) + 3'(groups[1]) + 3'(groups[2]) + 3'(groups[3]);
    end
  end

  // ==========================================================================
  // Operands of this cycle
  // ==========================================================================

  logic [5:0] index [4];
  logic [5:0] word;
  logic [2:0] words;
  logic [2:0] read_word;
  logic [2:0] slot;
  logic       word_exists;
  logic       word_done;
  logic [3:0] mask;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      case (mode)
        2'(MODE_16): index[g] = cycle;
        2'(MODE_8):  index[g] = {cycle[4:0], 1'(g / 2)};
        default:     index[g] = {cycle[3:0], 2'(g)};
      endcase
      if (matrix) begin
        mask[g] = 7'(index[g]) >= line.n_in;
      end else if (inverse) begin
        mask[g] = (((10'(index[g]) << 1) + 10'd1) << level) >= 10'(line.n_in);
      end else begin
        mask[g] = 1'b0;
      end
    end
    word = index[0] >> 2;
    words = 3'((size >> (3'(level) + 3'd3)) - 7'd1);
    read_word = forward ? words - 3'(word) : 3'(word);

    if (matrix) begin
      word_exists = {word, 2'b00} < 8'(line.n_in);
    end else if (inverse) begin
      word_exists = (((10'(word) << 3) + 10'd1) << level) < 10'(line.n_in);
    end else begin
      word_exists = 1'b1;
    end

    case (mode)
      2'(MODE_16): word_done = (cycle[1:0] == 2'd3) || cycle_last;
      2'(MODE_8):  word_done = cycle[0] || cycle_last;
      default:     word_done = 1'b1;
    endcase

    case (level)
      2'd0:    slot = line_top_high ? line_top_base - read_word : line_top_base + read_word;
      2'd1:    slot = {1'b0, line_fold2_high ? line_fold2_base - 2'(read_word) : line_fold2_base + 2'(read_word)};
      2'd2:    slot = {2'b00, line_fold3_base ^ read_word[0]};
      default: slot = 3'd0;
    endcase
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic [2:0] spacing_left;
  logic [3:0] quiet_left;
  logic       words_ready;
  logic       head_early;
  logic       stall;
  logic       launch;
  logic       load;

  // A forward line's lower folds and core are read only once its fold chain
  // is done. A line still entering reads a word once the beat that writes
  // it has entered: beat w for a matrix line, and the pairing beat N / 8 + k
  // for the k-th fold-1 word of a forward line, read from the inside out.
  always_comb begin
    if (forward && (level != 2'd0 || core_pass)) begin
      words_ready = (folded_count != 2'd0) || folded;
    end else if (line_entering && entering && matrix) begin
      words_ready = enter_beats > 5'(word);
    end else if (line_entering && entering) begin
      words_ready = enter_beats > 5'(size >> 3) + 5'(word);
    end else begin
      words_ready = 1'b1;
    end
  end

  assign stall = !words_ready
              || (pass_end && spacing_left != 3'd0)
              || (pass_end && reserving && ((free < beats_out) || queue_full));
  assign launch = active && !stall;
  assign folded_use = launch && line_end && forward;

  // The next long line loads as the last cycle of a line issues. A 4-point
  // line starts only once every earlier line has issued, and only when no
  // step write lands at or after its own write three edges on.
  logic head_ready;

  // matrix lines and full forward lines of 32 and 64 points may start entering
  assign head_early = head_matrix
                   || (!head.inverse && head.log2n >= 3'd5 && head.n_in == (7'd1 << head.log2n));
  assign head_ready = (queue_count != 4'd0) && !head_point4 && (head_complete || head_early);
  assign load = head_ready && (!active || (launch && line_end));
  assign line4_take = (queue_count != 4'd0) && head_point4 && head_complete && !active && (quiet_left == 4'd0)
                   && (free != 5'd0) && !queue_full;
  assign pop = load || line4_take;
  assign line4_cmd = head;
  assign line4_entry = next;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (load) begin
      active <= 1'b1;
    end else if (launch && line_end) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_entering <= 1'b0;
    end else if (load) begin
      line_entering <= entering && (queue_count == 4'd1) && !loaded;
    end else if (loaded) begin
      line_entering <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      line <= head;
      prog <= command_prog(head);
      set <= command_set(head);
      mirror <= head.ttype == TR_DCT8 && !head.inverse && head.log2n != 3'd3;
      reverse <= head.ttype == TR_DCT8 && head.inverse;
      two_halves <= head.log2n == 3'd5 && (head.inverse || head.n_out > 7'd16);
      pass <= '0;
      phase <= 1'b0;
      cycle <= '0;
    end else if (launch && cycle_last && !phase_last) begin
      phase <= 1'b1;
      cycle <= '0;
    end else if (launch && cycle_last) begin
      pass <= pass + 2'd1;
      phase <= 1'b0;
      cycle <= '0;
    end else if (launch) begin
      cycle <= cycle + 6'd1;
    end
    if (launch && pass_end && reserving) begin
      line_base <= next;
    end
  end

  // spacing of last issues, and the quiet time before a 4-point start
  always_ff @(posedge clk) begin
    if (rst) begin
      spacing_left <= '0;
      quiet_left <= '0;
    end else begin
      if (launch && pass_end) begin
        spacing_left <= steps - 3'd1;
      end else if (spacing_left != 3'd0) begin
        spacing_left <= spacing_left - 3'd1;
      end
      if (launch && pass_end) begin
        quiet_left <= 4'(steps) + 4'd2;
      end else if (quiet_left != 4'd0) begin
        quiet_left <= quiet_left - 4'd1;
      end
    end
  end

  assign reserve = (launch && pass_end && reserving) || line4_take;
  assign reserve_beats = line4_take ? 5'd1 : beats_out;
  assign reserve_wide = line4_take ? 1'b0 : wide;
  assign reserve_tag = line4_take ? head.tag : line.tag;

  // ==========================================================================
  // File pointers
  // ==========================================================================

  // Each line takes its words of a file at the pointer, and a forward line
  // then flips the end.
  logic [3:0] head_top_words;
  logic [2:0] head_fold2_words;
  logic [1:0] head_fold3_words;
  logic       head_forward;
  logic       head_inverse;
  logic [6:0] head_size;

  always_comb begin
    head_forward = head.ttype == TR_DCT2 && !head.inverse;
    head_inverse = head.ttype == TR_DCT2 && head.inverse;
    head_size = 7'd1 << head.log2n;
    if (head_forward) begin
      head_top_words = 4'(head_size >> 3);
      head_fold2_words = 3'(head_size >> 4);
      head_fold3_words = 2'(head_size >> 5);
    end else if (head_inverse) begin
      head_top_words = 4'((head.n_in + 7'd6) >> 3);
      head_fold2_words = (head.log2n >= 3'd4) ? 3'((head.n_in + 7'd13) >> 4) : 3'd0;
      head_fold3_words = (head.log2n >= 3'd5 && head.n_in > 7'd4) ? 2'((head.n_in + 7'd27) >> 5) : 2'd0;
    end else begin
      head_top_words = 4'(head.n_in >> 2);
      head_fold2_words = '0;
      head_fold3_words = '0;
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
    end else if (load) begin
      // a forward line flips the end, back past its own first word
      if (head_forward) begin
        top_high <= !top_high;
        top_take <= top_high ? top_take + 3'd1 : top_take - 3'd1;
      end else begin
        top_take <= top_high ? top_take - 3'(head_top_words) : top_take + 3'(head_top_words);
      end
      if (head_forward && head_fold2_words != 3'd0) begin
        fold2_high <= !fold2_high;
        fold2_take <= fold2_high ? fold2_take + 2'd1 : fold2_take - 2'd1;
      end else begin
        fold2_take <= fold2_high ? fold2_take - 2'(head_fold2_words) : fold2_take + 2'(head_fold2_words);
      end
      if (head_forward && head_fold3_words != 2'd0) begin
        fold3_high <= !fold3_high;
        fold3_take <= !fold3_take;
      end else begin
        fold3_take <= fold3_take ^ head_fold3_words[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      line_top_high <= top_high;
      line_top_base <= top_take;
      line_fold2_high <= fold2_high;
      line_fold2_base <= fold2_take;
      line_fold3_base <= fold3_take;
    end
  end

  // ==========================================================================
  // Select stage
  // ==========================================================================

  // DCT-VIII forward lines of 16 and 32 points read the DST-VII rows from
  // the far end and negate the odd outputs. A group holds one beat, so the
  // odd outputs sit on lanes 1 and 3 or on lanes 0 and 2 by the beat's
  // rotation. DCT-VIII inverse lines read the DST-VII rows negated at even
  // inputs, from a negative offset, and the step writes the negated sums
  // reversed as differences. A phase that shares its owner's rows reads
  // them in its own row order, with whole groups negated.
  logic [19:0] row_info;
  logic [8:0]  row;
  logic [3:0]  negate_all;

  assign row_info = ROWS[((int'(set) * PASSES + int'(pass)) * PHASES + int'(phase)) * 20 +: 20];

  always_comb begin
    row = row_info[19:11] + (mirror ? 9'(size) - 9'd1 - 9'(cycle) : 9'(cycle ^ row_info[10:6]));
    for (int g = 0; g < 4; g++) begin
      if (mirror) begin
        negate_all[g] = wide ? 1'(g / 2) : 1'(g);
      end else if (reverse) begin
        negate_all[g] = (mode == 2'(MODE_8)) ? (g < 2) : !cycle[0];
      end else begin
        negate_all[g] = row_info[g];
      end
    end
  end

  // The core start goes to the 4-point stage from a register of its own,
  // with a copy for each lane of its operand select, because the select
  // lies on the path into the pre-adds.
  logic core_start;

  assign core_start = launch && core_pass && phase == 1'b0 && cycle == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      sel_valid <= 1'b0;
      sel_core <= 1'b0;
      sel_core_lane <= '0;
      read_valid <= 1'b0;
      core_read <= 1'b0;
    end else begin
      sel_valid <= launch;
      sel_core <= core_start;
      sel_core_lane <= {4{core_start}};
      read_valid <= launch && word_exists;
      core_read <= core_start;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      sel_row <= row;
      sel_lanes <= row_info[5:4];
      sel_negate_odd <= {4{mirror}};
      sel_negate_all <= negate_all;
      sel_mode <= mode;
      sel_first <= phase == 1'b0 && cycle == '0;
      sel_inverse <= inverse;
      sel_offset <= !inverse;
      sel_offset_core <= !inverse || core_pass;
      sel_offset_negative <= reverse;
      sel_shift <= line.shift;
      read_file <= level;
      read_slot <= slot;
      read_mode <= mode;
      read_cycle <= (mode == 2'(MODE_8)) ? {1'b0, cycle[0]} : cycle[1:0];
      read_free <= frees && word_done && word_exists;
      read_mask <= mask;
      for (int j = 0; j < 4; j++) begin
        core_mask[j] <= inverse && ((7'(j) << (line.log2n - 3'd2)) >= line.n_in);
      end
    end
  end

  // ==========================================================================
  // Step program
  // ==========================================================================

  typedef struct packed {
    logic [3:0]            prog;
    logic [1:0]            pass;
    logic [3:0]            base;
    logic [4:0]            beats_out;
    logic [3:0]            shift;
    logic [2:0]            steps;
    logic [4:0]            commit;
    logic                  matrix_inverse;
    logic                  reverse;
  } pass_record_t;

  pass_record_t record;
  pass_record_t delay [4];
  logic [3:0]   delay_valid;
  logic [4:0]   commit;

  // beats complete after the pass, cut at n_out / 4
  always_comb begin
    commit = '0;
    if (prog == 4'(PROG_I64) && pass == 2'd2) begin
      commit = (beats_out < 5'd4) ? beats_out : 5'd4;
    end else if (prog == 4'(PROG_I64) && pass == 2'd3) begin
      commit = (beats_out < 5'd4) ? 5'd0 : beats_out - 5'd4;
    end else if (pass == pass_last) begin
      commit = beats_out;
    end
  end

  always_comb begin
    record.prog = prog;
    record.pass = pass;
    record.base = (reserving && pass_end) ? next : line_base;
    record.beats_out = beats_out;
    record.shift = line.shift;
    record.steps = steps;
    record.commit = commit;
    record.matrix_inverse = matrix && line.inverse;
    record.reverse = reverse;
  end

  // the steps of a pass begin four cycles after its last issue
  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[2:0], launch && pass_end};
    end
  end

  always_ff @(posedge clk) begin
    delay[0] <= record;
    for (int d = 1; d < 4; d++) begin
      delay[d] <= delay[d-1];
    end
  end

  // The steps of a pass begin four cycles after its last issue. Each step
  // is decoded a cycle ahead and its controls registered, so that the
  // output store's step path starts from registers.
  pass_record_t step_record;
  logic [2:0]   step_index;
  logic         stepping;
  pass_record_t current;
  logic [2:0]   index_now;
  logic         step_now;
  logic         stepping_next;
  pass_record_t upcoming;
  logic [2:0]   upcoming_index;
  logic         upcoming_valid;

  assign current = delay_valid[3] ? delay[3] : step_record;
  assign index_now = delay_valid[3] ? 3'd0 : step_index;
  assign step_now = delay_valid[3] || stepping;
  assign stepping_next = step_now && (index_now + 3'd1 < current.steps);
  assign upcoming = delay_valid[2] ? delay[2] : current;
  assign upcoming_index = delay_valid[2] ? 3'd0 : index_now + 3'd1;
  assign upcoming_valid = delay_valid[2] || stepping_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      stepping <= 1'b0;
    end else if (step_now) begin
      stepping <= stepping_next;
    end
  end

  always_ff @(posedge clk) begin
    if (step_now) begin
      step_record <= current;
      step_index <= index_now + 3'd1;
    end
  end

  // ==========================================================================
  // Step decode
  // ==========================================================================

  // group of step k of a pass, in the order 3, 2, 0, 1 of the groups it fills
  function automatic logic [1:0] group_of_step(logic [3:0] filled, logic [2:0] step);
    logic [2:0] count;
    logic [1:0] found;
    count = 3'd0;
    found = 2'd3;
    for (int k = 0; k < 4; k++) begin
      logic [1:0] candidate;
      candidate = (k == 0) ? 2'd3 : (k == 1) ? 2'd2 : (k == 2) ? 2'd0 : 2'd1;
      if (filled[candidate]) begin
        if (count == step) found = candidate;
        count = count + 3'd1;
      end
    end
    return found;
  endfunction

  // groups that ask for a step in this cycle: a new pass's step 0 and the
  // next step of the pass before, for the checks only
  logic [3:0] step_request;

  assign step_request =
      (delay_valid[3] ? (4'd1 << group_of_step(GROUPS[(int'(delay[3].prog) * PASSES + int'(delay[3].pass)) * 4 +: 4],
                                               3'd0)) : 4'd0)
    | (stepping ? (4'd1 << group_of_step(GROUPS[(int'(step_record.prog) * PASSES + int'(step_record.pass)) * 4 +: 4],
                                         step_index)) : 4'd0);

  // Groups are taken in the order 3, 2, 0, 1. Step 0 reads its group
  // straight from the accumulators, and later steps read the capture.
  logic [1:0] group;
  logic       inverse_step;
  logic [5:0] source;
  logic       paired;
  logic       writes;
  logic       rings;
  logic [2:0] even;
  logic [3:0] beat [4];

  always_comb begin
    inverse_step = upcoming.prog >= 4'(PROG_I8) && upcoming.prog <= 4'(PROG_I64);
    group = group_of_step(GROUPS[(int'(upcoming.prog) * PASSES + int'(upcoming.pass)) * 4 +: 4], upcoming_index);

    source = '0;
    paired = 1'b0;
    writes = 1'b1;
    rings = 1'b0;
    even = '0;
    for (int l = 0; l < 4; l++) begin
      beat[l] = STEP_BEATS[((int'(upcoming.prog) * PASSES + int'(upcoming.pass)) * 4 + int'(group)) * 16 + 4 * l +: 4];
    end

    if (inverse_step && upcoming.pass == 2'd0) begin
      // core and lowest fold in step 0, whose E8 goes into the rings, then
      // the two groups of the next fold against the two E8 words
      paired = 1'b1;
      case (upcoming_index)
        3'd0: begin
          source = 6'b000010;
          even = 3'b100;
          rings = upcoming.prog != 4'(PROG_I8);
          writes = upcoming.prog == 4'(PROG_I8);
          beat[0] = 4'd0;
          beat[1] = 4'd1;
        end
        3'd1: begin
          source = 6'b010000;
          even = 3'b001;
          rings = upcoming.prog != 4'(PROG_I16);
          writes = upcoming.prog == 4'(PROG_I16);
          beat[0] = 4'd0;
          beat[1] = 4'd3;
        end
        default: begin
          source = 6'b100000;
          even = 3'b010;
          rings = upcoming.prog != 4'(PROG_I16);
          writes = upcoming.prog == 4'(PROG_I16);
          beat[0] = 4'd2;
          beat[1] = 4'd1;
        end
      endcase
    end else if (inverse_step) begin
      paired = 1'b1;
      case (upcoming_index)
        3'd0:    source = 6'b000001;
        3'd1:    source = 6'b001000;
        3'd2:    source = 6'b010000;
        default: source = 6'b100000;
      endcase
      if (upcoming.prog == 4'(PROG_I64) && upcoming.pass == 2'd3) begin
        even = 3'b010;
      end else if (upcoming.prog == 4'(PROG_I64) && upcoming.pass == 2'd2) begin
        even = 3'b001;
      end else begin
        even = upcoming_index[1] ? 3'b010 : 3'b001;
      end
      rings = upcoming.prog == 4'(PROG_I64) && upcoming.pass == 2'd1;
      writes = !rings;
      // store beats of the sums and of the differences of each output step
      case ({upcoming.prog == 4'(PROG_I64), upcoming.pass == 2'd3, upcoming_index[1:0]})
        4'b0000: {beat[0], beat[1]} = {4'd0, 4'd7};
        4'b0001: {beat[0], beat[1]} = {4'd6, 4'd1};
        4'b0010: {beat[0], beat[1]} = {4'd4, 4'd3};
        4'b0011: {beat[0], beat[1]} = {4'd2, 4'd5};
        4'b1000: {beat[0], beat[1]} = {4'd0, 4'd15};
        4'b1001: {beat[0], beat[1]} = {4'd14, 4'd1};
        4'b1010: {beat[0], beat[1]} = {4'd12, 4'd3};
        4'b1011: {beat[0], beat[1]} = {4'd2, 4'd13};
        4'b1100: {beat[0], beat[1]} = {4'd8, 4'd7};
        4'b1101: {beat[0], beat[1]} = {4'd6, 4'd9};
        4'b1110: {beat[0], beat[1]} = {4'd4, 4'd11};
        default: {beat[0], beat[1]} = {4'd10, 4'd5};
      endcase
    end else if (upcoming.matrix_inverse) begin
      // one beat in natural order on the sum side, or reversed on the difference side
      paired = 1'b1;
      beat[0] = (upcoming.prog == 4'(PROG_M32)) ? {1'b0, upcoming.pass[0], group} : {2'b00, group};
      beat[1] = 4'd15;
      if (upcoming.reverse) begin
        beat[1] = 4'((1 << (prog_log2n(int'(upcoming.prog)) - 2)) - 1) - beat[0];
        beat[0] = 4'd15;
      end
      case ({upcoming_index == 3'd0, group})
        3'b111:  source = 6'b000001;
        3'b110:  source = 6'b000010;
        3'b100:  source = 6'b000100;
        3'b010:  source = 6'b001000;
        3'b000:  source = 6'b010000;
        default: source = 6'b100000;
      endcase
    end else begin
      case ({upcoming_index == 3'd0, group})
        3'b111:  source = 6'b000001;
        3'b110:  source = 6'b000010;
        3'b100:  source = 6'b000100;
        3'b010:  source = 6'b001000;
        3'b000:  source = 6'b010000;
        default: source = 6'b100000;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
      capture <= 1'b0;
      write_rings <= 1'b0;
      {select_core, select_differences, select_sums} <= '0;
    end else begin
      step_valid <= upcoming_valid;
      capture <= delay_valid[2];
      write_rings <= upcoming_valid && rings;
      {select_core, select_differences, select_sums} <= upcoming_valid ? even : 3'b000;
    end
  end

  always_ff @(posedge clk) begin
    if (upcoming_valid) begin
      step_source <= source;
      step_paired <= paired;
      step_write <= writes;
      step_beat <= beat;
      step_swap <= core_swap(int'(upcoming.prog)) && pass_core(int'(upcoming.prog), int'(upcoming.pass));
      step_wide <= prog_log2n(int'(upcoming.prog)) >= 5;
      step_shift <= upcoming.shift;
      step_base <= upcoming.base;
      step_beats_out <= upcoming.beats_out;
      step_commit <= (upcoming_index + 3'd1 == upcoming.steps) ? upcoming.commit : 5'd0;
    end
  end

  assign busy = active || (queue_count != 4'd0) || entering || sel_valid || (delay_valid != 4'd0) || stepping || step_valid;

endmodule
