source $::env(FLOW_DIR)/common.tcl
read_stage 7_cts
set_dont_use $layout_dont_use
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/clock_report.tcl

# GLOBAL ROUTE
# Signals and clocks stay on M7 and below, so that M8 and M9 carry only the supply mesh.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
stage_hook grt
global_route -congestion_report_file $out/8_grt.congestion.rpt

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
