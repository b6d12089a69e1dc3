module erased_flag (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         eq_valid,
  input  wire [63:0]  eq_data,
  input  wire         ring_clk,
  input  wire         ring_rst_n,
  input  wire         ring_in_valid,
  input  wire [7:0]   ring_in_data,
  input  wire         dec_ready,
  input  wire         tb_in_valid,
  input  wire [255:0] tb_in_data,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [7:0]   scan_in
);

  scmb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .eq_valid       (eq_valid),
    .eq_ready       (eq_ready),
    .eq_data        (eq_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (),
    .ring_out_data  (),
    .dec_valid      (),
    .dec_ready      (dec_ready),
    .dec_llr        (),
    .dec_desc       (),
    .dec_last       (),
    .dec_pass_done  (),
    .tb_in_valid    (tb_in_valid),
    .tb_in_data     (tb_in_data),
    .tb_out_valid   (),
    .tb_out_data    (),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       ()
  );

  wire         eq_ready;

  // PROBES
  // Driven from the flattened design by the model script.
  wire [8:0]   accept_beat;
  wire         accept_half;
  wire         pin_valid;
  wire         pin_first;
  wire         pin_half;
  wire [1:0]   fifo_count;
  wire [8:0]   wr_beat;
  wire         wr_half;
  wire [1:0]   occupied;
  wire [1:0]   a_ready;
  wire [1:0]   complete;
  wire         pass_half;
  wire [8:0]   occasion_last;
  wire [8:0]   a_beats;
  wire [265:0] cfg;
  wire [265:0] ring_cfg;
  wire         cfg_load;
  wire         rst;
  wire         layout_busy;
  wire [2:0]   state;
  wire         pass_active;
  wire         start_ok;
  wire         primed;
  wire         gather_ready;
  wire         row_last;
  wire         row_valid;
  wire         win_last;
  wire         win_valid;
  wire         mid_last;
  wire         lane_last;
  wire         lane_pass_end;
  wire [11:0]  end_pipe;
  wire [35:0]  cce_used;
  wire         any_used;
  wire [1:0]   build_state;
  wire [15:0]  build_mask;
  wire         build_mask_valid;
  wire [5:0]   build_mask_e;
  wire [5:0]   build_e;
  wire         after_valid;
  wire [5:0]   after_e;
  wire         next_valid;
  wire [15:0]  next_mask;
  wire [7:0]   block0;       // valid, cand, window, last_cce, last_list
  wire [7:0]   block1;
  wire [7:0]   block2;
  wire         s1_valid;
  wire         s2_valid;
  wire         s3_valid;
  wire         s4_valid;
  wire         s5_valid;
  wire [3:0]   s5_count;
  wire         cur_valid;
  wire         cur_started;
  wire [3:0]   read_left;
  wire [1:0]   b_time;
  wire         wr_pop;
  wire         pass_done;
  wire         last_seen_1;
  wire         last_seen_2;
  wire         last_half_1;
  wire         last_half_2;
  wire [3:0]   rd_en;
  wire         gather_active;
  wire         gather_last_1;
  wire         gather_last_2;
  wire [1:0]   slot_ready;
  wire         issue;
  wire         last_row;
  wire [1:0]   busy;
  wire         cur_window;
  wire         cur_last;
  wire         cur_done;
  wire         go_a;
  wire         window_1;
  wire         window_2;
  wire         coarse_enable;
  wire         gather_go;
  wire         stream_started;
  wire         take_cur;
  wire [5:0]   s1_cce;
  wire [5:0]   s2_cce;
  wire         s2_first;
  wire         s2_last;
  wire         s3_first;
  wire         s3_last;
  wire         s4_first;
  wire         s4_last;
  wire         s5_first;
  wire         s5_last;
  wire [15:0]  cce_rest;
  wire         cce_window;
  wire         next_first;
  wire         after_first;
  wire         block_pop;
  wire         emit;
  wire         reload;

  localparam [2:0] S_IDLE   = 3'd0;
  localparam [2:0] S_A      = 3'd1;
  localparam [2:0] S_WAIT_B = 3'd2;
  localparam [2:0] S_B      = 3'd3;
  localparam [2:0] S_END    = 3'd4;

  // FUNCTIONAL MODE AND RESET AT START
  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @(*) begin
    assume (!scan_en);
    assume (!test_mode);
    if (!started)
      assume (!rst_n);
  end

  // NO BEAT IN THE LOAD CYCLE
  // Rev C's interface holds eq_valid low from the commit request until COMMIT reads 0, which covers this cycle.
  // Rev D's ready register falls on the load decision, so there it is a lemma of the proof.
