import os
import re
import sys

from pyosys import libyosys as ys

# INDUCTION STEP IN PARTS
# Part k of n keeps the assertions whose place in source order is k modulo n. Every other assertion becomes an
# assumption on the cycle before, through a flop of its own. In the step it so joins the induction hypothesis and
# leaves the checked cycle free, and in the base case it binds only the flop's free start value.
part, parts = (int(value) for value in os.environ["PROOF_PART"].split("/"))
design = ys.yosys_get_design()
ys.run_pass("read_rtlil erased_flag.il", design)
ys.run_pass("chformal -lower", design)
module = design.module(ys.IdString("\\erased_flag"))
clock = ys.SigSpec(module.wire(ys.IdString("\\clk")))


def place(cell):
    source = cell.get_string_attribute(ys.IdString("\\src"))
    match = re.search(r"erased_flag\.sv:(\d+)\.(\d+)", source)
    return (int(match.group(1)), int(match.group(2)), cell.name.str())


checks = sorted((cell for cell in module.cells_.values() if cell.type.str() == "$assert"), key=place)
kept = 0
for index, cell in enumerate(checks):
    if index % parts == part - 1:
        kept += 1
        continue
    holds = module.addWire(ys.IdString(f"\\held_now_{index}"), 1)
    module.addOr(ys.IdString(f"\\held_or_{index}"), module.Not(ys.IdString(f"\\held_not_{index}"),
                 cell.getPort(ys.IdString("\\EN"))), cell.getPort(ys.IdString("\\A")), ys.SigSpec(holds))
    held = module.addWire(ys.IdString(f"\\held_before_{index}"), 1)
    module.addDff(ys.IdString(f"\\held_flop_{index}"), clock, ys.SigSpec(holds), ys.SigSpec(held))
    module.addAssume(ys.IdString(f"\\held_assume_{index}"), ys.SigSpec(held), ys.SigSpec(ys.State.S1, 1))
    module.remove(cell)

print(f"part {part} of {parts}: {kept} of {len(checks)} assertions kept")
ys.run_pass("opt_clean", design)
ys.run_pass("write_rtlil erased_flag.il", design)
sys.stdout.flush()
os._exit(0)
