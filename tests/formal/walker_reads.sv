// ============================================================================
// walker_reads.sv : read-stage invariants of the lane's walkers
// ============================================================================

module walker_reads
  import jpb_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  dsp_valid,
  input  logic [1:0]            dsp_kind,
  input  logic [9:0]            dsp_id,
  input  logic [63:0]           dsp_data,
  input  logic                  stl_in_valid,
  input  logic [WORK_BITS-1:0]  stl_in_work,
  input  logic                  stl_in_nowork,
  input  logic                  stl_grant,
  input  logic                  stl_grant_split,
  input  logic                  res_ready,
  input  logic                  ctl_enable,
  input  logic [LEVEL_BITS-1:0] ctl_queue_threshold,
  input  logic [LEN_BITS-1:0]   ctl_chain_threshold,
  input  logic [LANE_SCAN-1:0]  scan_in
);

  // scan_en held at 0, as in functional mode
  jpb_lane dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .dsp_valid           (dsp_valid),
    .dsp_kind            (dsp_kind),
    .dsp_id              (dsp_id),
    .dsp_data            (dsp_data),
    .dsp_ready           (),
    .stl_req             (),
    .stl_in_valid        (stl_in_valid),
    .stl_in_work         (stl_in_work),
    .stl_in_nowork       (stl_in_nowork),
    .stl_grant           (stl_grant),
    .stl_grant_split     (stl_grant_split),
    .stl_don_valid       (),
    .stl_don_work        (),
    .stl_don_nowork      (),
    .res_valid           (),
    .res_tag             (),
    .res_half            (),
    .res_row             (),
    .res_build           (),
    .res_hit             (),
    .res_ready           (res_ready),
    .sts_level           (),
    .sts_offer_entry     (),
    .sts_offer_split     (),
    .sts_idle            (),
    .sts_node_reads      (),
    .ctl_enable          (ctl_enable),
    .ctl_queue_threshold (ctl_queue_threshold),
    .ctl_chain_threshold (ctl_chain_threshold),
    .scan_en             (1'b0),
    .scan_in             (scan_in),
    .scan_out            ()
  );

  // start from a reset
  logic started = 1'b0;

  always_ff @(posedge core_clk) begin
    if (dut.reset)
      started <= 1'b1;
  end

  always_comb begin
    if (!started)
      assume (!core_rst_n);
  end

  for (genvar walker = 0; walker < 4; walker++) begin : g_walker
    logic active;
    logic read_valid;
    logic read_last;
    logic kill;

    assign active = dut.g_walker[walker].u_walker.active;
    assign read_valid = dut.g_walker[walker].u_walker.read_valid;
    assign read_last = dut.g_walker[walker].u_walker.read_last;
    assign kill = dut.g_walker[walker].u_walker.kill;

    always_comb begin
      if (started) begin
        // reserved walker idle
        assert (!(dut.reserved[walker] && active));

        // last read of a walk in flight only once the walker has stopped
        assert (!(active && read_valid && read_last));

        // stop without its last-read term
        assert (dut.g_walker[walker].u_walker.continuing == (active && !kill));
        assert (dut.free[walker] == ((!active || kill) && !dut.g_walker[walker].u_walker.owed[1]));

        // split label of a compared read
        assert (!(dut.split[walker] && read_valid && !kill && read_last));
      end
    end
  end

endmodule
