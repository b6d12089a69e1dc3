diff --git a/design.json b/design.json
index 127c8dc..d6a6f49 100644
--- a/design.json
+++ b/design.json
@@ -56,17 +56,17 @@
     "seconds": 40,
     "plusargs": [
       "+case=workload +test=play",
-      "+case=workload +test=play +eq_rate=50 +dec_rate=50 +seed=2",
-      "+case=pruning +test=play",
+      "+case=erasure +test=play +eq_rate=50 +dec_rate=50 +seed=2",
+      "+case=erasure_pruning +test=play",
       "+case=al1 +test=play +eq_rate=80 +dec_rate=60 +seed=3",
-      "+case=reconfig +test=play",
-      "+case=hold1 +test=play +cuts=0",
+      "+case=erasure_void +test=play",
+      "+case=erasure_last +test=play +cuts=0",
       "+case=hold2 +test=play +cuts=1",
-      "+case=reset +test=core_reset",
+      "+case=erasure_reset +test=erased_reset",
       "+case=reset +test=ring_reset",
       "+case=reset +test=min_reset +seed=5",
       "+case=reset +alt=reconfig +test=sweep",
-      "+case=commit_live +test=play"
+      "+case=erasure_commit +test=play"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 35303a0..4889f7e 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -560,5 +560,127 @@ def main():
     return 0
 
 
+# ERASED OCCASIONS
+# Each case below is a base case with erased occasions. Bit 63 is set on the first beat of every erased occasion
+# and at random on later beats of any occasion, where it must be ignored.
+
+def erase_occasions(ops, erased, seed):
+    rng = random.Random(seed)
+    beats = None
+    occasion = 0
+    position = 0
+    result = []
+    for op, arg, data in ops:
+        if op == OP_RING_WRITE and arg == REG_CORESET:
+            beats = (data & 3) * 27 * ((data >> 4) & 7)
+        elif op == OP_BEAT:
+            require(beats, "beat before the CORESET size is known")
+            if position == 0:
+                flag = occasion in erased
+            else:
+                flag = rng.random() < 0.25
+            data = (data & ~(1 << 63)) | (int(flag) << 63)
+            position += 1
+            if position == beats:
+                position = 0
+                occasion += 1
+        result.append((op, arg, data))
+    require(occasion > max(erased), "an erased occasion is beyond the case")
+    return result
+
+
+def erased_passes(lanes, ops):
+    model = Combiner(lanes)
+    run_ops(model, ops)
+    return [record for record in model.pass_log if record["erased"]], model
+
+
+def case_erasure(lanes):
+    """The workload with one erased occasion. It is the last repetition of the first start and the first of the
+    fourth."""
+    ops, exact = case_workload(lanes)
+    ops = erase_occasions(ops, {3}, 811)
+    records, _ = erased_passes(lanes, ops)
+    require(records[0]["release"] and records[0]["opened"] is not None, "erasure: no release or start in the erased pass")
+    return ops, exact
+
+
+def case_erasure_pruning(lanes):
+    """The pruning case with two erased occasions, in which live hypotheses are pruned."""
+    ops, exact = case_pruning(lanes)
+    ops = erase_occasions(ops, {2, 5}, 812)
+    records, model = erased_passes(lanes, ops)
+    require(all(record["pruned"] for record in records), "erasure_pruning: an erased pass prunes nothing")
+    require(model.counters["released"] >= 4, "erasure_pruning: too few releases")
+    return ops, exact
+
+
+def case_erasure_void(lanes):
+    """The reconfiguration case after four occasions of a configuration with no candidate, whose starts leave every
+    slot at its deadline with no repetition and nothing live. In the first configuration the last repetition of the
+    first start and every repetition of the second are erased, and in the one-symbol configuration the last
+    repetition of the first start."""
+    ops, exact = case_reconfig(lanes)
+    empty = Config(enable=1, dur=1, rb12=6, reps=1, period=1)
+    prefix = config_ops(empty) + traffic(empty, lanes, uniform_llrs(random.Random(817)), 4, exact=False)
+    ops = prefix + ops
+    _, model = erased_passes(lanes, ops)
+    first = model.pass_log[4]["layout"]
+    starts = [record["pass"] for record in model.pass_log if record["layout"] is first and record["opened"] is not None]
+    erased = {starts[0] + first.cfg.reps - 1} | set(range(starts[1], starts[1] + first.cfg.reps))
+    single = [record for record in model.pass_log[4:] if record["layout"].cfg.dur == 1 and record["opened"] is not None]
+    last = single[0]["pass"] + single[0]["layout"].cfg.reps - 1
+    ops = erase_occasions(ops, erased | {last}, 813)
+    records, _ = erased_passes(lanes, ops)
+    require(any(reps == 0 for record in records for (_, _, reps) in record["pruned"]),
+            "erasure_void: no start closes with every repetition erased")
+    require(records[0]["release"], "erasure_void: no release after the first erased occasion")
+    require(records[-1]["pass"] == last and records[-1]["release"], "erasure_void: no release after an erased last "
+            "repetition of a one-symbol CORESET")
+    return ops, exact
+
+
+def case_erasure_last(lanes):
+    """The first hold case with the first and the last repetition of its third start erased."""
+    ops, exact = case_hold(lanes, 1)
+    ops = erase_occasions(ops, {2, 5}, 814)
+    records, _ = erased_passes(lanes, ops)
+    require(records[0]["opened"] is not None and records[-1]["release"],
+            "erasure_last: the erased occasions are not the first and the last repetition of a start")
+    return ops, exact
+
+
+def case_erasure_commit(lanes):
+    """The commit case with an erased occasion while a commit is pending in the first and in the third
+    configuration, and the only repetition of the start in the fourth, with R = 1, erased."""
+    ops, exact = case_commit_live(lanes)
+    ops = erase_occasions(ops, {4, 14, 17}, 816)
+    records, _ = erased_passes(lanes, ops)
+    require(any(reps == 0 for record in records for (_, _, reps) in record["pruned"]),
+            "erasure_commit: the start with R = 1 is not closed as erased")
+    return ops, exact
+
+
+def case_erasure_reset(lanes):
+    """The workload with two erased occasions. The core reset is asserted in the pass of the first of them, and
+    later while idle after an odd number of combined passes, when every lane's select is set and the two banks
+    hold different sums."""
+    ops, exact = case_workload(lanes)
+    ops = erase_occasions(ops, {3, 4}, 815)
+    records, model = erased_passes(lanes, ops)
+    require((model.pass_count - len(records)) % 2 == 1, "erasure_reset: an even number of combined passes")
+    return ops, exact
+
+
+CASES.update({
+    "erasure": case_erasure,
+    "erasure_pruning": case_erasure_pruning,
+    "erasure_void": case_erasure_void,
+    "erasure_last": case_erasure_last,
+    "erasure_commit": case_erasure_commit,
+    "erasure_reset": case_erasure_reset,
+})
+
+
 if __name__ == "__main__":
     sys.exit(main())
diff --git a/model/scmb_model.py b/model/scmb_model.py
index 443a436..8e92808 100644
--- a/model/scmb_model.py
+++ b/model/scmb_model.py
@@ -508,6 +508,9 @@ class Combiner:
         self.ingress_occasion = 0
         self.beat_index = 0
         self.slot_index = 0
+        self.erased = False
+        self.combined_pass = -1
+        self.combined_slot_index = 0
         self.buffer = [[None] * BUFFER_DEPTH for _ in range(BUFFER_MACROS)]
         self.occasion_words = set()
         self.banks = [[[None] * 512 for _ in range(2)] for _ in range(lanes)]
@@ -559,6 +562,7 @@ class Combiner:
         w = self.beat_index
         if w == 0:
             self.slot_index = (data >> 52) & 0x7FF
+            self.erased = bool(data >> 63)
         half = 128 * (self.ingress_occasion % 2)
         position = buffer_position(cfg, w)
         require(position // BUFFER_MACROS < 128, "occasion beyond its buffer half")
@@ -625,7 +629,7 @@ class Combiner:
                     slot, c, e, q = item
                     require(layout.location(slot, c, e, q) == (lane, address), "location formula disagrees")
                     entry = self.table[(slot, c)]
-                    if not entry.live or prune[(slot, c)]:
+                    if not entry.live or prune[(slot, c)] or self.erased:
                         continue
                     llrs = self.window_llrs(timing.read_log[e], e, q)
                     tag = (slot, c, e, q)
@@ -633,7 +637,7 @@ class Combiner:
                         new = llrs
                     else:
                         stored = self.banks[lane][self.sel[lane]][address]
-                        require(stored is not None and stored[1] == tag and stored[2] == self.pass_count - 1,
+                        require(stored is not None and stored[1] == tag and stored[2] == self.combined_pass,
                                 "accumulator read finds another word")
                         reads[(lane, address)] = reads.get((lane, address), 0) + 1
                         exact = [a + b for a, b in zip(stored[0], llrs)]
@@ -663,17 +667,25 @@ class Combiner:
                 entry.live = 0
                 pruned.append((s, c, entry.reps))
                 continue
-            entry.reps += 1
+            # An erased occasion counts toward the deadline and changes nothing else.
             entry.deadline += 1
-            entry.metric = entry.metric_acc
-            entry.metric_acc = 0
-            combined[(s, c)] = (entry.reps, entry.metric)
+            if not self.erased:
+                entry.reps += 1
+                entry.metric = entry.metric_acc
+                entry.metric_acc = 0
+                combined[(s, c)] = (entry.reps, entry.metric)
             if entry.deadline == cfg.reps:
                 entry.live = 0
                 require(release_slot in (None, s), "two slots reach a deadline in one pass")
                 release_slot = s
-                released.append(c)
-        self.sel = [1 - s for s in self.sel]
+                if entry.reps:
+                    released.append(c)
+                else:
+                    pruned.append((s, c, 0))
+        if not self.erased:
+            self.sel = [1 - s for s in self.sel]
+            self.combined_pass = self.pass_count
+            self.combined_slot_index = self.slot_index
         self.counters["occasions"] += 1
         self.counters["pruned"] += len(pruned)
 
@@ -681,7 +693,7 @@ class Combiner:
         self.release_words = set()
         if released:
             reps = self.table[(release_slot, released[0])].reps
-            beats = release_beats(cfg, self.release_count, released, release_slot, reps, self.slot_index,
+            beats = release_beats(cfg, self.release_count, released, release_slot, reps, self.combined_slot_index,
                                   lambda c, e: self.stored_sums(release_slot, c, e), self.saturations)
             self.release_pass = self.pass_count
             release = {"id": self.release_count, "pass": self.pass_count, "candidates": released,
@@ -690,7 +702,7 @@ class Combiner:
             self.output.extend(beats)
             self.counters["released"] += len(released)
         record = {"pass": self.pass_count, "occasion": self.occasion, "opened": opened, "pruned": pruned,
-                  "release": release, "layout": layout, "combined": combined}
+                  "release": release, "layout": layout, "combined": combined, "erased": self.erased}
         self.pass_log.append(record)
         self.pass_count += 1
         return record
@@ -714,7 +726,7 @@ class Combiner:
             lane, address = self.layout.location(slot, c, e, q)
             self.release_words.add((lane, self.sel[lane], address))
             stored = self.banks[lane][self.sel[lane]][address]
-            require(stored is not None and stored[1] == (slot, c, e, q) and stored[2] == self.pass_count,
+            require(stored is not None and stored[1] == (slot, c, e, q) and stored[2] == self.combined_pass,
                     "release reads another word")
             if q == WORDS_PER_CCE - 1:
                 require(stored[0][4:] == [0, 0, 0, 0], "pad sums are not zero")
@@ -751,6 +763,8 @@ class SimpleCombiner:
         self.occasion = 0
         self.stream = []
         self.slot_index = 0
+        self.erased = False
+        self.combined_slot_index = 0
         self.hypotheses = {}
         self.counters = {"occasions": 0, "released": 0, "pruned": 0, "commits": 0}
         self.release_count = 0
@@ -804,6 +818,7 @@ class SimpleCombiner:
     def beat(self, data):
         if not self.stream:
             self.slot_index = (data >> 52) & 0x7FF
+            self.erased = bool(data >> 63)
         self.stream.extend(llrs_of_word(data))
         cfg = self.config
         if len(self.stream) == 8 * max(cfg.dur - 1, 1) * cfg.symbol_words:
@@ -823,7 +838,7 @@ class SimpleCombiner:
         if self.occasion % cfg.period == 0 and not self.start_blocked:
             slot = (self.occasion // cfg.period) % START_SLOTS
             for c in cfg.enabled_candidates():
-                self.hypotheses[(slot, c)] = {"reps": 0, "metric": 0, "sums": None}
+                self.hypotheses[(slot, c)] = {"reps": 0, "occasions": 0, "metric": 0, "sums": None}
         released = []
         release_slot = None
         for (slot, c) in sorted(self.hypotheses):
@@ -832,25 +847,34 @@ class SimpleCombiner:
                 del self.hypotheses[(slot, c)]
                 self.counters["pruned"] += 1
                 continue
-            llrs = []
-            for e in range(cfg.cand_first[c], cfg.cand_first[c] + cfg.aggregation(c)):
-                llrs.extend(self.cce_llrs(e))
-            if h["sums"] is None:
-                h["sums"] = llrs
-            else:
-                h["sums"] = [max(-128, min(127, a + b)) for a, b in zip(h["sums"], llrs)]
-            h["reps"] += 1
-            h["metric"] = sum(abs(v) for v in h["sums"])
-            if h["reps"] == cfg.reps:
-                released.append(c)
-                release_slot = slot
+            h["occasions"] += 1
+            if not self.erased:
+                llrs = []
+                for e in range(cfg.cand_first[c], cfg.cand_first[c] + cfg.aggregation(c)):
+                    llrs.extend(self.cce_llrs(e))
+                if h["sums"] is None:
+                    h["sums"] = llrs
+                else:
+                    h["sums"] = [max(-128, min(127, a + b)) for a, b in zip(h["sums"], llrs)]
+                h["reps"] += 1
+                h["metric"] = sum(abs(v) for v in h["sums"])
+            if h["occasions"] == cfg.reps:
+                if h["reps"]:
+                    released.append(c)
+                    release_slot = slot
+                else:
+                    del self.hypotheses[(slot, c)]
+                    self.counters["pruned"] += 1
+        if not self.erased:
+            self.combined_slot_index = self.slot_index
         self.counters["occasions"] += 1
         if released:
             def sums_of(c, e):
                 offset = LLRS_PER_CCE * (e - cfg.cand_first[c])
                 return self.hypotheses[(release_slot, c)]["sums"][offset:offset + LLRS_PER_CCE]
-            self.output.extend(release_beats(cfg, self.release_count, released, release_slot, cfg.reps,
-                                             self.slot_index, sums_of))
+            reps = self.hypotheses[(release_slot, released[0])]["reps"]
+            self.output.extend(release_beats(cfg, self.release_count, released, release_slot, reps,
+                                             self.combined_slot_index, sums_of))
             for c in released:
                 del self.hypotheses[(release_slot, c)]
             self.release_count += 1
@@ -868,8 +892,8 @@ def config_ops(cfg):
     return writes + [encode_op(OP_COMMIT)]
 
 
-def make_beat(llrs, symbol, slot_index):
-    return pack_llrs(llrs) | (symbol << 48) | ((slot_index & 0x7FF) << 52)
+def make_beat(llrs, symbol, slot_index, erased=0):
+    return pack_llrs(llrs) | (symbol << 48) | ((slot_index & 0x7FF) << 52) | (erased << 63)
 
 
 def run_ops(model, ops):
diff --git a/rtl/scmb.sv b/rtl/scmb.sv
index 6cc243f..4abb0b9 100644
--- a/rtl/scmb.sv
+++ b/rtl/scmb.sv
@@ -155,6 +155,7 @@ module scmb
   logic                  occasion_b_ready;
   logic                  occasion_half;
   logic [10:0]           occasion_slot_index;
+  logic                  occasion_erased;
   logic [3:0]            buffer_rd_en;
   logic [3:0][7:0]       buffer_rd_addr;
   logic [3:0][63:0]      buffer_rd_data;
@@ -180,6 +181,7 @@ module scmb
     .occasion_b_ready    (occasion_b_ready),
     .occasion_half       (occasion_half),
     .occasion_slot_index (occasion_slot_index),
+    .occasion_erased     (occasion_erased),
     .front_idle          (front_idle)
   );
 
@@ -219,6 +221,7 @@ module scmb
   logic                           pass_open;
   logic [1:0]                     pass_open_slot;
   logic [10:0]                    pass_slot_index;
+  logic                           pass_erased;
   logic                           pass_active;
 
   scmb_scheduler u_scheduler (
@@ -231,6 +234,7 @@ module scmb
     .occasion_a_ready    (occasion_a_ready),
     .occasion_b_ready    (occasion_b_ready),
     .occasion_slot_index (occasion_slot_index),
+    .occasion_erased     (occasion_erased),
     .layout_busy         (layout_busy),
     .cce_used            (cce_used),
     .k_prefix            (k_prefix),
@@ -253,6 +257,7 @@ module scmb
     .pass_open           (pass_open),
     .pass_open_slot      (pass_open_slot),
     .pass_slot_index     (pass_slot_index),
+    .pass_erased         (pass_erased),
     .pass_active         (pass_active),
     .front_busy          (front_busy)
   );
@@ -366,6 +371,7 @@ module scmb
       .hyp_first    (hyp_first),
       .hyp_prune    (hyp_prune),
       .pass_done    (pass_done),
+      .pass_erased  (pass_erased),
       .mag_valid    (mag_valid[i]),
       .mag_hyp      (mag_hyp[i]),
       .mag_value    (mag_value[i]),
@@ -392,6 +398,7 @@ module scmb
     .pass_open       (pass_open),
     .pass_open_slot  (pass_open_slot),
     .pass_slot_index (pass_slot_index),
+    .pass_erased     (pass_erased),
     .lane_pass_end   (lane_pass_end),
     .mag_valid       (mag_valid),
     .mag_hyp         (mag_hyp),
@@ -419,6 +426,7 @@ module scmb
     .pass_start     (pass_start),
     .pass_active    (pass_active),
     .pass_done      (pass_done),
+    .pass_erased    (pass_erased),
     .k_prefix       (k_prefix),
     .row_base_b     (row_base_b),
     .rel_valid      (rel_valid),
diff --git a/rtl/scmb_hyp_table.sv b/rtl/scmb_hyp_table.sv
index b953f07..9dead89 100644
--- a/rtl/scmb_hyp_table.sv
+++ b/rtl/scmb_hyp_table.sv
@@ -11,6 +11,7 @@ module scmb_hyp_table
   input  logic                        pass_open,
   input  logic [1:0]                  pass_open_slot,
   input  logic [10:0]                 pass_slot_index,
+  input  logic                        pass_erased,
   input  logic                        lane_pass_end,
 
   // LANE MAGNITUDES
@@ -97,6 +98,7 @@ module scmb_hyp_table
   logic                 announce;
   logic                 settle;        // cycle after the decision
   logic                 settle_compare;
+  logic                 prune_held;     // flags not renewed since an erased pass
   logic [10:0]          slot_index;
 
   always_ff @(posedge clk) begin
@@ -107,6 +109,7 @@ module scmb_hyp_table
       announce <= 1'b0;
       settle <= 1'b0;
       settle_compare <= 1'b0;
+      prune_held <= 1'b0;
     end else begin
       end_pipe <= {end_pipe[END_DELAY-2:0], lane_pass_end};
       for (int s = 0; s < SLOTS; s++) begin
@@ -115,12 +118,16 @@ module scmb_hyp_table
       started <= pass_start;
       announce <= started;
       settle <= pass_done;
-      settle_compare <= settle;
+      settle_compare <= settle & ~pass_erased;
+      if (settle) begin
+        prune_held <= pass_erased;
+      end
     end
   end
 
+  // The descriptor names the last occasion that was combined.
   always_ff @(posedge clk) begin
-    if (pass_start) begin
+    if (pass_start && !pass_erased) begin
       slot_index <= pass_slot_index;
     end
   end
@@ -257,11 +264,13 @@ module scmb_hyp_table
         slot_last[s] <= reps_limit == 4'd1;
         threshold[s] <= '0;
       end else if (counted) begin
-        reps_next[s] <= reps_next[s] + 4'd1;
         dl[s] <= dl[s] + 4'd1;
         slot_last[s] <= dl[s] + 4'd2 == reps_limit;
-        for (int a = 0; a < 5; a++) begin
-          threshold[s][a] <= 20'(add_select(threshold[s][a], 20'(thr_step[a]), 1'b0, 5));
+        if (!pass_erased) begin
+          reps_next[s] <= reps_next[s] + 4'd1;
+          for (int a = 0; a < 5; a++) begin
+            threshold[s][a] <= 20'(add_select(threshold[s][a], 20'(thr_step[a]), 1'b0, 5));
+          end
         end
       end
     end
@@ -302,7 +311,7 @@ module scmb_hyp_table
         first[h] <= 1'b0;
       end else if (opened) begin
         first[h] <= cand_en[CAND];
-      end else if (pass_done) begin
+      end else if (pass_done && !pass_erased) begin
         first[h] <= 1'b0;
       end
     end
@@ -313,6 +322,9 @@ module scmb_hyp_table
     // after that. The flag then holds for the whole next pass, whose announce
     // comes four cycles after the decision at the earliest. A fresh entry has
     // no repetition and never prunes.
+    // An erased pass makes no compare, so the flags hold. Each entry that
+    // stays live had its flag clear, and the flags that are set belong to
+    // entries already closed and counted, so the next count is skipped.
     always_ff @(posedge clk) begin
       if (settle) begin
         limit[h] <= threshold[SLOT][cand_code[CAND]];
@@ -377,10 +389,31 @@ module scmb_hyp_table
     end
   end
 
+  // Entries that reach their deadline with every repetition erased close
+  // without a release and count here too. They are the announced mask, taken
+  // a quarter at a time in the four cycles ahead of the prune count, because
+  // a four-bit count is far smaller than a full one.
+  logic       due_void;            // every repetition of the due slot erased
+  logic [3:0] void_part;
+  logic [2:0] void_count;
+
+  assign due_void = pass_erased & (rel_reps == 4'd1);
+
+  always_comb begin
+    void_part = (rel_mask[3:0] & {4{end_pipe[END_DELAY-8]}})
+              | (rel_mask[7:4] & {4{end_pipe[END_DELAY-7]}})
+              | (rel_mask[11:8] & {4{end_pipe[END_DELAY-6]}})
+              | (rel_mask[15:12] & {4{end_pipe[END_DELAY-5]}});
+    void_count = '0;
+    for (int c = 0; c < 4; c++) begin
+      void_count = void_count + 3'(void_part[c]);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       cnt_pruned_n <= '0;
-    end else if (end_pipe[END_DELAY-2]) begin
+    end else if (end_pipe[END_DELAY-2] && !prune_held) begin
       logic [6:0] count;
       count = '0;
       for (int s = 0; s < SLOTS; s++) begin
@@ -388,7 +421,7 @@ module scmb_hyp_table
       end
       cnt_pruned_n <= count;
     end else begin
-      cnt_pruned_n <= '0;
+      cnt_pruned_n <= due_void ? 7'(void_count) : '0;
     end
   end
 
diff --git a/rtl/scmb_ingress.sv b/rtl/scmb_ingress.sv
index 0fb135a..1ae0d05 100644
--- a/rtl/scmb_ingress.sv
+++ b/rtl/scmb_ingress.sv
@@ -30,6 +30,7 @@ module scmb_ingress
   output logic        occasion_b_ready,
   output logic        occasion_half,
   output logic [10:0] occasion_slot_index,
+  output logic        occasion_erased,
   output logic        front_idle
 );
 
@@ -210,11 +211,13 @@ module scmb_ingress
   logic [1:0]       complete;
   logic [1:0]       b_time;
   logic [1:0][10:0] slot_index;
+  logic [1:0]       erased;      // sideband bit 63 of the first beat
   logic             pass_half;
 
   always_ff @(posedge clk) begin
     if (pin_valid && pin_first) begin
       slot_index[pin_half] <= pin_data[62:52];
+      erased[pin_half]     <= pin_data[63];
     end
   end
 
@@ -252,6 +255,7 @@ module scmb_ingress
   assign occasion_b_ready    = complete[pass_half] && b_time[pass_half];
   assign occasion_half       = pass_half;
   assign occasion_slot_index = slot_index[pass_half];
+  assign occasion_erased     = erased[pass_half];
 
   // READY
   // Every beat waits while the shadow configuration loads and the layout is
diff --git a/rtl/scmb_lane.sv b/rtl/scmb_lane.sv
index 9452c2c..1e38fc5 100644
--- a/rtl/scmb_lane.sv
+++ b/rtl/scmb_lane.sv
@@ -17,6 +17,7 @@ module scmb_lane
   input  logic [HYPS-1:0]     hyp_first,
   input  logic [HYPS-1:0]     hyp_prune,
   input  logic                pass_done,
+  input  logic                pass_erased,
   output logic                mag_valid,
   output logic [5:0]          mag_hyp,
   output logic [10:0]         mag_value,
@@ -82,7 +83,7 @@ module scmb_lane
   always_ff @(posedge clk) begin
     if (rst) begin
       sel <= 1'b0;
-    end else if (pass_done) begin
+    end else if (pass_done && !pass_erased) begin
       sel <= ~sel;
     end
   end
@@ -118,6 +119,9 @@ module scmb_lane
   logic [5:0]          s6_hyp;
   logic [1:0][9:0]     s6_quad;
 
+  // An erased pass starts no write, so its words reach neither the bank nor
+  // the metric. The reads of an erased pass still run, because the erasure
+  // is kept off the path from the mode registers to ce_in.
   always_ff @(posedge clk) begin
     if (rst) begin
       s1_valid <= 1'b0;
@@ -127,7 +131,7 @@ module scmb_lane
       s5_valid <= 1'b0;
       s6_valid <= 1'b0;
     end else begin
-      s1_valid <= do_write;
+      s1_valid <= do_write & ~pass_erased;
       s2_valid <= s1_valid;
       s3_valid <= s2_valid;
       s4_valid <= s3_valid;
@@ -153,8 +157,7 @@ module scmb_lane
   end
 
   // MACROS
-  // Write enables and the select flop form a small cone beside the macros,
-  // which is where the erasure hold of Rev B is added.
+  // Write enables and the select flop form a small cone beside the macros.
   logic [MACROS-1:0]       ce;
   logic [MACROS-1:0]       we;
   logic [MACROS-1:0]       rd_hit;
diff --git a/rtl/scmb_release.sv b/rtl/scmb_release.sv
index bb1032b..5577e82 100644
--- a/rtl/scmb_release.sv
+++ b/rtl/scmb_release.sv
@@ -10,6 +10,7 @@ module scmb_release
   input  logic                              pass_start,
   input  logic                              pass_active,
   input  logic                              pass_done,
+  input  logic                              pass_erased,
   input  logic [MAX_CCE-1:0][6:0]           k_prefix,
   input  logic [ROW_BITS-1:0]               row_base_b,
 
@@ -208,6 +209,8 @@ module scmb_release
   release_t pend_rel;
   logic     open_started;
   logic     bank_sel;
+  logic     bank_after;    // bank_sel after the decision
+  logic     rel_void;      // every repetition of the announced release erased
   logic     read_done;
   logic     cut_now;
   logic     cut_busy;
@@ -215,11 +218,19 @@ module scmb_release
 
   assign cut_now = pass_start & open_rel.valid & open_rel.decided & (open_rel.age == 2'd1);
 
+  // The lanes hold their select through an erased pass, so this copy holds too.
+  assign bank_after = bank_sel ^ ~pass_erased;
+
+  // The table announces before the decision, so an erased deciding pass has
+  // combined one repetition less than announced, and none at all for a void
+  // release, which is dropped here and counted by the table.
+  assign rel_void = pass_erased & (rel_reps == 4'd1);
+
   always_ff @(posedge clk) begin
     if (rst) begin
       bank_sel <= 1'b0;
     end else if (pass_done) begin
-      bank_sel <= ~bank_sel;
+      bank_sel <= bank_after;
     end
   end
 
@@ -241,11 +252,11 @@ module scmb_release
       if (pass_done) begin
         if (open_next.valid && !open_next.decided) begin
           open_next.decided = 1'b1;
-          open_next.bank = ~bank_sel;
+          open_next.bank = bank_after;
         end
         if (pend_next.valid && !pend_next.decided) begin
           pend_next.decided = 1'b1;
-          pend_next.bank = ~bank_sel;
+          pend_next.bank = bank_after;
         end
       end
 
@@ -270,9 +281,9 @@ module scmb_release
       incoming.valid = 1'b1;
       incoming.slot = rel_slot;
       incoming.mask = rel_mask;
-      incoming.reps = rel_reps;
+      incoming.reps = rel_reps - 4'(pass_erased);
       incoming.slot_index = rel_slot_index;
-      if (rel_valid) begin
+      if (rel_valid && !rel_void) begin
         if (!open_next.valid) begin
           open_next = incoming;
         end else begin
@@ -667,7 +678,7 @@ module scmb_release
       issued_row[i] <= head[i].row;
       issued_word13[i] <= head[i].word13;
     end
-    issued_bank <= open_rel.decided ? open_rel.bank : ~bank_sel;
+    issued_bank <= open_rel.decided ? open_rel.bank : bank_after;
   end
 
   always_ff @(posedge clk) begin
diff --git a/rtl/scmb_scheduler.sv b/rtl/scmb_scheduler.sv
index 0e25f5b..9dd048d 100644
--- a/rtl/scmb_scheduler.sv
+++ b/rtl/scmb_scheduler.sv
@@ -15,6 +15,7 @@ module scmb_scheduler
   input  logic                      occasion_a_ready,
   input  logic                      occasion_b_ready,
   input  logic [10:0]               occasion_slot_index,
+  input  logic                      occasion_erased,
 
   // LAYOUT TABLES
   output logic                      layout_busy,
@@ -45,6 +46,7 @@ module scmb_scheduler
   output logic                      pass_open,
   output logic [1:0]                pass_open_slot,
   output logic [10:0]               pass_slot_index,
+  output logic                      pass_erased,
   output logic                      pass_active,
 
   output logic                      front_busy
@@ -451,6 +453,7 @@ module scmb_scheduler
       pass_open          <= 1'b0;
       pass_open_slot     <= '0;
       pass_slot_index    <= '0;
+      pass_erased        <= 1'b0;
       pass_active        <= 1'b0;
       occasion_in_period <= '0;
       period_slot        <= '0;
@@ -496,6 +499,7 @@ module scmb_scheduler
             pass_open       <= occasion_in_period == 4'd0 && !commit_pending;
             pass_open_slot  <= period_slot;
             pass_slot_index <= occasion_slot_index;
+            pass_erased     <= occasion_erased;
             if (occasion_in_period + 4'd1 >= period) begin
               occasion_in_period <= '0;
               period_slot        <= period_slot + 2'd1;
diff --git a/tb/scmb_tb.sv b/tb/scmb_tb.sv
index 092730d..cfcdc3e 100644
--- a/tb/scmb_tb.sv
+++ b/tb/scmb_tb.sv
@@ -51,6 +51,7 @@ module scmb_tb;
   logic [31:0]  meta0 [META_WORDS];
   logic [31:0]  meta1 [META_WORDS];
   string        case_name [2];
+  string        case_dir;
 
   // DUT
   logic         clk;
@@ -201,6 +202,7 @@ module scmb_tb;
   int        started_before_request [int];
   int        slot_epoch [int];
   int        slot_occasion [int];
+  logic      occasion_erased [int];    // erasure flag by epoch and occasion
   int        old_passes_needed;
   int        old_stream_beats;
   int        starts_checked = 0;
@@ -443,6 +445,7 @@ module scmb_tb;
     if (beat_in_occasion == 0) begin
       slot_epoch[int'(data[62:52])] = epoch;
       slot_occasion[int'(data[62:52])] = occasions_in_epoch;
+      occasion_erased[occasion_key(epoch, occasions_in_epoch)] = data[63];
       occasions_in_epoch++;
     end
     if (first_beat_hold) begin
@@ -782,29 +785,53 @@ module scmb_tb;
     return occasions_in_epoch - 1;
   endfunction
 
-  // The descriptor's slot index names the occasion of the decision, and a release comes R occasions after its
-  // start, so the start occasion follows from the descriptor alone. A start opened while a commit was pending
-  // shows either as a start after the request or as a release too early in the next configuration.
+  function automatic int occasion_key(int epoch_number, int occasion);
+    return epoch_number * 65536 + occasion;
+  endfunction
+
+  function automatic logic erased_in(int epoch_number, int occasion);
+    return occasion_erased.exists(occasion_key(epoch_number, occasion)) && occasion_erased[occasion_key(epoch_number, occasion)];
+  endfunction
+
+  // The descriptor's slot index names the last combined occasion and its repetitions count the combined ones. The
+  // start is the one of the descriptor's start slot whose R occasions hold that occasion, every later one of them
+  // erased. A start opened while a commit was pending shows either as a start after the request or as a release
+  // that no start of the configuration explains.
   task automatic check_start(logic [31:0] desc);
     int slot_index;
     int owner;
+    int last;
     int start;
+    int combined;
+    logic trailing;
     slot_index = int'(desc[29:19]);
     if (!slot_epoch.exists(slot_index) || !epoch_checked.exists(slot_epoch[slot_index]))
       return;
     owner = slot_epoch[slot_index];
-    start = slot_occasion[slot_index] - epoch_reps[owner] + 1;
+    last = slot_occasion[slot_index];
+    start = -1;
+    for (int s = last - epoch_reps[owner] + 1; s <= last; s++)
+      if (s >= 0 && s % epoch_period[owner] == 0 && int'(desc[14:13]) == (s / epoch_period[owner]) % 4)
+        start = s;
     starts_checked++;
-    if (start < 0)
-      fail($sformatf("candidate %08h released in occasion %0d after a load, before any start of that configuration has %0d repetitions",
-                     desc, slot_occasion[slot_index], epoch_reps[owner]));
-    else if (started_before_request.exists(owner) && start >= started_before_request[owner])
+    if (start < 0) begin
+      fail($sformatf("candidate %08h released after occasion %0d matches no start of period %0d and %0d repetitions",
+                     desc, last, epoch_period[owner], epoch_reps[owner]));
+      return;
+    end
+    combined = 0;
+    trailing = !erased_in(owner, last);
+    for (int n = start; n < start + epoch_reps[owner]; n++) begin
+      combined += erased_in(owner, n) ? 0 : 1;
+      if (n > last && !erased_in(owner, n))
+        trailing = 1'b0;
+    end
+    if (started_before_request.exists(owner) && start >= started_before_request[owner])
       fail($sformatf("candidate %08h started in occasion %0d, after the commit request (%0d occasions started)",
                      desc, start, started_before_request[owner]));
-    else if (start % epoch_period[owner] != 0 || int'(desc[14:13]) != (start / epoch_period[owner]) % 4 ||
-             int'(desc[18:15]) != epoch_reps[owner])
-      fail($sformatf("candidate %08h released in occasion %0d does not match a start of period %0d and %0d repetitions",
-                     desc, slot_occasion[slot_index], epoch_period[owner], epoch_reps[owner]));
+    else if (int'(desc[18:15]) != combined || !trailing)
+      fail($sformatf("candidate %08h of the start in occasion %0d: %0d repetitions up to occasion %0d, expected %0d",
+                     desc, start, desc[18:15], last, combined));
   endtask
 
   // The request is written while hypotheses are live, and COMMIT is polled in the background while the case
@@ -1215,6 +1242,52 @@ module scmb_tb;
     core_reset_and_rerun(0, CORE_RESET_MIN);
   endtask
 
+  // Op index of the last beat of the first occasion whose first beat carries the erasure flag.
+  function automatic int erased_last_beat(int slot);
+    int per_occasion;
+    int beat;
+    logic [79:0] op;
+    per_occasion = occasion_beats(case_register(slot, REG_CORESET));
+    beat = 0;
+    for (int i = 0; i < op_count(slot); i++) begin
+      op = op_at(slot, i);
+      if (op[79:72] != OP_BEAT)
+        continue;
+      if (per_occasion != 0 && beat % per_occasion == 0 && op[63])
+        return beat_op_index(slot, beat + per_occasion - 1);
+      beat++;
+    end
+    return op_count(slot);
+  endfunction
+
+  // Core reset in the pass of an erased occasion, after its last beat and before its dec_pass_done, then while
+  // idle. The case must give the exact combine count, which bounds the pass.
+  task automatic test_erased_reset();
+    int last;
+    int combine;
+    int offset;
+    start_stream(0);
+    last = erased_last_beat(0);
+    combine = int'(meta_at(0, 2));
+    if (last >= op_count(0) || combine < 16) begin
+      fail($sformatf("case %s: no erased occasion, or no exact combine count", case_name[0]));
+      return;
+    end
+    play(0, 0, last + 1, 1'b0);
+    wait_beats_done();
+    rng_test = xorshift(rng_test);
+    offset = 4 + int'(rng_test % 32'(combine - 12));
+    repeat (offset) @(posedge clk);
+    if (last_beat_cycles.size() != 1)
+      fail($sformatf("%0d passes outstanding at the core reset, expected the erased one alone",
+                     last_beat_cycles.size()));
+    $display("NOTE cycle %0d: core reset %0d cycles after the last beat of an erased occasion", cycle, offset);
+    core_reset_and_rerun(0, CORE_RESET_MIN + 24);
+    repeat (300) @(posedge clk);
+    $display("NOTE cycle %0d: core reset while idle", cycle);
+    core_reset_and_rerun(0, CORE_RESET_MIN);
+  endtask
+
   task automatic ring_reset_in_traffic(longint beats, int length);
     wait (beats_accepted >= beats);
     $display("NOTE cycle %0d: ring reset during traffic", cycle);
@@ -1410,6 +1483,8 @@ module scmb_tb;
       case_name[0] = "workload";
     if (!$value$plusargs("alt=%s", case_name[1]))
       case_name[1] = "";
+    if (!$value$plusargs("cases=%s", case_dir))
+      case_dir = "tests/cases";
     if (!$value$plusargs("test=%s", test_name))
       test_name = "play";
     if (!$value$plusargs("seed=%d", seed))
@@ -1452,7 +1527,7 @@ module scmb_tb;
         meta0[i] = (slot == 0) ? NO_META : meta0[i];
         meta1[i] = (slot == 1) ? NO_META : meta1[i];
       end
-      text = {"tests/cases/", case_name[slot], "/"};
+      text = {case_dir, "/", case_name[slot], "/"};
       if (slot == 0) begin
         $readmemh({text, "meta.hex"}, meta0);
         $readmemh({text, "ops.hex"}, ops0);
@@ -1481,6 +1556,7 @@ module scmb_tb;
       case (test_name)
         "play": test_play();
         "core_reset": test_core_reset();
+        "erased_reset": test_erased_reset();
         "ring_reset": test_ring_reset();
         "sweep": test_sweep();
         default: fail($sformatf("unknown test %s", test_name));
