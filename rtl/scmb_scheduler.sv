// Pass sequencing, layout tables and row generation for the combine pass.
module scmb_scheduler
  import scmb_pkg::*;
(
  input  logic                      clk_gated,
  input  logic                      rst,

  // CONFIGURATION AND CONTROL
  input  cfg_t                      cfg,
  input  logic                      cfg_load,
  input  logic                      commit_pending,
  input  logic                      pass_done,

  // OCCASION STATE
  input  logic                      occasion_a_ready,
  input  logic                      occasion_b_ready,
  input  logic [10:0]               occasion_slot_index,

  // LAYOUT TABLES
  output logic                      layout_busy,
  output logic [MAX_CCE-1:0]        cce_used,
  output logic [MAX_CCE-1:0][6:0]   k_prefix,
  output logic [6:0]                k_total,
  output logic [ROW_BITS-1:0]       row_base_b,

  // GATHER CONTROL
  output logic                      gather_go,
  output logic                      gather_phase_b,
  input  logic                      gather_primed,
  input  logic [1:0]                slot_ready,
  output logic [1:0]                slot_free,

  // ROW DESCRIPTOR
  output logic                      row_valid,
  output logic [ROW_BITS-1:0]       row_addr,
  output logic [$clog2(LANES)-1:0]  row_rot,
  output logic                      row_last,
  output logic [GPR-1:0]            grp_valid,
  output logic [GPR-1:0]            grp_window,
  output logic [GPR-1:0][3:0]       grp_word,
  output logic [GPR-1:0][3:0]       grp_cand,

  // HYPOTHESIS TABLE
  output logic                      pass_start,
  output logic                      pass_open,
  output logic [1:0]                pass_open_slot,
  output logic [10:0]               pass_slot_index,
  output logic                      pass_active,

  output logic                      front_busy
);

  localparam int ROT_BITS = $clog2(LANES);
  localparam int DIV_BITS = 12;

  // FUNCTIONS
  function automatic logic [CANDS-1:0] cover_mask(input logic [CANDS-1:0] enable, input logic [CANDS-1:0][5:0] first_cce,
                                                  input logic [CANDS-1:0][2:0] al_code, input logic [5:0] e);
    logic [CANDS-1:0] mask;
    logic [7:0]       first;
    logic [7:0]       limit;
    for (int i = 0; i < CANDS; i++) begin
      first   = 8'(first_cce[i]);
      limit   = first + (8'd1 << al_code[i]);
      mask[i] = enable[i] && 8'(e) >= first && 8'(e) < limit;
    end
    return mask;
  endfunction

  function automatic logic [4:0] popcount(input logic [CANDS-1:0] mask);
    logic [4:0] count;
    count = '0;
    for (int i = 0; i < CANDS; i++) begin
      count = count + 5'(mask[i]);
    end
    return count;
  endfunction

  function automatic logic [3:0] lowest_cand(input logic [CANDS-1:0] mask);
    logic [3:0] index;
    index = '0;
    for (int i = CANDS - 1; i >= 0; i--) begin
      if (mask[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [4:0] words_in_phase(input logic [1:0] dur, input logic phase_b);
    logic [4:0] count;
    case (dur)
      2'd1:    count = phase_b ? 5'd14 : 5'd0;
      2'd2:    count = phase_b ? 5'd9 : 5'd5;
      default: count = phase_b ? 5'd6 : 5'd8;
    endcase
    return count;
  endfunction

  function automatic logic [3:0] phase_word(input logic [1:0] dur, input logic phase_b, input logic [3:0] index);
    logic [3:0] word;
    word = index;
    if (dur == 2'd2) begin
      if (phase_b) begin
        case (index)
          4'd0:    word = 4'd2;
          4'd1:    word = 4'd3;
          4'd2:    word = 4'd4;
          4'd3:    word = 4'd6;
          4'd4:    word = 4'd7;
          4'd5:    word = 4'd8;
          4'd6:    word = 4'd11;
          4'd7:    word = 4'd12;
          default: word = 4'd13;
        endcase
      end else begin
        case (index)
          4'd0:    word = 4'd0;
          4'd1:    word = 4'd1;
          4'd2:    word = 4'd5;
          4'd3:    word = 4'd9;
          default: word = 4'd10;
        endcase
      end
    end else if (dur == 2'd3) begin
      if (phase_b) begin
        case (index)
          4'd0:    word = 4'd4;
          4'd1:    word = 4'd5;
          4'd2:    word = 4'd6;
          4'd3:    word = 4'd11;
          4'd4:    word = 4'd12;
          default: word = 4'd13;
        endcase
      end else begin
        word = index < 4'd4 ? index : index + 4'd3;
      end
    end
    return word;
  endfunction

  logic enabled;
  logic any_used;       // some CCE has a candidate
  logic [4:0] n_words_a;
  logic [4:0] n_words_b;

  assign enabled   = cfg.enable && cfg.dur != 2'd0 && cfg.rb12 != 3'd0;
  assign n_words_a = words_in_phase(cfg.dur, 1'b0);
  assign n_words_b = words_in_phase(cfg.dur, 1'b1);

  // LAYOUT BUILD
  // One CCE a cycle, its candidates found in one cycle and counted in the
  // next, then a bit-serial division for the phase A row count.
  typedef enum logic [1:0] {BUILD_IDLE, BUILD_SUM, BUILD_PRODUCT, BUILD_DIV} build_state_t;

  build_state_t        build_state;
  logic [5:0]          build_e;
  logic [8:0]          build_sum;
  logic [CANDS-1:0]    build_mask;
  logic                build_mask_valid;
  logic [5:0]          build_mask_e;
  logic [4:0]          build_count;
  logic [3:0]          div_step;
  logic [DIV_BITS-1:0] div_num;
  logic [DIV_BITS-2:0] div_quo;
  logic [2:0]          div_rem;
  logic [3:0]          div_shift;
  logic                div_ge;

  assign layout_busy = build_state != BUILD_IDLE;
  assign build_count = popcount(build_mask);
  assign div_shift   = {div_rem, div_num[DIV_BITS-1]};
  assign div_ge      = div_shift >= 4'(GPR);

  always_ff @(posedge clk_gated) begin
    if (rst) begin
      build_state      <= BUILD_IDLE;
      build_e          <= '0;
      build_sum        <= '0;
      build_mask_valid <= 1'b0;
      build_mask_e     <= '0;
      build_mask       <= '0;
      div_step         <= '0;
      div_num          <= '0;
      div_quo          <= '0;
      div_rem          <= '0;
      cce_used         <= '0;
      any_used         <= 1'b0;
      k_prefix         <= '0;
      k_total          <= '0;
      row_base_b       <= '0;
    end else if (cfg_load) begin
      build_state      <= BUILD_SUM;
      build_e          <= '0;
      build_sum        <= '0;
      build_mask_valid <= 1'b0;
      any_used         <= 1'b0;
    end else begin
      case (build_state)
        BUILD_SUM: begin
          build_e          <= build_e + 6'd1;
          build_mask_valid <= build_e < 6'(MAX_CCE);
          build_mask_e     <= build_e;
          build_mask       <= cover_mask(cfg.cand_en, cfg.cand_first, cfg.cand_al, build_e);
          if (build_mask_valid) begin
            k_prefix[build_mask_e] <= build_sum[6:0];
            cce_used[build_mask_e] <= build_mask != '0;
            build_sum              <= build_sum + 9'(build_count);
            if (build_mask != '0) begin
              any_used <= 1'b1;
            end
            if (build_mask_e == 6'(MAX_CCE - 1)) begin
              build_state <= BUILD_PRODUCT;
            end
          end
        end
        BUILD_PRODUCT: begin
          build_state <= BUILD_DIV;
          div_step    <= '0;
          div_rem     <= '0;
          div_quo     <= '0;
          div_num     <= DIV_BITS'(n_words_a) * DIV_BITS'(build_sum) + DIV_BITS'(GPR - 1);
          k_total     <= 7'(build_sum);
        end
        BUILD_DIV: begin
          div_num  <= div_num << 1;
          div_quo  <= {div_quo[DIV_BITS-3:0], div_ge};
          div_rem  <= 3'(div_ge ? div_shift - 4'(GPR) : div_shift);
          div_step <= div_step + 4'd1;
          if (div_step == 4'(DIV_BITS - 1)) begin
            build_state <= BUILD_IDLE;
            row_base_b  <= ROW_BITS'({div_quo[DIV_BITS-2:0], div_ge});
          end
        end
        default: begin
        end
      endcase
    end
  end

  // BLOCK STREAM
  // Blocks (CCE, candidate) in pass order, produced one a cycle and wrapping
  // at the end of the list, so that phase B and the next pass follow on.
  typedef struct packed {
    logic       valid;
    logic [3:0] cand;
    logic       window;
    logic       last_cce;
    logic       last_list;
  } block_t;

  logic [CANDS-1:0] cce_rest;         // candidates of the current CCE still to come
  logic             cce_window;
  logic [CANDS-1:0] next_mask;        // candidates of the CCE after it
  logic             next_first;
  logic             next_valid;
  logic [5:0]       after_e;          // the CCE after that
  logic             after_first;
  logic             after_valid;
  logic [CANDS-1:0] rest_low;
  logic             rest_any;
  logic             rest_last;
  logic [6:0]       after_next;
  logic             emit;
  logic             reload;
  block_t           new_block;
  block_t           block0;
  block_t           block1;
  block_t           block2;
  block_t           queue0;
  block_t           queue1;
  block_t           queue2;
  logic             pop;

  assign rest_any   = cce_rest != '0;
  assign rest_low   = cce_rest & (~cce_rest + CANDS'(1));
  assign rest_last  = (cce_rest & ~rest_low) == '0;
  assign after_next = next_cce(cce_used, after_e);

  assign new_block.valid     = rest_any;
  assign new_block.cand      = lowest_cand(cce_rest);
  assign new_block.window    = cce_window;
  assign new_block.last_cce  = rest_last;
  assign new_block.last_list = rest_last && next_first;

  // The queue is refilled whenever its last entry is free, whatever the
  // row issue does in the same cycle, so that issue stays off the producer.
  assign emit = rest_any && !block2.valid;

  always_comb begin
    queue0 = pop ? block1 : block0;
    queue1 = pop ? block2 : block1;
    queue2 = pop ? '0 : block2;
    if (emit) begin
      if (!queue0.valid) begin
        queue0 = new_block;
      end else if (!queue1.valid) begin
        queue1 = new_block;
      end else begin
        queue2 = new_block;
      end
    end
  end

  assign reload = next_valid && (!rest_any || (emit && rest_last));

  always_ff @(posedge clk_gated) begin
    if (rst || layout_busy) begin
      cce_rest    <= '0;
      cce_window  <= 1'b0;
      next_mask   <= '0;
      next_first  <= 1'b0;
      next_valid  <= 1'b0;
      after_e     <= '0;
      after_first <= 1'b0;
      after_valid <= 1'b0;
      block0      <= '0;
      block1      <= '0;
      block2      <= '0;
    end else begin
      block0 <= queue0;
      block1 <= queue1;
      block2 <= queue2;
      if (!after_valid) begin
        if (any_used) begin
          after_e     <= lowest_cce(cce_used);
          after_first <= 1'b1;
          after_valid <= 1'b1;
        end
      end else if (!next_valid) begin
        next_mask   <= cover_mask(cfg.cand_en, cfg.cand_first, cfg.cand_al, after_e);
        next_first  <= after_first;
        next_valid  <= 1'b1;
        after_e     <= after_next[5:0];
        after_first <= after_next[6];
      end else if (reload) begin
        cce_rest    <= next_mask;
        cce_window  <= next_first ? 1'b0 : !cce_window;
        next_mask   <= cover_mask(cfg.cand_en, cfg.cand_first, cfg.cand_al, after_e);
        next_first  <= after_first;
        after_e     <= after_next[5:0];
        after_first <= after_next[6];
      end else if (emit) begin
        cce_rest <= cce_rest & ~rest_low;
      end
    end
  end

  logic primed;
  logic gather_ready;

  assign primed       = (block0.valid && block1.valid) || !any_used;
  assign gather_ready = gather_primed || !any_used;

  // PASS SEQUENCE
  typedef enum logic [2:0] {S_IDLE, S_A, S_WAIT_B, S_B, S_END} state_t;

  state_t     state;
  logic       start_ok;
  logic       start_b;
  logic       phase_b;
  logic       go_a;
  logic [3:0] occasion_in_period;
  logic [1:0] period_slot;
  logic [3:0] period;

  assign period   = cfg.period == 4'd0 ? 4'd1 : cfg.period;
  assign start_ok = state == S_IDLE && occasion_a_ready && enabled && !layout_busy && primed && gather_ready;
  assign start_b  = state == S_WAIT_B && occasion_b_ready;
  assign phase_b  = state == S_B;

  assign gather_go      = go_a || (start_b && any_used);
  assign gather_phase_b = state == S_WAIT_B;

  // ROWS
  logic [4:0]          n_phase;      // words a block in the current phase
  logic [GPR-1:0][3:0] group_index;  // word position in its block, by group
  logic [5:0]          span;
  logic                covers_end;
  logic                uses_b1;
  logic                in_rows;
  logic                rows_ok;
  logic                issue;
  logic                last_row;
  logic                pseudo_row;
  logic [ROW_BITS-1:0] row_count;
  logic [ROT_BITS-1:0] rot_count;

  assign span       = 6'(group_index[0]) + 6'(GPR);
  assign covers_end = span >= 6'(n_phase);
  assign uses_b1    = span > 6'(n_phase) && !block0.last_list;
  assign in_rows    = state == S_A || state == S_B;
  assign rows_ok    = block0.valid && slot_ready[block0.window] && (!uses_b1 || (block1.valid && slot_ready[block1.window]));
  assign issue      = in_rows && rows_ok;
  assign last_row   = block0.last_list && covers_end;
  assign pop        = issue && covers_end;
  assign pseudo_row = start_b && !any_used;

  for (genvar w = 0; w < 2; w++) begin : g_free
    assign slot_free[w] = pop && block0.last_cce && block0.window == 1'(w);
  end

  // Groups of the row
  // A group lies in the second block of the row where its position has
  // wrapped below its own index.
  logic [GPR-1:0]      grp_valid_d;
  logic [GPR-1:0]      grp_window_d;
  logic [GPR-1:0][3:0] grp_word_d;
  logic [GPR-1:0][3:0] grp_cand_d;

  always_comb begin
    for (int j = 0; j < GPR; j++) begin
      logic from_b1;
      from_b1        = group_index[j] < 4'(j);
      grp_valid_d[j]  = !from_b1 || !block0.last_list;
      grp_window_d[j] = from_b1 ? block1.window : block0.window;
      grp_cand_d[j]   = from_b1 ? block1.cand : block0.cand;
      grp_word_d[j]   = phase_word(cfg.dur, phase_b, group_index[j]);
    end
  end

  always_ff @(posedge clk_gated) begin
    row_addr   <= row_count;
    row_rot    <= rot_count;
    grp_window <= grp_window_d;
    grp_word   <= grp_word_d;
    grp_cand   <= grp_cand_d;
  end

  always_ff @(posedge clk_gated) begin
    if (rst) begin
      row_valid <= 1'b0;
      row_last  <= 1'b0;
      grp_valid <= '0;
    end else begin
      row_valid <= issue || pseudo_row;
      row_last  <= (issue && last_row && phase_b) || pseudo_row;
      grp_valid <= issue ? grp_valid_d : '0;
    end
  end

  // STATE
  always_ff @(posedge clk_gated) begin
    if (rst) begin
      state              <= S_IDLE;
      n_phase            <= '0;
      row_count          <= '0;
      rot_count          <= '0;
      pass_start         <= 1'b0;
      go_a               <= 1'b0;
      pass_open          <= 1'b0;
      pass_open_slot     <= '0;
      pass_slot_index    <= '0;
      pass_active        <= 1'b0;
      occasion_in_period <= '0;
      period_slot        <= '0;
      for (int j = 0; j < GPR; j++) begin
        group_index[j] <= 4'(j);
      end
    end else begin
      pass_start <= start_ok;
      go_a       <= start_ok && n_words_a != 5'd0 && any_used;

      if (start_ok) begin
        n_phase <= n_words_a;
      end else if (start_b) begin
        n_phase <= n_words_b;
      end

      if (cfg_load) begin
        occasion_in_period <= '0;
        period_slot        <= '0;
      end

      if (issue) begin
        row_count <= row_count + ROW_BITS'(1);
        rot_count <= rot_count == ROT_BITS'(LANES - 1) ? '0 : rot_count + ROT_BITS'(1);
        for (int j = 0; j < GPR; j++) begin
          logic [4:0] advanced;
          advanced = 5'(group_index[j]) + 5'(GPR);
          if (last_row) begin
            group_index[j] <= 4'(j);
          end else begin
            group_index[j] <= 4'(advanced >= n_phase ? advanced - n_phase : advanced);
          end
        end
      end

      case (state)
        S_IDLE: begin
          if (start_ok) begin
            state           <= (n_words_a != 5'd0 && any_used) ? S_A : S_WAIT_B;
            row_count       <= '0;
            rot_count       <= '0;
            pass_active     <= 1'b1;
            pass_open       <= occasion_in_period == 4'd0 && !commit_pending;
            pass_open_slot  <= period_slot;
            pass_slot_index <= occasion_slot_index;
            if (occasion_in_period + 4'd1 >= period) begin
              occasion_in_period <= '0;
              period_slot        <= period_slot + 2'd1;
            end else begin
              occasion_in_period <= occasion_in_period + 4'd1;
            end
          end
        end
        S_A: begin
          if (issue && last_row) begin
            state <= S_WAIT_B;
          end
        end
        S_WAIT_B: begin
          if (start_b) begin
            state <= any_used ? S_B : S_END;
          end
        end
        S_B: begin
          if (issue && last_row) begin
            state <= S_END;
          end
        end
        default: begin
          if (pass_done) begin
            state       <= S_IDLE;
            pass_active <= 1'b0;
          end
        end
      endcase
    end
  end

  assign front_busy = cfg_load || layout_busy || !primed || !gather_ready || pass_active || occasion_a_ready;

endmodule
