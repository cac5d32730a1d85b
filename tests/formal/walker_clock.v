// ============================================================================
// walker_clock.v : core clock of the walker proof
// ============================================================================

// Read by Yosys's own Verilog front end, which takes the gclk attribute as
// the solver's step; the SystemVerilog front end does not.
module walker_clock;

  (* gclk *) wire global_clock;
  reg core_clk = 1'b0;

  always @(posedge global_clock)
    core_clk <= !core_clk;

  walker_reads u_check (.core_clk(core_clk));

endmodule
