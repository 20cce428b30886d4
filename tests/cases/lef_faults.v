// ============================================================================
// lef_faults.v   Ports for the abstract check's faulty case
// ============================================================================

module argon_tq (clk, resid_in_tvalid, recon_out_tdata, coef_in_tvalid, cfg_awvalid, scan_in);
  input clk;
  input resid_in_tvalid;
  output [1:0] recon_out_tdata;
  input coef_in_tvalid;
  input cfg_awvalid;
  input [0:0] scan_in;
endmodule
