# Battambang-SCMB, flat, ASAP7. Base and Rev B configurations both include this file.
kind = "block"
kit = "asap7"
cells = 82000                  # planned size at 16 lanes

[limits]
ir_drop_pct = 2                # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry the power grid

[power]
macro_mw.fakeram_256x64 = 3.0  # accumulator macros 3 mW; the 1.5 mW buffer macros share the name, so they take the higher figure

[timing]
max_delay_ns = 0.678           # crossings and asynchronous inputs: one core period

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.678168           # 1474.56 MHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 16.276             # 61.44 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift 100 MHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# PORTS
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "eq_*"
modes = ["func"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.271]
output_ns = [0.0, 0.271]

[[timing.port]]
name = "tb_*"
modes = ["func"]
input_ns = [0.0, 0.373]
output_ns = [0.0, 0.373]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.339]        # test ports in functional mode: half the core period
output_ns = [0.0, 0.339]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]          # tester budget: 20% of the shift period
output_ns = [0.0, 2.0]

# THROUGHPUT
[[goal]]
figure = "bench_combine_cycles"  # reference search space, last input beat to dec_pass_done
max = 230

[[goal]]
figure = "bench_release_latency" # release decision to the first beat at the east pins
max = 7

# OUTLINE
[[goal]]
figure = "die_area_um2"          # 2:1 outline fixed at RTL freeze from 56% starting utilization: die 393.768 x 199.260 um
max = 78463
