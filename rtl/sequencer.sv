// ============================================================================
// sequencer.sv   Pass scheduling, array ownership and buffer halves
// ============================================================================

module sequencer
  import argon_tq_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // register file
  input  logic         cfg_mode,
  input  logic [4:0]   err_clear,
  input  logic         list_req,
  input  logic         list_sel,
  input  logic         list_we,
  input  logic [7:0]   list_addr,
  input  logic [63:0]  list_wdata,
  output logic         list_ack,
  output logic         list_err,
  output logic [63:0]  list_rdata,
  output logic         status_busy,
  output logic [4:0]   err_flags,
  output logic [31:0]  units_in,
  output logic [31:0]  units_out,

  // residual port
  output logic         r_enable,
  input  logic         r_start,
  input  logic [4:0]   r_held,
  input  logic         r_rest,
  input  logic [3:0]   r_errors,
  input  logic         r_valid,
  output logic         r_ready,
  input  logic [63:0]  r_data,
  input  desc_t        r_desc,
  input  logic         r_first,
  input  logic         r_small,
  input  logic         r_large,

  // level port
  output logic         c_enable,
  input  logic         c_start,
  input  logic [3:0]   c_errors,
  input  logic         c_valid,
  output logic         c_ready,
  input  logic [63:0]  c_data,
  input  desc_t        c_desc,
  input  logic         c_first,
  input  logic         c_large,
  input  logic         c_last,
  input  logic [2:0]   c_sx,
  input  logic [2:0]   c_sy,
  input  logic [1:0]   c_beat,

  // output ports
  output logic         co_desc_push,
  output desc_t        co_desc,
  input  logic         co_desc_room,
  input  logic         co_done,
  output logic         ro_desc_push,
  output desc_t        ro_desc,
  input  logic         ro_desc_room,
  input  logic         ro_done,
  output logic         ro_valid,
  input  logic         ro_ready,
  output logic [63:0]  ro_data,

  // horizontal array
  output logic         h_in_valid,
  input  logic         h_in_ready,
  output logic [63:0]  h_in_data,
  output logic         h_in_last,
  output line_cmd_t    h_in_cmd,
  input  logic         h_out_valid,
  output logic         h_out_ready,
  input  logic [63:0]  h_out_data,
  input  logic         h_out_last,
  input  logic [15:0]  h_out_tag,

  // vertical array
  output logic         v_in_valid,
  input  logic         v_in_ready,
  output logic [63:0]  v_in_data,
  output logic         v_in_last,
  output line_cmd_t    v_in_cmd,
  input  logic         v_out_valid,
  output logic         v_out_ready,
  input  logic [63:0]  v_out_data,
  input  logic         v_out_last,
  input  logic [15:0]  v_out_tag,

  // quantizer
  output desc_t        q_desc,
  output logic         q_col_req,
  output logic [5:0]   q_col_x,
  output logic         q_in_valid,
  output logic [63:0]  q_in_data,
  output logic [5:0]   q_in_y0,
  output logic         q_in_col_last,
  output logic [15:0]  q_in_tag,
  input  logic         q_out_valid,
  input  logic [63:0]  q_out_data,
  input  logic [15:0]  q_out_tag,
  input  logic         q_list_ren,
  input  logic [7:0]   q_list_addr,

  // dequantizer
  output desc_t        dq_desc,
  output logic         dq_decode,
  output logic         dq_col_req,
  output logic [5:0]   dq_col_x,
  output logic         dq_in_valid,
  output logic [63:0]  dq_in_data,
  output logic [5:0]   dq_in_y0,
  output logic         dq_in_col_last,
  output logic [15:0]  dq_in_tag,
  output logic         dq_scan_valid,
  input  logic         dq_scan_ready,
  output logic [63:0]  dq_scan_data,
  output logic [5:0]   dq_scan_sx,
  output logic [5:0]   dq_scan_sy,
  output logic [1:0]   dq_scan_beat,
  output logic         dq_scan_first,
  input  logic         dq_out_valid,
  input  logic [63:0]  dq_out_data,
  input  logic [5:0]   dq_out_x,
  input  logic [5:0]   dq_out_y0,
  input  logic         dq_list_ren,
  input  logic [7:0]   dq_list_addr,

  // scaling-list memories
  output logic         slist_q_ce,
  output logic         slist_q_we,
  output logic [7:0]   slist_q_addr,
  output logic         slist_dq_ce,
  output logic         slist_dq_we,
  output logic [7:0]   slist_dq_addr,
  output logic [63:0]  slist_wdata,
  input  logic [63:0]  slist_q_rdata,
  input  logic [63:0]  slist_dq_rdata,

  // forward buffer
  output logic         f_pw_valid,
  output logic [4:0]   f_pw_x,
  output logic [3:0]   f_pw_group,
  output logic         f_pw_half,
  output logic [2:0]   f_pw_log2h,
  output logic [63:0]  f_pw_data,
  output logic         f_sw_valid,
  input  logic         f_sw_ready,
  output logic [4:0]   f_sw_x,
  output logic [5:0]   f_sw_y,
  output logic         f_sw_half,
  output logic [2:0]   f_sw_log2h,
  output logic [63:0]  f_sw_data,
  output logic         f_cr_valid,
  input  logic         f_cr_room,
  output logic [4:0]   f_cr_x,
  output logic [3:0]   f_cr_group,
  output logic         f_cr_half,
  output logic [2:0]   f_cr_log2h,
  input  logic         f_cq_valid,
  output logic         f_cq_ready,
  input  logic [63:0]  f_cq_data,
  output logic         f_sr_valid,
  input  logic         f_sr_ready,
  input  logic         f_sr_room,
  output logic [2:0]   f_sr_column_group,
  output logic [5:0]   f_sr_y,
  output logic         f_sr_half,
  output logic [2:0]   f_sr_log2h,
  output logic         f_t_write,
  output logic [1:0]   f_t_write_index,
  output logic [63:0]  f_t_write_data,
  output logic [1:0]   f_t_read_index,
  input  logic [63:0]  f_t_read_data,

  // inverse buffer
  output logic         i_pw_valid,
  output logic [4:0]   i_pw_x,
  output logic [3:0]   i_pw_group,
  output logic         i_pw_half,
  output logic [2:0]   i_pw_log2h,
  output logic [63:0]  i_pw_data,
  output logic         i_sw_valid,
  input  logic         i_sw_ready,
  output logic [4:0]   i_sw_x,
  output logic [5:0]   i_sw_y,
  output logic         i_sw_half,
  output logic [2:0]   i_sw_log2h,
  output logic [63:0]  i_sw_data,
  output logic         i_cr_valid,
  input  logic         i_cr_room,
  output logic [4:0]   i_cr_x,
  output logic [3:0]   i_cr_group,
  output logic         i_cr_half,
  output logic [2:0]   i_cr_log2h,
  input  logic         i_cq_valid,
  output logic         i_cq_ready,
  input  logic [63:0]  i_cq_data,
  output logic         i_sr_valid,
  input  logic         i_sr_ready,
  input  logic         i_sr_room,
  output logic [2:0]   i_sr_column_group,
  output logic [5:0]   i_sr_y,
  output logic         i_sr_half,
  output logic [2:0]   i_sr_log2h,
  input  logic         i_sq_valid,
  output logic         i_sq_ready,
  input  logic [63:0]  i_sq_data,
  output logic         i_t_write,
  output logic [1:0]   i_t_write_index,
  output logic [63:0]  i_t_write_data,
  output logic [1:0]   i_t_read_index,
  input  logic [63:0]  i_t_read_data
);

  // ==========================================================================
  // Units and their geometry
  // ==========================================================================

  typedef struct packed {
    desc_t desc;
    logic  encode;
    logic  bypass;
    logic  big;
    logic  fwd_half;
    logic  inv_half;
  } unit_t;

  typedef struct packed {
    logic  valid;
    unit_t unit;
  } stage_t;

  // array output routes, carried in the line tag
  localparam logic [1:0] ROUTE_FWD_ROW   = 2'd0;
  localparam logic [1:0] ROUTE_FWD_SMALL = 2'd1;
  localparam logic [1:0] ROUTE_RECON     = 2'd2;
  localparam logic [1:0] ROUTE_QUANT     = 2'd0;
  localparam logic [1:0] ROUTE_INV_COL   = 2'd1;
  localparam logic [1:0] ROUTE_INV_SMALL = 2'd2;

  // edges from a quantizer input to its output
  localparam int QUANT_LATENCY = 4;

  function automatic logic [15:0] line_tag(input logic [1:0] route, input logic last_line, input logic half,
                                           input logic [2:0] log2h, input logic [5:0] line);
    return {3'd0, line, log2h, half, last_line, route};
  endfunction

  function automatic logic [2:0] kept_log2(input logic [2:0] log2n, input logic [1:0] ttype);
    if (ttype != TR_DCT2 && log2n > 3'd4)
      return 3'd4;
    if (log2n > 3'd5)
      return 3'd5;
    return log2n;
  endfunction

  function automatic logic [2:0] log2kw(input unit_t unit);
    return kept_log2(unit.desc.log2w, unit.desc.trh);
  endfunction

  function automatic logic [2:0] log2kh(input unit_t unit);
    return kept_log2(unit.desc.log2h, unit.desc.trv);
  endfunction

  // count of n in 4-sample groups, less one
  function automatic logic [3:0] groups_last(input logic [2:0] log2n);
    return (4'd1 << (log2n - 3'd2)) - 4'd1;
  endfunction

  function automatic logic [6:0] side(input logic [2:0] log2n);
    return 7'd1 << log2n;
  endfunction

  // the ports flag 4x4 units and units whose kept columns times height exceed one half
  function automatic unit_t unit_of(input desc_t desc, input logic encode, input logic smallest,
                                    input logic oversize);
    unit_t unit;
    unit.desc     = desc;
    unit.encode   = encode;
    unit.bypass   = encode & smallest;
    unit.big      = oversize;
    unit.fwd_half = 1'b0;
    unit.inv_half = 1'b0;
    return unit;
  endfunction


  // line commands of each pass, less the line number and its last-line flag
  function automatic line_cmd_t row_forward_command(input unit_t unit);
    line_cmd_t cmd;
    cmd.tag     = line_tag(unit.bypass ? ROUTE_FWD_SMALL : ROUTE_FWD_ROW, 1'b0, unit.fwd_half, unit.desc.log2h, 6'd0);
    cmd.shift   = 4'(unit.desc.log2w) + 4'd1;
    cmd.n_out   = side(log2kw(unit));
    cmd.n_in    = side(unit.desc.log2w);
    cmd.inverse = 1'b0;
    cmd.ttype   = unit.desc.trh;
    cmd.log2n   = unit.desc.log2w;
    return cmd;
  endfunction

  function automatic line_cmd_t column_forward_command(input unit_t unit);
    line_cmd_t cmd;
    cmd.tag     = line_tag(ROUTE_QUANT, 1'b0, unit.fwd_half, unit.desc.log2h, 6'd0);
    cmd.shift   = 4'(unit.desc.log2h) + 4'd6;
    cmd.n_out   = side(log2kh(unit));
    cmd.n_in    = side(unit.desc.log2h);
    cmd.inverse = 1'b0;
    cmd.ttype   = unit.desc.trv;
    cmd.log2n   = unit.desc.log2h;
    return cmd;
  endfunction

  function automatic line_cmd_t column_inverse_command(input unit_t unit);
    line_cmd_t cmd;
    cmd.tag     = line_tag(unit.bypass ? ROUTE_INV_SMALL : ROUTE_INV_COL, 1'b0, unit.inv_half, unit.desc.log2h, 6'd0);
    cmd.shift   = 4'd7;
    cmd.n_out   = side(unit.desc.log2h);
    cmd.n_in    = side(log2kh(unit));
    cmd.inverse = 1'b1;
    cmd.ttype   = unit.desc.trv;
    cmd.log2n   = unit.desc.log2h;
    return cmd;
  endfunction

  function automatic line_cmd_t row_inverse_command(input unit_t unit);
    line_cmd_t cmd;
    cmd.tag     = line_tag(ROUTE_RECON, 1'b0, 1'b0, unit.desc.log2h, 6'd0);
    cmd.shift   = 4'd10;
    cmd.n_out   = side(unit.desc.log2w);
    cmd.n_in    = side(log2kw(unit));
    cmd.inverse = 1'b1;
    cmd.ttype   = unit.desc.trh;
    cmd.log2n   = unit.desc.log2w;
    return cmd;
  endfunction

  function automatic line_cmd_t with_line(input line_cmd_t cmd, input logic last_line, input logic [5:0] line);
    line_cmd_t numbered;
    numbered = cmd;
    numbered.tag = cmd.tag | line_tag(2'd0, last_line, 1'b0, 3'd0, line);
    return numbered;
  endfunction

  // ==========================================================================
  // Unit clock gate and status
  // ==========================================================================

  logic gclk;
  logic gate_enable;
  logic encoding;

  core_status u_status (
    .clk            (clk),
    .rst            (rst),
    .cfg_mode       (cfg_mode),
    .err_clear      (err_clear),
    .list_req       (list_req),
    .list_sel       (list_sel),
    .list_we        (list_we),
    .list_addr      (list_addr),
    .list_wdata     (list_wdata),
    .list_ack       (list_ack),
    .list_err       (list_err),
    .list_rdata     (list_rdata),
    .status_busy    (status_busy),
    .err_flags      (err_flags),
    .units_in       (units_in),
    .units_out      (units_out),
    .resid_start    (r_start),
    .coef_start     (c_start),
    .resid_errors   (r_errors),
    .coef_errors    (c_errors),
    .coef_done      (co_done),
    .recon_done     (ro_done),
    .resid_enable   (r_enable),
    .coef_enable    (c_enable),
    .encoding       (encoding),
    .q_list_ren     (q_list_ren),
    .q_list_addr    (q_list_addr),
    .dq_list_ren    (dq_list_ren),
    .dq_list_addr   (dq_list_addr),
    .slist_q_ce     (slist_q_ce),
    .slist_q_we     (slist_q_we),
    .slist_q_addr   (slist_q_addr),
    .slist_dq_ce    (slist_dq_ce),
    .slist_dq_we    (slist_dq_we),
    .slist_dq_addr  (slist_dq_addr),
    .slist_wdata    (slist_wdata),
    .slist_q_rdata  (slist_q_rdata),
    .slist_dq_rdata (slist_dq_rdata)
  );

  // ==========================================================================
  // Stages and buffer resources
  // ==========================================================================

  // load: E1 or D1, column: E2 or D2, scan: E3, inverse: E4, row: E5 or D3
  stage_t load;
  stage_t load_drain;
  stage_t column;
  stage_t column_drain;
  stage_t scan;
  stage_t inverse;
  stage_t inverse_drain;
  stage_t row;

  logic [1:0] fwd_busy;
  logic [1:0] inv_busy;
  logic       fwd_one_free;
  logic       fwd_both_free;
  logic       inv_one_free;
  logic       inv_both_free;
  logic       fwd_small_busy;
  logic       inv_small_busy;

  logic load_fed;
  logic column_fed;
  logic inverse_fed;
  logic row_fed;
  logic column_reads_done;
  logic inverse_reads_done;
  logic row_reads_done;

  // Stages are entered ahead of their data. These counts of units whose
  // results are all written release the first line of the next pass.
  logic [1:0] load_landed;
  logic [1:0] inverse_landed;
  logic [1:0] small_landed;
  logic       column_landed;

  // a unit takes one half, or both when its columns times its height exceed one half
  function automatic logic [1:0] halves_of(input unit_t unit, input logic half);
    return unit.big ? 2'b11 : (half ? 2'b10 : 2'b01);
  endfunction

  // ==========================================================================
  // Load stage: E1 from resid_in, D1 from coef_in into the dequantizer
  // ==========================================================================

  unit_t      resid_unit;
  unit_t      coef_unit;
  unit_t      load_unit;
  logic       load_enter_encode;
  logic       load_enter_decode;
  logic       load_enter;
  logic       load_leave;
  logic       e1_source_valid;
  logic       e1_row_held;
  logic       e1_fire;
  logic       e1_line_last;
  logic       e1_unit_last;
  logic [5:0] e1_line;
  logic [3:0] e1_beat;
  logic [3:0] e1_beats_last;
  logic [5:0] e1_lines_last;
  line_cmd_t  e1_cmd;
  logic [3:0] load_beats_last;
  logic [5:0] load_lines_last;
  line_cmd_t  load_cmd;
  logic       d1_fire;
  logic       d1_unit_last;
  logic       d1_busy;
  unit_t      d1_owner;
  logic [9:0] d1_last;
  logic [9:0] d1_written;
  logic       d1_unit_written;
  logic       e1_unit_written;

  always_comb begin
    resid_unit = unit_of(r_desc, 1'b1, r_small, r_large);
    resid_unit.fwd_half = fwd_busy[0];
    coef_unit = unit_of(c_desc, 1'b0, 1'b0, c_large);
    coef_unit.fwd_half = fwd_busy[0];
  end

  // the dequantizer serves one D1 unit until its last group is written
  assign load_enter_encode = ~load.valid & r_valid & r_first & (resid_unit.big ? fwd_both_free : fwd_one_free)
                           & ~(resid_unit.bypass & fwd_small_busy);
  assign load_enter_decode = ~load.valid & ~d1_busy & c_valid & c_first
                           & (coef_unit.big ? fwd_both_free : fwd_one_free);
  assign load_enter = load_enter_encode | load_enter_decode;

  always_comb begin
    if (load.valid)
      load_unit = load.unit;
    else if (load_enter_encode)
      load_unit = resid_unit;
    else
      load_unit = coef_unit;
  end

  // Rows of the residual unit go straight into the horizontal array, also in
  // the cycle it enters. A row enters only once all its beats are held at the
  // port, so that it never holds the array while it waits for input.
  assign e1_beats_last   = load.valid ? load_beats_last : groups_last(resid_unit.desc.log2w);
  assign e1_lines_last   = load.valid ? load_lines_last : 6'(side(resid_unit.desc.log2h) - 7'd1);
  assign e1_cmd          = load.valid ? load_cmd : row_forward_command(resid_unit);
  assign e1_row_held     = (e1_beat != 4'd0) | r_rest | (r_held > {1'b0, e1_beats_last});
  assign e1_source_valid = r_valid & e1_row_held
                         & ((load.valid & load.unit.encode & ~load_fed) | load_enter_encode);
  assign e1_line_last    = (e1_beat == e1_beats_last);
  assign e1_unit_last    = e1_line_last & (e1_line == e1_lines_last);
  assign r_ready         = e1_fire;

  // levels go into the dequantizer in coding order
  assign dq_scan_valid = c_valid & ((load.valid & ~load.unit.encode & ~load_fed) | load_enter_decode);
  assign dq_scan_data  = c_data;
  assign dq_scan_sx    = {1'b0, c_sx, 2'b00};
  assign dq_scan_sy    = {1'b0, c_sy, 2'b00};
  assign dq_scan_beat  = c_beat;
  assign dq_scan_first = c_first;
  assign d1_fire       = dq_scan_valid & dq_scan_ready;
  assign d1_unit_last  = c_last;
  assign c_ready       = d1_fire;

  assign load_leave = load.valid & load_fed & ~load_drain.valid;

  always_ff @(posedge gclk) begin
    if (rst) begin
      e1_line <= 6'd0;
      e1_beat <= 4'd0;
    end else if (e1_fire) begin
      e1_beat <= e1_line_last ? 4'd0 : e1_beat + 4'd1;
      if (e1_unit_last)
        e1_line <= 6'd0;
      else if (e1_line_last)
        e1_line <= e1_line + 6'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      load            <= '0;
      load_fed        <= 1'b0;
      load_beats_last <= 4'd0;
      load_lines_last <= 6'd0;
      load_cmd        <= '0;
    end else begin
      if (load_enter) begin
        load.valid      <= 1'b1;
        load.unit       <= load_unit;
        load_beats_last <= e1_beats_last;
        load_lines_last <= e1_lines_last;
        load_cmd        <= e1_cmd;
      end else if (load_leave) begin
        load.valid <= 1'b0;
      end
      if (load_leave)
        load_fed <= 1'b0;
      else if ((e1_fire & e1_unit_last) | (d1_fire & d1_unit_last))
        load_fed <= 1'b1;
    end
  end

  // D1 writes land under the context of their own unit
  assign d1_unit_written = dq_out_valid & ~encoding & d1_busy & (d1_written == d1_last);

  always_ff @(posedge gclk) begin
    if (rst) begin
      d1_busy    <= 1'b0;
      d1_owner   <= '0;
      d1_last    <= 10'd0;
      d1_written <= 10'd0;
    end else begin
      if (load_enter_decode) begin
        d1_busy    <= 1'b1;
        d1_owner   <= coef_unit;
        d1_last    <= (10'd1 << ({1'b0, log2kw(coef_unit)} + {1'b0, log2kh(coef_unit)} - 4'd2)) - 10'd1;
        d1_written <= 10'd0;
      end else if (dq_out_valid & ~encoding & d1_busy) begin
        d1_written <= d1_written + 10'd1;
        if (d1_unit_written)
          d1_busy <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Load drain: units fed, waiting for the column stage
  // ==========================================================================

  logic       column_enter;
  logic       column_leave;
  logic [1:0] load_landed_next;

  always_ff @(posedge gclk) begin
    if (rst) begin
      load_drain  <= '0;
      load_landed <= 2'd0;
    end else begin
      if (load_leave) begin
        load_drain.valid <= 1'b1;
        load_drain.unit  <= load.unit;
      end else if (column_enter) begin
        load_drain.valid <= 1'b0;
      end
      load_landed <= load_landed_next;
    end
  end

  // ==========================================================================
  // Column stage: E2 or D2, columns of the forward buffer into the vertical array
  // ==========================================================================

  unit_t      column_unit;
  logic       column_ready;
  logic       column_source_valid;
  logic       column_fire;
  logic       column_line_last;
  logic       column_unit_last;
  logic       column_list_wait;
  logic [4:0] column_line;
  logic [3:0] column_beat;
  logic [3:0] column_groups_last;
  logic [4:0] column_kw_last;
  line_cmd_t  column_cmd;
  line_cmd_t  small_cmd;
  logic [4:0] column_read_x;
  logic [3:0] column_read_group;
  logic       column_read_last;
  logic [2:0] column_open;
  logic       column_dc_wait;
  logic [9:0] e2_target;
  logic [QUANT_LATENCY-1:0]      dq_request_delay;
  logic [QUANT_LATENCY-1:0][5:0] dq_column_delay;

  always_comb begin
    column_unit = load_drain.unit;
    column_unit.inv_half = inv_busy[0];
  end

  // E2 takes the quantizer only once the previous E2 unit has left its drain
  assign column_enter = load_drain.valid & ~column.valid
                      & (load_drain.unit.encode
                         ? (~column_drain.valid & (load_drain.unit.bypass ? ~inv_small_busy
                                                   : (column_unit.big ? inv_both_free : inv_one_free)))
                         : (column_unit.big ? inv_both_free : inv_one_free));

  // the stage's line flag is a register, set from the next state, so the array select starts short
  logic       column_go;

  assign load_landed_next = load_landed + {1'b0, e1_unit_written | d1_unit_written} - {1'b0, column_leave};

  always_ff @(posedge gclk) begin
    if (rst)
      column_go <= 1'b0;
    else
      column_go <= (column_enter | (column.valid & ~column_leave)) & (load_landed_next != 2'd0)
                 & ~column_leave & ~(column_fed | (column_fire & column_unit_last));
  end

  assign column_ready = column_go;

  assign column_read_last = (column_read_group == column_groups_last) & (column_read_x == column_kw_last);
  assign f_cr_valid       = column_ready & ~column.unit.bypass & ~column_reads_done & f_cr_room;
  assign f_cr_x           = column_read_x;
  assign f_cr_group       = column_read_group;
  assign f_cr_half        = column.unit.fwd_half;
  assign f_cr_log2h       = column.unit.desc.log2h;

  always_ff @(posedge gclk) begin
    if (rst) begin
      column_read_x     <= 5'd0;
      column_read_group <= 4'd0;
    end else if (f_cr_valid) begin
      if (column_read_group == column_groups_last) begin
        column_read_group <= 4'd0;
        column_read_x     <= column_read_last ? 5'd0 : column_read_x + 5'd1;
      end else begin
        column_read_group <= column_read_group + 4'd1;
      end
    end
  end

  assign column_list_wait    = column.unit.encode & (column_beat == 4'd0) & ((column_open == 3'd4) | column_dc_wait);
  assign column_source_valid = column_ready & (column.unit.bypass | f_cq_valid) & ~column_list_wait;
  assign column_line_last    = column.unit.bypass | (column_beat == column_groups_last);
  assign column_unit_last    = column_line_last & (column_line == column_kw_last);
  assign f_cq_ready          = column_fire & ~column.unit.bypass;
  assign f_t_read_index      = column_line[1:0];

  always_ff @(posedge gclk) begin
    if (rst) begin
      column_line <= 5'd0;
      column_beat <= 4'd0;
    end else if (column_fire) begin
      column_beat <= column_line_last ? 4'd0 : column_beat + 4'd1;
      if (column_unit_last)
        column_line <= 5'd0;
      else if (column_line_last)
        column_line <= column_line + 5'd1;
    end
  end

  assign column_leave = column.valid & column_fed & ~column_drain.valid;

  // E2 reads the whole height, D2 only the kept rows
  always_ff @(posedge gclk) begin
    if (rst) begin
      column             <= '0;
      column_fed         <= 1'b0;
      column_reads_done  <= 1'b0;
      column_groups_last <= 4'd0;
      column_kw_last     <= 5'd0;
      column_cmd         <= '0;
      small_cmd          <= '0;
      e2_target          <= 10'd0;
    end else begin
      if (column_enter) begin
        column.valid       <= 1'b1;
        column.unit        <= column_unit;
        column_groups_last <= column_unit.encode ? groups_last(column_unit.desc.log2h)
                                                 : groups_last(log2kh(column_unit));
        column_kw_last     <= 5'(side(log2kw(column_unit)) - 7'd1);
        column_cmd         <= column_unit.encode ? column_forward_command(column_unit)
                                                 : column_inverse_command(column_unit);
        small_cmd          <= column_inverse_command(column_unit);
        e2_target          <= 10'd1 << ({1'b0, log2kw(column_unit)} + {1'b0, log2kh(column_unit)} - 4'd2);
      end else if (column_leave) begin
        column.valid <= 1'b0;
      end
      if (column_leave)
        column_fed <= 1'b0;
      else if (column_fire & column_unit_last)
        column_fed <= 1'b1;
      if (column_leave)
        column_reads_done <= 1'b0;
      else if (f_cr_valid & column_read_last)
        column_reads_done <= 1'b1;
    end
  end

  // ==========================================================================
  // Column drain: quantizer and dequantizer results of E2, or D2 in flight
  // ==========================================================================

  unit_t      q_owner;
  logic [9:0] e2_written;
  logic [2:0] small_lines;
  logic       to_scan;
  logic       to_row_decode;
  logic       column_drain_leave;
  logic       inverse_enter;
  logic       row_enter;

  always_comb begin
    if (column_drain.valid)
      q_owner = column_drain.unit;
    else
      q_owner = column.unit;
  end

  assign column_landed = column_drain.unit.bypass ? (e2_written == e2_target) & (small_lines == 3'd4)
                                                  : (e2_written == e2_target);

  assign to_scan = column_drain.valid & column_drain.unit.encode & column_landed & ~scan.valid & co_desc_room
                 & (column_drain.unit.bypass ? ~inverse.valid & ~inverse_drain.valid : ~inverse.valid);
  assign to_row_decode = column_drain.valid & ~column_drain.unit.encode & ~row.valid & ro_desc_room;
  assign column_drain_leave = to_scan | to_row_decode;

  always_ff @(posedge gclk) begin
    if (rst) begin
      column_drain <= '0;
      e2_written   <= 10'd0;
    end else begin
      if (column_leave) begin
        column_drain.valid <= 1'b1;
        column_drain.unit  <= column.unit;
      end else if (column_drain_leave) begin
        column_drain.valid <= 1'b0;
      end
      if (to_scan)
        e2_written <= 10'd0;
      else if (dq_out_valid & encoding)
        e2_written <= e2_written + 10'd1;
    end
  end

  // ==========================================================================
  // Scan stage: E3, subblocks of levels to coef_out
  // ==========================================================================

  logic [2:0] scan_x;
  logic [2:0] scan_y;
  logic [2:0] scan_last_x;
  logic [2:0] scan_last_y;
  logic       scan_origin;
  logic       scan_take;
  logic       scan_leave;

  scan_order u_scan (
    .clk       (gclk),
    .rst       (rst),
    .load      (to_scan),
    .step      (scan_take),
    .last_x    (to_scan ? 3'(groups_last(log2kw(column_drain.unit))) : scan_last_x),
    .last_y    (to_scan ? 3'(groups_last(log2kh(column_drain.unit))) : scan_last_y),
    .sx        (scan_x),
    .sy        (scan_y),
    .at_origin (scan_origin)
  );

  assign f_sr_valid        = scan.valid & f_sr_room;
  assign f_sr_column_group = scan_x;
  assign f_sr_y            = {1'b0, scan_y, 2'b00};
  assign f_sr_half         = scan.unit.fwd_half;
  assign f_sr_log2h        = scan.unit.desc.log2h;
  assign scan_take         = f_sr_valid & f_sr_ready;
  assign scan_leave        = scan_take & scan_origin;

  assign co_desc_push = to_scan;
  assign co_desc      = column_drain.unit.desc;

  always_ff @(posedge gclk) begin
    if (rst) begin
      scan        <= '0;
      scan_last_x <= 3'd0;
      scan_last_y <= 3'd0;
    end else if (to_scan) begin
      scan.valid  <= 1'b1;
      scan.unit   <= column_drain.unit;
      scan_last_x <= 3'(groups_last(log2kw(column_drain.unit)));
      scan_last_y <= 3'(groups_last(log2kh(column_drain.unit)));
    end else if (scan_leave) begin
      scan.valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Inverse stage: E4, columns of the inverse buffer through the vertical array
  // ==========================================================================

  logic       inverse_leave;
  logic       inverse_source_valid;
  logic       inverse_fire;
  logic       inverse_line_last;
  logic       inverse_unit_last;
  logic [4:0] inverse_line;
  logic [3:0] inverse_beat;
  logic [3:0] inverse_groups_last;
  logic [4:0] inverse_kw_last;
  line_cmd_t  inverse_cmd;
  logic [4:0] inverse_read_x;
  logic [3:0] inverse_read_group;
  logic       inverse_read_last;

  assign inverse_enter = to_scan & ~column_drain.unit.bypass;

  assign inverse_read_last = (inverse_read_group == inverse_groups_last) & (inverse_read_x == inverse_kw_last);
  assign i_cr_valid        = inverse_go & ~inverse_reads_done & i_cr_room;
  assign i_cr_x            = inverse_read_x;
  assign i_cr_group        = inverse_read_group;
  assign i_cr_half         = inverse.unit.inv_half;
  assign i_cr_log2h        = inverse.unit.desc.log2h;

  always_ff @(posedge gclk) begin
    if (rst) begin
      inverse_read_x     <= 5'd0;
      inverse_read_group <= 4'd0;
    end else if (i_cr_valid) begin
      if (inverse_read_group == inverse_groups_last) begin
        inverse_read_group <= 4'd0;
        inverse_read_x     <= inverse_read_last ? 5'd0 : inverse_read_x + 5'd1;
      end else begin
        inverse_read_group <= inverse_read_group + 4'd1;
      end
    end
  end

  logic inverse_go;

  always_ff @(posedge gclk) begin
    if (rst)
      inverse_go <= 1'b0;
    else
      inverse_go <= (inverse_enter | (inverse.valid & ~inverse_leave)) & ~inverse_leave
                  & ~(inverse_fed | (inverse_fire & inverse_unit_last));
  end

  assign inverse_source_valid = inverse_go & i_cq_valid;
  assign inverse_line_last    = (inverse_beat == inverse_groups_last);
  assign inverse_unit_last    = inverse_line_last & (inverse_line == inverse_kw_last);
  assign i_cq_ready           = inverse_fire;

  always_ff @(posedge gclk) begin
    if (rst) begin
      inverse_line <= 5'd0;
      inverse_beat <= 4'd0;
    end else if (inverse_fire) begin
      inverse_beat <= inverse_line_last ? 4'd0 : inverse_beat + 4'd1;
      if (inverse_unit_last)
        inverse_line <= 5'd0;
      else if (inverse_line_last)
        inverse_line <= inverse_line + 5'd1;
    end
  end

  assign inverse_leave = inverse.valid & inverse_fed & ~inverse_drain.valid;

  always_ff @(posedge gclk) begin
    if (rst) begin
      inverse             <= '0;
      inverse_fed         <= 1'b0;
      inverse_reads_done  <= 1'b0;
      inverse_groups_last <= 4'd0;
      inverse_kw_last     <= 5'd0;
      inverse_cmd         <= '0;
    end else begin
      if (inverse_enter) begin
        inverse.valid       <= 1'b1;
        inverse.unit        <= column_drain.unit;
        inverse_groups_last <= groups_last(log2kh(column_drain.unit));
        inverse_kw_last     <= 5'(side(log2kw(column_drain.unit)) - 7'd1);
        inverse_cmd         <= column_inverse_command(column_drain.unit);
      end else if (inverse_leave) begin
        inverse.valid <= 1'b0;
      end
      if (inverse_leave)
        inverse_fed <= 1'b0;
      else if (inverse_fire & inverse_unit_last)
        inverse_fed <= 1'b1;
      if (inverse_leave)
        inverse_reads_done <= 1'b0;
      else if (i_cr_valid & inverse_read_last)
        inverse_reads_done <= 1'b1;
    end
  end

  // ==========================================================================
  // Inverse drain: E4 units fed, waiting for the row stage
  // ==========================================================================

  logic       inv_unit_written;
  logic       small_unit_written;
  logic       to_row_encode;
  logic       row_leave;
  unit_t      row_unit;
  logic [1:0] inverse_landed_next;
  logic [1:0] small_landed_next;

  assign to_row_encode = inverse_drain.valid & ~row.valid & ro_desc_room;
  assign row_enter     = to_row_encode | to_row_decode;

  // small units overtake E4 lines in the array, so their columns land on a count of their own
  always_ff @(posedge gclk) begin
    if (rst) begin
      inverse_drain  <= '0;
      inverse_landed <= 2'd0;
      small_landed   <= 2'd0;
    end else begin
      if (inverse_leave) begin
        inverse_drain.valid <= 1'b1;
        inverse_drain.unit  <= inverse.unit;
      end else if (to_scan & column_drain.unit.bypass) begin
        inverse_drain.valid <= 1'b1;
        inverse_drain.unit  <= column_drain.unit;
      end else if (to_row_encode) begin
        inverse_drain.valid <= 1'b0;
      end
      inverse_landed <= inverse_landed_next;
      small_landed   <= small_landed_next;
    end
  end

  // ==========================================================================
  // Row stage: E5 or D3, rows of the inverse buffer into the horizontal array
  // ==========================================================================

  logic       row_ready;
  logic       row_source_valid;
  logic       row_fire;
  logic       row_line_last;
  logic       row_unit_last;
  logic [5:0] row_line;
  logic [3:0] row_beat;
  logic [3:0] row_groups_last;
  logic [5:0] row_h_last;
  line_cmd_t  row_cmd;
  logic [5:0] row_read_y;
  logic [2:0] row_read_group;
  logic       row_read_last;

  assign row_unit = to_row_encode ? inverse_drain.unit : column_drain.unit;

  assign ro_desc_push = row_enter;
  assign ro_desc      = row_unit.desc;

  logic       row_go;
  logic       row_bypass_next;

  assign inverse_landed_next = inverse_landed + {1'b0, inv_unit_written} - {1'b0, row_leave & ~row.unit.bypass};
  assign small_landed_next   = small_landed + {1'b0, small_unit_written} - {1'b0, row_leave & row.unit.bypass};
  assign row_bypass_next     = row_enter ? row_unit.bypass : row.unit.bypass;

  always_ff @(posedge gclk) begin
    if (rst)
      row_go <= 1'b0;
    else
      row_go <= (row_enter | (row.valid & ~row_leave)) & ~row_leave & ~(row_fed | (row_fire & row_unit_last))
              & (row_bypass_next ? (small_landed_next != 2'd0) : (inverse_landed_next != 2'd0));
  end

  assign row_ready = row_go;

  assign row_read_last     = (row_read_group == row_groups_last[2:0]) & (row_read_y == row_h_last);
  assign i_sr_valid        = row_ready & ~row.unit.bypass & ~row_reads_done & i_sr_room;
  assign i_sr_column_group = row_read_group;
  assign i_sr_y            = row_read_y;
  assign i_sr_half         = row.unit.inv_half;
  assign i_sr_log2h        = row.unit.desc.log2h;

  always_ff @(posedge gclk) begin
    if (rst) begin
      row_read_y     <= 6'd0;
      row_read_group <= 3'd0;
    end else if (i_sr_valid & i_sr_ready) begin
      if (row_read_group == row_groups_last[2:0]) begin
        row_read_group <= 3'd0;
        row_read_y     <= row_read_last ? 6'd0 : row_read_y + 6'd1;
      end else begin
        row_read_group <= row_read_group + 3'd1;
      end
    end
  end

  assign row_source_valid = row_ready & (row.unit.bypass | i_sq_valid);
  assign row_line_last    = row.unit.bypass | (row_beat == row_groups_last);
  assign row_unit_last    = row_line_last & (row_line == row_h_last);
  assign i_sq_ready       = row_fire & ~row.unit.bypass;
  assign i_t_read_index   = row_line[1:0];

  always_ff @(posedge gclk) begin
    if (rst) begin
      row_line <= 6'd0;
      row_beat <= 4'd0;
    end else if (row_fire) begin
      row_beat <= row_line_last ? 4'd0 : row_beat + 4'd1;
      if (row_unit_last)
        row_line <= 6'd0;
      else if (row_line_last)
        row_line <= row_line + 6'd1;
    end
  end

  assign row_leave = row.valid & row_fed;

  always_ff @(posedge gclk) begin
    if (rst) begin
      row             <= '0;
      row_fed         <= 1'b0;
      row_reads_done  <= 1'b0;
      row_groups_last <= 4'd0;
      row_h_last      <= 6'd0;
      row_cmd         <= '0;
    end else begin
      if (row_enter) begin
        row.valid       <= 1'b1;
        row.unit        <= row_unit;
        row_groups_last <= groups_last(log2kw(row_unit));
        row_h_last      <= 6'(side(row_unit.desc.log2h) - 7'd1);
        row_cmd         <= row_inverse_command(row_unit);
      end else if (row_leave) begin
        row.valid <= 1'b0;
      end
      if (row_leave)
        row_fed <= 1'b0;
      else if (row_fire & row_unit_last)
        row_fed <= 1'b1;
      if (row_leave)
        row_reads_done <= 1'b0;
      else if (i_sr_valid & i_sr_ready & row_read_last)
        row_reads_done <= 1'b1;
    end
  end

  // ==========================================================================
  // Buffer halves and register transposes
  // ==========================================================================

  logic [1:0] fwd_take;
  logic [1:0] fwd_release;
  logic [1:0] fwd_next;
  logic [1:0] inv_take;
  logic [1:0] inv_release;
  logic [1:0] inv_next;

  assign fwd_take = load_enter ? halves_of(load_unit, load_unit.fwd_half) : 2'b00;
  assign inv_take = (column_enter & ~column_unit.bypass) ? halves_of(column_unit, column_unit.inv_half) : 2'b00;

  // a half is free once its last read has been issued
  always_comb begin
    fwd_release = 2'b00;
    if (f_cr_valid & column_read_last & ~column.unit.encode)
      fwd_release = halves_of(column.unit, column.unit.fwd_half);
    if (scan_leave)
      fwd_release = fwd_release | halves_of(scan.unit, scan.unit.fwd_half);
    inv_release = 2'b00;
    if (i_sr_valid & i_sr_ready & row_read_last)
      inv_release = halves_of(row.unit, row.unit.inv_half);
  end

  assign fwd_next = (fwd_busy & ~fwd_release) | fwd_take;
  assign inv_next = (inv_busy & ~inv_release) | inv_take;

  always_ff @(posedge gclk) begin
    if (rst) begin
      fwd_busy       <= 2'b00;
      inv_busy       <= 2'b00;
      fwd_one_free   <= 1'b1;
      fwd_both_free  <= 1'b1;
      inv_one_free   <= 1'b1;
      inv_both_free  <= 1'b1;
      fwd_small_busy <= 1'b0;
      inv_small_busy <= 1'b0;
    end else begin
      fwd_busy      <= fwd_next;
      inv_busy      <= inv_next;
      fwd_one_free  <= (fwd_next != 2'b11);
      fwd_both_free <= (fwd_next == 2'b00);
      inv_one_free  <= (inv_next != 2'b11);
      inv_both_free <= (inv_next == 2'b00);
      if (load_enter_encode & resid_unit.bypass)
        fwd_small_busy <= 1'b1;
      else if (column_fire & column_unit_last & column.unit.bypass)
        fwd_small_busy <= 1'b0;
      if (column_enter & column_unit.bypass)
        inv_small_busy <= 1'b1;
      else if (row_fire & row_unit_last & row.unit.bypass)
        inv_small_busy <= 1'b0;
    end
  end

  // ==========================================================================
  // Horizontal array: row lines (E5, D3) before residual rows (E1)
  // ==========================================================================

  logic h_locked;
  logic h_lock_row;
  logic h_pick_row;
  logic h_fire;

  assign h_pick_row = h_locked ? h_lock_row : row_source_valid;

  always_comb begin
    if (h_pick_row) begin
      h_in_valid = row_source_valid;
      h_in_data  = row.unit.bypass ? i_t_read_data : i_sq_data;
      h_in_last  = row_line_last;
      h_in_cmd   = with_line(row_cmd, row_line == row_h_last, row_line);
    end else begin
      h_in_valid = e1_source_valid;
      h_in_data  = r_data;
      h_in_last  = e1_line_last;
      h_in_cmd   = with_line(e1_cmd, e1_line == e1_lines_last, e1_line);
    end
  end

  assign h_fire   = h_in_valid & h_in_ready;
  assign row_fire = h_fire & h_pick_row;
  assign e1_fire  = h_fire & ~h_pick_row;

  always_ff @(posedge gclk) begin
    if (rst) begin
      h_locked   <= 1'b0;
      h_lock_row <= 1'b0;
    end else if (h_fire) begin
      h_locked   <= ~h_in_last;
      h_lock_row <= h_pick_row;
    end
  end

  // ==========================================================================
  // Vertical array: small inverse lines, then E4 lines, then E2 and D2 lines
  // ==========================================================================

  typedef enum logic [1:0] {
    V_SMALL,
    V_INVERSE,
    V_COLUMN
  } v_source_t;

  logic        small_queue_valid;
  logic [63:0] small_queue_data;
  logic [2:0]  small_queue_count;
  logic        small_mode;
  logic        small_source_valid;
  logic        small_fire;
  logic        small_push;
  logic        v_locked;
  v_source_t   v_lock_source;
  v_source_t   v_pick;
  logic        v_fire;

  // The dequantizer gives small-unit columns without back-pressure, so they
  // queue here. The mode follows the quantizer's owner a cycle ahead.
  always_ff @(posedge gclk) begin
    if (rst)
      small_mode <= 1'b0;
    else if (column_leave | column_drain.valid)
      small_mode <= encoding & ((column_leave | (column_drain.valid & ~column_drain_leave))
                                ? (column_leave ? column.unit.bypass : column_drain.unit.bypass)
                                : column.unit.bypass);
    else
      small_mode <= encoding & (column_enter ? column_unit.bypass : column.unit.bypass);
  end

  assign small_source_valid = small_queue_valid | (dq_out_valid & small_mode);

  always_comb begin
    if (v_locked)
      v_pick = v_lock_source;
    else if (small_source_valid)
      v_pick = V_SMALL;
    else if (inverse_source_valid)
      v_pick = V_INVERSE;
    else
      v_pick = V_COLUMN;
  end

  always_comb begin
    case (v_pick)
      V_SMALL: begin
        v_in_valid = small_source_valid;
        v_in_data  = small_queue_valid ? small_queue_data : dq_out_data;
        v_in_last  = 1'b1;
        v_in_cmd   = with_line(small_cmd, small_lines == 3'd3, {4'd0, small_lines[1:0]});
      end
      V_INVERSE: begin
        v_in_valid = inverse_source_valid;
        v_in_data  = i_cq_data;
        v_in_last  = inverse_line_last;
        v_in_cmd   = with_line(inverse_cmd, inverse_line == inverse_kw_last, {1'b0, inverse_line});
      end
      default: begin
        v_in_valid = column_source_valid;
        v_in_data  = column.unit.bypass ? f_t_read_data : f_cq_data;
        v_in_last  = column_line_last;
        v_in_cmd   = with_line(column_cmd, column_line == column_kw_last, {1'b0, column_line});
      end
    endcase
  end

  assign v_fire       = v_in_valid & v_in_ready;
  assign small_fire   = v_fire & (v_pick == V_SMALL);
  assign inverse_fire = v_fire & (v_pick == V_INVERSE);
  assign column_fire  = v_fire & (v_pick == V_COLUMN);
  assign small_push   = dq_out_valid & small_mode & ~(small_fire & ~small_queue_valid);

  line_queue u_small_queue (
    .clk       (gclk),
    .rst       (rst),
    .push      (small_push),
    .push_data (dq_out_data),
    .pop       (small_fire & small_queue_valid),
    .not_empty (small_queue_valid),
    .head_data (small_queue_data),
    .count     (small_queue_count)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      v_locked      <= 1'b0;
      v_lock_source <= V_SMALL;
      small_lines   <= 3'd0;
    end else begin
      if (v_fire) begin
        v_locked      <= ~v_in_last;
        v_lock_source <= v_pick;
      end
      if (to_scan)
        small_lines <= 3'd0;
      else if (small_fire)
        small_lines <= small_lines + 3'd1;
    end
  end

  // quantizer and dequantizer lists are fetched as each E2 column enters the array
  assign q_desc    = q_owner.desc;
  assign q_col_req = column_fire & column.unit.encode & (column_beat == 4'd0);
  assign q_col_x   = {1'b0, column_line};

  // The list readers keep at most four columns open and need a free read
  // cycle after column 0 of a unit with a DC value, so E2 lines wait for both.
  always_ff @(posedge gclk) begin
    if (rst) begin
      column_open    <= 3'd0;
      column_dc_wait <= 1'b0;
    end else begin
      column_open    <= column_open + {2'd0, q_col_req} - {2'd0, q_in_valid & q_in_col_last};
      column_dc_wait <= q_col_req & (column_line == 5'd0) & column.unit.desc.slen
                      & (column.unit.desc.log2w > 3'd3 || column.unit.desc.log2h > 3'd3);
    end
  end

  // the dequantizer sees each column exactly as many cycles later as the quantizer latency
  always_ff @(posedge gclk) begin
    if (rst) begin
      dq_request_delay <= '0;
      dq_column_delay  <= '0;
    end else begin
      dq_request_delay <= {dq_request_delay[QUANT_LATENCY-2:0], q_col_req};
      dq_column_delay  <= {dq_column_delay[QUANT_LATENCY-2:0], q_col_x};
    end
  end

  assign dq_col_req = dq_request_delay[QUANT_LATENCY-1];
  assign dq_col_x   = dq_column_delay[QUANT_LATENCY-1];

  // ==========================================================================
  // Array outputs
  // ==========================================================================

  logic [1:0] h_route;
  logic [1:0] v_route;
  logic [3:0] h_out_beat;
  logic [3:0] v_out_beat;
  logic       h_out_fire;
  logic       v_out_fire;

  assign h_route = h_out_tag[1:0];
  assign v_route = v_out_tag[1:0];

  // E1 rows into the forward buffer, E5 and D3 rows to recon_out
  assign f_sw_valid      = h_out_valid & (h_route == ROUTE_FWD_ROW);
  assign f_sw_x          = {h_out_beat[2:0], 2'b00};
  assign f_sw_y          = h_out_tag[12:7];
  assign f_sw_half       = h_out_tag[3];
  assign f_sw_log2h      = h_out_tag[6:4];
  assign f_sw_data       = h_out_data;
  assign f_t_write       = h_out_valid & (h_route == ROUTE_FWD_SMALL);
  assign f_t_write_index = h_out_tag[8:7];
  assign f_t_write_data  = h_out_data;
  assign ro_valid        = h_out_valid & (h_route == ROUTE_RECON);
  assign ro_data         = h_out_data;

  always_comb begin
    case (h_route)
      ROUTE_FWD_ROW:   h_out_ready = f_sw_ready;
      ROUTE_FWD_SMALL: h_out_ready = 1'b1;
      default:         h_out_ready = ro_ready;
    endcase
  end

  assign h_out_fire      = h_out_valid & h_out_ready;
  assign e1_unit_written = h_out_fire & (h_route != ROUTE_RECON) & h_out_tag[2] & h_out_last;

  // E2 columns to the quantizer, E4 and D2 columns into the inverse buffer
  assign q_in_valid      = v_out_valid & (v_route == ROUTE_QUANT);
  assign q_in_data       = v_out_data;
  assign q_in_y0         = {v_out_beat[3:0], 2'b00};
  assign q_in_col_last   = v_out_last;
  assign q_in_tag        = {3'd0, v_out_last, v_out_beat[3:0], 2'b00, v_out_tag[12:7]};
  assign i_sw_valid      = v_out_valid & (v_route == ROUTE_INV_COL);
  assign i_sw_x          = v_out_tag[11:7];
  assign i_sw_y          = {2'b00, v_out_beat};
  assign i_sw_half       = v_out_tag[3];
  assign i_sw_log2h      = v_out_tag[6:4];
  assign i_sw_data       = v_out_data;
  assign i_t_write       = v_out_valid & (v_route == ROUTE_INV_SMALL);
  assign i_t_write_index = v_out_tag[8:7];
  assign i_t_write_data  = v_out_data;

  always_comb begin
    case (v_route)
      ROUTE_INV_COL: v_out_ready = i_sw_ready;
      default:       v_out_ready = 1'b1;
    endcase
  end

  assign v_out_fire       = v_out_valid & v_out_ready;
  assign inv_unit_written   = v_out_fire & (v_route == ROUTE_INV_COL) & v_out_tag[2] & v_out_last;
  assign small_unit_written = v_out_fire & (v_route == ROUTE_INV_SMALL) & v_out_tag[2];

  always_ff @(posedge gclk) begin
    if (rst) begin
      h_out_beat <= 4'd0;
      v_out_beat <= 4'd0;
    end else begin
      if (h_out_fire)
        h_out_beat <= h_out_last ? 4'd0 : h_out_beat + 4'd1;
      if (v_out_fire)
        v_out_beat <= v_out_last ? 4'd0 : v_out_beat + 4'd1;
    end
  end

  // ==========================================================================
  // Quantizer and dequantizer results
  // ==========================================================================

  // levels go back in place into the forward buffer and on into the dequantizer
  assign dq_decode      = ~encoding;
  assign dq_desc        = encoding ? q_owner.desc : (d1_busy ? d1_owner.desc : coef_unit.desc);
  assign dq_in_valid    = q_out_valid;
  assign dq_in_data     = q_out_data;
  assign dq_in_y0       = q_out_tag[11:6];
  assign dq_in_col_last = q_out_tag[12];
  assign dq_in_tag      = q_out_tag;

  always_comb begin
    if (encoding) begin
      f_pw_valid = q_out_valid;
      f_pw_x     = q_out_tag[4:0];
      f_pw_group = q_out_tag[11:8];
      f_pw_half  = q_owner.fwd_half;
      f_pw_log2h = q_owner.desc.log2h;
      f_pw_data  = q_out_data;
    end else begin
      f_pw_valid = dq_out_valid;
      f_pw_x     = dq_out_x[4:0];
      f_pw_group = dq_out_y0[5:2];
      f_pw_half  = d1_owner.fwd_half;
      f_pw_log2h = d1_owner.desc.log2h;
      f_pw_data  = dq_out_data;
    end
  end

  assign i_pw_valid = dq_out_valid & encoding & ~q_owner.bypass;
  assign i_pw_x     = dq_out_x[4:0];
  assign i_pw_group = dq_out_y0[5:2];
  assign i_pw_half  = q_owner.inv_half;
  assign i_pw_log2h = q_owner.desc.log2h;
  assign i_pw_data  = dq_out_data;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  assign gate_enable = rst | load.valid | load_drain.valid | column.valid | column_drain.valid | scan.valid
                     | inverse.valid | inverse_drain.valid | row.valid | r_valid | c_valid
                     | h_out_valid | v_out_valid | q_out_valid | dq_out_valid | small_queue_valid;

  clock_gate u_cg (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

endmodule
