// ============================================================================
// core_ref_pkg.sv   Reference arithmetic for the core testbench
// ============================================================================

package core_ref_pkg;

  // --------------------------------------------------------------------------
  // Transform matrices
  // --------------------------------------------------------------------------

  function automatic int dct2_magnitude(int p, int i);
    int set0 [32] = '{91, 90, 90, 90, 88, 87, 86, 84, 83, 81, 79, 77, 73, 71, 69, 65,
                      62, 59, 56, 52, 48, 44, 41, 37, 33, 28, 24, 20, 15, 11, 7, 2};
    int set1 [16] = '{90, 90, 88, 85, 82, 78, 73, 67, 61, 54, 46, 38, 31, 22, 13, 4};
    int set2 [8]  = '{90, 87, 80, 70, 57, 43, 25, 9};
    int set3 [4]  = '{89, 75, 50, 18};
    int set4 [2]  = '{83, 36};
    case (p)
      0: return set0[i];
      1: return set1[i];
      2: return set2[i];
      3: return set3[i];
      4: return set4[i];
      default: return 64;
    endcase
  endfunction

  function automatic int dst7_magnitude(int n, int i);
    int m4 [4]   = '{29, 55, 74, 84};
    int m8 [8]   = '{17, 32, 46, 60, 71, 78, 85, 86};
    int m16 [16] = '{8, 17, 25, 33, 40, 48, 55, 62, 68, 73, 77, 81, 85, 87, 88, 88};
    int m32 [32] = '{4, 9, 13, 17, 21, 26, 30, 34, 38, 42, 46, 50, 53, 56, 60, 63,
                     66, 68, 72, 74, 77, 78, 80, 82, 84, 85, 86, 87, 88, 89, 90, 90};
    case (n)
      4:  return m4[i];
      8:  return m8[i];
      16: return m16[i];
      default: return m32[i];
    endcase
  endfunction

  // entry for frequency k and position n of an N-point transform
  function automatic int coefficient(int ttype, int size, int k, int n);
    if (ttype == 0) begin
      int k64 = k * 64 / size;
      int p = 0;
      int q;
      int u;
      int quarter;
      if (k64 == 0)
        return 64;
      while (((k64 >> p) & 1) == 0)
        p++;
      q = k64 >> p;
      u = (q * (2 * n + 1)) % (1 << (8 - p));
      quarter = 1 << (6 - p);
      if (u < quarter)
        return dct2_magnitude(p, (u - 1) / 2);
      if (u < 2 * quarter)
        return -dct2_magnitude(p, (2 * quarter - u - 1) / 2);
      if (u < 3 * quarter)
        return -dct2_magnitude(p, (u - 2 * quarter - 1) / 2);
      return dct2_magnitude(p, (4 * quarter - u - 1) / 2);
    end else if (ttype == 1) begin
      int m = 2 * size + 1;
      int a = ((2 * k + 1) * (n + 1)) % (2 * m);
      int b;
      int index;
      if (a == 0 || a == m)
        return 0;
      b = a % m;
      index = (b <= size) ? b : m - b;
      return (a < m) ? dst7_magnitude(size, index - 1) : -dst7_magnitude(size, index - 1);
    end else begin
      int m = 2 * size + 1;
      int a = ((2 * k + 1) * (2 * n + 1)) % (4 * m);
      int a2 = (a > 2 * m) ? 4 * m - a : a;
      if (a2 == m)
        return 0;
      if (a2 < m)
        return dst7_magnitude(size, (m - a2) / 2 - 1);
      return -dst7_magnitude(size, (a2 - m) / 2 - 1);
    end
  endfunction

  function automatic int round_clip(longint sum, int shift);
    longint value = (sum + (longint'(1) << (shift - 1))) >>> shift;
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  // one line: forward gives outputs below n_out, inverse takes inputs below n_in
  function automatic void transform_line(input int ttype, input int size, input bit inverse,
                                         input int n_in, input int n_out, input int shift,
                                         input int line_in [64], output int line_out [64]);
    for (int o = 0; o < 64; o++)
      line_out[o] = 0;
    for (int o = 0; o < (inverse ? size : n_out); o++) begin
      longint sum = 0;
      for (int i = 0; i < (inverse ? n_in : size); i++) begin
        if (inverse)
          sum += longint'(coefficient(ttype, size, i, o)) * line_in[i];
        else
          sum += longint'(coefficient(ttype, size, o, i)) * line_in[i];
      end
      line_out[o] = round_clip(sum, shift);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  typedef struct {
    int  log2w;
    int  log2h;
    int  trh;
    int  trv;
    int  comp;
    int  inter;
    int  qp;
    int  slen;
    int  dq;
  } unit_desc_t;

  function automatic int kept(int log2n, int ttype);
    int full = 1 << log2n;
    if (ttype != 0 && full > 16)
      return 16;
    return (full > 32) ? 32 : full;
  endfunction

  function automatic int list_value(input byte unsigned list [256][8], input unit_desc_t d, input int x, input int y);
    int class_log2 = (d.log2w > d.log2h) ? d.log2w : d.log2h;
    int matrix = d.comp + 3 * d.inter;
    int i;
    int j;
    if (class_log2 >= 4 && x == 0 && y == 0)
      return list[240 + class_log2 - 4][matrix];
    if (class_log2 == 2) begin
      i = x;
      j = y;
    end else begin
      i = (x << 3) >> d.log2w;
      j = (y << 3) >> d.log2h;
    end
    return list[((class_log2 - 2) * 6 + matrix) * 8 + i][j];
  endfunction

  function automatic int quantize(input byte unsigned list [256][8], input unit_desc_t d,
                                  input int x, input int y, input int c);
    int qs_square [6] = '{26214, 23302, 20560, 18396, 16384, 14564};
    int qs_rect [6]   = '{18396, 16384, 14564, 13107, 11651, 10280};
    int rect = (d.log2w + d.log2h) & 1;
    int lsum = (d.log2w + d.log2h) >> 1;
    int w = d.slen ? list_value(list, d, x, y) : 16;
    longint s = ((rect ? qs_rect[d.qp % 6] : qs_square[d.qp % 6]) * w) >> 4;
    int qbits = 19 + d.qp / 6 - lsum - rect;
    longint add = longint'(d.inter ? 85 : 171) << (qbits - 9);
    longint magnitude = ((c < 0 ? -c : c) * s + add) >> qbits;
    if (magnitude > 32767)
      magnitude = 32767;
    return (c < 0) ? -int'(magnitude) : int'(magnitude);
  endfunction

  function automatic int dequantize(input byte unsigned list [256][8], input unit_desc_t d,
                                    input int x, input int y, input int level, input int state);
    int scale_square [6] = '{40, 45, 51, 57, 64, 72};
    int scale_rect [6]   = '{57, 64, 72, 80, 90, 102};
    int rect = (d.log2w + d.log2h) & 1;
    int lsum = (d.log2w + d.log2h) >> 1;
    int qp = d.qp + d.dq;
    int m = d.slen ? list_value(list, d, x, y) : 16;
    longint ls = longint'(m * (rect ? scale_rect[qp % 6] : scale_square[qp % 6])) << (qp / 6);
    int shift = 10 + rect + lsum - 5 + d.dq;
    longint dz = level;
    if (d.dq)
      dz = 2 * level - ((state > 1) ? ((level > 0) ? 1 : ((level < 0) ? -1 : 0)) : 0);
    return round_clip(dz * ls, shift);
  endfunction

  // positions of the 4x4 up-right diagonal scan
  function automatic void diagonal(input int index, output int x, output int y);
    int px [16] = '{0, 0, 1, 0, 1, 2, 0, 1, 2, 3, 1, 2, 3, 2, 3, 3};
    int py [16] = '{0, 1, 0, 2, 1, 0, 3, 2, 1, 0, 3, 2, 1, 3, 2, 3};
    x = px[index];
    y = py[index];
  endfunction

  // coding order over the kept region, as stream positions
  function automatic void coding_order(input unit_desc_t d, output int xs [1024], output int ys [1024]);
    int kw = kept(d.log2w, d.trh);
    int kh = kept(d.log2h, d.trv);
    int gw = kw / 4;
    int gh = kh / 4;
    int sub_x [64];
    int sub_y [64];
    int count = 0;
    int index = 0;
    for (int diag = 0; diag <= gw + gh - 2; diag++) begin
      for (int sy = diag; sy >= 0; sy--) begin
        int sx = diag - sy;
        if (sx < gw && sy < gh) begin
          sub_x[count] = sx;
          sub_y[count] = sy;
          count++;
        end
      end
    end
    for (int s = count - 1; s >= 0; s--) begin
      for (int p = 15; p >= 0; p--) begin
        int px;
        int py;
        diagonal(p, px, py);
        xs[index] = sub_x[s] * 4 + px;
        ys[index] = sub_y[s] * 4 + py;
        index++;
      end
    end
  endfunction

  // steps 5 and 6 of the encode: dequantized values to residuals
  function automatic void inverse_2d(input unit_desc_t d, input int coef [64][64], output int recon [64][64]);
    int w = 1 << d.log2w;
    int h = 1 << d.log2h;
    int kw = kept(d.log2w, d.trh);
    int kh = kept(d.log2h, d.trv);
    int mid [64][64];
    int line_in [64];
    int line_out [64];
    for (int x = 0; x < 64; x++)
      for (int y = 0; y < 64; y++)
        mid[y][x] = 0;
    for (int x = 0; x < kw; x++) begin
      for (int j = 0; j < 64; j++)
        line_in[j] = (j < kh) ? coef[j][x] : 0;
      transform_line(d.trv, h, 1, kh, h, 7, line_in, line_out);
      for (int y = 0; y < h; y++)
        mid[y][x] = line_out[y];
    end
    for (int y = 0; y < h; y++) begin
      for (int k = 0; k < 64; k++)
        line_in[k] = (k < kw) ? mid[y][k] : 0;
      transform_line(d.trh, w, 1, kw, w, 10, line_in, line_out);
      for (int x = 0; x < w; x++)
        recon[y][x] = line_out[x];
    end
  endfunction

  // encode: residuals to levels in coding order and reconstructed residuals
  function automatic void encode_unit(input byte unsigned qlist [256][8], input byte unsigned dqlist [256][8],
                                      input unit_desc_t d,
                                      input int resid [64][64], output int levels [1024],
                                      output int recon [64][64]);
    int w = 1 << d.log2w;
    int h = 1 << d.log2h;
    int kw = kept(d.log2w, d.trh);
    int kh = kept(d.log2h, d.trv);
    int a [64][64];
    int level [64][64];
    int dequant [64][64];
    int line_in [64];
    int line_out [64];
    int xs [1024];
    int ys [1024];
    unit_desc_t plain = d;
    plain.dq = 0;
    for (int y = 0; y < h; y++) begin
      for (int x = 0; x < 64; x++)
        line_in[x] = (x < w) ? resid[y][x] : 0;
      transform_line(d.trh, w, 0, w, kw, d.log2w + 1, line_in, line_out);
      for (int k = 0; k < 64; k++)
        a[y][k] = line_out[k];
    end
    for (int x = 0; x < 64; x++)
      for (int y = 0; y < 64; y++) begin
        level[y][x] = 0;
        dequant[y][x] = 0;
      end
    for (int k = 0; k < kw; k++) begin
      for (int y = 0; y < 64; y++)
        line_in[y] = (y < h) ? a[y][k] : 0;
      transform_line(d.trv, h, 0, h, kh, d.log2h + 6, line_in, line_out);
      for (int j = 0; j < kh; j++) begin
        level[j][k] = quantize(qlist, plain, k, j, line_out[j]);
        dequant[j][k] = dequantize(dqlist, plain, k, j, level[j][k], 0);
      end
    end
    coding_order(d, xs, ys);
    for (int i = 0; i < kw * kh; i++)
      levels[i] = level[ys[i]][xs[i]];
    inverse_2d(plain, dequant, recon);
  endfunction

  // decode: levels in coding order to reconstructed residuals
  function automatic void decode_unit(input byte unsigned list [256][8], input unit_desc_t d,
                                      input int levels [1024], output int recon [64][64]);
    int kw = kept(d.log2w, d.trh);
    int kh = kept(d.log2h, d.trv);
    int coef [64][64];
    int xs [1024];
    int ys [1024];
    int state = 0;
    int next_state [4][2] = '{'{0, 2}, '{2, 0}, '{1, 3}, '{3, 1}};
    for (int x = 0; x < 64; x++)
      for (int y = 0; y < 64; y++)
        coef[y][x] = 0;
    coding_order(d, xs, ys);
    for (int i = 0; i < kw * kh; i++) begin
      coef[ys[i]][xs[i]] = dequantize(list, d, xs[i], ys[i], levels[i], state);
      state = next_state[state][levels[i] & 1];
    end
    inverse_2d(d, coef, recon);
  endfunction

endpackage
