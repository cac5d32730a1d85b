// ============================================================================
// jpb_tb.sv : self-checking testbench of the probe balancer
// ============================================================================

module jpb_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int BUCKETS   = 256;
  localparam int NODES     = 1024;
  localparam int TAGS      = 1024;
  localparam int POOL_SIZE = 2048;

  localparam logic [31:0] HASH_MULTIPLIER = 32'h9E37_79B1;

  localparam logic [1:0] KIND_PROBE = 2'd0;
  localparam logic [1:0] KIND_DIR   = 2'd1;
  localparam logic [1:0] KIND_NODE  = 2'd2;
  localparam logic [1:0] KIND_NONE  = 2'd3;

  // register map
  localparam logic [11:0] ADDR_LANE_ENABLE     = 12'h000;
  localparam logic [11:0] ADDR_QUEUE_THRESHOLD = 12'h001;
  localparam logic [11:0] ADDR_CHAIN_THRESHOLD = 12'h002;
  localparam logic [11:0] ADDR_STATUS          = 12'h010;
  localparam logic [11:0] ADDR_PROBE_COUNT     = 12'h011;
  localparam logic [11:0] ADDR_RESULT_COUNT    = 12'h012;
  localparam logic [11:0] ADDR_STEAL_COUNT     = 12'h013;
  localparam logic [11:0] ADDR_NOWORK_COUNT    = 12'h014;
  localparam logic [11:0] ADDR_NODE_READ_COUNT = 12'h015;

  localparam logic [31:0] RESET_LANE_ENABLE     = 32'hF;
  localparam logic [31:0] RESET_QUEUE_THRESHOLD = 32'd8;
  localparam logic [31:0] RESET_CHAIN_THRESHOLD = 32'd4;

  // table slots: six case files and the shadow of the design's table
  localparam int TABLE_WORKLOAD  = 0;
  localparam int TABLE_DIRECTED  = 1;
  localparam int TABLE_REORDERED = 2;
  localparam int TABLE_SPLIT     = 3;
  localparam int TABLE_LONGEST   = 4;
  localparam int TABLE_POWERS    = 5;
  localparam int SHADOW          = 6;
  localparam int SLOTS           = 7;

  // probe pool classes, as written by the case generator
  localparam int CLASS_HIT           = 0;
  localparam int CLASS_MISS          = 1;
  localparam int CLASS_EMPTY         = 2;
  localparam int CLASS_SINGLE        = 3;
  localparam int CLASS_FIRST_HALF    = 4;
  localparam int CLASS_SECOND_HALF   = 5;
  localparam int CLASS_LONG_MISS     = 6;
  localparam int CLASS_DUPLICATE     = 7;
  localparam int CLASS_WORKLOAD_LONG = 8;
  localparam int CLASSES             = 9;
  localparam int CLASS_ANY           = -1;

  // result sink behaviour
  localparam int SINK_READY   = 0;
  localparam int SINK_STALL   = 1;
  localparam int SINK_RANDOM  = 2;
  localparam int SINK_PATTERN = 3;

  localparam real SAMPLE_LEAD_NS   = 0.02;
  localparam real EDGE_CLEAR_NS    = 0.05;
  localparam real RESET_LENGTH_NS  = 40.0;
  localparam int  SWEEP_PHASES     = 16;
  localparam int  RISE_CLEAR_EDGES = 128;
  localparam int  WATCHDOG_CYCLES  = 6000;
  localparam int  DRAIN_CYCLES     = 60000;
  localparam int  ACK_CYCLES       = 1000;
  localparam real RUN_LIMIT_NS     = 600000.0;

  // workload run and its throughput rules: 49 passes over the pool of 2,048
  // probes keep the mean walk at exactly four nodes
  localparam int  WORKLOAD_PASSES    = 49;
  localparam real RESULT_RATE_MIN    = 0.999;
  localparam real BACKLOG_GROWTH_MAX = 16.0;

  // long walks that leave about 40 probes queued in each lane
  localparam int  DEEP_PROBES = 320;

  // chains for the timing checks
  localparam int  BANK_CHAIN_LENGTH  = 16;
  localparam int  BANK_CHAIN_PROBES  = 32;
  localparam int  ROTATION_SLACK     = 32;
  localparam int  LONE_PROBES        = 24;
  localparam int  SPLIT_CHAIN_LENGTH = 24;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        core_clk;
  logic        core_rst_n;
  logic        cfg_clk;
  logic        cfg_rst_n;
  logic        s_probe_tvalid;
  logic        s_probe_tready;
  logic [63:0] s_probe_tdata;
  logic [11:0] s_probe_tuser;
  logic        m_result_tvalid;
  logic        m_result_tready;
  logic [63:0] m_result_tdata;
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  jpb dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .s_probe_tvalid  (s_probe_tvalid),
    .s_probe_tready  (s_probe_tready),
    .s_probe_tdata   (s_probe_tdata),
    .s_probe_tuser   (s_probe_tuser),
    .m_result_tvalid (m_result_tvalid),
    .m_result_tready (m_result_tready),
    .m_result_tdata  (m_result_tdata),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Run control and failures
  // ==========================================================================

  string test_name;
  int    failures;

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
    if (failures >= 20) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
      $finish;
    end
  endfunction

  // A hang is not worth waiting out: stop at once.
  function automatic void fail_hung(input string message);
    fail(message);
    $display("BENCH FAIL %s: stopped, the design hangs", test_name);
    $finish;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Outputs are sampled 20 ps before each rising edge and inputs change on the
  // falling edge, so that RTL and zero-delay netlists are seen alike.
  // cfg_clk is detuned by 0.16% outside the workload run, so that its phase
  // drifts against core_clk and the crossings see every alignment.
  real  core_period_ns;
  real  cfg_period_ns;
  event core_sample;
  event cfg_sample;
  real  last_cfg_rise_ns;
  real  last_core_rise_ns;

  initial begin
    core_period_ns = 1.25;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.25;
    last_core_rise_ns = 0.0;
    core_clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0 - SAMPLE_LEAD_NS);
      -> core_sample;
      #(SAMPLE_LEAD_NS);
      core_clk = 1'b1;
      last_core_rise_ns = $realtime;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    cfg_period_ns = (test_name == "workload") ? 10.0 : 10.016;
    last_cfg_rise_ns = 0.0;
    cfg_clk = 1'b0;
    forever begin
      #(cfg_period_ns / 2.0 - SAMPLE_LEAD_NS);
      -> cfg_sample;
      #(SAMPLE_LEAD_NS);
      cfg_clk = 1'b1;
      last_cfg_rise_ns = $realtime;
      #(cfg_period_ns / 2.0);
      cfg_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Tables and probe pools
  // ==========================================================================

  logic [31:0] dir_mem  [SLOTS][BUCKETS];
  logic [63:0] node_mem [SLOTS][NODES];
  logic [63:0] pool_mem [SHADOW][POOL_SIZE];
  int          pool_size [SHADOW];
  int          class_entry [SHADOW][CLASSES][POOL_SIZE];
  int          class_count [SHADOW][CLASSES];
  bit          dir_written [BUCKETS];
  bit          table_loaded;
  bit          barrier_hold;
  int          table_generation [SLOTS];
  int          mid_generation [SLOTS][BUCKETS];
  bit          mid_holds [SLOTS][BUCKETS];

  logic [31:0] file_dir  [BUCKETS];
  logic [63:0] file_node [NODES];
  logic [63:0] file_pool [POOL_SIZE];

  function automatic logic [7:0] bucket_of(input logic [31:0] key);
    logic [31:0] product;
    product = key * HASH_MULTIPLIER;
    return product[31:24];
  endfunction

  // Newton's iteration doubles the correct low bits of an odd number's
  // inverse at each step, from three bits to 48.
  function automatic logic [31:0] hash_inverse();
    logic [31:0] inverse;
    inverse = HASH_MULTIPLIER;
    for (int step = 0; step < 4; step++)
      inverse = inverse * (32'd2 - HASH_MULTIPLIER * inverse);
    return inverse;
  endfunction

  task automatic read_case(input int slot, input string name);
    for (int index = 0; index < POOL_SIZE; index++)
      file_pool[index] = '1;
    $readmemh({"tests/cases/", name, ".dir.hex"}, file_dir);
    $readmemh({"tests/cases/", name, ".node.hex"}, file_node);
    $readmemh({"tests/cases/", name, ".pool.hex"}, file_pool);
    for (int bucket = 0; bucket < BUCKETS; bucket++)
      dir_mem[slot][bucket] = file_dir[bucket];
    for (int pointer = 0; pointer < NODES; pointer++)
      node_mem[slot][pointer] = file_node[pointer];
    pool_size[slot] = 0;
    for (int kind = 0; kind < CLASSES; kind++)
      class_count[slot][kind] = 0;
    for (int index = 0; index < POOL_SIZE; index++) begin
      if (file_pool[index][63:56] == 8'hFF)
        break;
      pool_mem[slot][index] = file_pool[index];
      pool_size[slot] = index + 1;
      if (int'(file_pool[index][63:56]) < CLASSES) begin
        class_entry[slot][file_pool[index][63:56]][class_count[slot][file_pool[index][63:56]]] = index;
        class_count[slot][file_pool[index][63:56]]++;
      end else begin
        fail($sformatf("%s pool entry %0d has unknown class %0d", name, index, file_pool[index][63:56]));
      end
    end
    if (pool_size[slot] == 0)
      fail($sformatf("tests/cases/%s.pool.hex holds no probe", name));
    table_generation[slot]++;
  endtask

  // mid-chain pointer rule, cached per bucket until the next load beat
  function automatic bit mid_pointer_holds(input int slot, input int bucket);
    logic [31:0] word;
    logic [9:0]  pointer;
    int          length;
    if (mid_generation[slot][bucket] == table_generation[slot])
      return mid_holds[slot][bucket];
    word = dir_mem[slot][bucket];
    length = int'(word[30:20]);
    pointer = word[9:0];
    for (int position = 0; position < length / 2; position++)
      pointer = node_mem[slot][pointer][61:52];
    mid_generation[slot][bucket] = table_generation[slot];
    mid_holds[slot][bucket] = (pointer == word[19:10]);
    return mid_holds[slot][bucket];
  endfunction

  // Result of one probe on a table slot.  walk counts the nodes visited,
  // length the nodes that the chain holds.
  function automatic void look_up(input int slot, input logic [31:0] key, output bit defined,
                                  output bit hit, output logic [19:0] build, output int walk,
                                  output int length);
    logic [7:0]  bucket;
    logic [31:0] word;
    logic [9:0]  pointer;
    bucket = bucket_of(key);
    defined = 1'b1;
    hit = 1'b0;
    build = '0;
    walk = 0;
    length = 0;
    if (slot == SHADOW && !table_loaded)
      return;
    if (slot == SHADOW && !dir_written[bucket]) begin
      defined = 1'b0;
      return;
    end
    word = dir_mem[slot][bucket];
    length = int'(word[30:20]);
    if (length == 0)
      return;
    if (length > NODES || !mid_pointer_holds(slot, int'(bucket))) begin
      defined = 1'b0;
      return;
    end
    pointer = word[9:0];
    for (int position = 0; position < length; position++) begin
      if (node_mem[slot][pointer][31:0] == key) begin
        hit = 1'b1;
        build = node_mem[slot][pointer][51:32];
        walk = position + 1;
        return;
      end
      pointer = node_mem[slot][pointer][61:52];
    end
    walk = length;
  endfunction

  // The model's expected result in each pool must agree with this bench's own.
  task automatic cross_check_pool(input int slot, input string name);
    bit          defined;
    bit          hit;
    logic [19:0] build;
    int          walk;
    int          length;
    for (int index = 0; index < pool_size[slot]; index++) begin
      look_up(slot, pool_mem[slot][index][31:0], defined, hit, build, walk, length);
      if (!defined || hit != pool_mem[slot][index][52] || build != pool_mem[slot][index][51:32])
        fail($sformatf("%s pool entry %0d: model expects hit %0d build %05x, scoreboard %0d %05x",
                       name, index, pool_mem[slot][index][52], pool_mem[slot][index][51:32], hit, build));
    end
  endtask

  function automatic logic [31:0] pool_key(input int slot, input int kind);
    int index;
    if (kind == CLASS_ANY || class_count[slot][kind] == 0)
      index = $urandom_range(pool_size[slot] - 1);
    else
      index = class_entry[slot][kind][$urandom_range(class_count[slot][kind] - 1)];
    return pool_mem[slot][index][31:0];
  endfunction

  // ==========================================================================
  // Reset pins and their windows
  // ==========================================================================

  // Edge counts since each pin last changed, in each clock domain.
  int  core_edges_since_core_fall;
  int  core_edges_since_core_rise;
  int  cfg_edges_since_core_fall;
  int  cfg_edges_since_core_rise;
  int  cfg_edges_since_cfg_fall;
  int  cfg_edges_since_cfg_rise;
  int  core_edges_since_cfg_fall;
  int  core_edges_since_cfg_rise;
  int  core_reset_epoch;
  int  cfg_reset_epoch;
  bit  core_flushed;
  bit  cfg_flushed;
  bit  core_armed;
  bit  cfg_armed;

  always @(negedge core_rst_n) begin
    core_edges_since_core_fall = 0;
    cfg_edges_since_core_fall = 0;
    core_flushed = 1'b0;
  end

  always @(posedge core_rst_n) begin
    core_edges_since_core_rise = 0;
    cfg_edges_since_core_rise = 0;
  end

  // The core may take the reset register values as soon as the pin falls.
  always @(negedge cfg_rst_n) begin
    cfg_edges_since_cfg_fall = 0;
    core_edges_since_cfg_fall = 0;
    cfg_flushed = 1'b0;
    lanes_all_off = 1'b0;
  end

  always @(posedge cfg_rst_n) begin
    cfg_edges_since_cfg_rise = 0;
    core_edges_since_cfg_rise = 0;
  end

  always @(posedge core_clk) begin
    core_edges_since_core_fall++;
    core_edges_since_core_rise++;
    core_edges_since_cfg_fall++;
    core_edges_since_cfg_rise++;
  end

  always @(posedge cfg_clk) begin
    cfg_edges_since_core_fall++;
    cfg_edges_since_core_rise++;
    cfg_edges_since_cfg_fall++;
    cfg_edges_since_cfg_rise++;
  end

  // A pin change is kept 50 ps clear of every cfg_clk edge and its sample.
  task automatic away_from_cfg_edge();
    real since;
    forever begin
      since = $realtime - last_cfg_rise_ns;
      if (since > EDGE_CLEAR_NS && cfg_period_ns - since > SAMPLE_LEAD_NS + EDGE_CLEAR_NS)
        break;
      #0.1;
    end
  endtask

  // Whether a pin change ahead_ns from now is clear of the clock's edges.
  function automatic bit clear_of_edges(input real ahead_ns, input real last_rise_ns, input real period_ns);
    real phase;
    phase = $realtime + ahead_ns - last_rise_ns;
    phase = phase - period_ns * $floor(phase / period_ns);
    return phase > EDGE_CLEAR_NS && period_ns - phase > SAMPLE_LEAD_NS + EDGE_CLEAR_NS;
  endfunction

  // Wait for a slot in which a reset pin can fall now and rise exactly
  // length_ns later, both changes clear of every edge of either clock.
  task automatic reset_slot(input real length_ns);
    forever begin
      if (clear_of_edges(0.0, last_core_rise_ns, core_period_ns)
          && clear_of_edges(length_ns, last_core_rise_ns, core_period_ns)
          && clear_of_edges(0.0, last_cfg_rise_ns, cfg_period_ns)
          && clear_of_edges(length_ns, last_cfg_rise_ns, cfg_period_ns))
        break;
      #0.1;
    end
  endtask

  // A random point while core_clk is low, where a reset slot is sought.
  task automatic core_clock_low_phase();
    @(negedge core_clk);
    #(real'($urandom_range(50, 550)) / 1000.0);
  endtask

  task automatic pulse_resets(input bit core, input bit cfg, input real length_ns);
    core_clock_low_phase();
    reset_slot(length_ns);
    if (core)
      core_rst_n = 1'b0;
    if (cfg)
      cfg_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Probe source
  // ==========================================================================

  typedef struct packed {
    logic [11:0] user;
    logic [63:0] data;
  } beat_t;

  beat_t source_q[$];
  bit    source_presenting;
  bit    source_taken;
  bit    source_flush;
  int    source_idle_percent;
  int    probe_serial;
  int    row_salt;

  always @(negedge core_clk) begin : source_driver
    if (source_taken) begin
      void'(source_q.pop_front());
      source_taken = 1'b0;
      source_presenting = 1'b0;
    end
    if (source_flush) begin
      source_q.delete();
      source_flush = 1'b0;
      source_presenting = 1'b0;
    end
    if (!source_presenting && source_q.size() > 0 && $urandom_range(99) >= source_idle_percent)
      source_presenting = 1'b1;
    if (source_presenting) begin
      s_probe_tvalid = 1'b1;
      s_probe_tuser = source_q[0].user;
      s_probe_tdata = source_q[0].data;
    end else begin
      s_probe_tvalid = 1'b0;
      s_probe_tuser = 12'($urandom());
      s_probe_tdata = {$urandom(), $urandom()};
    end
  end

  function automatic logic [19:0] next_row();
    probe_serial++;
    return 20'(probe_serial * 32'h9E3B5 + row_salt);
  endfunction

  // Bits that the interface says are ignored carry noise.
  function automatic void send_probe(input logic [31:0] key);
    beat_t beat;
    beat.user = {KIND_PROBE, 10'($urandom())};
    beat.data = {12'($urandom()), next_row(), key};
    source_q.push_back(beat);
  endfunction

  function automatic void send_pool(input int slot, input int kind);
    send_probe(pool_key(slot, kind));
  endfunction

  function automatic void send_reserved_beat();
    beat_t beat;
    beat.user = {KIND_NONE, 10'($urandom())};
    beat.data = {$urandom(), $urandom()};
    source_q.push_back(beat);
  endfunction

  // A whole table in random beat order, with reserved beats mixed in.
  function automatic void send_table(input int slot, input bit shuffle, input int reserved_percent);
    int    order[NODES + BUCKETS];
    int    other;
    int    swap;
    beat_t beat;
    for (int index = 0; index < NODES + BUCKETS; index++)
      order[index] = index;
    if (shuffle) begin
      for (int index = NODES + BUCKETS - 1; index > 0; index--) begin
        other = $urandom_range(index);
        swap = order[index];
        order[index] = order[other];
        order[other] = swap;
      end
    end
    for (int index = 0; index < NODES + BUCKETS; index++) begin
      if ($urandom_range(99) < reserved_percent)
        send_reserved_beat();
      if (order[index] < BUCKETS) begin
        beat.user = {KIND_DIR, 2'($urandom()), 8'(order[index])};
        beat.data = {$urandom(), dir_mem[slot][order[index]]};
      end else begin
        beat.user = {KIND_NODE, 10'(order[index] - BUCKETS)};
        beat.data = node_mem[slot][order[index] - BUCKETS];
      end
      source_q.push_back(beat);
    end
  endfunction

  // ==========================================================================
  // Result sink
  // ==========================================================================

  int sink_mode;
  int sink_ready_percent;
  int sink_on_cycles;
  int sink_off_cycles;
  int sink_phase;

  always @(negedge core_clk) begin : sink_driver
    case (sink_mode)
      SINK_READY:   m_result_tready = 1'b1;
      SINK_STALL:   m_result_tready = 1'b0;
      SINK_RANDOM:  m_result_tready = ($urandom_range(99) < sink_ready_percent);
      default: begin
        m_result_tready = (sink_phase < sink_on_cycles);
        sink_phase = (sink_phase + 1) % (sink_on_cycles + sink_off_cycles);
      end
    endcase
  end

  // ==========================================================================
  // Stream scoreboard
  // ==========================================================================

  // Not visible at the ports, and so not checked: which lane took a given
  // probe (the deal is seen only through the STATUS idle bits), whether a
  // result came from a split and which half arrived first, reorder bank
  // conflicts, and the steal latency (the RTL asserts the 8-cycle bound).
  // Bank rotation, the retire read and the first read of donated work are
  // checked through result timing alone (lanes, rob_conflict and split).

  typedef struct packed {
    logic [31:0] key;
    logic [19:0] row;
    logic [19:0] build;
    logic        hit;
    logic        defined;
    int unsigned serial;
    int unsigned walk;
    longint      accepted;
  } expected_t;

  expected_t expected_q[$];

  longint core_cycle;
  int     accepted_since_reset;
  int     results_since_reset;
  longint walk_done_since_reset;
  longint length_sum_since_reset;
  longint walk_sum_since_reset;
  int     accepted_total;
  int     results_total;
  int     steals_seen;
  longint first_probe_cycle;
  longint last_probe_cycle;
  real    first_probe_ns;
  real    last_probe_ns;
  int     window_probes;
  bit     window_open;
  longint last_progress_cycle;
  bit     watchdog_pause;
  bit     lanes_all_off;
  bit     held_valid;
  logic [63:0] held_data;
  int     held_epoch;
  longint result_latency;
  longint last_result_cycle;
  longint widest_gap;
  int     gap_results;

  // A load beat waits until every earlier probe has retired, so at most the
  // last result may still sit in the result output register.
  function automatic void take_load_beat(input logic [11:0] user, input logic [63:0] data);
    // The first load beat behind probes is taken and held inside the block.
    if (expected_q.size() > 0)
      barrier_hold = 1'b1;
    if (user[11:10] == KIND_DIR) begin
      dir_mem[SHADOW][user[7:0]] = data[31:0];
      dir_written[user[7:0]] = 1'b1;
    end else begin
      node_mem[SHADOW][user[9:0]] = data;
    end
    table_loaded = 1'b1;
    table_generation[SHADOW]++;
  endfunction

  function automatic void take_probe_beat(input logic [63:0] data);
    expected_t entry;
    bit          defined;
    bit          hit;
    logic [19:0] build;
    int          walk;
    int          length;
    if (lanes_all_off)
      fail($sformatf("probe accepted while LANE_ENABLE is 0 (%0d edges after core_rst_n rose)",
                     core_edges_since_core_rise + 1));
    look_up(SHADOW, data[31:0], defined, hit, build, walk, length);
    entry.key = data[31:0];
    entry.row = data[51:32];
    entry.build = build;
    entry.hit = hit;
    entry.defined = defined;
    entry.serial = accepted_total;
    entry.walk = walk;
    entry.accepted = core_cycle;
    expected_q.push_back(entry);
    if (expected_q.size() > TAGS)
      fail($sformatf("%0d probes in flight, more than %0d", expected_q.size(), TAGS));
    accepted_since_reset++;
    accepted_total++;
    walk_sum_since_reset += walk;
    length_sum_since_reset += length;
    if (!window_open) begin
      window_open = 1'b1;
      first_probe_cycle = core_cycle;
      first_probe_ns = $realtime;
    end
    last_probe_cycle = core_cycle;
    last_probe_ns = $realtime;
    window_probes++;
  endfunction

  function automatic void take_result(input logic [63:0] data);
    expected_t entry;
    if (expected_q.size() == 0) begin
      fail($sformatf("result %016x with no probe outstanding", data));
      return;
    end
    entry = expected_q.pop_front();
    if (data[63:41] != '0)
      fail($sformatf("result %0d: bits [63:41] are %06x, not 0", entry.serial, data[63:41]));
    if (data[19:0] != entry.row)
      fail($sformatf("result %0d: probe row id %05x, expected %05x (key %08x)", entry.serial, data[19:0],
                     entry.row, entry.key));
    if (entry.defined && (data[40] != entry.hit || data[39:20] != entry.build))
      fail($sformatf("result %0d (row %05x, key %08x): hit %0d build %05x, expected hit %0d build %05x",
                     entry.serial, entry.row, entry.key, data[40], data[39:20], entry.hit, entry.build));
    results_since_reset++;
    results_total++;
    walk_done_since_reset += entry.walk;

    // timing
    result_latency = core_cycle - entry.accepted;
    if (gap_results > 0 && core_cycle - last_result_cycle > widest_gap)
      widest_gap = core_cycle - last_result_cycle;
    gap_results++;
    last_result_cycle = core_cycle;
  endfunction

  // Core reset takes effect: what was in flight is gone.
  function automatic void flush_core();
    expected_q.delete();
    barrier_hold = 1'b0;
    source_flush = 1'b1;
    table_loaded = 1'b0;
    for (int bucket = 0; bucket < BUCKETS; bucket++)
      dir_written[bucket] = 1'b0;
    table_generation[SHADOW]++;
    accepted_since_reset = 0;
    results_since_reset = 0;
    walk_done_since_reset = 0;
    length_sum_since_reset = 0;
    walk_sum_since_reset = 0;
    core_reset_epoch++;
    held_valid = 1'b0;
  endfunction

  always @(core_sample) begin : stream_monitor
    bit in_window;
    bit clearing;
    bit cfg_window;
    bit result_moves;
    bit beat_moves;
    core_cycle++;

    // reset windows
    in_window = !core_rst_n && core_edges_since_core_fall >= 3;
    clearing = core_rst_n && core_edges_since_core_rise < RISE_CLEAR_EDGES;
    cfg_window = (!cfg_rst_n && core_edges_since_cfg_fall >= 3) || (cfg_rst_n && core_edges_since_cfg_rise < 3);
    if (in_window)
      core_armed = 1'b1;
    result_moves = core_armed && m_result_tvalid && m_result_tready;
    beat_moves = core_armed && s_probe_tvalid && s_probe_tready;
    if (core_armed && in_window && (s_probe_tready || m_result_tvalid))
      fail($sformatf("s_probe_tready %0d m_result_tvalid %0d, %0d edges after core_rst_n fell",
                     s_probe_tready, m_result_tvalid, core_edges_since_core_fall + 1));
    if (core_armed && cfg_window && s_probe_tready)
      fail($sformatf("s_probe_tready is 1 while cfg_rst_n acts (%0d edges after it fell, %0d after it rose)",
                     core_edges_since_cfg_fall + 1, core_edges_since_cfg_rise + 1));
    if (core_armed && clearing && s_probe_tready)
      fail($sformatf("s_probe_tready is 1 %0d edges after core_rst_n rose, within the reorder-buffer clear",
                     core_edges_since_core_rise + 1));

    // result stream
    if (core_armed && held_valid && held_epoch == core_reset_epoch && core_rst_n) begin
      if (!m_result_tvalid)
        fail("m_result_tvalid fell before the result was taken");
      else if (m_result_tdata != held_data)
        fail($sformatf("m_result_tdata changed from %016x to %016x before it was taken", held_data, m_result_tdata));
    end
    if (core_armed && m_result_tvalid && expected_q.size() == 0 && !in_window)
      fail($sformatf("m_result_tvalid with no probe outstanding (data %016x)", m_result_tdata));
    if (result_moves) begin
      take_result(m_result_tdata);
      last_progress_cycle = core_cycle;
    end
    held_valid = core_armed && m_result_tvalid && !m_result_tready;
    held_data = m_result_tdata;
    held_epoch = core_reset_epoch;

    // probe stream
    if (beat_moves) begin
      if (barrier_hold && expected_q.size() > 0)
        fail($sformatf("beat accepted behind a held load beat with %0d probe results still to leave (load barrier)",
                       expected_q.size()));
      barrier_hold = 1'b0;
      source_taken = 1'b1;
      last_progress_cycle = core_cycle;
      case (s_probe_tuser[11:10])
        KIND_PROBE: take_probe_beat(s_probe_tdata);
        KIND_DIR:   take_load_beat(s_probe_tuser, s_probe_tdata);
        KIND_NODE:  take_load_beat(s_probe_tuser, s_probe_tdata);
        default:    ;
      endcase
    end

    // Transfers up to the third edge after the fall are discarded by the reset.
    if (!core_rst_n && core_edges_since_core_fall >= 2 && !core_flushed) begin
      core_flushed = 1'b1;
      flush_core();
    end

    // progress watchdog
    if (expected_q.size() == 0 && source_q.size() == 0)
      last_progress_cycle = core_cycle;
    if (!watchdog_pause && core_cycle - last_progress_cycle > WATCHDOG_CYCLES) begin
      fail_hung($sformatf("no transfer for %0d cycles with %0d results and %0d beats waiting", WATCHDOG_CYCLES,
                          expected_q.size(), source_q.size()));
    end

    register_interval_update();
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
  } request_t;

  request_t reg_q[$];
  bit       reg_busy;
  int       reg_issued;
  int       reg_completed;
  logic [31:0] reg_answer [64];
  logic [31:0] shadow_lane_enable;
  logic [31:0] shadow_queue_threshold;
  logic [31:0] shadow_chain_threshold;
  bit       reg_ack_before;

  // what the counters could read, over the life of the pending request
  int     probe_count_low;
  int     probe_count_high;
  int     result_count_low;
  int     result_count_high;
  int     in_flight_low;
  int     in_flight_high;
  longint node_reads_low;
  longint node_reads_high;
  bit     loaded_at_request;
  bit     loaded_changed;
  int     request_core_epoch;
  logic [31:0] last_counter [3];
  int     last_counter_epoch [3];
  bit     last_counter_valid [3];

  function automatic void register_interval_start();
    probe_count_low = accepted_since_reset;
    probe_count_high = accepted_since_reset;
    result_count_low = results_since_reset;
    result_count_high = results_since_reset;
    in_flight_low = expected_q.size();
    in_flight_high = expected_q.size();
    node_reads_low = walk_done_since_reset;
    node_reads_high = length_sum_since_reset;
    loaded_at_request = table_loaded;
    loaded_changed = 1'b0;
    request_core_epoch = core_reset_epoch;
  endfunction

  function automatic void register_interval_update();
    if (!reg_busy)
      return;
    if (core_reset_epoch != request_core_epoch) begin
      probe_count_low = 0;
      result_count_low = 0;
      node_reads_low = 0;
    end
    if (accepted_since_reset < probe_count_low)
      probe_count_low = accepted_since_reset;
    if (accepted_since_reset > probe_count_high)
      probe_count_high = accepted_since_reset;
    if (results_since_reset < result_count_low)
      result_count_low = results_since_reset;
    if (results_since_reset > result_count_high)
      result_count_high = results_since_reset;
    if (expected_q.size() < in_flight_low)
      in_flight_low = expected_q.size();
    if (expected_q.size() > in_flight_high)
      in_flight_high = expected_q.size();
    if (length_sum_since_reset > node_reads_high)
      node_reads_high = length_sum_since_reset;
    if (table_loaded != loaded_at_request)
      loaded_changed = 1'b1;
  endfunction

  always @(negedge cfg_clk) begin : register_driver
    if (!reg_busy && reg_q.size() > 0) begin
      reg_busy = 1'b1;
      reg_req = 1'b1;
      reg_we = reg_q[0].write;
      reg_addr = reg_q[0].address;
      reg_wdata = reg_q[0].data;
      if (reg_q[0].write && reg_q[0].address == ADDR_LANE_ENABLE)
        lanes_all_off = 1'b0;
      register_interval_start();
    end else if (!reg_busy) begin
      reg_req = 1'b0;
      reg_we = 1'($urandom());
      reg_addr = 12'($urandom());
      reg_wdata = $urandom();
    end
  end

  function automatic void check_range(input string name, input longint value, input longint low, input longint high);
    if (value < low || value > high)
      fail($sformatf("%s read %0d, expected %0d to %0d", name, value, low, high));
  endfunction

  function automatic void check_monotonic(input int index, input string name, input logic [31:0] value);
    if (last_counter_valid[index] && last_counter_epoch[index] == core_reset_epoch && value < last_counter[index])
      fail($sformatf("%s went back from %0d to %0d without a core reset", name, last_counter[index], value));
    last_counter_valid[index] = (request_core_epoch == core_reset_epoch);
    last_counter[index] = value;
    last_counter_epoch[index] = core_reset_epoch;
  endfunction

  // Expected read data, as far as the ports allow.
  function automatic void check_read(input logic [11:0] address, input logic [31:0] value);
    case (address)
      ADDR_LANE_ENABLE: begin
        if (value != shadow_lane_enable)
          fail($sformatf("LANE_ENABLE read %08x, expected %08x", value, shadow_lane_enable));
      end
      ADDR_QUEUE_THRESHOLD: begin
        if (value != shadow_queue_threshold)
          fail($sformatf("QUEUE_THRESHOLD read %08x, expected %08x", value, shadow_queue_threshold));
      end
      ADDR_CHAIN_THRESHOLD: begin
        if (value != shadow_chain_threshold)
          fail($sformatf("CHAIN_THRESHOLD read %08x, expected %08x", value, shadow_chain_threshold));
      end
      ADDR_STATUS: begin
        if (value[15:5] != '0 || value[31:27] != '0)
          fail($sformatf("STATUS read %08x, reserved bits set", value));
        check_range("STATUS probes in flight", value[26:16], in_flight_low, in_flight_high);
        if (!loaded_changed && request_core_epoch == core_reset_epoch && value[4] != table_loaded)
          fail($sformatf("STATUS table loaded is %0d, expected %0d", value[4], table_loaded));
      end
      ADDR_PROBE_COUNT:
        check_range("PROBE_COUNT", value, probe_count_low, probe_count_high);
      ADDR_RESULT_COUNT:
        check_range("RESULT_COUNT", value, result_count_low, result_count_high);
      ADDR_STEAL_COUNT: begin
        check_range("STEAL_COUNT", value, 0, 2 * longint'(probe_count_high));
        check_monotonic(0, "STEAL_COUNT", value);
      end
      ADDR_NOWORK_COUNT:
        check_monotonic(1, "NOWORK_COUNT", value);
      ADDR_NODE_READ_COUNT: begin
        check_range("NODE_READ_COUNT", value, node_reads_low, node_reads_high);
        check_monotonic(2, "NODE_READ_COUNT", value);
      end
      default: begin
        if (value != '0)
          fail($sformatf("reserved address %03x read %08x, not 0", address, value));
      end
    endcase
  endfunction

  function automatic void take_write(input logic [11:0] address, input logic [31:0] value);
    case (address)
      ADDR_LANE_ENABLE: begin
        shadow_lane_enable = {28'b0, value[3:0]};
        lanes_all_off = (value[3:0] == 4'b0);
      end
      ADDR_QUEUE_THRESHOLD:
        shadow_queue_threshold = {24'b0, value[7:0]};
      ADDR_CHAIN_THRESHOLD:
        shadow_chain_threshold = {21'b0, value[10:0]};
      default: ;
    endcase
  endfunction

  always @(cfg_sample) begin : register_monitor
    bit any_window;
    any_window = (!core_rst_n && cfg_edges_since_core_fall >= 3) || (!cfg_rst_n && cfg_edges_since_cfg_fall >= 3)
                 || (core_rst_n && cfg_edges_since_core_rise < 2) || (cfg_rst_n && cfg_edges_since_cfg_rise < 2);
    if (!cfg_rst_n && cfg_edges_since_cfg_fall >= 3)
      cfg_armed = 1'b1;
    if (cfg_armed) begin
      if (any_window && reg_ack)
        fail("reg_ack is 1 while a domain is in reset");
      if (!reg_ack && reg_rdata != '0)
        fail($sformatf("reg_rdata is %08x outside an ack cycle", reg_rdata));
      if (reg_ack && reg_ack_before)
        fail("reg_ack is 1 for two cycles in a row");
      if (reg_ack && !reg_busy)
        fail("reg_ack with no request");
      if (reg_ack && reg_busy) begin
        if (reg_we && reg_rdata != '0)
          fail($sformatf("reg_rdata is %08x in the ack of a write", reg_rdata));
        if (reg_we)
          take_write(reg_addr, reg_wdata);
        else
          check_read(reg_addr, reg_rdata);
        reg_answer[reg_completed % 64] = reg_rdata;
        reg_completed++;
        void'(reg_q.pop_front());
        reg_busy = 1'b0;
      end
      reg_ack_before = reg_ack;
    end

    // cfg reset takes effect: the registers return to their reset values
    if (!cfg_rst_n && cfg_edges_since_cfg_fall >= 2 && !cfg_flushed) begin
      cfg_flushed = 1'b1;
      shadow_lane_enable = RESET_LANE_ENABLE;
      shadow_queue_threshold = RESET_QUEUE_THRESHOLD;
      shadow_chain_threshold = RESET_CHAIN_THRESHOLD;
      lanes_all_off = 1'b0;
      cfg_reset_epoch++;
    end
  end

  task automatic reg_wait(input int ticket);
    int waited;
    waited = 0;
    while (reg_completed < ticket) begin
      @(cfg_sample);
      waited++;
      if (waited > ACK_CYCLES)
        fail_hung($sformatf("register request %0d not acknowledged after %0d cfg_clk cycles", ticket, waited));
    end
  endtask

  function automatic int reg_post(input bit write, input logic [11:0] address, input logic [31:0] data);
    request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    reg_q.push_back(request);
    reg_issued++;
    return reg_issued;
  endfunction

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    reg_wait(reg_post(1'b1, address, data));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int ticket;
    ticket = reg_post(1'b0, address, 32'($urandom()));
    reg_wait(ticket);
    data = reg_answer[(ticket - 1) % 64];
  endtask

  task automatic reg_check(input logic [11:0] address);
    logic [31:0] data;
    reg_read(address, data);
  endtask

  // ==========================================================================
  // Test steps
  // ==========================================================================

  task automatic core_cycles(input int count);
    repeat (count) @(core_sample);
  endtask

  task automatic set_sink(input int mode, input int percent);
    sink_mode = mode;
    sink_ready_percent = percent;
  endtask

  task automatic set_pattern(input int on_cycles, input int off_cycles);
    sink_on_cycles = on_cycles;
    sink_off_cycles = off_cycles;
    sink_phase = 0;
    sink_mode = SINK_PATTERN;
  endtask

  // Wait until every beat has been taken and every result has left.
  task automatic drain(input string what);
    longint start;
    start = core_cycle;
    while (source_q.size() != 0 || source_presenting || expected_q.size() != 0) begin
      @(core_sample);
      if (core_cycle - start > DRAIN_CYCLES)
        fail_hung($sformatf("%s: %0d beats and %0d results still waiting after %0d cycles", what, source_q.size(),
                            expected_q.size(), DRAIN_CYCLES));
    end
  endtask

  task automatic wait_accepted(input int count, input int limit, input string what);
    longint start;
    start = core_cycle;
    while (accepted_since_reset < count) begin
      @(core_sample);
      if (core_cycle - start > limit)
        fail_hung($sformatf("%s: %0d probes accepted after %0d cycles, expected %0d", what, accepted_since_reset,
                            limit, count));
    end
  endtask

  task automatic load_table(input int slot);
    send_table(slot, 1'b1, 2);
    drain("table load");
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(50.0);
    away_from_cfg_edge();
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    set_sink(SINK_READY, 100);
    source_idle_percent = 0;
    core_cycles(RISE_CLEAR_EDGES + 40);
  endtask

  // With nothing in flight the counters are exact, and every enabled lane
  // idles and asks for work again after each no-work reply.
  task automatic check_quiet();
    logic [31:0] status;
    logic [31:0] nowork_before;
    logic [31:0] nowork_after;
    drain("quiet check");
    core_cycles(60);
    reg_read(ADDR_STATUS, status);
    if (status[3:0] != shadow_lane_enable[3:0])
      fail($sformatf("STATUS lane idle %01x with nothing in flight, expected the enabled lanes %01x", status[3:0],
                     shadow_lane_enable[3:0]));
    if (status[26:16] != 0)
      fail($sformatf("STATUS shows %0d probes in flight, expected 0", status[26:16]));
    reg_check(ADDR_PROBE_COUNT);
    reg_check(ADDR_RESULT_COUNT);
    reg_check(ADDR_NODE_READ_COUNT);
    reg_check(ADDR_STEAL_COUNT);
    reg_read(ADDR_NOWORK_COUNT, nowork_before);
    core_cycles(200);
    reg_read(ADDR_NOWORK_COUNT, nowork_after);
    if (shadow_lane_enable[3:0] != 4'h0 && nowork_after == nowork_before)
      fail($sformatf("NOWORK_COUNT stays at %0d with lanes %01x enabled and idle", nowork_after,
                     shadow_lane_enable[3:0]));
    if (shadow_lane_enable[3:0] == 4'h0 && nowork_after != nowork_before)
      fail($sformatf("NOWORK_COUNT rose by %0d with every lane disabled", nowork_after - nowork_before));
  endtask

  // Probes are dealt round-robin over the enabled lanes.  With steals off and
  // eight long walks per lane, more than its walkers and ready slot can take,
  // no enabled lane may report idle.
  task automatic check_deal(input logic [3:0] enable);
    logic [31:0] status;
    int          count;
    count = 8 * $countones(enable);
    reg_write(ADDR_LANE_ENABLE, {28'b0, enable});
    for (int index = 0; index < count; index++)
      send_pool(TABLE_LONGEST, CLASS_LONG_MISS);
    while (source_q.size() != 0)
      @(core_sample);
    core_cycles(40);
    reg_read(ADDR_STATUS, status);
    if (status[3:0] != 4'h0)
      fail($sformatf("STATUS lane idle %01x after %0d long walks dealt to lanes %01x", status[3:0], count, enable));
    drain("long walks dealt");
  endtask

  // Each lane alone, with nothing to steal, must get a no-work reply and ask
  // again.  A lane whose reserved walker still waits for a reply never does.
  task automatic check_each_lane();
    logic [31:0] enable;
    logic [31:0] nowork_before;
    logic [31:0] nowork_after;
    enable = shadow_lane_enable;
    drain("lanes one at a time");
    for (int lane = 0; lane < 4; lane++) begin
      reg_write(ADDR_LANE_ENABLE, 32'(1) << lane);
      reg_read(ADDR_NOWORK_COUNT, nowork_before);
      core_cycles(100);
      reg_read(ADDR_NOWORK_COUNT, nowork_after);
      if (nowork_after == nowork_before)
        fail($sformatf("lane %0d enabled alone and idle, but NOWORK_COUNT stays at %0d", lane, nowork_after));
    end
    reg_write(ADDR_LANE_ENABLE, enable);
  endtask

  // Resets of exactly the minimum length, falling at SWEEP_PHASES points
  // spread over the cfg_clk period.  A probe waits from the first cycle after
  // each reset, and a LANE_ENABLE read from within the reset (even steps) or
  // from its release (odd steps).  The lane idle bits then show which enables
  // the core took over.
  task automatic reset_sweep(input bit core, input bit cfg);
    logic [31:0] enable;
    logic [31:0] status;
    int          ticket;
    for (int step = 0; step < SWEEP_PHASES; step++) begin
      enable = 32'(step % 14 + 1);
      reg_write(ADDR_LANE_ENABLE, enable);
      if (!table_loaded)
        load_table(TABLE_DIRECTED);
      source_idle_percent = 10;
      set_sink(SINK_RANDOM, 70);
      random_traffic(TABLE_DIRECTED, 60, CLASS_ANY);
      core_cycles($urandom_range(20, 60));
      source_idle_percent = 0;

      @(posedge cfg_clk);
      #((real'(step) + 0.25) * cfg_period_ns / real'(SWEEP_PHASES));
      reset_slot(RESET_LENGTH_NS);
      $display("reset sweep: step %0d falls %0.3f ns after a cfg_clk edge, %0.3f ns after a core_clk edge", step,
               $realtime - last_cfg_rise_ns, $realtime - last_core_rise_ns);
      if (core)
        core_rst_n = 1'b0;
      if (cfg)
        cfg_rst_n = 1'b0;
      #(RESET_LENGTH_NS - 3.0);
      send_pool(TABLE_DIRECTED, CLASS_SINGLE);
      if (step % 2 == 0)
        ticket = reg_post(1'b0, ADDR_LANE_ENABLE, 0);
      #(3.0);
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      if (step % 2 == 1)
        ticket = reg_post(1'b0, ADDR_LANE_ENABLE, 0);

      reg_wait(ticket);
      set_sink(SINK_READY, 100);
      drain("reset sweep");
      core_cycles(60);
      reg_read(ADDR_STATUS, status);
      if (status[3:0] != shadow_lane_enable[3:0])
        fail($sformatf("reset sweep step %0d: lane idle %01x after the reset, expected the enables %01x", step,
                       status[3:0], shadow_lane_enable[3:0]));
    end
    reg_write(ADDR_LANE_ENABLE, 32'hF);
  endtask

  // Requests queued together, so that each is presented in the cycle after
  // the previous ack.  A write is acknowledged only once the core holds it,
  // so the read behind it returns the new value, and a STATUS read behind a
  // LANE_ENABLE write shows the new enables as lane idle bits.
  task automatic check_back_to_back();
    logic [31:0] enable;
    logic [31:0] status;
    int          ticket;
    drain("back-to-back requests");
    core_cycles(60);
    for (int index = 0; index < 16; index++) begin
      enable = 32'(4'(index * 7 + 3));
      void'(reg_post(1'b1, ADDR_LANE_ENABLE, enable));
      ticket = reg_post(1'b0, ADDR_STATUS, 0);
      void'(reg_post(1'b0, ADDR_LANE_ENABLE, 0));
      reg_wait(ticket + 1);
      status = reg_answer[(ticket - 1) % 64];
      if (status[3:0] != enable[3:0])
        fail($sformatf("STATUS lane idle %01x in the read right behind a LANE_ENABLE write of %01x", status[3:0],
                       enable[3:0]));
    end

    void'(reg_post(1'b1, ADDR_CHAIN_THRESHOLD, 32'h3C5));
    void'(reg_post(1'b0, ADDR_CHAIN_THRESHOLD, 0));
    void'(reg_post(1'b0, ADDR_QUEUE_THRESHOLD, 0));
    void'(reg_post(1'b1, ADDR_QUEUE_THRESHOLD, 32'hA6));
    ticket = reg_post(1'b0, ADDR_QUEUE_THRESHOLD, 0);
    reg_wait(ticket);
    reg_write(ADDR_LANE_ENABLE, 32'hF);
  endtask

  // Status and counter snapshots under traffic, each held to its range.
  task automatic poll_counters(input int count);
    for (int index = 0; index < count; index++)
      reg_check(ADDR_STATUS + 12'(index % 6));
  endtask

  task automatic random_traffic(input int slot, input int count, input int kind);
    for (int index = 0; index < count; index++)
      send_pool(slot, kind);
  endtask

  // One chain of BANK_CHAIN_LENGTH nodes in each node bank, at the top of
  // the bank, and for each a key that walks the whole chain and misses.
  logic [31:0] bank_keys [4];

  task automatic load_bank_chains();
    logic [31:0] inverse;
    logic [7:0]  bucket;
    logic [9:0]  pointer [BANK_CHAIN_LENGTH];
    beat_t       beat;
    inverse = hash_inverse();
    for (int bank = 0; bank < 4; bank++) begin
      bucket = 8'(8'hF0 + bank);
      for (int position = 0; position < BANK_CHAIN_LENGTH; position++)
        pointer[position] = {2'(bank), 8'(256 - BANK_CHAIN_LENGTH + position)};
      for (int position = 0; position < BANK_CHAIN_LENGTH; position++) begin
        beat.user = {KIND_NODE, pointer[position]};
        beat.data = {2'b0, pointer[(position + 1) % BANK_CHAIN_LENGTH], 20'($urandom()),
                     {bucket, 24'(position)} * inverse};
        source_q.push_back(beat);
      end
      beat.user = {KIND_DIR, 2'($urandom()), bucket};
      beat.data = {$urandom(), 1'b0, 11'(BANK_CHAIN_LENGTH), pointer[BANK_CHAIN_LENGTH / 2], pointer[0]};
      source_q.push_back(beat);
      bank_keys[bank] = {bucket, 24'hFF_FFFF} * inverse;
    end
    drain("bank chains");
  endtask

  // Four walkers of one lane on one node bank.  Rotating priority passes a
  // waiting walker over at most three times, so a walk of the chain takes at
  // most four cycles a node, and a result never waits longer than that plus
  // the pipeline behind the one before it (ROTATION_SLACK).  A fixed order
  // starves the last walker for as long as the others find work.
  task automatic check_bank_rotation();
    longint widest;
    longint limit;
    widest = 0;
    limit = 4 * BANK_CHAIN_LENGTH + ROTATION_SLACK;
    load_bank_chains();
    source_idle_percent = 0;
    set_sink(SINK_READY, 100);
    for (int lane = 0; lane < 4; lane++) begin
      reg_write(ADDR_LANE_ENABLE, 32'(1) << lane);
      for (int bank = 0; bank < 4; bank++) begin
        gap_results = 0;
        widest_gap = 0;
        for (int index = 0; index < BANK_CHAIN_PROBES; index++)
          send_probe(bank_keys[bank]);
        drain("walkers on one node bank");
        if (widest_gap > limit)
          fail($sformatf("lane %0d alone, %0d walks in node bank %0d: results %0d cycles apart, limit %0d",
                         lane, BANK_CHAIN_PROBES, bank, widest_gap, limit));
        if (widest_gap > widest)
          widest = widest_gap;
      end
    end
    $display("bank rotation: results at most %0d cycles apart, limit %0d", widest, limit);
    reg_write(ADDR_LANE_ENABLE, 32'hF);
  endtask

  // Lone probes through one lane.  Retire reads the head entry every cycle,
  // and a read that meets the write of its entry returns the old word and is
  // repeated, so every lone result leaves the same number of cycles after its
  // probe, whichever reorder bank its tag selects.
  task automatic check_lone_latency();
    longint reference;
    reference = 0;
    load_bank_chains();
    reg_write(ADDR_LANE_ENABLE, 32'h1);
    source_idle_percent = 0;
    set_sink(SINK_READY, 100);
    for (int index = 0; index < LONE_PROBES; index++) begin
      core_cycles(index % 7);
      send_probe(bank_keys[index % 4]);
      drain("lone probes");
      if (index == 0)
        reference = result_latency;
      else if (result_latency != reference)
        fail($sformatf("lone probe %0d since core reset: result %0d cycles after the probe, the first took %0d",
                       accepted_since_reset, result_latency, reference));
    end
    $display("lone probes: %0d results, each %0d cycles after its probe", LONE_PROBES, reference);
    reg_write(ADDR_LANE_ENABLE, 32'hF);
  endtask

  // Chains whose first half lies in one node bank and whose second half,
  // from the mid-chain pointer on, lies in the bank of the same number.
  logic [31:0] split_keys [4];

  task automatic load_split_chains();
    logic [31:0] inverse;
    logic [7:0]  bucket;
    logic [9:0]  pointer [SPLIT_CHAIN_LENGTH];
    beat_t       beat;
    inverse = hash_inverse();
    for (int bank = 0; bank < 4; bank++) begin
      bucket = 8'(8'hE0 + bank);
      for (int position = 0; position < SPLIT_CHAIN_LENGTH; position++)
        pointer[position] = {(position < SPLIT_CHAIN_LENGTH / 2) ? 2'(bank + 1) : 2'(bank), 8'(200 + position)};
      for (int position = 0; position < SPLIT_CHAIN_LENGTH; position++) begin
        beat.user = {KIND_NODE, pointer[position]};
        beat.data = {2'b0, pointer[(position + 1) % SPLIT_CHAIN_LENGTH], 20'($urandom()),
                     {bucket, 24'(position)} * inverse};
        source_q.push_back(beat);
      end
      beat.user = {KIND_DIR, 2'($urandom()), bucket};
      beat.data = {$urandom(), 1'b0, 11'(SPLIT_CHAIN_LENGTH), pointer[SPLIT_CHAIN_LENGTH / 2], pointer[0]};
      source_q.push_back(beat);
      split_keys[bank] = {bucket, 24'hFF_FFFF} * inverse;
    end
    drain("split chains");
  endtask

  // A lone probe on a split chain with two lanes enabled: one lane walks it
  // and the other, idle, takes the second half.  An uncontended steal
  // completes six cycles after the request whatever bank the donated head
  // lies in, so a lone split takes equally long for every bank.  The idle
  // gap before each probe sets the phase of the thief's requests against
  // the offer.  Probes are dealt in turn, so each chain is sent twice and
  // each lane of the pair is the victim once.
  task automatic check_steal_by_bank();
    logic [3:0] pairs [2];
    longint     latency [4][2];
    pairs = '{4'h3, 4'hC};
    load_split_chains();
    source_idle_percent = 0;
    set_sink(SINK_READY, 100);
    foreach (pairs[pair]) begin
      reg_write(ADDR_LANE_ENABLE, {28'b0, pairs[pair]});
      for (int gap = -1; gap < 8; gap++) begin
        for (int bank = 0; bank < 4; bank++) begin
          for (int turn = 0; turn < 2; turn++) begin
            core_cycles((gap < 0) ? 0 : gap);
            send_probe(split_keys[bank]);
            drain("lone split");
            latency[bank][turn] = result_latency;
          end
        end
        for (int bank = 1; bank < 4 && gap >= 0; bank++)
          for (int turn = 0; turn < 2; turn++)
            if (latency[bank][turn] != latency[0][turn])
              fail($sformatf("lanes %01x, gap %0d, turn %0d: second half in node bank %0d took %0d cycles, in bank 0 %0d",
                             pairs[pair], gap, turn, bank, latency[bank][turn], latency[0][turn]));
      end
    end
    $display("steal by bank: lone splits took %0d and %0d cycles at the last gap", latency[0][0], latency[0][1]);
    reg_write(ADDR_LANE_ENABLE, 32'hF);
  endtask

  // A chain at addresses base + position, with the nodes before the midpoint
  // in bank first, the midpoint node in bank middle and the rest in bank last.
  task automatic put_chain(input logic [7:0] bucket, input int length, input logic [7:0] base,
                           input logic [1:0] first, input logic [1:0] middle, input logic [1:0] last,
                           output logic [31:0] miss_key);
    logic [31:0] inverse;
    logic [9:0]  pointer [32];
    logic [1:0]  bank;
    beat_t       beat;
    inverse = hash_inverse();
    for (int position = 0; position < length; position++) begin
      bank = (position < length / 2) ? first : (position == length / 2) ? middle : last;
      pointer[position] = {bank, 8'(base + position)};
    end
    for (int position = 0; position < length; position++) begin
      beat.user = {KIND_NODE, pointer[position]};
      beat.data = {2'b0, pointer[(position + 1) % length], 20'($urandom()), {bucket, 24'(position)} * inverse};
      source_q.push_back(beat);
    end
    beat.user = {KIND_DIR, 2'($urandom()), bucket};
    beat.data = {$urandom(), 1'b0, 11'(length), (length == 0) ? 10'd0 : pointer[length / 2],
                 (length == 0) ? 10'd0 : pointer[0]};
    source_q.push_back(beat);
    miss_key = {bucket, 24'hFF_FFFF} * inverse;
  endtask

  // chains of the offer checks
  logic [31:0] empty_key;
  logic [31:0] short_keys [2];
  logic [31:0] ten_key;
  logic [31:0] busy_keys [4];
  logic [31:0] filler_keys [4];
  logic [31:0] far_keys [4][2];

  // Bank b holds a 16-node walk (busy), and two 24-node chains whose second
  // half starts in bank b or in bank b + 2 and goes on in bank b + 1.
  task automatic load_offer_chains();
    logic [1:0] bank;
    put_chain(8'hD0, 0, 8'd0, 2'd0, 2'd0, 2'd0, empty_key);
    put_chain(8'hD1, 9, 8'd100, 2'd0, 2'd0, 2'd0, short_keys[0]);
    put_chain(8'hD2, 9, 8'd100, 2'd1, 2'd1, 2'd1, short_keys[1]);
    put_chain(8'hD3, 10, 8'd100, 2'd2, 2'd3, 2'd3, ten_key);
    for (int index = 0; index < 4; index++) begin
      bank = 2'(index);
      put_chain(8'hC0 + 8'(index), 16, 8'd128, bank, bank, bank, busy_keys[index]);
      put_chain(8'hC4 + 8'(index), 9, 8'd112, bank + 2'd3, bank + 2'd3, bank + 2'd3, filler_keys[index]);
      put_chain(8'hC8 + 8'(index), 24, 8'd144, bank + 2'd1, bank, bank + 2'd1, far_keys[index][0]);
      put_chain(8'hCC + 8'(index), 24, 8'd168, bank + 2'd1, bank + 2'd2, bank + 2'd1, far_keys[index][1]);
    end
    drain("offer chains");
  endtask

  // Misses alone make NODE_READ_COUNT exact, and STEAL_COUNT must move by the
  // donations expected since the last mark.
  logic [31:0] marked_steals;
  logic [31:0] marked_reads;
  longint      marked_lengths;

  task automatic mark_counts();
    core_cycles(40);
    reg_read(ADDR_STEAL_COUNT, marked_steals);
    reg_read(ADDR_NODE_READ_COUNT, marked_reads);
    marked_lengths = length_sum_since_reset;
  endtask

  task automatic check_counts(input string what, input int fewest, input int most);
    logic [31:0] steals;
    logic [31:0] reads;
    core_cycles(40);
    reg_read(ADDR_STEAL_COUNT, steals);
    reg_read(ADDR_NODE_READ_COUNT, reads);
    if (longint'(reads - marked_reads) != length_sum_since_reset - marked_lengths)
      fail($sformatf("%s: %0d node reads for misses of %0d nodes in all, with %0d donations", what,
                     reads - marked_reads, length_sum_since_reset - marked_lengths, steals - marked_steals));
    if (int'(steals - marked_steals) < fewest || int'(steals - marked_steals) > most)
      fail($sformatf("%s: %0d donations, expected %0d to %0d", what, steals - marked_steals, fewest, most));
    marked_steals = steals;
    marked_reads = reads;
    marked_lengths = length_sum_since_reset;
  endtask

  // A 10-node walk meets the offer rule only after its first read, so a split
  // of it is granted three cycles later with node m - 1 = 4 as the next read,
  // and the first half must stop after that node.  The victim takes none, one
  // or two short walks first, which are never offered and are past their
  // midpoint by the grant, so that the 10-node walk lands on each walker.  The
  // other lane idles from a point that moves by one cycle in each trial, so
  // that some of its requests meet the single offer cycle.
  task automatic check_last_offer();
    logic [3:0] pairs [2];
    pairs = '{4'h3, 4'hC};
    reg_write(ADDR_QUEUE_THRESHOLD, 255);
    reg_write(ADDR_CHAIN_THRESHOLD, 5);
    foreach (pairs[pair]) begin
      reg_write(ADDR_LANE_ENABLE, {28'b0, pairs[pair]});
      for (int shorts = 0; shorts < 3; shorts++) begin
        mark_counts();
        for (int lead = 0; lead < 12; lead++) begin
          for (int turn = 0; turn < 2; turn++) begin
            repeat (4)
              send_probe(empty_key);
            for (int index = 0; index < 2; index++) begin
              send_probe((index < shorts) ? short_keys[index] : empty_key);
              send_probe(empty_key);
            end
            while (source_q.size() != 0)
              @(core_sample);
            core_cycles(lead);
            send_probe(ten_key);
            drain("split at the last offer");
          end
        end
        check_counts($sformatf("lanes %01x, 10-node walks behind %0d short ones", pairs[pair], shorts), 1, 24);
      end
    end
  endtask

  // The thief is walking a 16-node chain in node bank b when the second half
  // of a 24-node chain reaches it, so the donation loads its next walker.  The
  // half starts in bank b or in bank b + 2.  Either way its first read is
  // granted in the load cycle, so the lone split takes equally long.  The
  // busy walk is below the chain threshold and retires first.  The victim
  // takes a short walk first, so that its second walker offers the 24-node
  // walk.  The offer stands for eight cycles, so every trial donates once.
  // Priority among the four walkers of a bank rotates every cycle, so each
  // trial is started in each of four consecutive cycles.
  task automatic check_donated_first_read();
    logic [3:0] pairs [2];
    longint     latency [2];
    pairs = '{4'h3, 4'hC};
    reg_write(ADDR_QUEUE_THRESHOLD, 255);
    reg_write(ADDR_CHAIN_THRESHOLD, 12);
    foreach (pairs[pair]) begin
      reg_write(ADDR_LANE_ENABLE, {28'b0, pairs[pair]});
      mark_counts();
      for (int bank = 0; bank < 4; bank++) begin
        for (int turn = 0; turn < 2; turn++) begin
          for (int phase = 0; phase < 4; phase++) begin
            for (int head = 0; head < 2; head++) begin
              core_cycles(1);
              while (core_cycle % 4 != phase)
                @(core_sample);
              repeat (3)
                send_probe(empty_key);
              send_probe(filler_keys[bank]);
              send_probe(busy_keys[bank]);
              send_probe(far_keys[bank][head]);
              drain("donated first read");
              latency[head] = result_latency;
            end
            if (latency[0] != latency[1])
              fail($sformatf("lanes %01x, turn %0d, phase %0d: donated half from node bank %0d took %0d cycles, from bank %0d %0d",
                             pairs[pair], turn, phase, bank, latency[0], (bank + 2) % 4, latency[1]));
          end

          // the other lane of the pair becomes the thief
          send_probe(empty_key);
        end
      end
      check_counts($sformatf("lanes %01x, thief walking", pairs[pair]), 64, 64);
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Sustained stream: source never idle, sink always ready.  The accepted
  // rate alone can read 1.0 while slow lanes fill 1,024 tags, so results
  // must also leave at one per cycle after start-up, with no growing backlog.
  task automatic run_workload();
    logic [31:0] node_reads;
    logic [31:0] probes;
    logic [31:0] steals;
    int          total;
    real         rate;
    int          backlog[$];
    longint      result_start_cycle;
    int          result_start_count;
    real         result_rate;
    int          tenth;
    real         first_tenth;
    real         last_tenth;
    int          peak;
    power_on();
    load_table(TABLE_WORKLOAD);
    set_sink(SINK_READY, 100);
    source_idle_percent = 0;
    window_open = 1'b0;
    window_probes = 0;
    total = WORKLOAD_PASSES * pool_size[TABLE_WORKLOAD];
    for (int pass = 0; pass < WORKLOAD_PASSES; pass++)
      for (int index = 0; index < pool_size[TABLE_WORKLOAD]; index++)
        send_probe(pool_mem[TABLE_WORKLOAD][index][31:0]);

    // results and probes in flight, from the result of the first tenth of
    // the probes to the acceptance of the last
    while (results_since_reset < total / 10)
      @(core_sample);
    result_start_cycle = core_cycle;
    result_start_count = results_since_reset;
    while (accepted_since_reset < total) begin
      @(core_sample);
      backlog.push_back(expected_q.size());
    end
    result_rate = real'(results_since_reset - result_start_count) / real'(core_cycle - result_start_cycle);
    tenth = backlog.size() / 10;
    first_tenth = 0.0;
    last_tenth = 0.0;
    peak = 0;
    for (int index = 0; index < backlog.size(); index++) begin
      if (index < tenth)
        first_tenth += real'(backlog[index]) / real'(tenth);
      if (index >= backlog.size() - tenth)
        last_tenth += real'(backlog[index]) / real'(tenth);
      if (backlog[index] > peak)
        peak = backlog[index];
    end
    drain("workload");

    rate = real'(window_probes) / real'(last_probe_cycle - first_probe_cycle + 1);
    core_cycles(40);
    reg_read(ADDR_NODE_READ_COUNT, node_reads);
    reg_read(ADDR_PROBE_COUNT, probes);
    reg_read(ADDR_STEAL_COUNT, steals);
    check_quiet();
    $display("workload: %0d probes in %0d cycles, table walk %0.3f nodes per probe", window_probes,
             last_probe_cycle - first_probe_cycle + 1, real'(walk_sum_since_reset) / real'(accepted_since_reset));
    $display("workload: %0.1f probes in flight on average over the first tenth of the result window, %0.1f over the last",
             first_tenth, last_tenth);
    if (rate < 1.0)
      fail($sformatf("%0.4f probes per cycle on the workload table, below one per cycle", rate));
    if (result_rate < RESULT_RATE_MIN)
      fail($sformatf("%0.5f results per cycle after start-up, below %0.3f", result_rate, RESULT_RATE_MIN));
    if (last_tenth - first_tenth > BACKLOG_GROWTH_MAX)
      fail($sformatf("probes in flight grew from %0.1f to %0.1f on average over the result window", first_tenth,
                     last_tenth));
    $display("FIGURE probes_per_cycle %0.4f", rate);
    $display("FIGURE result_rate %0.5f", result_rate);
    $display("FIGURE backlog_growth %0.2f", last_tenth - first_tenth);
    $display("FIGURE in_flight_peak %0d", peak);
    $display("FIGURE mean_walk %0.4f", (probes == 0) ? 0.0 : real'(node_reads) / real'(probes));
    $display("FIGURE steals %0d", steals);

    // window of the sustained stream, for the power run
    $display("FIGURE stream_start_ns %0.3f", first_probe_ns);
    $display("FIGURE stream_end_ns %0.3f", last_probe_ns);
    check_each_lane();
  endtask

  // Random keys almost never give a product whose bits [23:0] are close to
  // all ones or all zeros, so a wrong carry or borrow inside the hash would
  // rarely move their bucket.  These keys are made from chosen products, with
  // bits [23:0] within 2^(bucket mod 24) of either end.  Every bucket gets a
  // two-node chain that holds its pair of keys, so each must hit.
  task automatic carry_keys();
    logic [31:0] inverse;
    logic [23:0] offset;
    logic [31:0] high_key;
    logic [31:0] low_key;
    logic [9:0]  head;
    logic [9:0]  tail;
    logic [31:0] keys[$];
    beat_t       beat;
    inverse = hash_inverse();
    if (HASH_MULTIPLIER * inverse != 32'd1)
      fail($sformatf("hash multiplier inverse %08x is wrong", inverse));

    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      offset = 24'($urandom()) & ((24'd1 << (bucket % 24)) - 24'd1);
      high_key = {8'(bucket), ~offset} * inverse;
      low_key = {8'(bucket), offset} * inverse;
      head = {2'(bucket), 8'(bucket)};
      tail = {2'(bucket + 2), 8'(bucket)};
      beat.user = {KIND_NODE, head};
      beat.data = {2'b0, tail, 20'($urandom()), high_key};
      source_q.push_back(beat);
      beat.user = {KIND_NODE, tail};
      beat.data = {2'b0, 10'($urandom()), 20'($urandom()), low_key};
      source_q.push_back(beat);
      beat.user = {KIND_DIR, 2'($urandom()), 8'(bucket)};
      beat.data = {$urandom(), 1'b0, 11'd2, tail, head};
      source_q.push_back(beat);
      keys.push_back(high_key);
      keys.push_back(low_key);
    end

    keys.shuffle();
    foreach (keys[index])
      send_probe(keys[index]);
    drain("carry and borrow keys");
  endtask

  // Hits, misses, empty buckets, length-1 chains and probes before any load.
  task automatic run_directed();
    logic [31:0] status;
    power_on();

    // before any load every probe misses (the memories may hold anything)
    for (int index = 0; index < 48; index++) begin
      send_pool(TABLE_DIRECTED, CLASS_SINGLE);
      if (index % 8 == 0)
        send_reserved_beat();
    end
    drain("probes before any load");
    reg_read(ADDR_STATUS, status);
    if (status[4])
      fail("STATUS shows a table loaded before any load beat");
    check_quiet();

    // whole pool, gaps on both streams
    load_table(TABLE_DIRECTED);
    source_idle_percent = 20;
    set_sink(SINK_RANDOM, 80);
    for (int index = 0; index < pool_size[TABLE_DIRECTED]; index++) begin
      send_probe(pool_mem[TABLE_DIRECTED][index][31:0]);
      if ($urandom_range(99) < 3)
        send_reserved_beat();
    end
    drain("directed pool");

    // back-to-back hits on length-1 chains and on last nodes
    source_idle_percent = 0;
    set_sink(SINK_READY, 100);
    random_traffic(TABLE_DIRECTED, 400, CLASS_SINGLE);
    for (int index = 0; index < 200; index++)
      send_pool(TABLE_DIRECTED, (index % 2) ? CLASS_SINGLE : CLASS_HIT);
    random_traffic(TABLE_DIRECTED, 100, CLASS_DUPLICATE);
    random_traffic(TABLE_DIRECTED, 100, CLASS_EMPTY);
    drain("length-1 chains");
    check_quiet();

    // carries into the bucket byte
    carry_keys();
    check_quiet();

    // the table-loaded flag clears on core reset, while the memories keep the table
    pulse_resets(1'b1, 1'b0, RESET_LENGTH_NS);
    core_cycles(RISE_CLEAR_EDGES + 40);
    random_traffic(TABLE_DIRECTED, 32, CLASS_SINGLE);
    drain("probes after core reset");
    reg_read(ADDR_STATUS, status);
    if (status[4])
      fail("STATUS shows a table loaded after core reset");
    load_table(TABLE_DIRECTED);
    random_traffic(TABLE_DIRECTED, 200, CLASS_ANY);
    drain("probes after reload");
    check_quiet();
  endtask

  // Long chains with idle lanes, so that chains split, and tag reuse.
  task automatic run_split();
    logic [31:0] steals_before;
    logic [31:0] steals_after;
    logic [31:0] reads_before;
    logic [31:0] reads_after;
    longint      lengths_before;
    int          kind;
    power_on();
    reg_write(ADDR_QUEUE_THRESHOLD, 255);
    load_table(TABLE_SPLIT);
    source_idle_percent = 0;
    set_sink(SINK_READY, 100);
    reg_read(ADDR_STEAL_COUNT, steals_before);
    for (int index = 0; index < 1200; index++) begin
      kind = $urandom_range(CLASS_FIRST_HALF, CLASS_LONG_MISS);
      send_pool(TABLE_SPLIT, (index % 7 == 6) ? CLASS_HIT : kind);
      if (index % 3 == 2) begin
        while (source_q.size() != 0)
          @(core_sample);
        core_cycles($urandom_range(4, 40));
      end
    end
    drain("split traffic");
    reg_read(ADDR_STEAL_COUNT, steals_after);
    if (steals_after == steals_before)
      fail("no donation in the split run (queue steals were off, so no chain was split)");
    steals_seen = steals_after - steals_before;
    check_quiet();

    // With misses alone NODE_READ_COUNT is exact, and the two halves of a
    // split chain must read each of its nodes once between them.
    reg_read(ADDR_STEAL_COUNT, steals_before);
    reg_read(ADDR_NODE_READ_COUNT, reads_before);
    lengths_before = length_sum_since_reset;
    for (int index = 0; index < 300; index++) begin
      send_pool(TABLE_SPLIT, CLASS_LONG_MISS);
      if (index % 3 == 2) begin
        while (source_q.size() != 0)
          @(core_sample);
        core_cycles($urandom_range(4, 40));
      end
    end
    drain("split misses");
    core_cycles(40);
    reg_read(ADDR_STEAL_COUNT, steals_after);
    reg_read(ADDR_NODE_READ_COUNT, reads_after);
    if (steals_after == steals_before)
      fail("no chain split among the long misses");
    if (longint'(reads_after - reads_before) != length_sum_since_reset - lengths_before)
      fail($sformatf("%0d node reads for long misses of %0d nodes in all, with %0d donations",
                     reads_after - reads_before, length_sum_since_reset - lengths_before,
                     steals_after - steals_before));

    // no split can qualify when the chain threshold exceeds every half
    reg_write(ADDR_CHAIN_THRESHOLD, 32'h7FF);
    reg_read(ADDR_STEAL_COUNT, steals_before);
    for (int index = 0; index < 150; index++) begin
      send_pool(TABLE_SPLIT, CLASS_LONG_MISS);
      if (index % 2 == 1) begin
        while (source_q.size() != 0)
          @(core_sample);
        core_cycles(20);
      end
    end
    drain("split traffic, chain threshold 0x7FF");
    reg_read(ADDR_STEAL_COUNT, steals_after);
    if (steals_after != steals_before)
      fail($sformatf("%0d donations with both steal thresholds at their maximum", steals_after - steals_before));

    // one chain of 1,024 nodes, chain threshold 0
    reg_write(ADDR_CHAIN_THRESHOLD, 0);
    reg_write(ADDR_QUEUE_THRESHOLD, 8);
    load_table(TABLE_LONGEST);
    for (int pass = 0; pass < 2; pass++) begin
      for (int index = 0; index < pool_size[TABLE_LONGEST]; index++) begin
        send_probe(pool_mem[TABLE_LONGEST][index][31:0]);
        if (index % 6 == 5)
          drain("longest chain");
      end
    end
    drain("longest chain");

    // every bit of the length field alone
    load_table(TABLE_POWERS);
    for (int pass = 0; pass < 2; pass++) begin
      for (int index = 0; index < pool_size[TABLE_POWERS]; index++) begin
        send_probe(pool_mem[TABLE_POWERS][index][31:0]);
        if (index % 10 == 9)
          drain("powers of two");
      end
    end
    drain("powers of two");
    check_quiet();
    chain_threshold_steps();
    $display("split: %0d donations in the first phase", steals_seen);
    check_each_lane();
    check_steal_by_bank();
    load_offer_chains();
    check_last_offer();
    check_donated_first_read();
    reg_write(ADDR_QUEUE_THRESHOLD, 8);
    reg_write(ADDR_CHAIN_THRESHOLD, 4);
    reg_write(ADDR_LANE_ENABLE, 32'hF);
  endtask

  // One long miss of a power-of-two chain at a time, with the queue level
  // never above 1, so that only a split can donate.  A chain threshold equal
  // to the half must give exactly one donation.  Thresholds above the half
  // (the half plus each lower bit, and each higher bit alone) must give none,
  // so that every bit of CHAIN_THRESHOLD is set in a step that depends on it.
  task automatic chain_threshold_steps();
    bit          defined;
    bit          hit;
    logic [19:0] build;
    int          walk;
    int          length;
    int          half;
    logic [31:0] key;
    logic [31:0] steals_before;
    logic [31:0] steals_after;
    logic [10:0] threshold;
    reg_read(ADDR_STEAL_COUNT, steals_before);
    for (int index = 0; index < pool_size[TABLE_POWERS]; index++) begin
      key = pool_mem[TABLE_POWERS][index][31:0];
      look_up(TABLE_POWERS, key, defined, hit, build, walk, length);
      if (pool_mem[TABLE_POWERS][index][63:56] != 8'(CLASS_LONG_MISS) || length < 64)
        continue;
      half = length - length / 2;
      for (int step = -1; step < 11; step++) begin
        if (step < 0)
          threshold = 11'(half);
        else if ((32'(1) << step) < half)
          threshold = 11'(half + (1 << step));
        else if ((32'(1) << step) > half)
          threshold = 11'(1 << step);
        else
          continue;
        reg_write(ADDR_CHAIN_THRESHOLD, 32'(threshold));
        send_probe(key);
        drain("chain threshold steps");
        core_cycles(20);
        reg_read(ADDR_STEAL_COUNT, steals_after);
        if (steals_after - steals_before != ((threshold == half) ? 1 : 0))
          fail($sformatf("%0d donations for one long miss of %0d nodes with chain threshold %0d",
                         steals_after - steals_before, length, threshold));
        steals_before = steals_after;
      end
    end
    reg_write(ADDR_CHAIN_THRESHOLD, 0);
  endtask

  // Queued-work steals: every fourth probe walks a 32-node chain.
  task automatic run_steal_queue();
    logic [31:0] steals_before;
    logic [31:0] steals_after;
    power_on();
    reg_write(ADDR_CHAIN_THRESHOLD, 32'h7FF);
    load_table(TABLE_WORKLOAD);
    source_idle_percent = 0;
    set_sink(SINK_READY, 100);
    for (int phase = 0; phase < 3; phase++) begin
      case (phase)
        0: reg_write(ADDR_QUEUE_THRESHOLD, 8);
        1: reg_write(ADDR_QUEUE_THRESHOLD, 0);
        default: reg_write(ADDR_QUEUE_THRESHOLD, 255);
      endcase
      reg_read(ADDR_STEAL_COUNT, steals_before);
      for (int index = 0; index < 600; index++)
        send_pool(TABLE_WORKLOAD, (index % 4 == 0) ? CLASS_WORKLOAD_LONG : CLASS_EMPTY);
      drain("queued-work steals");
      core_cycles(20);
      reg_read(ADDR_STEAL_COUNT, steals_after);
      $display("steal_queue: queue threshold %0d, %0d donations", shadow_queue_threshold,
               steals_after - steals_before);
      if (phase < 2 && steals_after == steals_before)
        fail($sformatf("no queued-work steal with queue threshold %0d", shadow_queue_threshold));
      if (phase == 2 && steals_after != steals_before)
        fail($sformatf("%0d donations with both steal thresholds at their maximum", steals_after - steals_before));
    end

    // Short misses around the long walks free walkers often, so that a grant
    // can meet the victim's own use of its last ready-slot entry.  Every walk
    // here is a whole chain, so NODE_READ_COUNT is exact.
    reg_write(ADDR_QUEUE_THRESHOLD, 0);
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 1200; index++)
        send_pool(TABLE_WORKLOAD, (index % 6 == 0) ? CLASS_WORKLOAD_LONG : CLASS_MISS);
      check_quiet();
    end
    reg_write(ADDR_QUEUE_THRESHOLD, 8);
    check_each_lane();
  endtask

  // Result back-pressure while results of several lanes and both halves of
  // split probes meet on reorder banks.
  task automatic run_rob_conflict();
    power_on();
    load_table(TABLE_DIRECTED);
    reg_write(ADDR_LANE_ENABLE, 32'h7);
    source_idle_percent = 0;
    set_sink(SINK_RANDOM, 50);
    random_traffic(TABLE_DIRECTED, 600, CLASS_ANY);
    poll_counters(30);
    drain("three lanes, random sink");
    reg_write(ADDR_LANE_ENABLE, 32'hF);
    set_pattern(1, 1);
    random_traffic(TABLE_DIRECTED, 600, CLASS_ANY);
    drain("sink toggling");
    load_table(TABLE_SPLIT);
    set_pattern(3, 5);
    for (int index = 0; index < 400; index++) begin
      send_pool(TABLE_SPLIT, (index % 2) ? CLASS_LONG_MISS : CLASS_HIT);
      if (index % 8 == 7)
        core_cycles($urandom_range(10, 30));
    end
    drain("split halves, sink bursts");
    set_pattern(200, 300);
    random_traffic(TABLE_SPLIT, 500, CLASS_ANY);
    poll_counters(60);
    drain("long sink stalls");
    set_sink(SINK_READY, 100);
    check_quiet();
    check_each_lane();
    check_lone_latency();
  endtask

  // Table reload right behind the last probe.
  task automatic run_reload();
    power_on();
    load_table(TABLE_DIRECTED);
    source_idle_percent = 0;
    set_sink(SINK_READY, 100);

    // no steal: short walks right up to the load
    random_traffic(TABLE_DIRECTED, 300, CLASS_SINGLE);
    send_table(TABLE_REORDERED, 1'b0, 0);
    random_traffic(TABLE_REORDERED, 300, CLASS_ANY);
    random_traffic(TABLE_DIRECTED, 100, CLASS_ANY);
    drain("reload without steal");

    // steal in progress: the last probes walk the longest chains with idle lanes
    load_table(TABLE_SPLIT);
    for (int round = 0; round < 4; round++) begin
      random_traffic(TABLE_SPLIT, 60, CLASS_ANY);
      send_pool(TABLE_SPLIT, CLASS_LONG_MISS);
      send_pool(TABLE_SPLIT, CLASS_LONG_MISS);
      send_table((round % 2) ? TABLE_SPLIT : TABLE_DIRECTED, round[0], 1);
      random_traffic((round % 2) ? TABLE_SPLIT : TABLE_DIRECTED, 100, CLASS_ANY);
      drain("reload behind long chains");
      if (round % 2 == 0)
        load_table(TABLE_SPLIT);
    end

    // the barrier waits for the results to leave, not only for the walks
    load_table(TABLE_DIRECTED);
    set_sink(SINK_STALL, 0);
    random_traffic(TABLE_DIRECTED, 100, CLASS_ANY);
    send_table(TABLE_REORDERED, 1'b1, 0);
    random_traffic(TABLE_REORDERED, 100, CLASS_ANY);
    core_cycles(600);
    set_sink(SINK_RANDOM, 60);
    drain("reload behind a stalled sink");
    set_sink(SINK_READY, 100);
    check_quiet();
    check_each_lane();
  endtask

  // 1,024 probes in flight with the sink stalled.
  task automatic run_tag_wrap();
    logic [31:0] status;
    power_on();
    load_table(TABLE_DIRECTED);
    source_idle_percent = 0;
    set_sink(SINK_STALL, 0);
    watchdog_pause = 1'b1;
    random_traffic(TABLE_DIRECTED, 1300, CLASS_ANY);
    wait_accepted(TAGS, 30000, "filling every tag");
    core_cycles(300);
    if (expected_q.size() != TAGS)
      fail($sformatf("%0d probes in flight with the sink stalled, expected %0d", expected_q.size(), TAGS));
    reg_read(ADDR_STATUS, status);
    if (status[26:16] != TAGS)
      fail($sformatf("STATUS shows %0d probes in flight, expected %0d", status[26:16], TAGS));
    reg_check(ADDR_PROBE_COUNT);
    reg_check(ADDR_RESULT_COUNT);
    watchdog_pause = 1'b0;
    set_sink(SINK_READY, 100);
    drain("release after 1,024 in flight");
    set_sink(SINK_RANDOM, 30);
    random_traffic(TABLE_DIRECTED, 2100, CLASS_ANY);
    poll_counters(120);
    drain("tags wrapping under back-pressure");
    set_sink(SINK_READY, 100);
    check_quiet();
  endtask

  // Lane 2 is disabled (0xF to 0xB) with about 40 long walks queued and the
  // sink stalled, then in rounds while it steals from the deep queues of the
  // other lanes, so that most disables meet a donation on its way to it.  It
  // must finish all it holds, every tag must retire in order, and a load
  // beat behind this traffic must still pass the barrier.
  task automatic disable_busy_lane();
    logic [31:0] steals_before;
    logic [31:0] steals_after;
    int          target;
    reg_write(ADDR_LANE_ENABLE, 32'hF);
    load_table(TABLE_WORKLOAD);
    source_idle_percent = 0;
    set_sink(SINK_STALL, 0);
    watchdog_pause = 1'b1;
    target = accepted_since_reset + DEEP_PROBES;
    random_traffic(TABLE_WORKLOAD, DEEP_PROBES, CLASS_WORKLOAD_LONG);
    wait_accepted(target, 4 * DEEP_PROBES, "long walks for a deep queue");
    reg_write(ADDR_LANE_ENABLE, 32'hB);
    random_traffic(TABLE_WORKLOAD, 200, CLASS_ANY);
    core_cycles(400);
    set_sink(SINK_READY, 100);
    watchdog_pause = 1'b0;
    drain("lane 2 disabled with a deep queue");

    reg_write(ADDR_QUEUE_THRESHOLD, 1);
    reg_read(ADDR_STEAL_COUNT, steals_before);
    for (int round = 0; round < 4; round++) begin
      target = accepted_since_reset + DEEP_PROBES;
      random_traffic(TABLE_WORKLOAD, DEEP_PROBES, CLASS_WORKLOAD_LONG);
      wait_accepted(target, 4 * DEEP_PROBES, "long walks for lanes 0, 1 and 3");
      for (int trial = 0; trial < 4; trial++) begin
        reg_write(ADDR_LANE_ENABLE, 32'hF);
        core_cycles($urandom_range(5, 60));
        reg_write(ADDR_LANE_ENABLE, 32'hB);
      end
    end
    random_traffic(TABLE_WORKLOAD, 40, CLASS_WORKLOAD_LONG);
    send_table(TABLE_DIRECTED, 1'b1, 0);
    random_traffic(TABLE_DIRECTED, 200, CLASS_ANY);
    drain("load barrier behind a disabled lane");
    reg_read(ADDR_STEAL_COUNT, steals_after);
    $display("lanes: %0d donations while lane 2 was enabled in 16 short spells", steals_after - steals_before);
    if (steals_after - steals_before < 16)
      fail($sformatf("only %0d donations in 16 spells of lane 2 stealing from deep queues", steals_after - steals_before));
    reg_write(ADDR_QUEUE_THRESHOLD, 8);
    reg_write(ADDR_LANE_ENABLE, 32'hF);
    check_quiet();
  endtask

  // Lane enables changed under traffic, then all lanes off.
  task automatic run_lanes();
    logic [31:0] status;
    logic [31:0] nowork_before;
    logic [31:0] nowork_after;
    int          accepted;
    logic [3:0]  enables [10];
    power_on();
    load_table(TABLE_DIRECTED);
    enables = '{4'h1, 4'h2, 4'h4, 4'h8, 4'h5, 4'hA, 4'h3, 4'hE, 4'h9, 4'hF};
    source_idle_percent = 10;
    set_sink(SINK_RANDOM, 90);
    fork
      begin
        random_traffic(TABLE_DIRECTED, 1500, CLASS_ANY);
        drain("lane enables under traffic");
      end
      begin
        for (int index = 0; index < 10; index++) begin
          core_cycles($urandom_range(80, 160));
          reg_write(ADDR_LANE_ENABLE, {28'b0, enables[index]});
        end
      end
    join
    drain("lane enables under traffic");
    disable_busy_lane();
    load_table(TABLE_DIRECTED);

    // every lane off while probes are in flight: the held work still finishes
    random_traffic(TABLE_DIRECTED, 300, CLASS_ANY);
    core_cycles(150);
    reg_write(ADDR_LANE_ENABLE, 0);
    watchdog_pause = 1'b1;
    while (source_q.size() != 0 && !lanes_all_off)
      @(core_sample);
    core_cycles(2000);
    if (expected_q.size() != 0)
      fail($sformatf("%0d results held with every lane disabled", expected_q.size()));
    source_flush = 1'b1;
    core_cycles(2);

    // loads pass, probes wait
    send_table(TABLE_REORDERED, 1'b0, 0);
    drain("load with every lane disabled");
    reg_read(ADDR_STATUS, status);
    if (status[3:0] != 4'h0)
      fail($sformatf("STATUS lane idle %01x with every lane disabled", status[3:0]));
    reg_read(ADDR_NOWORK_COUNT, nowork_before);
    random_traffic(TABLE_REORDERED, 20, CLASS_ANY);
    accepted = accepted_since_reset;
    core_cycles(400);
    reg_read(ADDR_NOWORK_COUNT, nowork_after);
    if (accepted_since_reset != accepted)
      fail("a probe was accepted with every lane disabled");
    if (nowork_after != nowork_before)
      fail($sformatf("NOWORK_COUNT rose by %0d with every lane disabled", nowork_after - nowork_before));
    watchdog_pause = 1'b0;
    reg_write(ADDR_LANE_ENABLE, 32'hF);
    drain("probes after the lanes are enabled again");
    random_traffic(TABLE_REORDERED, 300, CLASS_ANY);
    drain("all lanes again");
    check_quiet();
    reg_write(ADDR_LANE_ENABLE, 32'h6);
    random_traffic(TABLE_REORDERED, 300, CLASS_ANY);
    check_quiet();

    // deal of long walks, steals off
    reg_write(ADDR_QUEUE_THRESHOLD, 255);
    reg_write(ADDR_CHAIN_THRESHOLD, 32'h7FF);
    load_table(TABLE_LONGEST);
    check_deal(4'hF);
    check_deal(4'h9);
    check_deal(4'h5);
    check_deal(4'hE);
    reg_write(ADDR_QUEUE_THRESHOLD, 8);
    reg_write(ADDR_CHAIN_THRESHOLD, 4);
    reg_write(ADDR_LANE_ENABLE, 32'hF);
    check_bank_rotation();
  endtask

  // core_rst_n alone in mid-traffic, at its minimum length.
  task automatic run_core_reset();
    int          ticket;
    logic [31:0] value;
    int          accepted;
    power_on();
    reg_write(ADDR_QUEUE_THRESHOLD, 5);
    reg_write(ADDR_CHAIN_THRESHOLD, 6);
    load_table(TABLE_DIRECTED);
    for (int round = 0; round < 5; round++) begin
      source_idle_percent = 10;
      set_sink(SINK_RANDOM, 70);
      // Round 0 stops short of one tag wrap, so the reorder buffer still holds
      // entries of epoch 0, the head's epoch after the reset, that only the
      // clear turns stale (the retire-pipeline model's counterexample).
      random_traffic(TABLE_DIRECTED, (round == 0) ? 600 : 2000, CLASS_ANY);
      core_cycles($urandom_range(200, 800));
      if (round == 3) begin
        reg_write(ADDR_LANE_ENABLE, 0);
        core_cycles(50);
      end

      // Two probes and a request wait from the first cycle after the reset,
      // so that tags 0 and 1 retire straight after the reorder-buffer clear.
      core_clock_low_phase();
      reset_slot(RESET_LENGTH_NS);
      core_rst_n = 1'b0;
      #(RESET_LENGTH_NS - 3.0);
      if (source_q.size() != 0)
        fail($sformatf("%0d beats still wait 3 ns before the end of a core reset", source_q.size()));
      send_pool(TABLE_DIRECTED, CLASS_SINGLE);
      send_pool(TABLE_DIRECTED, CLASS_SINGLE);
      if (round % 2 == 0)
        ticket = reg_post(1'b0, ADDR_QUEUE_THRESHOLD, 0);
      #(3.0);
      core_rst_n = 1'b1;
      if (round % 2 == 1) begin
        @(negedge cfg_clk);
        ticket = reg_post(1'b0, ADDR_QUEUE_THRESHOLD, 0);
      end
      reg_wait(ticket);
      reg_write(ADDR_CHAIN_THRESHOLD, 6 + round);
      reg_check(ADDR_CHAIN_THRESHOLD);
      if (round == 3) begin
        accepted = accepted_since_reset;
        watchdog_pause = 1'b1;
        core_cycles(RISE_CLEAR_EDGES + 400);
        if (accepted_since_reset != accepted)
          fail("a probe was accepted after core reset with LANE_ENABLE 0");
        watchdog_pause = 1'b0;
        reg_write(ADDR_LANE_ENABLE, 32'hF);
      end
      drain("probe after core reset");
      reg_read(ADDR_STATUS, value);
      if (value[4])
        fail("STATUS shows a table loaded after core reset");
      check_quiet();
      load_table(TABLE_DIRECTED);
    end
    random_traffic(TABLE_DIRECTED, 300, CLASS_ANY);
    check_quiet();
    reset_sweep(1'b1, 1'b0);
    check_quiet();
  endtask

  // cfg_rst_n alone in mid-traffic and during register accesses.
  task automatic run_cfg_reset();
    int          ticket;
    int          waiting;
    power_on();
    load_table(TABLE_DIRECTED);
    for (int round = 0; round < 6; round++) begin
      reg_write(ADDR_QUEUE_THRESHOLD, 20 + round);
      reg_write(ADDR_CHAIN_THRESHOLD, 9 + round);
      reg_write(ADDR_LANE_ENABLE, (round == 4) ? 0 : 5);
      source_idle_percent = 10;
      set_sink(SINK_RANDOM, 70);
      if (round == 4) begin
        // every lane off and a probe waiting: the reset values enable them again
        send_pool(TABLE_DIRECTED, CLASS_SINGLE);
        watchdog_pause = 1'b1;
      end else begin
        random_traffic(TABLE_DIRECTED, 1500, CLASS_ANY);
      end
      core_cycles($urandom_range(200, 600));

      // a write or a read in flight, the reset a few cycles into it
      @(negedge cfg_clk);
      if (round % 2 == 0)
        ticket = reg_post(1'b1, (round == 2) ? ADDR_LANE_ENABLE : ADDR_CHAIN_THRESHOLD, 32'h55 + round);
      else
        ticket = reg_post(1'b0, (round % 3 == 0) ? ADDR_STATUS : ADDR_QUEUE_THRESHOLD, 0);
      #(cfg_period_ns * round / 2.0 + real'($urandom_range(100, 4000)) / 1000.0);
      reset_slot(RESET_LENGTH_NS);
      cfg_rst_n = 1'b0;
      #(RESET_LENGTH_NS);
      cfg_rst_n = 1'b1;
      @(negedge cfg_clk);
      waiting = reg_post(1'b0, ADDR_LANE_ENABLE, 0);
      reg_wait(ticket);
      reg_wait(waiting);
      watchdog_pause = 1'b0;
      reg_check(ADDR_QUEUE_THRESHOLD);
      reg_check(ADDR_CHAIN_THRESHOLD);
      reg_check(ADDR_PROBE_COUNT);
      drain("traffic across cfg reset");
      check_quiet();
    end
    reset_sweep(1'b0, 1'b1);
    check_quiet();
  endtask

  // Both resets together from a random state, then a core reset in each cycle
  // of a register write's crossing.
  task automatic run_both_resets();
    int          ticket;
    int          cycles;
    logic [31:0] value;
    logic [3:0]  enable;
    power_on();
    for (int round = 0; round < 3; round++) begin
      reg_write(ADDR_QUEUE_THRESHOLD, $urandom_range(255));
      reg_write(ADDR_CHAIN_THRESHOLD, $urandom_range(2047));
      reg_write(ADDR_LANE_ENABLE, $urandom_range(1, 15));
      load_table((round % 2) ? TABLE_SPLIT : TABLE_DIRECTED);
      source_idle_percent = $urandom_range(0, 30);
      set_sink(SINK_RANDOM, $urandom_range(20, 100));
      random_traffic((round % 2) ? TABLE_SPLIT : TABLE_DIRECTED, 3000, CLASS_ANY);
      core_cycles($urandom_range(300, 1500));
      if (round == 1)
        void'(reg_post(1'b1, ADDR_QUEUE_THRESHOLD, 77));
      pulse_resets(1'b1, 1'b1, RESET_LENGTH_NS);
      set_sink(SINK_READY, 100);
      reg_check(ADDR_LANE_ENABLE);
      reg_check(ADDR_QUEUE_THRESHOLD);
      reg_check(ADDR_CHAIN_THRESHOLD);
      reg_read(ADDR_STEAL_COUNT, value);
      if (value != 0)
        fail($sformatf("STEAL_COUNT %0d after both resets with no traffic", value));
      reg_read(ADDR_NODE_READ_COUNT, value);
      if (value != 0)
        fail($sformatf("NODE_READ_COUNT %0d after both resets with no traffic", value));
      random_traffic(TABLE_DIRECTED, 40, CLASS_SINGLE);
      check_quiet();
    end

    // measure one crossing, then reset the core in each of its cycles
    load_table(TABLE_DIRECTED);
    @(negedge cfg_clk);
    ticket = reg_post(1'b1, ADDR_LANE_ENABLE, 32'hF);
    cycles = 0;
    while (reg_completed < ticket) begin
      @(cfg_sample);
      cycles++;
    end
    $display("both_resets: a LANE_ENABLE write takes %0d cfg_clk cycles", cycles);
    for (int offset = 0; offset <= cycles + 1; offset++) begin
      enable = 4'(offset % 15 + 1);
      random_traffic(TABLE_DIRECTED, 200, CLASS_ANY);
      core_cycles(100);
      @(negedge cfg_clk);
      ticket = reg_post((offset % 4) != 3, (offset % 4 == 3) ? ADDR_STATUS : ADDR_LANE_ENABLE, {28'b0, enable});
      repeat (offset)
        @(negedge cfg_clk);
      #(real'($urandom_range(100, 9000)) / 1000.0);
      pulse_resets(1'b1, 1'b0, RESET_LENGTH_NS);
      reg_wait(ticket);
      reg_check(ADDR_LANE_ENABLE);
      load_table(TABLE_DIRECTED);
      random_traffic(TABLE_DIRECTED, 40, CLASS_ANY);
      check_quiet();
    end
    reset_sweep(1'b1, 1'b1);
    check_quiet();
  endtask

  // Every register, reserved addresses, thresholds and counters.
  task automatic run_registers();
    real         period;
    logic [31:0] value;
    logic [31:0] steals_before;
    logic [31:0] steals_after;
    logic [11:0] address;
    logic [11:0] reserved [24];
    power_on();

    // reset values
    reg_check(ADDR_LANE_ENABLE);
    reg_check(ADDR_QUEUE_THRESHOLD);
    reg_check(ADDR_CHAIN_THRESHOLD);
    for (int index = 0; index < 6; index++) begin
      reg_read(ADDR_STATUS + 12'(index), value);
      if (index == 0 && value != {27'b0, 1'b0, 4'hF})
        fail($sformatf("STATUS read %08x after reset, expected 0000000f", value));
      if (index != 0 && index != 4 && value != 0)
        fail($sformatf("counter at %03x read %0d after reset, expected 0", ADDR_STATUS + 12'(index), value));
    end

    // read and write back every bit
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      reg_write(ADDR_LANE_ENABLE, 32'(1) << bit_index);
      reg_write(ADDR_QUEUE_THRESHOLD, 32'(1) << bit_index);
      reg_write(ADDR_CHAIN_THRESHOLD, 32'(1) << bit_index);
      reg_check(ADDR_LANE_ENABLE);
      reg_check(ADDR_QUEUE_THRESHOLD);
      reg_check(ADDR_CHAIN_THRESHOLD);
    end
    for (int round = 0; round < 8; round++) begin
      reg_write(ADDR_LANE_ENABLE, (round == 0) ? 32'hFFFF_FFFF : $urandom());
      reg_write(ADDR_QUEUE_THRESHOLD, (round == 0) ? 32'hFFFF_FFFF : $urandom());
      reg_write(ADDR_CHAIN_THRESHOLD, (round == 0) ? 32'hFFFF_FFFF : $urandom());
      reg_check(ADDR_CHAIN_THRESHOLD);
      reg_check(ADDR_QUEUE_THRESHOLD);
      reg_check(ADDR_LANE_ENABLE);
    end

    // reserved addresses, aliases of real ones among them
    reserved = '{12'h003, 12'h004, 12'h008, 12'h00F, 12'h016, 12'h017, 12'h01F, 12'h020, 12'h030, 12'h040,
                 12'h080, 12'h100, 12'h101, 12'h102, 12'h110, 12'h200, 12'h400, 12'h800, 12'h811, 12'h815,
                 12'hC02, 12'hFF0, 12'hFFF, 12'h7FF};
    reg_write(ADDR_LANE_ENABLE, 32'hF);
    reg_write(ADDR_QUEUE_THRESHOLD, 32'h5A);
    reg_write(ADDR_CHAIN_THRESHOLD, 32'h2A5);
    for (int index = 0; index < 24; index++) begin
      reg_write(reserved[index], 32'hFFFF_FFFF);
      reg_check(reserved[index]);
    end
    for (int index = 0; index < 40; index++) begin
      address = 12'($urandom());
      if (address > ADDR_NODE_READ_COUNT || (address > ADDR_CHAIN_THRESHOLD && address < ADDR_STATUS)) begin
        reg_write(address, $urandom());
        reg_check(address);
      end
    end
    reg_check(ADDR_LANE_ENABLE);
    reg_check(ADDR_QUEUE_THRESHOLD);
    reg_check(ADDR_CHAIN_THRESHOLD);

    // each lane alone: a LANE_ENABLE write by itself must reach the core
    for (int lane = 0; lane < 4; lane++) begin
      reg_write(ADDR_LANE_ENABLE, 32'(1) << lane);
      check_quiet();
    end
    reg_write(ADDR_LANE_ENABLE, 0);
    check_quiet();
    reg_write(ADDR_LANE_ENABLE, 32'hF);
    check_back_to_back();

    // read-only registers ignore writes
    for (int index = 0; index < 6; index++)
      reg_write(ADDR_STATUS + 12'(index), 32'hDEAD_BEEF);
    for (int index = 0; index < 6; index++)
      reg_check(ADDR_STATUS + 12'(index));

    // counters and probes in flight
    load_table(TABLE_WORKLOAD);
    reg_write(ADDR_QUEUE_THRESHOLD, 8);
    reg_write(ADDR_CHAIN_THRESHOLD, 4);
    source_idle_percent = 0;
    set_sink(SINK_STALL, 0);
    watchdog_pause = 1'b1;
    random_traffic(TABLE_WORKLOAD, 37, CLASS_ANY);
    wait_accepted(37, 2000, "37 probes with the sink stalled");
    core_cycles(200);
    reg_read(ADDR_STATUS, value);
    if (value[26:16] != 37)
      fail($sformatf("STATUS shows %0d probes in flight, expected 37", value[26:16]));
    reg_check(ADDR_PROBE_COUNT);
    reg_check(ADDR_RESULT_COUNT);
    watchdog_pause = 1'b0;
    set_sink(SINK_READY, 100);
    random_traffic(TABLE_WORKLOAD, 500, CLASS_ANY);
    check_quiet();

    // thresholds: both at their maximum stop every donation
    reg_write(ADDR_QUEUE_THRESHOLD, 255);
    reg_write(ADDR_CHAIN_THRESHOLD, 32'h7FF);
    reg_read(ADDR_STEAL_COUNT, steals_before);
    for (int index = 0; index < 400; index++)
      send_pool(TABLE_WORKLOAD, (index % 4 == 0) ? CLASS_WORKLOAD_LONG : CLASS_EMPTY);
    drain("thresholds at maximum");
    reg_read(ADDR_STEAL_COUNT, steals_after);
    if (steals_after != steals_before)
      fail($sformatf("%0d donations with both steal thresholds at their maximum", steals_after - steals_before));
    reg_write(ADDR_CHAIN_THRESHOLD, 1);
    for (int index = 0; index < 400; index++)
      send_pool(TABLE_WORKLOAD, (index % 4 == 0) ? CLASS_WORKLOAD_LONG : CLASS_EMPTY);
    drain("chain threshold 1");
    reg_read(ADDR_STEAL_COUNT, steals_after);
    if (steals_after == steals_before)
      fail("no chain split with chain threshold 1");
    reg_check(ADDR_NOWORK_COUNT);
    core_cycles(100);
    reg_check(ADDR_NOWORK_COUNT);
    check_quiet();

    // The clocks are asynchronous, so an ack must wait for the core side
    // however slow core_clk runs.  Here it runs at a quarter of cfg_clk, and
    // a read returns a fresh snapshot and a write holds for the next probe.
    period = core_period_ns;
    core_period_ns = 4.0 * cfg_period_ns;
    core_cycles(4);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_PROBE_COUNT);
    reg_check(ADDR_NODE_READ_COUNT);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_LANE_ENABLE, 0);
    watchdog_pause = 1'b1;
    random_traffic(TABLE_WORKLOAD, 4, CLASS_ANY);
    core_cycles(20);
    reg_write(ADDR_LANE_ENABLE, 32'hF);
    watchdog_pause = 1'b0;
    drain("probes on a slow core_clk");
    reg_check(ADDR_RESULT_COUNT);
    core_period_ns = period;
    check_quiet();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    s_probe_tvalid = 1'b0;
    s_probe_tdata = '0;
    s_probe_tuser = '0;
    m_result_tready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    failures = 0;
    core_edges_since_core_fall = 0;
    core_edges_since_core_rise = 1 << 20;
    cfg_edges_since_core_fall = 0;
    cfg_edges_since_core_rise = 1 << 20;
    cfg_edges_since_cfg_fall = 0;
    cfg_edges_since_cfg_rise = 1 << 20;
    core_edges_since_cfg_fall = 0;
    core_edges_since_cfg_rise = 1 << 20;
    core_reset_epoch = 0;
    cfg_reset_epoch = 0;
    core_flushed = 1'b0;
    cfg_flushed = 1'b0;
    core_armed = 1'b0;
    cfg_armed = 1'b0;
    source_presenting = 1'b0;
    source_taken = 1'b0;
    source_flush = 1'b0;
    source_idle_percent = 0;
    probe_serial = 0;
    row_salt = $urandom();
    sink_mode = SINK_STALL;
    sink_ready_percent = 100;
    sink_on_cycles = 1;
    sink_off_cycles = 1;
    sink_phase = 0;
    core_cycle = 0;
    accepted_since_reset = 0;
    results_since_reset = 0;
    walk_done_since_reset = 0;
    length_sum_since_reset = 0;
    walk_sum_since_reset = 0;
    accepted_total = 0;
    results_total = 0;
    steals_seen = 0;
    first_probe_cycle = 0;
    first_probe_ns = 0.0;
    last_probe_ns = 0.0;
    last_probe_cycle = 0;
    window_probes = 0;
    window_open = 1'b0;
    last_progress_cycle = 0;
    watchdog_pause = 1'b0;
    lanes_all_off = 1'b0;
    held_valid = 1'b0;
    held_data = '0;
    held_epoch = 0;
    result_latency = 0;
    last_result_cycle = 0;
    widest_gap = 0;
    gap_results = 0;
    reg_busy = 1'b0;
    reg_issued = 0;
    reg_completed = 0;
    reg_ack_before = 1'b0;
    shadow_lane_enable = RESET_LANE_ENABLE;
    shadow_queue_threshold = RESET_QUEUE_THRESHOLD;
    shadow_chain_threshold = RESET_CHAIN_THRESHOLD;
    table_loaded = 1'b0;
    for (int index = 0; index < 3; index++) begin
      last_counter[index] = '0;
      last_counter_epoch[index] = 0;
      last_counter_valid[index] = 1'b0;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      table_generation[slot] = 1;
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        mid_generation[slot][bucket] = 0;
        mid_holds[slot][bucket] = 1'b0;
      end
    end
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      dir_written[bucket] = 1'b0;
      dir_mem[SHADOW][bucket] = '0;
    end
    for (int pointer = 0; pointer < NODES; pointer++)
      node_mem[SHADOW][pointer] = '0;

    // case files
    read_case(TABLE_WORKLOAD, "workload");
    read_case(TABLE_DIRECTED, "directed");
    read_case(TABLE_REORDERED, "reordered");
    read_case(TABLE_SPLIT, "split");
    read_case(TABLE_LONGEST, "longest");
    read_case(TABLE_POWERS, "powers");
    cross_check_pool(TABLE_WORKLOAD, "workload");
    cross_check_pool(TABLE_DIRECTED, "directed");
    cross_check_pool(TABLE_REORDERED, "reordered");
    cross_check_pool(TABLE_SPLIT, "split");
    cross_check_pool(TABLE_LONGEST, "longest");
    cross_check_pool(TABLE_POWERS, "powers");

    case (test_name)
      "workload":     run_workload();
      "directed":     run_directed();
      "split":        run_split();
      "steal_queue":  run_steal_queue();
      "rob_conflict": run_rob_conflict();
      "reload":       run_reload();
      "tag_wrap":     run_tag_wrap();
      "lanes":        run_lanes();
      "core_reset":   run_core_reset();
      "cfg_reset":    run_cfg_reset();
      "both_resets":  run_both_resets();
      "registers":    run_registers();
      default:        fail($sformatf("unknown run +test=%s", test_name));
    endcase

    drain("end of run");
    core_cycles(20);
    $display("%s: %0d probes, %0d results, %0d cycles", test_name, accepted_total, results_total, core_cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  end

  // watchdog on the whole run
  initial begin
    #(RUN_LIMIT_NS);
    fail($sformatf("run not finished after %0.0f ns", RUN_LIMIT_NS));
    $finish;
  end

endmodule
