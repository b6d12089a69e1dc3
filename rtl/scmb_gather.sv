// CORESET buffer reads, CCE assembly into the window and the window word select.
module scmb_gather
  import scmb_pkg::*;
(
  input  logic                      clk_gated,
  input  logic                      rst,

  // CONFIGURATION
  input  cfg_t                      cfg,
  input  logic                      layout_busy,
  input  logic [MAX_CCE-1:0]        cce_used,
  input  logic                      occasion_half,

  // PHASE CONTROL
  input  logic                      go,
  input  logic                      go_phase_b,
  output logic                      primed,

  // BUFFER READS
  output logic [3:0]                rd_en,
  output logic [3:0][7:0]           rd_addr,
  input  logic [3:0][63:0]          rd_data,

  // WINDOW SLOTS
  output logic [1:0]                slot_ready,
  input  logic [1:0]                slot_free,

  // ROW DESCRIPTOR
  input  logic                      row_valid,
  input  logic [ROW_BITS-1:0]       row_addr,
  input  logic [$clog2(LANES)-1:0]  row_rot,
  input  logic                      row_last,
  input  logic [GPR-1:0]            grp_valid,
  input  logic [GPR-1:0]            grp_window,
  input  logic [GPR-1:0][3:0]       grp_word,
  input  logic [GPR-1:0][3:0]       grp_cand,

  // SELECTED WORDS
  output logic                      win_valid,
  output logic [ROW_BITS-1:0]       win_addr,
  output logic [$clog2(LANES)-1:0]  win_rot,
  output logic                      win_last,
  output logic [GPR-1:0]            win_grp_valid,
  output logic [GPR-1:0]            win_grp_word13,
  output logic [GPR-1:0][3:0]       win_grp_cand,
  output logic [GPR-1:0][47:0]      win_grp_llr
);

  localparam int CCE_LLRS = 108;

  // FUNCTIONS
  // Stream position of CCE LLR p within the concatenated segments.
  function automatic int segment_position(input int dur, input int p);
    int reg_index;
    int chunk;
    reg_index = p / 18;
    chunk = reg_index;
    if (dur == 2) begin
      chunk = (reg_index % 2) * 3 + reg_index / 2;
    end else if (dur == 3) begin
      chunk = (reg_index % 3) * 2 + reg_index / 3;
    end
    return chunk * 18 + p % 18;
  endfunction

  // DERIVED SIZES
  logic [7:0] sym_stride;     // buffer words per symbol, padded to start symbol s on macro s mod 4
  logic [1:0] sym_pad;
  logic [5:0] n_cce;
  logic [5:0] ilv_cols;       // C = N_CCE / R
  logic [2:0] ilv_rows;       // R

  assign sym_pad = 2'd1 - 2'(cfg.rb12) * 2'd3;

  always_ff @(posedge clk_gated) begin
    if (rst) begin
      sym_stride <= '0;
      n_cce      <= '0;
      ilv_cols   <= '0;
      ilv_rows   <= '0;
    end else begin
      sym_stride <= 8'(cfg.rb12) * 8'd27 + 8'(sym_pad);
      n_cce      <= 6'(cfg.dur) * 6'(cfg.rb12) * 6'd2;
      case (cfg.ilv_size)
        2'd1: begin
          ilv_rows <= 3'd3;
          ilv_cols <= 6'(n_cce / 6'd3);
        end
        2'd2: begin
          ilv_rows <= 3'd6;
          ilv_cols <= 6'(n_cce / 6'd6);
        end
        default: begin
          ilv_rows <= 3'd2;
          ilv_cols <= n_cce >> 1;
        end
      endcase
    end
  end

  // CCE STREAM
  // Used CCEs in list order, wrapping at the end, five stages ahead of the
  // CCE being read: index, interleaver row and column, bundle, stream base
  // and segment words. A stage refills only when it was empty at the start
  // of the cycle. That keeps the read decision off the stage enables and
  // still delivers one CCE in two cycles, while every CCE takes at least
  // two cycles of reads.
  logic       s1_valid;
  logic [5:0] s1_cce;
  logic       s2_valid;
  logic [5:0] s2_cce;
  logic [2:0] s2_row;
  logic [5:0] s2_col;
  logic       s2_first;
  logic       s2_last;
  logic       s3_valid;
  logic [5:0] s3_bundle;
  logic       s3_first;
  logic       s3_last;
  logic       s4_valid;
  logic [11:0] s4_base;       // first stream LLR of segment 0
  logic       s4_first;
  logic       s4_last;
  logic       s5_valid;
  logic [2:0][8:0] s5_word;   // first word of each segment
  logic [3:0] s5_count;       // words a segment
  logic [2:0][3:0] s5_xword;
  logic [2:0][2:0] s5_xshift;
  logic       s5_first;
  logic       s5_last;

  logic       cur_valid;
  logic [3:0] cur_count;
  logic [8:0] third_word;     // first word of segment 2
  logic [3:0] third_xword;
  logic [2:0] third_xshift;
  logic       cur_last;
  logic       cur_window;
  logic       cur_started;
  logic [1:0] cur_seg;
  logic       cur_done;
  logic [8:0] read_word;      // next word of the current segment
  logic [3:0] read_left;
  logic [3:0] read_xword;
  logic [2:0] read_xshift;
  logic [8:0] next_word;      // first word of the following segment
  logic [3:0] next_xword;
  logic [2:0] next_xshift;

  logic       take_cur;
  logic       stream_started;
  logic [6:0] s1_next;

  assign take_cur = !cur_valid || cur_done;
  assign s1_next  = next_cce(cce_used, s1_cce);
  assign primed   = cur_valid;

  // Bundle of a CCE
  logic [2:0] row_part;
  logic [5:0] col_part;
  logic [6:0] bundle_sum;

  always_comb begin
    case (ilv_rows)
      3'd3: begin
        row_part = 3'(s1_cce % 6'd3);
        col_part = 6'(s1_cce / 6'd3);
      end
      3'd6: begin
        row_part = 3'(s1_cce % 6'd6);
        col_part = 6'(s1_cce / 6'd6);
      end
      default: begin
        row_part = 3'(s1_cce[0]);
        col_part = s1_cce >> 1;
      end
    endcase
  end

  assign bundle_sum = 7'(s2_row) * 7'(ilv_cols) + 7'(s2_col) + 7'(cfg.n_shift);

  // Segment words of the CCE in stage 4
  logic [2:0][8:0] seg_word;
  logic [3:0]      seg_count;
  logic [2:0][3:0] seg_xword;
  logic [2:0][2:0] seg_xshift;

  always_comb begin
    logic [6:0] seg_length;
    logic [6:0] xbase;
    case (cfg.dur)
      2'd1:    seg_length = 7'd108;
      2'd2:    seg_length = 7'd54;
      default: seg_length = 7'd36;
    endcase
    case (cfg.dur)
      2'd1:    seg_count = 4'd14;
      2'd2:    seg_count = s4_base[2] ? 4'd8 : 4'd7;
      default: seg_count = 4'd5;
    endcase
    for (int s = 0; s < 3; s++) begin
      seg_word[s] = 9'(s4_base[11:3]) + 9'(s) * 9'(sym_stride);
      xbase = 7'(s) * seg_length + 7'd8 - 7'(s4_base[2:0]);
      seg_xword[s] = xbase[6:3];
      seg_xshift[s] = xbase[2:0];
    end
  end

  always_ff @(posedge clk_gated) begin
    if (!s1_valid) begin
      s1_cce <= stream_started ? s1_next[5:0] : lowest_cce(cce_used);
    end
    if (!s2_valid) begin
      s2_cce   <= s1_cce;
      s2_row   <= row_part;
      s2_col   <= col_part;
      s2_first <= s1_cce == lowest_cce(cce_used);
      s2_last  <= s1_next[6];
    end
    if (!s3_valid) begin
      s3_bundle <= !cfg.interleaved ? s2_cce : 6'(bundle_sum >= 7'(n_cce) ? bundle_sum - 7'(n_cce) : bundle_sum);
      s3_first  <= s2_first;
      s3_last   <= s2_last;
    end
    if (!s4_valid) begin
      case (cfg.dur)
        2'd1:    s4_base <= 12'(s3_bundle) * 12'd108;
        2'd2:    s4_base <= 12'(s3_bundle) * 12'd54;
        default: s4_base <= 12'(s3_bundle) * 12'd36;
      endcase
      s4_first <= s3_first;
      s4_last  <= s3_last;
    end
    if (!s5_valid) begin
      s5_word   <= seg_word;
      s5_count  <= seg_count;
      s5_xword  <= seg_xword;
      s5_xshift <= seg_xshift;
      s5_first  <= s4_first;
      s5_last   <= s4_last;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (rst || layout_busy) begin
      stream_started <= 1'b0;
      s1_valid       <= 1'b0;
      s2_valid       <= 1'b0;
      s3_valid       <= 1'b0;
      s4_valid       <= 1'b0;
      s5_valid       <= 1'b0;
    end else begin
      if (!s1_valid) begin
        s1_valid       <= cce_used != '0;
        stream_started <= cce_used != '0;
      end else if (!s2_valid) begin
        s1_valid <= 1'b0;
      end
      if (!s2_valid) begin
        s2_valid <= s1_valid;
      end else if (!s3_valid) begin
        s2_valid <= 1'b0;
      end
      if (!s3_valid) begin
        s3_valid <= s2_valid;
      end else if (!s4_valid) begin
        s3_valid <= 1'b0;
      end
      if (!s4_valid) begin
        s4_valid <= s3_valid;
      end else if (!s5_valid) begin
        s4_valid <= 1'b0;
      end
      if (!s5_valid) begin
        s5_valid <= s4_valid;
      end else if (take_cur) begin
        s5_valid <= 1'b0;
      end
    end
  end

  // PHASE
  logic       phase_active;
  logic       phase_b;
  logic       active_now;
  logic       phase_b_now;
  logic [1:0] seg_total;

  assign active_now  = phase_active || go;
  assign phase_b_now = go ? go_phase_b : phase_b;
  assign seg_total   = phase_b_now ? cfg.dur : cfg.dur - 2'd1;

  // READ DECISION
  // Up to four words a cycle in word-list order. Words of one segment sit
  // on consecutive macros, so a conflict can only occur where the list
  // moves into the next segment, and the count there is found directly.
  logic [1:0] busy;
  logic       can_read;
  logic [2:0] take_first;
  logic       more_segments;
  logic [1:0] next_seg;
  logic [1:0] macro_first;
  logic [1:0] macro_next;
  logic [1:0] free_gap;
  logic [2:0] take_next;
  logic       seg_end;

  assign can_read      = active_now && cur_valid && (cur_started || !busy[cur_window]);
  assign take_first    = read_left >= 4'd4 ? 3'd4 : 3'(read_left);
  assign next_seg      = cur_seg + 2'd1;
  assign more_segments = next_seg < seg_total;
  assign macro_first   = read_word[1:0];
  assign macro_next    = next_word[1:0];
  assign free_gap      = macro_next - macro_first - take_first[1:0];
  assign take_next     = (more_segments && take_first != 3'd4 && 3'(free_gap) <= 3'd3 - take_first)
                         ? 3'd4 - take_first - 3'(free_gap) : 3'd0;
  assign seg_end       = 4'(take_first) == read_left;
  assign cur_done      = can_read && seg_end && !more_segments;

  // A word's first LLR lands at position 8 * (xword - 1) + xshift of the
  // concatenated segments, which may be negative for the first word.
  typedef struct packed {
    logic       valid;
    logic [1:0] seg;
    logic [3:0] xword;
    logic [2:0] xshift;
  } tag_t;

  logic [3:0]       rd_en_d;
  logic [3:0][7:0]  rd_addr_d;
  tag_t [3:0]       tag_d;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic [1:0] index_first;
      logic [1:0] index_next;
      logic       sel_first;
      logic       sel_next;
      logic [6:0] word_row;
      index_first   = 2'(m) - macro_first;
      index_next    = 2'(m) - macro_next;
      sel_first     = can_read && 3'(index_first) < take_first;
      sel_next      = can_read && !sel_first && 3'(index_next) < take_next;
      word_row      = sel_first ? 7'((read_word + 9'(index_first)) >> 2) : 7'((next_word + 9'(index_next)) >> 2);
      rd_en_d[m]    = sel_first || sel_next;
      rd_addr_d[m]  = {occasion_half, word_row};
      tag_d[m].valid  = sel_first || sel_next;
      tag_d[m].seg    = sel_first ? cur_seg : next_seg;
      tag_d[m].xword  = sel_first ? read_xword + 4'(index_first) : next_xword + 4'(index_next);
      tag_d[m].xshift = sel_first ? read_xshift : next_xshift;
    end
  end

  always_ff @(posedge clk_gated) begin
    rd_addr <= rd_addr_d;
  end

  always_ff @(posedge clk_gated) begin
    if (rst) begin
      rd_en <= '0;
    end else begin
      rd_en <= rd_en_d;
    end
  end

  // CURRENT CCE
  always_ff @(posedge clk_gated) begin
    if (take_cur && s5_valid) begin
      third_word   <= s5_word[2];
      cur_count    <= s5_count;
      third_xword  <= s5_xword[2];
      third_xshift <= s5_xshift[2];
      cur_last     <= s5_last;
      cur_window    <= s5_first ? 1'b0 : !cur_window;
    end
  end

  // Read pointers of the current and the following segment
  always_ff @(posedge clk_gated) begin
    if (take_cur) begin
      read_word   <= s5_word[0];
      read_left   <= s5_count;
      read_xword  <= s5_xword[0];
      read_xshift <= s5_xshift[0];
      next_word   <= s5_word[1];
      next_xword  <= s5_xword[1];
      next_xshift <= s5_xshift[1];
    end else if (can_read && seg_end) begin
      read_word   <= next_word + 9'(take_next);
      read_left   <= cur_count - 4'(take_next);
      read_xword  <= next_xword + 4'(take_next);
      read_xshift <= next_xshift;
      next_word   <= third_word;
      next_xword  <= third_xword;
      next_xshift <= third_xshift;
    end else if (can_read) begin
      read_word  <= read_word + 9'(take_first);
      read_left  <= read_left - 4'(take_first);
      read_xword <= read_xword + 4'(take_first);
    end
  end

  always_ff @(posedge clk_gated) begin
    if (rst || layout_busy) begin
      cur_valid    <= 1'b0;
      cur_started  <= 1'b0;
      cur_seg      <= '0;
      phase_active <= 1'b0;
      phase_b      <= 1'b0;
    end else begin
      if (go) begin
        phase_active <= 1'b1;
        phase_b      <= go_phase_b;
      end
      if (cur_done && cur_last) begin
        phase_active <= 1'b0;
      end
      if (take_cur) begin
        cur_valid   <= s5_valid;
        cur_started <= 1'b0;
        cur_seg     <= '0;
      end else if (can_read) begin
        cur_started <= 1'b1;
        if (seg_end) begin
          cur_seg <= next_seg;
        end
      end
    end
  end

  // READ TAGS
  // Stage 1 rides with the request at the macro pins, stage 3 with the
  // captured read data. Stage 3 holds the tags already decoded.
  tag_t [3:0] tag_1;
  tag_t [3:0] tag_2;
  logic       window_1;
  logic       window_2;
  logic       window_3;
  logic       last_1;
  logic       last_2;

  always_ff @(posedge clk_gated) begin
    window_1 <= cur_window;
    window_2 <= window_1;
    window_3 <= window_2;
  end

  always_ff @(posedge clk_gated) begin
    if (rst) begin
      tag_1  <= '0;
      tag_2  <= '0;
      last_1 <= 1'b0;
      last_2 <= 1'b0;
    end else begin
      tag_1  <= tag_d;
      tag_2  <= tag_1;
      last_1 <= cur_done;
      last_2 <= last_1;
    end
  end

  // SLOT STATE
  always_ff @(posedge clk_gated) begin
    if (rst || layout_busy) begin
      busy       <= '0;
      slot_ready <= '0;
    end else begin
      for (int w = 0; w < 2; w++) begin
        if (can_read && !cur_started && cur_window == 1'(w)) begin
          busy[w] <= 1'b1;
        end
        if (last_2 && window_2 == 1'(w)) begin
          slot_ready[w] <= 1'b1;
        end
        if (slot_free[w]) begin
          busy[w]       <= 1'b0;
          slot_ready[w] <= 1'b0;
        end
      end
    end
  end

  // TAG DECODE
  logic [3:0][15:0] word_hit;     // by xword
  logic [3:0][7:0]  upper_part;   // by position modulo eight, at or above xshift
  logic [3:0][2:0]  seg_hit;
  logic [3:0][1:0]  rotation;

  always_ff @(posedge clk_gated) begin
    if (rst) begin
      word_hit <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        for (int v = 0; v < 16; v++) begin
          word_hit[m][v] <= tag_2[m].valid && tag_2[m].xword == 4'(v);
        end
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    for (int m = 0; m < 4; m++) begin
      for (int t = 0; t < 8; t++) begin
        upper_part[m][t] <= 3'(t) >= tag_2[m].xshift;
      end
      for (int s = 0; s < 3; s++) begin
        seg_hit[m][s] <= tag_2[m].seg == 2'(s);
      end
      rotation[m] <= tag_2[m].xshift[2:1];
    end
  end

  // ASSEMBLY
  // Each read word is rotated so that its LLR lands at its position modulo
  // eight in the concatenated segments, then written where its tag covers.
  // Segment offsets are even, so the rotation is by 0, 2, 4 or 6.
  logic [3:0][7:0][5:0] rotated;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      for (int t = 0; t < 8; t++) begin
        logic [2:0] source;
        source = 3'(t) - {rotation[m], 1'b0};
        rotated[m][t] = rd_data[m][6*source +: 6];
      end
    end
  end

  logic [CCE_LLRS-1:0]      seg_en;
  logic [CCE_LLRS-1:0][5:0] seg_llr;

  always_comb begin
    for (int x = 0; x < CCE_LLRS; x++) begin
      seg_en[x]  = 1'b0;
      seg_llr[x] = '0;
      for (int m = 0; m < 4; m++) begin
        logic in_segment;
        logic hit;
        case (cfg.dur)
          2'd1:    in_segment = seg_hit[m][0];
          2'd2:    in_segment = seg_hit[m][x / 54];
          default: in_segment = seg_hit[m][x / 36];
        endcase
        hit = in_segment && (upper_part[m][x % 8] ? word_hit[m][x / 8 + 1] : word_hit[m][x / 8]);
        seg_en[x]  = seg_en[x] | hit;
        seg_llr[x] = seg_llr[x] | ({6{hit}} & rotated[m][x % 8]);
      end
    end
  end

  // WINDOW SLOTS
  // Stored in CCE order: REG chunks of the concatenated segments are
  // reordered by duration on the way in. In phase A the positions of the
  // last symbol keep stale data, which no phase A word uses.
  logic [1:0][CCE_LLRS-1:0][5:0] slot_llr;
  logic [CCE_LLRS-1:0]           cce_en;
  logic [CCE_LLRS-1:0][5:0]      cce_llr;

  always_comb begin
    for (int p = 0; p < CCE_LLRS; p++) begin
      case (cfg.dur)
        2'd1: begin
          cce_en[p]  = seg_en[segment_position(1, p)];
          cce_llr[p] = seg_llr[segment_position(1, p)];
        end
        2'd2: begin
          cce_en[p]  = seg_en[segment_position(2, p)];
          cce_llr[p] = seg_llr[segment_position(2, p)];
        end
        default: begin
          cce_en[p]  = seg_en[segment_position(3, p)];
          cce_llr[p] = seg_llr[segment_position(3, p)];
        end
      endcase
    end
  end

  always_ff @(posedge clk_gated) begin
    for (int w = 0; w < 2; w++) begin
      for (int p = 0; p < CCE_LLRS; p++) begin
        if (window_3 == 1'(w) && cce_en[p]) begin
          slot_llr[w][p] <= cce_llr[p];
        end
      end
    end
  end

  // WINDOW SELECT
  logic [1:0][15:0][47:0] slot_words;
  logic [GPR-1:0][47:0]   select_llr;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int q = 0; q < 16; q++) begin
        for (int i = 0; i < 8; i++) begin
          if (q * 8 + i < CCE_LLRS) begin
            slot_words[w][q][6*i +: 6] = slot_llr[w][q * 8 + i];
          end else begin
            slot_words[w][q][6*i +: 6] = '0;
          end
        end
      end
    end
    for (int j = 0; j < GPR; j++) begin
      select_llr[j] = slot_words[grp_window[j]][grp_word[j]];
    end
  end

  always_ff @(posedge clk_gated) begin
    win_addr     <= row_addr;
    win_rot      <= row_rot;
    win_grp_cand <= grp_cand;
    win_grp_llr  <= select_llr;
    for (int j = 0; j < GPR; j++) begin
      win_grp_word13[j] <= grp_word[j] == 4'd13;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (rst) begin
      win_valid     <= 1'b0;
      win_last      <= 1'b0;
      win_grp_valid <= '0;
    end else begin
      win_valid     <= row_valid;
      win_last      <= row_last;
      win_grp_valid <= grp_valid;
    end
  end

endmodule
