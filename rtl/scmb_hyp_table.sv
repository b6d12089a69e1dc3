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

  localparam int END_DELAY = 6;  // lane_pass_end to decision
  localparam int MERGED_BITS = 14;

  // ENTRY STATE
  logic [HYPS-1:0]       live;
  logic [HYPS-1:0][17:0] metric;
  logic [HYPS-1:0][17:0] metric_acc;
  logic [HYPS-1:0]       prune;
  logic [HYPS-1:0]       deadline;

  // PASS TIMING
  // The decision waits for the last row's magnitudes: four lane stages,
  // routing, merge and the accumulate write.
  logic [END_DELAY-1:0] end_pipe;
  logic                 announce;
  logic [10:0]          slot_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_pipe <= '0;
      announce <= 1'b0;
    end else begin
      end_pipe <= {end_pipe[END_DELAY-2:0], lane_pass_end};
      announce <= pass_start;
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
  logic [SLOTS-1:0][GPR-1:0]                  merge_valid;
  logic [SLOTS-1:0][GPR-1:0][3:0]             merge_cand;
  logic [SLOTS-1:0][GPR-1:0][MERGED_BITS-1:0] merge_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= '0;
    end else begin
      merge_valid <= route_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int i = 0; i < GPR; i++) begin
        logic [MERGED_BITS-1:0] total;
        total = '0;
        for (int j = 0; j < GPR; j++) begin
          if (route_valid[s][j] && route_cand[s][j] == route_cand[s][i]) begin
            total = total + MERGED_BITS'(route_value[s][j]);
          end
        end
        merge_cand[s][i] <= route_cand[s][i];
        merge_value[s][i] <= total;
      end
    end
  end

  // SLOT STATE
  // Every live entry of a slot was opened with it and has survived the same
  // decisions, so repetition counts and thresholds are kept per slot. The
  // threshold of AL code a grows by its step at each decision and equals
  // thr_step[a] * reps without a multiplier in the prune path.
  logic                             open_now;
  logic [SLOTS-1:0][3:0]            reps;
  logic [SLOTS-1:0][3:0]            dl;
  logic [SLOTS-1:0][4:0][19:0]      threshold;

  assign open_now = pass_start & pass_open;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic opened;
    logic counted;

    assign opened = open_now & (pass_open_slot == 2'(s));
    assign counted = pass_done & (|live[s*CANDS +: CANDS]);

    always_ff @(posedge clk) begin
      if (opened) begin
        reps[s] <= '0;
        dl[s] <= '0;
        threshold[s] <= '0;
      end else if (counted) begin
        reps[s] <= reps[s] + 4'd1;
        dl[s] <= dl[s] + 4'd1;
        for (int a = 0; a < 5; a++) begin
          threshold[s][a] <= threshold[s][a] + 20'(cfg.thr_step[a]);
        end
      end
    end
  end

  // ENTRIES
  for (genvar h = 0; h < HYPS; h++) begin : g_entry
    localparam int SLOT = h / CANDS;
    localparam int CAND = h % CANDS;

    logic                   opened;
    logic                   survive;
    logic                   add_hit;
    logic [MERGED_BITS-1:0] add_value;
    logic [19:0]            limit;

    assign opened = open_now & (pass_open_slot == 2'(SLOT));
    assign survive = pass_done & live[h] & ~prune[h];

    always_comb begin
      case (cfg.cand_al[CAND])
        3'd0: limit = threshold[SLOT][0];
        3'd1: limit = threshold[SLOT][1];
        3'd2: limit = threshold[SLOT][2];
        3'd3: limit = threshold[SLOT][3];
        default: limit = threshold[SLOT][4];
      endcase
    end

    // A zero threshold before the first decision never prunes.
    assign prune[h] = live[h] & ({2'b00, metric[h]} < limit);
    assign deadline[h] = live[h] & ~prune[h] & (dl[SLOT] + 4'd1 == cfg.reps);

    always_comb begin
      add_hit = 1'b0;
      add_value = '0;
      for (int i = 0; i < GPR; i++) begin
        if (merge_valid[SLOT][i] && merge_cand[SLOT][i] == 4'(CAND)) begin
          add_hit = 1'b1;
          add_value = add_value | merge_value[SLOT][i];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        live[h] <= 1'b0;
      end else if (opened) begin
        live[h] <= cfg.cand_en[CAND];
      end else if (pass_done) begin
        live[h] <= live[h] & ~prune[h] & ~deadline[h];
      end
    end

    always_ff @(posedge clk) begin
      if (opened) begin
        metric[h] <= '0;
        metric_acc[h] <= '0;
      end else if (survive) begin
        metric[h] <= metric_acc[h];
        metric_acc[h] <= '0;
      end else if (add_hit) begin
        metric_acc[h] <= metric_acc[h] + 18'(add_value);
      end
    end

    assign hyp_first[h] = live[h] & (reps[SLOT] == 4'd0);
  end

  assign hyp_live = live;
  assign hyp_prune = prune;
  assign any_live = |live;

  // PRUNE COUNT
  // Prune bits hold for the whole pass, so the count is taken one cycle
  // ahead of the decision.
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_pruned_n <= '0;
    end else if (end_pipe[END_DELAY-2]) begin
      logic [6:0] count;
      count = '0;
      for (int h = 0; h < HYPS; h++) begin
        count = count + 7'(prune[h]);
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
    due_reps = reps[due_slot];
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
      rel_reps <= due_reps + 4'd1;
      rel_slot_index <= slot_index;
    end
  end

  // CLOCK REQUEST
  assign table_busy = pass_start | lane_pass_end | (|mag_valid) | (|end_pipe) | announce | rel_valid
                    | (|route_valid) | (|merge_valid);

endmodule
