// ============================================================================
// core_status.sv   Error flags, unit counters, busy and list access
// ============================================================================

module core_status (
  input  logic        clk,
  input  logic        rst,

  input  logic        cfg_mode,
  input  logic [4:0]  err_clear,
  input  logic        list_req,
  input  logic        list_sel,
  input  logic        list_we,
  input  logic [7:0]  list_addr,
  input  logic [63:0] list_wdata,
  output logic        list_ack,
  output logic        list_err,
  output logic [63:0] list_rdata,
  output logic        status_busy,
  output logic [4:0]  err_flags,
  output logic [31:0] units_in,
  output logic [31:0] units_out,

  input  logic        resid_start,
  input  logic        coef_start,
  input  logic [3:0]  resid_errors,
  input  logic [3:0]  coef_errors,
  input  logic        coef_done,
  input  logic        recon_done,
  output logic        resid_enable,
  output logic        coef_enable,
  output logic        encoding,

  input  logic        q_list_ren,
  input  logic [7:0]  q_list_addr,
  input  logic        dq_list_ren,
  input  logic [7:0]  dq_list_addr,
  output logic        slist_q_ce,
  output logic        slist_q_we,
  output logic [7:0]  slist_q_addr,
  output logic        slist_dq_ce,
  output logic        slist_dq_we,
  output logic [7:0]  slist_dq_addr,
  output logic [63:0] slist_wdata,
  input  logic [63:0] slist_q_rdata,
  input  logic [63:0] slist_dq_rdata
);

  typedef enum logic [2:0] {
    LIST_IDLE,
    LIST_CHECK,
    LIST_WAIT1,
    LIST_WAIT2,
    LIST_CAPTURE,
    LIST_RELEASE
  } list_state_t;

  list_state_t list_state;
  logic        list_hold;
  logic        list_access;
  logic        list_refuse;
  logic        list_sel_q;
  logic        list_kept;
  logic [4:0]  pending;
  logic        resid_started;
  logic        coef_started;
  logic        coef_finished;
  logic        recon_finished;
  logic        busy_now;
  logic [4:0]  pending_added;
  logic [4:0]  clear_last;
  logic [4:0]  clear_pulse;
  logic [4:0]  events;

  // --------------------------------------------------------------------------
  // Output units outstanding and mode of the units in flight
  // --------------------------------------------------------------------------

  // Starts and ends are counted one cycle late, off the port paths. An
  // encode unit owes one coef_out and one recon_out unit.
  always_ff @(posedge clk) begin
    if (rst) begin
      resid_started  <= 1'b0;
      coef_started   <= 1'b0;
      coef_finished  <= 1'b0;
      recon_finished <= 1'b0;
    end else begin
      resid_started  <= resid_start;
      coef_started   <= coef_start;
      coef_finished  <= coef_done;
      recon_finished <= recon_done;
    end
  end

  assign pending_added = resid_started ? 5'd2 : (coef_started ? 5'd1 : 5'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending  <= 5'd0;
      encoding <= 1'b0;
    end else begin
      pending <= pending + pending_added - {4'd0, coef_finished} - {4'd0, recon_finished};
      if (resid_start)
        encoding <= 1'b1;
      else if (coef_start)
        encoding <= 1'b0;
    end
  end

  assign busy_now    = (pending != 5'd0) | resid_started | coef_started;
  assign status_busy = busy_now;

  // A port opens only when no unit of the other mode is in flight or
  // starting. A start on the other port closes it whatever the mode of the
  // last unit, since CONFIG.MODE can change in the cycle of that start.
  assign resid_enable = cfg_mode & ~list_hold & ~(~encoding & busy_now) & ~coef_start;
  assign coef_enable  = ~cfg_mode & ~list_hold & ~(encoding & busy_now) & ~resid_start;

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      units_in  <= 32'd0;
      units_out <= 32'd0;
    end else begin
      if (resid_started | coef_started)
        units_in <= units_in + 32'd1;
      if (recon_finished)
        units_out <= units_out + 32'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Error flags
  // --------------------------------------------------------------------------

  // the clear request is held for a whole configuration cycle, so act on its first edge only
  assign clear_pulse = err_clear & ~clear_last;

  assign events[0] = resid_errors[0] | coef_errors[0];
  assign events[1] = resid_errors[1] | coef_errors[1];
  assign events[2] = resid_errors[2] | coef_errors[2];
  assign events[3] = resid_errors[3] | coef_errors[3];
  assign events[4] = list_refuse;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_last <= 5'd0;
      err_flags  <= 5'd0;
    end else begin
      clear_last <= err_clear;
      err_flags  <= (err_flags & ~clear_pulse) | events;
    end
  end

  // --------------------------------------------------------------------------
  // Scaling-list access from the register file
  // --------------------------------------------------------------------------

  assign list_hold   = (list_state == LIST_IDLE && list_req && !list_ack)
                     || (list_state != LIST_IDLE && list_state != LIST_RELEASE);
  assign list_refuse = (list_state == LIST_CHECK) && list_req && busy_now;
  assign list_access = (list_state == LIST_CHECK) && list_req && !busy_now;

  // A configuration reset can withdraw the request before the answer. The
  // access then completes without list_ack, which would answer the next request.
  always_ff @(posedge clk) begin
    if (rst) begin
      list_state <= LIST_IDLE;
      list_ack   <= 1'b0;
      list_err   <= 1'b0;
      list_sel_q <= 1'b0;
      list_kept  <= 1'b0;
      list_rdata <= 64'd0;
    end else begin
      case (list_state)
        LIST_IDLE: begin
          if (list_req && !list_ack)
            list_state <= LIST_CHECK;
        end
        LIST_CHECK: begin
          list_sel_q <= list_sel;
          if (list_refuse) begin
            list_ack   <= 1'b1;
            list_err   <= 1'b1;
            list_state <= LIST_RELEASE;
          end else if (list_access) begin
            list_kept  <= 1'b1;
            list_state <= LIST_WAIT1;
          end else begin
            list_state <= LIST_IDLE;
          end
        end
        LIST_WAIT1: begin
          list_kept  <= list_kept & list_req;
          list_state <= LIST_WAIT2;
        end
        LIST_WAIT2: begin
          list_kept  <= list_kept & list_req;
          list_state <= LIST_CAPTURE;
        end
        LIST_CAPTURE: begin
          list_rdata <= list_sel_q ? slist_dq_rdata : slist_q_rdata;
          list_ack   <= list_kept & list_req;
          list_err   <= 1'b0;
          list_kept  <= 1'b0;
          list_state <= (list_kept & list_req) ? LIST_RELEASE : LIST_IDLE;
        end
        default: begin
          if (!list_req) begin
            list_ack   <= 1'b0;
            list_err   <= 1'b0;
            list_state <= LIST_IDLE;
          end
        end
      endcase
    end
  end

  // memory ports belong to the quantizer and dequantizer except during an access
  assign slist_q_ce    = list_access ? ~list_sel : q_list_ren;
  assign slist_q_we    = list_access & ~list_sel & list_we;
  assign slist_q_addr  = list_access ? list_addr : q_list_addr;
  assign slist_dq_ce   = list_access ? list_sel : dq_list_ren;
  assign slist_dq_we   = list_access & list_sel & list_we;
  assign slist_dq_addr = list_access ? list_addr : dq_list_addr;
  assign slist_wdata   = list_wdata;

endmodule
