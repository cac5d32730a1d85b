// ============================================================================
// result_clock.v : core clock and first step of the result proof
// ============================================================================

// Read by Yosys's own Verilog front end, which takes the gclk attribute as
// the solver's step.
module result_clock;

  (* gclk *) wire global_clock;
  reg core_clk = 1'b0;
  reg first_step = 1'b1;

  always @(posedge global_clock) begin
    core_clk <= !core_clk;
    first_step <= 1'b0;
  end

  result_reset u_check (.core_clk(core_clk), .first_step(first_step));

endmodule
