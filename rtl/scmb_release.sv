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
    logic [5:0]           base_a;      // row modulo LANES plus slot
    logic [ROW_BITS-1:0]  row_b;
    logic [2:0]           gm_b;
    logic [5:0]           base_b;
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
                                   input logic [1:0] dur);
    word_t               word;
    logic [4:0]          phase;
    logic [2:0]          gm_base;
    logic [ROW_BITS-1:0] row_base;
    logic [5:0]          lane_base;
    logic [4:0]          gm;
    logic [2:0]          carry;
    logic [4:0]          gm_rest;
    logic [5:0]          lane_sum;

    phase = phase_of(dur, q);
    gm_base = phase[4] ? block.gm_b : block.gm_a;
    row_base = phase[4] ? block.row_b : block.row_a;
    lane_base = phase[4] ? block.base_b : block.base_a;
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
    lane_sum = 6'(gm_rest) * 6'd4 + lane_base + 6'(carry);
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

  // CANDIDATE CONSTANTS
  // Copied and derived from the static configuration on every clock. A load
  // is followed by layout work and a whole pass before any release reads
  // them, so the two cycles of lag never show.
  logic [CANDS-1:0]      cand_en;
  logic [CANDS-1:0][5:0] cand_first;
  logic [CANDS-1:0][2:0] cand_al;
  logic [1:0]            dur;
  logic [1:0]            rq_shift;
  logic [CANDS-1:0][6:0] cand_last_cce;
  logic [CANDS-1:0][8:0] cand_quads;

  always_ff @(posedge clk) begin
    cand_en <= cfg.cand_en;
    cand_first <= cfg.cand_first;
    cand_al <= cfg.cand_al;
    dur <= cfg.dur;
    rq_shift <= cfg.rq_shift;
    for (int c = 0; c < CANDS; c++) begin
      cand_last_cce[c] <= 7'(cand_first[c]) + (7'd1 << cand_al[c]) - 7'd1;
      cand_quads[c] <= 9'd27 << cand_al[c];
    end
  end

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
  logic              seq_armed;     // seq_e_last follows seq_cand a cycle late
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
    if (rst || cut_now) begin
      seq_armed <= 1'b0;
    end else begin
      seq_armed <= seq_has;
    end
  end

  always_ff @(posedge clk) begin
    seq_e_last <= cand_last_cce[seq_cand];
    if (!seq_has) begin
      seq_cand <= next_cand;
      seq_e <= 7'(cand_first[next_cand]);
      seq_first <= 1'b1;
    end else if (seq_emit) begin
      seq_e <= seq_e + 7'd1;
      seq_first <= 1'b0;
    end
  end

  assign seq_emit = seq_has & seq_armed & block_room & ~cut_now;

  // BLOCK ROWS
  // Six stages: covering candidates and prefix, rank, blocks before, phase
  // offsets, division into rows, rows modulo LANES.
  logic              p1_valid;
  logic [3:0]        p1_cand;
  logic [5:0]        p1_e;
  logic [2:0]        p1_flags;
  logic              p2_valid;
  logic [3:0]        p2_cand;
  logic [2:0]        p2_flags;
  logic [CANDS-1:0]  p2_before;     // enabled lower candidates covering the CCE
  logic [6:0]        p2_prefix;
  logic              p3_valid;
  logic [3:0]        p3_cand;
  logic [2:0]        p3_flags;
  logic [4:0]        p3_rank;
  logic [6:0]        p3_prefix;
  logic              p4_valid;
  logic [3:0]        p4_cand;
  logic [2:0]        p4_flags;
  logic [7:0]        p4_blocks;
  logic              p5_valid;
  logic [3:0]        p5_cand;
  logic [2:0]        p5_flags;
  logic [10:0]       p5_off_a;
  logic [10:0]       p5_off_b;
  logic              p6_valid;
  block_t            p6_block;

  always_ff @(posedge clk) begin
    if (rst || cut_now) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
      p5_valid <= 1'b0;
      p6_valid <= 1'b0;
    end else begin
      p1_valid <= seq_emit;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      p4_valid <= p3_valid;
      p5_valid <= p4_valid;
      p6_valid <= p5_valid;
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
      for (int c = 0; c < CANDS; c++) begin
        p2_before[c] <= cand_en[c] && c < 32'(p1_cand)
                        && 7'(p1_e) >= 7'(cand_first[c]) && 7'(p1_e) <= cand_last_cce[c];
      end
      p2_cand <= p1_cand;
      p2_flags <= p1_flags;
      p2_prefix <= (32'(p1_e) < MAX_CCE) ? k_prefix[p1_e] : 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_valid) begin
      logic [4:0] rank;
      rank = '0;
      for (int c = 0; c < CANDS; c++) begin
        rank = rank + 5'(p2_before[c]);
      end
      p3_cand <= p2_cand;
      p3_flags <= p2_flags;
      p3_rank <= rank;
      p3_prefix <= p2_prefix;
    end
  end

  always_ff @(posedge clk) begin
    if (p3_valid) begin
      p4_cand <= p3_cand;
      p4_flags <= p3_flags;
      p4_blocks <= 8'(p3_prefix) + 8'(p3_rank);
    end
  end

  always_ff @(posedge clk) begin
    if (p4_valid) begin
      logic [3:0] words_a;
      logic [3:0] words_b;
      case (dur)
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
      p5_cand <= p4_cand;
      p5_flags <= p4_flags;
      p5_off_a <= 11'(p4_blocks) * 11'(words_a);
      p5_off_b <= 11'(p4_blocks) * 11'(words_b);
    end
  end

  always_ff @(posedge clk) begin
    if (p5_valid) begin
      logic [10:0] rows_a;
      logic [10:0] rows_b;
      if (GPR == 5) begin
        rows_a = 11'((25'(p5_off_a) * 25'd3277) >> 14);
        rows_b = 11'((25'(p5_off_b) * 25'd3277) >> 14);
      end else begin
        rows_a = p5_off_a >> $clog2(GPR);
        rows_b = p5_off_b >> $clog2(GPR);
      end
      p6_block.row_a <= ROW_BITS'(rows_a);
      p6_block.gm_a <= 3'(p5_off_a - rows_a * 11'(GPR));
      p6_block.row_b <= row_base_b + ROW_BITS'(rows_b);
      p6_block.gm_b <= 3'(p5_off_b - rows_b * 11'(GPR));
      p6_block.base_a <= '0;
      p6_block.base_b <= '0;
      p6_block.cand <= p5_cand;
      {p6_block.cand_first, p6_block.cand_last, p6_block.rel_last} <= p5_flags;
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
                       + 32'(p4_valid) + 32'(p5_valid) + 32'(p6_valid)) < BLOCK_DEPTH;
  assign head_block = blocks[block_rd];

  // The release slot is fixed while its blocks are located, so it joins the
  // lane base here.
  always_ff @(posedge clk) begin
    if (p6_valid) begin
      block_t entry;
      entry = p6_block;
      entry.base_a = 6'(row_mod(p6_block.row_a)) + 6'(open_rel.slot);
      entry.base_b = 6'(row_mod(p6_block.row_b)) + 6'(open_rel.slot);
      blocks[block_wr] <= entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || cut_now) begin
      block_wr <= '0;
      block_rd <= '0;
      block_count <= '0;
    end else begin
      block_wr <= block_wr + 2'(p6_valid);
      block_rd <= block_rd + 2'(block_pop);
      block_count <= block_count + 3'(p6_valid) - 3'(block_pop);
    end
  end

  // WORD LOCATOR
  word_t      words [WORD_DEPTH];
  logic [2:0] word_wr;
  logic [2:0] word_rd;
  logic [3:0] word_count;
  logic [1:0] word_step;      // words 4*step .. 4*step+3 of the head block
  logic       locate_go;
  logic [2:0] locate_n;
  logic [2:0] issue_n;

  assign locate_go = (block_count != '0) & (word_count <= 4'(WORD_DEPTH - 4)) & ~cut_now;
  assign locate_n = (word_step == 2'd3) ? 3'd2 : 3'd4;
  assign block_pop = locate_go & (word_step == 2'd3);

  always_ff @(posedge clk) begin
    if (rst || cut_now) begin
      word_step <= '0;
    end else if (locate_go) begin
      word_step <= word_step + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (locate_go) begin
      for (int i = 0; i < 4; i++) begin
        if (3'(i) < locate_n) begin
          words[word_wr + 3'(i)] <= locate(head_block, {word_step, 2'(i)}, dur);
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
  logic               desc_push_q;
  word_t [3:0]        head;

  assign read_allowed = ~pass_start & (~pass_active | pass_done) & ~cut_busy
                      & open_rel.valid & (open_rel.decided | pass_done);

  // Quads of the first i+1 head words, and room left in the packing buffer
  logic [3:0][3:0]    cumulative;
  logic [QUAD_BITS:0] room;

  assign room = (QUAD_BITS+1)'(QUAD_DEPTH) - committed;

  always_comb begin
    logic chain;
    chain = read_allowed;
    for (int i = 0; i < 4; i++) begin
      head[i] = words[word_rd + 3'(i)];
      cumulative[i] = head[i].word13 ? 4'd1 : 4'd2;
      if (i > 0) begin
        cumulative[i] = cumulative[i] + cumulative[i-1];
      end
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
      if (7'(cumulative[i]) > 7'(room)) begin
        chain = 1'b0;
      end
      if (i == 0 && head[0].cand_first && desc_count + 3'(desc_push_q) >= 3'(DESC_DEPTH)) begin
        chain = 1'b0;
      end
      take[i] = chain;
    end
    // The taken words are a prefix of the head, so the counts are selected.
    issue_n = '0;
    issue_quads = '0;
    read_done = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (take[i]) begin
        issue_n = 3'(i + 1);
        issue_quads = cumulative[i];
        read_done = read_done | head[i].rel_last;
      end
    end
    desc_push = take[0] & head[0].cand_first;
  end

  // LANE READS
  // The chosen words are registered beside the issue logic and decoded to
  // the lanes one cycle later, because the lanes are far apart.
  logic [3:0]                      issued;
  logic [3:0][LANE_BITS-1:0]       issued_lane;
  logic [3:0][ROW_BITS-1:0]        issued_row;
  logic [3:0]                      issued_word13;
  logic                            issued_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      issued <= '0;
    end else begin
      issued <= take;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      issued_lane[i] <= head[i].lane;
      issued_row[i] <= head[i].row;
      issued_word13[i] <= head[i].word13;
    end
    issued_bank <= open_rel.decided ? open_rel.bank : ~bank_sel;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rel_rd_en <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        logic hit;
        hit = 1'b0;
        for (int i = 0; i < 4; i++) begin
          hit = hit | (issued[i] & (issued_lane[i] == LANE_BITS'(l)));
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
        if (issued[i] && issued_lane[i] == LANE_BITS'(l)) begin
          row = row | issued_row[i];
        end
      end
      rel_rd_addr[l] <= row;
    end
    rel_bank <= issued_bank;
  end

  // RETURN PIPELINE
  // Issue, lane decode, macro read, lane capture, then one register on the
  // release bus.
  logic                         issued_cut;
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
      issued_cut <= 1'b0;
      a_valid <= '0;
      a_cut <= 1'b0;
      b_valid <= '0;
      b_cut <= 1'b0;
      c_valid <= '0;
      c_cut <= 1'b0;
      d_valid <= '0;
      d_cut <= 1'b0;
    end else begin
      issued_cut <= cut_now & ~cut_busy;
      a_valid <= issued;
      a_cut <= issued_cut;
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
      a_lane[i] <= issued_lane[i];
      a_word13[i] <= issued_word13[i];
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
        shifted = $signed(d_word[i][8*j +: 8]) >>> rq_shift;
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
  logic [8:0] desc_quads [DESC_DEPTH];   // LLR quads of the candidate
  logic [1:0] desc_wr;
  logic [1:0] desc_rd;
  logic       desc_pop;
  desc_t      head_desc;
  logic [3:0] push_cand;
  desc_t      pushed_desc;

  assign head_desc = descs[desc_rd];

  // A descriptor enters the queue a cycle after its first read, still well
  // ahead of the read data. The candidate is registered on every cycle, so
  // the issue decision only reaches the push flag, and its constants are
  // looked up behind the register. open_rel still holds the same release at
  // the push, because a candidate spans more than one cycle of reads.
  always_comb begin
    pushed_desc.slot_index = open_rel.slot_index;
    pushed_desc.reps = open_rel.reps;
    pushed_desc.slot = open_rel.slot;
    pushed_desc.first = cand_first[push_cand];
    pushed_desc.al = cand_al[push_cand];
    pushed_desc.cand = push_cand;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_push_q <= 1'b0;
    end else begin
      desc_push_q <= desc_push;
    end
  end

  always_ff @(posedge clk) begin
    push_cand <= head[0].cand;
    if (desc_push_q) begin
      descs[desc_wr] <= pushed_desc;
      desc_quads[desc_wr] <= cand_quads[push_cand];
    end
  end

  // BEAT ASSEMBLY
  // The quads left of the head candidate are kept in a register, loaded
  // from the next descriptor when the head changes.
  logic [8:0]  quads_left;
  logic [8:0]  next_quads;
  logic        started;       // head candidate has sent a beat
  logic        beat_ready;
  logic        beat_last;
  logic        flag_needed;
  logic        flag_beat;
  logic        skid_room;
  logic        packer_push;
  logic [95:0] beat_llr;
  logic [31:0] beat_desc;

  assign next_quads = (desc_count >= 3'd2) ? desc_quads[desc_rd + 2'd1] : cand_quads[push_cand];
  assign beat_need = (quads_left >= 9'd4) ? 3'd4 : 3'(quads_left);
  assign beat_last = quads_left <= 9'd4;
  assign beat_ready = (desc_count != '0) & (quad_count >= (QUAD_BITS+1)'(beat_need));
  assign flag_needed = (desc_count != '0) & started;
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
      quads_left <= '0;
      started <= 1'b0;
      cut_pending <= 1'b0;
    end else if (cut_clear) begin
      quad_rd <= quad_wr;
      quad_count <= '0;
      committed <= '0;
      desc_rd <= desc_wr;
      desc_count <= '0;
      started <= 1'b0;
      cut_pending <= 1'b0;
    end else begin
      // Both outcomes of the beat are prepared ahead, so beat_take only
      // selects, and the late issue count comes in at the last adder.
      logic [QUAD_BITS:0] count_kept;
      logic [QUAD_BITS:0] committed_base;
      count_kept = quad_count + (QUAD_BITS+1)'(push_n);
      committed_base = beat_take ? committed - (QUAD_BITS+1)'(beat_need) : committed;
      quad_wr <= quad_wr + QUAD_BITS'(push_n);
      committed <= committed_base + (QUAD_BITS+1)'(issue_quads);
      if (beat_take) begin
        quad_rd <= quad_rd + QUAD_BITS'(beat_need);
        quad_count <= count_kept - (QUAD_BITS+1)'(beat_need);
      end else begin
        quad_count <= count_kept;
      end
      desc_wr <= desc_wr + 2'(desc_push_q);
      desc_rd <= desc_rd + 2'(desc_pop);
      desc_count <= desc_count + 3'(desc_push_q) - 3'(desc_pop);
      if (beat_take) begin
        started <= ~beat_last;
      end
      if (beat_take && !beat_last) begin
        quads_left <= quads_left - 9'd4;
      end else if (beat_take || desc_count == '0) begin
        quads_left <= next_quads;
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
                  | (desc_count != '0) | desc_push_q | main_valid | spare_valid | cnt_released
                  | cnt_truncated | issued_cut | a_cut | b_cut | c_cut | d_cut;

endmodule
