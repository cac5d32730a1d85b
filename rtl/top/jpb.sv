// ============================================================================
// jpb.sv : hash-join probe balancer top level
// ============================================================================

module jpb
  import jpb_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    cfg_clk,
  input  logic                    cfg_rst_n,

  // probe stream in
  input  logic                    s_probe_tvalid,
  output logic                    s_probe_tready,
  input  logic [63:0]             s_probe_tdata,
  input  logic [11:0]             s_probe_tuser,

  // result stream out
  output logic                    m_result_tvalid,
  input  logic                    m_result_tready,
  output logic [63:0]             m_result_tdata,

  // register port
  input  logic                    reg_req,
  input  logic                    reg_we,
  input  logic [11:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,

  // scan
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  // ---------------------------------------------------------------- resets
  logic core_reset_n;
  logic cfg_reset_n;
  logic cfg_reset_core_n;
  logic core_reset_cfg_n;
  logic link_reset_core_n;
  logic link_reset_cfg_n;

  jpb_sync_reset u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_n_sync  (core_reset_n)
  );

  jpb_sync_reset u_cfg_reset_core_sync (
    .clk         (core_clk),
    .rst_n_async (cfg_rst_n),
    .rst_n_sync  (cfg_reset_core_n)
  );

  jpb_sync_reset u_cfg_reset_sync (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .rst_n_sync  (cfg_reset_n)
  );

  jpb_sync_reset u_core_reset_cfg_sync (
    .clk         (cfg_clk),
    .rst_n_async (core_rst_n),
    .rst_n_sync  (core_reset_cfg_n)
  );

  // Both ends of the register crossing are cleared by either reset.
  assign link_reset_core_n = core_reset_n && cfg_reset_core_n;
  assign link_reset_cfg_n  = cfg_reset_n && core_reset_cfg_n;

  // ---------------------------------------------------------------- lane signals
  logic [LANES-1:0]                  dsp_valid;
  logic [1:0]                        dsp_kind;
  logic [9:0]                        dsp_id;
  logic [63:0]                       dsp_data;
  logic [LANES-1:0]                  dsp_ready;

  logic [LANES-1:0]                  stl_req;
  logic [LANES-1:0]                  stl_in_valid;
  logic [WORK_BITS-1:0]              stl_in_work [LANES];
  logic [LANES-1:0]                  stl_in_nowork;
  logic [LANES-1:0]                  stl_grant;
  logic [LANES-1:0]                  stl_grant_split;
  logic [LANES-1:0]                  stl_don_valid;
  logic [WORK_BITS-1:0]              stl_don_work [LANES];
  logic [LANES-1:0]                  stl_don_nowork;

  logic [LANES-1:0]                  res_valid;
  logic [TAG_BITS-1:0]               res_tag [LANES];
  logic [1:0]                        res_half [LANES];
  logic [ROW_BITS-1:0]               res_row [LANES];
  logic [ROW_BITS-1:0]               res_build [LANES];
  logic [LANES-1:0]                  res_hit;
  logic [LANES-1:0]                  res_ready;

  logic [LEVEL_BITS-1:0]             sts_level [LANES];
  logic [LANES-1:0]                  sts_offer_entry;
  logic [LANES-1:0]                  sts_offer_split;
  logic [LANES-1:0]                  sts_idle;
  logic [2:0]                        sts_node_reads [LANES];

  logic [LANES-1:0]                  ctl_enable;
  logic [LEVEL_BITS-1:0]             ctl_queue_threshold;
  logic [LEN_BITS-1:0]               ctl_chain_threshold;

  // ---------------------------------------------------------------- probe ingress and dispatch
  logic                              run;
  logic                              probe_accepted;
  logic                              beat_valid;
  logic [LANES-1:0]                  beat_enable;
  logic [11:0]                       beat_user;
  logic [63:0]                       beat_data;
  logic                              beat_pop;
  logic                              table_loaded;
  logic [TAG_BITS:0]                 in_flight;
  logic                              barrier_closed;
  logic                              result_sent;
  logic                              rob_ready;
  logic                              config_loaded;

  logic [LANES-1:0]                  dispatch_valid;
  logic [1:0]                        dispatch_kind;
  logic [9:0]                        dispatch_id;
  logic [63:0]                       dispatch_data;
  logic [LANES-1:0]                  spine_valid;
  logic [1:0]                        spine_kind;
  logic [9:0]                        spine_id;
  logic [63:0]                       spine_data;

  assign run = rob_ready && config_loaded;

  jpb_ingress u_ingress (
    .core_clk       (core_clk),
    .rst_n          (core_reset_n),
    .ready_reset_n  (link_reset_core_n),
    .scan_en        (scan_en),
    .s_probe_tvalid (s_probe_tvalid),
    .s_probe_tready (s_probe_tready),
    .s_probe_tdata  (s_probe_tdata),
    .s_probe_tuser  (s_probe_tuser),
    .run            (run),
    .lane_enable    (ctl_enable),
    .result_sent    (result_sent),
    .probe_accepted (probe_accepted),
    .in_flight      (in_flight),
    .barrier_closed (barrier_closed),
    .beat_valid     (beat_valid),
    .beat_enable    (beat_enable),
    .beat_user      (beat_user),
    .beat_data      (beat_data),
    .beat_pop       (beat_pop)
  );

  jpb_dispatch u_dispatch (
    .core_clk       (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_enable    (beat_enable),
    .beat_user      (beat_user),
    .beat_data      (beat_data),
    .beat_pop       (beat_pop),
    .lane_ready     (dsp_ready),
    .barrier_closed (barrier_closed),
    .table_loaded   (table_loaded),
    .dsp_valid      (dispatch_valid),
    .dsp_kind       (dispatch_kind),
    .dsp_id         (dispatch_id),
    .dsp_data       (dispatch_data)
  );

  // Dispatch register plus two spine stages. After the last cycle in which a
  // lane shows dsp_ready, up to six beats still reach it, counting the one in
  // its input flop, so its margin of eight holds.
  jpb_dispatch_stage u_dispatch_stage1 (
    .core_clk  (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (dispatch_valid),
    .in_kind   (dispatch_kind),
    .in_id     (dispatch_id),
    .in_data   (dispatch_data),
    .out_valid (spine_valid),
    .out_kind  (spine_kind),
    .out_id    (spine_id),
    .out_data  (spine_data)
  );

  jpb_dispatch_stage u_dispatch_stage2 (
    .core_clk  (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (spine_valid),
    .in_kind   (spine_kind),
    .in_id     (spine_id),
    .in_data   (spine_data),
    .out_valid (dsp_valid),
    .out_kind  (dsp_kind),
    .out_id    (dsp_id),
    .out_data  (dsp_data)
  );

  // ---------------------------------------------------------------- lanes
  jpb_lane u_lane0 (
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .dsp_valid           (dsp_valid[0]),
    .dsp_kind            (dsp_kind),
    .dsp_id              (dsp_id),
    .dsp_data            (dsp_data),
    .dsp_ready           (dsp_ready[0]),
    .stl_req             (stl_req[0]),
    .stl_in_valid        (stl_in_valid[0]),
    .stl_in_work         (stl_in_work[0]),
    .stl_in_nowork       (stl_in_nowork[0]),
    .stl_grant           (stl_grant[0]),
    .stl_grant_split     (stl_grant_split[0]),
    .stl_don_valid       (stl_don_valid[0]),
    .stl_don_work        (stl_don_work[0]),
    .stl_don_nowork      (stl_don_nowork[0]),
    .res_valid           (res_valid[0]),
    .res_tag             (res_tag[0]),
    .res_half            (res_half[0]),
    .res_row             (res_row[0]),
    .res_build           (res_build[0]),
    .res_hit             (res_hit[0]),
    .res_ready           (res_ready[0]),
    .sts_level           (sts_level[0]),
    .sts_offer_entry     (sts_offer_entry[0]),
    .sts_offer_split     (sts_offer_split[0]),
    .sts_idle            (sts_idle[0]),
    .sts_node_reads      (sts_node_reads[0]),
    .ctl_enable          (ctl_enable[0]),
    .ctl_queue_threshold (ctl_queue_threshold),
    .ctl_chain_threshold (ctl_chain_threshold),
    .scan_en             (scan_en),
    .scan_in             (scan_in[5:0]),
    .scan_out            (scan_out[5:0])
  );
  jpb_lane u_lane1 (
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .dsp_valid           (dsp_valid[1]),
    .dsp_kind            (dsp_kind),
    .dsp_id              (dsp_id),
    .dsp_data            (dsp_data),
    .dsp_ready           (dsp_ready[1]),
    .stl_req             (stl_req[1]),
    .stl_in_valid        (stl_in_valid[1]),
    .stl_in_work         (stl_in_work[1]),
    .stl_in_nowork       (stl_in_nowork[1]),
    .stl_grant           (stl_grant[1]),
    .stl_grant_split     (stl_grant_split[1]),
    .stl_don_valid       (stl_don_valid[1]),
    .stl_don_work        (stl_don_work[1]),
    .stl_don_nowork      (stl_don_nowork[1]),
    .res_valid           (res_valid[1]),
    .res_tag             (res_tag[1]),
    .res_half            (res_half[1]),
    .res_row             (res_row[1]),
    .res_build           (res_build[1]),
    .res_hit             (res_hit[1]),
    .res_ready           (res_ready[1]),
    .sts_level           (sts_level[1]),
    .sts_offer_entry     (sts_offer_entry[1]),
    .sts_offer_split     (sts_offer_split[1]),
    .sts_idle            (sts_idle[1]),
    .sts_node_reads      (sts_node_reads[1]),
    .ctl_enable          (ctl_enable[1]),
    .ctl_queue_threshold (ctl_queue_threshold),
    .ctl_chain_threshold (ctl_chain_threshold),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:6]),
    .scan_out            (scan_out[11:6])
  );
  jpb_lane u_lane2 (
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .dsp_valid           (dsp_valid[2]),
    .dsp_kind            (dsp_kind),
    .dsp_id              (dsp_id),
    .dsp_data            (dsp_data),
    .dsp_ready           (dsp_ready[2]),
    .stl_req             (stl_req[2]),
    .stl_in_valid        (stl_in_valid[2]),
    .stl_in_work         (stl_in_work[2]),
    .stl_in_nowork       (stl_in_nowork[2]),
    .stl_grant           (stl_grant[2]),
    .stl_grant_split     (stl_grant_split[2]),
    .stl_don_valid       (stl_don_valid[2]),
    .stl_don_work        (stl_don_work[2]),
    .stl_don_nowork      (stl_don_nowork[2]),
    .res_valid           (res_valid[2]),
    .res_tag             (res_tag[2]),
    .res_half            (res_half[2]),
    .res_row             (res_row[2]),
    .res_build           (res_build[2]),
    .res_hit             (res_hit[2]),
    .res_ready           (res_ready[2]),
    .sts_level           (sts_level[2]),
    .sts_offer_entry     (sts_offer_entry[2]),
    .sts_offer_split     (sts_offer_split[2]),
    .sts_idle            (sts_idle[2]),
    .sts_node_reads      (sts_node_reads[2]),
    .ctl_enable          (ctl_enable[2]),
    .ctl_queue_threshold (ctl_queue_threshold),
    .ctl_chain_threshold (ctl_chain_threshold),
    .scan_en             (scan_en),
    .scan_in             (scan_in[17:12]),
    .scan_out            (scan_out[17:12])
  );
  jpb_lane u_lane3 (
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .dsp_valid           (dsp_valid[3]),
    .dsp_kind            (dsp_kind),
    .dsp_id              (dsp_id),
    .dsp_data            (dsp_data),
    .dsp_ready           (dsp_ready[3]),
    .stl_req             (stl_req[3]),
    .stl_in_valid        (stl_in_valid[3]),
    .stl_in_work         (stl_in_work[3]),
    .stl_in_nowork       (stl_in_nowork[3]),
    .stl_grant           (stl_grant[3]),
    .stl_grant_split     (stl_grant_split[3]),
    .stl_don_valid       (stl_don_valid[3]),
    .stl_don_work        (stl_don_work[3]),
    .stl_don_nowork      (stl_don_nowork[3]),
    .res_valid           (res_valid[3]),
    .res_tag             (res_tag[3]),
    .res_half            (res_half[3]),
    .res_row             (res_row[3]),
    .res_build           (res_build[3]),
    .res_hit             (res_hit[3]),
    .res_ready           (res_ready[3]),
    .sts_level           (sts_level[3]),
    .sts_offer_entry     (sts_offer_entry[3]),
    .sts_offer_split     (sts_offer_split[3]),
    .sts_idle            (sts_idle[3]),
    .sts_node_reads      (sts_node_reads[3]),
    .ctl_enable          (ctl_enable[3]),
    .ctl_queue_threshold (ctl_queue_threshold),
    .ctl_chain_threshold (ctl_chain_threshold),
    .scan_en             (scan_en),
    .scan_in             (scan_in[23:18]),
    .scan_out            (scan_out[23:18])
  );

  // ---------------------------------------------------------------- steal arbiter and crossbar
  logic [1:0]                        thief_of [LANES];
  logic [LANES-1:0]                  arbiter_nowork;

  jpb_steal_arbiter u_steal_arbiter (
    .core_clk        (core_clk),
    .rst_n           (core_reset_n),
    .stl_req         (stl_req),
    .sts_level       (sts_level),
    .sts_offer_entry (sts_offer_entry),
    .sts_offer_split (sts_offer_split),
    .stl_reply       (stl_don_valid | stl_don_nowork),
    .stl_grant       (stl_grant),
    .stl_grant_split (stl_grant_split),
    .thief_of        (thief_of),
    .nowork          (arbiter_nowork)
  );

  jpb_steal_crossbar u_steal_crossbar (
    .core_clk       (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .stl_don_valid  (stl_don_valid),
    .stl_don_work   (stl_don_work),
    .stl_don_nowork (stl_don_nowork),
    .thief_of       (thief_of),
    .arbiter_nowork (arbiter_nowork),
    .stl_in_valid   (stl_in_valid),
    .stl_in_work    (stl_in_work),
    .stl_in_nowork  (stl_in_nowork)
  );

  // ---------------------------------------------------------------- result path
  logic [LANES-1:0]                  staged_valid;
  logic [TAG_BITS-1:0]               staged_tag [LANES];
  logic [1:0]                        staged_half [LANES];
  logic [ROW_BITS-1:0]               staged_row [LANES];
  logic [ROW_BITS-1:0]               staged_build [LANES];
  logic [LANES-1:0]                  staged_hit;

  logic [LANES-1:0]                  head_valid;
  logic [TAG_BITS-1:0]               head_tag [LANES];
  logic [1:0]                        head_half [LANES];
  logic [ROW_BITS-1:0]               head_row [LANES];
  logic [ROW_BITS-1:0]               head_build [LANES];
  logic [LANES-1:0]                  head_hit;
  logic [LANES-1:0]                  head_pop;

  for (genvar l = 0; l < LANES; l++) begin : g_result
    jpb_result_stage u_stage (
      .core_clk  (core_clk),
      .rst_n     (core_reset_n),
      .scan_en   (scan_en),
      .in_valid  (res_valid[l]),
      .in_tag    (res_tag[l]),
      .in_half   (res_half[l]),
      .in_row    (res_row[l]),
      .in_build  (res_build[l]),
      .in_hit    (res_hit[l]),
      .out_valid (staged_valid[l]),
      .out_tag   (staged_tag[l]),
      .out_half  (staged_half[l]),
      .out_row   (staged_row[l]),
      .out_build (staged_build[l]),
      .out_hit   (staged_hit[l])
    );

    jpb_result_fifo u_fifo (
      .core_clk   (core_clk),
      .rst_n      (core_reset_n),
      .scan_en    (scan_en),
      .in_valid   (staged_valid[l]),
      .in_tag     (staged_tag[l]),
      .in_half    (staged_half[l]),
      .in_row     (staged_row[l]),
      .in_build   (staged_build[l]),
      .in_hit     (staged_hit[l]),
      .res_ready  (res_ready[l]),
      .head_valid (head_valid[l]),
      .head_tag   (head_tag[l]),
      .head_half  (head_half[l]),
      .head_row   (head_row[l]),
      .head_build (head_build[l]),
      .head_hit   (head_hit[l]),
      .pop        (head_pop[l])
    );
  end

  // ---------------------------------------------------------------- reorder buffer
  logic [7:0]                        stage_valid;
  logic [6:0]                        stage_address [8];
  logic [1:0]                        stage_half [8];
  logic [7:0]                        stage_epoch;
  logic [ROW_BITS-1:0]               stage_row [8];
  logic [ROW_BITS-1:0]               stage_build [8];
  logic [7:0]                        stage_hit;
  logic [TAG_BITS:0]                 retire_tag;
  logic                              retire_valid;
  logic [ROW_BITS-1:0]               retire_row;
  logic [ROW_BITS-1:0]               retire_build;
  logic                              retire_hit;
  logic                              egress_ready;

  jpb_rob_write u_rob_write (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_tag      (head_tag),
    .head_half     (head_half),
    .head_row      (head_row),
    .head_build    (head_build),
    .head_hit      (head_hit),
    .pop           (head_pop),
    .retire_tag    (retire_tag),
    .rob_ready     (rob_ready),
    .stage_valid   (stage_valid),
    .stage_address (stage_address),
    .stage_half    (stage_half),
    .stage_epoch   (stage_epoch),
    .stage_row     (stage_row),
    .stage_build   (stage_build),
    .stage_hit     (stage_hit)
  );

  jpb_rob u_rob (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .stage_valid   (stage_valid),
    .stage_address (stage_address),
    .stage_half    (stage_half),
    .stage_epoch   (stage_epoch),
    .stage_row     (stage_row),
    .stage_build   (stage_build),
    .stage_hit     (stage_hit),
    .rob_ready     (rob_ready),
    .egress_ready  (egress_ready),
    .retire_tag    (retire_tag),
    .retire_valid  (retire_valid),
    .retire_row    (retire_row),
    .retire_build  (retire_build),
    .retire_hit    (retire_hit)
  );

  jpb_egress u_egress (
    .core_clk        (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .in_valid        (retire_valid),
    .in_row          (retire_row),
    .in_build        (retire_build),
    .in_hit          (retire_hit),
    .in_ready        (egress_ready),
    .m_result_tvalid (m_result_tvalid),
    .m_result_tready (m_result_tready),
    .m_result_tdata  (m_result_tdata),
    .result_sent     (result_sent)
  );

  // ---------------------------------------------------------------- register port
  logic [LANES-1:0]                  cfg_lane_enable;
  logic [LEVEL_BITS-1:0]             cfg_queue_threshold;
  logic [LEN_BITS-1:0]               cfg_chain_threshold;
  logic [2:0]                        snapshot_select;
  logic                              request_toggle;
  logic                              ack_toggle;
  logic [31:0]                       snapshot;

  jpb_reg_cfg u_reg_cfg (
    .cfg_clk         (cfg_clk),
    .cfg_reset_n     (cfg_reset_n),
    .link_reset_n    (link_reset_cfg_n),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata[LEN_BITS-1:0]),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .lane_enable     (cfg_lane_enable),
    .queue_threshold (cfg_queue_threshold),
    .chain_threshold (cfg_chain_threshold),
    .snapshot_select (snapshot_select),
    .request_toggle  (request_toggle),
    .ack_toggle      (ack_toggle),
    .snapshot        (snapshot)
  );

  jpb_reg_core u_reg_core (
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .link_reset_n        (link_reset_core_n),
    .scan_en             (scan_en),
    .request_toggle      (request_toggle),
    .ack_toggle          (ack_toggle),
    .cfg_lane_enable     (cfg_lane_enable),
    .cfg_queue_threshold (cfg_queue_threshold),
    .cfg_chain_threshold (cfg_chain_threshold),
    .snapshot_select     (snapshot_select),
    .snapshot            (snapshot),
    .config_loaded       (config_loaded),
    .ctl_enable          (ctl_enable),
    .ctl_queue_threshold (ctl_queue_threshold),
    .ctl_chain_threshold (ctl_chain_threshold),
    .probe_accepted      (probe_accepted),
    .result_sent         (result_sent),
    .steal_delivered     (stl_in_valid),
    .nowork_delivered    (stl_in_nowork),
    .sts_node_reads      (sts_node_reads),
    .sts_idle            (sts_idle),
    .table_loaded        (table_loaded),
    .in_flight           (in_flight)
  );

  // ---------------------------------------------------------------- scan
  // The top's own chains are stitched in the layout, so their inputs have no
  // load in the RTL. Write data above bit 10 belongs to no register.
  // verilator lint_off UNUSEDSIGNAL
  logic [SCAN_CHAINS-LANES*LANE_SCAN-1:0]  top_scan_in;
  logic [31:LEN_BITS]                      unused_wdata;
  // verilator lint_on UNUSEDSIGNAL

  assign top_scan_in  = scan_in[SCAN_CHAINS-1:LANES*LANE_SCAN];
  assign unused_wdata = reg_wdata[31:LEN_BITS];

  assign scan_out[SCAN_CHAINS-1:LANES*LANE_SCAN] = '0;

endmodule
