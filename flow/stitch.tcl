source $::env(FLOW_DIR)/common.tcl
read_stage 5_place
set_dont_use $layout_dont_use

set block [ord::get_db_block]

# CLOCK OF EVERY SCAN FLOP
# The clock pin is traced back through clock gates and buffers to its port, so the ring domain is found
# by its clock and not by instance names. Only SDFH cells are chained, so the four flops of the reset
# synchronizers stay plain flops with their asynchronous reset.
proc clock_port {net} {
  global clock_port_of
  if {[info exists clock_port_of($net)]} {
    return $clock_port_of($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      foreach input {CLK A} {
        set source [$driver findITerm $input]
        if {$source ne "NULL" && [$source getNet] ne "NULL"} {
          set port [clock_port [$source getNet]]
          break
        }
      }
    }
  }
  set clock_port_of($net) $port
  return $port
}

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  switch -- $port {
    clk {lappend core_flops $inst}
    ring_clk {lappend ring_flops $inst}
    default {error "scan flop [$inst getName] is clocked from '$port'"}
  }
}

set ring_units {}
foreach inst $ring_flops {
  dict incr ring_units [lindex [split [$inst getName] .] 0]
}
puts "Stitch: [llength $core_flops] core flops, [llength $ring_flops] ring flops ($ring_units)"

# ORDER BY LOCATION
# A chain covers its share of the flops as a horizontal strip, walked in an even number of bands
# east and back west, so that it starts and ends next to the scan ports on the west edge.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc snake_order {flops} {
  set points {}
  foreach inst $flops {
    lappend points [list $inst {*}[center $inst]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set y_low [tcl::mathfunc::min {*}$ys]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_low)}]

  # The band count that balances the passes across the strip against the zigzag inside a band.
  set bands [expr {max(2, 2 * round(sqrt([llength $points] * $height / (6.0 * $width)) / 2.0))}]
  set band_height [expr {double($height) / $bands}]

  set order {}
  for {set band 0} {$band < $bands} {incr band} {
    set members {}
    foreach point $points {
      set index [expr {min($bands - 1, int(([lindex $point 2] - $y_low) / $band_height))}]
      if {$index == $band} {
        lappend members $point
      }
    }
    set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
    foreach point [lsort -integer -index 1 $direction $members] {
      lappend order [lindex $point 0]
    }
  }
  return $order
}

set core_chains 7
set by_height [lsort -integer -index 1 [lmap inst $core_flops {list $inst [lindex [center $inst] 1]}]]
set per_chain [expr {double([llength $by_height]) / $core_chains}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {round($chain * $per_chain)}]
  set last [expr {round(($chain + 1) * $per_chain) - 1}]
  lappend chains [snake_order [lmap item [lrange $by_height $first $last] {lindex $item 0}]]
}
lappend chains [snake_order $ring_flops]

# CHAIN ENDS
# No chain may end on the first stage of a synchronizer, because its output is not yet settled
# when the tester samples scan_out. Such an end swaps places with the flop before it.
proc first_stage {inst} {
  regexp {_sync\.stage1\$} [$inst getName]
}

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set index [expr {[llength $flops] - 1}]
  while {$index > 0 && [first_stage [lindex $flops $index]]} {
    incr index -1
  }
  if {$index < [llength $flops] - 1} {
    set end [lindex $flops $index]
    set flops [lreplace $flops $index $index]
    lappend flops $end
    lset chains $chain $flops
  }
}

# STITCHING
# SDFH has only QN, so each stage takes the complement of the one before and the data inverts at every
# flop along a chain. The pattern and the expected scan_out are computed with that inversion.
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set microns [$block getDbUnitsPerMicron]
set report [open $out/6_stitch.chains.rpt w]
puts $report "chain\tflops\tfirst\tlast\tlength_um"

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]

  # Input buffer at the pin
  set scan_in [$block findNet "scan_in\[$chain\]"]
  set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set port_box [[lindex [$scan_in getBTerms] 0] getBBox]
  $input_buffer setLocation [$port_box xMax] [$port_box yMin]
  $input_buffer setPlacementStatus PLACED
  set chain_head [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$input_buffer findITerm A] connect $scan_in
  [$input_buffer findITerm Y] connect $chain_head

  set previous $chain_head
  set length 0
  set last_point {}
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $previous
    }
    set point [center $inst]
    if {$last_point ne ""} {
      set length [expr {$length + abs([lindex $point 0] - [lindex $last_point 0]) + abs([lindex $point 1] - [lindex $last_point 1])}]
    }
    set last_point $point
  }

  # The output buffer from port buffering stays, and its input moves from the tie to the chain end.
  # A pin that a tie drives directly, or nothing, gets a buffer of its own.
  set scan_out [$block findNet "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [$scan_out getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
    if {$driver ne ""} {
      odb::dbInst_destroy $driver
    }
    set driver [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    set port_box [[lindex [$scan_out getBTerms] 0] getBBox]
    $driver setLocation [$port_box xMax] [$port_box yMin]
    $driver setPlacementStatus PLACED
    [$driver findITerm Y] connect $scan_out
  } else {
    set tie [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    if {[llength [$tie getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
      odb::dbNet_destroy $tie
    }
  }
  [$driver findITerm A] connect $previous

  puts $report [format "%d\t%d\t%s\t%s\t%.0f" $chain [llength $flops] [[lindex $flops 0] getName] \
    [[lindex $flops end] getName] [expr {double($length) / $microns}]]
}
close $report

# CHAIN CHECK
# Each chain is walked again on the netlist, from its input buffer to its output buffer, and must hold
# flops of one clock only and not end on a synchronizer's first stage. Every scan flop is on one chain.
set chained 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set net [$block findNet "scan_in_buffered_$chain"]
  set clocks {}
  set last ""
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        if {$next ne ""} {
          error "chain $chain forks at [$net getName]"
        }
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    incr chained
    set last $next
    dict set clocks [clock_port [[$next findITerm CLK] getNet]] 1
    set net [[$next findITerm QN] getNet]
  }
  set reaches_port 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "A" && [[$iterm getInst] findITerm Y] ne "NULL"
        && [[[$iterm getInst] findITerm Y] getNet] eq [$block findNet "scan_out\[$chain\]"]} {
      set reaches_port 1
    }
  }
  if {!$reaches_port || [dict size $clocks] != 1 || $last eq "" || [first_stage $last]} {
    error "chain $chain is broken, mixes clocks ([dict keys $clocks]) or ends on a first stage"
  }
}
if {$chained != [llength $core_flops] + [llength $ring_flops]} {
  error "$chained flops on the chains, [expr {[llength $core_flops] + [llength $ring_flops]}] scan flops in the design"
}
puts "Stitch: $chained flops checked on [llength $chains] chains"

# SCAN ENABLE TREE
# scan_en is held by case analysis in functional mode, and a repair that skips such nets leaves it
# without a tree. The tool layer gives the option that takes it in.
set scan_enable_repair {}
stage_hook stitch
estimate_parasitics -placement
repair_design {*}$scan_enable_repair
detailed_placement

# PLACEMENT WITH THE CHAINS
# The chains add a net to every flop, and the middle region is short of horizontal tracks, so the legal
# placement is annealed once more for wire length, timing and room for routes.
improve_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $out/6_stitch
report_worst_slack -max > $reports.slack.rpt
report_tns >> $reports.slack.rpt
report_worst_slack -min >> $reports.slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.rpt

write_stage 6_stitch
