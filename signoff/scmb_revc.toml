include = "signoff/scmb.limits.toml"
design = "build/revc/design.json"
patience = 3
# In mode shift the tester drives both clocks in phase from one time base; the functional SDC keeps them unrelated.
related_clocks = [["clk", "ring_clk"]]

[files]
synth = "build/scmb_revc/1_synth.v"
def = "build/scmb_revc/final.def"
gds = "build/scmb_revc/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func/scmb.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/scmb.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through u_core_reset_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "ring reset pin, asserted asynchronously and released through u_ring_reset_sync"

# HANDSHAKE LEVELS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.commit_req", "u_ring_node.snap_req"]
reason = "commit and snapshot request levels of the four-phase handshakes, two flops each in the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.commit_ack", "u_config_cdc.snap_ack"]
reason = "commit and snapshot acknowledge levels, two flops each in the ring domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset_sync.stage2"]
reason = "released ring reset, taken into the core so that a request dropped by a ring reset aborts the commit"

# HELD DATA
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.config_q"]
reason = "configuration shadow, loaded in one core cycle on the synchronized commit request while the ring holds its registers until the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.status_snapshot"]
reason = "status snapshot, copied by the ring on the synchronized acknowledge while the core holds it until the request falls"

# The erasure enable of Rev C stands in the spare flop that the ECO took for it (build/scmb_revc/9_eco.spares.rpt).
[[crossing]]
scheme = "qualified"
from = ["spare_34_ff_ring"]
reason = "erasure enable, CTRL bit 1 of the ring's configuration in a spare flop, loaded into the core with the rest of the configuration on the synchronized commit request"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched after placement, and the RTL ties scan_out low"

# POWER
[power]
mode = "func"
workload = "case=workload,test=play,cases=cases"

# FROZEN
# Rev C is a metal-only ECO on Rev B's final layout: its logic is built from the base's spare cells and new
# wiring only, so every cell of Rev B stays where it is, with its master.
[frozen]
start = "build/scmb_revb/final.def"
keep = ["base_layers", "ports", "clock_tree", "pins", "pin_order", "outline"]

# ECO SIZE
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
