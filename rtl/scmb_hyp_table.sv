// Hypothesis table with soft-magnitude metrics, pruning and release decisions.
module scmb_hyp_table
  import scmb_pkg::*;
(
  input  logic                        clk,            // coarse gated clock
  input  logic                        rst,
  input  cfg_t                        cfg,

  // PASS CONTROL
  input  logic                        pass_start,
  input  logic                        pass_open,
  input  logic [1:0]                  pass_open_slot,
  input  logic [10:0]                 pass_slot_index,
  input  logic                        lane_pass_end,

  // LANE MAGNITUDES
  input  logic [LANES-1:0]            mag_valid,
  input  logic [LANES-1:0][5:0]       mag_hyp,
  input  logic [LANES-1:0][10:0]      mag_value,

  // LANE MODE VECTORS
  output logic [HYPS-1:0]             hyp_live,
  output logic [HYPS-1:0]             hyp_first,
  output logic [HYPS-1:0]             hyp_prune,

  // DECISION AND RELEASE
  output logic                        pass_done,
  output logic                        rel_valid,
  output logic [1:0]                  rel_slot,
  output logic [CANDS-1:0]            rel_mask,
  output logic [3:0]                  rel_reps,
  output logic [10:0]                 rel_slot_index,

  // STATUS
  output logic                        any_live,
  output logic                        table_busy,
  output logic                        cnt_occasion,
  output logic [6:0]                  cnt_pruned_n
);

  localparam int END_DELAY = 12;  // lane_pass_end to decision
  localparam int MERGED_BITS = 14;
  localparam int HALF = (GPR + 1) / 2;

  // a < b from four five-bit compares joined as a tree
  function automatic logic less_than(input logic [19:0] a, input logic [19:0] b);
    logic [3:0] less;
    logic [3:1] equal;
    for (int g = 0; g < 4; g++) begin
      less[g] = a[5*g +: 5] < b[5*g +: 5];
    end
    for (int g = 1; g < 4; g++) begin
      equal[g] = a[5*g +: 5] == b[5*g +: 5];
    end
    return (less[3] | (equal[3] & less[2]))
         | (equal[3] & equal[2] & (less[1] | (equal[1] & less[0])));
  endfunction

  // ENTRY STATE
  // An entry keeps its running metric. The metric of a pass is compared
  // after the decision with a copy of the slot's new threshold, so only the
  // resulting prune flag is stored.
  logic [HYPS-1:0]       live;
  logic [HYPS-1:0]       first;         // live with no repetition combined
  logic [HYPS-1:0][17:0] metric_acc;
  logic [HYPS-1:0][19:0] limit;
  logic [HYPS-1:0]       prune;
  logic [HYPS-1:0]       deadline;

  // CONFIGURATION COPIES
  // The configuration is static between loads, and a load is followed by
  // layout work long before any entry opens, so local copies may lag it by a
  // cycle. They keep the wide shadow register off the table's paths.
  logic [CANDS-1:0]       cand_en;
  logic [CANDS-1:0][2:0]  cand_code;     // AL code, 4 and above as 4
  logic [4:0][15:0]       thr_step;
  logic [3:0]             reps_limit;

  always_ff @(posedge clk) begin
    cand_en <= cfg.cand_en;
    thr_step <= cfg.thr_step;
    reps_limit <= cfg.reps;
    for (int c = 0; c < CANDS; c++) begin
      cand_code[c] <= cfg.cand_al[c] > 3'd4 ? 3'd4 : cfg.cand_al[c];
    end
  end

  // PASS TIMING
  // The decision waits for the last row's magnitudes: eight lane stages,
  // routing, three merge stages and the accumulate write.
  // Entries open in the cycle after pass_start, from a registered copy of
  // the opening, because the opening reaches every entry register. The
  // announce follows a cycle later.
  logic [END_DELAY-1:0] end_pipe;
  logic [SLOTS-1:0]     open_slot;
  logic                 started;
  logic                 announce;
  logic                 settle;        // cycle after the decision
  logic                 settle_compare;
  logic [10:0]          slot_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_pipe <= '0;
      open_slot <= '0;
      started <= 1'b0;
      announce <= 1'b0;
      settle <= 1'b0;
      settle_compare <= 1'b0;
    end else begin
      end_pipe <= {end_pipe[END_DELAY-2:0], lane_pass_end};
      for (int s = 0; s < SLOTS; s++) begin
        open_slot[s] <= pass_start & pass_open & (pass_open_slot == 2'(s));
      end
      started <= pass_start;
      announce <= started;
      settle <= pass_done;
      settle_compare <= settle;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      slot_index <= pass_slot_index;
    end
  end

  assign pass_done = end_pipe[END_DELAY-1];
  assign cnt_occasion = pass_done;

  // SLOT ROUTING
  // In every row the lanes of one residue class modulo 4 carry one slot,
  // so each slot position i takes one of the four lanes 4i to 4i+3.
  logic [SLOTS-1:0][GPR-1:0]       route_valid;
  logic [SLOTS-1:0][GPR-1:0][3:0]  route_cand;
  logic [SLOTS-1:0][GPR-1:0][10:0] route_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      route_valid <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int i = 0; i < GPR; i++) begin
          logic hit;
          hit = 1'b0;
          for (int r = 0; r < 4; r++) begin
            hit = hit | (mag_valid[4*i+r] & (mag_hyp[4*i+r][5:4] == 2'(s)));
          end
          route_valid[s][i] <= hit;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int i = 0; i < GPR; i++) begin
        logic [3:0]  cand;
        logic [10:0] value;
        cand = '0;
        value = '0;
        for (int r = 0; r < 4; r++) begin
          if (mag_valid[4*i+r] && mag_hyp[4*i+r][5:4] == 2'(s)) begin
            cand = cand | mag_hyp[4*i+r][3:0];
            value = value | mag_value[4*i+r];
          end
        end
        route_cand[s][i] <= cand;
        route_value[s][i] <= value;
      end
    end
  end

  // MERGE PER SLOT
  // One entry can take every position of its slot in a row, so each position
  // carries the sum over all positions with the same candidate. Positions of
  // one candidate then hold equal sums, and the entry can simply OR them.
  // Three stages: candidate match, sums over each half of the row, total.
  logic [SLOTS-1:0][GPR-1:0]                       match_valid;
  logic [SLOTS-1:0][GPR-1:0][3:0]                  match_cand;
  logic [SLOTS-1:0][GPR-1:0][10:0]                 match_value;
  logic [SLOTS-1:0][GPR-1:0][GPR-1:0]              match_same;
  logic [SLOTS-1:0][GPR-1:0]                       part_valid;
  logic [SLOTS-1:0][GPR-1:0][3:0]                  part_cand;
  logic [SLOTS-1:0][GPR-1:0][1:0][MERGED_BITS-1:0] part_value;
  logic [SLOTS-1:0][GPR-1:0][CANDS-1:0]            merge_hit;   // valid, by candidate
  logic [SLOTS-1:0][GPR-1:0][MERGED_BITS-1:0]      merge_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      match_valid <= '0;
      part_valid <= '0;
    end else begin
      match_valid <= route_valid;
      part_valid <= match_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int i = 0; i < GPR; i++) begin
        for (int j = 0; j < GPR; j++) begin
          match_same[s][i][j] <= route_valid[s][j] && route_cand[s][j] == route_cand[s][i];
        end
      end
    end
    match_cand <= route_cand;
    match_value <= route_value;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int i = 0; i < GPR; i++) begin
        logic [1:0][MERGED_BITS-1:0] total;
        total = '0;
        for (int j = 0; j < GPR; j++) begin
          if (match_same[s][i][j]) begin
            total[j / HALF] = MERGED_BITS'(add_select(20'(total[j / HALF]), 20'(match_value[s][j]), 1'b0, 4));
          end
        end
        part_cand[s][i] <= match_cand[s][i];
        part_value[s][i] <= total;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int i = 0; i < GPR; i++) begin
        for (int c = 0; c < CANDS; c++) begin
          merge_hit[s][i][c] <= part_valid[s][i] && part_cand[s][i] == 4'(c);
        end
        merge_value[s][i] <= MERGED_BITS'(add_select(20'(part_value[s][i][0]), 20'(part_value[s][i][1]), 1'b0, 4));
      end
    end
  end

  // SLOT STATE
  // Every live entry of a slot was opened with it and has survived the same
  // decisions, so repetition counts and thresholds are kept per slot. The
  // threshold of AL code a grows by its step at each decision and equals
  // thr_step[a] * reps without a multiplier.
  logic [SLOTS-1:0][3:0]            reps_next;   // repetitions after the next decision
  logic [SLOTS-1:0][3:0]            dl;
  logic [SLOTS-1:0]                 slot_last;   // next decision reaches R
  logic [SLOTS-1:0][4:0][19:0]      threshold;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic counted;

    assign counted = pass_done & (|live[s*CANDS +: CANDS]);

    always_ff @(posedge clk) begin
      if (open_slot[s]) begin
        reps_next[s] <= 4'd1;
        dl[s] <= '0;
        slot_last[s] <= reps_limit == 4'd1;
        threshold[s] <= '0;
      end else if (counted) begin
        reps_next[s] <= reps_next[s] + 4'd1;
        dl[s] <= dl[s] + 4'd1;
        slot_last[s] <= dl[s] + 4'd2 == reps_limit;
        for (int a = 0; a < 5; a++) begin
          threshold[s][a] <= 20'(add_select(threshold[s][a], 20'(thr_step[a]), 1'b0, 5));
        end
      end
    end
  end

  // ENTRIES
  for (genvar h = 0; h < HYPS; h++) begin : g_entry
    localparam int SLOT = h / CANDS;
    localparam int CAND = h % CANDS;

    logic                   opened;
    logic [MERGED_BITS-1:0] add_value;

    assign opened = open_slot[SLOT];
    assign deadline[h] = live[h] & ~prune[h] & slot_last[SLOT];

    always_comb begin
      add_value = '0;
      for (int i = 0; i < GPR; i++) begin
        if (merge_hit[SLOT][i][CAND]) begin
          add_value = add_value | merge_value[SLOT][i];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        live[h] <= 1'b0;
      end else if (opened) begin
        live[h] <= cand_en[CAND];
      end else if (pass_done) begin
        live[h] <= live[h] & ~prune[h] & ~deadline[h];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        first[h] <= 1'b0;
      end else if (opened) begin
        first[h] <= cand_en[CAND];
      end else if (pass_done) begin
        first[h] <= 1'b0;
      end
    end

    // PRUNE FLAG
    // The threshold that the next decision applies is copied in the cycle
    // after the decision and compared with the finished metric in the cycle
    // after that. The flag then holds for the whole next pass, whose announce
    // comes four cycles after the decision at the earliest. A fresh entry has
    // no repetition and never prunes.
    always_ff @(posedge clk) begin
      if (settle) begin
        limit[h] <= threshold[SLOT][cand_code[CAND]];
      end
    end

    always_ff @(posedge clk) begin
      if (rst || opened) begin
        prune[h] <= 1'b0;
      end else if (settle_compare) begin
        prune[h] <= live[h] & less_than(20'(metric_acc[h]), limit[h]);
      end
    end

    // An entry adds zero when no position carries its candidate, so the
    // accumulator is written on every cycle and the hit stays off its enable.
    // The upper eight bits take their part of the value and the carry a cycle
    // after the lower ten, so the sum is complete one cycle after the
    // decision, ahead of the compare.
    logic       acc_carry;
    logic [3:0] acc_upper;

    always_ff @(posedge clk) begin
      if (opened || settle_compare) begin
        metric_acc[h] <= '0;
        acc_carry <= 1'b0;
        acc_upper <= '0;
      end else begin
        {acc_carry, metric_acc[h][9:0]} <= 11'(add_select(20'(metric_acc[h][9:0]), 20'(add_value[9:0]), 1'b0, 5));
        acc_upper <= add_value[13:10];
        metric_acc[h][17:10] <= 8'(add_select(20'(metric_acc[h][17:10]), 20'(acc_upper), acc_carry, 4));
      end
    end
  end

  assign hyp_live = live;
  assign hyp_first = first;
  assign hyp_prune = prune;
  assign any_live = |live;

  // PRUNE COUNT
  // Prune bits hold for the whole pass, so the count is taken over the three
  // cycles ahead of the decision, by half slot, by slot and then in total.
  logic [2*SLOTS-1:0][3:0] half_pruned;
  logic [SLOTS-1:0][4:0]   slot_pruned;

  always_ff @(posedge clk) begin
    if (end_pipe[END_DELAY-4]) begin
      for (int g = 0; g < 2 * SLOTS; g++) begin
        logic [3:0] count;
        count = '0;
        for (int c = 0; c < CANDS / 2; c++) begin
          count = count + 4'(prune[g*CANDS/2 + c]);
        end
        half_pruned[g] <= count;
      end
    end
    if (end_pipe[END_DELAY-3]) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_pruned[s] <= 5'(half_pruned[2*s]) + 5'(half_pruned[2*s+1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_pruned_n <= '0;
    end else if (end_pipe[END_DELAY-2]) begin
      logic [6:0] count;
      count = '0;
      for (int s = 0; s < SLOTS; s++) begin
        count = count + 7'(slot_pruned[s]);
      end
      cnt_pruned_n <= count;
    end else begin
      cnt_pruned_n <= '0;
    end
  end

  // RELEASE ANNOUNCE
  // Deadlines and prune bits are fixed from the cycle after the pass opens
  // its entries, so the release is announced then and the release unit can
  // locate its first words before the decision.
  logic [SLOTS-1:0] slot_due;
  logic [1:0]       due_slot;
  logic [3:0]       due_reps;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_due[s] = |deadline[s*CANDS +: CANDS];
    end
    due_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_due[s]) begin
        due_slot = 2'(s);
      end
    end
    due_reps = reps_next[due_slot];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rel_valid <= 1'b0;
    end else begin
      rel_valid <= announce & (|slot_due);
    end
  end

  always_ff @(posedge clk) begin
    if (announce) begin
      rel_slot <= due_slot;
      rel_mask <= deadline[32'(due_slot)*CANDS +: CANDS];
      rel_reps <= due_reps;
      rel_slot_index <= slot_index;
    end
  end

  // CLOCK REQUEST
  // Magnitudes only arrive while the pass is active, and an active pass
  // keeps this clock already, so mag_valid stays out of the far-reaching
  // enable.
  assign table_busy = pass_start | lane_pass_end | (|end_pipe) | (|open_slot) | started | announce | settle
                    | settle_compare | rel_valid | (|route_valid) | (|match_valid) | (|part_valid) | (|merge_hit);

endmodule
