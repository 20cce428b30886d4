// ============================================================================
// offset_probe.sv   Rounding offsets as the accumulators use them
// ============================================================================

// The offset registers hold a stale value between launches, and the
// accumulators read them only while the pipeline's first flag is set. The
// masked copies below are compared between the designs in their place.
module offset_probe (
  input logic               sel_valid,
  input logic               sel_offset,
  input logic               mid_first,
  input logic               mid_offset,
  input logic               prod_first,
  input logic signed [15:0] prod_start
);

  (* keep *) logic        sel_offset_used;
  (* keep *) logic        mid_offset_used;
  (* keep *) logic [15:0] prod_start_used;

  assign sel_offset_used = sel_valid && sel_offset;
  assign mid_offset_used = mid_first && mid_offset;
  assign prod_start_used = prod_first ? prod_start : '0;

endmodule

bind transform_array offset_probe u_offset_probe (.*);
