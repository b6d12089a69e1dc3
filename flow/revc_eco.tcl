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
# A spare gate is free while its output is open, a spare flop while its data input is on its tie. Gates are
# keyed by their function and flops by their clock's port.
proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}
}

set free_gates [dict create]
set free_flops [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    continue
  }
  incr spare_count
  if {[string match SDFH* $master]} {
    if {[tie_net [[$inst findITerm D] getNet]]} {
      dict lappend free_flops [clock_root [[$inst findITerm CLK] getNet]] $inst
    }
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "NULL"} {
    dict lappend free_gates [function_of $master] $inst
  }
}
puts "Rev C: [dict size $free_gates] gate functions and [dict size $free_flops] flop clocks among $spare_count spares"

proc take_spare {pool key point} {
  upvar $pool free
  if {![dict exists $free $key] || ![llength [dict get $free $key]]} {
    error "no free spare for $key"
  }
  set best [nearest_flop [dict get $free $key] $point]
  dict set free $key [lsearch -all -inline -exact -not [dict get $free $key] $best]
  return $best
}

# SPARE CHOICE
# Each new cell takes the free spare of its function nearest to the place that the patch's pins give it.
# Gates that serve existing pins choose first, then the rest, and the places are worked out again from the
# chosen spares before each further choice.
set places [patch_places]
set chosen [dict create]
set keys [dict create]
set spare_distance {}
set order {}
foreach gate $eco_gates {
  lappend order [list [llength [served_points [lindex $gate 3]]] gate $gate]
}
foreach register $eco_registers {
  lappend order [list [llength [served_points [lindex $register 5]]] register $register]
}
foreach item [lsort -integer -decreasing -index 0 $order] {
  lassign $item served kind entry
  set name [lindex $entry 0]
  set want [dict get $places $name]
  if {$kind eq "gate"} {
    set spare [take_spare free_gates [function_of [lindex $entry 1]] $want]
  } else {
    set clock [lindex $entry 4]
    if {[lindex $clock 0] ne "port"} {
      error "register $name is clocked from $clock, and the spare flops hang on the domain roots"
    }
    set spare [take_spare free_flops [list port [lindex $clock 1]] $want]
  }
  dict set chosen $name $spare
  dict set keys $name [expr {$kind eq "gate" ? [list free_gates [function_of [lindex $entry 1]]] \
                                            : [list free_flops [list port [lindex [lindex $entry 4] 1]]]}]
}

# REFINEMENT
# The first choice follows places that ignore where the other spares landed, so a gate that feeds a new
# register could stand a cluster away from it. Each cell then moves to the free spare of its key that gives the
# least wire to the pins it connects: the chosen spares on its new nets, the endpoints that they feed and the
# nearest pin of each base net that it reads. Three rounds settle the chains.
set members [dict create]
foreach gate $eco_gates {
  lassign $gate name master pins
  foreach {pin reference} $pins {
    dict lappend members $name $reference
  }
}
foreach register $eco_registers {
  lassign $register name master data output
  dict lappend members $name $data [list new $output]
}
set net_cells [dict create]
dict for {name references} $members {
  foreach reference $references {
    if {[lindex $reference 0] eq "new"} {
      dict lappend net_cells [lindex $reference 1] $name
    }
  }
}
set net_ends [dict create]
foreach entry $eco_rewires {
  lassign $entry kind name pin reference
  if {[lindex $reference 0] eq "new"} {
    dict lappend net_ends [lindex $reference 1] [endpoint_point [list $kind $name $pin]]
  }
}

proc wire_cost {name point} {
  set total 0
  foreach reference [dict get $::members $name] {
    lassign $reference kind value
    if {$kind eq "base"} {
      incr total [lindex [nearest_net $value $point] 1]
      continue
    }
    foreach other [dict get $::net_cells $value] {
      if {$other ne $name} {
        incr total [distance [center [dict get $::chosen $other]] $point]
      }
    }
    if {[dict exists $::net_ends $value]} {
      foreach end [dict get $::net_ends $value] {
        incr total [distance $end $point]
      }
    }
  }
  return $total
}

