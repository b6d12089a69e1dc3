set constraints [file dirname [info script]]

# CLOCKS AND MODE
source $constraints/clocks.sdc
source $constraints/test_mode.sdc

# BOUNDARY AND VARIATION
# Drivers, loads, derates and the clock crossings are those of functional operation.
source $constraints/../func/boundary.sdc
source $constraints/../func/derates.sdc

# PORTS
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

source $constraints/ports.sdc

# CROSSINGS
source $constraints/../func/crossings.sdc
