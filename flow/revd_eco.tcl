source $::env(FLOW_DIR)/common.tcl
read_db $::env(ECO_BASE_DIR)/10_final.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/clock_report.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-M3 $pin_layer_adjustment
set_global_routing_layer_adjustment M4-$max_routing_layer $upper_layer_adjustment

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOW_DIR)/eco_procs.tcl

# BASE STATE
# Every cell's master and place, fillers included, since a metal-only change keeps all of them.
set base_cells [cell_state]
global_route -start_incremental

# The patch: gates, registers and rewired endpoints, written by the difference script.
source $::env(ECO_PATCH)
if {[llength $eco_removed_registers]} {
  error "the patch removes registers ($eco_removed_registers), which a metal-only change cannot"
}

# FREE SPARES
set spare_count [find_free_spares]
puts "Rev D: [dict size $free_gates] gate functions and [dict size $free_flops] flop clocks among $spare_count spares"

# SPARE CHOICE
choose_spares
refine_spares "Rev D"

# CONNECTIONS
set idle [connect_spares]

# ROUTING
lassign [route_touched 9_eco] rerouted violations

# CHANGES
# Any cell added, removed, moved or swapped fails the stage.
check_cells_unchanged $base_cells

# The database and DEF are written before extraction, which drops the router's patches.
write_stage 9_eco
lassign [write_chains $out/6_stitch.chains.rpt] chained chain
puts "Rev D: $chained flops on $chain chains"

# SPARE REPORT
# The registers that Rev C built in spare flops are listed again, so that the equivalence netlists and the
# clock check name them from this report alone.
set earlier {}
set start_report [open $::env(ECO_BASE_DIR)/9_eco.spares.rpt]
while {[gets $start_report line] >= 0} {
  if {[lindex [split $line \t] 0] eq "register"} {
    lappend earlier $line
  }
}
close $start_report
lassign [write_spare_report $out/9_eco.spares.rpt $idle $rerouted $violations $earlier] left_gates left_flops
puts "Rev D: [dict size $chosen] spares used, $left_gates gates and $left_flops flops left"

# REPORTS
read_extraction 9_eco
report_scenes 9_eco
report_clock_tree 9_eco
