// Release of decided hypotheses from the lane banks to the decoder stream.
module scmb_release
  import scmb_pkg::*;
(
  input  logic                              clk,            // coarse gated clock
  input  logic                              rst,
  input  cfg_t                              cfg,

  // PASS CONTROL AND LAYOUT
  input  logic                              pass_start,
  input  logic                              pass_active,
  input  logic                              pass_done,
  input  logic [MAX_CCE-1:0][6:0]           k_prefix,
  input  logic [ROW_BITS-1:0]               row_base_b,

  // RELEASE REQUEST
  input  logic                              rel_valid,
  input  logic [1:0]                        rel_slot,
  input  logic [CANDS-1:0]                  rel_mask,
  input  logic [3:0]                        rel_reps,
  input  logic [10:0]                       rel_slot_index,

  // LANE READS
  output logic [LANES-1:0]                  rel_rd_en,
  output logic [LANES-1:0][ROW_BITS-1:0]    rel_rd_addr,
  output logic                              rel_bank,
  input  logic [LANES-1:0][63:0]            lane_rd_data,

  // DECODER STREAM
  output logic                              dec_valid,
  input  logic                              dec_ready,
  output logic [95:0]                       dec_llr,
  output logic                              dec_last,
  output logic [31:0]                       dec_desc,

  // STATUS
  output logic                              cnt_released,
  output logic                              cnt_truncated,
  output logic                              rel_busy
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int BLOCK_DEPTH = 4;     // located CCE blocks
  localparam int WORD_DEPTH = 8;      // located words
  localparam int QUAD_DEPTH = 32;     // packing buffer, four LLRs an entry
  localparam int DESC_DEPTH = 4;      // candidates between issue and packing
  localparam int QUAD_BITS = $clog2(QUAD_DEPTH);

  typedef struct packed {
    logic                valid;
    logic                decided;
    logic                bank;
    logic [1:0]          age;         // pass starts since the decision
    logic [1:0]          slot;
    logic [CANDS-1:0]    mask;
    logic [3:0]          reps;
    logic [10:0]         slot_index;
  } release_t;

  typedef struct packed {
    logic [ROW_BITS-1:0]  row_a;
    logic [2:0]           gm_a;
    logic [LANE_BITS-1:0] rmod_a;
    logic [ROW_BITS-1:0]  row_b;
    logic [2:0]           gm_b;
    logic [LANE_BITS-1:0] rmod_b;
    logic [3:0]           cand;
    logic                 cand_first;
    logic                 cand_last;
    logic                 rel_last;
  } block_t;

  typedef struct packed {
    logic [LANE_BITS-1:0] lane;
    logic [ROW_BITS-1:0]  row;
    logic                 word13;
    logic                 cand_first;
    logic                 cand_last;
    logic                 rel_last;
    logic [3:0]           cand;
  } word_t;

  typedef struct packed {
    logic [10:0]         slot_index;
    logic [3:0]          reps;
    logic [1:0]          slot;
    logic [5:0]          first;
    logic [2:0]          al;
    logic [3:0]          cand;
  } desc_t;

  // Phase B flag and index within the phase list of word q
  function automatic logic [4:0] phase_of(input logic [1:0] dur, input logic [3:0] q);
    logic [4:0] result;
    case (dur)
      2'd3: begin
        case (q)
          4'd4, 4'd5, 4'd6: result = {1'b1, q - 4'd4};
          4'd7, 4'd8, 4'd9, 4'd10: result = {1'b0, q - 4'd3};
          4'd11, 4'd12, 4'd13: result = {1'b1, q - 4'd8};
          default: result = {1'b0, q};
        endcase
      end
      2'd2: begin
        case (q)
          4'd2, 4'd3, 4'd4: result = {1'b1, q - 4'd2};
          4'd5: result = {1'b0, 4'd2};
          4'd6, 4'd7, 4'd8: result = {1'b1, q - 4'd3};
          4'd9, 4'd10: result = {1'b0, q - 4'd6};
          4'd11, 4'd12, 4'd13: result = {1'b1, q - 4'd5};
          default: result = {1'b0, q};
        endcase
      end
      default: result = {1'b1, q};
    endcase
    return result;
  endfunction

  // Row and lane of word q of a block
  function automatic word_t locate(input block_t block, input logic [3:0] q,
                                   input logic [1:0] dur, input logic [1:0] slot);
    word_t               word;
    logic [4:0]          phase;
    logic [2:0]          gm_base;
    logic [ROW_BITS-1:0] row_base;
    logic [LANE_BITS-1:0] rmod_base;
    logic [4:0]          gm;
    logic [2:0]          carry;
    logic [4:0]          gm_rest;
    logic [5:0]          lane_sum;

    phase = phase_of(dur, q);
    gm_base = phase[4] ? block.gm_b : block.gm_a;
    row_base = phase[4] ? block.row_b : block.row_a;
    rmod_base = phase[4] ? block.rmod_b : block.rmod_a;
    gm = 5'(gm_base) + 5'(phase[3:0]);
    if (GPR == 2) begin
      carry = gm[3:1];
    end else if (GPR == 4) begin
      carry = 3'(gm[4:2]);
    end else if (gm >= 5'd15) begin
      carry = 3'd3;
    end else if (gm >= 5'd10) begin
      carry = 3'd2;
    end else if (gm >= 5'd5) begin
      carry = 3'd1;
    end else begin
      carry = 3'd0;
    end
    gm_rest = gm - 5'(carry) * 5'(GPR);
    lane_sum = 6'(gm_rest) * 6'd4 + 6'(slot) + 6'(rmod_base) + 6'(carry);
    if (LANES == 20) begin
      if (lane_sum >= 6'd40) begin
        lane_sum = lane_sum - 6'd40;
      end else if (lane_sum >= 6'd20) begin
        lane_sum = lane_sum - 6'd20;
      end
    end
    word.lane = LANE_BITS'(lane_sum);
    word.row = row_base + ROW_BITS'(carry);
    word.word13 = (q == 4'd13);
    word.cand_first = block.cand_first & (q == 4'd0);
    word.cand_last = block.cand_last & (q == 4'd13);
    word.rel_last = block.rel_last & (q == 4'd13);
    word.cand = block.cand;
    return word;
  endfunction

  // Row modulo LANES
  function automatic logic [LANE_BITS-1:0] row_mod(input logic [ROW_BITS-1:0] row);
    logic [ROW_BITS-1:0] quotient;
    if (LANES == 20) begin
      quotient = ROW_BITS'(((ROW_BITS+12)'(row) * (ROW_BITS+12)'(3277)) >> 16);
      return LANE_BITS'(row - ROW_BITS'(quotient * ROW_BITS'(20)));
    end
    return LANE_BITS'(row);
  endfunction

  // RELEASE QUEUE
  // A release arrives early in its pass and takes its bank at the decision.
  // At most one waits behind the open one, because the cut rule ends a
  // release before the decision after next.
  release_t open_rel;
  release_t pend_rel;
  logic     open_started;
  logic     bank_sel;
  logic     read_done;
  logic     cut_now;
  logic     cut_busy;
  logic     cut_clear;

  assign cut_now = pass_start & open_rel.valid & open_rel.decided & (open_rel.age == 2'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_sel <= 1'b0;
    end else if (pass_done) begin
      bank_sel <= ~bank_sel;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_rel <= '0;
      pend_rel <= '0;
      open_started <= 1'b0;
    end else begin
      release_t open_next;
      release_t pend_next;
      release_t incoming;
      logic     started_next;

      open_next = open_rel;
      pend_next = pend_rel;
      started_next = open_started;

      if (pass_done) begin
        if (open_next.valid && !open_next.decided) begin
          open_next.decided = 1'b1;
          open_next.bank = ~bank_sel;
        end
        if (pend_next.valid && !pend_next.decided) begin
          pend_next.decided = 1'b1;
          pend_next.bank = ~bank_sel;
        end
      end

      if (pass_start) begin
        if (open_next.valid && open_next.decided) begin
          open_next.age = open_next.age + 2'd1;
        end
        if (pend_next.valid && pend_next.decided) begin
          pend_next.age = pend_next.age + 2'd1;
        end
      end

      if (read_done || cut_now) begin
        open_next = pend_next;
        pend_next = '0;
        started_next = 1'b0;
      end else if (open_next.valid && !open_started) begin
        started_next = 1'b1;
      end

      incoming = '0;
      incoming.valid = 1'b1;
      incoming.slot = rel_slot;
      incoming.mask = rel_mask;
      incoming.reps = rel_reps;
      incoming.slot_index = rel_slot_index;
      if (rel_valid) begin
        if (!open_next.valid) begin
          open_next = incoming;
        end else begin
          pend_next = incoming;
        end
      end

      open_rel <= open_next;
      pend_rel <= pend_next;
      open_started <= started_next;
    end
  end

  // Cut release data in flight ahead of the token is still delivered, so
  // the next release waits for the packer to finish the cut.
  always_ff @(posedge clk) begin
    if (rst) begin
      cut_busy <= 1'b0;
    end else if (cut_now && !cut_busy) begin
      cut_busy <= 1'b1;
    end else if (cut_clear) begin
      cut_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_truncated <= 1'b0;
    end else begin
      cnt_truncated <= cut_now;
    end
  end

  // BLOCK SEQUENCER
  logic              seq_has;
  logic [3:0]        seq_cand;
  logic [6:0]        seq_e;
  logic [6:0]        seq_e_last;
  logic              seq_first;
  logic [CANDS-1:0]  seq_left;
  logic              seq_emit;
  logic              block_room;
  logic [3:0]        next_cand;

  always_comb begin
    next_cand = '0;
    for (int c = CANDS - 1; c >= 0; c--) begin
      if (seq_left[c]) begin
        next_cand = 4'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || cut_now) begin
      seq_has <= 1'b0;
      seq_left <= '0;
    end else if (open_rel.valid && !open_started) begin
      seq_has <= 1'b0;
      seq_left <= open_rel.mask;
    end else if (!seq_has && seq_left != '0) begin
      seq_has <= 1'b1;
      seq_left[next_cand] <= 1'b0;
    end else if (seq_emit && seq_e == seq_e_last) begin
      seq_has <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!seq_has) begin
      seq_cand <= next_cand;
      seq_e <= 7'(cfg.cand_first[next_cand]);
      seq_e_last <= 7'(cfg.cand_first[next_cand]) + (7'd1 << cfg.cand_al[next_cand]) - 7'd1;
      seq_first <= 1'b1;
    end else if (seq_emit) begin
      seq_e <= seq_e + 7'd1;
      seq_first <= 1'b0;
    end
  end

  assign seq_emit = seq_has & block_room & ~cut_now;

  // BLOCK ROWS
  // Four stages: CCE rank and prefix, phase offsets, division into rows,
  // rows modulo LANES.
  logic              p1_valid;
  logic [3:0]        p1_cand;
  logic [5:0]        p1_e;
  logic [2:0]        p1_flags;
  logic              p2_valid;
  logic [3:0]        p2_cand;
  logic [2:0]        p2_flags;
  logic [3:0]        p2_rank;
  logic [6:0]        p2_prefix;
  logic              p3_valid;
  logic [3:0]        p3_cand;
  logic [2:0]        p3_flags;
  logic [10:0]       p3_off_a;
  logic [10:0]       p3_off_b;
  logic              p4_valid;
  block_t            p4_block;

  always_ff @(posedge clk) begin
    if (rst || cut_now) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
    end else begin
      p1_valid <= seq_emit;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      p4_valid <= p3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (seq_emit) begin
      p1_cand <= seq_cand;
      p1_e <= seq_e[5:0];
      p1_flags <= {seq_first, seq_e == seq_e_last, (seq_e == seq_e_last) && seq_left == '0};
    end
  end

  always_ff @(posedge clk) begin
    if (p1_valid) begin
      logic [3:0] rank;
      rank = '0;
      for (int c = 0; c < CANDS; c++) begin
        if (cfg.cand_en[c] && c < 32'(p1_cand)
            && 7'(p1_e) >= 7'(cfg.cand_first[c])
            && 7'(p1_e) < 7'(cfg.cand_first[c]) + (7'd1 << cfg.cand_al[c])) begin
          rank = rank + 4'd1;
        end
      end
      p2_cand <= p1_cand;
      p2_flags <= p1_flags;
      p2_rank <= rank;
      p2_prefix <= (32'(p1_e) < MAX_CCE) ? k_prefix[p1_e] : 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_valid) begin
      logic [7:0] blocks_before;
      logic [3:0] words_a;
      logic [3:0] words_b;
      case (cfg.dur)
        2'd3: begin
          words_a = 4'd8;
          words_b = 4'd6;
        end
        2'd2: begin
          words_a = 4'd5;
          words_b = 4'd9;
        end
        default: begin
          words_a = 4'd0;
          words_b = 4'd14;
        end
      endcase
      blocks_before = 8'(p2_prefix) + 8'(p2_rank);
      p3_cand <= p2_cand;
      p3_flags <= p2_flags;
      p3_off_a <= 11'(blocks_before) * 11'(words_a);
      p3_off_b <= 11'(blocks_before) * 11'(words_b);
    end
  end

  always_ff @(posedge clk) begin
    if (p3_valid) begin
      logic [10:0] rows_a;
      logic [10:0] rows_b;
      if (GPR == 5) begin
        rows_a = 11'((25'(p3_off_a) * 25'd3277) >> 14);
        rows_b = 11'((25'(p3_off_b) * 25'd3277) >> 14);
      end else begin
        rows_a = p3_off_a >> $clog2(GPR);
        rows_b = p3_off_b >> $clog2(GPR);
      end
      p4_block.row_a <= ROW_BITS'(rows_a);
      p4_block.gm_a <= 3'(p3_off_a - rows_a * 11'(GPR));
      p4_block.row_b <= row_base_b + ROW_BITS'(rows_b);
      p4_block.gm_b <= 3'(p3_off_b - rows_b * 11'(GPR));
      p4_block.rmod_a <= '0;
      p4_block.rmod_b <= '0;
      p4_block.cand <= p3_cand;
      {p4_block.cand_first, p4_block.cand_last, p4_block.rel_last} <= p3_flags;
    end
  end

  // BLOCK QUEUE
  block_t     blocks [BLOCK_DEPTH];
  logic [1:0] block_wr;
  logic [1:0] block_rd;
  logic [2:0] block_count;
  logic       block_pop;
  block_t     head_block;

  assign block_room = (32'(block_count) + 32'(p1_valid) + 32'(p2_valid) + 32'(p3_valid)
                       + 32'(p4_valid)) < BLOCK_DEPTH;
  assign head_block = blocks[block_rd];

  always_ff @(posedge clk) begin
    if (p4_valid) begin
      block_t entry;
      entry = p4_block;
      entry.rmod_a = row_mod(p4_block.row_a);
      entry.rmod_b = row_mod(p4_block.row_b);
      blocks[block_wr] <= entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || cut_now) begin
      block_wr <= '0;
      block_rd <= '0;
      block_count <= '0;
    end else begin
      block_wr <= block_wr + 2'(p4_valid);
      block_rd <= block_rd + 2'(block_pop);
      block_count <= block_count + 3'(p4_valid) - 3'(block_pop);
    end
  end

  // WORD LOCATOR
  word_t      words [WORD_DEPTH];
  logic [2:0] word_wr;
  logic [2:0] word_rd;
  logic [3:0] word_count;
  logic [3:0] word_q;
  logic       locate_go;
  logic [2:0] locate_n;
  logic [2:0] issue_n;

  assign locate_go = (block_count != '0) & (word_count <= 4'(WORD_DEPTH - 4)) & ~cut_now;
  assign locate_n = (word_q >= 4'd10) ? 3'(5'd14 - 5'(word_q)) : 3'd4;
  assign block_pop = locate_go & (word_q >= 4'd10);

  always_ff @(posedge clk) begin
    if (rst || cut_now) begin
      word_q <= '0;
    end else if (locate_go) begin
      word_q <= block_pop ? 4'd0 : word_q + 4'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (locate_go) begin
      for (int i = 0; i < 4; i++) begin
        if (3'(i) < locate_n) begin
          words[word_wr + 3'(i)] <= locate(head_block, word_q + 4'(i), cfg.dur, open_rel.slot);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || cut_now) begin
      word_wr <= '0;
      word_rd <= '0;
      word_count <= '0;
    end else begin
      word_wr <= word_wr + (locate_go ? locate_n : 3'd0);
      word_rd <= word_rd + issue_n;
      word_count <= word_count + 4'(locate_go ? locate_n : 3'd0) - 4'(issue_n);
    end
  end

  // READ ISSUE
  // Up to four words in stream order, at most one per lane, stopping at the
  // first lane conflict, at the candidate's end or when the packing buffer
  // has no room for them.
  logic [QUAD_BITS:0] committed;     // quads issued and not yet packed
  logic [2:0]         desc_count;
  logic               read_allowed;
  logic [3:0]         take;
  logic [3:0]         issue_quads;
  logic               desc_push;
  word_t [3:0]        head;

  assign read_allowed = ~pass_start & (~pass_active | pass_done) & ~cut_busy
                      & open_rel.valid & (open_rel.decided | pass_done);

  always_comb begin
    logic [3:0] cumulative;
    logic       chain;
    cumulative = '0;
    chain = read_allowed;
    for (int i = 0; i < 4; i++) begin
      head[i] = words[word_rd + 3'(i)];
      cumulative = cumulative + (head[i].word13 ? 4'd1 : 4'd2);
      if (32'(word_count) <= i) begin
        chain = 1'b0;
      end
      if (i > 0 && head[i-1].cand_last) begin
        chain = 1'b0;
      end
      for (int j = 0; j < i; j++) begin
        if (head[j].lane == head[i].lane) begin
          chain = 1'b0;
        end
      end
      if (7'(cumulative) + 7'(committed) > 7'(QUAD_DEPTH)) begin
        chain = 1'b0;
      end
      if (i == 0 && head[0].cand_first && desc_count == 3'(DESC_DEPTH)) begin
        chain = 1'b0;
      end
      take[i] = chain;
    end
    issue_n = 3'(take[0]) + 3'(take[1]) + 3'(take[2]) + 3'(take[3]);
    issue_quads = '0;
    read_done = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (take[i]) begin
        issue_quads = issue_quads + (head[i].word13 ? 4'd1 : 4'd2);
        read_done = read_done | head[i].rel_last;
      end
    end
    desc_push = take[0] & head[0].cand_first;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rel_rd_en <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        logic hit;
        hit = 1'b0;
        for (int i = 0; i < 4; i++) begin
          hit = hit | (take[i] & (head[i].lane == LANE_BITS'(l)));
        end
        rel_rd_en[l] <= hit;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      logic [ROW_BITS-1:0] row;
      row = '0;
      for (int i = 0; i < 4; i++) begin
        if (take[i] && head[i].lane == LANE_BITS'(l)) begin
          row = row | head[i].row;
        end
      end
      rel_rd_addr[l] <= row;
    end
    rel_bank <= open_rel.decided ? open_rel.bank : ~bank_sel;
  end

  // RETURN PIPELINE
  // Issue, macro read, lane capture, then one register on the release bus.
  logic [3:0]                   a_valid;
  logic [3:0][LANE_BITS-1:0]    a_lane;
  logic [3:0]                   a_word13;
  logic                         a_cut;
  logic [3:0]                   b_valid;
  logic [3:0][LANE_BITS-1:0]    b_lane;
  logic [3:0]                   b_word13;
  logic                         b_cut;
  logic [3:0]                   c_valid;
  logic [3:0][LANES-1:0]        c_select;
  logic [3:0]                   c_word13;
  logic                         c_cut;
  logic [3:0]                   d_valid;
  logic [3:0][63:0]             d_word;
  logic [3:0]                   d_word13;
  logic                         d_cut;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= '0;
      a_cut <= 1'b0;
      b_valid <= '0;
      b_cut <= 1'b0;
      c_valid <= '0;
      c_cut <= 1'b0;
      d_valid <= '0;
      d_cut <= 1'b0;
    end else begin
      a_valid <= take;
      a_cut <= cut_now & ~cut_busy;
      b_valid <= a_valid;
      b_cut <= a_cut;
      c_valid <= b_valid;
      c_cut <= b_cut;
      d_valid <= c_valid;
      d_cut <= c_cut;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      a_lane[i] <= head[i].lane;
      a_word13[i] <= head[i].word13;
      b_lane[i] <= a_lane[i];
      b_word13[i] <= a_word13[i];
      for (int l = 0; l < LANES; l++) begin
        c_select[i][l] <= b_valid[i] & (b_lane[i] == LANE_BITS'(l));
      end
      c_word13[i] <= b_word13[i];
      d_word13[i] <= c_word13[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      logic [63:0] word;
      word = '0;
      for (int l = 0; l < LANES; l++) begin
        word = word | (lane_rd_data[l] & {64{c_select[i][l]}});
      end
      d_word[i] <= word;
    end
  end

  // REQUANTIZATION
  logic [7:0][23:0] raw_quads;
  logic [7:0][23:0] push_quads;
  logic [3:0]       push_n;

  always_comb begin
    logic [2:0] hole;
    logic       has_hole;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 8; j++) begin
        logic signed [7:0] shifted;
        logic [5:0]        llr;
        shifted = $signed(d_word[i][8*j +: 8]) >>> cfg.rq_shift;
        if (shifted > 8'sd31) begin
          llr = 6'd31;
        end else if (shifted < -8'sd32) begin
          llr = 6'h20;
        end else begin
          llr = shifted[5:0];
        end
        raw_quads[2*i + j/4][6*(j%4) +: 6] = llr;
      end
    end

    // Word 13 brings one quad, so the quads after it close up by one.
    hole = '0;
    has_hole = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      if (d_valid[i] && d_word13[i]) begin
        hole = 3'(2*i + 1);
        has_hole = 1'b1;
      end
    end
    for (int k = 0; k < 8; k++) begin
      if (has_hole && k < 7 && 3'(k) >= hole) begin
        push_quads[k] = raw_quads[k+1];
      end else begin
        push_quads[k] = raw_quads[k];
      end
    end
    push_n = '0;
    for (int i = 0; i < 4; i++) begin
      if (d_valid[i]) begin
        push_n = push_n + (d_word13[i] ? 4'd1 : 4'd2);
      end
    end
  end

  // PACKING BUFFER
  logic [23:0] quads [QUAD_DEPTH];
  logic [QUAD_BITS-1:0] quad_wr;
  logic [QUAD_BITS-1:0] quad_rd;
  logic [QUAD_BITS:0]   quad_count;
  logic [2:0]  beat_need;
  logic        beat_take;
  logic        cut_pending;

  // The quads are rotated to the write pointer, so every buffer entry has a
  // single write source.
  logic [7:0][23:0] rotated;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      rotated[j] = push_quads[3'(j) - quad_wr[2:0]];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < QUAD_DEPTH; k++) begin
      logic [QUAD_BITS-1:0] offset;
      offset = QUAD_BITS'(k) - quad_wr;
      if (offset < QUAD_BITS'(push_n)) begin
        quads[k] <= rotated[k % 8];
      end
    end
  end

  // DESCRIPTOR QUEUE
  desc_t      descs [DESC_DEPTH];
  logic [1:0] desc_wr;
  logic [1:0] desc_rd;
  logic       desc_pop;
  desc_t      head_desc;
  desc_t      new_desc;

  assign head_desc = descs[desc_rd];

  always_comb begin
    new_desc.cand = head[0].cand;
    new_desc.al = cfg.cand_al[head[0].cand];
    new_desc.first = cfg.cand_first[head[0].cand];
    new_desc.slot = open_rel.slot;
    new_desc.reps = open_rel.reps;
    new_desc.slot_index = open_rel.slot_index;
  end

  always_ff @(posedge clk) begin
    if (desc_push) begin
      descs[desc_wr] <= new_desc;
    end
  end

  // BEAT ASSEMBLY
  logic [8:0]  consumed;
  logic [8:0]  quads_left;
  logic        beat_ready;
  logic        beat_last;
  logic        flag_needed;
  logic        flag_beat;
  logic        skid_room;
  logic        packer_push;
  logic [95:0] beat_llr;
  logic [31:0] beat_desc;

  assign quads_left = (9'd27 << head_desc.al) - consumed;
  assign beat_need = (quads_left >= 9'd4) ? 3'd4 : 3'(quads_left);
  assign beat_last = quads_left <= 9'd4;
  assign beat_ready = (desc_count != '0) & (quad_count >= (QUAD_BITS+1)'(beat_need));
  assign flag_needed = (desc_count != '0) & (consumed != '0);
  assign beat_take = skid_room & beat_ready;
  assign flag_beat = skid_room & cut_pending & ~beat_ready & flag_needed;
  assign cut_clear = cut_pending & ~beat_ready & (skid_room | ~flag_needed);
  assign desc_pop = beat_take & beat_last;
  assign packer_push = beat_take | flag_beat;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (!flag_beat && 3'(k) < beat_need) begin
        beat_llr[24*k +: 24] = quads[quad_rd + QUAD_BITS'(k)];
      end else begin
        beat_llr[24*k +: 24] = '0;
      end
    end
    beat_desc = {1'b0, flag_beat, head_desc.slot_index, head_desc.reps, head_desc.slot,
                 head_desc.first, head_desc.al, head_desc.cand};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      quad_wr <= '0;
      quad_rd <= '0;
      quad_count <= '0;
      committed <= '0;
      desc_wr <= '0;
      desc_rd <= '0;
      desc_count <= '0;
      consumed <= '0;
      cut_pending <= 1'b0;
    end else if (cut_clear) begin
      quad_rd <= quad_wr;
      quad_count <= '0;
      committed <= '0;
      desc_rd <= desc_wr;
      desc_count <= '0;
      consumed <= '0;
      cut_pending <= 1'b0;
    end else begin
      quad_wr <= quad_wr + QUAD_BITS'(push_n);
      quad_rd <= quad_rd + (beat_take ? QUAD_BITS'(beat_need) : '0);
      quad_count <= quad_count + (QUAD_BITS+1)'(push_n) - (beat_take ? (QUAD_BITS+1)'(beat_need) : '0);
      committed <= committed + (QUAD_BITS+1)'(issue_quads) - (beat_take ? (QUAD_BITS+1)'(beat_need) : '0);
      desc_wr <= desc_wr + 2'(desc_push);
      desc_rd <= desc_rd + 2'(desc_pop);
      desc_count <= desc_count + 3'(desc_push) - 3'(desc_pop);
      if (beat_take) begin
        consumed <= beat_last ? 9'd0 : consumed + 9'd4;
      end
      if (d_cut) begin
        cut_pending <= 1'b1;
      end
    end
  end

  // OUTPUT SKID BUFFER
  // dec_ready only loads the output register and the spare, so its path
  // from the pin stays within a few gates.
  logic        main_valid;
  logic [95:0] main_llr;
  logic        main_last;
  logic [31:0] main_desc;
  logic        spare_valid;
  logic [95:0] spare_llr;
  logic        spare_last;
  logic [31:0] spare_desc;
  logic        out_pop;
  logic        main_load;

  assign skid_room = ~spare_valid;
  assign out_pop = main_valid & dec_ready;
  assign main_load = ~main_valid | out_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid <= spare_valid | packer_push;
      end
      if (spare_valid) begin
        spare_valid <= ~out_pop;
      end else begin
        spare_valid <= packer_push & ~main_load;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (main_load) begin
      main_llr <= spare_valid ? spare_llr : beat_llr;
      main_last <= spare_valid ? spare_last : (beat_last | flag_beat);
      main_desc <= spare_valid ? spare_desc : beat_desc;
    end
    if (!spare_valid) begin
      spare_llr <= beat_llr;
      spare_last <= beat_last | flag_beat;
      spare_desc <= beat_desc;
    end
  end

  assign dec_valid = main_valid & ~rst;
  assign dec_llr = main_llr;
  assign dec_last = main_last;
  assign dec_desc = main_desc;

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_released <= 1'b0;
    end else begin
      cnt_released <= out_pop & main_last & ~main_desc[30];
    end
  end

  // CLOCK REQUEST
  assign rel_busy = open_rel.valid | pend_rel.valid | cut_busy | cut_pending | (committed != '0)
                  | (desc_count != '0) | main_valid | spare_valid | cnt_released | cnt_truncated
                  | a_cut | b_cut | c_cut | d_cut;

endmodule
