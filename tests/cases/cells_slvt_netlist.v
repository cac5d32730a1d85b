// ============================================================================
// cells_slvt_netlist.v : approved cells with too large an SLVT share
// ============================================================================

// Three of the four cells are SLVT (75%, over the 32% limit).

module cells_slvt_netlist (
  input  wire clk,
  input  wire a,
  input  wire b,
  output wire q
);

  wire n1;
  wire n2;
  wire n3;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_invert (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buffer (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n3), .QN(q));

endmodule
