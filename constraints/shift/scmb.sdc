set constraints [file dirname [info script]]

# CLOCKS AND MODE
source $constraints/clocks.sdc
source $constraints/test_mode.sdc

# BOUNDARY AND VARIATION
# Drivers, loads and derates are those of functional operation.
source $constraints/../func/boundary.sdc
source $constraints/../func/derates.sdc

# PORTS
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

source $constraints/ports.sdc

# CLOCK RELATION
# In mode shift the tester drives clk and ring_clk in phase from one time base, so the paths between them are
# timed as synchronous and take none of the crossing bounds of functional operation.
