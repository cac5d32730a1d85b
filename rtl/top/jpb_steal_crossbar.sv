// ============================================================================
// jpb_steal_crossbar.sv : donation routing from victims to thieves
// ============================================================================

module jpb_steal_crossbar
  import jpb_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [LANES-1:0]                  stl_don_valid,
  input  logic [WORK_BITS-1:0]              stl_don_work [LANES],
  input  logic [LANES-1:0]                  stl_don_nowork,
  input  logic [1:0]                        thief_of [LANES],
  input  logic [LANES-1:0]                  arbiter_nowork,

  output logic [LANES-1:0]                  stl_in_valid,
  output logic [WORK_BITS-1:0]              stl_in_work [LANES],
  output logic [LANES-1:0]                  stl_in_nowork
);

  logic [LANES-1:0]                   route [LANES];
  logic [LANES-1:0]                   deliver_valid;
  logic [LANES-1:0]                   deliver_nowork;
  logic [WORK_BITS-1:0]               deliver_work [LANES];

  // ---------------------------------------------------------------- routing
  always_comb begin
    for (int thief = 0; thief < LANES; thief++) begin
      deliver_valid[thief]  = 1'b0;
      deliver_nowork[thief] = arbiter_nowork[thief];
      deliver_work[thief]   = '0;
      for (int victim = 0; victim < LANES; victim++) begin
        route[thief][victim] = thief_of[victim] == 2'(thief);
        if (route[thief][victim] && stl_don_valid[victim]) begin
          deliver_valid[thief] = 1'b1;
          deliver_work[thief]  = deliver_work[thief] | stl_don_work[victim];
        end
        if (route[thief][victim] && stl_don_nowork[victim])
          deliver_nowork[thief] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- crossbar register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stl_in_valid  <= '0;
      stl_in_nowork <= '0;
    end else begin
      stl_in_valid  <= deliver_valid;
      stl_in_nowork <= deliver_nowork;
    end
  end

  for (genvar thief = 0; thief < LANES; thief++) begin : g_work
    logic                  work_clk;
    logic [WORK_BITS-1:0]  work;

    jpb_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (deliver_valid[thief] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (work_clk)
    );

    always_ff @(posedge work_clk) begin
      work <= deliver_work[thief];
    end

    assign stl_in_work[thief] = work;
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

  // A thief has one request outstanding, so at most one reply is on its way.
  always_ff @(posedge core_clk) begin
    if (rst_n && checking) begin
      for (int thief = 0; thief < LANES; thief++)
        assert ($countones({arbiter_nowork[thief], route[thief] & (stl_don_valid | stl_don_nowork)}) <= 1);
    end
  end

endmodule
