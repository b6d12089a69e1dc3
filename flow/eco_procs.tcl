set touched_nets [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc iterm_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  center $inst
}

proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [iterm_point $iterm]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

proc mean {points} {
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
  list $x $y
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# Of the nets that carry the same function, the one with a pin nearest to the point.
# A net that a port drives is taken only when no other candidate is offered, because a gate on it would stand
# between the pin and its input buffer, which sign-off does not allow.
proc nearest_net {names point} {
  set best ""
  set best_distance {}
  set nets {}
  set inner {}
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      error "patch names net $name, which the database lacks"
    }
    lappend nets $net
    if {![llength [$net getBTerms]]} {
      lappend inner $net
    }
  }
  if {[llength $inner]} {
    set nets $inner
  }
  foreach net $nets {
    foreach pin [net_points $net] {
      set length [distance $pin $point]
      if {$best eq "" || $length < $best_distance} {
        set best $net
        set best_distance $length
      }
    }
  }
  return [list $best $best_distance]
}

proc endpoint_point {endpoint} {
  lassign $endpoint kind name pin
  switch -- $kind {
    inst {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "patch names instance $name, which the database lacks"
      }
      return [iterm_point [$inst findITerm $pin]]
    }
    port {
      set bterm [$::block findBTerm $name]
      set box [$bterm getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# The function of a cell: its master's name without drive and flavour.
proc function_of {master} {
  if {![regexp {^([A-Z]+[0-9]*[A-Z]*?)x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master -> function]} {
    error "no function in the name of $master"
  }
  return $function
}

proc served_points {serves} {
  set points {}
  foreach endpoint $serves {
    if {[lindex $endpoint 0] ne "register"} {
      lappend points [endpoint_point $endpoint]
    }
  }
  return $points
}

set chosen_distance {}
set tapped_nets [dict create]
proc reference_net {reference point} {
  lassign $reference kind value
  if {$kind eq "new"} {
    return [new_net $value]
  }
  lassign [nearest_net $value $point] net length
  lappend ::chosen_distance [expr {$length / double($::dbu)}]
  dict set ::tapped_nets [$net getName] 1
  return $net
}

# CLOCK ROOTS
# A register's clock is traced back through buffers and inverters to its clock gate or port.
proc clock_root {net} {
  global clock_root_of
  if {[info exists clock_root_of($net)]} {
    return $clock_root_of($net)
  }
  set root [list none ""]
  foreach bterm [$net getBTerms] {
    set root [list port [$bterm getName]]
  }
  if {[lindex $root 0] eq "none"} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set root [list icg [$inst getName]]
      } elseif {[$inst findITerm A] ne "NULL" && [llength [$inst getITerms]] <= 4} {
        set root [clock_root [[$inst findITerm A] getNet]]
      }
    }
  }
  set clock_root_of($net) $root
  return $root
}

proc nearest_flop {flops point {accept {}}} {
  set best ""
  set best_distance {}
  foreach inst $flops {
    if {$accept ne "" && ![{*}$accept $inst]} {
      continue
    }
    set length [distance [center $inst] $point]
    if {$best eq "" || $length < $best_distance} {
      set best $inst
      set best_distance $length
    }
  }
  return $best
}

# PLACES
# A gate that serves existing pins stands at their mean, so that shared signals travel to the lane and the
# lane's own signals stay short. Any other new cell starts at the mean of the pins that it will reach:
# the nearest pin of each net that it reads and the other new cells on its nets. A few rounds let chains of
# such cells settle.
proc patch_places {} {
  global eco_gates eco_registers eco_rewires
  set links [dict create]
  set places [dict create]

  foreach gate $eco_gates {
    lassign $gate name master pins serves
    set points [served_points $serves]
    if {[llength $points]} {
      dict set places $name [mean $points]
      continue
    }
    foreach {pin reference} $pins {
      dict lappend links $name $reference
    }
  }
  # A new register that drives existing pins stands at their mean as well, because its output is the long side:
  # the pins are spread over the lanes while its data comes from logic next to it.
  foreach register $eco_registers {
    lassign $register name master data output clock serves
    set points [served_points $serves]
    if {[llength $points]} {
      dict set places $name [mean $points]
      continue
    }
    dict lappend links $name $data [list new $output]
  }
  set net_endpoints [dict create]
  foreach rewire $eco_rewires {
    lassign $rewire kind name pin reference
    if {[lindex $reference 0] eq "new"} {
      dict lappend net_endpoints [lindex $reference 1] [endpoint_point [list $kind $name $pin]]
    }
  }

  set net_cells [dict create]
  dict for {name references} $links {
    foreach reference $references {
      if {[lindex $reference 0] eq "new"} {
        dict lappend net_cells [lindex $reference 1] $name
      }
    }
  }

  set core [$::block getCoreArea]
  set core_center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  for {set round 0} {$round < 20} {incr round} {
    dict for {name references} $links {
      set points {}
      set here [expr {[dict exists $places $name] ? [dict get $places $name] : $core_center}]
      foreach reference $references {
        lassign $reference kind value
        switch -- $kind {
          point {
            lappend points $value
          }
          base {
            set best {}
            foreach pin [net_points [lindex [nearest_net $value $here] 0]] {
              if {$best eq "" || [distance $pin $here] < [distance $best $here]} {
                set best $pin
              }
            }
            lappend points $best
          }
          new {
            foreach other [dict get $net_cells $value] {
              if {$other ne $name && [dict exists $places $other]} {
                lappend points [dict get $places $other]
              }
            }
            if {[dict exists $net_endpoints $value]} {
              lappend points {*}[dict get $net_endpoints $value]
            }
          }
        }
      }
      if {[llength $points]} {
        dict set places $name [mean $points]
      }
    }
  }
  return $places
}

# CHAINS
# The flops of a chain in shift order, walked back from its scan output through buffers to its scan input.
proc chain_flops {chain} {
  set net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  while {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne "scan_in\[$chain\]"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "chain $chain is cut at net [$net getName]"
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKBUF|CKINV)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "chain $chain passes [$inst getName] ([[$inst getMaster] getName])"
    }
  }
  return $flops
}

