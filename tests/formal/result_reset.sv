// ============================================================================
// result_reset.sv : top result path against the lane res_valid mutant
// ============================================================================

module result_reset
  import jpb_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    first_step,
  input  logic                    core_rst_n,
  input  logic                    cfg_clk,
  input  logic                    cfg_rst_n,
  input  logic                    s_probe_tvalid,
  input  logic [63:0]             s_probe_tdata,
  input  logic [11:0]             s_probe_tuser,
  input  logic                    m_result_tready,
  input  logic                    reg_req,
  input  logic                    reg_we,
  input  logic [11:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  input  logic [SCAN_CHAINS-1:0]  scan_in
);

  localparam int LANES = 4;

  // Shortest run of core_clk edges that sample core_rst_n low.  The pin's
  // 40 ns minimum is 32 cycles, one of which may be lost to metastability.
  localparam int RESET_CYCLES = 3;

  // scan_en held at 0, as in functional mode
  jpb dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .s_probe_tvalid  (s_probe_tvalid),
    .s_probe_tready  (),
    .s_probe_tdata   (s_probe_tdata),
    .s_probe_tuser   (s_probe_tuser),
    .m_result_tvalid (),
    .m_result_tready (m_result_tready),
    .m_result_tdata  (),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (),
    .reg_rdata       (),
    .scan_en         (1'b0),
    .scan_in         (scan_in),
    .scan_out        ()
  );

  // every lane result stage beside its mutant
  bind jpb_lane_result result_twin #(.WALKERS(WALKERS)) u_twin (.*, .first_step(result_reset.first_step));

  // ---------------------------------------------------------------- core_rst_n

  logic [2:0] power_up = 3'd0;
  logic [1:0] low_run = 2'd0;
  logic       checking;

  always_ff @(posedge core_clk) begin
    if (!checking)
      power_up <= power_up + 3'd1;
    if (core_rst_n)
      low_run <= 2'd0;
    else if (low_run != 2'd3)
      low_run <= low_run + 2'd1;
  end

  // Checks start at the fourth edge of the power-up reset, once it has
  // reached every result stage.
  assign checking = power_up == 3'd4;

  always_comb begin
    // power-up reset
    if (!checking)
      assume (!core_rst_n);

    // minimum low time
    if (low_run != 2'd0 && low_run < 2'(RESET_CYCLES))
      assume (!core_rst_n);
  end

  // ---------------------------------------------------------------- lane results

  logic [LANES-1:0] mutant_valid;
  logic [LANES-1:0] fresh_reset;

  assign mutant_valid[0] = dut.u_lane0.u_result.u_twin.mutant_valid;
  assign mutant_valid[1] = dut.u_lane1.u_result.u_twin.mutant_valid;
  assign mutant_valid[2] = dut.u_lane2.u_result.u_twin.mutant_valid;
  assign mutant_valid[3] = dut.u_lane3.u_result.u_twin.mutant_valid;
  assign fresh_reset[0] = dut.u_lane0.u_result.u_twin.fresh_reset;
  assign fresh_reset[1] = dut.u_lane1.u_result.u_twin.fresh_reset;
  assign fresh_reset[2] = dut.u_lane2.u_result.u_twin.fresh_reset;
  assign fresh_reset[3] = dut.u_lane3.u_result.u_twin.fresh_reset;

  // ---------------------------------------------------------------- result stages

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                stage_valid;
    logic [TAG_BITS-1:0] stage_tag;
    logic [1:0]          stage_half;
    logic [ROW_BITS-1:0] stage_row;
    logic [ROW_BITS-1:0] stage_build;
    logic                stage_hit;
    logic                same_state;

    jpb_result_stage u_stage (
      .core_clk  (core_clk),
      .rst_n     (dut.core_reset_n),
      .scan_en   (1'b0),
      .in_valid  (mutant_valid[lane]),
      .in_tag    (dut.g_result[lane].u_stage.in_tag),
      .in_half   (dut.g_result[lane].u_stage.in_half),
      .in_row    (dut.g_result[lane].u_stage.in_row),
      .in_build  (dut.g_result[lane].u_stage.in_build),
      .in_hit    (dut.g_result[lane].u_stage.in_hit),
      .out_valid (stage_valid),
      .out_tag   (stage_tag),
      .out_half  (stage_half),
      .out_row   (stage_row),
      .out_build (stage_build),
      .out_hit   (stage_hit)
    );

    assign same_state = stage_valid == dut.g_result[lane].u_stage.out_valid
                     && stage_tag == dut.g_result[lane].u_stage.out_tag
                     && stage_half == dut.g_result[lane].u_stage.out_half
                     && stage_row == dut.g_result[lane].u_stage.out_row
                     && stage_build == dut.g_result[lane].u_stage.out_build
                     && stage_hit == dut.g_result[lane].u_stage.out_hit
                     && u_stage.u_gate.enable_latched == dut.g_result[lane].u_stage.u_gate.enable_latched;

    always_comb begin
      if (first_step)
        assume (same_state);

      if (checking) begin
        // the lane's first reset cycle lies inside the top's reset
        assert (!fresh_reset[lane] || !dut.core_reset_n);

        // result stage unchanged
        assert (same_state);

        // the mutant differs at the stage's input
        cover (mutant_valid[lane] != dut.g_result[lane].u_stage.in_valid);
      end
    end
  end

endmodule
