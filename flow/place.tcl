source $::env(FLOW_DIR)/common.tcl
read_stage 4_pdn
set_dont_use $layout_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# GLOBAL PLACEMENT
# Macros stay where the floorplan put them. Timing weights come from the SDC's clock, derates and budgets.
global_placement -timing_driven -routability_driven -density $place_density

# PORT BUFFERS AND REPAIR
# Setup is repaired at the real clock already here, so the clock tree stage starts from what placement can reach.
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin 0

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $out/5_place
report_worst_slack -max > $reports.slack.rpt
report_tns >> $reports.slack.rpt
report_worst_slack -min >> $reports.slack.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap input fanout} -digits 1 > $reports.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.rpt
report_design_area > $reports.area.rpt
stage_hook place_report

write_stage 5_place
