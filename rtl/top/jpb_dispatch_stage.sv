// ============================================================================
// jpb_dispatch_stage.sv : dispatch pipeline register on the spine
// ============================================================================

module jpb_dispatch_stage
  import jpb_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [LANES-1:0]  in_valid,
  input  logic [1:0]        in_kind,
  input  logic [9:0]        in_id,
  input  logic [63:0]       in_data,

  output logic [LANES-1:0]  out_valid,
  output logic [1:0]        out_kind,
  output logic [9:0]        out_id,
  output logic [63:0]       out_data
);

  logic stage_clk;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      out_valid <= '0;
    else
      out_valid <= in_valid;
  end

  jpb_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (|in_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    out_kind <= in_kind;
    out_id   <= in_id;
    out_data <= in_data;
  end

endmodule