`ifdef LOAD_GUARDED
`ifdef LEMMAS
  always @(*)
    if (started)
      assert (!(cfg_load && eq_ready));
`endif
`else
  always @(*)
    assume (!(cfg_load && eq_valid));
`endif

  // LEGAL GEOMETRY
  always @(*)
    assume (ring_cfg[261:259] != 3'd7);

  // CYCLES SINCE THE LAYOUT BUILD
  reg [3:0] quiet = 4'd0;

  always @(posedge clk)
    if (rst || cfg_load || layout_busy)
      quiet <= 4'd0;
    else if (quiet != 4'd15)
      quiet <= quiet + 4'd1;

  // CYCLE AFTER RESET
  reg rst_q = 1'b1;

  always @(posedge clk)
    rst_q <= rst;

  // STALE FLAG OF HALF 0
  // Set where the mutated write also takes erased[0] from a half 1 first beat, cleared where half 0 takes its own.
  reg stale = 1'b0;

  always @(posedge clk)
    if (pin_valid && pin_first)
      stale <= pin_half;

  // CANDIDATES COVERING A CCE
  // Field offsets follow cfg_t of the package (cand_al at 0, cand_first at 48, cand_en at 144).
  function [15:0] cover_mask(input [265:0] config_word, input [5:0] e);
    integer i;
    reg [7:0] first;
    reg [7:0] limit;
    begin
      for (i = 0; i < 16; i = i + 1) begin
        first = {2'b00, config_word[48 + 6 * i +: 6]};
        limit = first + (8'd1 << config_word[3 * i +: 3]);
        cover_mask[i] = config_word[144 + i] && {2'b00, e} >= first && {2'b00, e} < limit;
      end
    end
  endfunction

  // DERIVED VALUES
  wire       ph = pass_half;
  wire [1:0] dur = cfg[263:262];
  wire [2:0] rb12 = cfg[261:259];
  wire       enabled = cfg[264] && dur != 2'd0 && rb12 != 3'd0;
  wire [2:0] in_flight = {2'b0, pin_valid} + {1'b0, fifo_count};
  wire [9:0] size = {1'b0, occasion_last} + 10'd1;
  wire [9:0] accept_index = (accept_half ? size : 10'd0) + {1'b0, accept_beat};
  wire [9:0] write_index = (wr_half ? size : 10'd0) + {1'b0, wr_beat};
  wire [9:0] ahead = write_index + {7'd0, in_flight};
  wire [9:0] write_plus = ahead >= 10'd2 * size ? ahead - 10'd2 * size : ahead;
  wire [9:0] pin_index = accept_index == 10'd0 ? 10'd2 * size - 10'd1 : accept_index - 10'd1;
  wire [16:0] chain = {row_last, win_last, mid_last, lane_last, lane_pass_end, end_pipe};
  wire       idle = state == S_IDLE;
  wire       newest_half = accept_beat != 9'd0 ? accept_half : !accept_half;
  wire       layout_settled = build_state == 2'd0 && !cfg_load;

`ifdef COMPLETE
  // COMPLETE FLAGS OF MUTANT 102
  // The mutated condition sets the flag of the half being written in every cycle that does not write its last
  // beat. The flags feed occasion_b_ready alone, which the scheduler reads only while it waits for phase B.
  wire       wr_last = wr_beat == occasion_last;
  wire [9:0] remaining = {1'b0, occasion_last} - {1'b0, wr_beat} + 10'd1;
  reg  [1:0] complete_mutant;

  always @(posedge clk)
    if (rst || cfg_load) begin
      complete_mutant <= 2'b00;
    end else begin
      if (!(wr_pop && wr_last))
        complete_mutant[wr_half] <= 1'b1;
      if (pass_done)
        complete_mutant[pass_half] <= 1'b0;
    end

  // Cycles in a row without a buffer read, up to 3
  reg [1:0] read_quiet = 2'd0;

  // A core reset clears the ingress that a read could hold back, so the count restarts full.
  always @(posedge clk)
    if (rst)
      read_quiet <= 2'd3;
    else if (rd_en != 4'd0)
      read_quiet <= 2'd0;
    else if (read_quiet != 2'd3)
      read_quiet <= read_quiet + 2'd1;

  // Set while the scheduler waits for phase B once the two flags of its half have differed
  reg differed = 1'b0;

  always @(posedge clk)
    differed <= state == S_WAIT_B && (differed || complete[ph] != complete_mutant[ph]);

  // GOAL
`ifdef REACH
  always @(*)
    if (started && !rst)
      assert (!(state == S_WAIT_B && differed && b_time[ph] && complete[ph]));
`else
  always @(*)
    if (started && !rst && state == S_WAIT_B)
      assert ((complete[ph] && b_time[ph]) == (complete_mutant[ph] && b_time[ph]));
`endif

`ifdef LEMMAS
  always @(*)
    if (started && !rst) begin
      assert (!complete[0] || complete_mutant[0]);
      assert (!complete[1] || complete_mutant[1]);
      assert (wr_beat == 9'd0 || complete_mutant[wr_half]);
      assert (!(state == S_WAIT_B && b_time[ph]) || complete[ph]);

      // last beat of a half on its way to the buffer
      assert (!eq_ready || {1'b0, fifo_count} + {1'b0, pin_valid} <= 2'd1);
      assert (!(last_seen_1 && !complete[last_half_1])
              || (wr_half == last_half_1 && remaining <= 10'd2 && in_flight >= remaining[2:0]));
      assert (!(last_seen_2 && !complete[last_half_2])
              || (wr_half == last_half_2 && remaining <= 10'd2 && in_flight >= remaining[2:0]
                  && (read_quiet == 2'd0 || remaining <= 10'd1)));
      assert (!(b_time[0] && !complete[0])
              || (wr_half == 1'b0 && remaining <= 10'd2 && in_flight >= remaining[2:0]
                  && {8'd0, read_quiet} + remaining <= 10'd2));
      assert (!(b_time[1] && !complete[1])
              || (wr_half == 1'b1 && remaining <= 10'd2 && in_flight >= remaining[2:0]
                  && {8'd0, read_quiet} + remaining <= 10'd2));

      // buffer reads around the pass
      assert (!(state == S_IDLE || state == S_WAIT_B || state == S_END) || (rd_en == 4'd0 && read_quiet >= 2'd2
              && !gather_active && !gather_last_1 && !gather_last_2 && slot_ready == 2'b00 && busy == 2'b00));
      assert (!(state == S_IDLE || state == S_WAIT_B || state == S_END) || !go_a);

      // between phases both streams stand at the first CCE
      if ((state == S_IDLE || state == S_WAIT_B || state == S_END) && layout_settled && any_used) begin
        assert (!cur_valid || (cur_window == 1'b0 && !cur_started && read_left >= 4'd5));
        assert (!block0[7] || block0[2] == 1'b0);
      end

      // last block of a phase against the gather's last CCE
      if ((state == S_A || state == S_B) && block0[7] && block0[0]) begin
        assert (!slot_ready[!block0[2]] && !busy[!block0[2]]);
        if (gather_active)
          assert (cur_valid && cur_last && cur_window == block0[2] && !slot_ready[block0[2]]);
        else
          assert ((go_a && slot_ready == 2'b00 && !gather_last_1 && !gather_last_2)
                  || (gather_last_1 && window_1 == block0[2] && !slot_ready[block0[2]])
                  || (gather_last_2 && window_2 == block0[2] && !slot_ready[block0[2]])
                  || (!gather_last_1 && !gather_last_2 && rd_en == 4'd0 && read_quiet >= 2'd1));
      end
    end
`endif

`ifdef LEMMAS
  // CCE LISTS
  function [5:0] first_used(input [35:0] used);
    integer i;
    begin
      first_used = 6'd0;
      for (i = 35; i >= 0; i = i - 1)
        if (used[i])
          first_used = i;
    end
  endfunction

  function [5:0] final_used(input [35:0] used);
    integer i;
    begin
      final_used = 6'd0;
      for (i = 0; i < 36; i = i + 1)
        if (used[i])
          final_used = i;
    end
  endfunction

  function [5:0] next_used(input [35:0] used, input [5:0] e);
    integer i;
    reg found;
    begin
      found = 1'b0;
      next_used = 6'd0;
      for (i = 35; i >= 0; i = i - 1)
        if (used[i] && i > e) begin
          found = 1'b1;
          next_used = i;
        end
      if (!found)
        next_used = first_used(used);
    end
  endfunction

  // Window slot of a CCE, which alternates along the list from slot 0
  function parity_before(input [35:0] used, input [5:0] e);
    parity_before = ^(used & ((36'd1 << e) - 36'd1));
  endfunction

  function is_used(input [35:0] used, input [5:0] e);
    is_used = (used & (36'd1 << e)) != 36'd0;
  endfunction

  function is_final(input [35:0] used, input [5:0] e);
    is_final = (used & ~((36'd2 << e) - 36'd1)) == 36'd0;
  endfunction

  // A gather stage holds the CCE after the one downstream of it, with its first and last flags
  function stage_in_order(input [35:0] used, input [5:0] e, input [5:0] downstream, input first, input last);
    stage_in_order = e == next_used(used, downstream) && first == (e == first_used(used)) && last == is_final(used, e);
  endfunction

  // A queued block holds a used CCE, its window slot and its end-of-list flag
  function block_in_order(input [35:0] used, input [7:0] block, input [5:0] e);
    block_in_order = is_used(used, e) && block[2] == parity_before(used, e) && block[0] == (block[1] && is_final(used, e));
  endfunction

  // CCE INDICES OF BOTH STREAMS
  // Neither stream stores the CCE index past its first stages, so shadow registers take it along, with the
  // design's own load conditions. They load only while the coarse gate is open, as the registers they follow.
  reg  [5:0] gather_cce_3 = 6'd0;
  reg  [5:0] gather_cce_4 = 6'd0;
  reg  [5:0] gather_cce_5 = 6'd0;
  reg  [5:0] gather_cce = 6'd0;
  reg  [5:0] following_cce = 6'd0;
  reg  [5:0] rest_cce = 6'd0;
  reg  [5:0] block_cce_0 = 6'd0;
  reg  [5:0] block_cce_1 = 6'd0;
  reg  [5:0] block_cce_2 = 6'd0;
  reg  [5:0] queue_cce_0;
  reg  [5:0] queue_cce_1;
  reg  [5:0] queue_cce_2;
  wire       queue_valid_0 = block_pop ? block1[7] : block0[7];
  wire       queue_valid_1 = block_pop ? block2[7] : block1[7];

  always @(*) begin
    queue_cce_0 = block_pop ? block_cce_1 : block_cce_0;
    queue_cce_1 = block_pop ? block_cce_2 : block_cce_1;
    queue_cce_2 = block_cce_2;
    if (emit) begin
      if (!queue_valid_0)
        queue_cce_0 = rest_cce;
      else if (!queue_valid_1)
        queue_cce_1 = rest_cce;
      else
        queue_cce_2 = rest_cce;
    end
  end

  always @(posedge clk)
    if (coarse_enable) begin
      if (!s3_valid)
        gather_cce_3 <= s2_cce;
      if (!s4_valid)
        gather_cce_4 <= gather_cce_3;
      if (!s5_valid)
        gather_cce_5 <= gather_cce_4;
      if (take_cur && s5_valid)
        gather_cce <= gather_cce_5;

      block_cce_0 <= queue_cce_0;
      block_cce_1 <= queue_cce_1;
      block_cce_2 <= queue_cce_2;
      if (after_valid && (!next_valid || reload))
        following_cce <= after_e;
      if (after_valid && next_valid && reload)
        rest_cce <= following_cce;
    end

  // Derived positions
  wire [5:0] first_cce = first_used(cce_used);
  wire [5:0] final_cce = final_used(cce_used);
  wire [5:0] carry_5 = cur_valid ? gather_cce : final_cce;
  wire [5:0] carry_4 = s5_valid ? gather_cce_5 : carry_5;
  wire [5:0] carry_3 = s4_valid ? gather_cce_4 : carry_4;
  wire [5:0] carry_2 = s3_valid ? gather_cce_3 : carry_3;
  wire [5:0] carry_1 = s2_valid ? s2_cce : carry_2;
  wire [5:0] newest_cce = block2[7] ? block_cce_2 : block1[7] ? block_cce_1 : block_cce_0;
  wire       newest_last = block2[7] ? block2[1] : block1[7] ? block1[1] : block0[1];
  wire [5:0] head_next = next_used(cce_used, block_cce_0);
  wire [5:0] head_after = next_used(cce_used, head_next);
  wire       head_final = is_final(cce_used, block_cce_0);
  wire       head_next_final = is_final(cce_used, head_next);
  wire       head_window = block0[2];
  wire       gather_on = gather_active || gather_go;
  wire [1:0] filling = {(gather_last_1 && window_1) || (gather_last_2 && window_2),
                        (gather_last_1 && !window_1) || (gather_last_2 && !window_2)};
  wire [1:0] read_done = slot_ready | filling;
  wire       head_busy = busy[head_window];
  wire       head_done = read_done[head_window];
  wire       other_busy = busy[!head_window];
  wire       other_done = read_done[!head_window];

  always @(*)
    if (started && !rst) begin
      assert (state <= S_END);

      // both streams reset during the layout build
      if (build_state == 2'd2 || build_state == 2'd3)
        assert (!stream_started && !s1_valid && !s2_valid && !s3_valid && !s4_valid && !s5_valid && !cur_valid
                && !block0[7] && !after_valid && !next_valid && cce_rest == 16'd0);

      // state just after a reset
      if (rst_q)
        assert (cfg == 266'd0 && !eq_ready && idle && build_state == 2'd0 && cce_used == 36'd0 && !any_used
                && occasion_last == 9'd0 && a_beats == 9'd0 && occupied == 2'b00 && a_ready == 2'b00
                && complete == 2'b00 && b_time == 2'b00 && !pin_valid && fifo_count == 2'd0 && accept_beat == 9'd0
                && accept_half == 1'b0 && wr_beat == 9'd0 && wr_half == 1'b0 && ph == 1'b0 && !cfg_load);

      // last beat in the pin register
      assert (last_half_1 == pin_half);
      assert (!last_seen_1 || (pin_valid && accept_beat == 9'd0 && accept_half != last_half_1
              && !complete[last_half_1]));

      assert (in_flight <= 3'd2);

      // a first beat waits while its half is occupied
      assert (!(eq_ready && enabled && accept_beat == 9'd0) || !occupied[accept_half]);

      // ingress held through the layout build
      if (layout_busy)
        assert (!eq_ready && ph == 1'b0 && accept_half == 1'b0 && accept_beat == 9'd0);

      if (layout_settled && any_used) begin
        // startup after the layout build
        assert (after_valid == (quiet >= 4'd1));
        assert (next_valid == (quiet >= 4'd2));
        assert ((cce_rest != 16'd0) == (quiet >= 4'd3));
        assert (block0[7] == (quiet >= 4'd4));
        assert (block1[7] || quiet <= 4'd4);
        assert (!block1[7] || quiet >= 4'd5);
        assert (stream_started == (quiet >= 4'd1));
        if (quiet <= 4'd6)
          assert ({cur_valid, s5_valid, s4_valid, s3_valid, s2_valid, s1_valid}
                  == (quiet == 4'd0 ? 6'b000000 : quiet == 4'd1 ? 6'b000001 : quiet == 4'd2 ? 6'b000010
                      : quiet == 4'd3 ? 6'b000101 : quiet == 4'd4 ? 6'b001010 : quiet == 4'd5 ? 6'b010101
                      : 6'b101010));
        else
          assert (cur_valid);

        // gather stream in list order
        assert (stream_started || !(s1_valid || s2_valid || s3_valid || s4_valid || s5_valid || cur_valid));
        assert (!cur_valid || (is_used(cce_used, gather_cce) && cur_last == is_final(cce_used, gather_cce)
                && cur_window == parity_before(cce_used, gather_cce)));
        assert (!s5_valid || stage_in_order(cce_used, gather_cce_5, carry_5, s5_first, s5_last));
        assert (!s4_valid || stage_in_order(cce_used, gather_cce_4, carry_4, s4_first, s4_last));
        assert (!s3_valid || stage_in_order(cce_used, gather_cce_3, carry_3, s3_first, s3_last));
        assert (!s2_valid || stage_in_order(cce_used, s2_cce, carry_2, s2_first, s2_last));
        assert (!s1_valid || s1_cce == next_used(cce_used, carry_1));
        assert (s1_valid || !stream_started || (s2_valid && s1_cce == s2_cce));

        // block stream in list order
        assert (!after_valid || after_first == (after_e == first_cce));
        assert (!next_valid || (is_used(cce_used, following_cce) && after_e == next_used(cce_used, following_cce)
                && next_first == (following_cce == first_cce)));
        assert (cce_rest == 16'd0 || (next_valid && is_used(cce_used, rest_cce)
                && cce_window == parity_before(cce_used, rest_cce) && following_cce == next_used(cce_used, rest_cce)));
        assert (!after_valid || next_valid || after_e == first_cce);
        assert (cce_rest != 16'd0 || !next_valid || following_cce == first_cce);
        assert (block0[7] || cce_rest == 16'd0 || rest_cce == first_cce);
        assert (!block0[7] || (cce_rest != 16'd0
                && rest_cce == (newest_last ? next_used(cce_used, newest_cce) : newest_cce)));
        assert (!block0[7] || block_in_order(cce_used, block0, block_cce_0));
        assert (!block1[7] || (block_in_order(cce_used, block1, block_cce_1)
                && block_cce_1 == (block0[1] ? head_next : block_cce_0)));
        assert (!block2[7] || (block_in_order(cce_used, block2, block_cce_2)
                && block_cce_2 == (block1[1] ? next_used(cce_used, block_cce_1) : block_cce_1)));

        // window slots
        assert ((slot_ready & filling) == 2'b00);
        assert (!gather_last_1 || !cur_started);
        assert (!(gather_last_1 && gather_last_2));
        assert (!cur_valid || cur_started || read_left >= 4'd5);
        assert (idle || (block0[7] && cur_valid));

        // both streams at the first CCE between phases
        if (state == S_IDLE || state == S_WAIT_B || state == S_END) begin
          assert (!block0[7] || block_cce_0 == first_cce);
          assert (!cur_valid || gather_cce == first_cce);
        end
      end

      // gather at most two CCEs ahead of the head block
      if (state == S_A || state == S_B) begin
        assert (any_used);
        if (gather_on)
          assert ((gather_cce == block_cce_0 && !head_done && head_busy == cur_started && !other_busy && !other_done)
                  || (!head_final && gather_cce == head_next && head_busy && head_done && other_busy == cur_started
                      && !other_done)
                  || (!head_final && !head_next_final && gather_cce == head_after && !cur_started && head_busy
                      && head_done && other_busy && other_done));
        else begin
          assert (gather_cce == first_cce && !cur_started);
          assert ((head_final && head_busy && head_done && !other_busy && !other_done)
                  || (!head_final && head_next_final && head_busy && head_done && other_busy && other_done));
          assert (!gather_last_2 || rd_en == 4'd0);
          assert (gather_last_1 || gather_last_2 || (rd_en == 4'd0 && read_quiet >= 2'd1));
        end
      end
    end
`endif
`else
  // GOAL
  // The mutant and the design differ in erased[0] only while the stale flag is set, and erased[0] is read only
  // where the pass of half 0 starts.
`ifdef REACH
  always @(*)
    if (started)
      assert (!(stale && !pass_half && pass_active));
`else
  always @(*)
    if (started)
      assert (!(stale && start_ok && !pass_half));
`endif
`endif

`ifdef LEMMAS
  always @(*)
    if (started && !rst) begin
      // pass end chain and scheduler state
      assert ((chain & (chain - 17'd1)) == 17'd0);
      assert ((chain != 17'd0) == (state == S_END));
      assert (!row_last || row_valid);
      assert (!win_last || win_valid);
      assert (!idle == pass_active);
      assert (idle || (occupied[ph] && a_ready[ph]));
      assert (!(state == 3'd3 || state == S_END) || complete[ph]);

      // configuration and layout
      assert (cfg[261:259] != 3'd7);
      assert (!(layout_busy || cfg_load) || (occupied == 2'b00 && in_flight == 3'd0 && idle));
      assert (occupied == 2'b00 || enabled);
      assert (in_flight == 3'd0 || enabled);
      assert (cfg_load || rst_q || occasion_last == 9'(dur) * 9'(rb12) * 9'd27 - 9'd1);
      assert (cfg_load || rst_q || a_beats == (9'(dur) - 9'd1) * 9'(rb12) * 9'd27);

      // pointers
      assert (!enabled || accept_beat <= occasion_last);
      assert (!enabled || wr_beat <= occasion_last);
      assert (fifo_count != 2'd3);
      assert (!enabled || write_plus == accept_index);
      assert (!pin_valid || pin_first == (pin_index == 10'd0 || pin_index == size));
      assert (!pin_valid || pin_half == (pin_index >= size));

      // halves
      assert (!occupied[!ph] || occupied[ph]);
      assert (occupied != 2'b00 || (accept_beat == 9'd0 && accept_half == ph && in_flight == 3'd0 && wr_beat == 9'd0 && wr_half == ph));
      assert (occupied == 2'b00 || occupied[!ph] || (accept_half == ph && accept_beat != 9'd0) || (accept_half != ph && accept_beat == 9'd0));
      assert (!occupied[!ph] || (accept_half != ph && accept_beat != 9'd0) || (accept_half == ph && accept_beat == 9'd0));
      assert (!a_ready[0] || occupied[0]);
      assert (!a_ready[1] || occupied[1]);
      assert (!complete[0] || a_ready[0]);
      assert (!complete[1] || a_ready[1]);
      assert (wr_beat == 9'd0 || (a_ready[wr_half] == (wr_beat >= a_beats) && !complete[wr_half]));
      assert (wr_beat != 9'd0 || a_ready[wr_half] == complete[wr_half]);
      assert (a_ready[!wr_half] == complete[!wr_half]);
      assert (occupied[wr_half] || (wr_beat == 9'd0 && in_flight == 3'd0));
      assert (!complete[ph] || occupied[!ph] || accept_half != ph || accept_beat == 9'd0);
      assert (occupied != 2'b11 || complete[ph] == !(wr_half == ph && wr_beat != 9'd0));
      assert (occupied != 2'b11 || complete[!ph] == (wr_half == ph && wr_beat == 9'd0));
      assert (occupied[!ph] || complete[ph] == (occupied[ph] && wr_half != ph && wr_beat == 9'd0));
      assert (occupied[!ph] || !complete[!ph]);

      // start timing
      assert (!occupied[!ph] || !idle);
      assert (!(occupied[ph] && accept_half != ph && idle) || start_ok);
      assert (quiet == 4'd15 || (ph == 1'b0 && !occupied[1] && accept_half == 1'b0 && accept_beat <= 9'(quiet)));

      // stale flag
      assert (!(stale && occupied != 2'b00) || newest_half
              || (pin_valid && pin_first && !pin_half && accept_half == 1'b0 && accept_beat == 9'd1));
    end

  // START LEMMA
  // After a pass, and once the layout has settled, the block queue and the gather window are primed whenever the
  // scheduler waits, so the pass of half 0 starts in the cycle after the decision that frees half 1.
  always @(*)
    if (started && !rst) begin
      assert (!(state == S_IDLE && quiet == 4'd15) || (primed && gather_ready));

      // layout tables
      assert (!layout_settled || any_used == (cce_used != 36'd0));
      assert (!(build_state == 2'd1 && !cfg_load && !build_mask_valid) || (build_e == 6'd0 && !any_used));
      assert (!(build_state == 2'd1 && !cfg_load && build_mask_valid) || (build_mask == cover_mask(cfg, build_mask_e)
              && build_e == build_mask_e + 6'd1 && build_mask_e < 6'd36));
      assert (!(build_state == 2'd1 && !cfg_load && build_mask_valid)
              || any_used == ((cce_used & ((36'd1 << build_mask_e) - 36'd1)) != 36'd0));
      assert (!((build_state == 2'd2 || build_state == 2'd3) && !cfg_load) || any_used == (cce_used != 36'd0));

      // block stream
      assert (!(layout_settled && after_valid) || cce_used[after_e]);
      assert (!(layout_settled && next_valid) || (after_valid && next_mask != 16'd0));
      assert (!(layout_settled && any_used && quiet >= 4'd3) || (after_valid && next_valid));

      assert (!block1[7] || block0[7]);
      assert (!block2[7] || block1[7]);

      // gather stages
      assert (!s5_valid || s5_count >= 4'd5);
      assert (!(layout_settled && any_used && cur_valid) || ((s1_valid || s2_valid) && (s2_valid || s3_valid)
              && (s3_valid || s4_valid) && (s5_valid || (s4_valid && !cur_started && read_left >= 4'd5))));
      assert (!(layout_settled && any_used && quiet >= 4'd8) || cur_valid);
    end

  genvar e;
  for (e = 0; e < 36; e = e + 1) begin : g_cce
    always @(*)
      if (started && !rst) begin
        if (layout_settled || ((build_state == 2'd2 || build_state == 2'd3) && !cfg_load))
          assert (cce_used[e] == (cover_mask(cfg, e) != 16'd0));
        if (build_state == 2'd1 && !cfg_load && build_mask_valid && e < build_mask_e)
          assert (cce_used[e] == (cover_mask(cfg, e) != 16'd0));
      end
  end
`endif

endmodule
