// ============================================================================
// jpb_result_fifo.sv : per-lane result input FIFO and res_ready
// ============================================================================

module jpb_result_fifo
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
  output logic                 res_ready,

  output logic                 head_valid,
  output logic [TAG_BITS-1:0]  head_tag,
  output logic [1:0]           head_half,
  output logic [ROW_BITS-1:0]  head_row,
  output logic [ROW_BITS-1:0]  head_build,
  output logic                 head_hit,
  input  logic                 pop
);

  // A result allowed by res_ready arrives four edges later: res_ready
  // register, lane input flop, lane result register, spine stage. One more
  // entry lets a lane send on every cycle while the FIFO drains.
  localparam int LOOP       = 4;
  localparam int DEPTH      = LOOP + 1;
  localparam int WIDTH      = TAG_BITS + 2 + ROW_BITS + ROW_BITS + 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [COUNT_BITS-1:0] count_next;

  jpb_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (in_valid),
    .push_data  ({in_tag, in_half, in_row, in_build, in_hit}),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  ({head_tag, head_half, head_row, head_build, head_hit}),
    .count_next (count_next)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      res_ready <= 1'b0;
    else
      res_ready <= count_next <= COUNT_BITS'(DEPTH - LOOP);
  end

endmodule
