source $::env(FLOW_DIR)/common.tcl
read_db $::env(ECO_BASE_DIR)/10_final.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $layout_dont_use
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/clock_report.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-M3 $pin_layer_adjustment
set_global_routing_layer_adjustment M4-$max_routing_layer $upper_layer_adjustment

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BASE STATE
# Every cell's master and place before the change, for the counts of the run record.
set base_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER}} {
    continue
  }
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental

# The patch: gates, registers, rewired endpoints and removed registers, written by the difference script.
source $::env(ECO_PATCH)

# BASE SLACK
# The setup slack at the driver of every net that the patch reads, with the base's own wires, so that the new
# readers of a tight net can be kept off it below.
foreach scene {func_slow func_fast shift_slow shift_fast} {
  read_spef -corner $scene $::env(ECO_BASE_DIR)/10_final.spef
}
set base_slack [dict create]
foreach reference [concat {*}[lmap gate $eco_gates {dict values [lindex $gate 2]}] \
                     [lmap register $eco_registers {lindex $register 2}] [lmap rewire $eco_rewires {lindex $rewire 3}]] {
  if {[lindex $reference 0] ne "base"} {
    continue
  }
  foreach name [lindex $reference 1] {
    set driver [[$block findNet $name] getFirstOutput]
    if {$driver ne "NULL" && ![dict exists $base_slack $name]} {
      set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      dict set base_slack $name [get_property $pin slack_max]
    }
  }
}

source $::env(FLOW_DIR)/eco_procs.tcl

# PLACES
set places [patch_places]

# SPARES
# A new gate with few readers takes a free spare of its function where one stands near its place, so that
# the change adds fewer cells. A spare is free while its output is open.
set spare_gates [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match spare_* [$inst getName]] || [regexp {^(TIE|SDF)} $master]} {
    continue
  }
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set open 0
    }
  }
  if {$open} {
    dict lappend spare_gates [function_of $master] $inst
  }
}

# NEW CELLS
# Gates take the master that synthesis chose, registers the scan flop of that drive. Names are kept
# for registers, so that they still pair with the RTL.
set new_cells {}
set new_registers {}
set gate_insts [dict create]
set spares_taken {}
# New gates take the SLVT twin of synthesis's choice, because they sit on paths that the base closed without them.
foreach gate $eco_gates {
  lassign $gate name master pins serves
  set function [function_of $master]
  set point [dict get $places $name]
  set spare ""
  if {[llength $serves] <= $spare_take_readers && [dict exists $spare_gates $function]} {
    set spare [nearest_flop [dict get $spare_gates $function] $point]
    if {$spare ne "" && [distance [center $spare] $point] > $spare_take_distance * $dbu} {
      set spare ""
    }
  }
  if {$spare ne ""} {
    dict set spare_gates $function [lsearch -all -inline -exact -not [dict get $spare_gates $function] $spare]
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal]} {
        touch [$iterm getNet]
        $iterm disconnect
      }
    }
    dict set gate_insts $name $spare
    dict set places $name [center $spare]
    lappend spares_taken [list $name [$spare getName]]
    continue
  }
  regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL master
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  dict set gate_insts $name $inst
  lappend new_cells $inst
}
puts "Rev B: [llength $spares_taken] gates built from spares"
foreach register $eco_registers {
  lassign $register name master data output clock
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend new_cells $inst
  lappend new_registers $inst
}

# CONNECTIONS
foreach gate $eco_gates {
  lassign $gate name master pins
  set inst [dict get $gate_insts $name]
  set point [dict get $places $name]
  foreach {pin reference} $pins {
    set net [reference_net $reference $point]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# REWIRED PINS
# Each pin that takes a new function leaves its old net for the new one. The old nets are swept below.
set old_nets {}
foreach rewire $eco_rewires {
  lassign $rewire kind name pin reference
  if {$kind eq "inst"} {
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    set point [iterm_point $iterm]
    set old [$iterm getNet]
    $iterm disconnect
    set net [reference_net $reference $point]
    $iterm connect $net
  } else {
    # An output port keeps its port buffer, whose input moves to the new net.
    set port_net [[$block findBTerm $name] getNet]
    set buffer [[$port_net getFirstOutput] getInst]
    set iterm [$buffer findITerm A]
    set point [iterm_point $iterm]
    set old [$iterm getNet]
    $iterm disconnect
    set net [reference_net $reference $point]
    $iterm connect $net
  }
  lappend old_nets [$old getName]
  touch $old
  touch $net
}


# Register flops of the database by clock root, with their clock leaf nets.
set flops_by_root [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $new_registers} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  dict lappend flops_by_root [clock_root $clock_net] $inst
}


# A link of a chain that a new flop may split: the flop's output goes straight to the scan input of the next
# one, and neither belongs to a synchronizer or to the neighbour's through-bus stages.
proc splittable {inst} {
  if {[regexp {_sync|u_through_bus} [$inst getName]]} {
    return 0
  }
  set next ""
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next [$iterm getInst]
    }
  }
  expr {$next ne "" && ![regexp {_sync|u_through_bus} [$next getName]] && $next ni $::new_registers}
}

