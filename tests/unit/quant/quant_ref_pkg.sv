// ============================================================================
// quant_ref_pkg.sv   Reference quantizer, dequantizer and scaling lists
// ============================================================================

package quant_ref_pkg;

  import argon_tq_pkg::*;

  // list memory contents, a fixed function of a seed and the word address
  function automatic logic [63:0] list_word(input longint seed, input int address);
    logic [63:0] z;
    logic [63:0] word;
    z = 64'(seed) * 64'd256 + 64'(address) + 64'h9e3779b97f4a7c15;
    z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
    z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
    z = z ^ (z >> 31);
    word = z;
    // bias some bytes to the extremes
    for (int i = 0; i < 8; i++) begin
      if (z[8*i +: 3] == 3'd0 && seed[0])
        word[8*i +: 8] = (z[8*i+3] ? 8'd255 : 8'd1);
    end
    return word;
  endfunction

  function automatic int size_class(input desc_t d);
    return (d.log2w > d.log2h) ? int'(d.log2w) : int'(d.log2h);
  endfunction

  // scaling-list value at (x, y) of a unit
  function automatic int list_value(input longint seed, input desc_t d, input int x, input int y);
    int cls;
    int matrix;
    int i;
    int j;
    logic [63:0] word;
    cls = size_class(d);
    matrix = int'(d.comp) + 3 * int'(d.inter);
    if (cls == 2) begin
      i = x;
      j = y;
    end else begin
      i = (x * 8) >> d.log2w;
      j = (y * 8) >> d.log2h;
    end
    if (cls >= 4 && x == 0 && y == 0) begin
      word = list_word(seed, 240 + cls - 4);
      return int'(word[8*matrix +: 8]);
    end
    word = list_word(seed, ((cls - 2) * 6 + matrix) * 8 + i);
    return int'(word[8*j +: 8]);
  endfunction

  function automatic int kept(input logic [2:0] log2n, input logic [1:0] ttype);
    int n;
    n = 1 << log2n;
    if (ttype != 2'd0)
      return (n > 16) ? 16 : n;
    return (n > 32) ? 32 : n;
  endfunction

  // QS and levelScale of qp mod 6
  function automatic longint step_size(input longint phase, input bit rect);
    case (phase)
      0:       return rect ? 18396 : 26214;
      1:       return rect ? 16384 : 23302;
      2:       return rect ? 14564 : 20560;
      3:       return rect ? 13107 : 18396;
      4:       return rect ? 11651 : 16384;
      default: return rect ? 10280 : 14564;
    endcase
  endfunction

  function automatic longint level_scale(input longint phase, input bit rect);
    case (phase)
      0:       return rect ? 57 : 40;
      1:       return rect ? 64 : 45;
      2:       return rect ? 72 : 51;
      3:       return rect ? 80 : 57;
      4:       return rect ? 90 : 64;
      default: return rect ? 102 : 72;
    endcase
  endfunction

  // quantization of one coefficient
  function automatic logic [15:0] quantize(input longint seed, input desc_t d, input int x, input int y, input int c);
    longint size_sum;
    longint qp;
    longint value;
    longint qs;
    longint w;
    longint s;
    longint qbits;
    longint add;
    longint magnitude;
    size_sum = longint'(d.log2w) + longint'(d.log2h);
    qp = longint'(d.qp);
    value = longint'(c);
    qs = step_size(qp % 6, size_sum % 2 == 1);
    w = d.slen ? longint'(list_value(seed, d, x, y)) : 64'sd16;
    s = (qs * w) >> 4;
    qbits = 19 + qp / 6 - size_sum / 2 - size_sum % 2;
    add = (d.inter ? 64'sd85 : 64'sd171) << (qbits - 9);
    magnitude = ((value < 0 ? -value : value) * s + add) >> qbits;
    if (magnitude > 32767)
      magnitude = 32767;
    return 16'((value < 0) ? -magnitude : magnitude);
  endfunction

  // dequantization of one level, with the dependent-quantization state before it
  function automatic logic [15:0] dequantize(input longint seed, input desc_t d, input bit dq, input int x, input int y, input int level, input int state);
    longint size_sum;
    longint qp;
    longint value;
    longint m;
    longint ls;
    longint bd_shift;
    longint dz;
    longint result;
    size_sum = longint'(d.log2w) + longint'(d.log2h);
    qp = longint'(d.qp) + longint'(dq);
    value = longint'(level);
    m = d.slen ? longint'(list_value(seed, d, x, y)) : 64'sd16;
    ls = (m * level_scale(qp % 6, size_sum % 2 == 1)) << (qp / 6);
    bd_shift = 10 + size_sum % 2 + size_sum / 2 - 5 + longint'(dq);
    if (!dq)
      dz = value;
    else if (state > 1)
      dz = 2 * value - ((value > 0) ? 64'sd1 : (value < 0) ? -64'sd1 : 64'sd0);
    else
      dz = 2 * value;
    result = (dz * ls + (64'sd1 <<< (bd_shift - 1))) >>> bd_shift;
    if (result > 32767)
      result = 32767;
    if (result < -32768)
      result = -32768;
    return 16'(result);
  endfunction

  function automatic int next_state(input int state, input int level);
    case (state)
      0:       return ((level & 1) != 0) ? 2 : 0;
      1:       return ((level & 1) != 0) ? 0 : 2;
      2:       return ((level & 1) != 0) ? 3 : 1;
      default: return ((level & 1) != 0) ? 1 : 3;
    endcase
  endfunction

  // random descriptor of a legal unit
  function automatic desc_t random_desc();
    desc_t d;
    d = '0;
    d.log2w = 3'(2 + $urandom_range(4));
    d.log2h = 3'(2 + $urandom_range(4));
    d.trh = (d.log2w == 3'd6) ? 2'd0 : 2'($urandom_range(2));
    d.trv = (d.log2h == 3'd6) ? 2'd0 : 2'($urandom_range(2));
    d.comp = 2'($urandom_range(2));
    d.inter = 1'($urandom_range(1));
    case ($urandom_range(7))
      0:       d.qp = 7'd0;
      1:       d.qp = 7'd75;
      default: d.qp = 7'($urandom_range(75));
    endcase
    d.slen = 1'($urandom_range(1));
    d.dq = 1'($urandom_range(1));
    d.sou = 1'b1;
    return d;
  endfunction

  // random coefficient or level, with the extremes and small values favoured
  function automatic int random_value(input int spread);
    case ($urandom_range(15))
      0:       return -32768;
      1:       return 32767;
      2:       return 0;
      3, 4:    return int'($urandom_range(65535)) - 32768;
      5, 6:    return int'($urandom_range(2 * spread)) - spread;
      default: return int'($urandom_range(6)) - 3;
    endcase
  endfunction

endpackage
