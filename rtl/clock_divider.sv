// ============================================================================
// clock_divider.sv   Configuration clock divided from the core clock
// ============================================================================

module clock_divider (
  input  logic clk,
  input  logic block_rst,
  input  logic scan_mode,
  output logic clk_cfg,
  output logic cfg_tick
);

  logic divider;

  // divider phase
  always_ff @(posedge clk) begin
    if (block_rst)
      divider <= 1'b0;
    else
      divider <= ~divider;
  end

  // The enable also masks block_rst, so that clk_cfg stops on the edge at
  // which the block reset flag asserts and not one pulse later.
  assign cfg_tick = divider & ~block_rst;

  clock_gate u_cg (
    .clk         (clk),
    .enable      (cfg_tick),
    .test_enable (scan_mode),
    .gclk        (clk_cfg)
  );

endmodule
