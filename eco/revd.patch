diff --git a/design.json b/design.json
index 2093eb0..d001f50 100644
--- a/design.json
+++ b/design.json
@@ -66,7 +66,7 @@
       "+case=erasure_enable +test=ring_reset",
       "+case=reset +test=min_reset +seed=5",
       "+case=reset +alt=reconfig_erased +test=sweep",
-      "+case=erasure_commit +test=play"
+      "+case=erasure_commit +alt=enabling_load +test=enabling_load"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/model/gen_cases.py b/model/gen_cases.py
index f0a66e4..0f06272 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -9,7 +9,8 @@ from constants import L_REL
 from scmb_model import (
     Combiner, Config, ModelError, SimpleCombiner, bundle_of_cce, cce_llr_position, config_ops, encode_op,
     expect_word, hashed_candidates, make_beat, op_word, reference_config, release_timeline, require, run_ops,
-    ID_VALUE, LLRS_PER_CCE, OP_BEAT, OP_COMMIT, OP_COMMIT_LOAD, OP_COMMIT_REQUEST, OP_DEC_HOLD, OP_DRAIN, OP_END,
+    ID_VALUE, LLRS_PER_CCE, OP_BEAT, OP_COMMIT, OP_COMMIT_LOAD, OP_COMMIT_REQUEST, OP_CORE_RESET, OP_DEC_HOLD, OP_DRAIN,
+    OP_END,
     OP_GAP, OP_PASS_SNAPSHOT, OP_RING_RESET, OP_RING_WRITE, OP_STATUS, REG_COMMITS, REG_CORESET, REG_CTRL, REG_ID,
     REG_OCCASIONS, REG_PRUNED, REG_RELEASED, REG_REPETITION, REG_REQUANT, REG_TRUNCATED,
 )
@@ -22,6 +23,7 @@ SLOW_DECODER = 0.2      # slowest decoder rate (beats a cycle) at which every ca
 EXACT_MARK = 0x01       # argument of an occasion's last beat when its combine count must equal the model's
 COMMIT_MEASURED = 0x01  # argument of a commit whose configuration's combine counts are measured
 COMMIT_LATE = 0x02      # and some pass of it must still be in phase A at its last beat
+COMMIT_OFFERED = 0x04   # the equalizer offers the next beat, an occasion's first, from before the request
 STATUS_ALL = [REG_OCCASIONS, REG_OCCASIONS + 1, REG_RELEASED, REG_RELEASED + 1, REG_PRUNED, REG_PRUNED + 1,
               REG_TRUNCATED, REG_COMMITS]
 
@@ -876,5 +878,66 @@ CASES.update({
 })
 
 
