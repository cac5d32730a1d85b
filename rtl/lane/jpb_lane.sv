// ============================================================================
// jpb_lane.sv : probe lane partition
// ============================================================================

module jpb_lane
  import jpb_pkg::*;
#(
  parameter int WALKERS = 4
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
  output logic [2:0]             sts_node_reads,

  // control
  input  logic                   ctl_enable,
  input  logic [LEVEL_BITS-1:0]  ctl_queue_threshold,
  input  logic [LEN_BITS-1:0]    ctl_chain_threshold,

  // scan
  input  logic                   scan_en,
  input  logic [LANE_SCAN-1:0]   scan_in,
  output logic [LANE_SCAN-1:0]   scan_out
);

  // ---------------------------------------------------------------- input registers

  logic                  reset_n;
  logic                  reset;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  assign reset = ~reset_n;

  logic                  dsp_valid_q;
  logic [1:0]            dsp_kind_q;
  logic [9:0]            dsp_id_q;
  logic [63:0]           dsp_data_q;
  logic                  stl_in_valid_q;
  work_t                 stl_in_work_q;
  logic                  stl_in_nowork_q;
  logic                  stl_grant_q;
  logic                  stl_grant_split_q;
  logic                  res_ready_q;
  logic                  ctl_enable_q;
  logic [LEVEL_BITS-1:0] ctl_queue_threshold_q;
  logic [LEN_BITS-1:0]   ctl_chain_threshold_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      dsp_valid_q <= 1'b0;
      stl_in_valid_q <= 1'b0;
      stl_in_nowork_q <= 1'b0;
      stl_grant_q <= 1'b0;
      res_ready_q <= 1'b0;
      ctl_enable_q <= 1'b0;
    end else begin
      dsp_valid_q <= dsp_valid;
      stl_in_valid_q <= stl_in_valid;
      stl_in_nowork_q <= stl_in_nowork;
      stl_grant_q <= stl_grant;
      res_ready_q <= res_ready;
      ctl_enable_q <= ctl_enable;
    end
  end

  always_ff @(posedge core_clk) begin
    dsp_kind_q <= dsp_kind;
    dsp_id_q <= dsp_id;
    dsp_data_q <= dsp_data;
    stl_in_work_q <= stl_in_work;
    stl_grant_split_q <= stl_grant_split;
    ctl_queue_threshold_q <= ctl_queue_threshold;
    ctl_chain_threshold_q <= ctl_chain_threshold;
  end

  // ---------------------------------------------------------------- dispatch beats

  logic probe_in;
  logic directory_load;
  logic node_load;
  logic table_loaded;

  assign probe_in = dsp_valid_q & (dsp_kind_q == KIND_PROBE);
  assign directory_load = dsp_valid_q & (dsp_kind_q == KIND_DIR);
  assign node_load = dsp_valid_q & (dsp_kind_q == KIND_NODE);

  always_ff @(posedge core_clk) begin
    if (reset)
      table_loaded <= 1'b0;
    else if (directory_load | node_load)
      table_loaded <= 1'b1;
  end

  // ---------------------------------------------------------------- probe queue

  logic                  queue_valid;
  logic [TAG_BITS-1:0]   queue_tag;
  logic [KEY_BITS-1:0]   queue_key;
  logic [ROW_BITS-1:0]   queue_row;
  logic                  queue_ready;
  logic [LEVEL_BITS-1:0] queue_level;
  logic                  queue_empty;

  jpb_lane_queue u_queue (
    .clk       (core_clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (probe_in),
    .push_tag  (dsp_id_q),
    .push_key  (dsp_data_q[31:0]),
    .push_row  (dsp_data_q[51:32]),
    .pop_valid (queue_valid),
    .pop_tag   (queue_tag),
    .pop_key   (queue_key),
    .pop_row   (queue_row),
    .pop_ready (queue_ready),
    .level     (queue_level),
    .empty     (queue_empty)
  );

  // ---------------------------------------------------------------- hash

  logic                  hash_valid;
  logic [TAG_BITS-1:0]   hash_tag;
  logic [KEY_BITS-1:0]   hash_key;
  logic [ROW_BITS-1:0]   hash_row;
  logic [7:0]            hash_bucket;
  logic                  hash_ready;
  logic                  hash_empty;

  jpb_lane_hash u_hash (
    .clk        (core_clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .in_valid   (queue_valid),
    .in_tag     (queue_tag),
    .in_key     (queue_key),
    .in_row     (queue_row),
    .in_ready   (queue_ready),
    .out_valid  (hash_valid),
    .out_tag    (hash_tag),
    .out_key    (hash_key),
    .out_row    (hash_row),
    .out_bucket (hash_bucket),
    .out_ready  (hash_ready),
    .empty      (hash_empty)
  );

  // ---------------------------------------------------------------- directory

  logic                  slot_push;
  work_t                 slot_push_work;
  logic                  miss_push;
  logic                  miss_room;
  logic                  directory_empty;
  logic [1:0]            slot_valid;

  jpb_lane_directory u_directory (
    .clk          (core_clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .load         (directory_load),
    .load_bucket  (dsp_id_q[7:0]),
    .load_word    (dsp_data_q[31:0]),
    .table_loaded (table_loaded),
    .in_valid     (hash_valid),
    .in_tag       (hash_tag),
    .in_key       (hash_key),
    .in_row       (hash_row),
    .in_bucket    (hash_bucket),
    .in_ready     (hash_ready),
    .slot_room    (~slot_valid[1]),
    .miss_room    (miss_room),
    .walk_valid   (slot_push),
    .walk_work    (slot_push_work),
    .miss_valid   (miss_push),
    .empty        (directory_empty)
  );

  // ---------------------------------------------------------------- ready slot

  logic                  donate_entry;
  logic [WALKERS-1:0]    take;
  work_t                 slot_oldest;
  work_t                 slot_youngest;

  jpb_lane_ready_slot u_slot (
    .clk       (core_clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (slot_push),
    .push_work (slot_push_work),
    .take      (|take),
    .donate    (donate_entry),
    .valid     (slot_valid),
    .oldest    (slot_oldest),
    .youngest  (slot_youngest)
  );

  // ---------------------------------------------------------------- walkers

  logic [3:0][63:0]                 bank_data;
  logic [WALKERS-1:0][3:0]          blocked;
  logic [WALKERS-1:0][3:0]          request;
  logic [WALKERS-1:0][7:0]          address;
  logic [WALKERS-1:0][3:0]          grant;
  logic [3:0][WALKERS-1:0]          bank_request;
  logic [3:0][WALKERS-1:0]          bank_grant;
  logic [WALKERS-1:0]               issue;
  logic [WALKERS-1:0]               free;
  logic [WALKERS-1:0]               available;
  logic [WALKERS-1:0]               reserved;
  logic [WALKERS-1:0]               load_donated;
  logic [WALKERS-1:0][3:0]          first_bank;
  logic [WALKERS-1:0]               offer;
  logic [WALKERS-1:0]               splittable;
  logic [WALKERS-1:0]               split;
  work_t [WALKERS-1:0]              half_work;
  logic [WALKERS-1:0]               result_valid;
  logic [WALKERS-1:0][TAG_BITS-1:0] result_tag;
  logic [WALKERS-1:0][1:0]          result_half;
  logic [WALKERS-1:0][ROW_BITS-1:0] result_row;
  logic [WALKERS-1:0][ROW_BITS-1:0] result_build;
  logic [WALKERS-1:0]               result_hit;
  logic [WALKERS-1:0]               result_pop;

  // The older ready-slot entry goes to the lowest-numbered free walker that
  // is not reserved for a steal.  A donation of the only entry comes first.
  logic slot_ready;

  assign slot_ready = slot_valid[0] & ~(donate_entry & ~slot_valid[1]);

  always_comb begin
    take = '0;
    for (int walker = WALKERS - 1; walker >= 0; walker--)
      if (free[walker] & ~reserved[walker])
        take = WALKERS'(1) << walker;
    take = take & {WALKERS{slot_ready}};
  end

  // The first read of donated work owns its bank for that cycle.  Only the
  // reserved walker can hold donated work, so the others are blocked.
  logic [WALKERS:0][3:0] first_any;

  assign first_any[0] = '0;

  for (genvar walker = 0; walker < WALKERS; walker++) begin : g_blocked
    assign first_any[walker+1] = first_any[walker] | first_bank[walker];
    assign blocked[walker] = first_any[WALKERS] & ~first_bank[walker];
  end

  for (genvar walker = 0; walker < WALKERS; walker++) begin : g_walker
    jpb_lane_walker u_walker (
      .clk             (core_clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .bank_data       (bank_data),
      .blocked         (blocked[walker]),
      .request         (request[walker]),
      .address         (address[walker]),
      .grant           (grant[walker]),
      .issue           (issue[walker]),
      .free            (free[walker]),
      .available       (available[walker]),
      .take            (take[walker]),
      .slot_work       (slot_oldest),
      .load_donated    (load_donated[walker]),
      .donated_work    (stl_in_work_q),
      .first_bank      (first_bank[walker]),
      .chain_threshold (ctl_chain_threshold_q),
      .offer           (offer[walker]),
      .splittable      (splittable[walker]),
      .split           (split[walker]),
      .half_work       (half_work[walker]),
      .result_valid    (result_valid[walker]),
      .result_tag      (result_tag[walker]),
      .result_half     (result_half[walker]),
      .result_row      (result_row[walker]),
      .result_build    (result_build[walker]),
      .result_hit      (result_hit[walker]),
      .result_pop      (result_pop[walker])
    );
  end

  // ---------------------------------------------------------------- bank arbitration

  for (genvar bank = 0; bank < 4; bank++) begin : g_arbiter
    for (genvar walker = 0; walker < WALKERS; walker++) begin : g_walker
      assign bank_request[bank][walker] = request[walker][bank];
      assign grant[walker][bank] = bank_grant[bank][walker];
    end

    jpb_lane_arbiter #(
      .REQUESTERS (WALKERS)
    ) u_arbiter (
      .clk     (core_clk),
      .reset   (reset),
      .request (bank_request[bank]),
      .grant   (bank_grant[bank])
    );
  end

  jpb_lane_node_banks #(
    .WALKERS (WALKERS)
  ) u_banks (
    .clk        (core_clk),
    .grant      (grant),
    .address    (address),
    .read_data  (bank_data),
    .load       (node_load),
    .load_index (dsp_id_q),
    .load_word  (dsp_data_q)
  );

  // ---------------------------------------------------------------- steal

  logic idle;

  assign idle = ctl_enable_q & (|available) & ~probe_in & queue_empty & hash_empty & directory_empty & ~slot_valid[0];

  jpb_lane_steal #(
    .WALKERS (WALKERS)
  ) u_steal (
    .clk            (core_clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .idle           (idle),
    .available      (available),
    .arrive         (stl_in_valid_q),
    .nowork         (stl_in_nowork_q),
    .stl_req        (stl_req),
    .reserved       (reserved),
    .load_donated   (load_donated),
    .grant          (stl_grant_q),
    .grant_split    (stl_grant_split_q),
    .slot_filled    (slot_valid[0]),
    .slot_youngest  (slot_youngest),
    .splittable     (splittable),
    .half_work      (half_work),
    .donate_entry   (donate_entry),
    .split          (split),
    .stl_don_valid  (stl_don_valid),
    .stl_don_work   (stl_don_work),
    .stl_don_nowork (stl_don_nowork)
  );

  // ---------------------------------------------------------------- results

  jpb_lane_result #(
    .WALKERS (WALKERS)
  ) u_result (
    .clk           (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .walker_valid  (result_valid),
    .walker_tag    (result_tag),
    .walker_half   (result_half),
    .walker_row    (result_row),
    .walker_build  (result_build),
    .walker_hit    (result_hit),
    .walker_pop    (result_pop),
    .miss_push     (miss_push),
    .miss_push_tag (slot_push_work.tag),
    .miss_push_row (slot_push_work.row),
    .miss_room     (miss_room),
    .ready         (res_ready_q),
    .res_valid     (res_valid),
    .res_tag       (res_tag),
    .res_half      (res_half),
    .res_row       (res_row),
    .res_build     (res_build),
    .res_hit       (res_hit)
  );

  // ---------------------------------------------------------------- status

  logic [2:0] reads;

  always_comb begin
    reads = '0;
    for (int walker = 0; walker < WALKERS; walker++)
      reads = reads + 3'(issue[walker]);
  end

  // The status registers carry a _q suffix: a flop named as its output
  // port gives the routed netlist an instance and a net of one name.
  logic [LEVEL_BITS-1:0] sts_level_q;
  logic [2:0]            sts_node_reads_q;

  assign sts_level      = sts_level_q;
  assign sts_node_reads = sts_node_reads_q;

  // dsp_ready keeps room for the eight beats that can follow its fall.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      dsp_ready <= 1'b0;
      sts_level_q <= '0;
      sts_offer_entry <= 1'b0;
      sts_offer_split <= 1'b0;
      sts_idle <= 1'b0;
      sts_node_reads_q <= '0;
    end else begin
      dsp_ready <= ({1'b0, queue_level} + 9'(probe_in)) <= 9'd120;
      sts_level_q <= queue_level;
      sts_offer_entry <= slot_valid[1] & (queue_level != '0) & (queue_level >= ctl_queue_threshold_q);
      sts_offer_split <= |offer;
      sts_idle <= idle;
      sts_node_reads_q <= reads;
    end
  end

  assign scan_out = '0;

  // ---------------------------------------------------------------- steal bound

  // Assertions start once the reset has been held for four cycles, which
  // covers the input registers and the top's registers that feed them.
  // Every flop starts at random in gate-level runs, so only this counter is
  // given a start value.
  logic [2:0] reset_cycles;
  logic       checking;

  initial reset_cycles = 3'd0;

  always_ff @(posedge core_clk) begin
    if (!checking)
      reset_cycles <= (reset_cycles + 3'd1) & {3{reset}};
  end

  assign checking = reset_cycles == 3'd4;

  // Cycles since stl_req left.  Only the assertions read this counter, so it
  // leaves no logic once synthesis drops them.
  logic [3:0] steal_age;

  always_ff @(posedge core_clk) begin
    if (stl_req)
      steal_age <= 4'd1;
    else if (steal_age != 4'd15)
      steal_age <= steal_age + 4'd1;
  end

  // Donated work issues its first node read in the next cycle, at most eight
  // cycles after the request.
  always_ff @(posedge core_clk) begin
    if (!reset && checking && |load_donated)
      assert (steal_age < 4'd8);
  end

  // Every request is answered within the bound, by a donation or a no-work
  // reply, whether or not the lane is still enabled.
  always_ff @(posedge core_clk) begin
    if (!reset && checking && |reserved && !stl_req)
      assert (steal_age < 4'd8);
  end

  for (genvar walker = 0; walker < WALKERS; walker++) begin : g_first_read
    always_ff @(posedge core_clk) begin
      if (!reset && checking && |first_bank[walker])
        assert (issue[walker]);
    end
  end

endmodule
