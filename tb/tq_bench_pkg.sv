// ============================================================================
// tq_bench_pkg.sv   Testbench beats, random source and unit builder
// ============================================================================

package tq_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import tq_model_pkg::*;

  // ==========================================================================
  // Beats
  // ==========================================================================

  typedef struct packed {
    logic [63:0] data;
    logic [22:0] user;
    logic        last;
  } beat_t;

  typedef struct {
    beat_t beat;
    int    unit;
    int    index;
  } expected_beat_t;

  function automatic logic [15:0] lane_value(int value);
    return 16'(value);
  endfunction

  function automatic int lane_of(logic [63:0] data, int lane);
    return int'($signed(data[16 * lane +: 16]));
  endfunction

  // ==========================================================================
  // Random source
  // ==========================================================================

  // Own generator so that a run depends only on its seed.
  class bench_random;
    static longint unsigned state = 64'h9e37_79b9_7f4a_7c15;

    static function void set_seed(longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) begin
        state = 1;
      end
      for (int i = 0; i < 8; i++) begin
        void'(next());
      end
    endfunction

    static function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return int'(state >> 16);
    endfunction

    // Inclusive range
    static function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    static function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // ==========================================================================
  // Units
  // ==========================================================================

  class tq_unit;
    descriptor_t raw;
    descriptor_t legal;
    bit          replaced;
    bit          encode;
    beat_t       input_beats [$];
    beat_t       coef_beats [$];
    beat_t       recon_beats [$];
  endclass

  // Framing faults applied to the input stream of one unit
  typedef struct {
    int cut_beat;
    bit drop_last;
    int extra_beats;
    int sou_beat;
  } framing_t;

  function automatic framing_t clean_framing();
    framing_t f;
    f.cut_beat = -1;
    f.drop_last = 0;
    f.extra_beats = 0;
    f.sou_beat = -1;
    return f;
  endfunction

  // ==========================================================================
  // Unit builder
  // ==========================================================================

  class unit_builder;
    tq_model model;

    function new(tq_model shared);
      model = shared;
    endfunction

    // ------------------------------------------------------------------------
    // Descriptors
    // ------------------------------------------------------------------------

    static function descriptor_t descriptor(int log2w, int log2h, int trh, int trv,
                                            int comp, int inter, int qp, int slen, int dq);
      descriptor_t d;
      d.log2w = log2w;
      d.log2h = log2h;
      d.trh = trh;
      d.trv = trv;
      d.comp = comp;
      d.inter = inter;
      d.qp = qp;
      d.slen = slen;
      d.dq = dq;
      return d;
    endfunction

    // A legal descriptor of the given size with random fields
    static function descriptor_t random_descriptor(int log2w, int log2h, int slen_percent, int dq_percent);
      descriptor_t d;
      d.log2w = log2w;
      d.log2h = log2h;
      d.trh = (log2w == 6) ? DCT2 : bench_random::range(0, 2);
      d.trv = (log2h == 6) ? DCT2 : bench_random::range(0, 2);
      d.comp = bench_random::range(0, 2);
      d.inter = bench_random::range(0, 1);
      d.qp = bench_random::range(0, 75);
      d.slen = bench_random::chance(slen_percent);
      d.dq = bench_random::chance(dq_percent);
      return d;
    endfunction

    // ------------------------------------------------------------------------
    // Content
    // ------------------------------------------------------------------------

    // Style 0 is a smooth residual, 1 white noise at 10 bits, 2 full 16 bits.
    function void random_residuals(descriptor_t d, int style);
      int base;
      int slope_x;
      int slope_y;
      base = bench_random::range(-400, 400);
      slope_x = bench_random::range(-40, 40);
      slope_y = bench_random::range(-40, 40);
      for (int y = 0; y < 64; y++) begin
        for (int x = 0; x < 64; x++) begin
          int value;
          value = 0;
          if (x < unit_width(d) && y < unit_height(d)) begin
            case (style)
              0: value = base + (slope_x * x) / 4 + (slope_y * y) / 4 + bench_random::range(-24, 24);
              1: value = bench_random::range(-1023, 1023);
              default: value = bench_random::range(-32768, 32767);
            endcase
            if (value > 1023 && style < 2) begin
              value = 1023;
            end
            if (value < -1023 && style < 2) begin
              value = -1023;
            end
          end
          model.residuals[y][x] = value;
        end
      end
    endfunction

    // Style 0 is sparse and small, 1 dense, 2 with extreme values.
    function void random_levels(descriptor_t d, int style);
      int last;
      last = bench_random::range(0, kept_width(d) * kept_height(d) - 1);
      model.set_coding_order(d);
      for (int y = 0; y < 64; y++) begin
        for (int x = 0; x < 64; x++) begin
          model.levels[y][x] = 0;
        end
      end
      for (int i = 0; i < model.order_count; i++) begin
        int value;
        value = 0;
        case (style)
          0: begin
            if (i >= model.order_count - 1 - last && bench_random::chance(40)) begin
              value = bench_random::range(-6, 6);
            end
          end
          1: value = bench_random::range(-300, 300);
          default: begin
            if (bench_random::chance(30)) begin
              value = bench_random::chance(50) ? 32767 : -32768;
            end else begin
              value = bench_random::range(-32768, 32767);
            end
          end
        endcase
        model.levels[model.order_y[i]][model.order_x[i]] = value;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Beats
    // ------------------------------------------------------------------------

    static function logic [22:0] user_bits(descriptor_t d, bit sou, bit with_dq);
      logic [22:0] user;
      user = pack_descriptor(d, sou);
      if (!with_dq) begin
        user[22] = 1'b0;
      end
      return user;
    endfunction

    // Raster beats of the reconstructed block, or of the residuals
    function void raster_beats(descriptor_t d, bit from_residuals, logic [22:0] user,
                               ref beat_t beats [$]);
      int count;
      count = unit_width(d) * unit_height(d) / 4;
      for (int b = 0; b < count; b++) begin
        beat_t beat;
        for (int lane = 0; lane < 4; lane++) begin
          int x;
          int y;
          raster_position(d, 4 * b + lane, x, y);
          beat.data[16 * lane +: 16] = lane_value(from_residuals ? model.residuals[y][x]
                                                                 : model.reconstructed[y][x]);
        end
        beat.user = user;
        beat.user[0] = (b == 0);
        beat.last = (b == count - 1);
        beats.push_back(beat);
      end
    endfunction

    // Coding-order beats of the levels
    function void coding_beats(descriptor_t d, logic [22:0] user, ref beat_t beats [$]);
      model.set_coding_order(d);
      for (int b = 0; b < model.order_count / 4; b++) begin
        beat_t beat;
        for (int lane = 0; lane < 4; lane++) begin
          int i;
          i = 4 * b + lane;
          beat.data[16 * lane +: 16] = lane_value(model.levels[model.order_y[i]][model.order_x[i]]);
        end
        beat.user = user;
        beat.user[0] = (b == 0);
        beat.last = (b == model.order_count / 4 - 1);
        beats.push_back(beat);
      end
    endfunction

    // Values past an early TLAST are zero, in stream order.
    function void clear_after_cut(descriptor_t d, bit encode, int cut_beat);
      if (encode) begin
        for (int i = 4 * (cut_beat + 1); i < unit_width(d) * unit_height(d); i++) begin
          int x;
          int y;
          raster_position(d, i, x, y);
          model.residuals[y][x] = 0;
        end
      end else begin
        model.set_coding_order(d);
        for (int i = 4 * (cut_beat + 1); i < model.order_count; i++) begin
          model.levels[model.order_y[i]][model.order_x[i]] = 0;
        end
      end
    endfunction

    function void apply_framing(tq_unit unit, framing_t framing);
      if (framing.cut_beat >= 0) begin
        while (unit.input_beats.size() > framing.cut_beat + 1) begin
          void'(unit.input_beats.pop_back());
        end
        unit.input_beats[framing.cut_beat].last = 1'b1;
      end
      if (framing.drop_last) begin
        unit.input_beats[unit.input_beats.size() - 1].last = 1'b0;
        for (int i = 0; i < framing.extra_beats; i++) begin
          beat_t beat;
          beat.data = {bench_random::next(), bench_random::next()};
          beat.user = unit.input_beats[0].user;
          beat.user[0] = 1'b0;
          beat.last = (i == framing.extra_beats - 1);
          unit.input_beats.push_back(beat);
        end
      end
      if (framing.sou_beat > 0 && framing.sou_beat < unit.input_beats.size()) begin
        unit.input_beats[framing.sou_beat].user[0] = 1'b1;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Whole units
    // ------------------------------------------------------------------------

    // model.residuals must hold the unit's samples.
    function tq_unit make_encode(descriptor_t raw, framing_t framing);
      tq_unit unit;
      unit = new();
      unit.raw = raw;
      unit.raw.dq = 0;
      unit.encode = 1;
      unit.legal = legalize(unit.raw, unit.replaced);

      raster_beats(unit.legal, 1, user_bits(unit.raw, 1, 0), unit.input_beats);
      if (framing.cut_beat >= 0) begin
        clear_after_cut(unit.legal, 1, framing.cut_beat);
      end
      apply_framing(unit, framing);

      model.encode(unit.legal);
      coding_beats(unit.legal, user_bits(unit.legal, 1, 0), unit.coef_beats);
      raster_beats(unit.legal, 0, user_bits(unit.legal, 1, 0), unit.recon_beats);
      return unit;
    endfunction

    // model.levels must hold the unit's levels.
    function tq_unit make_decode(descriptor_t raw, framing_t framing);
      tq_unit unit;
      unit = new();
      unit.raw = raw;
      unit.encode = 0;
      unit.legal = legalize(unit.raw, unit.replaced);

      coding_beats(unit.legal, user_bits(unit.raw, 1, 1), unit.input_beats);
      if (framing.cut_beat >= 0) begin
        clear_after_cut(unit.legal, 0, framing.cut_beat);
      end
      apply_framing(unit, framing);

      model.decode(unit.legal);
      raster_beats(unit.legal, 0, user_bits(unit.legal, 1, 1), unit.recon_beats);
      return unit;
    endfunction

    function tq_unit random_encode(descriptor_t raw, int style);
      descriptor_t legal;
      bit replaced;
      legal = legalize(raw, replaced);
      random_residuals(legal, style);
      return make_encode(raw, clean_framing());
    endfunction

    function tq_unit random_decode(descriptor_t raw, int style);
      descriptor_t legal;
      bit replaced;
      legal = legalize(raw, replaced);
      random_levels(legal, style);
      return make_decode(raw, clean_framing());
    endfunction
  endclass

endpackage