+# ENABLING LOAD
+# The equalizer holds the first beat of an occasion offered through each enabling load. The disabled block takes
+# and drops it until the load, refuses it in the two cycles after, and keeps the first one taken after that.
+
+def case_enabling_load(lanes):
+    """Enabling loads after the power-up reset, after a core reset while idle, and after a commit with the enable
+    0, each followed by whole occasions. The disabling commit is requested in the last symbol of an occasion, and
+    the first beat of the occasion after the load point waits at the input until the load, then is dropped with
+    the rest of that occasion."""
+    first = Config(enable=1, dur=2, rb12=1, interleaved=1, size_code=0, n_shift=1, reps=2, period=1, rq_shift=1)
+    for c, (code, cce) in enumerate([(0, 0), (0, 3), (1, 0), (1, 2), (2, 0)]):
+        first.cand_en[c], first.cand_al[c], first.cand_first[c] = 1, code, cce
+    disabled = Config(**{**first.__dict__, "enable": 0})
+    second = Config(enable=1, dur=1, rb12=2, interleaved=0, reps=2, period=2, rq_shift=2)
+    for c, (code, cce) in enumerate([(0, 1), (0, 2), (1, 2), (2, 0)]):
+        second.cand_en[c + 5], second.cand_al[c + 5], second.cand_first[c + 5] = 1, code, cce
+    require(first.beats == second.beats, "enabling_load: occasion sizes differ")
+    source = uniform_llrs(random.Random(826))
+    occasion = [0]
+
+    def occasion_at(cfg):
+        ops = occasion_ops(cfg, occasion[0], slot_number(occasion[0], 1800), source, 0)
+        occasion[0] += 1
+        return ops
+
+    def run(cfg, count):
+        ops = []
+        for _ in range(count):
+            ops += occasion_at(cfg) + [encode_op(OP_GAP, 0, RELEASE_GAP)]
+        return ops
+
+    offered = encode_op(OP_COMMIT, COMMIT_OFFERED)
+    counts = [REG_OCCASIONS, REG_RELEASED, REG_COMMITS]
+
+    # after the power-up reset, and after a core reset while idle
+    ring = {}
+    ops = changed_writes(first, ring) + [offered] + run(first, 3) + status_ops(counts)
+    ops += [encode_op(OP_CORE_RESET), offered] + run(first, 2)
+
+    # disabled by a commit requested in the last symbol
+    ops += changed_writes(disabled, ring)
+    head, tail = split_occasion(occasion_at(first), first.symbol_words + 20)
+    ops += head + [encode_op(OP_COMMIT_REQUEST)] + tail + [encode_op(OP_GAP, 0, RELEASE_GAP)]
+    ops += occasion_at(first) + [encode_op(OP_GAP, 0, first.check(lanes).combine_cycles() + 64)]
+    ops += occasion_at(first) + [encode_op(OP_GAP, 0, RELEASE_GAP)] + status_ops(counts)
+
+    # enabled again from the disabled configuration
+    ops += changed_writes(second, ring) + [offered] + run(second, 4) + status_ops(STATUS_ALL)
+
+    model = Combiner(lanes)
+    run_ops(model, ops)
+    require(model.release_count == 7, "enabling_load: %d releases, expected 7" % model.release_count)
+    require(model.pass_count == 11, "enabling_load: %d passes, expected 11" % model.pass_count)
+    return ops, False
+
+
+CASES.update({
+    "enabling_load": case_enabling_load,
+})
+
+
 if __name__ == "__main__":
     sys.exit(main())
diff --git a/model/scmb_model.py b/model/scmb_model.py
index 46af60a..91064e8 100644
--- a/model/scmb_model.py
+++ b/model/scmb_model.py
@@ -32,6 +32,7 @@ OP_COMMIT_REQUEST = 0x08
 OP_COMMIT_LOAD = 0x09
 OP_RING_RESET = 0x0A
 OP_PASS_SNAPSHOT = 0x0B
+OP_CORE_RESET = 0x0C
 
 # REGISTER ADDRESSES
 REG_ID = 0x00
