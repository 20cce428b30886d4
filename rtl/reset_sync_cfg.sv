// ============================================================================
// reset_sync_cfg.sv   Configuration reset synchronizer and flag
// ============================================================================

module reset_sync_cfg (
  input  logic clk,
  input  logic clk_cfg,
  input  logic rst_n,
  input  logic rst_cfg_n,
  input  logic block_rst,
  input  logic cfg_tick,
  output logic cfg_rst,
  output logic cfg_busy
);

  logic request_meta;
  logic request;
  logic hold;

  // request synchronizer
  always_ff @(posedge clk) begin
    request_meta <= ~(rst_n & rst_cfg_n);
    request      <= request_meta;
  end

  // A request can be shorter than one clk_cfg period, so it is held until a
  // clk_cfg edge has taken it.
  always_ff @(posedge clk) begin
    hold <= (request | hold) & ~cfg_tick;
  end

  // configuration reset flag
  always_ff @(posedge clk_cfg or posedge block_rst) begin
    if (block_rst)
      cfg_rst <= 1'b1;
    else
      cfg_rst <= request | hold;
  end

  assign cfg_busy = request | hold | cfg_rst;

endmodule
