`timescale 1ns/1ps

module scmb_tb;

  // CASE STORAGE
  localparam int MAX_OPS = 65536;
  localparam int MAX_BEATS = 65536;
  localparam int META_WORDS = 8;
  localparam logic [31:0] NO_META = 32'hffff_ffff;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_RING_WRITE = 8'h01;
  localparam logic [7:0] OP_COMMIT = 8'h02;
  localparam logic [7:0] OP_BEAT = 8'h03;
  localparam logic [7:0] OP_GAP = 8'h04;
  localparam logic [7:0] OP_DRAIN = 8'h05;
  localparam logic [7:0] OP_STATUS = 8'h06;
  localparam logic [7:0] OP_DEC_HOLD = 8'h07;
  localparam logic [7:0] OP_COMMIT_REQUEST = 8'h08;
  localparam logic [7:0] OP_COMMIT_LOAD = 8'h09;
  localparam logic [7:0] BEAT_EXACT = 8'h01;   // on an occasion's last beat, its combine count is exact
  localparam logic [7:0] COMMIT_LATE = 8'h02;  // some pass of this configuration must end phase A after its last beat

  localparam logic [7:0] CMD_WRITE = 8'h01;
  localparam logic [7:0] CMD_READ = 8'h02;
  localparam logic [7:0] HOP_HERE = 8'h00;
  localparam logic [7:0] HOP_SERVED = 8'hff;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_CORESET = 8'h02;
  localparam logic [7:0] REG_REPETITION = 8'h05;
  localparam logic [7:0] REG_REQUANT = 8'h06;
  localparam logic [7:0] REG_COMMIT = 8'h40;
  localparam logic [7:0] REG_SNAPSHOT = 8'h41;
  localparam logic [7:0] REG_COMMITS = 8'h57;
  localparam logic [7:0] ID_VALUE = 8'h5c;

  localparam int COMBINE_LIMIT = 230;
  localparam int LATENCY_LIMIT = 7;
  localparam int CORE_RESET_MIN = 16;
  localparam int RING_RESET_MIN = 8;
  localparam int FIRST_BEAT_WAIT = 24;   // skid stall allowed on a first beat while a buffer half is free
  localparam real RING_PERIOD_NS = 16.276;
  localparam int COMMIT_WAIT = 100000;  // core cycles from a request during traffic to COMMIT reading 0

  logic [79:0]  ops0 [MAX_OPS];
  logic [79:0]  ops1 [MAX_OPS];
  logic [159:0] expect0 [MAX_BEATS];
  logic [159:0] expect1 [MAX_BEATS];
  logic [31:0]  meta0 [META_WORDS];
  logic [31:0]  meta1 [META_WORDS];
  string        case_name [2];

  // DUT
  logic         clk;
  logic         rst_n;
  logic         eq_valid;
  logic         eq_ready;
  logic [63:0]  eq_data;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         dec_valid;
  logic         dec_ready;
  logic [95:0]  dec_llr;
  logic [31:0]  dec_desc;
  logic         dec_last;
  logic         dec_pass_done;
  logic         tb_in_valid;
  logic [255:0] tb_in_data;
  logic         tb_out_valid;
  logic [255:0] tb_out_data;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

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
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_llr        (dec_llr),
    .dec_desc       (dec_desc),
    .dec_last       (dec_last),
    .dec_pass_done  (dec_pass_done),
    .tb_in_valid    (tb_in_valid),
    .tb_in_data     (tb_in_data),
    .tb_out_valid   (tb_out_valid),
    .tb_out_data    (tb_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN SETTINGS
  string     test_name;
  int        seed;
  int        eq_rate;
  int        dec_rate;
  int        expected_cuts;
  longint    max_cycles;
  real       clk_period_ns;

  // BENCH STATE
  int        errors = 0;
  longint    cycle = 0;
  logic      core_checks_on = 1'b1;
  logic      ring_checks_on = 1'b1;
  logic      ring_tolerant = 1'b0;
  logic [31:0] rng_eq, rng_dec, rng_bus, rng_test;

  logic      eq_valid_next = 1'b0;
  logic [63:0] eq_data_next = '0;
  logic      eq_exact_next = 1'b0;
  logic      eq_exact = 1'b0;
  logic      dec_ready_next = 1'b0;
  logic      tb_in_valid_next = 1'b0;
  logic [255:0] tb_in_data_next = '0;
  logic [64:0] beat_queue [$];       // exact mark and beat
  int        beats_accepted = 0;
  int        beats_dropped = 0;
  int        edges_after_reset = 1000;
  int        eq_stall = 0;
  int        first_wait = 0;
  int        first_wait_max = 0;
  int        beat_in_occasion;
  int        beats_per_occasion;
  longint    last_beat_cycles [$];
  logic      last_beat_exact [$];
  int        last_beat_combine [$];   // exact count of the occasion's configuration, 0 if not measured
  int        passes_seen = 0;
  logic      dec_hold = 1'b0;

  logic      stream_on;
  int        stream_slot;
  int        stream_index;
  int        stream_count;
  logic      stream_lenient;
  int        cand_beats;
  int        stream_passes;
  logic [31:0] cand_desc;
  int        cuts_seen = 0;
  int        beats_received = 0;

  int        config_combine = 0;
  int        combine_max = 0;
  int        combine_count = 0;
  int        combine_exact_count = 0;
  logic      late_expected = 1'b0;
  int        late_count = 0;
  int        latency_expected;
  logic      latency_armed;
  longint    latency_start;
  int        latency_max = 0;
  int        latency_count = 0;

  logic      skid_held;
  logic [128:0] skid_value;
  logic      eq_held;
  logic [63:0] eq_held_data;

  logic [256:0] bus_history [3];
  int        bus_warmup = 0;

  logic [7:0] ring_mirror [256];
  logic      ring_lock = 1'b0;
  logic [7:0] rx_bytes [4];
  int        rx_count = 0;
  longint    rx_frames = 0;
  logic [31:0] rx_last = '0;
  event      frame_sent;
  event      frame_last_byte;
  longint    ring_cycle = 0;

  // COMMIT DURING TRAFFIC
  logic      commit_busy = 1'b0;       // COMMIT written, not yet read back as 0
  logic      load_marked = 1'b0;       // the case has passed the point at which the model loads
  logic      first_beat_hold = 1'b0;
  int        first_beat_held = 0;
  int        epoch = 0;
  int        occasions_in_epoch = 0;
  logic [7:0] epoch_coreset = '0;
  int        epoch_reps [int];
  int        epoch_period [int];
  logic      epoch_checked [int];      // configurations around a commit during traffic
  int        started_before_request [int];
  int        slot_epoch [int];
  int        slot_occasion [int];
  int        old_passes_needed;
  int        old_stream_beats;
  int        starts_checked = 0;
  logic      candidate_first = 1'b1;

  // FUNCTIONS
  // Random states are stepped by plain assignment. Verilator 5.046 dropped the write-back of an inout argument
  // in the core-side monitor, where every draw then repeated the first.
  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic [79:0] op_at(int slot, int index);
    return (slot == 0) ? ops0[index] : ops1[index];
  endfunction

  function automatic logic [159:0] expect_at(int slot, int index);
    return (slot == 0) ? expect0[index] : expect1[index];
  endfunction

  function automatic logic [31:0] meta_at(int slot, int index);
    return (slot == 0) ? meta0[index] : meta1[index];
  endfunction

  function automatic logic [15:0] release_of(logic [159:0] word);
    return word[159:144];
  endfunction

  function automatic logic [31:0] desc_of(logic [159:0] word);
    return word[143:112];
  endfunction

  function automatic logic last_of(logic [159:0] word);
    return word[96];
  endfunction

  function automatic logic [95:0] llr_of(logic [159:0] word);
    return word[95:0];
  endfunction

  function automatic int occasion_beats(logic [7:0] coreset);
    return int'(coreset[1:0]) * 27 * int'(coreset[6:4]);
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors >= 20)
      finish_run();
  endtask

  task automatic end_of_run();
    if (expected_cuts >= 0 && cuts_seen != expected_cuts)
      fail($sformatf("%0d releases cut short, expected %0d", cuts_seen, expected_cuts));
    $display("NOTE %0d input beats accepted (%0d dropped while disabled), %0d output beats, %0d passes, %0d releases cut",
             beats_accepted, beats_dropped, beats_received, passes_seen, cuts_seen);
    $display("NOTE longest wait of a first beat with a buffer half free: %0d cycles", first_wait_max);
    if (started_before_request.num() > 0)
      $display("NOTE %0d commit(s) requested during traffic, %0d candidate starts checked against them",
               started_before_request.num(), starts_checked);
    if (combine_count > 0)
      $display("NOTE %0d combine counts, %0d of them compared exactly", combine_count, combine_exact_count);
    if (exact_marks(0) > 0 && combine_exact_count == 0)
      fail($sformatf("case %s marks %0d occasions as exact, and no combine count was compared", case_name[0],
                     exact_marks(0)));
    if (late_count > 0)
      $display("NOTE %0d passes with phase A still running at the last beat", late_count);
    if (late_expected && late_count == 0)
      fail($sformatf("case %s: no pass ran phase A past its last beat", case_name[0]));
    finish_run();
  endtask

  task automatic finish_run();
    if (combine_count > 0)
      $display("FIGURE combine_cycles %0d", combine_max);
    if (latency_count > 0)
      $display("FIGURE release_latency %0d", latency_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("testbench found %0d errors", errors);
    end
    $finish;
  endtask

  // CLOCKS
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.678168;
    forever #(clk_period_ns / 2.0) clk = !clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(3.1);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = !ring_clk;
  end

  // CORE-SIDE INPUTS
  // Inputs change on the falling edge. Flops behind a clock gate are updated after the free-running ones within
  // one edge, so an input changed on the rising edge could reach them a cycle early.
  always @(negedge clk) begin
    eq_valid <= eq_valid_next;
    eq_data <= eq_data_next;
    eq_exact <= eq_exact_next;
    dec_ready <= dec_ready_next;
    tb_in_valid <= tb_in_valid_next;
    tb_in_data <= tb_in_data_next;
  end

  // CORE-SIDE MONITOR
  always @(posedge clk) begin
    logic accepted;
    logic offered;
    logic ready;

    accepted = 1'b0;
    cycle <= cycle + 1;
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog expired after %0d core cycles", max_cycles));
      finish_run();
    end

    // Through-bus, two stages in every run
    if (bus_warmup >= 3) begin
      if ({tb_out_valid, tb_out_data} !== bus_history[2])
        fail($sformatf("through-bus output %065h, expected %065h", {tb_out_valid, tb_out_data}, bus_history[2]));
    end else begin
      bus_warmup++;
    end
    bus_history[2] = bus_history[1];
    bus_history[1] = bus_history[0];
    rng_bus = xorshift(rng_bus);
    tb_in_valid_next = rng_bus[16];
    for (int i = 0; i < 8; i++) begin
      rng_bus = xorshift(rng_bus);
      tb_in_data_next[32*i +: 32] = rng_bus;
    end
    bus_history[0] = {tb_in_valid_next, tb_in_data_next};

    if (core_checks_on) begin
      // Ports in core reset and just after it
      if (rst_n && edges_after_reset < 3 && eq_ready !== 1'b0)
        fail($sformatf("eq_ready high %0d edges after the core reset", edges_after_reset + 1));
      edges_after_reset = rst_n ? edges_after_reset + 1 : 0;
      if (!rst_n) begin
        if (eq_ready !== 1'b0)
          fail("eq_ready high during core reset");
        if (dec_valid !== 1'b0)
          fail("dec_valid high during core reset");
        if (dec_pass_done !== 1'b0)
          fail("dec_pass_done high during core reset");
      end

      // Input handshake, own driving
      eq_stall = (eq_valid && !eq_ready) ? eq_stall + 1 : 0;
      if (eq_stall == 20000) begin
        fail("input beat not taken for 20000 cycles");
        finish_run();
      end

      // A first beat may wait for a buffer half only while two occasions are in the buffer
      if (eq_valid && !eq_ready && rst_n && beats_per_occasion != 0 && beat_in_occasion == 0 &&
          last_beat_cycles.size() < 2 && !first_beat_hold)
        first_wait++;
      else
        first_wait = 0;
      if (first_wait > first_wait_max)
        first_wait_max = first_wait;
      if (first_wait == FIRST_BEAT_WAIT + 1)
        fail($sformatf("first beat of an occasion held %0d cycles with %0d occasion(s) in the buffer", first_wait,
                       last_beat_cycles.size()));
      if (eq_held && (eq_valid !== 1'b1 || eq_data !== eq_held_data))
        fail("input beat withdrawn before it was accepted");
      accepted = eq_valid && eq_ready;
      eq_held = eq_valid && !eq_ready && rst_n;
      eq_held_data = eq_data;
      if (first_beat_hold && eq_valid && !eq_ready)
        first_beat_held++;
      if (accepted)
        input_accepted(eq_data, eq_exact);

      // Output skid rule
      if (skid_held && rst_n && (dec_valid !== 1'b1 || {dec_desc, dec_last, dec_llr} !== skid_value))
        fail("output beat changed or dropped while dec_ready was low");
      skid_held = dec_valid && !dec_ready;
      skid_value = {dec_desc, dec_last, dec_llr};

      if (dec_pass_done === 1'b1)
        pass_done_seen();
      if (latency_armed && !dec_ready)
        latency_armed = 1'b0;
      if (dec_valid === 1'b1 && latency_armed)
        latency_measured();
      if (dec_valid === 1'b1 && dec_ready)
        output_beat();
    end

    // Next input beat
    if (!eq_valid || accepted || !core_checks_on) begin
      offered = 1'b0;
      if (beat_queue.size() > 0) begin
        rng_eq = xorshift(rng_eq);
        offered = (rng_eq % 100) < eq_rate;
      end
      if (offered) begin
        eq_valid_next = 1'b1;
        {eq_exact_next, eq_data_next} = beat_queue.pop_front();
      end else begin
        eq_valid_next = 1'b0;
        eq_exact_next = 1'b0;
        rng_eq = xorshift(rng_eq);
        eq_data_next[63:32] = rng_eq;
        rng_eq = xorshift(rng_eq);
        eq_data_next[31:0] = rng_eq;
      end
    end

    // Next decoder ready
    ready = 1'b0;
    if (!dec_hold) begin
      rng_dec = xorshift(rng_dec);
      ready = (rng_dec % 100) < dec_rate;
    end
    dec_ready_next = ready;
  end

  task automatic input_accepted(logic [63:0] data, logic exact);
    beats_accepted++;
    if (beats_per_occasion == 0) begin
      beats_dropped++;
      return;
    end
    if (beat_in_occasion == 0) begin
      slot_epoch[int'(data[62:52])] = epoch;
      slot_occasion[int'(data[62:52])] = occasions_in_epoch;
      occasions_in_epoch++;
    end
    if (first_beat_hold) begin
      $display("NOTE cycle %0d: first beat after the load point held %0d cycles", cycle, first_beat_held);
      first_beat_hold = 1'b0;
    end
    beat_in_occasion++;
    if (beat_in_occasion == beats_per_occasion) begin
      beat_in_occasion = 0;
      last_beat_cycles.push_back(cycle);
      last_beat_exact.push_back(exact);
      last_beat_combine.push_back(config_combine);
    end
  endtask

  // Every pass of a configuration with a combine count is held to the limit. The model gives the count exactly
  // only for occasions that pause before their last beat, and those carry the exact mark. Phase B starts L_B0
  // after the last beat unless phase A is still running, so a count above the exact one shows a late phase A.
  task automatic pass_done_seen();
    longint combine;
    logic exact;
    int combine_expected;
    string timing;
    passes_seen++;
    if (last_beat_cycles.size() == 0) begin
      fail("dec_pass_done with no complete occasion outstanding");
    end else begin
      combine = cycle - last_beat_cycles.pop_front();
      exact = last_beat_exact.pop_front();
      combine_expected = last_beat_combine.pop_front();
      if (combine_expected != 0) begin
        timing = exact ? "exact" : "back to back";
        $display("NOTE cycle %0d: combine cycles %0d, %s", cycle, combine, timing);
        if (!exact && combine > combine_expected) begin
          $display("NOTE cycle %0d: phase A still running at the last beat, %0d cycles over the exact count %0d",
                   cycle, combine - combine_expected, combine_expected);
          late_count++;
        end
        if (exact && combine != combine_expected)
          fail($sformatf("combine cycles %0d, expected %0d", combine, combine_expected));
        if (exact)
          combine_exact_count++;
        if (combine > COMBINE_LIMIT)
          fail($sformatf("combine cycles %0d over %0d", combine, COMBINE_LIMIT));
        if (combine > combine_max)
          combine_max = int'(combine);
        combine_count++;
      end
    end
    latency_armed = 1'b0;
    if (stream_on && dec_valid !== 1'b1 && dec_ready && !skid_held && at_release_boundary()) begin
      latency_armed = 1'b1;
      latency_start = cycle;
    end
  endtask

  function automatic logic at_release_boundary();
    if (stream_index >= stream_count)
      return 1'b1;
    if (stream_index == 0)
      return 1'b1;
    return release_of(expect_at(stream_slot, stream_index)) != release_of(expect_at(stream_slot, stream_index - 1));
  endfunction

  task automatic latency_measured();
    int latency;
    latency = int'(cycle - latency_start);
    latency_armed = 1'b0;
    if (latency > LATENCY_LIMIT)
      fail($sformatf("release latency %0d over %0d", latency, LATENCY_LIMIT));
    if (latency_expected != 0 && latency != latency_expected)
      fail($sformatf("release latency %0d, expected %0d", latency, latency_expected));
    if (latency > latency_max)
      latency_max = latency;
    latency_count++;
  endtask

  // OUTPUT SCOREBOARD
  task automatic output_beat();
    logic [159:0] expected;
    logic [15:0] release_id;
    int next_release;
    beats_received++;
    if (!stream_on) begin
      fail($sformatf("output beat while none is expected (desc %08h)", dec_desc));
      return;
    end
    if (stream_index >= stream_count) begin
      fail($sformatf("extra output beat after all %0d expected (desc %08h)", stream_count, dec_desc));
      return;
    end
    expected = expect_at(stream_slot, stream_index);
    if (candidate_first)
      check_start(dec_desc);
    candidate_first = dec_last;
    if (cand_beats > 0 && (dec_desc & ~32'h4000_0000) != (cand_desc & ~32'h4000_0000))
      fail($sformatf("descriptor %08h changed within a candidate (was %08h)", dec_desc, cand_desc));

    if (dec_desc == desc_of(expected) && dec_last == last_of(expected) && dec_llr == llr_of(expected)) begin
      stream_index++;
      cand_desc = dec_desc;
      cand_beats = dec_last ? 0 : cand_beats + 1;
      return;
    end

    // Cut release, allowed only where the case holds dec_ready
    release_id = release_of(expected);
    next_release = stream_index;
    while (next_release < stream_count && release_of(expect_at(stream_slot, next_release)) == release_id)
      next_release++;
    if (stream_lenient && cand_beats > 0 && dec_desc[30] && dec_last && dec_llr == '0 &&
        (dec_desc & ~32'h4000_0000) == desc_of(expected)) begin
      cuts_seen++;
      $display("NOTE cycle %0d: release %0d cut after %0d beats of candidate %08h", cycle, release_id,
               cand_beats, desc_of(expected));
      stream_index = next_release;
      cand_beats = 0;
      return;
    end
    if (stream_lenient && cand_beats == 0 && next_release < stream_count &&
        dec_desc == desc_of(expect_at(stream_slot, next_release)) &&
        dec_last == last_of(expect_at(stream_slot, next_release)) &&
        dec_llr == llr_of(expect_at(stream_slot, next_release))) begin
      cuts_seen++;
      $display("NOTE cycle %0d: release %0d dropped from candidate %08h on", cycle, release_id, desc_of(expected));
      stream_index = next_release + 1;
      cand_desc = dec_desc;
      cand_beats = dec_last ? 0 : 1;
      return;
    end
    fail($sformatf("output beat %0d (release %0d): desc %08h last %0d llr %024h, expected desc %08h last %0d llr %024h",
                   stream_index, release_id, dec_desc, dec_last, dec_llr, desc_of(expected), last_of(expected),
                   llr_of(expected)));
    stream_index++;
  endtask

  task automatic start_stream(int slot);
    stream_slot = slot;
    stream_index = 0;
    stream_count = int'(meta_at(slot, 1));
    stream_lenient = 1'b0;
    for (int i = 0; i < int'(meta_at(slot, 0)); i++)
      if (op_at(slot, i)[79:72] == OP_DEC_HOLD)
        stream_lenient = 1'b1;
    cand_beats = 0;
    config_combine = int'(meta_at(slot, 2));
    latency_expected = int'(meta_at(slot, 5));
    stream_passes = passes_seen;
    stream_on = 1'b1;
  endtask

  task automatic check_stream_complete();
    int rest;
    if (!stream_on)
      return;
    rest = stream_index;
    if (stream_lenient && cand_beats == 0 && rest < stream_count) begin
      while (rest < stream_count && release_of(expect_at(stream_slot, rest)) ==
             release_of(expect_at(stream_slot, stream_index)))
        rest++;
      if (rest == stream_count) begin
        cuts_seen++;
        $display("NOTE release %0d dropped at the end of the case", release_of(expect_at(stream_slot, stream_index)));
        stream_index = rest;
      end
    end
    if (stream_index != stream_count)
      fail($sformatf("case %s: %0d of %0d expected output beats received", case_name[stream_slot], stream_index,
                     stream_count));
  endtask

  // RING MONITOR
  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;

    if (!ring_rst_n) begin
      if (ring_checks_on && ring_out_valid !== 1'b0)
        fail("ring_out_valid high during ring reset");
      rx_count = 0;
    end else begin
      if (ring_out_valid === 1'b1) begin
        rx_bytes[rx_count] = ring_out_data;
        rx_count++;
        if (rx_count == 4) begin
          rx_last = {rx_bytes[0], rx_bytes[1], rx_bytes[2], rx_bytes[3]};
          rx_frames++;
          rx_count = 0;
        end
      end else if (rx_count != 0) begin
        if (ring_checks_on && !ring_tolerant)
          fail($sformatf("ring returned a frame of %0d bytes", rx_count));
        rx_count = 0;
      end
    end
  end

  // RING ACCESS
  task automatic ring_acquire();
    while (ring_lock)
      @(posedge ring_clk);
    ring_lock = 1'b1;
  endtask

  task automatic ring_release();
    ring_lock = 1'b0;
  endtask

  // Bytes go out on the falling edge, so the node samples them half a ring period later.
  task automatic send_frame(logic [7:0] hop, logic [7:0] command, logic [7:0] address, logic [7:0] data);
    logic [7:0] bytes [4];
    bytes = '{hop, command, address, data};
    for (int i = 0; i < 4; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
    -> frame_last_byte;
    @(posedge ring_clk);
    -> frame_sent;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    rng_test = xorshift(rng_test);
    ring_in_data = rng_test[7:0];
  endtask

  task automatic await_frame(longint frames_before, output logic [31:0] frame, output logic ok);
    int waited = 0;
    while (rx_frames == frames_before && waited < 40) begin
      @(posedge ring_clk);
      waited++;
    end
    ok = rx_frames > frames_before;
    frame = rx_last;
  endtask

  // The caller holds the ring.
  task automatic ring_transfer(logic [7:0] command, logic [7:0] address, logic [7:0] data, output logic [7:0] value);
    longint frames_before;
    logic [31:0] frame;
    logic ok;
    frames_before = rx_frames;
    send_frame(HOP_HERE, command, address, data);
    await_frame(frames_before, frame, ok);
    value = frame[7:0];
    if (!ok) begin
      fail($sformatf("ring frame %02h to register %02h did not come back", command, address));
      value = 8'h00;
    end else if (frame[31:8] != {HOP_SERVED, command, address}) begin
      fail($sformatf("ring frame came back as %08h after %02h to register %02h", frame, command, address));
    end else if (command == CMD_WRITE && frame[7:0] != data) begin
      fail($sformatf("ring write data came back as %02h, sent %02h", frame[7:0], data));
    end
  endtask

  task automatic ring_access(logic [7:0] command, logic [7:0] address, logic [7:0] data, output logic [7:0] value);
    ring_acquire();
    ring_transfer(command, address, data, value);
    ring_release();
  endtask

  task automatic ring_write(logic [7:0] address, logic [7:0] data);
    logic [7:0] unused;
    ring_access(CMD_WRITE, address, data, unused);
    if (address != REG_COMMIT && address != REG_SNAPSHOT && !commit_busy)
      ring_mirror[address] = data;
  endtask

  task automatic ring_read(logic [7:0] address, output logic [7:0] value);
    ring_access(CMD_READ, address, 8'h00, value);
  endtask

  // Three bytes of a write frame, then a cycle with ring_in_valid low that carries other data. The frame is
  // abandoned, so the register must keep its value.
  task automatic abandoned_write(logic [7:0] address, logic [7:0] data);
    logic [7:0] bytes [3];
    logic [7:0] value;
    ring_acquire();
    ring_tolerant = 1'b1;
    bytes = '{HOP_HERE, CMD_WRITE, address};
    for (int i = 0; i < 3; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = data;
    repeat (2) @(negedge ring_clk);
    rng_test = xorshift(rng_test);
    ring_in_data = rng_test[7:0];
    await_and_release();
    ring_tolerant = 1'b0;
    ring_read(address, value);
    if (value != ring_mirror[address])
      fail($sformatf("register %02h reads %02h after a write frame abandoned before its data byte, expected %02h",
                     address, value, ring_mirror[address]));
  endtask

  task automatic poll_clear(logic [7:0] address);
    logic [7:0] value;
    int polls = 0;
    do begin
      ring_read(address, value);
      polls++;
    end while (value[1:0] != 2'b00 && polls < 100);
    if (value[1:0] != 2'b00)
      fail($sformatf("register %02h still reads %02h after %0d polls", address, value, polls));
  endtask

  task automatic do_commit();
    ring_write(REG_COMMIT, 8'h01);
    poll_clear(REG_COMMIT);
    beats_per_occasion = occasion_beats(ring_mirror[REG_CORESET]);
    if (beat_in_occasion != 0)
      fail("commit completed with a partial occasion sent");
    new_epoch();
  endtask

  task automatic new_epoch();
    epoch++;
    occasions_in_epoch = 0;
    epoch_coreset = ring_mirror[REG_CORESET];
    epoch_reps[epoch] = int'(ring_mirror[REG_REPETITION][3:0]);
    epoch_period[epoch] = int'(ring_mirror[REG_REPETITION][7:4]);
  endtask

  // COMMIT DURING TRAFFIC
  // Occasions whose pass has started. A pass starts once every symbol but the last is in the buffer, and for a
  // one-symbol CORESET after the first beat. The case leaves the previous pass time to end before a request.
  function automatic int occasions_started();
    int dur;
    int phase_a_beats;
    dur = int'(epoch_coreset[1:0]);
    phase_a_beats = (dur - 1) * 27 * int'(epoch_coreset[6:4]);
    if (beat_in_occasion == 0 || beat_in_occasion >= phase_a_beats)
      return occasions_in_epoch;
    return occasions_in_epoch - 1;
  endfunction

  // The descriptor's slot index names the occasion of the decision, and a release comes R occasions after its
  // start, so the start occasion follows from the descriptor alone. A start opened while a commit was pending
  // shows either as a start after the request or as a release too early in the next configuration.
  task automatic check_start(logic [31:0] desc);
    int slot_index;
    int owner;
    int start;
    slot_index = int'(desc[29:19]);
    if (!slot_epoch.exists(slot_index) || !epoch_checked.exists(slot_epoch[slot_index]))
      return;
    owner = slot_epoch[slot_index];
    start = slot_occasion[slot_index] - epoch_reps[owner] + 1;
    starts_checked++;
    if (start < 0)
      fail($sformatf("candidate %08h released in occasion %0d after a load, before any start of that configuration has %0d repetitions",
                     desc, slot_occasion[slot_index], epoch_reps[owner]));
    else if (started_before_request.exists(owner) && start >= started_before_request[owner])
      fail($sformatf("candidate %08h started in occasion %0d, after the commit request (%0d occasions started)",
                     desc, start, started_before_request[owner]));
    else if (start % epoch_period[owner] != 0 || int'(desc[14:13]) != (start / epoch_period[owner]) % 4 ||
             int'(desc[18:15]) != epoch_reps[owner])
      fail($sformatf("candidate %08h released in occasion %0d does not match a start of period %0d and %0d repetitions",
                     desc, slot_occasion[slot_index], epoch_period[owner], epoch_reps[owner]));
  endtask

  // The request is written while hypotheses are live, and COMMIT is polled in the background while the case
  // goes on. With request_streaming set, a release must be streaming while the request is written.
  task automatic request_commit(logic request_streaming);
    int received;
    await_commit_done();
    started_before_request[epoch] = occasions_started();
    epoch_checked[epoch] = 1'b1;
    received = beats_received;
    load_marked = 1'b0;
    ring_write(REG_COMMIT, 8'h01);
    commit_busy = 1'b1;
    $display("NOTE cycle %0d: commit requested at beat %0d of occasion %0d, %0d occasions started, %0d output beats during the write",
             cycle, beat_in_occasion, occasions_in_epoch - (beat_in_occasion != 0), started_before_request[epoch],
             beats_received - received);
    if (request_streaming && beats_received == received)
      fail("no release was streaming while the commit request was written");
    fork
      watch_commit();
    join_none
  endtask

  task automatic watch_commit();
    logic [7:0] value;
    logic acknowledged;
    longint start;
    start = cycle;
    acknowledged = 1'b0;
    do begin
      repeat (2) @(posedge ring_clk);
      ring_read(REG_COMMIT, value);
      if (value[1] && !acknowledged) begin
        acknowledged = 1'b1;
        acknowledge_seen();
      end
    end while (value[1:0] != 2'b00 && cycle - start < COMMIT_WAIT);
    if (value[1:0] != 2'b00)
      fail($sformatf("COMMIT still reads %02h %0d cycles after a request during traffic", value, COMMIT_WAIT));
    else if (!acknowledged)
      acknowledge_seen();
    commit_busy = 1'b0;
  endtask

  // The load needs every pass of the old configuration decided and its last release read. The ring sees the
  // acknowledge two ring edges after the load at the earliest, which is more than dec_pass_done and the last
  // beats need to reach the pins with dec_ready high.
  task automatic acknowledge_seen();
    $display("NOTE cycle %0d: commit acknowledge seen on the ring", cycle);
    if (!load_marked) begin
      fail("commit acknowledged while occasions of the old configuration were still to come");
      return;
    end
    if (passes_seen < old_passes_needed)
      fail($sformatf("commit acknowledged with %0d passes of the old configuration still to come",
                     old_passes_needed - passes_seen));
    if (dec_rate == 100 && !dec_hold && stream_index < old_stream_beats)
      fail($sformatf("commit acknowledged with %0d beats of the old releases still to come",
                     old_stream_beats - stream_index));
  endtask

  // From here on the beats belong to the new configuration. The ingress may hold the next first beat until the
  // load.
  task automatic commit_load_point(int slot, int decided_beats);
    if (!commit_busy)
      fail("load point without a commit request in progress");
    if (beat_in_occasion != 0)
      fail("load point with a partial occasion sent");
    old_passes_needed = passes_seen + last_beat_cycles.size();
    old_stream_beats = decided_beats;
    load_marked = 1'b1;
    first_beat_hold = 1'b1;
    first_beat_held = 0;
    beats_per_occasion = occasion_beats(ring_mirror[REG_CORESET]);
    if (meta_at(slot, 3) != 0 && beats_per_occasion != int'(meta_at(slot, 3)))
      fail($sformatf("case %s: %0d beats an occasion from its registers, %0d in its metadata",
                     case_name[slot], beats_per_occasion, meta_at(slot, 3)));
    new_epoch();
    epoch_checked[epoch] = 1'b1;
  endtask

  task automatic await_commit_done();
    longint start;
    start = cycle;
    while (commit_busy && cycle - start < COMMIT_WAIT)
      @(posedge clk);
    if (commit_busy)
      fail("commit handshake did not finish");
  endtask

  task automatic read_status(logic [7:0] address, output logic [7:0] value);
    ring_write(REG_SNAPSHOT, 8'h01);
    poll_clear(REG_SNAPSHOT);
    ring_read(address, value);
  endtask

  task automatic check_ring_defaults();
    logic [7:0] value;
    ring_acquire();
    for (int address = 0; address < 8'h60; address++) begin
      // mapped registers only
      if (address == 8'h07 || (address > 8'h11 && address < 8'h20) || (address > 8'h41 && address < 8'h50) ||
          address > 8'h57)
        continue;
      ring_transfer(CMD_READ, 8'(address), 8'h00, value);
      if (value != ((address == REG_ID) ? ID_VALUE : 8'h00))
        fail($sformatf("register %02h reads %02h after ring reset", address, value));
    end
    ring_release();
  endtask

  // CORE TRAFFIC
  task automatic wait_beats_done();
    while (beat_queue.size() != 0 || eq_valid_next || eq_valid)
      @(posedge clk);
  endtask

  task automatic drain();
    longint start;
    int quiet;
    wait_beats_done();
    start = cycle;
    while (last_beat_cycles.size() != 0 && cycle - start < 50000)
      @(posedge clk);
    if (last_beat_cycles.size() != 0)
      fail($sformatf("drain: %0d occasions without dec_pass_done", last_beat_cycles.size()));
    if (dec_hold)
      return;
    quiet = 0;
    while (quiet < 64 && cycle - start < 100000) begin
      @(posedge clk);
      quiet = (dec_valid === 1'b1) ? 0 : quiet + 1;
    end
    if (quiet < 64)
      fail("drain: output stream did not stop");
  endtask

  task automatic play(int slot, int first, int last, logic skip_status);
    logic [79:0] op;
    logic [7:0] value;
    for (int i = first; i < last; i++) begin
      op = op_at(slot, i);
      case (op[79:72])
        OP_END: return;
        OP_BEAT: beat_queue.push_back({op[71:64] == BEAT_EXACT, op[63:0]});
        OP_RING_WRITE: begin
          wait_beats_done();
          if (load_marked)
            await_commit_done();
          ring_write(op[71:64], op[7:0]);
        end
        OP_COMMIT: begin
          wait_beats_done();
          await_commit_done();
          do_commit();
          if (op[15:0] != 0 && beats_per_occasion != int'(op[15:0]))
            fail($sformatf("case %s: %0d beats an occasion from its registers, %0d in its commit",
                           case_name[slot], beats_per_occasion, op[15:0]));
          if (meta_at(slot, 3) != 0 && beats_per_occasion != int'(meta_at(slot, 3)))
            fail($sformatf("case %s: %0d beats an occasion from its registers, %0d in its metadata",
                           case_name[slot], beats_per_occasion, meta_at(slot, 3)));
          config_combine = int'(op[31:16]);
          if ((op[71:64] & COMMIT_LATE) != 0)
            late_expected = 1'b1;
        end
        OP_GAP: begin
          wait_beats_done();
          repeat (int'(op[31:0])) @(posedge clk);
        end
        OP_DRAIN: begin
          await_commit_done();
          drain();
        end
        OP_STATUS: begin
          wait_beats_done();
          await_commit_done();
          if (!skip_status) begin
            read_status(op[71:64], value);
            if (value != op[7:0])
              fail($sformatf("case %s: status register %02h reads %02h, expected %02h", case_name[slot],
                             op[71:64], value, op[7:0]));
          end
        end
        OP_DEC_HOLD: begin
          wait_beats_done();
          dec_hold = op[0];
        end
        OP_COMMIT_REQUEST: begin
          wait_beats_done();
          request_commit(op[64]);
        end
        OP_COMMIT_LOAD: begin
          wait_beats_done();
          commit_load_point(slot, int'(op[31:0]));
        end
        default: fail($sformatf("case %s: unknown operation %02h at %0d", case_name[slot], op[79:72], i));
      endcase
    end
  endtask

  function automatic int op_count(int slot);
    return int'(meta_at(slot, 0));
  endfunction

  function automatic int beat_op_index(int slot, int beat);
    int seen = 0;
    for (int i = 0; i < op_count(slot); i++)
      if (op_at(slot, i)[79:72] == OP_BEAT) begin
        if (seen == beat)
          return i;
        seen++;
      end
    return op_count(slot);
  endfunction

  function automatic int exact_marks(int slot);
    int total = 0;
    for (int i = 0; i < op_count(slot); i++)
      if (op_at(slot, i)[79:72] == OP_BEAT && op_at(slot, i)[71:64] == BEAT_EXACT)
        total++;
    return total;
  endfunction

  function automatic int beat_total(int slot);
    int total = 0;
    for (int i = 0; i < op_count(slot); i++)
      if (op_at(slot, i)[79:72] == OP_BEAT)
        total++;
    return total;
  endfunction

  task automatic run_case(int slot);
    start_stream(slot);
    play(slot, 0, op_count(slot), 1'b0);
    await_commit_done();
    drain();
    check_stream_complete();
    check_passes(slot);
  endtask

  task automatic check_passes(int slot);
    if (passes_seen - stream_passes != int'(meta_at(slot, 4)))
      fail($sformatf("case %s: %0d passes, expected %0d", case_name[slot], passes_seen - stream_passes,
                     meta_at(slot, 4)));
  endtask

  function automatic logic [7:0] case_register(int slot, logic [7:0] address);
    logic [7:0] value;
    logic [79:0] op;
    value = (address == REG_ID) ? ID_VALUE : 8'h00;
    for (int i = 0; i < op_count(slot); i++) begin
      op = op_at(slot, i);
      if (op[79:72] == OP_COMMIT)
        break;
      if (op[79:72] == OP_RING_WRITE && op[71:64] == address)
        value = op[7:0];
    end
    return value;
  endfunction

  // Registers that a case sets before its first commit, others at their reset value.
  task automatic configure(int slot);
    logic [7:0] target [256];
    logic [79:0] op;
    for (int address = 0; address < 256; address++)
      target[address] = (address == REG_ID) ? ID_VALUE : 8'h00;
    for (int i = 0; i < op_count(slot); i++) begin
      op = op_at(slot, i);
      if (op[79:72] == OP_COMMIT)
        break;
      if (op[79:72] == OP_RING_WRITE)
        target[op[71:64]] = op[7:0];
    end
    for (int address = 1; address < 8'h40; address++)
      if (ring_mirror[address] != target[address])
        ring_write(8'(address), target[address]);
  endtask

  function automatic int traffic_start(int slot);
    for (int i = 0; i < op_count(slot); i++)
      if (op_at(slot, i)[79:72] == OP_COMMIT)
        return i + 1;
    return 0;
  endfunction

  // RESETS
  task automatic clear_core_state();
    beat_queue.delete();
    last_beat_cycles.delete();
    last_beat_exact.delete();
    last_beat_combine.delete();
    beat_in_occasion = 0;
    beats_per_occasion = 0;
    stream_on = 1'b0;
    latency_armed = 1'b0;
    skid_held = 1'b0;
    eq_held = 1'b0;
    cand_beats = 0;
    candidate_first = 1'b1;
  endtask

  // Asserted from the current time, released on a falling edge after `length` rising edges.
  task automatic core_reset(int length, logic offer, logic [63:0] offered);
    longint start;
    rst_n = 1'b0;
    clear_core_state();
    eq_valid_next = offer;
    eq_data_next = offered;
    eq_exact_next = 1'b0;
    eq_valid = offer;
    eq_data = offered;
    eq_exact = 1'b0;
    start = cycle;
    while (cycle < start + length)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Asserted from the current time. A write sent during the reset must be ignored, and a read of the ID
  // register whose first byte meets the first ring edge after the reset ends must be served. The caller holds
  // the ring.
  task automatic ring_reset(int length, logic write_during);
    longint start;
    longint frames_before;
    logic [31:0] frame;
    logic ok;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    start = ring_cycle;
    for (int address = 0; address < 256; address++)
      ring_mirror[address] = (address == REG_ID) ? ID_VALUE : 8'h00;
    frames_before = rx_frames;
    if (write_during) begin
      @(negedge ring_clk);
      send_frame(HOP_HERE, CMD_WRITE, REG_CTRL, 8'h01);
    end
    while (ring_cycle < start + length)
      @(posedge ring_clk);
    frames_before = rx_frames;
    ring_tolerant = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // The node's reset synchronizer holds it for two more ring edges, so the first byte that it can take is
    // sampled on the third edge after the release.
    @(negedge ring_clk);
    send_frame(HOP_HERE, CMD_READ, REG_ID, 8'h00);
    await_frame(frames_before, frame, ok);
    if (!ok)
      fail("ring frame sent in the first cycle after the ring reset ended was lost");
    else if (frame != {HOP_SERVED, CMD_READ, REG_ID, ID_VALUE})
      fail($sformatf("ring frame sent in the first cycle after ring reset came back as %08h", frame));
  endtask

  task automatic expect_load(int slot);
    beats_per_occasion = occasion_beats(case_register(slot, REG_CORESET));
    beat_in_occasion = 0;
  endtask

  // The block is disabled after a core reset, so the beat offered from the first cycle after it is taken and
  // dropped. The case then runs again from its commit.
  task automatic core_reset_and_rerun(int slot, int length);
    int dropped;
    logic [63:0] offered;
    @(negedge clk);
    dropped = beats_dropped;
    rng_test = xorshift(rng_test);
    offered[63:32] = rng_test;
    rng_test = xorshift(rng_test);
    offered[31:0] = rng_test;
    core_reset(length, 1'b1, offered);
    wait_beats_done();
    if (beats_dropped != dropped + 1)
      fail("the beat offered after the core reset was not taken");
    repeat (16) @(posedge clk);
    do_commit();
    start_stream(slot);
    play(slot, traffic_start(slot), op_count(slot), 1'b0);
    drain();
    check_stream_complete();
    check_passes(slot);
  endtask

  task automatic await_and_release();
    int waited = 0;
    while (rx_count != 0 || waited < 3) begin
      @(posedge ring_clk);
      waited++;
    end
    ring_release();
  endtask

  // TESTS
  task automatic test_play();
    run_case(0);
  endtask

  task automatic test_core_reset();
    start_stream(0);
    play(0, 0, beat_op_index(0, beat_total(0) / 2), 1'b0);
    rng_test = xorshift(rng_test);
    repeat (int'(rng_test % 64)) @(posedge clk);
    $display("NOTE cycle %0d: core reset during traffic", cycle);
    core_reset_and_rerun(0, CORE_RESET_MIN + 24);
    repeat (300) @(posedge clk);
    $display("NOTE cycle %0d: core reset while idle", cycle);
    core_reset_and_rerun(0, CORE_RESET_MIN);
  endtask

  task automatic ring_reset_in_traffic(longint beats, int length);
    wait (beats_accepted >= beats);
    $display("NOTE cycle %0d: ring reset during traffic", cycle);
    ring_acquire();
    @(negedge ring_clk);
    ring_reset(length, 1'b1);
    ring_release();
    check_ring_defaults();
  endtask

  task automatic test_ring_reset();
    fork
      run_case(0);
      ring_reset_in_traffic(beats_accepted + beat_total(0) / 2, RING_RESET_MIN + 4);
    join
    abandoned_write(REG_REQUANT, 8'h03);
  endtask

  // A run cannot ask the simulator for random initial values, so the first resets come after a random number of
  // cycles with neither asserted, and nothing is checked before they act. Netlist runs also start from random
  // values.
  task automatic test_min_reset();
    core_checks_on = 1'b0;
    ring_checks_on = 1'b0;
    rng_test = xorshift(rng_test);
    repeat (3 + int'(rng_test % 40)) @(posedge clk);
    $display("NOTE cycle %0d: both resets together at their minimum length", cycle);
    ring_acquire();
    @(negedge clk);
    // The checks start once both resets are asserted, since the block runs from its power-up values until then.
    fork
      core_reset(CORE_RESET_MIN, 1'b0, '0);
      ring_reset(RING_RESET_MIN, 1'b0);
      begin
        wait (!rst_n && !ring_rst_n);
        core_checks_on = 1'b1;
        ring_checks_on = 1'b1;
      end
    join
    ring_release();

    start_stream(0);
    play(0, 0, beat_op_index(0, beat_total(0) / 3), 1'b0);
    rng_test = xorshift(rng_test);
    repeat (int'(rng_test % 64)) @(posedge clk);
    $display("NOTE cycle %0d: core reset alone at its minimum length", cycle);
    fork
      core_reset_and_rerun(0, CORE_RESET_MIN);
      ring_reset_in_traffic(beats_accepted + beat_total(0) / 2, RING_RESET_MIN);
    join
  endtask

  // Traffic of the first R occasions of a case, which end with its first release, compared with the start of its
  // expected stream.
  task automatic run_prefix(int slot);
    longint target;
    int index;
    int occasions;
    logic [7:0] code;
    occasions = int'(case_register(slot, REG_REPETITION) & 8'h0f);
    start_stream(slot);
    target = beats_accepted + longint'(occasions) * beats_per_occasion;
    index = traffic_start(slot);
    while (index < op_count(slot)) begin
      code = op_at(slot, index)[79:72];
      if (code == OP_END || code == OP_DRAIN || code == OP_STATUS)
        break;
      if (code == OP_BEAT && beats_accepted + beat_queue.size() + eq_valid >= target)
        break;
      play(slot, index, index + 1, 1'b1);
      index++;
    end
    drain();
    if (stream_index == 0)
      fail($sformatf("case %s: no output in the first %0d occasions", case_name[slot], occasions));
    stream_on = 1'b0;
  endtask

  // Reads the commit counter after a reset in the handshake and returns the loads seen since the last core reset.
  task automatic commits_now(output int count);
    logic [7:0] value;
    poll_clear(REG_COMMIT);
    read_status(REG_COMMITS, value);
    count = int'(value);
  endtask

  task automatic commit_with_core_reset(int offset);
    ring_acquire();
    fork
      send_frame(HOP_HERE, CMD_WRITE, REG_COMMIT, 8'h01);
    join_none
    @(frame_sent);
    repeat (offset) @(posedge clk);
    @(negedge clk);
    core_reset(CORE_RESET_MIN, 1'b0, '0);
    await_and_release();
  endtask

  task automatic commit_with_ring_reset(real offset_ns, logic both);
    ring_acquire();
    fork
      send_frame(HOP_HERE, CMD_WRITE, REG_COMMIT, 8'h01);
    join_none
    @(frame_last_byte);
    ring_tolerant = 1'b1;
    #(RING_PERIOD_NS / 2.0 + offset_ns + 0.05);
    if (both)
      fork
        core_reset(CORE_RESET_MIN, 1'b0, '0);
        ring_reset(RING_RESET_MIN, 1'b0);
      join
    else
      ring_reset(RING_RESET_MIN, 1'b0);
    ring_release();
  endtask

  // Resets at their minimum length swept over a commit handshake. After a core reset the core holds either
  // nothing or the whole new configuration. After a ring reset it holds the whole old or the whole new one.
  // The commit counter tells which, and traffic of that configuration must match its expected stream.
  task automatic test_sweep();
    int core_span;
    int ring_steps;
    int count;
    int held;
    int reloaded;
    real offset;
    if (!$value$plusargs("core_span=%d", core_span))
      core_span = int'(4.0 * RING_PERIOD_NS / clk_period_ns) + 8;
    if (!$value$plusargs("ring_steps=%d", ring_steps))
      ring_steps = 20;

    // Core reset, one core cycle a step from the ring edge that takes the request
    configure(0);
    reloaded = 0;
    for (int step = 0; step < core_span; step++) begin
      @(negedge clk);
      core_reset(CORE_RESET_MIN, 1'b0, '0);
      commit_with_core_reset(step);
      commits_now(count);
      if (count > 1)
        fail($sformatf("core reset %0d cycles into a commit: %0d loads counted", step, count));
      if (count == 0)
        do_commit();
      reloaded += count;
      expect_load(0);
      run_prefix(0);
    end
    $display("NOTE cycle %0d: core reset swept over %0d cycles of a commit, loaded after the reset in %0d", cycle,
             core_span, reloaded);

    // Ring reset, core cycles around the request edge, then quarter ring cycles
    for (int step = -4; step < 8 + ring_steps; step++) begin
      offset = (step < 8) ? step * clk_period_ns : 8 * clk_period_ns + (step - 7) * RING_PERIOD_NS / 4.0;
      @(negedge clk);
      core_reset(CORE_RESET_MIN, 1'b0, '0);
      configure(0);
      do_commit();
      configure(1);
      commit_with_ring_reset(offset, 1'b0);
      commits_now(count);
      if (count != 1 && count != 2)
        fail($sformatf("ring reset %0.2f ns after a commit request: %0d loads counted", offset, count));
      held = (count == 2) ? 1 : 0;
      $display("NOTE cycle %0d: ring reset %0.2f ns after the request edge, core holds case %s", cycle, offset,
               case_name[held]);
      expect_load(held);
      run_prefix(held);
    end
    $display("NOTE cycle %0d: ring reset swept over %0d points of a commit", cycle, ring_steps + 12);

    // Both resets together
    for (int step = -4; step < 8 + ring_steps; step += 4) begin
      offset = (step < 8) ? step * clk_period_ns : 8 * clk_period_ns + (step - 7) * RING_PERIOD_NS / 4.0;
      configure(0);
      do_commit();
      configure(1);
      commit_with_ring_reset(offset, 1'b1);
      commits_now(count);
      if (count != 0)
        fail($sformatf("both resets %0.2f ns after a commit request: %0d loads counted", offset, count));
      check_ring_defaults();
    end
    configure(0);
    do_commit();
    run_prefix(0);
    $display("NOTE cycle %0d: both resets swept over a commit", cycle);
  endtask

  // MAIN SEQUENCE
  initial begin
    string text;
    if (!$value$plusargs("case=%s", case_name[0]))
      case_name[0] = "workload";
    if (!$value$plusargs("alt=%s", case_name[1]))
      case_name[1] = "";
    if (!$value$plusargs("test=%s", test_name))
      test_name = "play";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("eq_rate=%d", eq_rate))
      eq_rate = 100;
    if (!$value$plusargs("dec_rate=%d", dec_rate))
      dec_rate = 100;
    if (!$value$plusargs("cuts=%d", expected_cuts))
      expected_cuts = -1;
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = (test_name == "sweep") ? 1500000 : 200000;

    rng_eq = 32'h1234_5678 ^ 32'(seed);
    rng_dec = 32'h9abc_def1 ^ (32'(seed) << 8);
    rng_bus = 32'h0f1e_2d3c ^ (32'(seed) << 16);
    rng_test = 32'h5a5a_a5a5 ^ (32'(seed) * 32'd2654435761);
    for (int i = 0; i < 3; i++)
      bus_history[i] = '0;
    for (int address = 0; address < 256; address++)
      ring_mirror[address] = (address == REG_ID) ? ID_VALUE : 8'h00;
    clear_core_state();
    eq_valid = 1'b0;
    eq_data = '0;
    dec_ready = 1'b0;
    tb_in_valid = 1'b0;
    tb_in_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = test_name == "min_reset";
    ring_rst_n = test_name == "min_reset";

    for (int slot = 0; slot < 2; slot++) begin
      if (slot == 1 && case_name[1] == "")
        break;
      for (int i = 0; i < META_WORDS; i++) begin
        meta0[i] = (slot == 0) ? NO_META : meta0[i];
        meta1[i] = (slot == 1) ? NO_META : meta1[i];
      end
      text = {"tests/cases/", case_name[slot], "/"};
      if (slot == 0) begin
        $readmemh({text, "meta.hex"}, meta0);
        $readmemh({text, "ops.hex"}, ops0);
        $readmemh({text, "expect.hex"}, expect0);
      end else begin
        $readmemh({text, "meta.hex"}, meta1);
        $readmemh({text, "ops.hex"}, ops1);
        $readmemh({text, "expect.hex"}, expect1);
      end
      if (meta_at(slot, 0) == NO_META || meta_at(slot, 1) == NO_META || meta_at(slot, 5) == NO_META) begin
        fail($sformatf("case %s: metadata missing or short", case_name[slot]));
        finish_run();
      end
      $display("NOTE case %s: %0d operations, %0d output beats, %0d occasions", case_name[slot],
               meta_at(slot, 0), meta_at(slot, 1), meta_at(slot, 4));
    end

    if (test_name == "min_reset") begin
      test_min_reset();
    end else begin
      repeat (RING_RESET_MIN + 2) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      @(negedge clk);
      rst_n = 1'b1;
      repeat (4) @(negedge ring_clk);
      case (test_name)
        "play": test_play();
        "core_reset": test_core_reset();
        "ring_reset": test_ring_reset();
        "sweep": test_sweep();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end

    end_of_run();
  end

endmodule
