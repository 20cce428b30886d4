// ============================================================================
// argon_tq.sv   VVC transform and quantization engine, top level
// ============================================================================

module argon_tq
  import argon_tq_pkg::*;
#(
  parameter int ARRAY_MULTIPLIERS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_cfg_n,
  output logic        clk_cfg_out,

  input  logic        resid_in_tvalid,
  output logic        resid_in_tready,
  input  logic [63:0] resid_in_tdata,
  input  logic [21:0] resid_in_tuser,
  input  logic        resid_in_tlast,

  output logic        coef_out_tvalid,
  input  logic        coef_out_tready,
  output logic [63:0] coef_out_tdata,
  output logic [21:0] coef_out_tuser,
  output logic        coef_out_tlast,

  input  logic        coef_in_tvalid,
  output logic        coef_in_tready,
  input  logic [63:0] coef_in_tdata,
  input  logic [22:0] coef_in_tuser,
  input  logic        coef_in_tlast,

  output logic        recon_out_tvalid,
  input  logic        recon_out_tready,
  output logic [63:0] recon_out_tdata,
  output logic [22:0] recon_out_tuser,
  output logic        recon_out_tlast,

  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [15:0] cfg_awaddr,
  input  logic [2:0]  cfg_awprot,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [15:0] cfg_araddr,
  input  logic [2:0]  cfg_arprot,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_cfg;
  logic cfg_tick;
  logic block_rst;
  logic core_rst;
  logic cfg_rst;
  logic cfg_busy;

  reset_sync_core u_rst_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_busy  (cfg_busy),
    .block_rst (block_rst),
    .core_rst  (core_rst)
  );

  clock_divider u_clkdiv (
    .clk       (clk),
    .block_rst (block_rst),
    .scan_mode (scan_mode),
    .clk_cfg   (clk_cfg),
    .cfg_tick  (cfg_tick)
  );

  reset_sync_cfg u_rst_cfg (
    .clk       (clk),
    .clk_cfg   (clk_cfg),
    .rst_n     (rst_n),
    .rst_cfg_n (rst_cfg_n),
    .block_rst (block_rst),
    .cfg_tick  (cfg_tick),
    .cfg_rst   (cfg_rst),
    .cfg_busy  (cfg_busy)
  );

  assign clk_cfg_out = clk_cfg;

  // chains are stitched after synthesis
  assign scan_out = 8'd0;

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic        cfg_mode;
  logic [4:0]  err_clear;
  logic        status_busy;
  logic [4:0]  err_flags;
  logic [31:0] units_in;
  logic [31:0] units_out;
  logic        list_req;
  logic        list_sel;
  logic        list_we;
  logic [7:0]  list_addr;
  logic [63:0] list_wdata;
  logic        list_ack;
  logic        list_err;
  logic [63:0] list_rdata;

  cfg_regs #(
    .ARRAY_MULTIPLIERS (ARRAY_MULTIPLIERS)
  ) u_cfg (
    .clk_cfg     (clk_cfg),
    .cfg_rst     (cfg_rst),
    .scan_en     (scan_en),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_bresp   (cfg_bresp),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_araddr  (cfg_araddr),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .cfg_mode    (cfg_mode),
    .err_clear   (err_clear),
    .status_busy (status_busy),
    .err_flags   (err_flags),
    .units_in    (units_in),
    .units_out   (units_out),
    .list_req    (list_req),
    .list_sel    (list_sel),
    .list_we     (list_we),
    .list_addr   (list_addr),
    .list_wdata  (list_wdata),
    .list_ack    (list_ack),
    .list_err    (list_err),
    .list_rdata  (list_rdata)
  );

  // ==========================================================================
  // Stream ports
  // ==========================================================================

  logic        r_enable;
  logic        r_start;
  logic [3:0]  r_errors;
  logic        r_valid;
  logic        r_ready;
  logic [63:0] r_data;
  desc_t       r_desc;
  logic        r_first;
  logic        r_last;
  logic        r_small;
  logic        r_large;
  logic [2:0]  r_sx;
  logic [2:0]  r_sy;
  logic [1:0]  r_beat;
  logic [4:0]  r_held;
  logic        r_rest;

  // The residual port holds a whole row of the widest unit, 16 beats, so that
  // a row enters the horizontal array only once all its beats are here.
  stream_in #(
    .TUSER_W (RESID_TUSER_W),
    .LEVELS  (1'b0),
    .DEPTH   (16)
  ) u_resid_in (
    .clk       (clk),
    .rst       (core_rst),
    .rst_early (block_rst),
    .s_tvalid  (resid_in_tvalid),
    .s_tready  (resid_in_tready),
    .s_tdata   (resid_in_tdata),
    .s_tuser   (resid_in_tuser),
    .s_tlast   (resid_in_tlast),
    .enable    (r_enable),
    .start     (r_start),
    .out_valid (r_valid),
    .out_ready (r_ready),
    .out_data  (r_data),
    .out_desc  (r_desc),
    .out_first (r_first),
    .out_last  (r_last),
    .out_small (r_small),
    .out_large (r_large),
    .out_sx    (r_sx),
    .out_sy    (r_sy),
    .out_beat  (r_beat),
    .out_held  (r_held),
    .out_rest  (r_rest),
    .err_desc  (r_errors[0]),
    .err_short (r_errors[1]),
    .err_long  (r_errors[2]),
    .err_stray (r_errors[3])
  );

  logic        c_enable;
  logic        c_start;
  logic [3:0]  c_errors;
  logic        c_valid;
  logic        c_ready;
  logic [63:0] c_data;
  desc_t       c_desc;
  logic        c_first;
  logic        c_last;
  logic        c_small;
  logic        c_large;
  logic [2:0]  c_sx;
  logic [2:0]  c_sy;
  logic [1:0]  c_beat;

  stream_in #(
    .TUSER_W (COEF_TUSER_W),
    .LEVELS  (1'b1)
  ) u_coef_in (
    .clk       (clk),
    .rst       (core_rst),
    .rst_early (block_rst),
    .s_tvalid  (coef_in_tvalid),
    .s_tready  (coef_in_tready),
    .s_tdata   (coef_in_tdata),
    .s_tuser   (coef_in_tuser),
    .s_tlast   (coef_in_tlast),
    .enable    (c_enable),
    .start     (c_start),
    .out_valid (c_valid),
    .out_ready (c_ready),
    .out_data  (c_data),
    .out_desc  (c_desc),
    .out_first (c_first),
    .out_last  (c_last),
    .out_small (c_small),
    .out_large (c_large),
    .out_sx    (c_sx),
    .out_sy    (c_sy),
    .out_beat  (c_beat),
    .out_held  (),
    .out_rest  (),
    .err_desc  (c_errors[0]),
    .err_short (c_errors[1]),
    .err_long  (c_errors[2]),
    .err_stray (c_errors[3])
  );

  logic         co_desc_push;
  desc_t        co_desc;
  logic         co_desc_room;
  logic         co_done;
  logic         co_block_valid;
  logic [255:0] co_block_data;
  logic         co_block_taken;
  logic         co_in_ready;

  stream_out #(
    .TUSER_W (RESID_TUSER_W),
    .LEVELS  (1'b1)
  ) u_coef_out (
    .clk         (clk),
    .rst         (core_rst),
    .rst_early   (block_rst),
    .m_tvalid    (coef_out_tvalid),
    .m_tready    (coef_out_tready),
    .m_tdata     (coef_out_tdata),
    .m_tuser     (coef_out_tuser),
    .m_tlast     (coef_out_tlast),
    .desc_push   (co_desc_push),
    .desc_in     (co_desc),
    .desc_room   (co_desc_room),
    .in_valid    (1'b0),
    .in_ready    (co_in_ready),
    .in_data     (64'd0),
    .block_valid (co_block_valid),
    .block_data  (co_block_data),
    .block_taken (co_block_taken),
    .done        (co_done)
  );

  logic        ro_desc_push;
  desc_t       ro_desc;
  logic        ro_desc_room;
  logic        ro_done;
  logic        ro_valid;
  logic        ro_ready;
  logic [63:0] ro_data;
  logic        ro_block_taken;

  stream_out #(
    .TUSER_W (COEF_TUSER_W),
    .LEVELS  (1'b0)
  ) u_recon_out (
    .clk         (clk),
    .rst         (core_rst),
    .rst_early   (block_rst),
    .m_tvalid    (recon_out_tvalid),
    .m_tready    (recon_out_tready),
    .m_tdata     (recon_out_tdata),
    .m_tuser     (recon_out_tuser),
    .m_tlast     (recon_out_tlast),
    .desc_push   (ro_desc_push),
    .desc_in     (ro_desc),
    .desc_room   (ro_desc_room),
    .in_valid    (ro_valid),
    .in_ready    (ro_ready),
    .in_data     (ro_data),
    .block_valid (1'b0),
    .block_data  (256'd0),
    .block_taken (ro_block_taken),
    .done        (ro_done)
  );

  // ==========================================================================
  // Transform arrays
  // ==========================================================================

  logic        h_in_valid;
  logic        h_in_ready;
  logic [63:0] h_in_data;
  logic        h_in_last;
  line_cmd_t   h_in_cmd;
  logic        h_out_valid;
  logic        h_out_ready;
  logic [63:0] h_out_data;
  logic        h_out_last;
  logic [15:0] h_out_tag;

  transform_array #(
    .ARRAY_MULTIPLIERS (ARRAY_MULTIPLIERS)
  ) u_array_h (
    .clk       (clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .in_valid  (h_in_valid),
    .in_ready  (h_in_ready),
    .in_data   (h_in_data),
    .in_last   (h_in_last),
    .in_cmd    (h_in_cmd),
    .out_valid (h_out_valid),
    .out_ready (h_out_ready),
    .out_data  (h_out_data),
    .out_last  (h_out_last),
    .out_tag   (h_out_tag)
  );

  logic        v_in_valid;
  logic        v_in_ready;
  logic [63:0] v_in_data;
  logic        v_in_last;
  line_cmd_t   v_in_cmd;
  logic        v_out_valid;
  logic        v_out_ready;
  logic [63:0] v_out_data;
  logic        v_out_last;
  logic [15:0] v_out_tag;

  transform_array #(
    .ARRAY_MULTIPLIERS (ARRAY_MULTIPLIERS)
  ) u_array_v (
    .clk       (clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .in_valid  (v_in_valid),
    .in_ready  (v_in_ready),
    .in_data   (v_in_data),
    .in_last   (v_in_last),
    .in_cmd    (v_in_cmd),
    .out_valid (v_out_valid),
    .out_ready (v_out_ready),
    .out_data  (v_out_data),
    .out_last  (v_out_last),
    .out_tag   (v_out_tag)
  );

  // ==========================================================================
  // Quantizer, dequantizer and scaling lists
  // ==========================================================================

  desc_t       q_desc;
  logic        q_col_req;
  logic [5:0]  q_col_x;
  logic        q_in_valid;
  logic [63:0] q_in_data;
  logic [5:0]  q_in_y0;
  logic        q_in_col_last;
  logic [15:0] q_in_tag;
  logic        q_out_valid;
  logic [63:0] q_out_data;
  logic [15:0] q_out_tag;
  logic        q_list_ren;
  logic [7:0]  q_list_addr;
  logic [63:0] slist_q_rdata;

  quantizer u_quant (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .desc        (q_desc),
    .col_req     (q_col_req),
    .col_x       (q_col_x),
    .in_valid    (q_in_valid),
    .in_data     (q_in_data),
    .in_y0       (q_in_y0),
    .in_col_last (q_in_col_last),
    .in_tag      (q_in_tag),
    .out_valid   (q_out_valid),
    .out_data    (q_out_data),
    .out_tag     (q_out_tag),
    .list_ren    (q_list_ren),
    .list_addr   (q_list_addr),
    .list_rdata  (slist_q_rdata)
  );

  desc_t       dq_desc;
  logic        dq_decode;
  logic        dq_col_req;
  logic [5:0]  dq_col_x;
  logic        dq_in_valid;
  logic [63:0] dq_in_data;
  logic [5:0]  dq_in_y0;
  logic        dq_in_col_last;
  logic [15:0] dq_in_tag;
  logic        dq_scan_valid;
  logic        dq_scan_ready;
  logic [63:0] dq_scan_data;
  logic [5:0]  dq_scan_sx;
  logic [5:0]  dq_scan_sy;
  logic [1:0]  dq_scan_beat;
  logic        dq_scan_first;
  logic        dq_out_valid;
  logic [63:0] dq_out_data;
  logic [15:0] dq_out_tag;
  logic [5:0]  dq_out_x;
  logic [5:0]  dq_out_y0;
  logic        dq_list_ren;
  logic [7:0]  dq_list_addr;
  logic [63:0] slist_dq_rdata;

  dequantizer u_dequant (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .desc        (dq_desc),
    .decode      (dq_decode),
    .col_req     (dq_col_req),
    .col_x       (dq_col_x),
    .in_valid    (dq_in_valid),
    .in_data     (dq_in_data),
    .in_y0       (dq_in_y0),
    .in_col_last (dq_in_col_last),
    .in_tag      (dq_in_tag),
    .scan_valid  (dq_scan_valid),
    .scan_ready  (dq_scan_ready),
    .scan_data   (dq_scan_data),
    .scan_sx     (dq_scan_sx),
    .scan_sy     (dq_scan_sy),
    .scan_beat   (dq_scan_beat),
    .scan_first  (dq_scan_first),
    .out_valid   (dq_out_valid),
    .out_data    (dq_out_data),
    .out_tag     (dq_out_tag),
    .out_x       (dq_out_x),
    .out_y0      (dq_out_y0),
    .list_ren    (dq_list_ren),
    .list_addr   (dq_list_addr),
    .list_rdata  (slist_dq_rdata)
  );

  logic        slist_q_ce;
  logic        slist_q_we;
  logic [7:0]  slist_q_addr;
  logic        slist_dq_ce;
  logic        slist_dq_we;
  logic [7:0]  slist_dq_addr;
  logic [63:0] slist_wdata;

  sram_sp_256x64 u_slist_q (
    .clk   (clk),
    .ce    (slist_q_ce),
    .we    (slist_q_we),
    .addr  (slist_q_addr),
    .wdata (slist_wdata),
    .rdata (slist_q_rdata)
  );

  sram_sp_256x64 u_slist_dq (
    .clk   (clk),
    .ce    (slist_dq_ce),
    .we    (slist_dq_we),
    .addr  (slist_dq_addr),
    .wdata (slist_wdata),
    .rdata (slist_dq_rdata)
  );

  // ==========================================================================
  // Transpose buffers
  // ==========================================================================

  logic         f_pw_valid;
  logic [4:0]   f_pw_x;
  logic [3:0]   f_pw_group;
  logic         f_pw_half;
  logic [2:0]   f_pw_log2h;
  logic [63:0]  f_pw_data;
  logic         f_sw_valid;
  logic         f_sw_ready;
  logic [4:0]   f_sw_x;
  logic [5:0]   f_sw_y;
  logic         f_sw_half;
  logic [2:0]   f_sw_log2h;
  logic [63:0]  f_sw_data;
  logic         f_cr_valid;
  logic         f_cr_room;
  logic [4:0]   f_cr_x;
  logic [3:0]   f_cr_group;
  logic         f_cr_half;
  logic [2:0]   f_cr_log2h;
  logic         f_cq_valid;
  logic         f_cq_ready;
  logic [63:0]  f_cq_data;
  logic         f_sr_valid;
  logic         f_sr_ready;
  logic         f_sr_room;
  logic [2:0]   f_sr_column_group;
  logic [5:0]   f_sr_y;
  logic         f_sr_half;
  logic [2:0]   f_sr_log2h;
  logic         f_sq_valid;
  logic [63:0]  f_sq_data;
  logic         f_t_write;
  logic [1:0]   f_t_write_index;
  logic [63:0]  f_t_write_data;
  logic [1:0]   f_t_read_index;
  logic [63:0]  f_t_read_data;

  // E1 writes rows, E2 writes levels in place, D1 writes dequantized levels
  transpose_buffer #(
    .ROW_READS (1'b0)
  ) u_tbuf_fwd (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .pw_valid        (f_pw_valid),
    .pw_x            (f_pw_x),
    .pw_group        (f_pw_group),
    .pw_half         (f_pw_half),
    .pw_log2h        (f_pw_log2h),
    .pw_data         (f_pw_data),
    .sw_valid        (f_sw_valid),
    .sw_ready        (f_sw_ready),
    .sw_row          (1'b1),
    .sw_x            (f_sw_x),
    .sw_y            (f_sw_y),
    .sw_half         (f_sw_half),
    .sw_log2h        (f_sw_log2h),
    .sw_data         (f_sw_data),
    .cr_valid        (f_cr_valid),
    .cr_room         (f_cr_room),
    .cr_x            (f_cr_x),
    .cr_group        (f_cr_group),
    .cr_half         (f_cr_half),
    .cr_log2h        (f_cr_log2h),
    .cq_valid        (f_cq_valid),
    .cq_ready        (f_cq_ready),
    .cq_data         (f_cq_data),
    .sr_valid        (f_sr_valid),
    .sr_ready        (f_sr_ready),
    .sr_room         (f_sr_room),
    .sr_column_group (f_sr_column_group),
    .sr_y            (f_sr_y),
    .sr_half         (f_sr_half),
    .sr_log2h        (f_sr_log2h),
    .sq_valid        (f_sq_valid),
    .sq_ready        (1'b0),
    .sq_data         (f_sq_data),
    .block_valid     (co_block_valid),
    .block_data      (co_block_data),
    .block_taken     (co_block_taken),
    .t_write         (f_t_write),
    .t_write_index   (f_t_write_index),
    .t_write_data    (f_t_write_data),
    .t_read_index    (f_t_read_index),
    .t_read_data     (f_t_read_data)
  );

  logic         i_pw_valid;
  logic [4:0]   i_pw_x;
  logic [3:0]   i_pw_group;
  logic         i_pw_half;
  logic [2:0]   i_pw_log2h;
  logic [63:0]  i_pw_data;
  logic         i_sw_valid;
  logic         i_sw_ready;
  logic [4:0]   i_sw_x;
  logic [5:0]   i_sw_y;
  logic         i_sw_half;
  logic [2:0]   i_sw_log2h;
  logic [63:0]  i_sw_data;
  logic         i_cr_valid;
  logic         i_cr_room;
  logic [4:0]   i_cr_x;
  logic [3:0]   i_cr_group;
  logic         i_cr_half;
  logic [2:0]   i_cr_log2h;
  logic         i_cq_valid;
  logic         i_cq_ready;
  logic [63:0]  i_cq_data;
  logic         i_sr_valid;
  logic         i_sr_ready;
  logic         i_sr_room;
  logic [2:0]   i_sr_column_group;
  logic [5:0]   i_sr_y;
  logic         i_sr_half;
  logic [2:0]   i_sr_log2h;
  logic         i_sq_valid;
  logic         i_sq_ready;
  logic [63:0]  i_sq_data;
  logic         i_block_valid;
  logic [255:0] i_block_data;
  logic         i_t_write;
  logic [1:0]   i_t_write_index;
  logic [63:0]  i_t_write_data;
  logic [1:0]   i_t_read_index;
  logic [63:0]  i_t_read_data;

  // E2 writes dequantized levels, E4 and D2 write columns
  transpose_buffer #(
    .ROW_READS (1'b1)
  ) u_tbuf_inv (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .pw_valid        (i_pw_valid),
    .pw_x            (i_pw_x),
    .pw_group        (i_pw_group),
    .pw_half         (i_pw_half),
    .pw_log2h        (i_pw_log2h),
    .pw_data         (i_pw_data),
    .sw_valid        (i_sw_valid),
    .sw_ready        (i_sw_ready),
    .sw_row          (1'b0),
    .sw_x            (i_sw_x),
    .sw_y            (i_sw_y),
    .sw_half         (i_sw_half),
    .sw_log2h        (i_sw_log2h),
    .sw_data         (i_sw_data),
    .cr_valid        (i_cr_valid),
    .cr_room         (i_cr_room),
    .cr_x            (i_cr_x),
    .cr_group        (i_cr_group),
    .cr_half         (i_cr_half),
    .cr_log2h        (i_cr_log2h),
    .cq_valid        (i_cq_valid),
    .cq_ready        (i_cq_ready),
    .cq_data         (i_cq_data),
    .sr_valid        (i_sr_valid),
    .sr_ready        (i_sr_ready),
    .sr_room         (i_sr_room),
    .sr_column_group (i_sr_column_group),
    .sr_y            (i_sr_y),
    .sr_half         (i_sr_half),
    .sr_log2h        (i_sr_log2h),
    .sq_valid        (i_sq_valid),
    .sq_ready        (i_sq_ready),
    .sq_data         (i_sq_data),
    .block_valid     (i_block_valid),
    .block_data      (i_block_data),
    .block_taken     (1'b0),
    .t_write         (i_t_write),
    .t_write_index   (i_t_write_index),
    .t_write_data    (i_t_write_data),
    .t_read_index    (i_t_read_index),
    .t_read_data     (i_t_read_data)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  sequencer u_seq (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .cfg_mode          (cfg_mode),
    .err_clear         (err_clear),
    .list_req          (list_req),
    .list_sel          (list_sel),
    .list_we           (list_we),
    .list_addr         (list_addr),
    .list_wdata        (list_wdata),
    .list_ack          (list_ack),
    .list_err          (list_err),
    .list_rdata        (list_rdata),
    .status_busy       (status_busy),
    .err_flags         (err_flags),
    .units_in          (units_in),
    .units_out         (units_out),
    .r_enable          (r_enable),
    .r_start           (r_start),
    .r_held            (r_held),
    .r_rest            (r_rest),
    .r_errors          (r_errors),
    .r_valid           (r_valid),
    .r_ready           (r_ready),
    .r_data            (r_data),
    .r_desc            (r_desc),
    .r_first           (r_first),
    .r_small           (r_small),
    .r_large           (r_large),
    .c_enable          (c_enable),
    .c_start           (c_start),
    .c_errors          (c_errors),
    .c_valid           (c_valid),
    .c_ready           (c_ready),
    .c_data            (c_data),
    .c_desc            (c_desc),
    .c_first           (c_first),
    .c_large           (c_large),
    .c_last            (c_last),
    .c_sx              (c_sx),
    .c_sy              (c_sy),
    .c_beat            (c_beat),
    .co_desc_push      (co_desc_push),
    .co_desc           (co_desc),
    .co_desc_room      (co_desc_room),
    .co_done           (co_done),
    .ro_desc_push      (ro_desc_push),
    .ro_desc           (ro_desc),
    .ro_desc_room      (ro_desc_room),
    .ro_done           (ro_done),
    .ro_valid          (ro_valid),
    .ro_ready          (ro_ready),
    .ro_data           (ro_data),
    .h_in_valid        (h_in_valid),
    .h_in_ready        (h_in_ready),
    .h_in_data         (h_in_data),
    .h_in_last         (h_in_last),
    .h_in_cmd          (h_in_cmd),
    .h_out_valid       (h_out_valid),
    .h_out_ready       (h_out_ready),
    .h_out_data        (h_out_data),
    .h_out_last        (h_out_last),
    .h_out_tag         (h_out_tag),
    .v_in_valid        (v_in_valid),
    .v_in_ready        (v_in_ready),
    .v_in_data         (v_in_data),
    .v_in_last         (v_in_last),
    .v_in_cmd          (v_in_cmd),
    .v_out_valid       (v_out_valid),
    .v_out_ready       (v_out_ready),
    .v_out_data        (v_out_data),
    .v_out_last        (v_out_last),
    .v_out_tag         (v_out_tag),
    .q_desc            (q_desc),
    .q_col_req         (q_col_req),
    .q_col_x           (q_col_x),
    .q_in_valid        (q_in_valid),
    .q_in_data         (q_in_data),
    .q_in_y0           (q_in_y0),
    .q_in_col_last     (q_in_col_last),
    .q_in_tag          (q_in_tag),
    .q_out_valid       (q_out_valid),
    .q_out_data        (q_out_data),
    .q_out_tag         (q_out_tag),
    .q_list_ren        (q_list_ren),
    .q_list_addr       (q_list_addr),
    .dq_desc           (dq_desc),
    .dq_decode         (dq_decode),
    .dq_col_req        (dq_col_req),
    .dq_col_x          (dq_col_x),
    .dq_in_valid       (dq_in_valid),
    .dq_in_data        (dq_in_data),
    .dq_in_y0          (dq_in_y0),
    .dq_in_col_last    (dq_in_col_last),
    .dq_in_tag         (dq_in_tag),
    .dq_scan_valid     (dq_scan_valid),
    .dq_scan_ready     (dq_scan_ready),
    .dq_scan_data      (dq_scan_data),
    .dq_scan_sx        (dq_scan_sx),
    .dq_scan_sy        (dq_scan_sy),
    .dq_scan_beat      (dq_scan_beat),
    .dq_scan_first     (dq_scan_first),
    .dq_out_valid      (dq_out_valid),
    .dq_out_data       (dq_out_data),
    .dq_out_x          (dq_out_x),
    .dq_out_y0         (dq_out_y0),
    .dq_list_ren       (dq_list_ren),
    .dq_list_addr      (dq_list_addr),
    .slist_q_ce        (slist_q_ce),
    .slist_q_we        (slist_q_we),
    .slist_q_addr      (slist_q_addr),
    .slist_dq_ce       (slist_dq_ce),
    .slist_dq_we       (slist_dq_we),
    .slist_dq_addr     (slist_dq_addr),
    .slist_wdata       (slist_wdata),
    .slist_q_rdata     (slist_q_rdata),
    .slist_dq_rdata    (slist_dq_rdata),
    .f_pw_valid        (f_pw_valid),
    .f_pw_x            (f_pw_x),
    .f_pw_group        (f_pw_group),
    .f_pw_half         (f_pw_half),
    .f_pw_log2h        (f_pw_log2h),
    .f_pw_data         (f_pw_data),
    .f_sw_valid        (f_sw_valid),
    .f_sw_ready        (f_sw_ready),
    .f_sw_x            (f_sw_x),
    .f_sw_y            (f_sw_y),
    .f_sw_half         (f_sw_half),
    .f_sw_log2h        (f_sw_log2h),
    .f_sw_data         (f_sw_data),
    .f_cr_valid        (f_cr_valid),
    .f_cr_room         (f_cr_room),
    .f_cr_x            (f_cr_x),
    .f_cr_group        (f_cr_group),
    .f_cr_half         (f_cr_half),
    .f_cr_log2h        (f_cr_log2h),
    .f_cq_valid        (f_cq_valid),
    .f_cq_ready        (f_cq_ready),
    .f_cq_data         (f_cq_data),
    .f_sr_valid        (f_sr_valid),
    .f_sr_ready        (f_sr_ready),
    .f_sr_room         (f_sr_room),
    .f_sr_column_group (f_sr_column_group),
    .f_sr_y            (f_sr_y),
    .f_sr_half         (f_sr_half),
    .f_sr_log2h        (f_sr_log2h),
    .f_t_write         (f_t_write),
    .f_t_write_index   (f_t_write_index),
    .f_t_write_data    (f_t_write_data),
    .f_t_read_index    (f_t_read_index),
    .f_t_read_data     (f_t_read_data),
    .i_pw_valid        (i_pw_valid),
    .i_pw_x            (i_pw_x),
    .i_pw_group        (i_pw_group),
    .i_pw_half         (i_pw_half),
    .i_pw_log2h        (i_pw_log2h),
    .i_pw_data         (i_pw_data),
    .i_sw_valid        (i_sw_valid),
    .i_sw_ready        (i_sw_ready),
    .i_sw_x            (i_sw_x),
    .i_sw_y            (i_sw_y),
    .i_sw_half         (i_sw_half),
    .i_sw_log2h        (i_sw_log2h),
    .i_sw_data         (i_sw_data),
    .i_cr_valid        (i_cr_valid),
    .i_cr_room         (i_cr_room),
    .i_cr_x            (i_cr_x),
    .i_cr_group        (i_cr_group),
    .i_cr_half         (i_cr_half),
    .i_cr_log2h        (i_cr_log2h),
    .i_cq_valid        (i_cq_valid),
    .i_cq_ready        (i_cq_ready),
    .i_cq_data         (i_cq_data),
    .i_sr_valid        (i_sr_valid),
    .i_sr_ready        (i_sr_ready),
    .i_sr_room         (i_sr_room),
    .i_sr_column_group (i_sr_column_group),
    .i_sr_y            (i_sr_y),
    .i_sr_half         (i_sr_half),
    .i_sr_log2h        (i_sr_log2h),
    .i_sq_valid        (i_sq_valid),
    .i_sq_ready        (i_sq_ready),
    .i_sq_data         (i_sq_data),
    .i_t_write         (i_t_write),
    .i_t_write_index   (i_t_write_index),
    .i_t_write_data    (i_t_write_data),
    .i_t_read_index    (i_t_read_index),
    .i_t_read_data     (i_t_read_data)
  );

endmodule