for {set round 0} {$round < 3} {incr round} {
  set moved 0
  dict for {name spare} $chosen {
    lassign [dict get $keys $name] pool key
    set best $spare
    set best_cost [wire_cost $name [center $spare]]
    foreach other [dict get [set $pool] $key] {
      set cost [wire_cost $name [center $other]]
      if {$cost < $best_cost} {
        set best $other
        set best_cost $cost
      }
    }
    if {$best ne $spare} {
      dict set $pool $key [linsert [lsearch -all -inline -exact -not [dict get [set $pool] $key] $best] end $spare]
      dict set chosen $name $best
      incr moved
    }
  }
  puts "Rev C: refinement round $round moved $moved cells"
}
dict for {name spare} $chosen {
  lappend spare_distance [expr {[distance [center $spare] [dict get $places $name]] / double($dbu)}]
}

# CONNECTIONS
# A chosen spare leaves its ties. A spare flop keeps its clock, scan enable and chain link, and its output
# net, which already carries the chain, takes the readers of the register's output.
set net_alias [dict create]
foreach register $eco_registers {
  lassign $register name master data output
  set spare [dict get $chosen $name]
  dict set net_alias $output [[$spare findITerm QN] getNet]
}

proc patch_net {reference point} {
  if {[lindex $reference 0] eq "new" && [dict exists $::net_alias [lindex $reference 1]]} {
    return [dict get $::net_alias [lindex $reference 1]]
  }
  reference_net $reference $point
}

proc rewire {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $old
  touch $net
}

foreach gate $eco_gates {
  lassign $gate name master pins
  set spare [dict get $chosen $name]
  $spare setDoNotTouch 0
  foreach {pin reference} $pins {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      error "spare [$spare getName] has no pin $pin for $name ($master)"
    }
    if {[$iterm isOutputSignal]} {
      $iterm connect [patch_net $reference [center $spare]]
      touch [$iterm getNet]
    } else {
      rewire $iterm [patch_net $reference [center $spare]]
    }
  }
  $spare setDoNotTouch 1
}

foreach register $eco_registers {
  lassign $register name master data
  set spare [dict get $chosen $name]
  rewire [$spare findITerm D] [patch_net $data [center $spare]]
}

# REWIRED PINS
set old_nets {}
foreach entry $eco_rewires {
  lassign $entry kind name pin reference
  if {$kind eq "inst"} {
    set iterm [[$block findInst $name] findITerm $pin]
  } else {
    set iterm [[[[[$block findBTerm $name] getNet] getFirstOutput] getInst] findITerm A]
  }
  lappend old_nets [$iterm getNet]
  rewire $iterm [patch_net $reference [iterm_point $iterm]]
}

# Logic that the change leaves without readers stays in place, because no cell may be removed.
set idle {}
foreach net $old_nets {
  if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    lappend idle [[[$net getFirstOutput] getInst] getName]
  }
}

# ROUTING
lassign [route_touched 9_eco] rerouted violations

# CHANGES
# Any cell added, removed, moved or swapped fails the stage.
check_cells_unchanged $base_cells

# The database and DEF are written before extraction, which drops the router's patches.
write_stage 9_eco
lassign [write_chains $out/6_stitch.chains.rpt] chained chain
puts "Rev C: $chained flops on $chain chains"

# SPARE REPORT
set report [open $out/9_eco.spares.rpt w]
foreach gate $eco_gates {
  lassign $gate name master
  puts $report "gate\t$name\t[function_of $master]\t[[dict get $chosen $name] getName]"
}
foreach register $eco_registers {
  lassign $register name master data output clock
  puts $report "register\t$name\t[lindex $clock 1]\t[[dict get $chosen $name] getName]"
}
set left_gates 0
dict for {key spares} $free_gates {
  incr left_gates [llength $spares]
}
set left_flops 0
dict for {key spares} $free_flops {
  incr left_flops [llength $spares]
}
puts $report "spares_used [dict size $chosen]"
puts $report "spare_gates_left $left_gates"
puts $report "spare_flops_left $left_flops"
puts $report "nets_rerouted $rerouted"
puts $report "router_violations $violations"
puts $report [format "spare_distance_um max %.1f mean %.1f" [tcl::mathfunc::max {*}$spare_distance] \
  [expr {[tcl::mathop::+ {*}$spare_distance] / [llength $spare_distance]}]]
puts $report "idle_after_change [join $idle { }]"
close $report
puts "Rev C: [dict size $chosen] spares used, $left_gates gates and $left_flops flops left"

# REPORTS
read_extraction 9_eco
report_scenes 9_eco
report_clock_tree 9_eco
