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

# SCAN HOPS AND MACRO INPUTS
# Hold repair leaves direct scan hops between flops on different clock leaves near or under the margin, since a
# hop has no cell to resize and a buffer at the shared driver would slow its functional loads. Detailed routing
# then takes up to 4 ps more from these, and up to 7 ps from the macro inputs, whose hold is 50 ps. Each scan
# input within 14 ps and each macro input within 20 ps gets a buffer of its own.
set hold_inputs {}
foreach path [find_timing_paths -path_delay min -slack_max 20 -group_path_count 2000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set slack [get_property $path slack]
  if {([get_property $pin lib_pin_name] eq "SI" && $slack < 14) || [string match fakeram* $master]} {
    lappend hold_inputs [get_full_name $pin]
  }
}
set count 0
foreach pin $hold_inputs {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] -buffer_name hold_input_$count \
    -net_name hold_input_net_$count
  incr count
}
puts "Hold inputs buffered: $count"
detailed_placement
global_route -end_incremental
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_scenes 8_grt
report_clock_tree 8_grt

write_stage 8_grt
