// ============================================================================
// jpb_lane.sv : probe lane partition
// ============================================================================

module jpb_lane
  import jpb_pkg::*;
#(
  parameter int WALKERS = 2
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // dispatch
  input  logic                   dsp_valid,
  input  logic [1:0]             dsp_kind,
  input  logic [9:0]             dsp_id,
  input  logic [63:0]            dsp_data,
  output logic                   dsp_ready,

  // steal, thief side
  output logic                   stl_req,
  input  logic                   stl_in_valid,
  input  logic [WORK_BITS-1:0]   stl_in_work,
  input  logic                   stl_in_nowork,

  // steal, victim side
  input  logic                   stl_grant,
  input  logic                   stl_grant_split,
  output logic                   stl_don_valid,
  output logic [WORK_BITS-1:0]   stl_don_work,
  output logic                   stl_don_nowork,

  // results
  output logic                   res_valid,
  output logic [TAG_BITS-1:0]    res_tag,
  output logic [1:0]             res_half,
  output logic [ROW_BITS-1:0]    res_row,
  output logic [ROW_BITS-1:0]    res_build,
  output logic                   res_hit,
  input  logic                   res_ready,

  // status
  output logic [LEVEL_BITS-1:0]  sts_level,
  output logic                   sts_offer_entry,
  output logic                   sts_offer_split,
  output logic                   sts_idle,

  // control
  input  logic                   ctl_enable,
  input  logic [LEVEL_BITS-1:0]  ctl_queue_threshold,
  input  logic [LEN_BITS-1:0]    ctl_chain_threshold,

  // scan
  input  logic                   scan_en,
  input  logic [LANE_SCAN-1:0]   scan_in,
  output logic [LANE_SCAN-1:0]   scan_out
);

endmodule
