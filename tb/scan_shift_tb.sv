// Scan shift of every chain of the routed netlist against its chain report.
`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int MAX_CHAINS = 8;
  localparam real CORE_HALF_PERIOD = 5.0;  // 100 MHz
  localparam real RING_HALF_PERIOD = 6.0;  // 83.3 MHz, so a flop on the wrong clock breaks its chain
  localparam real RING_OFFSET = 2.5;       // no ring edge meets a core edge

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // DESIGN
  // Shift mode holds scan_en and test_mode high and both resets released. Every functional
  // input is held low.
  scmb dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .eq_valid       (1'b0),
    .eq_ready       (),
    .eq_data        (64'd0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .dec_valid      (),
    .dec_ready      (1'b0),
    .dec_llr        (),
    .dec_desc       (),
    .dec_last       (),
    .dec_pass_done  (),
    .tb_in_valid    (1'b0),
    .tb_in_data     (256'd0),
    .tb_out_valid   (),
    .tb_out_data    (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CHAIN PARAMETERS
  int chains;
  int length [MAX_CHAINS];
  bit inverted [MAX_CHAINS];
  bit on_ring [MAX_CHAINS];

  initial begin
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS) begin
      $display("ERROR: +chains missing or out of range");
      $fatal(1);
    end
    for (int chain = 0; chain < chains; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("ERROR: +length_%0d missing", chain);
        $fatal(1);
      end
      if (!$value$plusargs($sformatf("inverted_%0d=%%d", chain), value)) begin
        $display("ERROR: +inverted_%0d missing", chain);
        $fatal(1);
      end
      inverted[chain] = value[0];
      if (!$value$plusargs($sformatf("ring_%0d=%%d", chain), value)) begin
        $display("ERROR: +ring_%0d missing", chain);
        $fatal(1);
      end
      on_ring[chain] = value[0];
    end
  end

  // CLOCKS
  always #(CORE_HALF_PERIOD) clk = ~clk;

  initial begin
    #(RING_OFFSET);
    forever #(RING_HALF_PERIOD) ring_clk = ~ring_clk;
  end

  // PATTERN
  // A 32-bit maximal-length LFSR, seeded differently for every chain, so no chain sees a constant or
  // short-period stream and no two chains see the same one.
  function automatic bit [31:0] lfsr_step(bit [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  bit pattern [MAX_CHAINS][$];

  // SHIFT AND COMPARE
  // Each chain is driven and sampled on the falling edge of its own clock. After n rising edges the
  // chain end holds the bit driven n - length edges earlier, and before that only the X of the start.
  int first_known [MAX_CHAINS];
  int mismatches [MAX_CHAINS];
  int compared [MAX_CHAINS];
  int shifts [MAX_CHAINS];
  logic observed [MAX_CHAINS][$];

  task automatic shift_chain(int chain);
    bit [31:0] state = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
    int total = 2 * length[chain] + 16;
    logic expected;
    logic value;

    for (int index = 0; index < total; index++) begin
      state = lfsr_step(state);
      pattern[chain].push_back(state[0]);
    end
    first_known[chain] = -1;

    scan_in[chain] = pattern[chain][0];
    for (int edge_count = 1; edge_count <= total; edge_count++) begin
      if (on_ring[chain]) @(negedge ring_clk);
      else @(negedge clk);
      value = scan_out[chain];
      observed[chain].push_back(value);
      if (first_known[chain] < 0 && !$isunknown(value)) begin
        first_known[chain] = edge_count;
      end
      if (edge_count >= length[chain]) begin
        expected = pattern[chain][edge_count - length[chain]] ^ inverted[chain];
        compared[chain]++;
        if (value !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 4) begin
            $display("MISMATCH chain %0d: after %0d shifts scan_out is %b, expected %b", chain, edge_count, value,
                     expected);
          end
        end
      end
      if (edge_count < total) begin
        scan_in[chain] = pattern[chain][edge_count];
      end
    end
    shifts[chain] = total;
  endtask

  // LENGTH SEEN
  // Where the stream does not match, the delay and polarity that explain the first known bits are
  // searched for, so the report says how long the chain looks.
  function automatic string best_match(int chain);
    int best_delay = -1;
    int best_score = 0;
    bit best_inverted;
    for (int delay = 1; delay < observed[chain].size(); delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        int score = 0;
        for (int index = delay; index < observed[chain].size() && index < delay + 256; index++) begin
          if (observed[chain][index] === (pattern[chain][index - delay] ^ polarity[0])) score++;
        end
        if (score > best_score) begin
          best_score = score;
          best_delay = delay + 1;
          best_inverted = polarity[0];
        end
      end
    end
    if (best_delay < 0) return "no part of the stream matches the pattern";
    return $sformatf("the stream best matches a length of %0d, %s (%0d of 256 bits)", best_delay,
                     best_inverted ? "inverted" : "true", best_score);
  endfunction

  int failures;

  initial begin
    #0;
    for (int chain = 0; chain < chains; chain++) begin
      automatic int number = chain;
      fork
        shift_chain(number);
      join_none
    end
    wait fork;

    $display("chain  clock     length  polarity  first known  compared  mismatches");
    for (int chain = 0; chain < chains; chain++) begin
      $display("%5d  %s  %6d  %s  %11d  %8d  %10d", chain, on_ring[chain] ? "ring_clk" : "clk     ", length[chain],
               inverted[chain] ? "inverted" : "true    ", first_known[chain], compared[chain], mismatches[chain]);
    end

    for (int chain = 0; chain < chains; chain++) begin
      if (first_known[chain] < 0) begin
        $display("FAIL chain %0d: scan_out never known in %0d shifts", chain, shifts[chain]);
        failures++;
      end else if (first_known[chain] != length[chain]) begin
        $display("FAIL chain %0d: scan_out first known after %0d shifts, the chain report gives %0d flops", chain,
                 first_known[chain], length[chain]);
        failures++;
      end
      if (mismatches[chain] != 0 || compared[chain] != shifts[chain] - length[chain] + 1) begin
        $display("FAIL chain %0d: %0d of %0d bits differ, %s", chain, mismatches[chain], compared[chain],
                 best_match(chain));
        failures++;
      end
    end

    $display("%0d chains shifted in %0.1f us of simulated time", chains, $realtime / 1000.0);
    if (failures != 0) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
