// ============================================================================
// stream_in.sv   Input stream port with unit framing
// ============================================================================

module stream_in
  import argon_tq_pkg::*;
#(
  parameter int TUSER_W = RESID_TUSER_W,
  parameter bit LEVELS  = 1'b0,
  parameter int DEPTH   = 2
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               rst_early,

  input  logic               s_tvalid,
  output logic               s_tready,
  input  logic [63:0]        s_tdata,
  input  logic [TUSER_W-1:0] s_tuser,
  input  logic               s_tlast,

  input  logic               enable,
  output logic               start,

  output logic               out_valid,
  input  logic               out_ready,
  output logic [63:0]        out_data,
  output desc_t              out_desc,
  output logic               out_first,
  output logic               out_last,
  output logic               out_small,
  output logic               out_large,
  output logic [2:0]         out_sx,
  output logic [2:0]         out_sy,
  output logic [1:0]         out_beat,
  output logic [$clog2(DEPTH+1)-1:0] out_held,
  output logic               out_rest,

  output logic               err_desc,
  output logic               err_short,
  output logic               err_long,
  output logic               err_stray
);

  typedef struct packed {
    logic [63:0] data;
    desc_t       desc;
    logic        smallest;
    logic        oversize;
    logic        first;
    logic        pad;
  } entry_t;

  // --------------------------------------------------------------------------
  // Beat count of a unit
  // --------------------------------------------------------------------------

  function automatic logic [2:0] kept_log2(input logic [2:0] log2n, input logic [1:0] ttype);
    if (ttype != TR_DCT2 && log2n > 3'd4)
      return 3'd4;
    if (log2n > 3'd5)
      return 3'd5;
    return log2n;
  endfunction

  function automatic logic [9:0] last_beat(input desc_t desc);
    logic [3:0] beats_log2;
    if (LEVELS)
      beats_log2 = {1'b0, kept_log2(desc.log2w, desc.trh)} + {1'b0, kept_log2(desc.log2h, desc.trv)} - 4'd2;
    else
      beats_log2 = {1'b0, desc.log2w} + {1'b0, desc.log2h} - 4'd2;
    return (10'd1 << beats_log2) - 10'd1;
  endfunction

  // --------------------------------------------------------------------------
  // Framing at the port edge
  // --------------------------------------------------------------------------

  desc_t       raw_desc;
  desc_t       legal_desc;
  logic        legal_error;
  logic        take;
  logic        sou;
  logic        in_unit;
  logic [9:0]  in_count;
  logic [9:0]  in_target;
  logic        ready_q;
  logic        keep;
  logic        unit_end;
  logic        short_end;
  logic        long_end;
  logic        in_unit_next;

  always_comb begin
    raw_desc = '0;
    raw_desc[TUSER_W-1:0] = s_tuser;
    legal_desc = desc_legalize(raw_desc, legal_error);
  end

  assign s_tready  = ready_q;
  assign take      = s_tvalid & s_tready;
  assign sou       = s_tuser[0];
  assign start     = take & ~in_unit & sou;
  assign keep      = take & (in_unit | sou);
  assign unit_end  = in_unit & (in_count == in_target);
  assign short_end = keep & s_tlast & ~unit_end;
  assign long_end  = take & unit_end & ~s_tlast;

  always_comb begin
    in_unit_next = in_unit;
    if (take) begin
      if (start)
        in_unit_next = ~s_tlast;
      else if (in_unit)
        in_unit_next = ~(unit_end | s_tlast);
    end
  end

  // The beat count is taken from the start beat's descriptor a cycle later.
  // A unit has at least four beats, so the count is not compared before then.
  desc_t unit_desc;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_unit   <= 1'b0;
      in_count  <= 10'd0;
      in_target <= 10'd0;
      unit_desc <= '0;
    end else begin
      in_target <= last_beat(unit_desc);
      if (take) begin
        in_unit <= in_unit_next;
        if (start) begin
          in_count  <= 10'd1;
          unit_desc <= legal_desc;
        end else if (in_unit) begin
          in_count <= in_count + 10'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      err_desc  <= 1'b0;
      err_short <= 1'b0;
      err_long  <= 1'b0;
      err_stray <= 1'b0;
    end else begin
      err_desc  <= start & legal_error;
      err_short <= short_end;
      err_long  <= long_end;
      err_stray <= take & ~in_unit & ~sou;
    end
  end

  // --------------------------------------------------------------------------
  // Ingress queue
  // --------------------------------------------------------------------------

  // enable gates only the start of a unit; a unit already begun is taken in full.
  // DEPTH, a power of two, is the number of beats that the queue holds.

  localparam int PW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);

  entry_t        slot [DEPTH];
  entry_t        incoming;
  entry_t        head;
  logic [PW-1:0] write_slot;
  logic [PW-1:0] read_slot;
  logic [CW-1:0] count;
  logic [CW-1:0] count_next;
  logic [CW-1:0] pads;
  logic          pop;
  logic          stored;

  assign incoming.data  = s_tdata;
  assign incoming.desc  = legal_desc;
  assign incoming.smallest = (legal_desc.log2w == 3'd2) && (legal_desc.log2h == 3'd2);
  assign incoming.oversize = ({1'b0, kept_log2(legal_desc.log2w, legal_desc.trh)} + {1'b0, legal_desc.log2h}) > 4'd10;
  assign incoming.first = start;
  assign incoming.pad   = short_end;

  assign count_next = count + CW'(keep) - CW'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      count      <= '0;
      write_slot <= '0;
      read_slot  <= '0;
      stored     <= 1'b0;
    end else begin
      count      <= count_next;
      stored     <= (count_next != '0);
      write_slot <= write_slot + PW'(keep);
      read_slot  <= read_slot + PW'(pop);
    end
  end

  // Beats held, for a reader that takes a line only once all its beats are
  // here. The beats of a unit after a held short end are all padding.
  always_ff @(posedge clk) begin
    if (rst)
      pads <= '0;
    else
      pads <= pads + CW'(short_end) - CW'(pop & head.pad);
  end

  // TREADY drives the pin straight from its register. The block reset flag
  // clears it an edge ahead of the core reset flag, so it is 0 all through reset.
  always_ff @(posedge clk) begin
    if (rst | rst_early)
      ready_q <= 1'b0;
    else
      ready_q <= (enable | in_unit_next) & (count_next < CW'(DEPTH));
  end

  // The free slot takes the port's data whenever TREADY is 1, so that no data
  // bit waits on TVALID; the slot pointer moves only for a kept beat.
  always_ff @(posedge clk) begin
    if (rst)
      slot <= '{default: '0};
    else if (ready_q)
      slot[write_slot] <= incoming;
  end

  assign head = slot[read_slot];

  // --------------------------------------------------------------------------
  // Output side: padding of short units and coding-order positions
  // --------------------------------------------------------------------------

  logic        padding;
  logic [9:0]  out_count;
  logic [9:0]  out_target;
  logic        consume;

  assign out_valid = padding | stored;
  assign out_held  = count;
  assign out_rest  = padding | (pads != '0);
  assign out_data  = padding ? 64'd0 : head.data;
  assign out_desc  = head.desc;
  assign out_small = head.smallest;
  assign out_large = head.oversize;
  assign out_first = ~padding & head.first;
  assign out_last  = ~out_first & (out_count == out_target);
  assign consume   = out_valid & out_ready;
  assign pop       = consume & ~padding;

  always_ff @(posedge clk) begin
    if (rst) begin
      padding    <= 1'b0;
      out_count  <= 10'd0;
      out_target <= 10'd0;
    end else if (consume) begin
      if (out_first) begin
        out_count  <= 10'd1;
        out_target <= last_beat(head.desc);
      end else begin
        out_count <= out_count + 10'd1;
      end
      if (padding)
        padding <= ~out_last;
      else
        padding <= head.pad & ~out_last;
    end
  end

  generate
    if (LEVELS) begin : g_positions
      logic [1:0] beat;
      logic [2:0] grid_last_x;
      logic [2:0] grid_last_y;
      logic [2:0] head_last_x;
      logic [2:0] head_last_y;
      logic [2:0] walk_x;
      logic [2:0] walk_y;

      assign head_last_x = (3'd1 << (kept_log2(head.desc.log2w, head.desc.trh) - 3'd2)) - 3'd1;
      assign head_last_y = (3'd1 << (kept_log2(head.desc.log2h, head.desc.trv) - 3'd2)) - 3'd1;

      always_ff @(posedge clk) begin
        if (rst) begin
          beat        <= 2'd0;
          grid_last_x <= 3'd0;
          grid_last_y <= 3'd0;
        end else if (consume) begin
          beat <= out_first ? 2'd1 : beat + 2'd1;
          if (out_first) begin
            grid_last_x <= head_last_x;
            grid_last_y <= head_last_y;
          end
        end
      end

      scan_order u_walk (
        .clk       (clk),
        .rst       (rst),
        .load      (consume & out_first),
        .step      (consume & ~out_first & (beat == 2'd3)),
        .last_x    (out_first ? head_last_x : grid_last_x),
        .last_y    (out_first ? head_last_y : grid_last_y),
        .sx        (walk_x),
        .sy        (walk_y),
        .at_origin ()
      );

      assign out_sx   = out_first ? head_last_x : walk_x;
      assign out_sy   = out_first ? head_last_y : walk_y;
      assign out_beat = out_first ? 2'd0 : beat;
    end else begin : g_raster
      assign out_sx   = 3'd0;
      assign out_sy   = 3'd0;
      assign out_beat = 2'd0;
    end
  endgenerate

endmodule