# REGISTERS
# A new flop takes the leaf clock net of the nearest flop with the same clock gate, and joins that flop's
# chain right behind it.
set scan_links {}
foreach register $eco_registers {
  lassign $register name master data output clock
  set clock [list {*}$clock]
  set inst [$block findInst $name]
  set point [dict get $places $name]

  set net [reference_net $data $point]
  [$inst findITerm D] connect $net
  touch $net
  set net [new_net $output]
  [$inst findITerm QN] connect $net
  touch $net

  if {![dict exists $flops_by_root $clock]} {
    error "no flop of the database is clocked from $clock, for new register $name"
  }
  set neighbour [nearest_flop [dict get $flops_by_root $clock] $point]
  set clock_net [[$neighbour findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock_net
  touch $clock_net

  set previous [nearest_flop [dict get $flops_by_root $clock] $point splittable]
  if {$previous eq ""} {
    error "no chain link near new register $name"
  }
  set link [[$previous findITerm QN] getNet]
  foreach iterm [$link getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next $iterm
    }
  }
  $next disconnect
  $next connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $link
  set scan_enable [[$previous findITerm SE] getNet]
  [$inst findITerm SE] connect $scan_enable
  foreach net [list $link $scan_enable] {
    touch $net
  }
  lappend scan_links [list [$inst getName] [$previous getName] [[$next getInst] getName] [$neighbour getName] \
    [$clock_net getName]]
  puts "Rev B: $name on clock net [$clock_net getName] (from $clock), chained after [$previous getName]"
}

# REMOVED REGISTERS
# A register that the change drops leaves its chain, which closes over it.
set removed_cells {}
foreach name $eco_removed_registers {
  set inst [$block findInst $name]
  set output [[$inst findITerm QN] getNet]
  set chain_in [[$inst findITerm SI] getNet]
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
      $iterm connect $chain_in
      touch $chain_in
    } elseif {[$iterm getInst] ne $inst} {
      error "register $name is removed, yet [[$iterm getInst] getName] still reads it"
    }
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend old_nets [[$iterm getNet] getName]
    }
  }
  lappend removed_cells $name
  odb::dbInst_destroy $inst
}

# DEAD LOGIC
# A gate whose output nets no longer reach any pin is removed, and its inputs are looked at in turn.
proc is_gate {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![regexp {^(SDF|DFF|ICG|TAP|FILLER)} [$master getName]]}
}

set queue $old_nets
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set readers 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr readers
    }
  }
  if {$readers || [llength [$net getBTerms]]} {
    continue
  }
  foreach inst $drivers {
    if {![is_gate $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal]} {
        lappend queue [$input getName]
        touch $input
      }
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0} {
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "Rev B: [llength $removed_cells] cells removed"

# LEGALIZATION
# Only cells that the base lacks may move: every other cell is locked while the legalizer runs and gets
# its status back afterwards.
proc legalize_new_cells {} {
  set statuses {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::base_cells [$inst getName]]} {
      continue
    }
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
}

foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
legalize_new_cells

# LOAD ISOLATION
# A base net with little setup slack whose new readers stand away from its driver would carry their wire on a
# path that met timing without it. The new readers get a buffer of their own beside the driver instead. A net
# whose new readers are as many as its old ones gets the buffer at a wider margin and at any distance, because
# their pins alone slow a small driver (a pipeline flop that gained four readers lost 69 ps).
set isolation_slack 60                          ;# ps; at 100 twice the buffers gave less slack
set isolation_load_slack 100                    ;# ps
set isolation_distance [expr {2 * $dbu}]
set isolation_master [$db findMaster BUFx4_ASAP7_75t_R]
set isolated 0
dict for {name _} $tapped_nets {
  if {![dict exists $base_slack $name] || [dict get $base_slack $name] eq "" \
      || [dict get $base_slack $name] > $isolation_load_slack} {
    continue
  }
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set source [iterm_point $driver]
  set readers {}
  set old_readers 0
  set farthest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[dict exists $base_cells [[$iterm getInst] getName]]} {
      incr old_readers
    } else {
      lappend readers $iterm
      set farthest [expr {max($farthest, [distance [iterm_point $iterm] $source])}]
    }
  }
  set slack [dict get $base_slack $name]
  set by_distance [expr {$slack <= $isolation_slack && $farthest >= $isolation_distance}]
  set by_load [expr {[llength $readers] >= max($old_readers, 2)}]
  if {![llength $readers] || !($by_distance || $by_load)} {
    continue
  }
  set buffer [odb::dbInst_create $block $isolation_master "revb_isolation_$isolated"]
  set branch [odb::dbNet_create $block "revb_isolation_net_$isolated"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach iterm $readers {
    $iterm disconnect
    $iterm connect $branch
  }
  $buffer setLocation {*}$source
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  touch $net
  touch $branch
  incr isolated
}
puts "Rev B: $isolated nets of little slack give their new readers a buffer"

