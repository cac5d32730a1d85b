diff --git a/tb/jpb_tb.sv b/tb/jpb_tb.sv
index e7a23d1..c13fab3 100644
--- a/tb/jpb_tb.sv
+++ b/tb/jpb_tb.sv
@@ -24,6 +24,7 @@ module jpb_tb;
   localparam logic [11:0] ADDR_LANE_ENABLE     = 12'h000;
   localparam logic [11:0] ADDR_QUEUE_THRESHOLD = 12'h001;
   localparam logic [11:0] ADDR_CHAIN_THRESHOLD = 12'h002;
+  localparam logic [11:0] ADDR_COUNTER_CLEAR   = 12'h003;
   localparam logic [11:0] ADDR_STATUS          = 12'h010;
   localparam logic [11:0] ADDR_PROBE_COUNT     = 12'h011;
   localparam logic [11:0] ADDR_RESULT_COUNT    = 12'h012;
@@ -729,6 +730,7 @@ module jpb_tb;
     walk_sum_since_reset = 0;
     core_reset_epoch++;
     held_valid = 1'b0;
+    forget_clear();
   endfunction
 
   always @(core_sample) begin : stream_monitor
@@ -839,6 +841,15 @@ module jpb_tb;
   bit     loaded_at_request;
   bit     loaded_changed;
   int     request_core_epoch;
+
+  // port counts at the earliest and the latest cycle of the last counter clear
+  int     cleared_probes_low;
+  int     cleared_probes_high;
+  int     cleared_results_low;
+  int     cleared_results_high;
+  longint cleared_reads_low;
+  longint cleared_reads_high;
+
   logic [31:0] last_counter [3];
   int     last_counter_epoch [3];
   bit     last_counter_valid [3];
@@ -901,6 +912,27 @@ module jpb_tb;
     end
   end
 
+  // The core may take a clear anywhere between the request and its ack.
+  function automatic void take_clear();
+    cleared_probes_low = probe_count_low;
+    cleared_probes_high = accepted_since_reset;
+    cleared_results_low = result_count_low;
+    cleared_results_high = results_since_reset;
+    cleared_reads_low = node_reads_low;
+    cleared_reads_high = length_sum_since_reset;
+    for (int index = 0; index < 3; index++)
+      last_counter_valid[index] = 1'b0;
+  endfunction
+
+  function automatic void forget_clear();
+    cleared_probes_low = 0;
+    cleared_probes_high = 0;
+    cleared_results_low = 0;
+    cleared_results_high = 0;
+    cleared_reads_low = 0;
+    cleared_reads_high = 0;
+  endfunction
+
   function automatic void check_range(input string name, input longint value, input longint low, input longint high);
     if (value < low || value > high)
       fail($sformatf("%s read %0d, expected %0d to %0d", name, value, low, high));
@@ -937,9 +969,10 @@ module jpb_tb;
           fail($sformatf("STATUS table loaded is %0d, expected %0d", value[4], table_loaded));
       end
       ADDR_PROBE_COUNT:
-        check_range("PROBE_COUNT", value, probe_count_low, probe_count_high);
+        check_range("PROBE_COUNT", value, probe_count_low - cleared_probes_high, probe_count_high - cleared_probes_low);
       ADDR_RESULT_COUNT:
