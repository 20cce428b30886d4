// ============================================================================
// stream_out.sv   Output stream port with egress registers and framing
// ============================================================================

module stream_out
  import argon_tq_pkg::*;
#(
  parameter int TUSER_W = COEF_TUSER_W,
  parameter bit LEVELS  = 1'b0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               rst_early,

  output logic               m_tvalid,
  input  logic               m_tready,
  output logic [63:0]        m_tdata,
  output logic [TUSER_W-1:0] m_tuser,
  output logic               m_tlast,

  input  logic               desc_push,
  input  desc_t              desc_in,
  output logic               desc_room,

  input  logic               in_valid,
  output logic               in_ready,
  input  logic [63:0]        in_data,

  input  logic               block_valid,
  input  logic [255:0]       block_data,
  output logic               block_taken,

  output logic               done
);

  typedef struct packed {
    logic [63:0]        data;
    logic [TUSER_W-1:0] user;
    logic               last;
  } beat_t;

  // position i of the 4x4 up-right diagonal scan, as column and row
  localparam logic [1:0] SCAN_X [16] = '{2'd0, 2'd0, 2'd1, 2'd0, 2'd1, 2'd2, 2'd0, 2'd1,
                                         2'd2, 2'd3, 2'd1, 2'd2, 2'd3, 2'd2, 2'd3, 2'd3};
  localparam logic [1:0] SCAN_Y [16] = '{2'd0, 2'd1, 2'd0, 2'd2, 2'd1, 2'd0, 2'd3, 2'd2,
                                         2'd1, 2'd0, 2'd3, 2'd2, 2'd1, 2'd3, 2'd2, 2'd3};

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
  // Descriptor queue, one entry per unit
  // --------------------------------------------------------------------------

  desc_t      queue [4];
  logic [9:0] queue_last [4];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic [2:0] queue_count_next;
  logic       queue_pop;
  logic       room_q;

  assign queue_count_next = queue_count + {2'd0, desc_push} - {2'd0, queue_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue       <= '{default: '0};
      queue_last  <= '{default: '0};
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 3'd0;
      room_q      <= 1'b0;
    end else begin
      if (desc_push) begin
        queue[queue_tail]      <= desc_in;
        queue_last[queue_tail] <= last_beat(desc_in);
        queue_tail             <= queue_tail + 2'd1;
      end
      if (queue_pop)
        queue_head <= queue_head + 2'd1;
      queue_count <= queue_count_next;
      room_q      <= (queue_count_next != 3'd4);
    end
  end

  assign desc_room = room_q;

  // --------------------------------------------------------------------------
  // Beat source and framing
  // --------------------------------------------------------------------------

  desc_t       unit_desc;
  logic [9:0]  unit_count;
  logic        source_valid;
  logic [63:0] source_data;
  logic [1:0]  block_beat;
  logic        accept;
  beat_t       incoming;

  assign unit_desc = queue[queue_head];

  generate
    if (LEVELS) begin : g_block
      always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
          automatic int position = 15 - 4 * block_beat - lane;
          source_data[16*lane +: 16] = block_data[64*SCAN_X[position] + 16*SCAN_Y[position] +: 16];
        end
      end

      assign source_valid = block_valid;
      assign block_taken  = accept & (block_beat == 2'd3);

      always_ff @(posedge clk) begin
        if (rst)
          block_beat <= 2'd0;
        else if (accept)
          block_beat <= block_beat + 2'd1;
      end
    end else begin : g_beat
      assign source_valid = in_valid;
      assign source_data  = in_data;
      assign block_taken  = 1'b0;
      assign block_beat   = 2'd0;
    end
  endgenerate

  always_comb begin
    incoming.data = source_data;
    incoming.user = unit_desc[TUSER_W-1:0];
    incoming.user[0] = (unit_count == 10'd0);
    incoming.last = (unit_count == queue_last[queue_head]);
  end

  assign queue_pop = accept & incoming.last;

  always_ff @(posedge clk) begin
    if (rst)
      unit_count <= 10'd0;
    else if (accept)
      unit_count <= incoming.last ? 10'd0 : unit_count + 10'd1;
  end

  // --------------------------------------------------------------------------
  // Egress and skid registers
  // --------------------------------------------------------------------------

  // The egress register drives the port pins directly. The skid register
  // takes every accepted beat, so that TREADY reaches only the egress load.
  beat_t egress;
  beat_t skid;
  logic  egress_valid;
  logic  skid_valid;
  logic  egress_load;
  logic  ready_q;
  logic  send;

  assign in_ready    = ready_q;
  assign accept      = source_valid & ready_q;
  assign send        = egress_valid & m_tready;
  assign egress_load = ~egress_valid | m_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      egress       <= '0;
      skid         <= '0;
      skid_valid   <= 1'b0;
      ready_q      <= 1'b0;
    end else begin
      if (egress_load)
        egress <= skid_valid ? skid : incoming;
      if (accept)
        skid <= incoming;
      skid_valid   <= egress_load ? (skid_valid & accept) : (skid_valid | accept);
      ready_q      <= ~(egress_load ? (skid_valid & accept) : (skid_valid | accept));
    end
  end

  // TVALID drives the pin straight from its register. The block reset flag
  // clears it an edge ahead of the core reset flag, so it is 0 all through reset.
  always_ff @(posedge clk) begin
    if (rst | rst_early)
      egress_valid <= 1'b0;
    else if (egress_load)
      egress_valid <= skid_valid | accept;
  end

  assign m_tvalid = egress_valid;
  assign m_tdata  = egress.data;
  assign m_tuser  = egress.user;
  assign m_tlast  = egress.last;
  assign done     = send & egress.last;

endmodule