@@ -497,6 +498,11 @@ def release_beats(cfg, release_id, released, slot, reps, slot_index, sums_of, st
     return beats
 
 
+# A disabled block takes every beat and drops it.
+def enabled(cfg):
+    return bool(cfg.enable and cfg.dur and cfg.rb12)
+
+
 # BLOCK MODEL (STORAGE AS BUILT)
 
 class Combiner:
@@ -548,6 +554,24 @@ class Combiner:
         live = any(entry.live for entry in self.table.values())
         return not live and self.beat_index == 0
 
+    # The ring keeps its registers and the core starts disabled. Pass and release numbers run on, so that the
+    # records of a case stay in order.
+    def core_reset(self):
+        require(not self.commit_pending, "core reset while a commit is pending")
+        self.config = Config()
+        self.layout = None
+        for entry in self.table.values():
+            entry.live = 0
+        self.counters = {key: 0 for key in self.counters}
+        self.occasion = 0
+        self.ingress_occasion = 0
+        self.beat_index = 0
+        self.erased = False
+        self.occasion_words = set()
+        self.sel = [0] * self.lanes
+        self.release_words = set()
+        self.start_blocked = False
+
     def commit(self):
         self.commit_pending = True
         self.load_if_idle()
@@ -558,9 +582,9 @@ class Combiner:
         self.commit_pending = False
         cfg = Config.from_registers(self.ring)
         key = tuple(self.ring[:0x40])
-        if key not in self.layouts:
+        if key not in self.layouts and enabled(cfg):
             self.layouts[key] = cfg.check(self.lanes)
-        self.layout = self.layouts[key]
+        self.layout = self.layouts.get(key)
         self.config = cfg
         self.occasion = 0
         self.counters["commits"] += 1
@@ -569,7 +593,8 @@ class Combiner:
 
     def beat(self, data):
         cfg = self.config
-        require(cfg.enable, "beat while the block is disabled")
+        if not enabled(cfg):
+            return None
         w = self.beat_index
         if w == 0:
             self.slot_index = (data >> 52) & 0x7FF
@@ -802,6 +827,15 @@ class SimpleCombiner:
         self.occasion = 0
         self.counters["commits"] += 1
 
+    def core_reset(self):
+        require(not self.pending, "core reset while a commit is pending")
+        self.config = None
+        self.occasion = 0
+        self.stream = []
+        self.hypotheses = {}
+        self.counters = {key: 0 for key in self.counters}
+        self.start_blocked = False
+
     def interleaver(self):
         cfg = self.config
         n = cfg.n_cce
@@ -831,6 +865,8 @@ class SimpleCombiner:
         return values
 
     def beat(self, data):
+        if self.config is None or not enabled(self.config):
+            return
         if not self.stream:
             self.slot_index = (data >> 52) & 0x7FF
             self.erased = bool(data >> 63) and bool(self.config.erasure)
@@ -924,6 +960,8 @@ def run_ops(model, ops):
             event = model.beat(data)
         elif op == OP_RING_RESET:
             model.ring_reset()
+        elif op == OP_CORE_RESET:
+            model.core_reset()
         elif op == OP_STATUS:
             event = ("status", dict(model.counters), list(model.ring))
         events.append(event)
@@ -1059,6 +1097,10 @@ def release_timeline(ops, events, rate):
             time = settle("drain")
         elif op in (OP_COMMIT, OP_COMMIT_LOAD):
             time = settle("commit")
+        elif op == OP_CORE_RESET:
+            time = settle("core reset")
+            counts["released"] = 0
+            counts["truncated"] = 0
         elif op == OP_STATUS:
             require(previous in (OP_DRAIN, OP_STATUS), "status read without a drain before it")
             statuses.append(dict(counts))
diff --git a/rtl/scmb.sv b/rtl/scmb.sv
index 4abb0b9..a8a708a 100644
--- a/rtl/scmb.sv
+++ b/rtl/scmb.sv
@@ -74,6 +74,7 @@ module scmb
   cfg_t        ring_cfg;
   cfg_t        cfg;
   logic        cfg_load;
+  logic        cfg_load_next;
   logic        commit_pending;
   logic        commit_req;
   logic        commit_ack_sync;
@@ -115,6 +116,7 @@ module scmb
     .cnt_truncated   (cnt_truncated),
     .cfg             (cfg),
     .cfg_load        (cfg_load),
+    .cfg_load_next   (cfg_load_next),
     .commit_pending  (commit_pending),
     .status_snapshot (status_snapshot),
     .ring_clk        (ring_clk),
@@ -168,6 +170,7 @@ module scmb
     .eq_data             (eq_data),
     .cfg                 (cfg),
     .cfg_load            (cfg_load),
+    .cfg_load_next       (cfg_load_next),
     .layout_busy         (layout_busy),
     .commit_pending      (commit_pending),
     .any_live            (any_live),
diff --git a/rtl/scmb_config_cdc.sv b/rtl/scmb_config_cdc.sv
index e08a982..f32e582 100644
--- a/rtl/scmb_config_cdc.sv
+++ b/rtl/scmb_config_cdc.sv
@@ -14,6 +14,7 @@ module scmb_config_cdc
   input  logic        cnt_truncated,
   output cfg_t        cfg,
   output logic        cfg_load,
+  output logic        cfg_load_next,
   output logic        commit_pending,
   output logic [63:0] status_snapshot,
 
@@ -84,6 +85,7 @@ module scmb_config_cdc
     end
   end
 
+  assign cfg_load_next  = load;
   assign commit_pending = commit_req_sync && !commit_ack && !ring_rst_sync;
 
   // STATUS COUNTERS
diff --git a/rtl/scmb_ingress.sv b/rtl/scmb_ingress.sv
index 3bf31c0..8138b38 100644
--- a/rtl/scmb_ingress.sv
+++ b/rtl/scmb_ingress.sv
@@ -13,6 +13,7 @@ module scmb_ingress
   // CONFIGURATION AND CONTROL
   input  cfg_t        cfg,
   input  logic        cfg_load,
+  input  logic        cfg_load_next,
   input  logic        layout_busy,
   input  logic        commit_pending,
   input  logic        any_live,
@@ -264,6 +265,9 @@ module scmb_ingress
   // Every beat waits while the shadow configuration loads and the layout is
   // rebuilt. A first beat also waits while its half still holds an occasion
   // and while a commit waits for the block to go idle.
+  // The register falls already on the load decision, because a beat taken in
+  // the next cycle would be kept under the new configuration while the load
+  // clears the beat count. Only a disabled block is ready then.
   logic first_next;
   logic half_next;
   logic hold_first;
@@ -278,7 +282,7 @@ module scmb_ingress
     if (rst) begin
       ready_q <= 1'b0;
     end else begin
-      ready_q <= room && !cfg_load && !layout_busy && !(first_next && hold_first);
+      ready_q <= room && !cfg_load_next && !cfg_load && !layout_busy && !(first_next && hold_first);
     end
   end
 
diff --git a/tb/scmb_tb.sv b/tb/scmb_tb.sv
index 619865a..48c2446 100644
--- a/tb/scmb_tb.sv
+++ b/tb/scmb_tb.sv
@@ -20,8 +20,10 @@ module scmb_tb;
   localparam logic [7:0] OP_COMMIT_LOAD = 8'h09;
   localparam logic [7:0] OP_RING_RESET = 8'h0a;
   localparam logic [7:0] OP_PASS_SNAPSHOT = 8'h0b;
+  localparam logic [7:0] OP_CORE_RESET = 8'h0c;
   localparam logic [7:0] BEAT_EXACT = 8'h01;   // on an occasion's last beat, its combine count is exact
   localparam logic [7:0] COMMIT_LATE = 8'h02;  // some pass of this configuration must end phase A after its last beat
+  localparam logic [7:0] COMMIT_OFFERED = 8'h04;  // the next beat is offered from before the request
 
   localparam logic [7:0] CMD_WRITE = 8'h01;
   localparam logic [7:0] CMD_READ = 8'h02;
@@ -49,6 +51,9 @@ module scmb_tb;
   localparam real RING_PERIOD_NS = 16.276;
   localparam int COMMIT_WAIT = 100000;  // core cycles from a request during traffic to COMMIT reading 0
   localparam int SNAPSHOT_EDGES = 3;    // clk edges from the ring edge that raises a snapshot request to its copy
+  localparam int LOAD_LOW_MIN = 2;      // eq_ready low cycles after an enabling load
+  localparam int LOAD_WAIT = 400;       // core cycles from a request to the load's low eq_ready
+  localparam int NO_RESET = -1000;
 
   logic [79:0]  ops0 [MAX_OPS];
   logic [79:0]  ops1 [MAX_OPS];
@@ -195,6 +200,21 @@ module scmb_tb;
   event      frame_last_byte;
   longint    ring_cycle = 0;
 
+  // BEAT OFFERED THROUGH AN ENABLING LOAD
+  // The disabled block drops every beat up to the load and keeps the first one that it takes after eq_ready's
+  // low stretch that follows the request, so the same beat is offered again until then.
+  localparam int OFFER_NONE = 0;
+  localparam int OFFER_DROPPING = 1;
+  localparam int OFFER_KEEP = 2;
+  int        offer_state = OFFER_NONE;
+  logic [64:0] offer_beat;             // exact mark and beat
+  logic      offer_requested = 1'b0;
+  longint    offer_request_cycle;
+  int        offer_low;
+  int        load_low_offset = 0;      // cycles from the request edge to the first low eq_ready
+  int        offer_dropped;
+  logic [7:0] offer_registers [3];     // CTRL, CORESET and REPETITION as the request loads them
+
   // COMMIT DURING TRAFFIC
   logic      commit_busy = 1'b0;       // COMMIT written, not yet read back as 0
   logic      load_marked = 1'b0;       // the case has passed the point at which the model loads
@@ -392,6 +412,24 @@ module scmb_tb;
       if (eq_held && (eq_valid !== 1'b1 || eq_data !== eq_held_data))
         fail("input beat withdrawn before it was accepted");
       accepted = eq_valid && eq_ready;
+      if (offer_state == OFFER_DROPPING && offer_requested && rst_n && eq_ready === 1'b0) begin
+        offer_state = OFFER_KEEP;
+        offer_low = 0;
+        load_low_offset = int'(cycle - offer_request_cycle);
+        load_seen();
+      end
+      if (offer_state == OFFER_KEEP && eq_ready !== 1'b1)
+        offer_low++;
+      if (offer_state == OFFER_DROPPING && accepted)
+        offer_dropped++;
+      if (offer_state == OFFER_KEEP && accepted) begin
+        if (offer_low < LOAD_LOW_MIN)
+          fail($sformatf("first beat after an enabling load taken after %0d cycles of eq_ready low, expected %0d or more",
+                         offer_low, LOAD_LOW_MIN));
+        $display("NOTE cycle %0d: first beat kept after %0d dropped and %0d cycles of eq_ready low", cycle,
+                 offer_dropped, offer_low);
+        offer_state = OFFER_NONE;
+      end
       eq_held = eq_valid && !eq_ready && rst_n;
       eq_held_data = eq_data;
       if (first_beat_hold && eq_valid && !eq_ready)
@@ -416,7 +454,10 @@ module scmb_tb;
     end
 
     // Next input beat
-    if (!eq_valid || accepted || !core_checks_on) begin
+    if (offer_state != OFFER_NONE && (!eq_valid || accepted || !core_checks_on)) begin
+      eq_valid_next = 1'b1;
+      {eq_exact_next, eq_data_next} = offer_beat;
+    end else if (!eq_valid || accepted || !core_checks_on) begin
       offered = 1'b0;
       if (beat_queue.size() > 0) begin
         rng_eq = xorshift(rng_eq);
@@ -768,19 +809,96 @@ module scmb_tb;
   task automatic do_commit();
     ring_write(REG_COMMIT, 8'h01);
     poll_clear(REG_COMMIT);
-    beats_per_occasion = occasion_beats(ring_mirror[REG_CORESET]);
+    beats_per_occasion = committed_beats();
     if (beat_in_occasion != 0)
       fail("commit completed with a partial occasion sent");
     new_epoch();
   endtask
 
+  function automatic int committed_beats();
+    return ring_mirror[REG_CTRL][0] ? occasion_beats(ring_mirror[REG_CORESET]) : 0;
+  endfunction
+
+  // Called by the monitor at the first low eq_ready after the request. The beat offered next is kept, and may
+  // wait while the layout is rebuilt. A ring reset may have cleared the mirror since the request.
+  task automatic load_seen();
+    beats_per_occasion = offer_registers[0][0] ? occasion_beats(offer_registers[1]) : 0;
+    beat_in_occasion = 0;
+    first_beat_hold = 1'b1;
+    first_beat_held = 0;
+    new_epoch_of(offer_registers[0], offer_registers[1], offer_registers[2]);
+  endtask
+
+  // The caller has set offer_beat. Returns with the beat kept, or with loaded low if no load was seen, after
+  // COMMIT reads 0. A reset is asserted core_reset_at or ring_reset_at cycles after the request edge unless the
+  // offset is NO_RESET, and the beat is offered on from the first cycle after it.
+  task automatic offered_commit(int core_reset_at, int ring_reset_at, output logic loaded);
+    longint frames_before;
+    logic [31:0] frame;
+    logic ok;
+    longint start;
+    offer_requested = 1'b0;
+    offer_dropped = 0;
+    offer_registers = '{ring_mirror[REG_CTRL], ring_mirror[REG_CORESET], ring_mirror[REG_REPETITION]};
+    offer_state = OFFER_DROPPING;
+    ring_acquire();
+    frames_before = rx_frames;
+    fork
+      send_frame(HOP_HERE, CMD_WRITE, REG_COMMIT, 8'h01);
+    join_none
+    if (ring_reset_at != NO_RESET) begin
+      @(frame_last_byte);
+      offer_requested = 1'b1;
+      #(RING_PERIOD_NS / 2.0 + real'(ring_reset_at) * clk_period_ns + 0.05);
+      $display("NOTE cycle %0d: ring reset %0d cycles from the commit request edge", cycle, ring_reset_at);
+      ring_tolerant = 1'b1;
+      ring_reset(RING_RESET_MIN, 1'b0);
+    end else begin
+      @(frame_sent);
+      offer_request_cycle = cycle;
+      offer_requested = 1'b1;
+    end
+    if (core_reset_at != NO_RESET) begin
+      repeat (core_reset_at) @(posedge clk);
+      @(negedge clk);
+      $display("NOTE cycle %0d: core reset %0d cycles after the commit request edge", cycle, core_reset_at);
+      offer_state = OFFER_NONE;
+      core_reset(CORE_RESET_MIN, 1'b1, offer_beat[63:0]);
+      // No load is taken in the reset and the request is still pending, so the load follows the reset before
+      // eq_ready rises.
+      load_seen();
+      offer_low = LOAD_LOW_MIN;
+      offer_state = OFFER_KEEP;
+    end
+    if (ring_reset_at == NO_RESET) begin
+      await_frame(frames_before, frame, ok);
+      if (!ok || frame != {HOP_SERVED, CMD_WRITE, REG_COMMIT, 8'h01})
+        fail($sformatf("commit frame came back as %08h", frame));
+    end
+    ring_release();
+    poll_clear(REG_COMMIT);
+    start = cycle;
+    while (offer_state == OFFER_KEEP && cycle - start < LOAD_WAIT)
+      @(posedge clk);
+    loaded = offer_state != OFFER_DROPPING;
+    if (offer_state == OFFER_KEEP)
+      fail("first beat after an enabling load not taken");
+    offer_state = OFFER_NONE;
+    offer_requested = 1'b0;
+    wait_beats_done();
+  endtask
+
   task automatic new_epoch();
+    new_epoch_of(ring_mirror[REG_CTRL], ring_mirror[REG_CORESET], ring_mirror[REG_REPETITION]);
+  endtask
+
+  task automatic new_epoch_of(logic [7:0] ctrl, logic [7:0] coreset, logic [7:0] repetition);
     epoch++;
     occasions_in_epoch = 0;
-    epoch_coreset = ring_mirror[REG_CORESET];
-    epoch_reps[epoch] = int'(ring_mirror[REG_REPETITION][3:0]);
-    epoch_period[epoch] = int'(ring_mirror[REG_REPETITION][7:4]);
-    epoch_erasure[epoch] = ring_mirror[REG_CTRL][1];
+    epoch_coreset = coreset;
+    epoch_reps[epoch] = int'(repetition[3:0]);
+    epoch_period[epoch] = int'(repetition[7:4]);
+    epoch_erasure[epoch] = ctrl[1];
   endtask
 
   // COMMIT DURING TRAFFIC
@@ -916,8 +1034,8 @@ module scmb_tb;
     load_marked = 1'b1;
     first_beat_hold = 1'b1;
     first_beat_held = 0;
-    beats_per_occasion = occasion_beats(ring_mirror[REG_CORESET]);
-    if (meta_at(slot, 3) != 0 && beats_per_occasion != int'(meta_at(slot, 3)))
+    beats_per_occasion = committed_beats();
+    if (beats_per_occasion != 0 && meta_at(slot, 3) != 0 && beats_per_occasion != int'(meta_at(slot, 3)))
       fail($sformatf("case %s: %0d beats an occasion from its registers, %0d in its metadata",
                      case_name[slot], beats_per_occasion, meta_at(slot, 3)));
     new_epoch();
@@ -1069,6 +1187,7 @@ module scmb_tb;
   task automatic play(int slot, int first, int last, logic skip_status);
     logic [79:0] op;
     logic [7:0] value;
+    logic loaded;
     for (int i = first; i < last; i++) begin
       op = op_at(slot, i);
       case (op[79:72])
@@ -1083,7 +1202,21 @@ module scmb_tb;
         OP_COMMIT: begin
           wait_beats_done();
           await_commit_done();
-          do_commit();
+          if ((op[71:64] & COMMIT_OFFERED) != 0) begin
+            i++;
+            if (op_at(slot, i)[79:72] != OP_BEAT) begin
+              fail($sformatf("case %s: no beat after an offered commit", case_name[slot]));
+              return;
+            end
+            offer_beat = {op_at(slot, i)[71:64] == BEAT_EXACT, op_at(slot, i)[63:0]};
+            offered_commit(NO_RESET, NO_RESET, loaded);
+            if (!loaded)
+              fail("no eq_ready low after an enabling commit");
+            $display("NOTE cycle %0d: enabling load seen %0d cycles after the request edge", cycle,
+                     load_low_offset);
+          end else begin
+            do_commit();
+          end
           if (op[15:0] != 0 && beats_per_occasion != int'(op[15:0]))
             fail($sformatf("case %s: %0d beats an occasion from its registers, %0d in its commit",
                            case_name[slot], beats_per_occasion, op[15:0]));
@@ -1137,6 +1270,11 @@ module scmb_tb;
           i++;
           pass_snapshot(slot, op, op_at(slot, i));
         end
+        OP_CORE_RESET: begin
+          await_commit_done();
+          drain();
+          idle_core_reset();
+        end
         default: fail($sformatf("case %s: unknown operation %02h at %0d", case_name[slot], op[79:72], i));
       endcase
     end
@@ -1333,6 +1471,27 @@ module scmb_tb;
     check_passes(slot);
   endtask
 
+  // The block is idle and its stream drained. The beat offered from the first cycle after the reset is taken
+  // and dropped, because the block is disabled until the next commit.
+  task automatic idle_core_reset();
+    int dropped;
+    logic [63:0] offered;
+    logic stream_was_on;
+    dropped = beats_dropped;
+    stream_was_on = stream_on;
+    rng_test = xorshift(rng_test);
+    offered[63:32] = rng_test;
+    rng_test = xorshift(rng_test);
+    offered[31:0] = rng_test;
+    @(negedge clk);
+    $display("NOTE cycle %0d: core reset while idle", cycle);
+    core_reset(CORE_RESET_MIN, 1'b1, offered);
+    wait_beats_done();
+    if (beats_dropped != dropped + 1)
+      fail("the beat offered after the core reset was not taken and dropped");
+    stream_on = stream_was_on;
+  endtask
+
   task automatic await_and_release();
     int waited = 0;
     while (rx_count != 0 || waited < 3) begin
@@ -1347,6 +1506,112 @@ module scmb_tb;
     run_case(0);
   endtask
 
+  // Traffic of the first R occasions after an offered commit whose first beat has been kept, compared with the
+  // start of the expected stream.
+  task automatic offered_prefix(int slot);
+    int index;
+    int pushed;
+    int occasions;
+    logic [7:0] code;
+    occasions = int'(case_register(slot, REG_REPETITION) & 8'h0f);
+    index = traffic_start(slot) + 1;
+    pushed = 1;
+    while (index < op_count(slot)) begin
+      code = op_at(slot, index)[79:72];
+      if (code == OP_END || code == OP_DRAIN || code == OP_STATUS || code == OP_COMMIT)
+        break;
+      if (code == OP_BEAT && pushed >= occasions * beats_per_occasion)
+        break;
+      pushed += (code == OP_BEAT) ? 1 : 0;
+      play(slot, index, index + 1, 1'b1);
+      index++;
+    end
+    drain();
+    if (stream_index == 0)
+      fail($sformatf("case %s: no output in the first %0d occasions", case_name[slot], occasions));
+    stream_on = 1'b0;
+  endtask
+
+  task automatic set_offer_beat(int slot);
+    logic [79:0] op;
+    op = op_at(slot, traffic_start(slot));
+    if (op[79:72] != OP_BEAT || (op_at(slot, traffic_start(slot) - 1)[71:64] & COMMIT_OFFERED) == 0)
+      fail($sformatf("case %s does not start with an offered commit", case_name[slot]));
+    offer_beat = {op[71:64] == BEAT_EXACT, op[63:0]};
+  endtask
+
+  // Enabling loads with the first beat offered throughout: one undisturbed, which gives the load cycle, one with
+  // the core reset asserted in the load cycle, and then ring resets swept over the load. Each is followed by the
+  // case's first R occasions. The block is disabled by a core reset before each.
+  task automatic load_resets(int slot);
+    logic loaded;
+    int load_cycle;
+    int count;
+    int seen[2];
+    idle_core_reset();
+    configure(slot);
+    set_offer_beat(slot);
+    start_stream(slot);
+    offered_commit(NO_RESET, NO_RESET, loaded);
+    if (!loaded) begin
+      fail("no eq_ready low after an enabling commit");
+      return;
+    end
+    load_cycle = load_low_offset - 1;
+    $display("NOTE cycle %0d: enabling load in cycle %0d after the request edge", cycle, load_cycle);
+    offered_prefix(slot);
+
+    // core reset in the load cycle, the beat offered from the first cycle after it
+    idle_core_reset();
+    set_offer_beat(slot);
+    offered_commit(load_cycle, NO_RESET, loaded);
+    start_stream(slot);
+    commits_now(count);
+    if (count != 1)
+      fail($sformatf("core reset in the load cycle: %0d loads after it, expected 1", count));
+    offered_prefix(slot);
+
+    // ring reset from two cycles before the request edge to one after the load cycle
+    seen = '{0, 0};
+    for (int step = -2; step <= load_cycle + 1; step++) begin
+      idle_core_reset();
+      configure(slot);
+      set_offer_beat(slot);
+      start_stream(slot);
+      offered_commit(NO_RESET, step, loaded);
+      commits_now(count);
+      $display("NOTE cycle %0d: ring reset %0d cycles from the request edge, %s", cycle, step,
+               loaded ? "loaded" : "not loaded");
+      if (count != (loaded ? 1 : 0))
+        fail($sformatf("ring reset %0d cycles from the request edge: %0d loads counted, eq_ready shows %0d", step,
+                       count, loaded));
+      seen[loaded]++;
+      if (!loaded) begin
+        configure(slot);
+        offered_commit(NO_RESET, NO_RESET, loaded);
+        if (!loaded)
+          fail("no eq_ready low after an enabling commit");
+      end
+      offered_prefix(slot);
+    end
+    if (seen[0] == 0 || seen[1] == 0)
+      fail($sformatf("ring resets around the load: %0d loaded and %0d not, expected both", seen[1], seen[0]));
+  endtask
+
+  // The first case from power-up, then the second case from a core reset, whose first commit enables the block
+  // with a beat offered through the load, and then the second case's enabling loads under resets.
+  task automatic test_enabling_load();
+    if (case_name[1] == "") begin
+      fail("test enabling_load needs a second case (+alt)");
+      return;
+    end
+    run_case(0);
+    idle_core_reset();
+    configure(1);
+    run_case(1);
+    load_resets(1);
+  endtask
+
   task automatic test_core_reset();
     start_stream(0);
     play(0, 0, beat_op_index(0, beat_total(0) / 2), 1'b0);
@@ -1626,7 +1891,7 @@ module scmb_tb;
     if (!$value$plusargs("cuts=%d", expected_cuts))
       expected_cuts = -1;
     if (!$value$plusargs("max_cycles=%d", max_cycles))
-      max_cycles = (test_name == "sweep") ? 1500000 : 200000;
+      max_cycles = (test_name == "sweep") ? 1500000 : (test_name == "enabling_load") ? 400000 : 200000;
 
     rng_eq = 32'h1234_5678 ^ 32'(seed);
     rng_dec = 32'h9abc_def1 ^ (32'(seed) << 8);
@@ -1689,6 +1954,7 @@ module scmb_tb;
         "erased_reset": test_erased_reset();
         "ring_reset": test_ring_reset();
         "sweep": test_sweep();
+        "enabling_load": test_enabling_load();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     end
