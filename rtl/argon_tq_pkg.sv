// ============================================================================
// argon_tq_pkg.sv   Shared types and descriptor helpers
// ============================================================================

package argon_tq_pkg;

  // transform types
  localparam logic [1:0] TR_DCT2 = 2'd0;
  localparam logic [1:0] TR_DST7 = 2'd1;
  localparam logic [1:0] TR_DCT8 = 2'd2;

  localparam int RESID_TUSER_W = 22;
  localparam int COEF_TUSER_W  = 23;

  // unit descriptor, field order as in TUSER
  typedef struct packed {
    logic       dq;
    logic       slen;
    logic [6:0] qp;
    logic       inter;
    logic [1:0] comp;
    logic [1:0] trv;
    logic [1:0] trh;
    logic [2:0] log2h;
    logic [2:0] log2w;
    logic       sou;
  } desc_t;

  // one-dimensional line command for a transform array
  localparam int LINE_TAG_W = 16;

  typedef struct packed {
    logic [LINE_TAG_W-1:0] tag;
    logic [3:0]            shift;
    logic [6:0]            n_out;
    logic [6:0]            n_in;
    logic                  inverse;
    logic [1:0]            ttype;
    logic [2:0]            log2n;
  } line_cmd_t;

  // replace illegal descriptor fields; error is 1 if any was replaced
  function automatic desc_t desc_legalize(input desc_t raw, output logic error);
    desc_t fixed;
    fixed = raw;
    error = 1'b0;

    if (raw.log2w < 3'd2) begin
      fixed.log2w = 3'd2;
      error = 1'b1;
    end
    if (raw.log2w == 3'd7) begin
      fixed.log2w = 3'd6;
      error = 1'b1;
    end
    if (raw.log2h < 3'd2) begin
      fixed.log2h = 3'd2;
      error = 1'b1;
    end
    if (raw.log2h == 3'd7) begin
      fixed.log2h = 3'd6;
      error = 1'b1;
    end

    if (raw.trh == 2'd3 || (raw.trh != TR_DCT2 && fixed.log2w == 3'd6)) begin
      fixed.trh = TR_DCT2;
      error = 1'b1;
    end
    if (raw.trv == 2'd3 || (raw.trv != TR_DCT2 && fixed.log2h == 3'd6)) begin
      fixed.trv = TR_DCT2;
      error = 1'b1;
    end

    if (raw.comp == 2'd3) begin
      fixed.comp = 2'd0;
      error = 1'b1;
    end
    if (raw.qp > 7'd75) begin
      fixed.qp = 7'd75;
      error = 1'b1;
    end

    return fixed;
  endfunction

  // kept length of one side after zero-out
  function automatic logic [6:0] kept_length(input logic [2:0] log2n, input logic [1:0] ttype);
    logic [6:0] full;
    full = 7'd1 << log2n;
    if (ttype != TR_DCT2 && full > 7'd16)
      return 7'd16;
    if (full > 7'd32)
      return 7'd32;
    return full;
  endfunction

endpackage
