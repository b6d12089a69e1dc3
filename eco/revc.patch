diff --git design.json design.json
index bd00321..2093eb0 100644
--- a/design.json
+++ b/design.json
@@ -58,14 +58,14 @@
       "+case=workload +test=play",
       "+case=erasure +test=play +eq_rate=50 +dec_rate=50 +seed=2",
       "+case=erasure_pruning +test=play",
-      "+case=al1 +test=play +eq_rate=80 +dec_rate=60 +seed=3",
+      "+case=al1_flagged +test=play +eq_rate=80 +dec_rate=60 +seed=3",
       "+case=erasure_void +test=play",
       "+case=erasure_last +test=play +cuts=2",
-      "+case=hold2 +test=play +cuts=1",
+      "+case=hold2_flagged +test=play +cuts=1",
       "+case=erasure_reset +test=erased_reset",
-      "+case=reset +test=ring_reset",
+      "+case=erasure_enable +test=ring_reset",
       "+case=reset +test=min_reset +seed=5",
-      "+case=reset +alt=reconfig +test=sweep",
+      "+case=reset +alt=reconfig_erased +test=sweep",
       "+case=erasure_commit +test=play"
     ]
   },
diff --git model/gen_cases.py model/gen_cases.py
index c9fb60c..f0a66e4 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -10,8 +10,8 @@ from scmb_model import (
     Combiner, Config, ModelError, SimpleCombiner, bundle_of_cce, cce_llr_position, config_ops, encode_op,
     expect_word, hashed_candidates, make_beat, op_word, reference_config, release_timeline, require, run_ops,
     ID_VALUE, LLRS_PER_CCE, OP_BEAT, OP_COMMIT, OP_COMMIT_LOAD, OP_COMMIT_REQUEST, OP_DEC_HOLD, OP_DRAIN, OP_END,
-    OP_GAP, OP_PASS_SNAPSHOT, OP_RING_WRITE, OP_STATUS, REG_COMMITS, REG_CORESET, REG_ID, REG_OCCASIONS, REG_PRUNED,
-    REG_RELEASED, REG_REPETITION, REG_REQUANT, REG_TRUNCATED,
+    OP_GAP, OP_PASS_SNAPSHOT, OP_RING_RESET, OP_RING_WRITE, OP_STATUS, REG_COMMITS, REG_CORESET, REG_CTRL, REG_ID,
+    REG_OCCASIONS, REG_PRUNED, REG_RELEASED, REG_REPETITION, REG_REQUANT, REG_TRUNCATED,
 )
 
 REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
@@ -562,9 +562,10 @@ def main():
 
 # ERASED OCCASIONS
 # Each case below is a base case with erased occasions. Bit 63 is set on the first beat of every erased occasion
-# and at random on later beats of any occasion, where it must be ignored.
+# and at random on later beats of any occasion, where it must be ignored. Every CTRL write of these cases sets the
+# erasure enable.
 
-def erase_occasions(ops, erased, seed):
+def flag_occasions(ops, flagged, seed):
     rng = random.Random(seed)
     beats = None
     occasion = 0
@@ -576,7 +577,7 @@ def erase_occasions(ops, erased, seed):
         elif op == OP_BEAT:
             require(beats, "beat before the CORESET size is known")
             if position == 0:
-                flag = occasion in erased
+                flag = occasion in flagged
             else:
                 flag = rng.random() < 0.25
             data = (data & ~(1 << 63)) | (int(flag) << 63)
@@ -585,10 +586,19 @@ def erase_occasions(ops, erased, seed):
                 position = 0
                 occasion += 1
         result.append((op, arg, data))
-    require(occasion > max(erased), "an erased occasion is beyond the case")
+    require(occasion > max(flagged), "a flagged occasion is beyond the case")
     return result
 
 
+def with_erasure(ops, enable):
+    return [(op, arg, (data & ~2) | (enable << 1)) if op == OP_RING_WRITE and arg == REG_CTRL else (op, arg, data)
+            for op, arg, data in ops]
+
+
+def erase_occasions(ops, erased, seed):
+    return with_erasure(flag_occasions(ops, erased, seed), 1)
+
+
 def erased_passes(lanes, ops):
     model = Combiner(lanes)
     run_ops(model, ops)
@@ -755,5 +765,116 @@ CASES.update({
 })
 
 
