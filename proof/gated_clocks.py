import os
import sys

from pyosys import libyosys as ys

design = ys.yosys_get_design()
defines = os.environ.get("PROOF_DEFINES", "")
ys.run_pass(f"read_verilog -formal -sv {defines} erased_flag.sv", design)
ys.run_pass("script erased_flag.ys", design)
cuts = os.environ.get("PROOF_CUTS", "").strip()
if cuts:
    ys.run_pass(f"cutpoint {cuts}", design)
    ys.run_pass("opt_clean", design)
module = design.module(ys.IdString("\\erased_flag"))
gate_type = "\\ICGx1_ASAP7_75t_R"


def port(cell, name):
    return cell.getPort(ys.IdString(name))


# Cell ports name canonical nets after opt_clean, so a clock net is known by its wire and bit.
def net(signal):
    bit = signal.as_bit()
    return (bit.wire.name.str(), bit.offset) if bit.wire else None


# CLOCK GATES
# Every flop behind a gate moves to the free clock and keeps its value while the gate is closed. The gate's latch
# holds the enable of the cycle before the edge, which in a cycle model is the enable of that cycle.
gates = {}
for cell in list(module.cells_.values()):
    if cell.type.str() != gate_type:
        continue
    number = len(gates)
    enable = module.addWire(ys.IdString(f"\\gate_enable_{number}"), 1)
    module.addOr(ys.IdString(f"\\gate_or_{number}"), port(cell, "\\ENA"), port(cell, "\\SE"), ys.SigSpec(enable))
    gates[net(port(cell, "\\GCLK"))] = (port(cell, "\\CLK"), ys.SigSpec(enable))

moved = 0
for cell in list(module.cells_.values()):
    if not cell.hasPort(ys.IdString("\\CLK")):
        continue
    clock = net(port(cell, "\\CLK"))
    if clock not in gates:
        continue
    if cell.type.str() != "$dff":
        print(f"ERROR: {cell.name.str()} ({cell.type.str()}) sits behind a clock gate", file=sys.stderr)
        sys.stderr.flush()
        os._exit(1)
    free_clock, enable = gates[clock]
    width = cell.getParam(ys.IdString("\\WIDTH")).as_int()
    held = module.addWire(ys.IdString(f"\\gate_held_{moved}"), width)
    module.addMux(ys.IdString(f"\\gate_mux_{moved}"), port(cell, "\\Q"), port(cell, "\\D"), enable, ys.SigSpec(held))
    cell.setPort(ys.IdString("\\D"), ys.SigSpec(held))
    cell.setPort(ys.IdString("\\CLK"), free_clock)
    moved += 1

ys.run_pass(f"delete t:{gate_type}", design)
print(f"clock gates {len(gates)}, flops moved to the free clock {moved}")

# MACROS AND OUTPUT
ys.run_pass("cutpoint -blackbox", design)
ys.run_pass("opt_clean", design)
ys.run_pass("write_rtlil erased_flag.il", design)

# The embedded interpreter crashes at exit once a pass has run, so leave without its teardown.
sys.stdout.flush()
os._exit(0)
