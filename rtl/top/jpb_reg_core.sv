// ============================================================================
// jpb_reg_core.sv : register port, core_clk side, counters and status
// ============================================================================

module jpb_reg_core
  import jpb_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_reset_n,
  input  logic                         link_reset_n,
  input  logic                         scan_en,

  input  logic                         request_toggle,
  output logic                         ack_toggle,
  input  logic [LANES-1:0]             cfg_lane_enable,
  input  logic [LEVEL_BITS-1:0]        cfg_queue_threshold,
  input  logic [LEN_BITS-1:0]          cfg_chain_threshold,
  input  logic [2:0]                   snapshot_select,
  output logic [31:0]                  snapshot,

  output logic                         config_loaded,
  output logic [LANES-1:0]             ctl_enable,
  output logic [LEVEL_BITS-1:0]        ctl_queue_threshold,
  output logic [LEN_BITS-1:0]          ctl_chain_threshold,

  input  logic                         probe_accepted,
  input  logic                         result_sent,
  input  logic [LANES-1:0]             steal_delivered,
  input  logic [LANES-1:0]             nowork_delivered,
  input  logic [2:0]                   sts_node_reads [LANES],
  input  logic [LANES-1:0]             sts_idle,
  input  logic                         table_loaded,
  input  logic [TAG_BITS:0]            in_flight
);

  logic                request_sync;
  logic                capture;
  logic                shadow_clk;
  logic                snapshot_clk;
  logic [31:0]         status;
  logic [31:0]         selected;

  logic [LANES-1:0]    idle_q;
  logic [4:0]          node_reads_q;
  logic [4:0]          node_reads_sum;
  logic [2:0]          steals;
  logic [2:0]          noworks;
  logic [2:0]          steals_q;
  logic [2:0]          noworks_q;

  logic [31:0]         probe_count;
  logic [31:0]         result_count;
  logic [31:0]         steal_count;
  logic [31:0]         nowork_count;
  logic [31:0]         node_read_count;
  logic                probe_clk;
  logic                result_clk;
  logic                steal_clk;
  logic                nowork_clk;
  logic                node_read_clk;

  // ---------------------------------------------------------------- crossing from cfg_clk
  jpb_sync_bit u_request_sync (
    .clk   (core_clk),
    .rst_n (link_reset_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign capture = request_sync != ack_toggle;

  always_ff @(posedge core_clk) begin
    if (!link_reset_n) begin
      ack_toggle    <= 1'b0;
      config_loaded <= 1'b0;
    end else begin
      ack_toggle <= request_sync;
      if (capture)
        config_loaded <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- lane controls
  jpb_clock_gate u_shadow_gate (
    .clk         (core_clk),
    .enable      (capture || !link_reset_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!link_reset_n) begin
      ctl_enable          <= 4'hF;
      ctl_queue_threshold <= 8'd8;
      ctl_chain_threshold <= 11'd4;
    end else begin
      ctl_enable          <= cfg_lane_enable;
      ctl_queue_threshold <= cfg_queue_threshold;
      ctl_chain_threshold <= cfg_chain_threshold;
    end
  end

  // ---------------------------------------------------------------- lane status
  // The per-cycle sums are registered before the counters, so that the
  // crossbar's delivery flags and the 32-bit carry fall in separate cycles.
  always_comb begin
    node_reads_sum = '0;
    steals         = '0;
    noworks        = '0;
    for (int l = 0; l < LANES; l++) begin
      node_reads_sum = node_reads_sum + 5'(sts_node_reads[l]);
      steals         = steals + 3'(steal_delivered[l]);
      noworks        = noworks + 3'(nowork_delivered[l]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      idle_q       <= '0;
      node_reads_q <= '0;
      steals_q     <= '0;
      noworks_q    <= '0;
    end else begin
      idle_q       <= sts_idle;
      node_reads_q <= node_reads_sum;
      steals_q     <= steals;
      noworks_q    <= noworks;
    end
  end

  // ---------------------------------------------------------------- counters
  jpb_clock_gate u_probe_gate (
    .clk         (core_clk),
    .enable      (probe_accepted || !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    if (!core_reset_n)
      probe_count <= '0;
    else
      probe_count <= probe_count + 1'b1;
  end

  jpb_clock_gate u_result_gate (
    .clk         (core_clk),
    .enable      (result_sent || !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!core_reset_n)
      result_count <= '0;
    else
      result_count <= result_count + 1'b1;
  end

  jpb_clock_gate u_steal_gate (
    .clk         (core_clk),
    .enable      (steals_q != '0 || !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (steal_clk)
  );

  always_ff @(posedge steal_clk) begin
    if (!core_reset_n)
      steal_count <= '0;
    else
      steal_count <= steal_count + 32'(steals_q);
  end

  jpb_clock_gate u_nowork_gate (
    .clk         (core_clk),
    .enable      (noworks_q != '0 || !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (nowork_clk)
  );

  always_ff @(posedge nowork_clk) begin
    if (!core_reset_n)
      nowork_count <= '0;
    else
      nowork_count <= nowork_count + 32'(noworks_q);
  end

  jpb_clock_gate u_node_read_gate (
    .clk         (core_clk),
    .enable      (node_reads_q != '0 || !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (node_read_clk)
  );

  always_ff @(posedge node_read_clk) begin
    if (!core_reset_n)
      node_read_count <= '0;
    else
      node_read_count <= node_read_count + 32'(node_reads_q);
  end

  // ---------------------------------------------------------------- snapshot
  assign status = {5'd0, in_flight, 11'd0, table_loaded, idle_q};

  always_comb begin
    case (snapshot_select)
      3'd0:    selected = status;
      3'd1:    selected = probe_count;
      3'd2:    selected = result_count;
      3'd3:    selected = steal_count;
      3'd4:    selected = nowork_count;
      default: selected = node_read_count;
    endcase
  end

  jpb_clock_gate u_snapshot_gate (
    .clk         (core_clk),
    .enable      (capture || !link_reset_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= selected;
  end

endmodule