+# ERASURE ENABLE
+# With the enable 0 a flagged case must give its base case's stream and counters, and with it 1 the flags must
+# change the stream, so that the case tells the two apart.
+
+def stream_of(lanes, ops):
+    model = Combiner(lanes)
+    run_ops(model, ops)
+    return model.output, model.counters
+
+
+def flagged_base(lanes, name, seed):
+    """A base case with bit 63 set on every first beat and at random on the others, and the enable 0."""
+    ops, exact = CASES[name](lanes)
+    _, model = erased_passes(lanes, ops)
+    flagged = flag_occasions(ops, set(range(model.pass_count)), seed)
+    require(stream_of(lanes, flagged) == stream_of(lanes, ops), name + "_flagged: differs from the base case")
+    require(stream_of(lanes, with_erasure(flagged, 1))[0] != stream_of(lanes, ops)[0],
+            name + "_flagged: the flags change nothing with the enable set")
+    return flagged, exact
+
+
+def case_reconfig_erased(lanes):
+    """The reconfiguration case with the last repetition of its first start erased, the second occasion, which
+    the reset sweep plays as its first release."""
+    ops, exact = case_reconfig(lanes)
+    ops = erase_occasions(ops, {1}, 823)
+    records, _ = erased_passes(lanes, ops)
+    require(records[0]["pass"] == 1 and records[0]["release"], "reconfig_erased: no release in the erased pass")
+    return ops, exact
+
+
+def case_erasure_enable(lanes):
+    """The enable turned on and off by commits between occasions. The first configuration has it set, and a
+    write of CTRL without a commit leaves the next erasure in force. The second clears it, and its flagged
+    occasions combine while the third's registers, enable set, are written and its commit is requested after a
+    pass start, so that one more first beat is taken while the commit is pending. A ring reset in the third's
+    traffic clears CTRL, and erasures go on until the next commit, which loads the enable 0. CTRL is read back
+    as 0x03, 0x01, 0x01 and 0x02."""
+    first = Config(enable=1, erasure=1, dur=2, rb12=1, interleaved=1, size_code=0, n_shift=1, reps=2, period=2,
+                   rq_shift=1)
+    for c, (code, cce) in enumerate([(0, 0), (0, 3), (1, 0), (1, 2), (2, 0)]):
+        first.cand_en[c], first.cand_al[c], first.cand_first[c] = 1, code, cce
+    second = Config(enable=1, dur=2, rb12=1, interleaved=0, reps=2, period=1, rq_shift=2)
+    for c, (code, cce) in enumerate([(0, 1), (0, 2), (1, 2), (2, 0)]):
+        second.cand_en[c + 5], second.cand_al[c + 5], second.cand_first[c + 5] = 1, code, cce
+    third = Config(enable=1, erasure=1, dur=1, rb12=2, interleaved=1, size_code=0, n_shift=3, reps=2, period=2,
+                   rq_shift=0)
+    for c, (code, cce) in enumerate([(0, 1), (1, 0), (1, 2), (2, 0), (0, 2)]):
+        third.cand_en[c + 9], third.cand_al[c + 9], third.cand_first[c + 9] = 1, code, cce
+    fourth = Config(**{**first.__dict__, "erasure": 0})
+    require(len({cfg.beats for cfg in (first, second, third, fourth)}) == 1, "erasure_enable: occasion sizes differ")
+    source = uniform_llrs(random.Random(824))
+    flagged = set()
+    occasion = [0]
+
+    def run(cfg, count, flags=()):
+        ops = traffic(cfg, lanes, source, count, first=occasion[0], exact=False)
+        flagged.update(occasion[0] + n for n in flags)
+        occasion[0] += count
+        return ops
+
+    def split_at(cfg, beats, inserted, flag):
+        head, tail = split_occasion(occasion_ops(cfg, occasion[0], slot_number(occasion[0]), source, 0), beats)
+        if flag:
+            flagged.add(occasion[0])
+        occasion[0] += 1
+        return head + inserted + tail + [encode_op(OP_GAP, 0, RELEASE_GAP)]
+
+    # on, and a CTRL write with no commit
+    ring = {}
+    ops = changed_writes(first, ring) + [encode_op(OP_COMMIT)]
+    ops += run(first, 4, flags=(1, 2)) + status_ops([REG_CTRL])
+    ops += [encode_op(OP_RING_WRITE, REG_CTRL, 0x01)]
+    ring[REG_CTRL] = 0x01
+    ops += run(first, 2, flags=(1,)) + status_ops([REG_CTRL])
+
+    # off by a commit, the next configuration written and requested during traffic
+    ops += changed_writes(second, ring) + [encode_op(OP_COMMIT)]
+    ops += run(second, 3, flags=(0, 1, 2)) + changed_writes(third, ring)
+    ops += run(second, 1, flags=(0,)) + split_at(second, 40, [encode_op(OP_COMMIT_REQUEST)], True)
+    ops += run(second, 1, flags=(0,))
+
+    # on, then a ring reset in mid-occasion
+    ops += run(third, 2, flags=(1,)) + split_at(third, 20, [encode_op(OP_RING_RESET)], False)
+    ops += run(third, 3, flags=(0, 1))
+
+    # off by the first commit after the ring reset
+    ops += [encode_op(OP_DRAIN)] + changed_writes(fourth, {}) + [encode_op(OP_COMMIT)]
+    ops += run(fourth, 4, flags=(0, 1, 2, 3))
+    ops += status_ops(STATUS_ALL + [REG_CTRL, REG_CORESET])
+    ops += [encode_op(OP_RING_WRITE, REG_CTRL, 0xFE)] + status_ops([REG_CTRL])
+    ops = flag_occasions(ops, flagged, 825)
+
+    records, model = erased_passes(lanes, ops)
+    erased = [(record["occasion"], bool(record["release"])) for record in records]
+    require(erased == [(1, True), (2, False), (5, True), (1, True), (3, True), (4, False)],
+            "erasure_enable: erased passes are not the planned ones (%s)" % erased)
+    output = stream_of(lanes, ops)[0]
+    require(stream_of(lanes, with_erasure(ops, 0))[0] != output, "erasure_enable: the erasures change nothing")
+    require(stream_of(lanes, with_erasure(ops, 1))[0] != output, "erasure_enable: the cleared enable changes nothing")
+    return ops, False
+
+
+CASES.update({
+    "al1_flagged": lambda lanes: flagged_base(lanes, "al1", 821),
+    "hold2_flagged": lambda lanes: flagged_base(lanes, "hold2", 822),
+    "reconfig_erased": case_reconfig_erased,
+    "erasure_enable": case_erasure_enable,
+})
+
+
 if __name__ == "__main__":
     sys.exit(main())
