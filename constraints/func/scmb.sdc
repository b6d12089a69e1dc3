set constraints [file dirname [info script]]

# CLOCKS AND MODE
source $constraints/clocks.sdc
source $constraints/test_mode.sdc

# BOUNDARY AND VARIATION
source $constraints/boundary.sdc
source $constraints/derates.sdc

# PORTS
# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

source $constraints/ports_equalizer.sdc
source $constraints/ports_decoder.sdc
source $constraints/ports_through_bus.sdc
source $constraints/ports_ring.sdc
source $constraints/ports_test.sdc

# RESETS AND CROSSINGS
source $constraints/resets.sdc
source $constraints/crossings.sdc
