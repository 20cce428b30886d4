// ============================================================================
// array_control.sv   Pass sequencer of the transform array
// ============================================================================

module array_control
  import argon_tq_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // line store
  input  logic             x_full,
  input  line_cmd_t        x_cmd,
  input  logic             x_half,
  input  logic             x_wide,
  input  logic [6:0]       x_count,
  output logic             take_long,
  output logic             take_line4,
  output logic             compute_active,
  output logic             compute_half,
  output logic             compute_wide,

  // result ring
  input  logic [4:0]       ring_free,
  input  logic [3:0]       ring_next,
  input  logic             lines_full,
  output logic             reserve,
  output logic [4:0]       reserve_beats,
  output logic [LINE_TAG_W-1:0] reserve_tag,

  // operation of this cycle, read from the tables and the line store
  output logic             launch,
  output logic [8:0]       launch_row,
  output logic             launch_negate_odd,
  output logic             launch_negate_all,
  output logic             launch_core,
  output logic [1:0]       launch_mode,
  output logic             launch_inverse,
  output logic             read_half,
  output logic [5:0]       read_entry [4],
  output logic [3:0]       read_mask,
  output logic [5:0]       core_entry [4],
  output logic [3:0]       core_mask,

  // operation registered for the multipliers
  output logic             op_valid,
  output logic             op_first,
  output logic             op_last,
  output logic [1:0]       op_mode,
  output logic [1:0]       op_kind,
  output logic             op_half,
  output logic             op_line_end,
  output logic [2:0]       op_log2n,
  output logic             op_inverse,
  output logic [1:0]       op_ttype,
  output logic [6:0]       op_n_out,
  output logic [3:0]       op_shift,
  output logic [3:0]       op_base,

  output logic             busy
);

  // pass kinds
  localparam logic [1:0] PASS_MERGED = 2'd0;
  localparam logic [1:0] PASS_L32    = 2'd1;
  localparam logic [1:0] PASS_L64    = 2'd2;
  localparam logic [1:0] PASS_FULL   = 2'd3;

  // multiplier modes: outputs per pass
  localparam logic [1:0] MODE_16 = 2'd0;
  localparam logic [1:0] MODE_8  = 2'd1;
  localparam logic [1:0] MODE_4  = 2'd2;
  localparam logic [1:0] MODE_4L = 2'd3;

  // a 4-point line waits this long after the last long operation
  localparam logic [3:0] QUIET_CYCLES = 4'd8;

  logic        active;
  line_cmd_t   line;
  logic        line_half;
  logic        line_wide;
  logic        line_far;
  logic [6:0]  line_count;
  logic [3:0]  line_base;
  logic [1:0]  kind;
  logic        half;
  logic        sub;
  logic [5:0]  cycle;
  logic [2:0]  drain_count;
  logic [3:0]  quiet_count;

  // ==========================================================================
  // Pass program
  // ==========================================================================

  logic        inverse;
  logic        dct2;
  logic        dct8;
  logic [6:0]  size;
  logic [5:0]  cycles;
  logic        sub_end;
  logic        pass_end;
  logic [1:0]  next_kind;
  logic        next_half;
  logic        next_done;
  logic        line_end;
  logic        reserve_pass;
  logic        op_reserve;
  logic [4:0]  line_beats;
  logic        first;
  logic        core;
  logic [1:0]  mode;
  logic [2:0]  drain_steps;
  logic        stall;
  logic        final_now;
  logic        x_line4;

  assign inverse = line.inverse;
  assign dct2 = (line.ttype == TR_DCT2);
  assign dct8 = (line.ttype == TR_DCT8);
  assign size = 7'd1 << line.log2n;
  assign line_beats = 5'(line.n_out >> 2);

  // A forward 64-point line runs its top level first, so that it can start
  // while the store still butterflies the lower levels and can free its far
  // half early. With 32 or fewer outputs its lower levels compute only the
  // kept outputs.
  logic wide_forward;
  logic kept_half;

  assign wide_forward = dct2 && !inverse && (line.log2n == 3'd6);
  assign kept_half = wide_forward && (line.n_out <= 7'd32);

  always_comb begin
    case (kind)
      PASS_MERGED: cycles = sub ? 6'd1 : (kept_half ? 6'd2 : 6'd4);
      PASS_L32: cycles = kept_half ? 6'd8 : !inverse ? 6'd16 : (line.log2n == 3'd5 ? 6'(line.n_in >> 1) : 6'(line.n_in >> 2));
      PASS_L64: cycles = !inverse ? 6'd32 : 6'(line.n_in >> 1);
      default: cycles = (line.log2n == 3'd3) ? 6'd4 : (!inverse ? 6'(size) : 6'(line.n_in));
    endcase
  end

  assign sub_end = (cycle == cycles - 6'd1);
  assign pass_end = sub_end && !(kind == PASS_MERGED && !sub);

  always_comb begin
    next_kind = kind;
    next_half = 1'b0;
    next_done = 1'b1;
    case (kind)
      PASS_MERGED: begin
        next_kind = PASS_L32;
        next_done = wide_forward || (line.log2n < 3'd5);
      end
      PASS_L32: begin
        next_kind = wide_forward ? PASS_MERGED : PASS_L64;
        next_done = !wide_forward && (line.log2n != 3'd6);
      end
      PASS_L64: begin
        next_half = !half && (inverse || line.n_out > 7'd32);
        next_kind = next_half ? PASS_L64 : PASS_L32;
        next_done = !next_half && !wide_forward;
      end
      default: begin
        next_half = 1'b1;
        next_done = half || line.log2n != 3'd5 || !(inverse || line.n_out > 7'd16);
      end
    endcase
  end

  assign line_end = pass_end && next_done;

  // the pass whose results first go to the ring reserves the line's beats
  always_comb begin
    if (!dct2) begin
      reserve_pass = !half;
    end else if (!inverse) begin
      reserve_pass = wide_forward ? (kind == PASS_L64 && !half) : (kind == PASS_MERGED);
    end else if (line.log2n <= 3'd4) begin
      reserve_pass = (kind == PASS_MERGED);
    end else if (line.log2n == 3'd5) begin
      reserve_pass = (kind == PASS_L32);
    end else begin
      reserve_pass = (kind == PASS_L64) && !half;
    end
  end

  assign op_reserve = pass_end && reserve_pass;
  assign first = (cycle == 6'd0) && (kind != PASS_MERGED || sub == (line.log2n < 3'd4));
  assign core = (kind == PASS_MERGED) && first;

  always_comb begin
    case (kind)
      PASS_MERGED: mode = sub ? MODE_4 : (kept_half ? MODE_4L : MODE_8);
      PASS_L32: mode = kept_half ? MODE_8 : MODE_16;
      PASS_FULL: mode = (line.log2n == 3'd3) ? MODE_8 : MODE_16;
      default: mode = MODE_16;
    endcase
  end

  always_comb begin
    case (kind)
      PASS_MERGED: drain_steps = inverse ? (line.log2n >= 3'd4 ? 3'd3 : 3'd1) : (kept_half ? 3'd3 : (line.log2n >= 3'd4 ? 3'd4 : 3'd2));
      PASS_L32: drain_steps = kept_half ? 3'd2 : 3'd4;
      PASS_FULL: drain_steps = (line.log2n == 3'd3) ? 3'd2 : 3'd4;
      default: drain_steps = 3'd4;
    endcase
  end

  // ==========================================================================
  // Table row and store addresses
  // ==========================================================================

  logic [5:0] quad_base;
  logic [5:0] mirror;

  assign quad_base = {cycle[5:2], 2'b00};
  assign mirror = 6'(size - 7'd1);

  always_comb begin
    case (kind)
      PASS_MERGED: launch_row = sub ? 9'd84 : (kept_half ? 9'd261 : 9'd80) + 9'(cycle);
      PASS_L32: launch_row = (kept_half ? 9'd253 : 9'd64) + 9'(cycle);
      PASS_L64: launch_row = {3'b000, half, 5'(cycle)};
      default: begin
        if (line.log2n == 3'd5) begin
          launch_row = (inverse ? 9'd169 : 9'd85) + {3'b000, half, 5'(cycle)};
        end else if (line.log2n == 3'd4) begin
          launch_row = (inverse ? 9'd233 : 9'd149) + 9'(cycle);
        end else begin
          launch_row = (inverse ? 9'd249 : 9'd165) + 9'(cycle);
        end
      end
    endcase
  end

  // forward operands sit by level in the butterflied buffer, inverse ones in input order
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      read_entry[g] = '0;
    end
    case (kind)
      PASS_MERGED: begin
        if (!sub && kept_half) begin
          for (int g = 0; g < 4; g++) begin
            read_entry[g] = (cycle[0] ? 6'd8 : 6'd12) + 6'(g);
          end
        end else if (!sub && !inverse) begin
          read_entry[0] = 6'd12 + cycle;
          read_entry[1] = 6'd8 + cycle;
        end else if (!sub) begin
          read_entry[0] = 6'(((7'd2 * 7'(cycle)) + 7'd1) << (line.log2n - 3'd4));
          read_entry[1] = 6'(((7'd2 * 7'(cycle)) + 7'd9) << (line.log2n - 3'd4));
        end else begin
          for (int g = 0; g < 4; g++) begin
            read_entry[g] = !inverse ? 6'(4 + g) : 6'(((7'd2 * 7'(g)) + 7'd1) << (line.log2n - 3'd3));
          end
        end
      end
      PASS_L32: begin
        if (kept_half) begin
          read_entry[0] = 6'd28 - quad_base + {4'b0000, cycle[1:0]};
          read_entry[1] = 6'd20 - quad_base + {4'b0000, cycle[1:0]};
        end else if (!inverse) begin
          read_entry[0] = 6'd28 - quad_base + {4'b0000, cycle[1:0]};
        end else if (line.log2n == 3'd5) begin
          read_entry[0] = {cycle[4:0], 1'b1};
        end else begin
          read_entry[0] = {cycle[3:0], 2'b10};
        end
      end
      PASS_L64: begin
        if (!inverse) begin
          read_entry[0] = 6'd60 - quad_base + {4'b0000, cycle[1:0]};
        end else begin
          read_entry[0] = {cycle[4:0], 1'b1};
        end
      end
      default: begin
        if (line.log2n == 3'd3) begin
          read_entry[0] = (dct8 && !inverse) ? 6'd7 - cycle : cycle;
          read_entry[1] = (dct8 && !inverse) ? 6'd3 - cycle : 6'd4 + cycle;
        end else begin
          read_entry[0] = (dct8 && !inverse) ? mirror - cycle : cycle;
        end
      end
    endcase
  end


  // input order keeps zeros beyond the last beat out of the store
  logic natural;

  assign natural = !(dct2 && !inverse);
  assign read_half = line_half;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      read_mask[g] = natural && (7'(read_entry[g]) >= line_count);
    end
  end

  // core entries depend on the line alone, so they are set when it starts
  always_ff @(posedge clk) begin
    if (take_long) begin
      for (int g = 0; g < 4; g++) begin
        logic [5:0] entry;
        entry = x_cmd.inverse ? 6'(g << (x_cmd.log2n - 3'd2)) : 6'(g);
        core_entry[g] <= entry;
        core_mask[g] <= (x_cmd.ttype != TR_DCT2 || x_cmd.inverse) && (7'(entry) >= x_count);
      end
    end
  end

  // ==========================================================================
  // Issue and line start
  // ==========================================================================

  assign stall = active && pass_end && ((drain_count > 3'd1) || (op_reserve && ((ring_free < line_beats) || lines_full)));
  assign launch = active && !stall;
  assign final_now = launch && line_end;
  assign x_line4 = (x_cmd.log2n == 3'd2);
  assign take_long = x_full && !x_line4 && (!active || final_now);
  assign take_line4 = x_full && x_line4 && !active && (quiet_count == 4'd0) && (ring_free != 5'd0) && !lines_full;
  assign reserve = (launch && op_reserve) || take_line4;
  assign reserve_beats = take_line4 ? 5'd1 : line_beats;
  assign reserve_tag = take_line4 ? x_cmd.tag : line.tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (take_long) begin
      active <= 1'b1;
    end else if (final_now) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_long) begin
      line <= x_cmd;
      line_half <= x_half;
      line_wide <= x_wide;
      line_far <= x_wide;
      line_count <= x_count;
      if (x_cmd.ttype != TR_DCT2) begin
        kind <= PASS_FULL;
      end else if (!x_cmd.inverse && x_cmd.log2n == 3'd6) begin
        kind <= PASS_L64;
      end else begin
        kind <= PASS_MERGED;
      end
      half <= 1'b0;
      sub <= (x_cmd.log2n < 3'd4);
      cycle <= '0;
    end else if (launch && sub_end && kind == PASS_MERGED && !sub) begin
      sub <= 1'b1;
      cycle <= '0;
    end else if (launch && sub_end) begin
      kind <= next_kind;
      half <= next_half;
      sub <= (line.log2n < 3'd4);
      cycle <= '0;
    end else if (launch) begin
      cycle <= cycle + 6'd1;
    end
    if (launch && op_reserve) begin
      line_base <= ring_next;
    end
    if (launch && pass_end && kind == PASS_L64 && next_kind == PASS_L32) begin
      line_far <= 1'b0;
    end
  end

  // a pass may end only once the drain has taken the previous one
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_count <= '0;
      quiet_count <= '0;
    end else begin
      if (launch && pass_end) begin
        drain_count <= drain_steps;
      end else if (drain_count != 3'd0) begin
        drain_count <= drain_count - 3'd1;
      end
      if (launch) begin
        quiet_count <= QUIET_CYCLES;
      end else if (quiet_count != 4'd0) begin
        quiet_count <= quiet_count - 4'd1;
      end
    end
  end

  // ==========================================================================
  // Operation register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    op_first <= first;
    op_last <= pass_end;
    op_mode <= mode;
    op_kind <= kind;
    op_half <= half;
    op_line_end <= line_end;
    op_log2n <= line.log2n;
    op_inverse <= inverse;
    op_ttype <= line.ttype;
    op_n_out <= line.n_out;
    op_shift <= line.shift;
    op_base <= op_reserve ? ring_next : line_base;
  end

  assign launch_negate_odd = dct8 && !inverse;
  assign launch_negate_all = dct8 && inverse && cycle[0];
  assign launch_core = core;
  assign launch_mode = mode;
  assign launch_inverse = inverse;
  assign compute_active = active;
  assign compute_half = line_half;
  assign compute_wide = line_wide && line_far;
  assign busy = active || op_valid || (drain_count != 3'd0) || (quiet_count != 4'd0);

endmodule