diff --git model/scmb_model.py model/scmb_model.py
index 1da69b5..46af60a 100644
--- a/model/scmb_model.py
+++ b/model/scmb_model.py
@@ -30,6 +30,7 @@ OP_STATUS = 0x06
 OP_DEC_HOLD = 0x07
 OP_COMMIT_REQUEST = 0x08
 OP_COMMIT_LOAD = 0x09
+OP_RING_RESET = 0x0A
 OP_PASS_SNAPSHOT = 0x0B
 
 # REGISTER ADDRESSES
@@ -48,6 +49,7 @@ REG_PRUNED = 0x54
 REG_TRUNCATED = 0x56
 REG_COMMITS = 0x57
 ID_VALUE = 0x5C
+CTRL_BITS = 0x03
 
 
 class ModelError(Exception):
@@ -86,6 +88,7 @@ def pack_llrs(values):
 @dataclass
 class Config:
     enable: int = 0
+    erasure: int = 0
     dur: int = 0
     rb12: int = 0
     interleaved: int = 0
@@ -144,13 +147,14 @@ class Config:
         for c in range(CANDIDATES):
             writes.append((REG_CANDIDATE + 2 * c, self.cand_first[c] | (self.cand_en[c] << 7)))
             writes.append((REG_CANDIDATE + 2 * c + 1, self.cand_al[c]))
-        writes.append((REG_CTRL, self.enable))
+        writes.append((REG_CTRL, self.enable | (self.erasure << 1)))
         return writes
 
     @classmethod
     def from_registers(cls, regs):
         cfg = cls()
         cfg.enable = regs[REG_CTRL] & 1
+        cfg.erasure = (regs[REG_CTRL] >> 1) & 1
         cfg.dur = regs[REG_CORESET] & 3
         cfg.rb12 = (regs[REG_CORESET] >> 4) & 7
         cfg.interleaved = regs[REG_INTERLEAVE] & 1
