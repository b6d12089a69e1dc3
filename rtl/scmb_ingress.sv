// Equalizer stream intake and CORESET buffer write sequencing.
module scmb_ingress
  import scmb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // EQUALIZER STREAM
  input  logic        eq_valid,
  output logic        eq_ready,
  input  logic [63:0] eq_data,

  // CONFIGURATION AND CONTROL
  input  cfg_t        cfg,
  input  logic        cfg_load,
  input  logic        layout_busy,
  input  logic        commit_pending,
  input  logic        any_live,
  input  logic        pass_done,

  // BUFFER WRITE PORT
  output logic        wr_req,
  output logic [1:0]  wr_macro,
  output logic [7:0]  wr_addr,
  output logic [63:0] wr_data,
  input  logic        wr_grant,

  // OCCASION OF THE NEXT PASS
  output logic        occasion_a_ready,
  output logic        occasion_b_ready,
  output logic        occasion_half,
  output logic [10:0] occasion_slot_index,
  output logic        front_idle
);

  // DERIVED SIZES
  logic       enabled;
  logic [8:0] occasion_last;  // beats per occasion less one
  logic [8:0] a_beats;        // beats of symbols 0 to dur-2
  logic [7:0] symbol_last;    // beats per symbol less one
  logic [1:0] symbol_pad;     // words skipped after each symbol

  assign enabled = cfg.enable && cfg.dur != 2'd0 && cfg.rb12 != 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      occasion_last <= '0;
      a_beats       <= '0;
      symbol_last   <= '0;
      symbol_pad    <= '0;
    end else begin
      occasion_last <= 9'(cfg.dur) * 9'(cfg.rb12) * 9'd27 - 9'd1;
      a_beats       <= (9'(cfg.dur) - 9'd1) * 9'(cfg.rb12) * 9'd27;
      symbol_last   <= 8'(cfg.rb12) * 8'd27 - 8'd1;
      symbol_pad    <= 2'd1 - 2'(cfg.rb12) * 2'd3;
    end
  end

  // ACCEPTANCE
  logic       ready_q;
  logic       accept;
  logic       accept_kept;
  logic [8:0] accept_beat;
  logic       accept_half;
  logic       accept_first;
  logic       accept_last;

  assign eq_ready     = ready_q && !rst;
  assign accept       = eq_valid && eq_ready;
  assign accept_kept  = accept && enabled;
  assign accept_first = accept_beat == 9'd0;
  assign accept_last  = accept_beat == occasion_last;

  always_ff @(posedge clk) begin
    if (rst || cfg_load) begin
      accept_beat <= '0;
      accept_half <= 1'b0;
    end else if (accept_kept) begin
      accept_beat <= accept_last ? 9'd0 : accept_beat + 9'd1;
      if (accept_last) begin
        accept_half <= !accept_half;
      end
    end
  end

  // PIN REGISTER
  // The data pins load a register with no logic in front of it, so the skid
  // buffer sits behind that register and a beat may be written straight
  // from it.
  logic [63:0] pin_data;
  logic        pin_valid;
  logic        pin_first;
  logic        pin_half;

  always_ff @(posedge clk) begin
    pin_data  <= eq_data;
    pin_first <= accept_first;
    pin_half  <= accept_half;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= accept_kept;
    end
  end

  // SKID BUFFER
  logic [1:0][63:0] fifo_data;
  logic [1:0]       fifo_count;
  logic             pop;
  logic             pop_fifo;
  logic             push;
  logic [1:0]       count_after_pop;
  logic [1:0]       count_next;

  assign wr_req          = fifo_count != 2'd0 || pin_valid;
  assign wr_data         = fifo_count != 2'd0 ? fifo_data[0] : pin_data;
  assign pop             = wr_req && wr_grant;
  assign pop_fifo        = pop && fifo_count != 2'd0;
  assign push            = pin_valid && !(pop && fifo_count == 2'd0);
  assign count_after_pop = fifo_count - 2'(pop_fifo);
  assign count_next      = count_after_pop + 2'(push);

  always_ff @(posedge clk) begin
    if (pop_fifo) begin
      fifo_data[0] <= fifo_data[1];
    end
    if (push) begin
      fifo_data[count_after_pop[0]] <= pin_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= count_next;
    end
  end

  // WRITE SEQUENCE
  // Each symbol's segment starts on macro (symbol mod 4), so the words that a
  // CCE reads from consecutive symbols spread over all four macros.
  logic [8:0] wr_beat;
  logic [8:0] wr_word;
  logic [7:0] wr_symbol_beat;
  logic       wr_half;
  logic       wr_last;
  logic       wr_symbol_end;

  assign wr_last       = wr_beat == occasion_last;
  assign wr_symbol_end = wr_symbol_beat == symbol_last;
  assign wr_macro      = wr_word[1:0];
  assign wr_addr       = {wr_half, wr_word[8:2]};

  always_ff @(posedge clk) begin
    if (rst || cfg_load) begin
      wr_beat        <= '0;
      wr_word        <= '0;
      wr_symbol_beat <= '0;
      wr_half        <= 1'b0;
    end else if (pop) begin
      if (wr_last) begin
        wr_beat        <= '0;
        wr_word        <= '0;
        wr_symbol_beat <= '0;
        wr_half        <= !wr_half;
      end else if (wr_symbol_end) begin
        wr_beat        <= wr_beat + 9'd1;
        wr_word        <= wr_word + 9'd1 + 9'(symbol_pad);
        wr_symbol_beat <= '0;
      end else begin
        wr_beat        <= wr_beat + 9'd1;
        wr_word        <= wr_word + 9'd1;
        wr_symbol_beat <= wr_symbol_beat + 8'd1;
      end
    end
  end

  // LAST BEAT TIMING
  // Phase B may start three cycles after the last beat is accepted at the
  // pins, so this is timed from the acceptance side. The beat itself is
  // written by then unless gather reads held it back, and those end before
  // phase A does.
  logic last_seen_1;
  logic last_seen_2;
  logic last_half_1;
  logic last_half_2;

  always_ff @(posedge clk) begin
    last_half_1 <= accept_half;
    last_half_2 <= last_half_1;
  end

  always_ff @(posedge clk) begin
    if (rst || cfg_load) begin
      last_seen_1 <= 1'b0;
      last_seen_2 <= 1'b0;
    end else begin
      last_seen_1 <= accept_kept && accept_last;
      last_seen_2 <= last_seen_1;
    end
  end

  // HALF STATE
  logic [1:0]       occupied;
  logic [1:0]       a_ready;
  logic [1:0]       complete;
  logic [1:0]       b_time;
  logic [1:0][10:0] slot_index;
  logic             pass_half;

  always_ff @(posedge clk) begin
    if (pin_valid && pin_first) begin
      slot_index[pin_half] <= pin_data[62:52];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || cfg_load) begin
      occupied  <= '0;
      a_ready   <= '0;
      complete  <= '0;
      b_time    <= '0;
      pass_half <= 1'b0;
    end else begin
      if (accept_kept && accept_first) begin
        occupied[accept_half] <= 1'b1;
      end
      if (pop && 10'(wr_beat) + 10'd1 >= 10'(a_beats)) begin
        a_ready[wr_half] <= 1'b1;
      end
      if (pop && wr_last) begin
        complete[wr_half] <= 1'b1;
      end
      if (last_seen_2) begin
        b_time[last_half_2] <= 1'b1;
      end
      if (pass_done) begin
        occupied[pass_half] <= 1'b0;
        a_ready[pass_half]  <= 1'b0;
        complete[pass_half] <= 1'b0;
        b_time[pass_half]   <= 1'b0;
        pass_half           <= !pass_half;
      end
    end
  end

  assign occasion_a_ready    = a_ready[pass_half];
  assign occasion_b_ready    = complete[pass_half] && b_time[pass_half];
  assign occasion_half       = pass_half;
  assign occasion_slot_index = slot_index[pass_half];

  // READY
  // Every beat waits while the shadow configuration loads and the layout is
  // rebuilt. A first beat also waits while its half still holds an occasion
  // and while a commit waits for the block to go idle.
  logic first_next;
  logic half_next;
  logic hold_first;
  logic room;

  assign first_next = enabled && (accept ? accept_last : accept_first);
  assign half_next  = (accept && accept_last) ? !accept_half : accept_half;
  assign hold_first = occupied[half_next] || (commit_pending && !any_live);
  assign room       = 3'(count_next) + 3'(accept_kept) <= 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= room && !cfg_load && !layout_busy && !(first_next && hold_first);
    end
  end

  // Idle also needs the ready register low while enabled, so that no beat
  // can be accepted in the cycle the shadow configuration loads.
  assign front_idle = occupied == 2'b00 && !pin_valid && fifo_count == 2'd0 && !(enabled && ready_q);

endmodule
