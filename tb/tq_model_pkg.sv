// ============================================================================
// tq_model_pkg.sv   Bit-exact reference model of the engine
// ============================================================================

package tq_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Types and constants
  // ==========================================================================

  localparam int DCT2 = 0;
  localparam int DST7 = 1;
  localparam int DCT8 = 2;

  typedef struct {
    int log2w;
    int log2h;
    int trh;
    int trv;
    int comp;
    int inter;
    int qp;
    int slen;
    int dq;
  } descriptor_t;

  // Blocks are indexed [y][x], rows first.
  typedef int block_t [64][64];

  typedef logic [63:0] list_memory_t [256];

  // Positions of a unit in stream order, at most 32 x 32 kept values
  typedef int position_list_t [1024];

  // ==========================================================================
  // Matrix magnitudes, H.266 clause 8.7.4.5
  // ==========================================================================

  localparam int DCT2_ODD_64 [32] = '{
    91, 90, 90, 90, 88, 87, 86, 84, 83, 81, 79, 77, 73, 71, 69, 65,
    62, 59, 56, 52, 48, 44, 41, 37, 33, 28, 24, 20, 15, 11,  7,  2};
  localparam int DCT2_ODD_32 [16] = '{
    90, 90, 88, 85, 82, 78, 73, 67, 61, 54, 46, 38, 31, 22, 13,  4};
  localparam int DCT2_ODD_16 [8] = '{90, 87, 80, 70, 57, 43, 25, 9};
  localparam int DCT2_ODD_8  [4] = '{89, 75, 50, 18};
  localparam int DCT2_ODD_4  [2] = '{83, 36};

  localparam int DST7_4  [4]  = '{29, 55, 74, 84};
  localparam int DST7_8  [8]  = '{17, 32, 46, 60, 71, 78, 85, 86};
  localparam int DST7_16 [16] = '{
     8, 17, 25, 33, 40, 48, 55, 62, 68, 73, 77, 81, 85, 87, 88, 88};
  localparam int DST7_32 [32] = '{
     4,  9, 13, 17, 21, 26, 30, 34, 38, 42, 46, 50, 53, 56, 60, 63,
    66, 68, 72, 74, 77, 78, 80, 82, 84, 85, 86, 87, 88, 89, 90, 90};

  // ==========================================================================
  // Quantizer and dequantizer tables
  // ==========================================================================

  localparam int QUANT_SCALE      [6] = '{26214, 23302, 20560, 18396, 16384, 14564};
  localparam int QUANT_SCALE_RECT [6] = '{18396, 16384, 14564, 13107, 11651, 10280};
  localparam int LEVEL_SCALE      [6] = '{40, 45, 51, 57, 64, 72};
  localparam int LEVEL_SCALE_RECT [6] = '{57, 64, 72, 80, 90, 102};
  localparam int QSTATE_NEXT  [4][2] = '{'{0, 2}, '{2, 0}, '{1, 3}, '{3, 1}};

  // ==========================================================================
  // Descriptor
  // ==========================================================================

  function automatic descriptor_t unpack_descriptor(logic [22:0] user);
    descriptor_t d;
    d.log2w = int'(user[3:1]);
    d.log2h = int'(user[6:4]);
    d.trh   = int'(user[8:7]);
    d.trv   = int'(user[10:9]);
    d.comp  = int'(user[12:11]);
    d.inter = int'(user[13]);
    d.qp    = int'(user[20:14]);
    d.slen  = int'(user[21]);
    d.dq    = int'(user[22]);
    return d;
  endfunction

  function automatic logic [22:0] pack_descriptor(descriptor_t d, bit sou);
    logic [22:0] user;
    user[0]     = sou;
    user[3:1]   = 3'(d.log2w);
    user[6:4]   = 3'(d.log2h);
    user[8:7]   = 2'(d.trh);
    user[10:9]  = 2'(d.trv);
    user[12:11] = 2'(d.comp);
    user[13]    = 1'(d.inter);
    user[20:14] = 7'(d.qp);
    user[21]    = 1'(d.slen);
    user[22]    = 1'(d.dq);
    return user;
  endfunction

  // Size replacement comes first, so that a 64-point side is known before
  // the transform check.
  function automatic descriptor_t legalize(descriptor_t raw, output bit replaced);
    descriptor_t d;
    d = raw;
    replaced = 0;

    if (d.log2w < 2) begin
      d.log2w = 2;
      replaced = 1;
    end
    if (d.log2w > 6) begin
      d.log2w = 6;
      replaced = 1;
    end
    if (d.log2h < 2) begin
      d.log2h = 2;
      replaced = 1;
    end
    if (d.log2h > 6) begin
      d.log2h = 6;
      replaced = 1;
    end

    if (d.trh > DCT8) begin
      d.trh = DCT2;
      replaced = 1;
    end
    if (d.trv > DCT8) begin
      d.trv = DCT2;
      replaced = 1;
    end
    if (d.log2w == 6 && d.trh != DCT2) begin
      d.trh = DCT2;
      replaced = 1;
    end
    if (d.log2h == 6 && d.trv != DCT2) begin
      d.trv = DCT2;
      replaced = 1;
    end

    if (d.comp > 2) begin
      d.comp = 0;
      replaced = 1;
    end
    if (d.qp > 75) begin
      d.qp = 75;
      replaced = 1;
    end
    return d;
  endfunction

  // ==========================================================================
  // Derived values
  // ==========================================================================

  function automatic int unit_width(descriptor_t d);
    return 1 << d.log2w;
  endfunction

  function automatic int unit_height(descriptor_t d);
    return 1 << d.log2h;
  endfunction

  function automatic int kept_size(int log2n, int kind);
    int limit;
    limit = (kind == DCT2) ? 32 : 16;
    return ((1 << log2n) < limit) ? (1 << log2n) : limit;
  endfunction

  function automatic int kept_width(descriptor_t d);
    return kept_size(d.log2w, d.trh);
  endfunction

  function automatic int kept_height(descriptor_t d);
    return kept_size(d.log2h, d.trv);
  endfunction

  function automatic int is_rect(descriptor_t d);
    return (d.log2w + d.log2h) & 1;
  endfunction

  function automatic int log2_sum(descriptor_t d);
    return (d.log2w + d.log2h) >> 1;
  endfunction

  function automatic int matrix_id(descriptor_t d);
    return d.comp + 3 * d.inter;
  endfunction

  function automatic int size_class(descriptor_t d);
    return (d.log2w > d.log2h) ? d.log2w : d.log2h;
  endfunction

  // ==========================================================================
  // Matrix entries from the index rules
  // ==========================================================================

  function automatic int dct2_magnitude(int p, int i);
    case (p)
      0: return DCT2_ODD_64[i];
      1: return DCT2_ODD_32[i];
      2: return DCT2_ODD_16[i];
      3: return DCT2_ODD_8[i];
      4: return DCT2_ODD_4[i];
      default: return 64;
    endcase
  endfunction

  function automatic int dct2_entry_64(int k, int n);
    int p;
    int q;
    int u;
    int quarter;

    if (k == 0) begin
      return 64;
    end

    p = 0;
    q = k;
    while ((q & 1) == 0) begin
      q = q >> 1;
      p = p + 1;
    end

    quarter = 1 << (6 - p);
    u = (q * (2 * n + 1)) % (1 << (8 - p));

    if (u < quarter) begin
      return dct2_magnitude(p, (u - 1) / 2);
    end
    if (u < 2 * quarter) begin
      return -dct2_magnitude(p, (2 * quarter - u - 1) / 2);
    end
    if (u < 3 * quarter) begin
      return -dct2_magnitude(p, (u - 2 * quarter - 1) / 2);
    end
    return dct2_magnitude(p, (4 * quarter - u - 1) / 2);
  endfunction

  function automatic int dst7_magnitude(int points, int i);
    case (points)
      4:  return DST7_4[i];
      8:  return DST7_8[i];
      16: return DST7_16[i];
      default: return DST7_32[i];
    endcase
  endfunction

  function automatic int dst7_entry(int points, int k, int n);
    int period;
    int a;
    int b;
    int m;

    period = 2 * points + 1;
    a = ((2 * k + 1) * (n + 1)) % (2 * period);
    if (a == 0 || a == period) begin
      return 0;
    end

    b = a % period;
    m = (b <= points) ? b : period - b;
    return (a < period) ? dst7_magnitude(points, m - 1) : -dst7_magnitude(points, m - 1);
  endfunction

  function automatic int dct8_entry(int points, int k, int n);
    int period;
    int a;
    int folded;

    period = 2 * points + 1;
    a = ((2 * k + 1) * (2 * n + 1)) % (4 * period);
    folded = (a > 2 * period) ? 4 * period - a : a;
    if (folded == period) begin
      return 0;
    end
    if (folded < period) begin
      return dst7_magnitude(points, (period - folded) / 2 - 1);
    end
    return -dst7_magnitude(points, (folded - period) / 2 - 1);
  endfunction

  // ==========================================================================
  // Rounding and scan
  // ==========================================================================

  function automatic int clip16(longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return int'(value);
  endfunction

  function automatic int round_shift(longint sum, int shift);
    return clip16((sum + (longint'(1) <<< (shift - 1))) >>> shift);
  endfunction

  // Position i of the up-right diagonal scan of H.266 clause 6.5.3
  function automatic void diagonal_position(int width, int height, int index,
                                            output int x, output int y);
    int count;
    int walk_x;
    int walk_y;
    count = 0;
    walk_x = 0;
    walk_y = 0;
    x = 0;
    y = 0;
    while (count <= index) begin
      while (walk_y >= 0 && count <= index) begin
        if (walk_x < width && walk_y < height) begin
          x = walk_x;
          y = walk_y;
          count++;
        end
        walk_y--;
        walk_x++;
      end
      if (walk_y < 0) begin
        walk_y = walk_x;
        walk_x = 0;
      end
    end
  endfunction

  // Sample i of a raster stream is beat i / 4, lane i % 4.
  function automatic void raster_position(descriptor_t d, int index, output int x, output int y);
    y = index / unit_width(d);
    x = index % unit_width(d);
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  // The work arrays are members because array arguments would be copied
  // element by element at every call.
  class tq_model;

    static int matrix_table [3][7][64][64];
    static bit matrix_built = 0;

    list_memory_t qlist;
    list_memory_t dqlist;

    block_t residuals;
    block_t coefficients;
    block_t levels;
    block_t values;
    block_t middle;
    block_t reconstructed;

    position_list_t order_x;
    position_list_t order_y;
    int order_count;

    function new();
      for (int word = 0; word < 256; word++) begin
        qlist[word] = 64'h1010_1010_1010_1010;
        dqlist[word] = 64'h1010_1010_1010_1010;
      end
      clear_all();
    endfunction

    // ------------------------------------------------------------------------
    // Matrices
    // ------------------------------------------------------------------------

    static function void build_matrices();
      for (int log2n = 2; log2n <= 6; log2n++) begin
        int points;
        points = 1 << log2n;
        for (int k = 0; k < points; k++) begin
          for (int n = 0; n < points; n++) begin
            matrix_table[DCT2][log2n][k][n] = dct2_entry_64(k * (64 / points), n);
            if (log2n <= 5) begin
              matrix_table[DST7][log2n][k][n] = dst7_entry(points, k, n);
              matrix_table[DCT8][log2n][k][n] = dct8_entry(points, k, n);
            end
          end
        end
      end
      matrix_built = 1;
    endfunction

    // c[k][n] for frequency k and sample position n
    static function int matrix_entry(int kind, int log2n, int k, int n);
      if (!matrix_built) begin
        build_matrices();
      end
      return matrix_table[kind][log2n][k][n];
    endfunction

    // ------------------------------------------------------------------------
    // Work arrays
    // ------------------------------------------------------------------------

    function void clear_all();
      for (int y = 0; y < 64; y++) begin
        for (int x = 0; x < 64; x++) begin
          residuals[y][x] = 0;
          levels[y][x] = 0;
          clear_position(x, y);
        end
      end
    endfunction

    function void clear_position(int x, int y);
      coefficients[y][x] = 0;
      values[y][x] = 0;
      middle[y][x] = 0;
      reconstructed[y][x] = 0;
    endfunction

    function void clear_work();
      for (int y = 0; y < 64; y++) begin
        for (int x = 0; x < 64; x++) begin
          clear_position(x, y);
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Coding order
    // ------------------------------------------------------------------------

    // Subblocks and the positions inside them run from the last to the first.
    function void set_coding_order(descriptor_t d);
      int groups_w;
      int groups_h;
      groups_w = kept_width(d) / 4;
      groups_h = kept_height(d) / 4;
      order_count = 0;
      for (int s = groups_w * groups_h - 1; s >= 0; s--) begin
        int group_x;
        int group_y;
        diagonal_position(groups_w, groups_h, s, group_x, group_y);
        for (int p = 15; p >= 0; p--) begin
          int inner_x;
          int inner_y;
          diagonal_position(4, 4, p, inner_x, inner_y);
          order_x[order_count] = 4 * group_x + inner_x;
          order_y[order_count] = 4 * group_y + inner_y;
          order_count++;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Scaling lists
    // ------------------------------------------------------------------------

    static function int list_address(descriptor_t d, int x, int y, output int lane);
      int group;
      int i;
      int j;

      group = size_class(d);
      if (group == 2) begin
        i = x;
        j = y;
      end else begin
        i = (x << 3) >> d.log2w;
        j = (y << 3) >> d.log2h;
      end

      if (group >= 4 && x == 0 && y == 0) begin
        lane = matrix_id(d);
        return 240 + group - 4;
      end
      lane = j;
      return ((group - 2) * 6 + matrix_id(d)) * 8 + i;
    endfunction

    function int quantizer_weight(descriptor_t d, int x, int y);
      int word;
      int lane;
      word = list_address(d, x, y, lane);
      return int'(qlist[word][8 * lane +: 8]);
    endfunction

    function int scaling_factor(descriptor_t d, int x, int y);
      int word;
      int lane;
      word = list_address(d, x, y, lane);
      return int'(dqlist[word][8 * lane +: 8]);
    endfunction

    // ------------------------------------------------------------------------
    // Quantization
    // ------------------------------------------------------------------------

    function int quantize(descriptor_t d, int coefficient, int x, int y);
      longint scale;
      longint add;
      longint magnitude;
      int weight;
      int qbits;

      scale = (is_rect(d) != 0) ? QUANT_SCALE_RECT[d.qp % 6] : QUANT_SCALE[d.qp % 6];
      weight = (d.slen != 0) ? quantizer_weight(d, x, y) : 16;
      scale = (scale * weight) >> 4;
      qbits = 19 + d.qp / 6 - log2_sum(d) - is_rect(d);
      add = longint'((d.inter != 0) ? 85 : 171) << (qbits - 9);

      magnitude = (coefficient < 0) ? -longint'(coefficient) : longint'(coefficient);
      magnitude = (magnitude * scale + add) >> qbits;
      if (magnitude > 32767) begin
        magnitude = 32767;
      end
      return (coefficient < 0) ? -int'(magnitude) : int'(magnitude);
    endfunction

    // ------------------------------------------------------------------------
    // Dequantization, H.266 clause 8.7.3
    // ------------------------------------------------------------------------

    function int dequantize(descriptor_t d, int level, int x, int y, int qstate);
      longint level_scale;
      longint scaled;
      int qp_dq;
      int factor;
      int shift;
      int sign;

      qp_dq = d.qp + d.dq;
      factor = (d.slen != 0) ? scaling_factor(d, x, y) : 16;
      level_scale = longint'(factor)
                    * ((is_rect(d) != 0) ? LEVEL_SCALE_RECT[qp_dq % 6] : LEVEL_SCALE[qp_dq % 6]);
      level_scale = level_scale << (qp_dq / 6);
      shift = 10 + is_rect(d) + log2_sum(d) - 5 + d.dq;

      sign = (level > 0) ? 1 : ((level < 0) ? -1 : 0);
      scaled = (d.dq != 0) ? longint'(2 * level - ((qstate > 1) ? sign : 0)) : longint'(level);
      return clip16((scaled * level_scale + (longint'(1) << (shift - 1))) >>> shift);
    endfunction

    // QState runs in coding order from the first value of the unit.
    function void dequantize_unit(descriptor_t d);
      int qstate;
      set_coding_order(d);
      qstate = 0;
      for (int i = 0; i < order_count; i++) begin
        int x;
        int y;
        x = order_x[i];
        y = order_y[i];
        values[y][x] = dequantize(d, levels[y][x], x, y, qstate);
        qstate = QSTATE_NEXT[qstate][levels[y][x] & 1];
      end
    endfunction

    // ------------------------------------------------------------------------
    // Transforms
    // ------------------------------------------------------------------------

    // Rows then columns, shifts log2w + 1 and log2h + 6
    function void forward_unit(descriptor_t d);
      int kw;
      int kh;
      kw = kept_width(d);
      kh = kept_height(d);

      for (int y = 0; y < unit_height(d); y++) begin
        for (int k = 0; k < kw; k++) begin
          longint sum;
          sum = 0;
          for (int n = 0; n < unit_width(d); n++) begin
            sum += longint'(matrix_entry(d.trh, d.log2w, k, n)) * residuals[y][n];
          end
          middle[y][k] = round_shift(sum, d.log2w + 1);
        end
      end

      for (int k = 0; k < kw; k++) begin
        for (int j = 0; j < kh; j++) begin
          longint sum;
          sum = 0;
          for (int n = 0; n < unit_height(d); n++) begin
            sum += longint'(matrix_entry(d.trv, d.log2h, j, n)) * middle[n][k];
          end
          coefficients[j][k] = round_shift(sum, d.log2h + 6);
        end
      end
    endfunction

    // Columns then rows, shifts 7 and 10
    function void inverse_unit(descriptor_t d);
      int kw;
      int kh;
      kw = kept_width(d);
      kh = kept_height(d);

      for (int k = 0; k < kw; k++) begin
        for (int y = 0; y < unit_height(d); y++) begin
          longint sum;
          sum = 0;
          for (int j = 0; j < kh; j++) begin
            sum += longint'(matrix_entry(d.trv, d.log2h, j, y)) * values[j][k];
          end
          middle[y][k] = round_shift(sum, 7);
        end
      end

      for (int y = 0; y < unit_height(d); y++) begin
        for (int x = 0; x < unit_width(d); x++) begin
          longint sum;
          sum = 0;
          for (int k = 0; k < kw; k++) begin
            sum += longint'(matrix_entry(d.trh, d.log2w, k, x)) * middle[y][k];
          end
          reconstructed[y][x] = round_shift(sum, 10);
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Chains
    // ------------------------------------------------------------------------

    // residuals in, levels and reconstructed out
    function void encode(descriptor_t d);
      descriptor_t plain;
      clear_work();
      forward_unit(d);

      for (int y = 0; y < 64; y++) begin
        for (int x = 0; x < 64; x++) begin
          levels[y][x] = 0;
        end
      end
      for (int j = 0; j < kept_height(d); j++) begin
        for (int k = 0; k < kept_width(d); k++) begin
          levels[j][k] = quantize(d, coefficients[j][k], k, j);
        end
      end

      plain = d;
      plain.dq = 0;
      dequantize_unit(plain);
      inverse_unit(plain);
    endfunction

    // levels in, reconstructed out
    function void decode(descriptor_t d);
      clear_work();
      dequantize_unit(d);
      inverse_unit(d);
    endfunction

    // ------------------------------------------------------------------------
    // Self-check
    // ------------------------------------------------------------------------

    static function int check_entries(string name, int kind, int log2n, int k, int expected [8], int count);
      int errors;
      errors = 0;
      for (int n = 0; n < count; n++) begin
        if (matrix_entry(kind, log2n, k, n) != expected[n]) begin
          errors++;
        end
      end
      if (errors != 0) begin
        $display("MODEL %s row %0d differs from the published values", name, k);
      end
      return errors;
    endfunction

    // The integer matrices are near orthogonal, and a wrong index rule
    // breaks that by far more than the limit.
    static function int check_orthogonal(int kind, int log2n);
      int points;
      int errors;
      points = 1 << log2n;
      errors = 0;
      for (int a = 0; a < points; a++) begin
        for (int b = a; b < points; b++) begin
          longint dot;
          dot = 0;
          for (int n = 0; n < points; n++) begin
            dot += longint'(matrix_entry(kind, log2n, a, n)) * matrix_entry(kind, log2n, b, n);
          end
          if (a == b) begin
            dot -= 4096 * points;
          end
          if (dot > 32 * points || dot < -32 * points) begin
            $display("MODEL matrix %0d of %0d points, rows %0d and %0d give %0d", kind, points, a, b, dot);
            errors++;
          end
        end
      end
      return errors;
    endfunction

    // Shapes without zero-out only, since zero-out drops real content.
    static function int check_round_trip(longint unsigned seed);
      tq_model model;
      int errors;
      int worst;

      model = new();
      errors = 0;
      worst = 0;
      for (int shape = 0; shape < 16; shape++) begin
        descriptor_t d;
        d.log2w = 2 + shape % 4;
        d.log2h = 2 + shape / 4;
        d.trh = (d.log2w <= 4) ? (shape + seed[1:0]) % 3 : DCT2;
        d.trv = (d.log2h <= 4) ? (shape / 3) % 3 : DCT2;
        d.comp = shape % 3;
        d.inter = shape % 2;
        d.qp = 4;
        d.slen = shape % 2;
        d.dq = 0;

        for (int y = 0; y < unit_height(d); y++) begin
          for (int x = 0; x < unit_width(d); x++) begin
            seed = seed * 64'd6364136223846793005 + 64'd1442695040888963407;
            model.residuals[y][x] = int'((seed >> 40) % 511) - 255;
          end
        end
        model.encode(d);

        for (int y = 0; y < unit_height(d); y++) begin
          for (int x = 0; x < unit_width(d); x++) begin
            int difference;
            difference = model.reconstructed[y][x] - model.residuals[y][x];
            if (difference < 0) begin
              difference = -difference;
            end
            if (difference > worst) begin
              worst = difference;
            end
          end
        end
      end

      if (worst > 8) begin
        $display("MODEL qp 4 encode and decode are off by up to %0d", worst);
        errors++;
      end
      return errors;
    endfunction

    // Encode's own reconstruction equals a decode of its levels.
    static function int check_decode(longint unsigned seed);
      tq_model model;
      block_t encoded;
      descriptor_t d;
      int errors;

      model = new();
      errors = 0;
      d.log2w = 3;
      d.log2h = 4;
      d.trh = DST7;
      d.trv = DCT8;
      d.comp = 1;
      d.inter = 1;
      d.qp = 30 + int'(seed % 20);
      d.slen = 0;
      d.dq = 0;
      for (int y = 0; y < 16; y++) begin
        for (int x = 0; x < 8; x++) begin
          seed = seed * 64'd6364136223846793005 + 64'd1442695040888963407;
          model.residuals[y][x] = int'((seed >> 40) % 1023) - 511;
        end
      end
      model.encode(d);
      for (int y = 0; y < 16; y++) begin
        for (int x = 0; x < 8; x++) begin
          encoded[y][x] = model.reconstructed[y][x];
        end
      end
      model.decode(d);
      for (int y = 0; y < 16; y++) begin
        for (int x = 0; x < 8; x++) begin
          if (encoded[y][x] != model.reconstructed[y][x]) begin
            errors++;
          end
        end
      end
      if (errors != 0) begin
        $display("MODEL decode of encoded levels differs at %0d positions", errors);
      end
      return errors;
    endfunction

    static function int self_check(longint unsigned seed);
      int errors;
      int row [8];
      int dst7 [4][4];
      int dct8 [4][4];
      int scan_x [16];
      int scan_y [16];

      errors = 0;

      // Published entries
      row = '{91, 90, 90, 90, 88, 87, 86, 84};
      errors += check_entries("DCT-II 64", DCT2, 6, 1, row, 8);
      dst7 = '{'{29, 55, 74, 84}, '{74, 74, 0, -74}, '{84, -29, -74, 55}, '{55, -84, 74, -29}};
      dct8 = '{'{84, 74, 55, 29}, '{74, 0, -74, -74}, '{55, -74, -29, 84}, '{29, -74, 84, -55}};
      for (int k = 0; k < 4; k++) begin
        for (int n = 0; n < 4; n++) begin
          row[n] = dst7[k][n];
        end
        errors += check_entries("DST-VII 4", DST7, 2, k, row, 4);
        for (int n = 0; n < 4; n++) begin
          row[n] = dct8[k][n];
        end
        errors += check_entries("DCT-VIII 4", DCT8, 2, k, row, 4);
      end

      // Every matrix
      for (int matrix = 0; matrix < 13 && errors < 16; matrix++) begin
        if (matrix < 5) begin
          errors += check_orthogonal(DCT2, 2 + matrix);
        end else if (matrix < 9) begin
          errors += check_orthogonal(DST7, matrix - 3);
        end else begin
          errors += check_orthogonal(DCT8, matrix - 7);
        end
      end

      // 4x4 diagonal scan as (x, y)
      scan_x = '{0, 0, 1, 0, 1, 2, 0, 1, 2, 3, 1, 2, 3, 2, 3, 3};
      scan_y = '{0, 1, 0, 2, 1, 0, 3, 2, 1, 0, 3, 2, 1, 3, 2, 3};
      for (int i = 0; i < 16; i++) begin
        int x;
        int y;
        diagonal_position(4, 4, i, x, y);
        if (x != scan_x[i] || y != scan_y[i]) begin
          $display("MODEL diagonal scan position %0d is (%0d,%0d)", i, x, y);
          errors++;
        end
      end

      // Chains
      errors += check_round_trip(seed);
      errors += check_decode(seed);
      return errors;
    endfunction

  endclass

endpackage