@@ -532,7 +536,13 @@ class Combiner:
     def ring_write(self, address, value):
         require(address != REG_ID and address < 0x40, "write to a read-only register")
         if not self.commit_pending:
-            self.ring[address] = value & 0xFF
+            self.ring[address] = value & (CTRL_BITS if address == REG_CTRL else 0xFF)
+
+    # The core keeps its configuration through a ring reset.
+    def ring_reset(self):
+        require(not self.commit_pending, "ring reset while a commit is pending")
+        self.ring = [0] * 256
+        self.ring[REG_ID] = ID_VALUE
 
     def idle(self):
         live = any(entry.live for entry in self.table.values())
@@ -563,7 +573,7 @@ class Combiner:
         w = self.beat_index
         if w == 0:
             self.slot_index = (data >> 52) & 0x7FF
-            self.erased = bool(data >> 63)
+            self.erased = bool(data >> 63) and bool(cfg.erasure)
         half = 128 * (self.ingress_occasion % 2)
         position = buffer_position(cfg, w)
         require(position // BUFFER_MACROS < 128, "occasion beyond its buffer half")
@@ -775,7 +785,11 @@ class SimpleCombiner:
 
     def ring_write(self, address, value):
         if not self.pending:
-            self.ring[address] = value & 0xFF
+            self.ring[address] = value & (CTRL_BITS if address == REG_CTRL else 0xFF)
+
+    def ring_reset(self):
+        require(not self.pending, "ring reset while a commit is pending")
+        self.ring = [0] * 256
 
     def commit(self):
         self.pending = True
@@ -819,7 +833,7 @@ class SimpleCombiner:
     def beat(self, data):
         if not self.stream:
             self.slot_index = (data >> 52) & 0x7FF
-            self.erased = bool(data >> 63)
+            self.erased = bool(data >> 63) and bool(self.config.erasure)
         self.stream.extend(llrs_of_word(data))
         cfg = self.config
         if len(self.stream) == 8 * max(cfg.dur - 1, 1) * cfg.symbol_words:
@@ -908,6 +922,8 @@ def run_ops(model, ops):
             model.commit()
         elif op == OP_BEAT:
             event = model.beat(data)
+        elif op == OP_RING_RESET:
+            model.ring_reset()
         elif op == OP_STATUS:
             event = ("status", dict(model.counters), list(model.ring))
         events.append(event)
diff --git model/selftest.py model/selftest.py
index ca84a30..91bde52 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -10,8 +10,8 @@ import gen_cases
 from constants import L_REL
 from scmb_model import (
     Combiner, Config, Layout, ModelError, SimpleCombiner, config_ops, encode_op, reference_config,
-    release_timeline, require, run_ops, word_phases, MAX_K, OP_COMMIT_REQUEST, OP_DRAIN, OP_END, OP_RING_WRITE,
-    REG_REQUANT,
+    release_timeline, require, run_ops, word_phases, MAX_K, OP_COMMIT, OP_COMMIT_REQUEST, OP_DRAIN, OP_END,
+    OP_RING_RESET, OP_RING_WRITE, REG_CTRL, REG_REQUANT,
     SUPPORTED_LANES,
 )
 
@@ -160,6 +160,29 @@ def check_commit_one_symbol():
     require(model.counters["commits"] == 2 and model.config.reps == 1, "pending commit never loaded")
 
 
+# ERASURE ENABLE
+
+def check_erasure_enable():
+    ops = reference_ops(16)
+    flagged = gen_cases.flag_occasions(ops, set(range(7)), 31)
+    plain, _ = compare(ops, 16)
+    ignored, _ = compare(flagged, 16)
+    require(ignored.output == plain.output and ignored.counters == plain.counters,
+            "flags change the stream with the enable 0")
+    erased, _ = compare(gen_cases.with_erasure(flagged, 1), 16)
+    require(erased.output != plain.output and erased.counters["released"] == 0,
+            "flags on every occasion leave a release with the enable 1")
+
+    # register bits, commit and ring reset
+    model = Combiner(16)
+    run_ops(model, config_ops(reference_config()) + [encode_op(OP_RING_WRITE, REG_CTRL, 0xFF), encode_op(OP_COMMIT)])
+    require(model.ring[REG_CTRL] == 0x03 and model.config.erasure == 1, "CTRL bits or their commit")
+    run_ops(model, [encode_op(OP_RING_WRITE, REG_CTRL, 0x01)])
+    require(model.config.erasure == 1, "a CTRL write took effect without a commit")
+    run_ops(model, [encode_op(OP_RING_WRITE, REG_CTRL, 0x03), encode_op(OP_RING_RESET)])
+    require(model.ring[REG_CTRL] == 0 and model.config.erasure == 1, "ring reset and the committed enable")
+
+
 # STORE SIZE
 
 def blocks_config(dur, k_total):
@@ -226,15 +249,24 @@ def check_random(index):
         source = gen_cases.faded_llrs(cfg, rng, occasions)
     ops = config_ops(cfg) + gen_cases.traffic(cfg, lanes, source, occasions)
     ops += [encode_op(OP_DRAIN), encode_op(OP_END)]
+
+    # A random enable and random flags, kept apart from the draws above so that the configurations stay as they were
+    flags = random.Random(2000 + index)
+    enable = flags.randint(0, 1)
+    flagged = {n for n in range(occasions) if flags.random() < 0.3} | {occasions - 1}
+    plain, _ = compare(ops, lanes)
+    ops = gen_cases.with_erasure(gen_cases.flag_occasions(ops, flagged, 3000 + index), enable)
     model, events = compare(ops, lanes)
+    require(enable or model.output == plain.output, "flags change the stream with the enable 0")
     timeline = release_timeline(ops, events, 1.0)
     require(not timeline["cut"], "release cut without a held decoder")
     require(not any(timeline["phase_a_late"]), "phase A still running at the last beat")
     require(set(timeline["combine"]) == {layout.combine_cycles()}, "combine count varies")
-    return "%2d lanes dur %d rb12 %d %s K %2d rows %3d R %d P %d  pruned %3d released %3d combine %3d" % (
+    return "%2d lanes dur %d rb12 %d %s K %2d rows %3d R %d P %d  pruned %3d released %3d combine %3d%s" % (
         lanes, cfg.dur, cfg.rb12, "ilv%d" % cfg.interleaver_size if cfg.interleaved else "flat",
         layout.k_total, layout.rows_a + layout.rows_b, cfg.reps, cfg.period,
-        model.counters["pruned"], model.counters["released"], layout.combine_cycles())
+        model.counters["pruned"], model.counters["released"], layout.combine_cycles(),
+        "  erased %d" % len(flagged) if enable else "")
 
 
 # CASE FILES
@@ -274,7 +306,8 @@ def check_cases_current():
 def main():
     checks = [("phases", check_phases), ("reference", check_reference), ("combine", check_combine_goal),
               ("store limit", check_store_limit),
-              ("commit", check_commit_pending), ("commit dur 1", check_commit_one_symbol)]
+              ("commit", check_commit_pending), ("commit dur 1", check_commit_one_symbol),
+              ("erasure enable", check_erasure_enable)]
     checks += [("random %d" % i, lambda i=i: check_random(i)) for i in range(RANDOM_CONFIGS)]
     checks.append(("case files", check_cases_current))
     passed = failed = 0
