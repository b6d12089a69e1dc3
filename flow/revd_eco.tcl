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

# TERM PLACE
# The difference script ANDs the change's term t into a register's old next state at its data pin. Where that
# next state is an inverter of an OR gate, and neither feeds anything else, the same function comes from ORing
# NOT t into the OR gate's input with the most setup slack:
#   INV(OR(x1, ..., xk, ..., xn)) AND t = INV(OR(x1, ..., xk OR NOT t, ..., xn))
# The two gates then stay off the critical path into the register, where the AND would add its delay. The
# equivalence proofs of the final netlist check the result like any other patch. Slacks are read on the start
# database with its parasitics.
proc escaped {name} {
  string map {[ \\[ ] \\] * \\*} $name
}

proc single_reader {net} {
  expr {[llength [$net getITerms]] == 2 && ![llength [$net getBTerms]]}
}

proc push_term_into_or {} {
  global eco_gates eco_rewires block
  if {[llength $eco_gates] != 1 || [llength $eco_rewires] != 1} {
    return "the patch is not one gate on one endpoint"
  }
  lassign [lindex $eco_gates 0] name master pins serves
  lassign [lindex $eco_rewires 0] kind endpoint endpoint_pin reference
  if {[function_of $master] ne "AND2" || $kind ne "inst" || $reference ne [dict get $pins Y]} {
    return "the patch is not an AND2 at an endpoint"
  }
  set endpoint_iterm [[$block findInst $endpoint] findITerm $endpoint_pin]
  set old [$endpoint_iterm getNet]
  set term ""
  foreach pin {A B} {
    set value [dict get $pins $pin]
    if {[lindex $value 0] eq "base" && [lmap candidate [lindex $value 1] {lindex $candidate 0}] eq [list [$old getName]]} {
      set other [expr {$pin eq "A" ? "B" : "A"}]
      set term [dict get $pins $other]
    }
  }
  if {$term eq "" || [lindex $term 0] ne "base" || ![single_reader $old]} {
    return "the AND2 does not take the endpoint's old net, or that net has other readers"
  }
  set inverter [[$old getFirstOutput] getInst]
  if {[function_of [[$inverter getMaster] getName]] ne "INV"} {
    return "the old net is not driven by an inverter"
  }
  set inner [[$inverter findITerm A] getNet]
  set gate [[$inner getFirstOutput] getInst]
  if {![regexp {^OR[2-5]$} [function_of [[$gate getMaster] getName]]] || ![single_reader $inner]} {
    return "the inverter's input is not an OR gate that feeds it alone"
  }
  set best ""
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set slack [get_property [get_pins "[escaped [$gate getName]]/$pin"] slack_max]
    puts "Rev D: [$gate getName]/$pin on [[$iterm getNet] getName], setup slack [format %.1f $slack] ps"
    if {$best eq "" || $slack > [lindex $best 1]} {
      set best [list $pin $slack [[$iterm getNet] getName]]
    }
  }
  lassign $best pin slack input
  set data_slack [get_property [get_pins "[escaped $endpoint]/$endpoint_pin"] slack_max]
  set eco_gates [list \
    [list ${name}_inv INVx1_ASAP7_75t_R [list A $term Y [list new ${name}_term]] {}] \
    [list $name OR2x2_ASAP7_75t_R [list A [list base [list [list $input]]] B [list new ${name}_term] Y [dict get $pins Y]] \
       [list [list inst [$gate getName] $pin]]]]
  set eco_rewires [list [list inst [$gate getName] $pin [dict get $pins Y]]]
  return [format "moved from %s/%s (setup slack %.1f ps) to %s/%s (%.1f ps) as NOT t OR %s" $endpoint $endpoint_pin \
            $data_slack [$gate getName] $pin $slack $input]
}

read_spef $::env(ECO_BASE_DIR)/10_final.spef
puts "Rev D: term [push_term_into_or]"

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
