// ============================================================================
// array_program_pkg.sv   Pass program of the transform array
// ============================================================================

package array_program_pkg;

  // ==========================================================================
  // Programs, coefficient sets and modes
  // ==========================================================================

  localparam int PROG_F8   = 0;
  localparam int PROG_F16  = 1;
  localparam int PROG_F32  = 2;
  localparam int PROG_F64K = 3;
  localparam int PROG_F64F = 4;
  localparam int PROG_I8   = 5;
  localparam int PROG_I16  = 6;
  localparam int PROG_I32  = 7;
  localparam int PROG_I64  = 8;
  localparam int PROG_M8   = 9;
  localparam int PROG_M16  = 10;
  localparam int PROG_M32  = 11;
  localparam int PROGS     = 12;

  // DCT-II sets share the program number, and the matrix sets follow.
  // DCT-VIII lines read the DST-VII rows, except forward lines of 8 points.
  localparam int SET_DST7_FORWARD   = 9;
  localparam int SET_DST7_INVERSE   = 12;
  localparam int SET_DCT8_FORWARD_8 = 15;
  localparam int SETS               = 16;

  localparam int PASSES = 4;
  localparam int PHASES = 2;

  localparam int MODE_16 = 0;
  localparam int MODE_8  = 1;
  localparam int MODE_4  = 2;
  localparam int MODE_4L = 3;

  // ==========================================================================
  // Program structure
  // ==========================================================================

  function automatic int prog_log2n(int prog);
    case (prog)
      PROG_F8, PROG_I8, PROG_M8:    return 3;
      PROG_F16, PROG_I16, PROG_M16: return 4;
      PROG_F32, PROG_I32, PROG_M32: return 5;
      default:                      return 6;
    endcase
  endfunction

  function automatic bit prog_forward(int prog);
    return prog <= PROG_F64F;
  endfunction

  function automatic bit prog_inverse(int prog);
    return prog >= PROG_I8 && prog <= PROG_I64;
  endfunction

  function automatic bit prog_matrix(int prog);
    return prog >= PROG_M8;
  endfunction

  function automatic int set_prog(int set);
    if (set < PROG_M8) return set;
    if (set == SET_DCT8_FORWARD_8) return PROG_M8;
    return PROG_M8 + (set - PROG_M8) % 3;
  endfunction

  // the second half of a 32-point matrix is a pass of its own
  function automatic int pass_count(int prog);
    case (prog)
      PROG_F32, PROG_I32, PROG_M32: return 2;
      PROG_F64K:                    return 3;
      PROG_F64F, PROG_I64:          return 4;
      default:                      return 1;
    endcase
  endfunction

  function automatic int phase_count(int prog, int pass);
    case (prog)
      PROG_F16, PROG_I16: return 2;
      PROG_F32:           return (pass == 1) ? 2 : 1;
      PROG_I32, PROG_I64: return (pass == 0) ? 2 : 1;
      PROG_F64K:          return (pass == 2) ? 2 : 1;
      PROG_F64F:          return (pass == 3) ? 2 : 1;
      default:            return 1;
    endcase
  endfunction

  // fold level of the phase's file, 1 for the top file
  function automatic int phase_level(int prog, int pass, int phase);
    case (prog)
      PROG_F16:  return phase + 1;
      PROG_I16:  return (phase == 0) ? 2 : 1;
      PROG_F32:  return (pass == 0) ? 1 : phase + 2;
      PROG_I32:  return (pass == 1) ? 1 : ((phase == 0) ? 3 : 2);
      PROG_F64K: return (pass == 0) ? 1 : ((pass == 1) ? 2 : phase + 3);
      PROG_F64F: return (pass <= 1) ? 1 : ((pass == 2) ? 2 : phase + 3);
      PROG_I64:  return (pass == 0) ? ((phase == 0) ? 4 : 3) : ((pass == 1) ? 2 : 1);
      default:   return 1;
    endcase
  endfunction

  function automatic int phase_mode(int prog, int pass, int phase);
    case (prog)
      PROG_F8, PROG_I8: return MODE_4;
      PROG_F16:         return (phase == 0) ? MODE_8 : MODE_4;
      PROG_I16:         return (phase == 0) ? MODE_4 : MODE_8;
      PROG_F32:         return (pass == 0) ? MODE_16 : ((phase == 0) ? MODE_8 : MODE_4);
      PROG_I32:         return (pass == 1) ? MODE_16 : ((phase == 0) ? MODE_4 : MODE_8);
      PROG_F64K:        return (pass == 0) ? MODE_16 : ((pass == 1) ? MODE_8 : ((phase == 0) ? MODE_4L : MODE_4));
      PROG_F64F:        return (pass <= 2) ? MODE_16 : ((phase == 0) ? MODE_8 : MODE_4);
      PROG_I64:         return (pass == 0) ? ((phase == 0) ? MODE_4 : MODE_8) : MODE_16;
      PROG_M8:          return MODE_8;
      default:          return MODE_16;
    endcase
  endfunction

  function automatic int mode_operands(int mode);
    case (mode)
      MODE_16: return 1;
      MODE_8:  return 2;
      default: return 4;
    endcase
  endfunction

  // accumulator groups that a mode fills, and a group's rank among them
  function automatic bit mode_group(int mode, int group);
    case (mode)
      MODE_16: return 1'b1;
      MODE_8:  return group < 2;
      MODE_4:  return group == 2;
      default: return group == 0;
    endcase
  endfunction

  function automatic int mode_rank(int mode, int group);
    return (mode == MODE_16 || mode == MODE_8) ? group : 0;
  endfunction

  function automatic bit pass_core(int prog, int pass);
    case (prog)
      PROG_F8, PROG_F16, PROG_I8, PROG_I16, PROG_I32, PROG_I64: return pass == 0;
      PROG_F32:                                                 return pass == 1;
      PROG_F64K:                                                return pass == 2;
      PROG_F64F:                                                return pass == 3;
      default:                                                  return 1'b0;
    endcase
  endfunction

  // first halves of a two-half phase read without freeing
  function automatic bit pass_frees(int prog, int pass, bit two_halves);
    case (prog)
      PROG_F64F: return pass != 0;
      PROG_I64:  return pass != 2;
      PROG_M32:  return pass != 0 || !two_halves;
      default:   return 1'b1;
    endcase
  endfunction

  function automatic bit pass_reserves(int prog, int pass);
    case (prog)
      PROG_I32: return pass == 1;
      PROG_I64: return pass == 2;
      default:  return pass == 0;
    endcase
  endfunction

  // ==========================================================================
  // Phase lengths
  // ==========================================================================

  // inputs of a level below n_in: odd multiples of 2^(level - 1)
  function automatic int level_inputs(int log2n, int level, bit inverse, int n_in);
    int spacing;
    if (!inverse) return (1 << log2n) >> level;
    spacing = 1 << (level - 1);
    return ((n_in + spacing - 1) / spacing) / 2;
  endfunction

  function automatic int phase_cycles(int prog, int pass, int phase, int n_in);
    int log2n;
    int mode;
    int inputs;
    int cycles;
    log2n = prog_log2n(prog);
    mode = phase_mode(prog, pass, phase);
    if (prog_matrix(prog)) begin
      inputs = n_in;
    end else begin
      inputs = level_inputs(log2n, phase_level(prog, pass, phase), prog_inverse(prog), n_in);
    end
    cycles = (inputs + mode_operands(mode) - 1) / mode_operands(mode);
    return (cycles < 1) ? 1 : cycles;
  endfunction

  function automatic int phase_rows(int prog, int pass, int phase);
    if (pass >= pass_count(prog) || phase >= phase_count(prog, pass)) return 0;
    return phase_cycles(prog, pass, phase, 1 << prog_log2n(prog));
  endfunction

  // words of one line in the file of a level
  function automatic int level_words(int log2n, int level, bit matrix, bit inverse, int n_in);
    int spacing;
    int words;
    if (matrix) return (n_in + 3) / 4;
    if (!inverse) return (log2n - level >= 3) ? (1 << (log2n - level - 2)) : 1;
    spacing = 1 << (level - 1);
    words = 0;
    for (int j = 0; j < 8; j++) begin
      if (spacing * (8 * j + 1) < n_in && 4 * j < ((1 << log2n) >> level)) words++;
    end
    return words;
  endfunction

  // ==========================================================================
  // Output positions
  // ==========================================================================

  // Lane k of a line's beat b lies in bank (k + rotation) mod 4, and a step
  // puts the result of value v on its lane v.
  function automatic int rotation(int log2n, int beat);
    if (log2n >= 5) return (beat / 2 + beat / 8) % 4;
    return beat % 4;
  endfunction

  function automatic int position_value(int log2n, int position);
    return (position % 4 + rotation(log2n, position / 4)) % 4;
  endfunction

  // positions that a forward or matrix phase computes
  function automatic bit phase_output(int prog, int pass, int phase, int position);
    int level;
    int spacing;
    if (prog_matrix(prog)) begin
      if (prog == PROG_M32) return (position / 16) == pass;
      return 1'b1;
    end
    level = phase_level(prog, pass, phase);
    spacing = 1 << (level - 1);
    if (position % (2 * spacing) != spacing) return 1'b0;
    if ((prog == PROG_F64K || (prog == PROG_F64F && pass == 0)) && level <= 3) return position < 32;
    if (prog == PROG_F64F && pass == 1) return position >= 32;
    return 1'b1;
  endfunction

  // Inverse matrix passes keep each beat's results in natural order in one
  // group, which the step writes through a rotator.
  function automatic int matrix_inverse_position(int prog, int pass, int acc);
    return ((prog == PROG_M32) ? 16 * pass : 0) + acc;
  endfunction

  // Position of the result in each accumulator of each pass, or -1 (a core
  // group gives position j * N / 4 in accumulator 12 + j). The positions are
  // found in one walk over the outputs of each pass, because a search per
  // accumulator overruns the step limit of constant evaluation in some front
  // ends. Builders pass the table on as an argument and never keep it in a
  // package parameter, which some simulators evaluate again at every use.
  localparam int ACC_TABLE_W = PROGS * PASSES * 16 * 7;

  function automatic logic [ACC_TABLE_W-1:0] build_acc_positions();
    logic [ACC_TABLE_W-1:0] positions;
    positions = '1;
    for (int prog = 0; prog < PROGS; prog++) begin
      for (int pass = 0; pass < PASSES; pass++) begin
        int log2n;
        int first;
        logic [3:0] claimed;
        log2n = prog_log2n(prog);
        first = (prog * PASSES + pass) * 16;
        claimed = 4'b0000;

        // the first phase that fills a group places it
        for (int phase = 0; phase < phase_count(prog, pass); phase++) begin
          int mode;
          logic [3:0][6:0] seen;
          mode = phase_mode(prog, pass, phase);
          seen = '0;
          for (int position = 0; position < (1 << log2n); position++) begin
            if (phase_output(prog, pass, phase, position)) begin
              int lane;
              lane = position_value(log2n, position);
              for (int group = 0; group < 4; group++) begin
                if (!claimed[group] && mode_group(mode, group) && seen[lane] == mode_rank(mode, group)) begin
                  positions[(first + 4 * group + lane) * 7 +: 7] = 7'(position);
                end
              end
              seen[lane] = seen[lane] + 7'd1;
            end
          end
          for (int group = 0; group < 4; group++) begin
            if (mode_group(mode, group)) claimed[group] = 1'b1;
          end
        end

        // core group
        if (!claimed[3] && pass_core(prog, pass)) begin
          for (int lane = 0; lane < 4; lane++) begin
            positions[(first + 12 + lane) * 7 +: 7] = 7'(lane << (log2n - 2));
          end
        end
      end
    end
    return positions;
  endfunction

  function automatic int acc_position(logic [ACC_TABLE_W-1:0] positions, int prog, int pass, int acc);
    return int'($signed(positions[((prog * PASSES + pass) * 16 + acc) * 7 +: 7]));
  endfunction

  // a forward core reaches group 3 with lanes 1 and 2 exchanged at 8 and 64 points
  function automatic bit core_swap(int prog);
    return prog == PROG_F8 || prog == PROG_F64K || prog == PROG_F64F;
  endfunction

  // Odd-part index and sign in accumulator acc of an inverse DCT-II pass.
  // A step pairs a natural even word with the odd part in order, and a word
  // in reverse order with the odd part reversed. Output steps negate the
  // reversed odd part so that their sums land in a natural beat.
  function automatic int inverse_index(int prog, int pass, int acc);
    int group;
    int lane;
    group = acc / 4;
    lane = acc % 4;
    if (pass == 0) begin
      case (group)
        2:       return lane;
        0:       return (prog == PROG_I8) ? -1 : lane;
        1:       return (prog == PROG_I8) ? -1 : 7 - lane;
        default: return -1;
      endcase
    end
    if ((prog == PROG_I32 && pass == 1) || (prog == PROG_I64 && pass >= 1 && pass <= 2)) begin
      case (group)
        3:       return lane;
        2:       return 7 - lane;
        0:       return 15 - lane;
        default: return 8 + lane;
      endcase
    end
    case (group)
      3:       return 31 - lane;
      2:       return 24 + lane;
      0:       return 16 + lane;
      default: return 23 - lane;
    endcase
  endfunction

  function automatic int inverse_sign(int prog, int pass, int acc);
    int group;
    group = acc / 4;
    if (pass == 0) return (prog == PROG_I16 && group == 1) ? -1 : 1;
    if (prog == PROG_I64 && pass == 1) return 1;
    if ((prog == PROG_I32 && pass == 1) || (prog == PROG_I64 && pass == 2)) return (group == 2 || group == 0) ? -1 : 1;
    return (group == 3 || group == 1) ? -1 : 1;
  endfunction

  // ==========================================================================
  // Coefficient rows
  // ==========================================================================

  // Lane orders of a row as its multipliers read it
  localparam int LANES_DIRECT     = 0;
  localparam int LANES_TRANSPOSED = 1;
  localparam int LANES_UPPER      = 2;
  localparam int LANES_FOLD2      = 3;

  function automatic int phase_id(int set, int pass, int phase);
    return (set * PASSES + pass) * PHASES + phase;
  endfunction

  // Phase whose rows a phase reads. The odd part of the DCT-II is
  // symmetric, so passes B, C1 and C2 of an inverse 32- or 64-point line
  // read the forward fold-1 rows of the same outputs, transposed, and fold 2
  // of a forward 64-point line reads the 32-point fold-1 rows. Other phases
  // share rows that are equal up to the sign of whole groups.
  function automatic int row_owner(int set, int pass, int phase);
    if (set == PROG_F64F && pass == 0) return phase_id(PROG_F64K, 0, 0);
    if (set == PROG_F64F && pass == 3 && phase == 1) return phase_id(PROG_F64K, 2, 1);
    if (set >= PROG_I16 && set <= PROG_I64 && pass == 0 && phase == 0) return phase_id(PROG_I8, 0, 0);
    if (set >= PROG_I32 && set <= PROG_I64 && pass == 0 && phase == 1) return phase_id(PROG_I16, 0, 1);
    if (set == PROG_I32 && pass == 1) return phase_id(PROG_F32, 0, 0);
    if (set == PROG_I64 && pass == 1) return phase_id(PROG_F32, 0, 0);
    if (set == PROG_I64 && pass == 2) return phase_id(PROG_F64K, 0, 0);
    if (set == PROG_I64 && pass == 3) return phase_id(PROG_F64F, 1, 0);
    if (set == PROG_F64F && pass == 2) return phase_id(PROG_F32, 0, 0);
    return phase_id(set, pass, phase);
  endfunction

  function automatic int row_lanes(int set, int pass);
    if (set == PROG_I64 && pass == 3) return LANES_UPPER;
    if (set == PROG_F64F && pass == 2) return LANES_FOLD2;
    if ((set == PROG_I32 || set == PROG_I64) && pass >= 1) return LANES_TRANSPOSED;
    return LANES_DIRECT;
  endfunction

  // A transposed phase reads input k from the forward row of sample k,
  // which is the row of fold-1 word order reversed. Fold 2 of a 64-point
  // line reads its differences in reverse lane order.
  function automatic int row_order(int set, int pass);
    int owner_set;
    if (row_lanes(set, pass) == LANES_DIRECT) return 0;
    if (row_lanes(set, pass) == LANES_FOLD2) return 3;
    owner_set = row_owner(set, pass, 0) / (PASSES * PHASES);
    return ((1 << prog_log2n(owner_set)) / 8 - 1) << 2;
  endfunction

  // lane of the owner's row that multiplier m reads
  function automatic int owner_lane(logic [ACC_TABLE_W-1:0] positions, int lanes, int m);
    int inverse_prog;
    int inverse_pass;
    int forward_prog;
    int forward_pass;
    int wanted;
    inverse_prog = (lanes == LANES_UPPER) ? PROG_I64 : PROG_I32;
    inverse_pass = (lanes == LANES_UPPER) ? 3 : 1;
    forward_prog = (lanes == LANES_UPPER) ? PROG_F64F : PROG_F32;
    forward_pass = (lanes == LANES_UPPER) ? 1 : 0;
    if (lanes == LANES_DIRECT) return m;
    if (lanes == LANES_FOLD2) begin
      wanted = acc_position(positions, PROG_F64F, 2, m) / 2;
    end else begin
      wanted = 2 * inverse_index(inverse_prog, inverse_pass, m) + 1;
    end
    for (int source = 0; source < 16; source++) begin
      if (acc_position(positions, forward_prog, forward_pass, source) == wanted) return source;
    end
    return -1;
  endfunction

  // accumulator group that multiplier group g adds into
  function automatic int mode_acc_group(int mode, int group);
    case (mode)
      MODE_16: return group;
      MODE_8:  return group % 2;
      MODE_4:  return 2;
      default: return 0;
    endcase
  endfunction

  // sign that a phase puts on the coefficients of an accumulator group
  function automatic int phase_sign(int set, int pass, int phase, int acc_group);
    int prog;
    prog = set_prog(set);
    if (prog_inverse(prog)) return inverse_sign(prog, pass, 4 * acc_group);
    if (prog_forward(prog) && phase_level(prog, pass, phase) != 1) return -1;
    return 1;
  endfunction

  // multiplier groups negated against the owner's rows
  function automatic logic [3:0] row_negate(int set, int pass, int phase);
    int owner;
    int owner_set;
    int owner_pass;
    int owner_phase;
    int mode;
    logic [3:0] negate;
    owner = row_owner(set, pass, phase);
    owner_set = owner / (PASSES * PHASES);
    owner_pass = (owner / PHASES) % PASSES;
    owner_phase = owner % PHASES;
    mode = phase_mode(set_prog(set), pass, phase);
    for (int g = 0; g < 4; g++) begin
      int acc_group;
      int owner_acc_group;
      acc_group = mode_acc_group(mode, g);
      owner_acc_group = mode_acc_group(phase_mode(set_prog(owner_set), owner_pass, owner_phase), g);
      negate[g] = phase_sign(set, pass, phase, acc_group)
               != phase_sign(owner_set, owner_pass, owner_phase, owner_acc_group);
    end
    return negate;
  endfunction

  // first row of each phase, counting only the phases that own their rows
  localparam int BASE_TABLE_W = SETS * PASSES * PHASES * 10;

  function automatic logic [BASE_TABLE_W-1:0] build_row_bases();
    logic [BASE_TABLE_W-1:0] bases;
    int base;
    base = 0;
    for (int s = 0; s < SETS; s++) begin
      for (int p = 0; p < PASSES; p++) begin
        for (int f = 0; f < PHASES; f++) begin
          bases[phase_id(s, p, f) * 10 +: 10] = 10'(base);
          if (row_owner(s, p, f) == phase_id(s, p, f)) base += phase_rows(set_prog(s), p, f);
        end
      end
    end
    return bases;
  endfunction

  function automatic int row_base(logic [BASE_TABLE_W-1:0] bases, int set, int pass, int phase);
    return int'(bases[row_owner(set, pass, phase) * 10 +: 10]);
  endfunction

endpackage
