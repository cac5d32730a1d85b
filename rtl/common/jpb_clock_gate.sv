// ============================================================================
// jpb_clock_gate.sv : integrated clock gate wrapper
// ============================================================================

// Synthesis replaces this module with the kit's ICG cell (flow/synth/map_icg.v).
// The caller opens the gate during its domain's reset by passing enable or reset.

module jpb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  always_latch begin
    if (!clk)
      enable_latched = enable | test_enable;
  end

  assign gated_clk = clk & enable_latched;

endmodule
