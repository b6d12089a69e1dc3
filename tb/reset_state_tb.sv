// Four-state check that the control outputs of the routed netlist are known through and after reset.
`timescale 1ps / 1ps

module reset_state_tb;

  localparam int CORE_HALF_PERIOD = 339;   // 1474.56 MHz, rounded to 1 ps
  localparam int RING_HALF_PERIOD = 8138;  // 61.44 MHz
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam int THROUGH_BUS_STAGES = 2;
  localparam int CYCLES_AFTER_RESET = 500;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  wire         eq_ready;
  wire         ring_out_valid;
  wire [7:0]   ring_out_data;
  wire         dec_valid;
  wire [95:0]  dec_llr;
  wire [31:0]  dec_desc;
  wire         dec_last;
  wire         dec_pass_done;
  wire         tb_out_valid;
  wire [255:0] tb_out_data;
  wire [7:0]   scan_out;

  // DESIGN
  // Functional mode with every input at its idle value. The netlist starts from X, so every flop
  // is unknown until a reset or known data reaches it.
  scmb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .eq_valid       (1'b0),
    .eq_ready       (eq_ready),
    .eq_data        (64'd0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .dec_valid      (dec_valid),
    .dec_ready      (1'b1),
    .dec_llr        (dec_llr),
    .dec_desc       (dec_desc),
    .dec_last       (dec_last),
    .dec_pass_done  (dec_pass_done),
    .tb_in_valid    (1'b0),
    .tb_in_data     (256'd0),
    .tb_out_valid   (tb_out_valid),
    .tb_out_data    (tb_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // CLOCKS AND RESETS
  // Both resets are asserted at time zero and each is released on a falling edge of its own clock
  // after the minimum length.
  always #(CORE_HALF_PERIOD) clk = ~clk;
  always #(RING_HALF_PERIOD) ring_clk = ~ring_clk;

  int core_cycle;
  int ring_cycle;
  int core_release = -1;
  int ring_release = -1;

  always @(posedge clk) core_cycle <= core_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_release = core_cycle;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_release = core_cycle;
  end

  // CONTROL OUTPUTS
  // Index, name and the core cycle from which each must be 0 or 1. The four outputs that a reset
  // forces low are known from the assertion on. The through-bus valid has no reset and is known
  // once the idle valid has passed both stages.
  localparam int OUTPUTS = 5;
  localparam string NAMES [OUTPUTS] = '{"eq_ready", "dec_valid", "dec_pass_done", "ring_out_valid", "tb_out_valid"};
  localparam int KNOWN_FROM [OUTPUTS] = '{0, 0, 0, 0, THROUGH_BUS_STAGES};

  logic [OUTPUTS-1:0] control;
  assign control = {tb_out_valid, ring_out_valid, dec_pass_done, dec_valid, eq_ready};

  int unknown_samples [OUTPUTS];
  int high_samples [OUTPUTS];
  int errors;
  int samples;

  task automatic error(string message);
    errors++;
    if (errors <= 20) $display("ERROR core cycle %0d: %s", core_cycle, message);
  endtask

  // SAMPLING
  // Every falling edge of either clock, so that a value that lives for part of a ring cycle is seen.
  task automatic sample();
    samples++;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (core_cycle < KNOWN_FROM[index]) continue;
      if ($isunknown(control[index])) begin
        unknown_samples[index]++;
        error($sformatf("%s is %b", NAMES[index], control[index]));
      end
      if (control[index] === 1'b1) high_samples[index]++;
    end

    // Values forced low in reset
    if (!rst_n && (eq_ready !== 1'b0 || dec_valid !== 1'b0 || dec_pass_done !== 1'b0)) begin
      error($sformatf("core reset held but eq_ready %b, dec_valid %b, dec_pass_done %b", eq_ready, dec_valid,
                      dec_pass_done));
    end
    if (!ring_rst_n && ring_out_valid !== 1'b0) begin
      error($sformatf("ring reset held but ring_out_valid is %b", ring_out_valid));
    end
    if (core_release >= 0 && core_cycle < core_release + 3 && eq_ready !== 1'b0) begin
      error($sformatf("eq_ready is %b within three clk edges of the core reset release", eq_ready));
    end

    // Data qualified by a valid
    if (dec_valid === 1'b1 && $isunknown({dec_llr, dec_desc, dec_last})) begin
      error("dec_valid high with unknown dec_llr, dec_desc or dec_last");
    end
    if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
      error("ring_out_valid high with unknown ring_out_data");
    end
    if (tb_out_valid === 1'b1 && $isunknown(tb_out_data)) begin
      error("tb_out_valid high with unknown tb_out_data");
    end
  endtask

  // The output registers of dec_llr have no reset, so they show whether the run really starts from X.
  initial begin
    #1;
    if (!$isunknown(dec_llr)) error("dec_llr is known before the first clock edge, the netlist did not start from X");
    sample();
  end

  always @(negedge clk) sample();
  always @(negedge ring_clk) sample();

  // RESULT
  function automatic int unknown_bits(logic [255:0] value, int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) count++;
    end
    return count;
  endfunction

  initial begin
    wait (core_release >= 0 && ring_release >= 0);
    repeat (CYCLES_AFTER_RESET) @(posedge clk);
    @(negedge clk);

    $display("core reset released after core cycle %0d, ring reset after core cycle %0d", core_release,
             ring_release);
    $display("%0d core cycles, %0d ring cycles, %0d samples", core_cycle, ring_cycle, samples);
    $display("output          known from  unknown samples  high samples  final");
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%14s  %10d  %15d  %12d  %b", NAMES[index], KNOWN_FROM[index], unknown_samples[index],
               high_samples[index], control[index]);
    end
    $display("unknown bits at the end (not checked while not valid): dec_llr %0d, dec_desc %0d, dec_last %0d, ring_out_data %0d, tb_out_data %0d, scan_out %0d",
             unknown_bits(dec_llr, 96), unknown_bits(dec_desc, 32), unknown_bits(dec_last, 1),
             unknown_bits(ring_out_data, 8), unknown_bits(tb_out_data, 256), unknown_bits(scan_out, 8));

    if (errors != 0) begin
      $display("%0d errors", errors);
      $display("RESET STATE FAIL");
      $fatal(1);
    end
    $display("RESET STATE PASS");
    $finish;
  end

endmodule