# PIN ACCESS
# Counted as the base flow counts it, with one row a macro and a total that must be 0.
proc write_pin_access {path} {
  tee -file $path {pin_access}
  set report [open $path a]
  puts $report "\nmacro\tsignal_pins\twithout_access"
  set macro_pins_without_access 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $::macro_master} {
      continue
    }
    set pins 0
    set without 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      incr pins
      if {[$iterm getPrefAccessPoints] in {"" NULL}} {
        incr without
      }
    }
    puts $report "[$inst getName]\t$pins\t$without"
    incr macro_pins_without_access $without
  }
  puts $report "macro_pins_without_access $macro_pins_without_access"
  close $report
  return $macro_pins_without_access
}

# Chain lengths in the layout, in the format of the stitch stage.
proc write_chains {path} {
  set report [open $path w]
  puts $report "chain\tflops\tfirst\tlast\tlength_um"
  set chained 0
  for {set chain 0} {[$::block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
    set flops [chain_flops $chain]
    set length 0
    foreach first [lrange $flops 0 end-1] second [lrange $flops 1 end] {
      incr length [distance [center $first] [center $second]]
    }
    puts $report [format "%d\t%d\t%s\t%s\t%.0f" $chain [llength $flops] [[lindex $flops 0] getName] \
      [[lindex $flops end] getName] [expr {double($length) / $::dbu}]]
    incr chained [llength $flops]
  }
  close $report
  return [list $chained $chain]
}

# ROUTING OF THE CHANGE
# Each net whose pins changed loses its wire and is routed again from the updated guides. A routing violation
# or a macro pin without access stops the stage, with the failed database kept for a look.
proc route_touched {stage} {
  set macro_pins_without_access [write_pin_access $::out/$stage.pin_access.rpt]
  set rerouted 0
  dict for {name _} $::touched_nets {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer \
    -output_drc $::out/$stage.drc.rpt
  set violations [detailed_route_num_drvs]
  puts "ECO: $rerouted nets routed again, $violations violations left"
  if {$violations > 0 || $macro_pins_without_access > 0} {
    write_db $::out/$stage.failed.odb
    write_def $::out/$stage.failed.def
    error "$violations routing violations ($::out/$stage.drc.rpt), $macro_pins_without_access macro pins without access"
  }
  return [list $rerouted $violations]
}

# METAL-ONLY GUARD
# The master, place and orientation of every cell, fillers included, and the check that none of them changed.
proc cell_state {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc check_cells_unchanged {base} {
  set changed {}
  set now [cell_state]
  dict for {name state} $now {
    if {![dict exists $base $name]} {
      lappend changed "added $name"
    } elseif {[dict get $base $name] ne $state} {
      lappend changed "changed $name"
    }
  }
  dict for {name state} $base {
    if {![dict exists $now $name]} {
      lappend changed "removed $name"
    }
  }
  if {[llength $changed]} {
    error "the metal-only change altered [llength $changed] cells: [lrange $changed 0 9]"
  }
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

proc find_free_spares {} {
  global free_gates free_flops
  set free_gates [dict create]
  set free_flops [dict create]
  set spare_count 0
  foreach inst [$::block getInsts] {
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
  return $spare_count
}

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
# Gates that serve existing pins choose first, then the rest.
proc choose_spares {} {
  global eco_gates eco_registers free_gates free_flops places chosen keys
  set places [patch_places]
  set chosen [dict create]
  set keys [dict create]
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
}

# REFINEMENT
# The first choice follows places that ignore where the other spares landed, so a gate that feeds a new
# register could stand a cluster away from it. Each cell then moves to the free spare of its key that gives the
# least wire to the pins it connects: the chosen spares on its new nets, the endpoints that they feed and the
# nearest pin of each base net that it reads. Three rounds settle the chains.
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

proc refine_spares {label} {
  global eco_gates eco_registers eco_rewires free_gates free_flops chosen keys members net_cells net_ends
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
    puts "$label: refinement round $round moved $moved cells"
  }
}

# CONNECTIONS
# A chosen spare leaves its ties. A spare flop keeps its clock, scan enable and chain link, and its output
# net, which already carries the chain, takes the readers of the register's output.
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

# Logic that the change leaves without readers stays in place, because no cell may be removed. Its drivers
# are returned.
proc connect_spares {} {
  global eco_gates eco_registers eco_rewires chosen net_alias
  set net_alias [dict create]
  foreach register $eco_registers {
    lassign $register name master data output
    set spare [dict get $chosen $name]
    dict set net_alias $output [[$spare findITerm QN] getNet]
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

  set old_nets {}
  foreach entry $eco_rewires {
    lassign $entry kind name pin reference
    if {$kind eq "inst"} {
      set iterm [[$::block findInst $name] findITerm $pin]
    } else {
      set iterm [[[[[$::block findBTerm $name] getNet] getFirstOutput] getInst] findITerm A]
    }
    lappend old_nets [$iterm getNet]
    rewire $iterm [patch_net $reference [iterm_point $iterm]]
  }

  set idle {}
  foreach net $old_nets {
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      lappend idle [[[$net getFirstOutput] getInst] getName]
    }
  }
  return $idle
}

# SPARE REPORT
# One line for each gate and register of the patch with the spare that took it, then the counts. Lines of
# registers that earlier changes built in spares follow the patch's own, so that every renamed flop is listed.
# Returns the free gates and flops left.
proc write_spare_report {path idle rerouted violations {earlier {}}} {
  global eco_gates eco_registers chosen places free_gates free_flops
  set spare_distance {}
  dict for {name spare} $chosen {
    lappend spare_distance [expr {[distance [center $spare] [dict get $places $name]] / double($::dbu)}]
  }
  set report [open $path w]
  foreach gate $eco_gates {
    lassign $gate name master
    puts $report "gate\t$name\t[function_of $master]\t[[dict get $chosen $name] getName]"
  }
  foreach register $eco_registers {
    lassign $register name master data output clock
    puts $report "register\t$name\t[lindex $clock 1]\t[[dict get $chosen $name] getName]"
  }
  foreach line $earlier {
    puts $report $line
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
  return [list $left_gates $left_flops]
}
