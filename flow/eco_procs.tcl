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
proc nearest_net {names point} {
  set best ""
  set best_distance {}
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      error "patch names net $name, which the database lacks"
    }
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
