// ============================================================================
// vt_faults.v   Netlist with barred, unknown and unparsed content
// ============================================================================

module vt_faults (a, b, y, z);
  input a;
  input b;
  output y;
  output z;
  wire n1;

  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  vt_faults_leaf u_leaf_y (.a(n1), .y(y));
  vt_faults_leaf u_leaf_z (.a(n1), .y(z));
  always @(posedge a) n1 <= b;
endmodule

module vt_faults_leaf (a, y);
  input a;
  output y;
  wire n2;

  INVx2_ASAP7_75t_SRAM u_inv (.A(a), .Y(n2));
  NAND2x7_ASAP7_75t_R u_nand (.A(n2), .B(a), .Y(y));
endmodule
