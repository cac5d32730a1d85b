// ============================================================================
// jpb_egress.sv : result stream output register and skid
// ============================================================================

module jpb_egress
  import jpb_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic [ROW_BITS-1:0]  in_row,
  input  logic [ROW_BITS-1:0]  in_build,
  input  logic                 in_hit,
  output logic                 in_ready,

  output logic                 m_result_tvalid,
  input  logic                 m_result_tready,
  output logic [63:0]          m_result_tdata,
  output logic                 result_sent
);

  localparam int WIDTH = ROW_BITS + ROW_BITS + 1;

  logic              out_valid;
  logic [WIDTH-1:0]  out_data;
  logic              skid_valid;
  logic [WIDTH-1:0]  skid_data;
  logic              advance;
  logic              out_clk;
  logic              skid_clk;

  // ---------------------------------------------------------------- control
  assign advance  = !out_valid || m_result_tready;
  assign in_ready = !skid_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      skid_valid  <= 1'b0;
      result_sent <= 1'b0;
    end else begin
      out_valid   <= !advance || skid_valid || in_valid;
      skid_valid  <= !advance && (skid_valid || in_valid);
      result_sent <= out_valid && m_result_tready;
    end
  end

  // Assertions start once a reset has been held for four cycles, which
  // covers the lanes' own reset register and the registers between the
  // levels.  Every flop starts at random in gate-level runs, so only this
  // counter is given a start value.
  logic [2:0] reset_cycles;
  logic       checking;

  initial reset_cycles = 3'd0;

  always_ff @(posedge core_clk) begin
    if (!checking)
      reset_cycles <= (reset_cycles + 3'd1) & {3{!rst_n}};
  end

  assign checking = reset_cycles == 3'd4;

  always_ff @(posedge core_clk) begin
    if (rst_n && checking)
      assert (!(in_valid && skid_valid));
  end

  // ---------------------------------------------------------------- data
  jpb_clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      ((advance && (skid_valid || in_valid)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : {in_hit, in_build, in_row};
  end

  jpb_clock_gate u_skid_gate (
    .clk         (core_clk),
    .enable      ((!advance && in_valid) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= {in_hit, in_build, in_row};
  end

  assign m_result_tvalid = out_valid;
  assign m_result_tdata  = {{(64 - WIDTH){1'b0}}, out_data};

endmodule