# DRIVE
# A new gate or flop that drives many pins or a long net takes the x4 size of its function, or the largest below
# it, because synthesis sized it for the loads of the revised netlist and not for the wires of this layout.
proc stronger_master {master} {
  if {![regexp {^(.+)x(\d+)_ASAP7_75t_(\w+)$} $master -> base drive flavour]} {
    return NULL
  }
  for {set size 4} {$size > $drive} {incr size -1} {
    set candidate [$::db findMaster ${base}x${size}_ASAP7_75t_$flavour]
    if {$candidate ne "NULL"} {
      return $candidate
    }
  }
  return NULL
}

# A gate with no larger size drives such a load through a buffer beside it, where it is a small size or the
# load is over six pins.
set strengthened 0
set drive_buffers 0
set drive_cells {}
set drive_master [$db findMaster BUFx6f_ASAP7_75t_SL]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set points [net_points [$iterm getNet]]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= 4 && $span <= 20 * $dbu} {
      continue
    }
    set master [stronger_master [[$inst getMaster] getName]]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      incr strengthened
    } elseif {![[$inst getMaster] isSequential] && ([regexp {x(1|p\d+)_ASAP7} [[$inst getMaster] getName]] \
              || [llength $points] > 6)} {
      set net [$iterm getNet]
      set buffer [odb::dbInst_create $block $drive_master "revb_drive_$drive_buffers"]
      set branch [odb::dbNet_create $block "revb_drive_net_$drive_buffers"]
      foreach reader [$net getITerms] {
        if {[$reader isInputSignal]} {
          $reader disconnect
          $reader connect $branch
        }
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      $buffer setLocation {*}[center $inst]
      $buffer setPlacementStatus PLACED
      lappend drive_cells $buffer
      touch $net
      touch $branch
      incr drive_buffers
    }
  }
}
set new_cells [concat $new_cells $drive_cells]
puts "Rev B: $strengthened new cells take a stronger size, and $drive_buffers drive through a buffer"
legalize_new_cells

# LIMITS
# Nets that the patch made long or wide get buffers and sizes for their slew and load limits. The rest of the
# design met them after routing, and the estimate ahead of routing would otherwise buffer some base nets again,
# so every net that no new cell and no rewire touches is held while the repair runs.
set held_nets {}
set eco_nets $touched_nets
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set eco_nets [[$iterm getNet] getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $eco_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
# The new cells keep the sizes and flavour chosen above, because the repair would take them back to the
# flavours of the base: an inverter on the threshold enables went back to INVx1 LVT behind a buffer.
set held_cells {}
foreach inst [concat $new_cells [lmap taken $spares_taken {$block findInst [lindex $taken 1]}]] {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
estimate_parasitics -placement
repair_design
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
legalize_new_cells
check_placement -verbose

foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}

# ROUTING
lassign [route_touched 9_route] rerouted violations

# The database and DEF are written before extraction, which drops the router's patches.
write_stage 9_route

# CHAINS
# The shift bench gets the new lengths.
lassign [write_chains $out/6_stitch.chains.rpt] chained chain
puts "Rev B: $chained flops on $chain chains"

# CHANGES
set added {}
set resized {}
set moved {}
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    lappend added $name
    continue
  }
  incr kept
  lassign [dict get $base_cells $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
set removed [expr {[dict size $base_cells] - $kept}]
set report [open $out/9_route.changes.rpt w]
puts $report "cells_added [llength $added]"
puts $report "cells_removed $removed"
puts $report "cells_resized [llength $resized]"
puts $report "cells_moved [llength $moved]"
puts $report "nets_rerouted $rerouted"
puts $report "router_violations $violations"
puts $report [format "cut_distance_um max %.1f mean %.1f" [tcl::mathfunc::max {*}$chosen_distance] \
  [expr {[tcl::mathop::+ {*}$chosen_distance] / [llength $chosen_distance]}]]
foreach link $scan_links {
  puts $report "register [join $link { }]"
}
puts $report "added [join $added { }]"
puts $report "removed [join $removed_cells { }]"
puts $report "resized [join $resized { }]"
puts $report "moved [join $moved { }]"
close $report
puts "Rev B: [llength $added] cells added, $removed removed, [llength $resized] resized, [llength $moved] moved,\
  $rerouted nets routed again"

# REPORTS
read_extraction 9_route
report_scenes 9_route
report_clock_tree 9_route
report_wire_length -summary > $out/9_route.wire.rpt
