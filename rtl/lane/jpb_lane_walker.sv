// ============================================================================
// jpb_lane_walker.sv : chain walker, key compare and result store
// ============================================================================

module jpb_lane_walker
  import jpb_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // node banks
  input  logic [3:0][63:0]      bank_data,
  input  logic [3:0]            blocked,
  output logic [3:0]            request,
  output logic [7:0]            address,
  input  logic [3:0]            grant,
  output logic                  issue,

  // new work
  output logic                  free,
  output logic                  available,
  input  logic                  take,
  input  work_t                 slot_work,
  input  logic                  load_donated,
  input  work_t                 donated_work,
  output logic [3:0]            first_bank,

  // split
  input  logic [LEN_BITS-1:0]   chain_threshold,
  output logic                  offer,
  output logic                  splittable,
  input  logic                  split,
  output work_t                 half_work,

  // result store
  output logic                  result_valid,
  output logic [TAG_BITS-1:0]   result_tag,
  output logic [1:0]            result_half,
  output logic [ROW_BITS-1:0]   result_row,
  output logic [ROW_BITS-1:0]   result_build,
  output logic                  result_hit,
  input  logic                  result_pop
);

  // ---------------------------------------------------------------- state

  // walk
  logic                  active;
  logic                  donated;
  logic [TAG_BITS-1:0]   probe_tag;
  logic [KEY_BITS-1:0]   probe_key;
  logic [ROW_BITS-1:0]   probe_row;
  logic [1:0]            probe_half;
  logic [PTR_BITS-1:0]   mid_pointer;
  logic [LEN_BITS-1:0]   second_length;
  logic [LEN_BITS-1:0]   remaining;
  logic [LEN_BITS-1:0]   before_middle;
  logic                  last_read;
  logic [PTR_BITS-1:0]   pending_pointer;

  // read issued last cycle
  logic [3:0]            read_bank;
  logic                  read_valid;
  logic                  read_last;
  logic [TAG_BITS-1:0]   read_tag;
  logic [KEY_BITS-1:0]   read_key;
  logic [ROW_BITS-1:0]   read_row;
  logic [1:0]            read_half;

  // compare stage
  logic                  compare_valid;
  logic                  compare_last;
  logic                  compare_equal;
  logic [TAG_BITS-1:0]   compare_tag;
  logic [ROW_BITS-1:0]   compare_row;
  logic [1:0]            compare_half;
  logic [ROW_BITS-1:0]   node_row;

  // result store
  logic [1:0]            store_valid;
  logic [TAG_BITS-1:0]   older_tag;
  logic [1:0]            older_half;
  logic [ROW_BITS-1:0]   older_row;
  logic [ROW_BITS-1:0]   older_build;
  logic                  older_hit;
  logic [TAG_BITS-1:0]   newer_tag;
  logic [1:0]            newer_half;
  logic [ROW_BITS-1:0]   newer_row;
  logic [ROW_BITS-1:0]   newer_build;
  logic                  newer_hit;
  logic [1:0]            owed;

  assign read_valid = |read_bank;

  // ---------------------------------------------------------------- key compare

  logic match;
  logic kill;
  logic stop;
  logic continuing;
  logic finish;

  assign match = compare_valid & compare_equal;

  // A match drops the read issued behind it for the same probe.  When that
  // read was the probe's last, the walker has already moved on and keeps going.
  assign kill = match & ~compare_last;
  assign stop = kill & ~(read_valid & read_last);

  assign continuing = active & ~stop;
  assign finish = compare_valid & (match | compare_last);

  // ---------------------------------------------------------------- walk loop

  logic [PTR_BITS-1:0] chain_pointer;
  logic [PTR_BITS-1:0] other_pointer;
  logic [PTR_BITS-1:0] pointer;
  logic                want;

  // next pointer of the node read last cycle
  logic [3:0][PTR_BITS-1:0] bank_pointer;

  for (genvar bank = 0; bank < 4; bank++) begin : g_pointer
    assign bank_pointer[bank] = bank_data[bank][NODE_NEXT_LSB +: PTR_BITS] & {PTR_BITS{read_bank[bank]}};
  end

  assign chain_pointer = bank_pointer[0] | bank_pointer[1] | bank_pointer[2] | bank_pointer[3];

  assign other_pointer = continuing ? pending_pointer : slot_work.head;
  assign pointer = (continuing & read_valid) ? chain_pointer : other_pointer;
  assign want = continuing | take;

  // bank request
  for (genvar bank = 0; bank < 4; bank++) begin : g_request
    assign request[bank] = want & (pointer[9:8] == 2'(bank)) & ~blocked[bank];
  end

  assign address = pointer[7:0];
  assign issue = |grant;

  // ---------------------------------------------------------------- counters

  logic                starting;
  work_t               start_work;
  logic [LEN_BITS-1:0] base_remaining;
  logic                base_last;
  logic [LEN_BITS-1:0] base_before;
  logic [TAG_BITS-1:0] issue_tag;
  logic [KEY_BITS-1:0] issue_key;
  logic [ROW_BITS-1:0] issue_row;
  logic [1:0]          issue_half;

  assign starting = take | load_donated;
  assign start_work = load_donated ? donated_work : slot_work;

  // Counts and the last-read flag come from registers only, so the grant
  // closes the loop through a final 2:1 select.
  assign base_remaining = starting ? start_work.length : (split ? before_middle : remaining);
  assign base_last = starting ? (start_work.length == LEN_BITS'(1)) : (split ? (before_middle == LEN_BITS'(1)) : last_read);
  assign base_before = starting ? (start_work.length >> 1) : before_middle;

  // probe whose read issues this cycle
  assign issue_tag = take ? slot_work.tag : probe_tag;
  assign issue_key = take ? slot_work.key : probe_key;
  assign issue_row = take ? slot_work.row : probe_row;
  assign issue_half = take ? HALF_WHOLE : (split ? HALF_FIRST : probe_half);

  // ---------------------------------------------------------------- walk registers

  logic walk_clk;

  jpb_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (active | starting | read_valid | compare_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (reset) begin
      active <= 1'b0;
      donated <= 1'b0;
      read_bank <= '0;
      compare_valid <= 1'b0;
    end else begin
      active <= (want & ~(issue & base_last)) | load_donated;
      donated <= load_donated;
      read_bank <= grant;
      compare_valid <= read_valid & ~kill;
    end
  end

  // probe context
  logic context_clk;

  jpb_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (starting | reset),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    probe_tag <= start_work.tag;
    probe_key <= start_work.key;
    probe_row <= start_work.row;
    mid_pointer <= start_work.mid;
    second_length <= (start_work.length + LEN_BITS'(1)) >> 1;
  end

  always_ff @(posedge walk_clk) begin
    if (reset)
      probe_half <= HALF_WHOLE;
    else if (starting)
      probe_half <= start_work.second ? HALF_SECOND : HALF_WHOLE;
    else if (split)
      probe_half <= HALF_FIRST;
  end

  // position in the chain
  always_ff @(posedge walk_clk) begin
    if (reset) begin
      remaining <= '0;
      last_read <= 1'b0;
      before_middle <= '0;
    end else begin
      remaining <= issue ? base_remaining - LEN_BITS'(1) : base_remaining;
      last_read <= issue ? (base_remaining == LEN_BITS'(2)) : base_last;
      before_middle <= (issue & (base_before != '0)) ? base_before - LEN_BITS'(1) : base_before;
    end
  end

  always_ff @(posedge walk_clk) begin
    pending_pointer <= load_donated ? donated_work.head : pointer;
  end

  // read stage
  always_ff @(posedge walk_clk) begin
    read_last <= base_last;
    read_tag <= issue_tag;
    read_key <= issue_key;
    read_row <= issue_row;
    read_half <= issue_half;
  end

  // compare stage
  logic [KEY_BITS+ROW_BITS-1:0]      node_fields;
  logic [3:0][KEY_BITS+ROW_BITS-1:0] bank_fields;

  for (genvar bank = 0; bank < 4; bank++) begin : g_fields
    assign bank_fields[bank] = bank_data[bank][KEY_BITS+ROW_BITS-1:0] & {(KEY_BITS+ROW_BITS){read_bank[bank]}};
  end

  assign node_fields = bank_fields[0] | bank_fields[1] | bank_fields[2] | bank_fields[3];

  // The keys are compared as the node arrives and only the result is
  // registered, so the match enters the walk loop straight from a flop.
  // A split turns the read already in flight into part of the first half.
  always_ff @(posedge walk_clk) begin
    compare_last <= read_last;
    compare_equal <= (node_fields[NODE_KEY_LSB +: KEY_BITS] == read_key);
    compare_tag <= read_tag;
    compare_row <= read_row;
    compare_half <= (split & ~read_last) ? HALF_FIRST : read_half;
    node_row <= node_fields[NODE_ROW_LSB +: ROW_BITS];
  end

  // ---------------------------------------------------------------- result store

  // Every probe started here leaves exactly one result, so a walker with two
  // results owed takes no new probe and the two-entry store cannot overflow.
  logic keep_first;
  logic shift;
  logic first_after;
  logic [ROW_BITS-1:0] build;
  logic valid_clk;
  logic first_clk;
  logic second_clk;

  assign keep_first = store_valid[0] & ~result_pop;
  assign shift = result_pop & store_valid[1];
  assign first_after = keep_first | shift;
  assign build = match ? node_row : '0;

  jpb_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (finish | result_pop | reset),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (reset) begin
      store_valid <= '0;
    end else begin
      store_valid[0] <= first_after | finish;
      store_valid[1] <= (finish & first_after) | (store_valid[1] & ~result_pop);
    end
  end

  jpb_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (shift | (finish & ~first_after) | reset),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    older_tag <= shift ? newer_tag : compare_tag;
    older_half <= shift ? newer_half : compare_half;
    older_row <= shift ? newer_row : compare_row;
    older_build <= shift ? newer_build : build;
    older_hit <= shift ? newer_hit : match;
  end

  jpb_clock_gate u_second_gate (
    .clk         (clk),
    .enable      ((finish & first_after) | reset),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    newer_tag <= compare_tag;
    newer_half <= compare_half;
    newer_row <= compare_row;
    newer_build <= build;
    newer_hit <= match;
  end

  always_ff @(posedge clk) begin
    if (reset)
      owed <= '0;
    else
      owed <= owed + {1'b0, starting} - {1'b0, result_pop};
  end

  assign result_valid = store_valid[0];
  assign result_tag = older_tag;
  assign result_half = older_half;
  assign result_row = older_row;
  assign result_build = older_build;
  assign result_hit = older_hit;

  // ---------------------------------------------------------------- availability

  assign available = ~active & ~owed[1];
  assign free = (~active | stop) & ~owed[1];

  for (genvar bank = 0; bank < 4; bank++) begin : g_first
    assign first_bank[bank] = donated & (pending_pointer[9:8] == 2'(bank));
  end

  // ---------------------------------------------------------------- split

  assign offer = active & (probe_half == HALF_WHOLE) & (|before_middle[LEN_BITS-1:2]) & (second_length >= chain_threshold);
  assign splittable = continuing & (probe_half == HALF_WHOLE) & (before_middle != '0);

  assign half_work.second = 1'b1;
  assign half_work.tag = probe_tag;
  assign half_work.key = probe_key;
  assign half_work.row = probe_row;
  assign half_work.head = mid_pointer;
  assign half_work.mid = mid_pointer;
  assign half_work.length = second_length;

endmodule
