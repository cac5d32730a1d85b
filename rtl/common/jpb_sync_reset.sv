// ============================================================================
// jpb_sync_reset.sv : two-flop reset synchroniser
// ============================================================================

// Plain flops, sampled as data: the result is a synchronous active-low reset.
// The first stage is kept out of the scan chains.

module jpb_sync_reset (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  assign rst_n_sync = stage2;

endmodule
