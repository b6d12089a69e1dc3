// Control-channel repetition soft combiner, top level.
module scmb
  import scmb_pkg::*;
(
  // CORE CLOCK AND RESET
  input  logic         clk,
  input  logic         rst_n,

  // EQUALIZER STREAM
  input  logic         eq_valid,
  output logic         eq_ready,
  input  logic [63:0]  eq_data,

  // CONFIGURATION RING
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  // DECODER STREAM
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [95:0]  dec_llr,
  output logic [31:0]  dec_desc,
  output logic         dec_last,
  output logic         dec_pass_done,

  // THROUGH-BUS
  input  logic         tb_in_valid,
  input  logic [255:0] tb_in_data,
  output logic         tb_out_valid,
  output logic [255:0] tb_out_data,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic core_rst_n_sync;
  logic ring_rst_n_sync;
  logic rst;
  logic ring_rst;

  scmb_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  scmb_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_rst_n_sync)
  );

  assign rst      = !core_rst_n_sync;
  assign ring_rst = !ring_rst_n_sync;

  // SCAN
  // The chains are stitched after placement, so the RTL only ties the outputs.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = '0;

  // CONFIGURATION RING AND CROSSING
  cfg_t        ring_cfg;
  cfg_t        cfg;
  logic        cfg_load;
  logic        commit_pending;
  logic        commit_req;
  logic        commit_ack_sync;
  logic        snap_req;
  logic        snap_ack_sync;
  logic [63:0] status_snapshot;
  logic        front_idle;
  logic        any_live;
  logic        rel_busy;
  logic        cnt_occasion;
  logic        cnt_released;
  logic [6:0]  cnt_pruned_n;
  logic        cnt_truncated;

  scmb_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .ring_cfg        (ring_cfg),
    .commit_req      (commit_req),
    .commit_ack_sync (commit_ack_sync),
    .snap_req        (snap_req),
    .snap_ack_sync   (snap_ack_sync),
    .status_snapshot (status_snapshot)
  );

  scmb_config_cdc u_config_cdc (
    .clk             (clk),
    .rst             (rst),
    .front_idle      (front_idle),
    .any_live        (any_live),
    .rel_busy        (rel_busy),
    .cnt_occasion    (cnt_occasion),
    .cnt_released    (cnt_released),
    .cnt_pruned_n    (cnt_pruned_n),
    .cnt_truncated   (cnt_truncated),
    .cfg             (cfg),
    .cfg_load        (cfg_load),
    .commit_pending  (commit_pending),
    .status_snapshot (status_snapshot),
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .ring_cfg        (ring_cfg),
    .commit_req      (commit_req),
    .snap_req        (snap_req),
    .commit_ack_sync (commit_ack_sync),
    .snap_ack_sync   (snap_ack_sync)
  );

  // COARSE CLOCK GATE
  // The synchronized reset holds every gate open, because the gated units
  // only take their synchronous reset on a clock edge.
  logic front_busy;
  logic table_busy;
  logic coarse_enable;
  logic clk_coarse;

  assign coarse_enable = rst || front_busy || table_busy || rel_busy || cfg_load;

  scmb_clock_gate u_coarse_gate (
    .clk         (clk),
    .enable      (coarse_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_coarse)
  );

  // INGRESS AND CORESET BUFFER
  logic                  layout_busy;
  logic                  pass_done;
  logic                  buffer_wr_req;
  logic [1:0]            buffer_wr_macro;
  logic [7:0]            buffer_wr_addr;
  logic [63:0]           buffer_wr_data;
  logic                  buffer_wr_grant;
  logic                  occasion_a_ready;
  logic                  occasion_b_ready;
  logic                  occasion_half;
  logic [10:0]           occasion_slot_index;
  logic [3:0]            buffer_rd_en;
  logic [3:0][7:0]       buffer_rd_addr;
  logic [3:0][63:0]      buffer_rd_data;

  scmb_ingress u_ingress (
    .clk                 (clk),
    .rst                 (rst),
    .eq_valid            (eq_valid),
    .eq_ready            (eq_ready),
    .eq_data             (eq_data),
    .cfg                 (cfg),
    .cfg_load            (cfg_load),
    .layout_busy         (layout_busy),
    .commit_pending      (commit_pending),
    .any_live            (any_live),
    .pass_done           (pass_done),
    .wr_req              (buffer_wr_req),
    .wr_macro            (buffer_wr_macro),
    .wr_addr             (buffer_wr_addr),
    .wr_data             (buffer_wr_data),
    .wr_grant            (buffer_wr_grant),
    .occasion_a_ready    (occasion_a_ready),
    .occasion_b_ready    (occasion_b_ready),
    .occasion_half       (occasion_half),
    .occasion_slot_index (occasion_slot_index),
    .front_idle          (front_idle)
  );

  scmb_coreset_buffer u_buffer (
    .clk       (clk),
    .clk_gated (clk_coarse),
    .rst       (rst),
    .rd_en     (buffer_rd_en),
    .rd_addr   (buffer_rd_addr),
    .rd_data   (buffer_rd_data),
    .wr_req    (buffer_wr_req),
    .wr_macro  (buffer_wr_macro),
    .wr_addr   (buffer_wr_addr),
    .wr_data   (buffer_wr_data),
    .wr_grant  (buffer_wr_grant)
  );

  // SCHEDULER AND GATHER
  logic [MAX_CCE-1:0]             cce_used;
  logic [MAX_CCE-1:0][6:0]        k_prefix;
  logic [6:0]                     unused_k_total;  // no unit takes it
  logic [ROW_BITS-1:0]            row_base_b;
  logic                           gather_go;
  logic                           gather_phase_b;
  logic                           gather_primed;
  logic [1:0]                     slot_ready;
  logic [1:0]                     slot_free;
  logic                           row_valid;
  logic [ROW_BITS-1:0]            row_addr;
  logic [$clog2(LANES)-1:0]       row_rot;
  logic                           row_last;
  logic [GPR-1:0]                 grp_valid;
  logic [GPR-1:0]                 grp_window;
  logic [GPR-1:0][3:0]            grp_word;
  logic [GPR-1:0][3:0]            grp_cand;
  logic                           pass_start;
  logic                           pass_open;
  logic [1:0]                     pass_open_slot;
  logic [10:0]                    pass_slot_index;
  logic                           pass_active;

  scmb_scheduler u_scheduler (
    .clk_gated           (clk_coarse),
    .rst                 (rst),
    .cfg                 (cfg),
    .cfg_load            (cfg_load),
    .commit_pending      (commit_pending),
    .pass_done           (pass_done),
    .occasion_a_ready    (occasion_a_ready),
    .occasion_b_ready    (occasion_b_ready),
    .occasion_slot_index (occasion_slot_index),
    .layout_busy         (layout_busy),
    .cce_used            (cce_used),
    .k_prefix            (k_prefix),
    .k_total             (unused_k_total),
    .row_base_b          (row_base_b),
    .gather_go           (gather_go),
    .gather_phase_b      (gather_phase_b),
    .gather_primed       (gather_primed),
    .slot_ready          (slot_ready),
    .slot_free           (slot_free),
    .row_valid           (row_valid),
    .row_addr            (row_addr),
    .row_rot             (row_rot),
    .row_last            (row_last),
    .grp_valid           (grp_valid),
    .grp_window          (grp_window),
    .grp_word            (grp_word),
    .grp_cand            (grp_cand),
    .pass_start          (pass_start),
    .pass_open           (pass_open),
    .pass_open_slot      (pass_open_slot),
    .pass_slot_index     (pass_slot_index),
    .pass_active         (pass_active),
    .front_busy          (front_busy)
  );

  logic                           win_valid;
  logic [ROW_BITS-1:0]            win_addr;
  logic [$clog2(LANES)-1:0]       win_rot;
  logic                           win_last;
  logic [GPR-1:0]                 win_grp_valid;
  logic [GPR-1:0]                 win_grp_word13;
  logic [GPR-1:0][3:0]            win_grp_cand;
  logic [GPR-1:0][47:0]           win_grp_llr;

  scmb_gather u_gather (
    .clk_gated      (clk_coarse),
    .rst            (rst),
    .cfg            (cfg),
    .layout_busy    (layout_busy),
    .cce_used       (cce_used),
    .occasion_half  (occasion_half),
    .go             (gather_go),
    .go_phase_b     (gather_phase_b),
    .primed         (gather_primed),
    .rd_en          (buffer_rd_en),
    .rd_addr        (buffer_rd_addr),
    .rd_data        (buffer_rd_data),
    .slot_ready     (slot_ready),
    .slot_free      (slot_free),
    .row_valid      (row_valid),
    .row_addr       (row_addr),
    .row_rot        (row_rot),
    .row_last       (row_last),
    .grp_valid      (grp_valid),
    .grp_window     (grp_window),
    .grp_word       (grp_word),
    .grp_cand       (grp_cand),
    .win_valid      (win_valid),
    .win_addr       (win_addr),
    .win_rot        (win_rot),
    .win_last       (win_last),
    .win_grp_valid  (win_grp_valid),
    .win_grp_word13 (win_grp_word13),
    .win_grp_cand   (win_grp_cand),
    .win_grp_llr    (win_grp_llr)
  );

  // CROSSBAR
  logic [LANES-1:0]               lane_valid;
  logic [LANES-1:0][5:0]          lane_hyp;
  logic [LANES-1:0][ROW_BITS-1:0] lane_addr;
  logic [LANES-1:0][47:0]         lane_llr;
  logic [LANES-1:0]               lane_word13;
  logic                           lane_pass_end;

  scmb_crossbar u_crossbar (
    .clk_gated      (clk_coarse),
    .rst            (rst),
    .win_valid      (win_valid),
    .win_addr       (win_addr),
    .win_rot        (win_rot),
    .win_last       (win_last),
    .win_grp_valid  (win_grp_valid),
    .win_grp_word13 (win_grp_word13),
    .win_grp_cand   (win_grp_cand),
    .win_grp_llr    (win_grp_llr),
    .lane_valid     (lane_valid),
    .lane_hyp       (lane_hyp),
    .lane_addr      (lane_addr),
    .lane_llr       (lane_llr),
    .lane_word13    (lane_word13),
    .lane_pass_end  (lane_pass_end)
  );

  // LANES
  logic [HYPS-1:0]                hyp_live;
  logic [HYPS-1:0]                hyp_first;
  logic [HYPS-1:0]                hyp_prune;
  logic [LANES-1:0]               mag_valid;
  logic [LANES-1:0][5:0]          mag_hyp;
  logic [LANES-1:0][10:0]         mag_value;
  logic [LANES-1:0]               rel_rd_en;
  logic [LANES-1:0][ROW_BITS-1:0] rel_rd_addr;
  logic                           rel_bank;
  logic [LANES-1:0][63:0]         lane_rd_data;
  logic [LANES-1:0]               lane_busy;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic lane_enable;
    logic clk_lane;

    // Each lane asks for its own clock while its pipeline drains, on top of
    // the pass and release windows.
    assign lane_enable = rst || pass_active || rel_busy || lane_busy[i];

    scmb_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (scan_en),
      .gated_clk   (clk_lane)
    );

    scmb_lane u_lane (
      .clk          (clk_lane),
      .rst          (rst),
      .lane_valid   (lane_valid[i]),
      .lane_hyp     (lane_hyp[i]),
      .lane_addr    (lane_addr[i]),
      .lane_llr     (lane_llr[i]),
      .lane_word13  (lane_word13[i]),
      .hyp_live     (hyp_live),
      .hyp_first    (hyp_first),
      .hyp_prune    (hyp_prune),
      .pass_done    (pass_done),
      .mag_valid    (mag_valid[i]),
      .mag_hyp      (mag_hyp[i]),
      .mag_value    (mag_value[i]),
      .rel_rd_en    (rel_rd_en[i]),
      .rel_rd_addr  (rel_rd_addr[i]),
      .rel_bank     (rel_bank),
      .lane_rd_data (lane_rd_data[i]),
      .lane_busy    (lane_busy[i])
    );
  end

  // HYPOTHESIS TABLE
  logic                           rel_valid;
  logic [1:0]                     rel_slot;
  logic [CANDS-1:0]               rel_mask;
  logic [3:0]                     rel_reps;
  logic [10:0]                    rel_slot_index;

  scmb_hyp_table u_hyp_table (
    .clk             (clk_coarse),
    .rst             (rst),
    .cfg             (cfg),
    .pass_start      (pass_start),
    .pass_open       (pass_open),
    .pass_open_slot  (pass_open_slot),
    .pass_slot_index (pass_slot_index),
    .lane_pass_end   (lane_pass_end),
    .mag_valid       (mag_valid),
    .mag_hyp         (mag_hyp),
    .mag_value       (mag_value),
    .hyp_live        (hyp_live),
    .hyp_first       (hyp_first),
    .hyp_prune       (hyp_prune),
    .pass_done       (pass_done),
    .rel_valid       (rel_valid),
    .rel_slot        (rel_slot),
    .rel_mask        (rel_mask),
    .rel_reps        (rel_reps),
    .rel_slot_index  (rel_slot_index),
    .any_live        (any_live),
    .table_busy      (table_busy),
    .cnt_occasion    (cnt_occasion),
    .cnt_pruned_n    (cnt_pruned_n)
  );

  // RELEASE
  scmb_release u_release (
    .clk            (clk_coarse),
    .rst            (rst),
    .cfg            (cfg),
    .pass_start     (pass_start),
    .pass_active    (pass_active),
    .pass_done      (pass_done),
    .k_prefix       (k_prefix),
    .row_base_b     (row_base_b),
    .rel_valid      (rel_valid),
    .rel_slot       (rel_slot),
    .rel_mask       (rel_mask),
    .rel_reps       (rel_reps),
    .rel_slot_index (rel_slot_index),
    .rel_rd_en      (rel_rd_en),
    .rel_rd_addr    (rel_rd_addr),
    .rel_bank       (rel_bank),
    .lane_rd_data   (lane_rd_data),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_llr        (dec_llr),
    .dec_last       (dec_last),
    .dec_desc       (dec_desc),
    .cnt_released   (cnt_released),
    .cnt_truncated  (cnt_truncated),
    .rel_busy       (rel_busy)
  );

  // PASS DONE PIN
  // Gated with the reset as well, so the pin is low from the cycle the reset
  // is asserted.
  logic pass_done_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_done_q <= 1'b0;
    end else begin
      pass_done_q <= pass_done;
    end
  end

  assign dec_pass_done = pass_done_q && !rst;

  // THROUGH-BUS
  scmb_through_bus u_through_bus (
    .clk          (clk),
    .tb_in_valid  (tb_in_valid),
    .tb_in_data   (tb_in_data),
    .tb_out_valid (tb_out_valid),
    .tb_out_data  (tb_out_data)
  );

endmodule
