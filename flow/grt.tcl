source $::env(FLOW_DIR)/common.tcl
read_stage 7_cts
set_dont_use $layout_dont_use
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/clock_report.tcl

# GLOBAL ROUTE
# Signals and clocks stay on M7 and below, so that M8 and M9 carry only the supply mesh.
# M2 and M3 hold the cells' pin access and the rail vias, so they keep the larger reserve. On M4 to M7 the
# via stacks under the M5 straps are already counted as obstructions, and a smaller reserve is taken.
# Placement reads the flat reserve of place.tcl instead, so that it does not pack cells tighter for these.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-M3 $pin_layer_adjustment
set_global_routing_layer_adjustment M4-$max_routing_layer $upper_layer_adjustment
stage_hook grt

# The router writes no report when nothing overflows, so an old one must not stay behind.
file delete $out/8_grt.congestion.rpt
global_route -congestion_report_file $out/8_grt.congestion.rpt -verbose

# REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_scenes 8_grt
report_clock_tree 8_grt

write_stage 8_grt