-        check_range("RESULT_COUNT", value, result_count_low, result_count_high);
+        check_range("RESULT_COUNT", value, result_count_low - cleared_results_high,
+                    result_count_high - cleared_results_low);
       ADDR_STEAL_COUNT: begin
         check_range("STEAL_COUNT", value, 0, 2 * longint'(probe_count_high));
         check_monotonic(0, "STEAL_COUNT", value);
@@ -947,7 +980,7 @@ module jpb_tb;
       ADDR_NOWORK_COUNT:
         check_monotonic(1, "NOWORK_COUNT", value);
       ADDR_NODE_READ_COUNT: begin
-        check_range("NODE_READ_COUNT", value, node_reads_low, node_reads_high);
+        check_range("NODE_READ_COUNT", value, node_reads_low - cleared_reads_high, node_reads_high - cleared_reads_low);
         check_monotonic(2, "NODE_READ_COUNT", value);
       end
       default: begin
@@ -967,6 +1000,10 @@ module jpb_tb;
         shadow_queue_threshold = {24'b0, value[7:0]};
       ADDR_CHAIN_THRESHOLD:
         shadow_chain_threshold = {21'b0, value[10:0]};
+      ADDR_COUNTER_CLEAR: begin
+        if (value[0])
+          take_clear();
+      end
       default: ;
     endcase
   endfunction
@@ -1049,6 +1086,131 @@ module jpb_tb;
     reg_read(address, data);
   endtask
 
+  // ==========================================================================
+  // Counter model
+  // ==========================================================================
+
+  // The reference model's counter rules, cross-checked against its vectors.
+  // Probes and results count at the end of their cycle, and donations,
+  // no-work replies and node reads pass through a registered sum first.
+  localparam int COUNTERS        = 5;
+  localparam int COUNT_PROBE     = 0;
+  localparam int COUNT_RESULT    = 1;
+  localparam int COUNT_STEAL     = 2;
+  localparam int COUNT_NOWORK    = 3;
+  localparam int COUNT_NODE_READ = 4;
+  localparam int VECTOR_CYCLES   = 4096;
+
+  logic [31:0]  model_count [COUNTERS];
+  logic [4:0]   model_sum [COUNTERS];
+  logic [31:0]  model_register [3];
+  logic [127:0] file_vector [VECTOR_CYCLES];
+  string        counter_name [COUNTERS] = '{"PROBE_COUNT", "RESULT_COUNT", "STEAL_COUNT", "NOWORK_COUNT",
+                                            "NODE_READ_COUNT"};
+
+  function automatic void model_core_reset();
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      model_count[counter] = '0;
+      model_sum[counter] = '0;
+    end
+  endfunction
+
+  function automatic logic [31:0] model_read(input logic [11:0] address);
+    if (address <= ADDR_CHAIN_THRESHOLD)
+      return model_register[address[1:0]];
+    if (address >= ADDR_PROBE_COUNT && address <= ADDR_NODE_READ_COUNT)
+      return model_count[3'(address - ADDR_PROBE_COUNT)];
+    return '0;
+  endfunction
+
+  // Returns whether the write clears the counters.
+  function automatic bit model_write(input logic [11:0] address, input logic [31:0] data);
+    case (address)
+      ADDR_LANE_ENABLE:     model_register[0] = {28'b0, data[3:0]};
+      ADDR_QUEUE_THRESHOLD: model_register[1] = {24'b0, data[7:0]};
+      ADDR_CHAIN_THRESHOLD: model_register[2] = {21'b0, data[10:0]};
+      default: ;
+    endcase
+    return address == ADDR_COUNTER_CLEAR && data[0];
+  endfunction
+
+  function automatic void model_cycle(input int events [COUNTERS], input bit clear);
+    if (clear) begin
+      model_core_reset();
+      return;
+    end
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      if (counter == COUNT_PROBE || counter == COUNT_RESULT) begin
+        model_count[counter] += 32'(events[counter]);
+      end else begin
+        model_count[counter] += 32'(model_sum[counter]);
+        model_sum[counter] = 5'(events[counter]);
+      end
+    end
+  endfunction
+
+  task automatic cross_check_counters();
+    logic [127:0] vector;
+    int           events [COUNTERS];
+    bit           clear;
+    int           checked;
+    for (int cycle = 0; cycle < VECTOR_CYCLES; cycle++)
+      file_vector[cycle] = '1;
+    $readmemh("tests/cases/counters.hex", file_vector);
+    model_core_reset();
+    model_register = '{RESET_LANE_ENABLE, RESET_QUEUE_THRESHOLD, RESET_CHAIN_THRESHOLD};
+    checked = 0;
+    for (int cycle = 0; cycle < VECTOR_CYCLES; cycle++) begin
+      vector = file_vector[cycle];
+      if (vector[127:103] != '0) begin
+        fail($sformatf("tests/cases/counters.hex holds no vector for cycle %0d", cycle));
+        return;
+      end
+      events = '{int'(vector[0]), int'(vector[1]), int'(vector[4:2]), int'(vector[7:5]), int'(vector[12:8])};
+      clear = vector[13] && model_write(vector[25:14], vector[57:26]);
+      if (vector[58]) begin
+        checked++;
+        if (model_read(vector[70:59]) != vector[102:71])
+          fail($sformatf("counter vector %0d: address %03x reads %0d in the model, %0d in this bench", cycle,
+                         vector[70:59], vector[102:71], model_read(vector[70:59])));
+      end
+      model_cycle(events, clear);
+    end
+    $display("clear: %0d reads of the counter vectors agree with the model", checked);
+  endtask
+
+  // Cycles from a clear to the read that holds exactly the events that the
+  // clear drops: a read taken in cycle R holds the events up to R - lag, and a
+  // clear in cycle C drops those up to C + reach.
+  function automatic int model_clear_shift(input int counter);
+    int events [COUNTERS];
+    int lag;
+    int reach;
+    lag = -1;
+    for (int read_cycle = 0; read_cycle < 4 && lag < 0; read_cycle++) begin
+      model_core_reset();
+      for (int cycle = 0; cycle <= read_cycle; cycle++) begin
+        if (cycle == read_cycle && model_count[counter] != '0)
+          lag = read_cycle;
+        events = '{default: 0};
+        events[counter] = (cycle == 0) ? 1 : 0;
+        model_cycle(events, 1'b0);
+      end
+    end
+    reach = -4;
+    for (int event_cycle = -3; event_cycle <= 1; event_cycle++) begin
+      model_core_reset();
+      for (int cycle = -3; cycle <= 4; cycle++) begin
+        events = '{default: 0};
+        events[counter] = (cycle == event_cycle) ? 1 : 0;
+        model_cycle(events, cycle == 0);
+      end
+      if (model_count[counter] == '0)
+        reach = event_cycle;
+    end
+    return lag + reach;
+  endfunction
+
   // ==========================================================================
   // Test steps
   // ==========================================================================
@@ -2511,6 +2673,531 @@ module jpb_tb;
     check_quiet();
   endtask
 
+  // ==========================================================================
+  // Replayed clears
+  // ==========================================================================
+
+  // Each trial starts with a core reset, on clocks in a fixed phase (cfg_clk
+  // exactly eight core_clk periods), and repeats the same traffic and the
+  // same register requests at the same cfg_clk edges.  The shift delays the
+  // end of the reset, and so every event of the core, by whole core_clk
+  // cycles while the requests keep their place.  A request with shift s - k
+  // therefore meets the traffic as it would k cycles later with shift s.
+  // Reads in place of the clear give, over the shifts, each count up to
+  // every cycle around the clear, and the model gives from them what each
+  // counter must hold after it.
+  localparam int REPLAY_SHIFTS     = 44;
+  localparam int REPLAY_PROBES     = 16;
+  localparam int REPLAY_LOAD_EDGE  = 160;
+  localparam int REPLAY_PROBE_EDGE = 200;
+  localparam int REPLAY_SLOT       = 33;
+  localparam int REPLAY_QUIET      = 52;
+
+  // trial kinds beside the reads: one clear, and four pairs of writes
+  localparam int PAIR_NO_CLEAR     = 0;
+  localparam int PAIR_CLEARS       = 1;
+  localparam int PAIR_WRITE_CLEAR  = 2;
+  localparam int PAIR_CLEAR_WRITE  = 3;
+  localparam int PAIRS             = 4;
+
+  logic [31:0] replay_keys [REPLAY_PROBES];
+  logic [7:0]  replay_buckets [REPLAY_PROBES];
+  real         replay_phase_ns;
+
+  // per shift: the read in place of the clear, the read right behind it and
+  // the counts once the traffic has drained, for each counter read first
+  logic [31:0] read_first [REPLAY_SHIFTS][COUNTERS];
+  logic [31:0] read_behind [REPLAY_SHIFTS][COUNTERS];
+  logic [31:0] read_totals [REPLAY_SHIFTS][COUNTERS][COUNTERS];
+  logic [31:0] clear_behind [REPLAY_SHIFTS];
+  logic [31:0] clear_totals [REPLAY_SHIFTS][COUNTERS];
+  logic [31:0] pair_behind [REPLAY_SHIFTS];
+  logic [31:0] pair_totals [REPLAY_SHIFTS][COUNTERS];
+
+  // Hits on short chains, then long misses that split between idle lanes,
+  // so that every counter moves around the clear.
+  task automatic choose_replay_traffic();
+    int          misses;
+    int          hits;
+    int          index;
+    bit          defined;
+    bit          hit;
+    logic [19:0] build;
+    int          walk;
+    int          length;
+    logic [31:0] key;
+    misses = 0;
+    hits = 0;
+    index = 0;
+    while ((misses < REPLAY_PROBES / 2 || hits < REPLAY_PROBES / 2) && index < pool_size[TABLE_SPLIT]) begin
+      key = pool_mem[TABLE_SPLIT][index][31:0];
+      look_up(TABLE_SPLIT, key, defined, hit, build, walk, length);
+      if (pool_mem[TABLE_SPLIT][index][63:56] == 8'(CLASS_LONG_MISS) && length >= 16 && length <= 48
+          && misses < REPLAY_PROBES / 2) begin
+        replay_keys[REPLAY_PROBES / 2 + misses] = key;
+        misses++;
+      end else if (pool_mem[TABLE_SPLIT][index][63:56] == 8'(CLASS_HIT) && hits < REPLAY_PROBES / 2) begin
+        replay_keys[hits] = key;
+        hits++;
+      end
+      index++;
+    end
+    if (misses < REPLAY_PROBES / 2 || hits < REPLAY_PROBES / 2)
+      fail("the split pool holds too few keys for the replayed clears");
+    for (int probe = 0; probe < REPLAY_PROBES; probe++)
+      replay_buckets[probe] = bucket_of(replay_keys[probe]);
+  endtask
+
+  // Fixed clocks from here on, and the point in the cfg_clk period where a
+  // reset pin can change clear of every edge.
+  task automatic fix_clock_phase();
+    cfg_period_ns = 8.0 * core_period_ns;
+    repeat (2)
+      @(posedge cfg_clk);
+    replay_phase_ns = -1.0;
+    // The shift moves the end of the reset through the cfg_clk period in
+    // core_clk steps, so the reset starts within one core_clk period of an edge.
+    for (int step = 1; step < 24 && replay_phase_ns < 0.0; step++)
+      if (clear_of_edges(0.05 * step, last_core_rise_ns, core_period_ns)
+          && clear_of_edges(0.05 * step, last_cfg_rise_ns, cfg_period_ns))
+        replay_phase_ns = 0.05 * step;
+    if (replay_phase_ns < 0.0)
+      fail_hung("no point clear of both clocks' edges");
+  endtask
+
+  task automatic wait_until(input real time_ns, input string what);
+    if (time_ns < $realtime)
+      fail_hung($sformatf("replayed clear: %s is due at %0.3f ns, already past", what, time_ns));
+    #(time_ns - $realtime);
+  endtask
+
+  task automatic replay_trial(input int shift, input request_t first, input request_t second, input real cfg_reset_ns,
+                              output logic [31:0] first_data, output logic [31:0] second_data,
+                              output logic [31:0] totals [COUNTERS]);
+    real   start;
+    int    ticket;
+    beat_t beat;
+    @(posedge cfg_clk);
+    start = $realtime;
+    #(replay_phase_ns);
+    core_rst_n = 1'b0;
+    #(RESET_LENGTH_NS + real'(shift) * core_period_ns);
+    core_rst_n = 1'b1;
+    @(core_sample);
+
+    fork
+      begin
+        // table and probes at fixed core_clk edges after the reset
+        while (core_edges_since_core_rise < REPLAY_LOAD_EDGE)
+          @(core_sample);
+        if (!s_probe_tready)
+          fail_hung("replayed clear: s_probe_tready still 0 when the table is sent");
+        for (int probe = 0; probe < REPLAY_PROBES; probe++) begin
+          beat.user = {KIND_DIR, 2'b0, replay_buckets[probe]};
+          beat.data = {32'b0, dir_mem[TABLE_SPLIT][replay_buckets[probe]]};
+          source_q.push_back(beat);
+        end
+        while (core_edges_since_core_rise < REPLAY_PROBE_EDGE)
+          @(core_sample);
+        if (source_q.size() != 0)
+          fail_hung("replayed clear: the table beats still wait when the probes are sent");
+        for (int probe = 0; probe < REPLAY_PROBES; probe++)
+          send_probe(replay_keys[probe]);
+      end
+
+      // the two requests at a fixed cfg_clk edge, back to back
+      begin
+        wait_until(start + REPLAY_SLOT * cfg_period_ns + 1.0, "the first request");
+        if (reg_busy || reg_q.size() != 0)
+          fail_hung("replayed clear: the register port is busy at the first request");
+        void'(reg_post(first.write, first.address, first.data));
+        ticket = reg_post(second.write, second.address, second.data);
+        reg_wait(ticket);
+        first_data = reg_answer[(ticket - 2) % 64];
+        second_data = reg_answer[(ticket - 1) % 64];
+      end
+
+      begin
+        if (cfg_reset_ns > 0.0) begin
+          wait_until(start + cfg_reset_ns, "the cfg reset");
+          cfg_rst_n = 1'b0;
+          #(RESET_LENGTH_NS);
+          cfg_rst_n = 1'b1;
+        end
+      end
+    join
+    drain("replayed clear");
+
+    wait_until(start + REPLAY_QUIET * cfg_period_ns + 1.0, "the reads after the traffic");
+    for (int counter = 0; counter < COUNTERS; counter++)
+      ticket = reg_post(1'b0, ADDR_PROBE_COUNT + 12'(counter), 0);
+    reg_wait(ticket);
+    for (int counter = 0; counter < COUNTERS; counter++)
+      totals[counter] = reg_answer[(ticket - COUNTERS + counter) % 64];
+  endtask
+
+  function automatic request_t request(input bit write, input logic [11:0] address, input logic [31:0] data);
+    request_t value;
+    value.write = write;
+    value.address = address;
+    value.data = data;
+    return value;
+  endfunction
+
+  function automatic void expect_replay(input string what, input int shift, input int counter,
+                                        input logic [31:0] value, input logic [31:0] expected);
+    if (value != expected)
+      fail($sformatf("replayed clear, shift %0d, %s: %s read %0d, the model gives %0d", shift, what,
+                     counter_name[counter], value, expected));
+  endfunction
+
+  // A cfg reset falling in one of four cfg_clk cycles around a clear's ack.
+  // The register copy after the reset must not clear again, so the clear
+  // drops no more than a read in its place returns, plus the events of the
+  // cycles between (at most four donations, four no-work replies and 16 node
+  // reads a cycle).  The read can return a later snapshot, because the
+  // snapshot follows the counters while the reset holds the core side of
+  // the crossing, so only this bound is checked.
+  task automatic clear_then_cfg_reset(input int shift [COUNTERS]);
+    logic [31:0] unused;
+    logic [31:0] held;
+    logic [31:0] kept [COUNTERS];
+    logic [31:0] cleared [COUNTERS];
+    logic [31:0] totals [COUNTERS];
+    int          most [COUNTERS];
+    real         reset_ns;
+    most = '{1, 1, 4, 4, 16};
+    for (int position = 0; position < 4; position++) begin
+      reset_ns = (REPLAY_SLOT + 3 + position) * cfg_period_ns + replay_phase_ns;
+      replay_trial(0, request(1'b1, ADDR_COUNTER_CLEAR, 32'hFFFF_FFFE), request(1'b0, ADDR_LANE_ENABLE, 0),
+                   reset_ns, unused, unused, kept);
+      replay_trial(0, request(1'b1, ADDR_COUNTER_CLEAR, 32'h1), request(1'b0, ADDR_LANE_ENABLE, 0), reset_ns,
+                   unused, unused, cleared);
+      for (int counter = 0; counter < COUNTERS; counter++) begin
+        replay_trial(0, request(1'b0, ADDR_PROBE_COUNT + 12'(counter), 0), request(1'b0, ADDR_LANE_ENABLE, 0),
+                     reset_ns, held, unused, totals);
+        if (totals[counter] != kept[counter])
+          fail($sformatf("cfg reset at %0.3f ns after a trial starts: %s %0d after the traffic, %0d in another trial",
+                         reset_ns, counter_name[counter], totals[counter], kept[counter]));
+        if (kept[counter] - cleared[counter] > held + 32'(shift[counter] * most[counter]))
+          fail($sformatf("cfg reset at %0.3f ns after a trial starts: the clear dropped %0d from %s, a read in its place returned %0d",
+                         reset_ns, kept[counter] - cleared[counter], counter_name[counter], held));
+      end
+    end
+  endtask
+
+  task automatic replay_clears();
+    real         period;
+    logic [31:0] unused;
+    logic [31:0] totals [COUNTERS];
+    int          shift [COUNTERS];
+    int          checked_from;
+    int          behind;
+    int          pair;
+    int          base;
+    int          in_clear [COUNTERS];
+    int          before_clear [COUNTERS];
+    request_t    first;
+    request_t    second;
+    checked_from = 0;
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      shift[counter] = model_clear_shift(counter);
+      if (shift[counter] > checked_from)
+        checked_from = shift[counter];
+    end
+    $display("clear: the model drops what a read %0d (probes, results) or %0d (late counters) cycles later holds",
+             shift[COUNT_PROBE], shift[COUNT_STEAL]);
+    choose_replay_traffic();
+    period = cfg_period_ns;
+    fix_clock_phase();
+    source_idle_percent = 0;
+    set_sink(SINK_READY, 100);
+
+    for (int trial = 0; trial < REPLAY_SHIFTS; trial++) begin
+      behind = trial % COUNTERS;
+      for (int counter = 0; counter < COUNTERS; counter++)
+        replay_trial(trial, request(1'b0, ADDR_PROBE_COUNT + 12'(counter), 0),
+                     request(1'b0, ADDR_PROBE_COUNT + 12'(counter), 0), 0.0, read_first[trial][counter],
+                     read_behind[trial][counter], read_totals[trial][counter]);
+      replay_trial(trial, request(1'b1, ADDR_COUNTER_CLEAR, 32'(trial * 2 + 1)),
+                   request(1'b0, ADDR_PROBE_COUNT + 12'(behind), 0), 0.0, unused, clear_behind[trial],
+                   clear_totals[trial]);
+      case (trial % PAIRS)
+        PAIR_NO_CLEAR: begin
+          first = request(1'b1, ADDR_COUNTER_CLEAR, 32'hFFFF_FFFE);
+          second = request(1'b0, ADDR_PROBE_COUNT + 12'(behind), 0);
+        end
+        PAIR_CLEARS: begin
+          first = request(1'b1, ADDR_COUNTER_CLEAR, 32'h1);
+          second = request(1'b1, ADDR_COUNTER_CLEAR, 32'h8000_0001);
+        end
+        PAIR_WRITE_CLEAR: begin
+          first = request(1'b1, ADDR_LANE_ENABLE, RESET_LANE_ENABLE);
+          second = request(1'b1, ADDR_COUNTER_CLEAR, 32'hFFFF_FFFF);
+        end
+        default: begin
+          first = request(1'b1, ADDR_COUNTER_CLEAR, 32'h3);
+          second = request(1'b1, ADDR_QUEUE_THRESHOLD, RESET_QUEUE_THRESHOLD);
+        end
+      endcase
+      replay_trial(trial, first, second, 0.0, unused, pair_behind[trial], pair_totals[trial]);
+    end
+    clear_then_cfg_reset(shift);
+    cfg_period_ns = period;
+
+    // every trial of a shift must see the same traffic
+    for (int trial = 0; trial < REPLAY_SHIFTS; trial++)
+      for (int counter = 1; counter < COUNTERS; counter++)
+        for (int total = 0; total < COUNTERS; total++)
+          if (read_totals[trial][counter][total] != read_totals[trial][0][total])
+            fail($sformatf("replayed clear, shift %0d: %s %0d after the traffic, %0d in another trial", trial,
+                           counter_name[total], read_totals[trial][counter][total], read_totals[trial][0][total]));
+
+    // A clear drops what a read taken shift cycles later holds, and that
+    // read is the one taken in place of the clear with shift cycles less.
+    for (int trial = checked_from; trial < REPLAY_SHIFTS; trial++) begin
+      behind = trial % COUNTERS;
+      for (int counter = 0; counter < COUNTERS; counter++)
+        expect_replay("after the traffic", trial, counter, clear_totals[trial][counter],
+                      read_totals[trial][0][counter] - read_first[trial - shift[counter]][counter]);
+      expect_replay("right behind the clear", trial, behind, clear_behind[trial],
+                    read_behind[trial][behind] - read_first[trial - shift[behind]][behind]);
+      for (int counter = 0; counter < COUNTERS; counter++) begin
+        case (trial % PAIRS)
+          PAIR_NO_CLEAR:
+            base = 0;
+          PAIR_CLEARS, PAIR_WRITE_CLEAR:
+            base = read_behind[trial - shift[counter]][counter];
+          default:
+            base = read_first[trial - shift[counter]][counter];
+        endcase
+        expect_replay((trial % PAIRS == PAIR_NO_CLEAR) ? "bit 0 clear" : (trial % PAIRS == PAIR_CLEARS)
+                      ? "two clears" : (trial % PAIRS == PAIR_WRITE_CLEAR) ? "clear behind a write"
+                      : "clear ahead of a write", trial, counter, pair_totals[trial][counter],
+                      read_totals[trial][0][counter] - 32'(base));
+      end
+      if (trial % PAIRS == PAIR_NO_CLEAR)
+        expect_replay("read behind a write with bit 0 clear", trial, behind, pair_behind[trial],
+                      read_behind[trial][behind]);
+    end
+
+    // The clear's own cycle and the one before it, as the reads place them
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      in_clear[counter] = 0;
+      before_clear[counter] = 0;
+      for (int trial = checked_from; trial < REPLAY_SHIFTS; trial++) begin
+        if (trial - shift[counter] + 2 >= REPLAY_SHIFTS)
+          continue;
+        if (read_first[trial - shift[counter]][counter] != read_first[trial - shift[counter] + 1][counter])
+          in_clear[counter]++;
+        if (read_first[trial - shift[counter] + 1][counter] != read_first[trial - shift[counter] + 2][counter])
+          before_clear[counter]++;
+      end
+      $display("clear: %s moved in the clear's cycle in %0d trials, in the cycle before in %0d", counter_name[counter],
+               in_clear[counter], before_clear[counter]);
+      if (in_clear[counter] == 0 || before_clear[counter] == 0)
+        fail($sformatf("replayed clear: %s never moved in the clear's cycle or the one before", counter_name[counter]));
+    end
+  endtask
+
+  // With every lane disabled and nothing in flight no counter moves, so a
+  // clear must give exactly zero and any other write exactly no change.
+  task automatic clear_still_counters();
+    logic [31:0] held [COUNTERS];
+    logic [31:0] value;
+    logic [11:0] others [6];
+    others = '{12'h803, 12'h403, 12'h013, 12'h007, 12'h023, 12'hFFF};
+    load_table(TABLE_SPLIT);
+    source_idle_percent = 0;
+    set_sink(SINK_READY, 100);
+    random_traffic(TABLE_SPLIT, 400, CLASS_ANY);
+    drain("traffic before the still counters");
+    reg_write(ADDR_LANE_ENABLE, 0);
+    core_cycles(60);
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      reg_read(ADDR_PROBE_COUNT + 12'(counter), held[counter]);
+      if (held[counter] == 0)
+        fail($sformatf("%s still 0 after traffic with steals", counter_name[counter]));
+    end
+
+    // bit 0 clear, aliases of the address and read-only registers
+    reg_write(ADDR_COUNTER_CLEAR, 32'hFFFF_FFFE);
+    for (int index = 0; index < 6; index++)
+      reg_write(others[index], 32'hFFFF_FFFF);
+    reg_check(ADDR_COUNTER_CLEAR);
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      reg_read(ADDR_PROBE_COUNT + 12'(counter), value);
+      if (value != held[counter])
+        fail($sformatf("%s went from %0d to %0d with every lane disabled and no clear", counter_name[counter],
+                       held[counter], value));
+    end
+
+    // a clear between writes of the other registers
+    void'(reg_post(1'b1, ADDR_QUEUE_THRESHOLD, 32'h33));
+    void'(reg_post(1'b1, ADDR_COUNTER_CLEAR, 32'h1));
+    void'(reg_post(1'b1, ADDR_CHAIN_THRESHOLD, 32'h155));
+    void'(reg_post(1'b0, ADDR_COUNTER_CLEAR, 0));
+    reg_wait(reg_post(1'b0, ADDR_QUEUE_THRESHOLD, 0));
+    reg_check(ADDR_CHAIN_THRESHOLD);
+    reg_check(ADDR_LANE_ENABLE);
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      reg_read(ADDR_PROBE_COUNT + 12'(counter), value);
+      if (value != 0)
+        fail($sformatf("%s read %0d after a clear with every lane disabled", counter_name[counter], value));
+    end
+    reg_write(ADDR_QUEUE_THRESHOLD, RESET_QUEUE_THRESHOLD);
+    reg_write(ADDR_CHAIN_THRESHOLD, RESET_CHAIN_THRESHOLD);
+    reg_write(ADDR_LANE_ENABLE, RESET_LANE_ENABLE);
+  endtask
+
+  // Clears among reads and other writes under random traffic, on drifting
+  // clocks.  The counts are held to what the ports allow, and are exact
+  // once the traffic has drained before a clear.
+  task automatic clear_under_traffic();
+    logic [31:0] value;
+    load_table(TABLE_SPLIT);
+    source_idle_percent = 10;
+    set_sink(SINK_RANDOM, 80);
+    random_traffic(TABLE_SPLIT, 2000, CLASS_ANY);
+    for (int round = 0; round < 24; round++) begin
+      core_cycles($urandom_range(20, 160));
+      case (round % 4)
+        0: void'(reg_post(1'b1, ADDR_COUNTER_CLEAR, 32'h1));
+        1: begin
+          void'(reg_post(1'b1, ADDR_COUNTER_CLEAR, $urandom() | 32'h1));
+          void'(reg_post(1'b1, ADDR_COUNTER_CLEAR, 32'h1));
+        end
+        2: begin
+          void'(reg_post(1'b1, ADDR_QUEUE_THRESHOLD, $urandom_range(0, 12)));
+          void'(reg_post(1'b1, ADDR_COUNTER_CLEAR, 32'h1));
+          void'(reg_post(1'b1, ADDR_CHAIN_THRESHOLD, $urandom_range(1, 8)));
+          void'(reg_post(1'b0, ADDR_QUEUE_THRESHOLD, 0));
+          void'(reg_post(1'b0, ADDR_CHAIN_THRESHOLD, 0));
+        end
+        default: void'(reg_post(1'b1, ADDR_COUNTER_CLEAR, $urandom() & ~32'h1));
+      endcase
+      for (int counter = 0; counter < COUNTERS; counter++)
+        void'(reg_post(1'b0, ADDR_PROBE_COUNT + 12'(($urandom_range(COUNTERS - 1) + counter) % COUNTERS), 0));
+      reg_wait(reg_issued);
+    end
+    drain("clears under traffic");
+    reg_write(ADDR_QUEUE_THRESHOLD, RESET_QUEUE_THRESHOLD);
+    reg_write(ADDR_CHAIN_THRESHOLD, RESET_CHAIN_THRESHOLD);
+
+    // long misses alone after a clear: the probe, result and node read counts are exact
+    reg_write(ADDR_COUNTER_CLEAR, 32'h1);
+    random_traffic(TABLE_SPLIT, 200, CLASS_LONG_MISS);
+    drain("long misses after a clear");
+    core_cycles(40);
+    reg_read(ADDR_STEAL_COUNT, value);
+    if (value == 0)
+      fail("no donation among the long misses after a clear");
+    check_quiet();
+    set_sink(SINK_READY, 100);
+    source_idle_percent = 0;
+  endtask
+
+  // A reset in each cfg_clk cycle of a clear's handshake, with the counters
+  // still (even steps) or probes streaming through the reset (odd steps),
+  // then the same reset with a clear presented in the first cfg_clk cycle
+  // after it ends.  The pin falls early in a cfg_clk cycle, so that in one
+  // step the reset takes effect just after the ack, while the request
+  // sequence still holds the finished clear.
+  task automatic clear_across_resets(input bit core, input bit cfg);
+    int          ticket;
+    int          cycles;
+    @(negedge cfg_clk);
+    ticket = reg_post(1'b1, ADDR_COUNTER_CLEAR, 32'h1);
+    cycles = 0;
+    while (reg_completed < ticket) begin
+      @(cfg_sample);
+      cycles++;
+    end
+    $display("clear: a clear takes %0d cfg_clk cycles from its request to its ack", cycles);
+    for (int offset = 0; offset <= cycles + 1; offset++) begin
+      if (!table_loaded)
+        load_table(TABLE_SPLIT);
+      source_idle_percent = 0;
+      set_sink(SINK_READY, 100);
+      if (offset % 2 == 0) begin
+        random_traffic(TABLE_SPLIT, 150, CLASS_ANY);
+        drain("traffic before a reset");
+      end else begin
+        random_traffic(TABLE_SPLIT, 400, CLASS_ANY);
+        core_cycles($urandom_range(20, 60));
+      end
+
+      @(negedge cfg_clk);
+      ticket = reg_post(1'b1, ADDR_COUNTER_CLEAR, $urandom() | 32'h1);
+      repeat (offset)
+        @(negedge cfg_clk);
+      #(1.0);
+      pulse_resets(core, cfg, RESET_LENGTH_NS);
+      reg_wait(ticket);
+      if (offset % 2 == 0) begin
+        clear_left_nothing();
+      end else begin
+        // Results go on through a cfg reset, so only counts taken once they
+        // have drained show whether a second clear followed the ack.
+        reg_check(ADDR_PROBE_COUNT);
+        drain("traffic across a reset");
+        core_cycles(40);
+        reg_check(ADDR_RESULT_COUNT);
+        reg_check(ADDR_NODE_READ_COUNT);
+      end
+      drain("traffic across a reset");
+
+      // a clear waiting from the first cycle after a reset
+      pulse_resets(core, cfg, RESET_LENGTH_NS);
+      @(negedge cfg_clk);
+      ticket = reg_post(1'b1, ADDR_COUNTER_CLEAR, 32'h1);
+      reg_wait(ticket);
+      clear_left_nothing();
+      reg_check(ADDR_QUEUE_THRESHOLD);
+      reg_check(ADDR_CHAIN_THRESHOLD);
+      reg_check(ADDR_LANE_ENABLE);
+    end
+    if (!table_loaded)
+      load_table(TABLE_SPLIT);
+    random_traffic(TABLE_SPLIT, 100, CLASS_LONG_MISS);
+    check_quiet();
+  endtask
+
+  // With nothing in flight, nothing but no-work replies can follow a clear.
+  task automatic clear_left_nothing();
+    logic [31:0] value;
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      if (counter == COUNT_NOWORK)
+        continue;
+      reg_read(ADDR_PROBE_COUNT + 12'(counter), value);
+      if (value != 0)
+        fail($sformatf("%s read %0d after a clear with nothing in flight", counter_name[counter], value));
+    end
+  endtask
+
+  // The register port as +test=registers runs it, then counter clears: the
+  // register, clears on still and on moving counters, replayed clears around
+  // their cycle, and clears across each reset.
+  task automatic run_clear();
+    run_registers();
+
+    // both resets, so that the clears start from the reset values
+    pulse_resets(1'b1, 1'b1, RESET_LENGTH_NS);
+    set_sink(SINK_READY, 100);
+    source_idle_percent = 0;
+    core_cycles(RISE_CLEAR_EDGES + 40);
+    cross_check_counters();
+    reg_check(ADDR_QUEUE_THRESHOLD);
+    reg_check(ADDR_CHAIN_THRESHOLD);
+    reg_check(ADDR_COUNTER_CLEAR);
+    clear_still_counters();
+    replay_clears();
+    clear_under_traffic();
+    clear_across_resets(1'b1, 1'b0);
+    clear_across_resets(1'b0, 1'b1);
+    clear_across_resets(1'b1, 1'b1);
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -2585,6 +3272,7 @@ module jpb_tb;
     reg_issued = 0;
     reg_completed = 0;
     reg_ack_before = 1'b0;
+    forget_clear();
     shadow_lane_enable = RESET_LANE_ENABLE;
     shadow_queue_threshold = RESET_QUEUE_THRESHOLD;
     shadow_chain_threshold = RESET_CHAIN_THRESHOLD;
@@ -2635,6 +3323,7 @@ module jpb_tb;
       "cfg_reset":    run_cfg_reset();
       "both_resets":  run_both_resets();
       "registers":    run_registers();
+      "clear":        run_clear();
       default:        fail($sformatf("unknown run +test=%s", test_name));
     endcase
 