diff --git rtl/scmb_ingress.sv rtl/scmb_ingress.sv
index 1ae0d05..3bf31c0 100644
--- a/rtl/scmb_ingress.sv
+++ b/rtl/scmb_ingress.sv
@@ -211,13 +211,16 @@ module scmb_ingress
   logic [1:0]       complete;
   logic [1:0]       b_time;
   logic [1:0][10:0] slot_index;
-  logic [1:0]       erased;      // sideband bit 63 of the first beat
+  logic [1:0]       erased;      // sideband bit 63 of the first beat, while enabled
   logic             pass_half;
 
+  // The erasure enable gates the flag as it is taken, so the flags and all
+  // that reads them are unchanged. A commit loads only while no occasion is
+  // buffered, so every flag is taken under the enable of its configuration.
   always_ff @(posedge clk) begin
     if (pin_valid && pin_first) begin
       slot_index[pin_half] <= pin_data[62:52];
-      erased[pin_half]     <= pin_data[63];
+      erased[pin_half]     <= pin_data[63] && cfg.erasure_enable;
     end
   end
 
diff --git rtl/scmb_pkg.sv rtl/scmb_pkg.sv
index 9eef070..22d342e 100644
--- a/rtl/scmb_pkg.sv
+++ b/rtl/scmb_pkg.sv
@@ -13,6 +13,7 @@ package scmb_pkg;
 
   // CONFIGURATION
   typedef struct packed {
+    logic                   erasure_enable;  // CTRL bit 1, first so that older fields keep their bits
     logic                   enable;
     logic [1:0]             dur;          // CORESET symbols, 1..3
     logic [2:0]             rb12;         // N_RB / 12, 1..6
diff --git rtl/scmb_ring_node.sv rtl/scmb_ring_node.sv
index d08818f..775546a 100644
--- a/rtl/scmb_ring_node.sv
+++ b/rtl/scmb_ring_node.sv
@@ -98,7 +98,8 @@ module scmb_ring_node
     end else if (config_write) begin
       case (address)
         ADDR_CTRL: begin
-          config_q.enable <= ring_in_data[0];
+          config_q.enable         <= ring_in_data[0];
+          config_q.erasure_enable <= ring_in_data[1];
         end
         ADDR_CORESET: begin
           config_q.dur  <= ring_in_data[1:0];
@@ -184,7 +185,7 @@ module scmb_ring_node
     read_data = 8'h00;
     case (address)
       ADDR_ID:       read_data = ID_VALUE;
-      ADDR_CTRL:     read_data = {7'd0, config_q.enable};
+      ADDR_CTRL:     read_data = {6'd0, config_q.erasure_enable, config_q.enable};
       ADDR_CORESET:  read_data = {1'b0, config_q.rb12, 2'd0, config_q.dur};
       ADDR_ILV:      read_data = {5'd0, config_q.ilv_size, config_q.interleaved};
       ADDR_SHIFT:    read_data = {2'd0, config_q.n_shift};
diff --git tb/scmb_tb.sv tb/scmb_tb.sv
index d0f9557..619865a 100644
--- a/tb/scmb_tb.sv
+++ b/tb/scmb_tb.sv
@@ -18,6 +18,7 @@ module scmb_tb;
   localparam logic [7:0] OP_DEC_HOLD = 8'h07;
   localparam logic [7:0] OP_COMMIT_REQUEST = 8'h08;
   localparam logic [7:0] OP_COMMIT_LOAD = 8'h09;
+  localparam logic [7:0] OP_RING_RESET = 8'h0a;
   localparam logic [7:0] OP_PASS_SNAPSHOT = 8'h0b;
   localparam logic [7:0] BEAT_EXACT = 8'h01;   // on an occasion's last beat, its combine count is exact
   localparam logic [7:0] COMMIT_LATE = 8'h02;  // some pass of this configuration must end phase A after its last beat
@@ -38,6 +39,7 @@ module scmb_tb;
   localparam logic [7:0] REG_PRUNED = 8'h54;
   localparam logic [7:0] REG_COMMITS = 8'h57;
   localparam logic [7:0] ID_VALUE = 8'h5c;
+  localparam logic [7:0] CTRL_BITS = 8'h03;     // enable and erasure enable
 
   localparam int COMBINE_LIMIT = 230;
   localparam int LATENCY_LIMIT = 7;
@@ -203,6 +205,7 @@ module scmb_tb;
   logic [7:0] epoch_coreset = '0;
   int        epoch_reps [int];
   int        epoch_period [int];
+  logic      epoch_erasure [int];      // committed erasure enable
   logic      epoch_checked [int];      // configurations around a commit during traffic
   int        started_before_request [int];
   int        slot_epoch [int];
@@ -450,7 +453,8 @@ module scmb_tb;
     if (beat_in_occasion == 0) begin
       slot_epoch[int'(data[62:52])] = epoch;
       slot_occasion[int'(data[62:52])] = occasions_in_epoch;
-      occasion_erased[occasion_key(epoch, occasions_in_epoch)] = data[63];
+      occasion_erased[occasion_key(epoch, occasions_in_epoch)] = data[63] && epoch_erasure.exists(epoch) &&
+                                                                  epoch_erasure[epoch];
       occasions_in_epoch++;
     end
     if (first_beat_hold) begin
@@ -716,7 +720,7 @@ module scmb_tb;
     logic [7:0] unused;
     ring_access(CMD_WRITE, address, data, unused);
     if (address != REG_COMMIT && address != REG_SNAPSHOT && !commit_busy)
-      ring_mirror[address] = data;
+      ring_mirror[address] = (address == REG_CTRL) ? (data & CTRL_BITS) : data;
   endtask
 
   task automatic ring_read(logic [7:0] address, output logic [7:0] value);
@@ -776,6 +780,7 @@ module scmb_tb;
     epoch_coreset = ring_mirror[REG_CORESET];
     epoch_reps[epoch] = int'(ring_mirror[REG_REPETITION][3:0]);
     epoch_period[epoch] = int'(ring_mirror[REG_REPETITION][7:4]);
+    epoch_erasure[epoch] = ring_mirror[REG_CTRL][1];
   endtask
 
   // COMMIT DURING TRAFFIC
@@ -1016,8 +1021,14 @@ module scmb_tb;
   endtask
 
   task automatic check_ring_defaults();
-    logic [7:0] value;
     ring_acquire();
+    read_ring_defaults();
+    ring_release();
+  endtask
+
+  // The caller holds the ring.
+  task automatic read_ring_defaults();
+    logic [7:0] value;
     for (int address = 0; address < 8'h60; address++) begin
       // mapped registers only
       if (address == 8'h07 || (address > 8'h11 && address < 8'h20) || (address > 8'h41 && address < 8'h50) ||
@@ -1027,7 +1038,6 @@ module scmb_tb;
       if (value != ((address == REG_ID) ? ID_VALUE : 8'h00))
         fail($sformatf("register %02h reads %02h after ring reset", address, value));
     end
-    ring_release();
   endtask
 
   // CORE TRAFFIC
@@ -1114,6 +1124,13 @@ module scmb_tb;
           wait_beats_done();
           commit_load_point(slot, int'(op[31:0]));
         end
+        OP_RING_RESET: begin
+          await_commit_done();
+          ring_acquire();
+          fork
+            ring_reset_in_case();
+          join_none
+        end
         OP_PASS_SNAPSHOT: begin
           wait_beats_done();
           await_commit_done();
@@ -1140,6 +1157,13 @@ module scmb_tb;
     return op_count(slot);
   endfunction
 
+  function automatic logic has_op(int slot, logic [7:0] code);
+    for (int i = 0; i < op_count(slot); i++)
+      if (op_at(slot, i)[79:72] == code)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
   function automatic int exact_marks(int slot);
     int total = 0;
     for (int i = 0; i < op_count(slot); i++)
@@ -1260,7 +1284,7 @@ module scmb_tb;
     frames_before = rx_frames;
     if (write_during) begin
       @(negedge ring_clk);
-      send_frame(HOP_HERE, CMD_WRITE, REG_CTRL, 8'h01);
+      send_frame(HOP_HERE, CMD_WRITE, REG_CTRL, CTRL_BITS);
     end
     while (ring_cycle < start + length)
       @(posedge ring_clk);
@@ -1346,7 +1370,7 @@ module scmb_tb;
       op = op_at(slot, i);
       if (op[79:72] != OP_BEAT)
         continue;
-      if (per_occasion != 0 && beat % per_occasion == 0 && op[63])
+      if (per_occasion != 0 && beat % per_occasion == 0 && op[63] && case_register(slot, REG_CTRL)[1])
         return beat_op_index(slot, beat + per_occasion - 1);
       beat++;
     end
@@ -1391,12 +1415,25 @@ module scmb_tb;
     check_ring_defaults();
   endtask
 
+  // Started by the case's own ring reset operation, which has taken the ring. Beats go on meanwhile.
+  task automatic ring_reset_in_case();
+    @(negedge ring_clk);
+    $display("NOTE cycle %0d: ring reset at beat %0d of an occasion", cycle, beat_in_occasion);
+    ring_reset(RING_RESET_MIN + 4, 1'b1);
+    read_ring_defaults();
+    ring_release();
+  endtask
+
   task automatic test_ring_reset();
-    fork
+    if (has_op(0, OP_RING_RESET))
       run_case(0);
-      ring_reset_in_traffic(beats_accepted + beat_total(0) / 2, RING_RESET_MIN + 4);
-    join
+    else
+      fork
+        run_case(0);
+        ring_reset_in_traffic(beats_accepted + beat_total(0) / 2, RING_RESET_MIN + 4);
+      join
     abandoned_write(REG_REQUANT, 8'h03);
+    abandoned_write(REG_CTRL, ring_mirror[REG_CTRL] ^ CTRL_BITS);
   endtask
 
   // A run cannot ask the simulator for random initial values, so the first resets come after a random number of
