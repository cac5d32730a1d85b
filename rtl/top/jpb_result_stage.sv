// ============================================================================
// jpb_result_stage.sv : result pipeline register on the spine
// ============================================================================

module jpb_result_stage
  import jpb_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic [TAG_BITS-1:0]  in_tag,
  input  logic [1:0]           in_half,
  input  logic [ROW_BITS-1:0]  in_row,
  input  logic [ROW_BITS-1:0]  in_build,
  input  logic                 in_hit,

  output logic                 out_valid,
  output logic [TAG_BITS-1:0]  out_tag,
  output logic [1:0]           out_half,
  output logic [ROW_BITS-1:0]  out_row,
  output logic [ROW_BITS-1:0]  out_build,
  output logic                 out_hit
);

  logic stage_clk;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  jpb_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (in_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    out_tag   <= in_tag;
    out_half  <= in_half;
    out_row   <= in_row;
    out_build <= in_build;
    out_hit   <= in_hit;
  end

endmodule
