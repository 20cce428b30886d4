// ============================================================================
// reset_sync_core.sv   Block reset synchronizer and core reset flag
// ============================================================================

module reset_sync_core (
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_busy,
  output logic block_rst,
  output logic core_rst
);

  logic sync_meta;

  // rst_n synchronizer
  always_ff @(posedge clk) begin
    sync_meta <= ~rst_n;
    block_rst <= sync_meta;
  end

  // The core waits for the configuration domain to be reset and released,
  // so that no unit starts on an unreset CONFIG register.
  always_ff @(posedge clk) begin
    if (block_rst)
      core_rst <= 1'b1;
    else if (!cfg_busy)
      core_rst <= 1'b0;
  end

endmodule
