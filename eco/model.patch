diff --git a/model/gen_cases.py b/model/gen_cases.py
index 844718e..e0acabc 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -324,6 +324,56 @@ def powers_table(seed):
     return table, pool
 
 
+# ---------------------------------------------------------------- counter vectors
+# Events at the counters' inputs, one line per core_clk cycle, with register
+# writes and reads taken by the core in that cycle.  Clears fall next to
+# events of every kind, back to back, and behind and ahead of other writes.
+
+VECTOR_CYCLES = 4096
+VECTOR_READS = [model.LANE_ENABLE, model.QUEUE_THRESHOLD, model.CHAIN_THRESHOLD, model.COUNTER_CLEAR,
+                0x004, 0x00F, 0x016, 0x803, 0x813] + list(model.COUNTERS)
+VECTOR_WRITES = [model.LANE_ENABLE, model.QUEUE_THRESHOLD, model.CHAIN_THRESHOLD, 0x803, 0x013, 0x010]
+
+
+def counter_vectors(seed):
+    rng = random.Random(seed)
+    registers = model.Registers()
+    words = []
+    quiet = 0
+    for cycle in range(VECTOR_CYCLES):
+        if quiet > 0:
+            quiet -= 1
+            events = (0, 0, 0, 0, 0)
+        else:
+            if rng.random() < 0.02:
+                quiet = rng.randrange(1, 6)
+            events = (rng.getrandbits(1), rng.getrandbits(1), rng.choice([0, 0, 0, 1, 1, 2, 4]),
+                      rng.choice([0, 0, 1, 1, 2, 3, 4]), rng.choice([0, 1, 2, 4, 7, 12, 16]))
+        write = read = None
+        choice = rng.random()
+        if choice < 0.06:
+            write = (model.COUNTER_CLEAR, rng.getrandbits(32) | 1)
+        elif choice < 0.08:
+            write = (model.COUNTER_CLEAR, rng.getrandbits(32) & ~1)
+        elif choice < 0.10:
+            write = (rng.choice(VECTOR_WRITES), rng.getrandbits(32))
+        elif choice < 0.40:
+            read = rng.choice(VECTOR_READS)
+
+        probes, results, steals, noworks, node_reads = events
+        word = probes | results << 1 | steals << 2 | noworks << 5 | node_reads << 8
+        clear = False
+        if write is not None:
+            address, data = write
+            word |= 1 << 13 | address << 14 | data << 26
+            clear = registers.write(address, data)
+        if read is not None:
+            word |= 1 << 58 | read << 59 | registers.read(read) << 71
+        words.append(word)
+        registers.cycle(probes, results, steals, noworks, node_reads, clear)
+    return words
+
+
 # ---------------------------------------------------------------- files
 
 def write_words(path, words, digits, title):
@@ -385,6 +435,11 @@ def main():
     table, pool = powers_table(0x4A57)
     write_table(folder, "powers", table, pool, "chains of 512, 256 and so on down to 1 node")
 
+    write_words(folder / "counters.hex", counter_vectors(0x4A58), 26,
+                "counter vectors, one core_clk cycle a line: [0] probe, [1] result, [4:2] donations, "
+                "[7:5] no-work replies, [12:8] node reads, [13] write, [25:14] its address, [57:26] its data, "
+                "[58] read, [70:59] its address, [102:71] the data it returns")
+
 
 if __name__ == "__main__":
     main()
diff --git a/model/jpb_model.py b/model/jpb_model.py
index 808805b..8efeded 100644
--- a/model/jpb_model.py
+++ b/model/jpb_model.py
@@ -131,6 +131,70 @@ class Balancer:
         return look_up(self.directory, self.nodes, self.written, key)
 
 
+# ---------------------------------------------------------------- registers
+
+LANE_ENABLE = 0x000
+QUEUE_THRESHOLD = 0x001
+CHAIN_THRESHOLD = 0x002
+COUNTER_CLEAR = 0x003
+STATUS = 0x010
+PROBE_COUNT = 0x011
+RESULT_COUNT = 0x012
+STEAL_COUNT = 0x013
+NOWORK_COUNT = 0x014
+NODE_READ_COUNT = 0x015
+
+COUNTERS = (PROBE_COUNT, RESULT_COUNT, STEAL_COUNT, NOWORK_COUNT, NODE_READ_COUNT)
+LATE_COUNTERS = (STEAL_COUNT, NOWORK_COUNT, NODE_READ_COUNT)
+REGISTER_MASKS = {LANE_ENABLE: 0xF, QUEUE_THRESHOLD: 0xFF, CHAIN_THRESHOLD: 0x7FF}
+REGISTER_RESETS = {LANE_ENABLE: 0xF, QUEUE_THRESHOLD: 8, CHAIN_THRESHOLD: 4}
+
+
+class Registers:
+    """The register map, one core_clk cycle at a time.  A write or a read
+    acts in the cycle in which the core takes it.  Probes and results count
+    at the end of their cycle.  Donations, no-work replies and node reads are
+    summed into a register first and count one cycle later.  A counter clear
+    zeroes the counters and those sums at the end of its cycle, so the
+    counters hold exactly the events of the cycles after it.  STATUS is not
+    modelled."""
+
+    def __init__(self):
+        self.values = dict(REGISTER_RESETS)
+        self.core_reset()
+
+    def core_reset(self):
+        self.counts = dict.fromkeys(COUNTERS, 0)
+        self.sums = dict.fromkeys(LATE_COUNTERS, 0)
+
+    def cfg_reset(self):
+        self.values = dict(REGISTER_RESETS)
+
+    def read(self, address):
+        if address == STATUS:
+            raise ValueError("STATUS is not modelled")
+        if address in self.values:
+            return self.values[address]
+        return self.counts.get(address, 0)
+
+    def write(self, address, data):
+        """Returns whether the write clears the counters."""
+        if address in REGISTER_MASKS:
+            self.values[address] = data & REGISTER_MASKS[address]
+        return address == COUNTER_CLEAR and bool(data & 1)
+
+    def cycle(self, probes=0, results=0, steals=0, noworks=0, node_reads=0, clear=False):
+        """The end of one cycle, with the events that reach the counters in it."""
+        if clear:
+            self.core_reset()
+            return
+        self.counts[PROBE_COUNT] = (self.counts[PROBE_COUNT] + probes) & MASK32
+        self.counts[RESULT_COUNT] = (self.counts[RESULT_COUNT] + results) & MASK32
+        for address in LATE_COUNTERS:
+            self.counts[address] = (self.counts[address] + self.sums[address]) & MASK32
+        self.sums = {STEAL_COUNT: steals, NOWORK_COUNT: noworks, NODE_READ_COUNT: node_reads}
+
+
 # ---------------------------------------------------------------- tables
 
 class Table:
