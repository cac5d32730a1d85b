// ============================================================================
// cells_bad_netlist.v : netlist with cells outside the approved list
// ============================================================================

// AO211x2 has three input groups and NAND2xp33 an xp33 drive, so both are
// banned.  DFFHQNx1_ASAP7_75t_SL is an SLVT flop.

module cells_bad_netlist (
  input  wire clk,
  input  wire a,
  input  wire b,
  input  wire c,
  input  wire d,
  output wire q
);

  wire n1;
  wire n2;
  wire n3;

  AO211x2_ASAP7_75t_R u_and_or (.A1(a), .A2(b), .B(c), .C(d), .Y(n1));
  NAND2xp33_ASAP7_75t_L u_nand (.A(n1), .B(a), .Y(n2));
  INVx2_ASAP7_75t_R u_invert (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(n3), .QN(q));

endmodule
