source $::env(FLOW_DIR)/common.tcl
set stage [expr {[info exists ::env(REVIEW_STAGE)] ? $::env(REVIEW_STAGE) : "10_final"}]
set review_dir [expr {[info exists ::env(REVIEW_DIR)] ? $::env(REVIEW_DIR) : $out}]
read_stage $stage

# TIMING VIEW
# Placement is timed on ideal clocks at the slow corner. Later stages are timed on the built tree, and the
# routed stages on the extraction that the flow wrote for them.
set routed [expr {$stage in {9_route 10_final}}]
if {$stage in {5_place 6_stitch}} {
  set scene_args {}
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  source $::env(FLOW_DIR)/scenes.tcl
  set scene_args {-scenes func_slow}
  if {$routed} {
    read_stage_spef $stage
  } elseif {$stage eq "8_grt"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set period [get_property [get_clocks clk] period]
set failures {}

proc um {value} {
  expr {$value / double($::dbu)}
}

proc center {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_inst {pin} {
  $::block findInst [get_full_name [get_cells -of_objects $pin]]
}

proc distance {first second} {
  lassign [center $first] x1 y1
  lassign [center $second] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc fail {message} {
  lappend ::failures $message
}

# Worst setup path between two sets, with the launch and capture edges read from the full report, so that
# a path that an exception gives more than one period is caught.
proc worst_path {from to label} {
  set options {}
  if {$from ne ""} {
    lappend options -from $from
  }
  if {$to ne ""} {
    lappend options -to $to
  }
  set paths [find_timing_paths {*}$options -path_delay max {*}$::scene_args -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "$label: no timed path"
    return {}
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set slack [get_property $path slack]
  with_output_to_variable text {
    report_checks -from $start -to $end -path_delay max {*}$::scene_args -format full -digits 3
  }
  set edges [regexp -all -inline {([-0-9.]+)\s+clock clk \((?:rise|fall) edge\)} $text]
  if {[llength $edges] != 4} {
    fail "$label: launch and capture edges not found in the path report"
    return {}
  }
  set cycles [expr {([lindex $edges 3] - [lindex $edges 1]) / $::period}]
  if {abs($cycles - 1.0) > 0.001} {
    fail [format "%s: captured %.2f periods after launch" $label $cycles]
  }
  if {$slack < 0} {
    fail [format "%s: slack %.1f ps" $label $slack]
  }
  list $start $end $slack $cycles
}

proc short_name {pin} {
  regsub {\$_[A-Z0-9_]+_} [get_full_name $pin] {} name
  return $name
}

# PRUNE PATH
# The compare is registered as the prune flag of each entry. From the 64 flags the lane selects the flag of
# its word and registers the mode beside its macros, and the mode drives the macros' ce_in.
set flags [get_cells {u_hyp_table.prune*}]
set modes [get_cells {g_lane*.u_lane.in_read* g_lane*.u_lane.in_write*}]
set macros [get_cells -filter "ref_name == $macro_master" *]
if {[llength $flags] != 64} {
  fail "[llength $flags] prune flags found, expected 64"
}
set lane_modes [dict create]
foreach cell $modes {
  regexp {g_lane\[(\d+)\]} [get_full_name $cell] -> lane
  dict lappend lane_modes $lane [get_pins -of_objects $cell -filter "name == D"]
  dict lappend lane_mode_cells $lane $cell
}
set lane_enables [dict create]
foreach pin [get_pins -of_objects $macros -filter "name == ce_in"] {
  if {[regexp {g_lane\[(\d+)\].*g_macro\[(\d+)\]} [get_full_name $pin] -> lane macro]} {
    dict set lane_enables $lane $macro $pin
  }
}
if {[dict size $lane_modes] != 16 || [dict size $lane_enables] != 16} {
  fail "mode registers in [dict size $lane_modes] lanes and macro enables in [dict size $lane_enables] lanes, expected 16"
}

file mkdir $review_dir
set report [open $review_dir/$stage.prune.rpt w]
puts $report [format "stage %s, clock period %.1f ps, setup at %s" $stage $period \
  [expr {$scene_args eq "" ? "the slow corner, ideal clocks" : "func_slow"}]]

puts $report "\nCOMPARE TO FLAG"
puts $report "start\tend\tslack_ps\tcycles\tdistance_um"
lassign [worst_path "" [get_pins -of_objects $flags -filter "name == D"] "compare"] start end slack cycles
if {$start ne ""} {
  puts $report [format "%s\t%s\t%.1f\t%.0f\t%.0f" [short_name $start] [short_name $end] $slack $cycles \
    [distance [pin_inst $start] [pin_inst $end]]]
}

puts $report "\nFLAG TO LANE MODE REGISTER"
puts $report "lane\tstart\tend\tslack_ps\tcycles\tdistance_um"
set worst_broadcast {}
foreach lane [lsort -integer [dict keys $lane_modes]] {
  lassign [worst_path $flags [dict get $lane_modes $lane] "flag to lane $lane"] start end slack cycles
  if {$start eq ""} {
    continue
  }
  puts $report [format "%d\t%s\t%s\t%.1f\t%.0f\t%.0f" $lane [short_name $start] [short_name $end] $slack $cycles \
    [distance [pin_inst $start] [pin_inst $end]]]
  if {$worst_broadcast eq "" || $slack < [lindex $worst_broadcast 1]} {
    set worst_broadcast [list $lane $slack]
  }
}

puts $report "\nMODE REGISTER TO MACRO ce_in"
puts $report "lane\tmacro\tstart\tslack_ps\tcycles\tdistance_um"
set worst_enable {}
foreach lane [lsort -integer [dict keys $lane_enables]] {
  dict for {macro pin} [dict get $lane_enables $lane] {
    lassign [worst_path [dict get $lane_mode_cells $lane] $pin "lane $lane macro $macro ce_in"] start end slack cycles
    if {$start eq ""} {
      continue
    }
    puts $report [format "%d\t%d\t%s\t%.1f\t%.0f\t%.0f" $lane $macro [short_name $start] $slack $cycles \
      [distance [pin_inst $start] [pin_inst $end]]]
    if {$worst_enable eq "" || $slack < [lindex $worst_enable 1]} {
      set worst_enable [list "$lane/$macro" $slack]
    }
  }
}

set prune_failures [llength $failures]
puts $report [format "\nworst flag to mode register %.1f ps (lane %s), worst mode register to ce_in %.1f ps (lane/macro %s)" \
  [lindex $worst_broadcast 1] [lindex $worst_broadcast 0] [lindex $worst_enable 1] [lindex $worst_enable 0]]
puts $report "one-cycle prune path: [expr {$prune_failures ? "MISSED" : "met"}]"
close $report

# LANE CHANNELS
# A band is the row of macros along the north or the south core edge. A lane channel is every gap between
# two neighbouring macros of a band, over the band's height.
set core [$block getCoreArea]
set band_macros {north {} south {}}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] >= [$core yMax] - $dbu} {
    dict lappend band_macros north $inst
  } elseif {[$box yMin] <= [$core yMin] + $dbu} {
    dict lappend band_macros south $inst
  }
}

set channels {}
foreach band {north south} {
  set boxes [lsort -integer -index 0 [lmap inst [dict get $band_macros $band] {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]
  }]]
  set band_lly [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set band_ury [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  dict set band_boxes $band $boxes
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    if {[lindex $right 0] - [lindex $left 2] > $dbu / 10} {
      regexp {g_lane\\?\[(\d+)} [lindex $left 4] -> lane
      lappend channels [list $band $lane [lindex $left 2] $band_lly [lindex $right 0] $band_ury]
    }
  }
}
if {[llength $channels] != 16} {
  fail "[llength $channels] lane channels found, expected 16"
}

proc over_macro {band x} {
  foreach box [dict get $::band_boxes $band] {
    if {$x >= [lindex $box 0] && $x <= [lindex $box 2]} {
      return 1
    }
  }
  return 0
}

proc channel_of {x y} {
  set x [expr {$x * $::dbu}]
  set y [expr {$y * $::dbu}]
  foreach channel $::channels {
    lassign $channel band lane llx lly urx ury
    if {$x > $llx && $x < $urx && $y > $lly && $y < $ury} {
      return $lane
    }
  }
  return ""
}

# Length of a net's wire inside lane channels, in microns.
proc channel_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set length 0
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    foreach channel $::channels {
      lassign $channel band lane llx lly urx ury
      set dx [expr {min([$shape xMax], $urx) - max([$shape xMin], $llx)}]
      set dy [expr {min([$shape yMax], $ury) - max([$shape yMin], $lly)}]
      if {$dx > 0 && $dy > 0} {
        incr length [expr {max($dx, $dy)}]
      }
    }
  }
  um $length
}

# THROUGH-BUS
# Each bit is followed from its input pin through the port and hold buffers to its stage-1 flop, and from its
# stage-2 flop through the buffers to its output pin.
set stages [dict create]
foreach inst [$block getInsts] {
  if {[regexp {u_through_bus\.stage([12])\\?\[(\d+)\\?\]} [$inst getName] -> number bit]} {
    dict set stages $number $bit $inst
  }
}
foreach number {1 2} {
  if {![dict exists $stages $number] || [dict size [dict get $stages $number]] != 257} {
    fail "stage $number of the through-bus does not hold 257 flops"
  }
}

set strips [dict create]
foreach number {1 2} {
  set region [$block findRegion stage${number}_strip]
  if {$region eq "NULL"} {
    fail "region stage${number}_strip is missing"
    continue
  }
  dict set strips $number [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
}

proc in_strip {number inst} {
  set box [$inst getBBox]
  foreach strip [dict get $::strips $number] {
    lassign $strip llx lly urx ury
    if {[$box xMin] >= $llx && [$box xMax] <= $urx && [$box yMin] >= $lly && [$box yMax] <= $ury} {
      return 1
    }
  }
  return 0
}

proc one_output {inst} {
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  expr {[llength $outputs] == 1 ? [lindex $outputs 0] : ""}
}

# Nets and buffers between a pin and its flop. Inputs go forward from the pin, outputs backward.
proc bus_path {port_name flop direction} {
  set net [[$::block findBTerm $port_name] getNet]
  set nets {}
  set cells {}
  while {[llength $nets] < 8} {
    lappend nets $net
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$direction eq "in" && ![$iterm isInputSignal]} {
        continue
      }
      if {$direction eq "out" && ![$iterm isOutputSignal]} {
        continue
      }
      if {$inst eq $flop} {
        return [list $nets $cells]
      }
      set next $inst
    }
    if {$next eq ""} {
      break
    }
    lappend cells $next
    if {$direction eq "in"} {
      set output [one_output $next]
      if {$output eq ""} {
        break
      }
      set net [$output getNet]
    } else {
      set inputs [lmap iterm [$next getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $inputs] != 1} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return {}
}

set report [open $review_dir/$stage.through_bus.rpt w]
puts $report "bit\tpin_x_um\tover_macro\tstage1_dx_um\tin_cells\tin_cells_in_channels\tin_channel_wire_um\tstage2_dx_um\tout_cells\tout_cells_in_channels\tout_channel_wire_um"
set pins_over_channels 0
set flops_outside_strips 0
set bits_with_channel_cells 0
set bits_with_channel_wire 0
set channel_wire_total 0.0
set max_dx {1 0.0 2 0.0}
for {set bit 0} {$bit <= 256} {incr bit} {
  if {$bit < 256} {
    set ports [list 1 "tb_in_data\[$bit\]" in 2 "tb_out_data\[$bit\]" out]
  } else {
    set ports {1 tb_in_valid in 2 tb_out_valid out}
  }
  set row [list $bit]
  set bit_channel_cells 0
  set bit_channel_wire 0.0
  foreach {number port_name direction} $ports {
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL" || ![dict exists $stages $number $bit]} {
      fail "through-bus bit $bit: $port_name or its stage-$number flop is missing"
      continue
    }
    set flop [dict get $stages $number $bit]
    set pin_box [$bterm getBBox]
    set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    if {$number == 1} {
      set band north
      set over [over_macro north [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
      lappend row [format %.3f $pin_x] $over
    } else {
      set over [over_macro south [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    }
    if {!$over} {
      incr pins_over_channels
    }
    if {![in_strip $number $flop]} {
      incr flops_outside_strips
    }
    set dx [expr {abs([lindex [center $flop] 0] - $pin_x)}]
    dict set max_dx $number [expr {max([dict get $max_dx $number], $dx)}]

    set path [bus_path $port_name $flop $direction]
    if {$path eq ""} {
      fail "through-bus bit $bit: no buffer chain from $port_name to its stage-$number flop"
      continue
    }
    lassign $path nets cells
    set in_channels 0
    foreach cell $cells {
      if {[channel_of {*}[center $cell]] ne ""} {
        incr in_channels
      }
    }
    set wire 0.0
    foreach net $nets {
      set wire [expr {$wire + [channel_wire $net]}]
    }
    incr bit_channel_cells $in_channels
    set bit_channel_wire [expr {$bit_channel_wire + $wire}]
    lappend row [format %.1f $dx] [llength $cells] $in_channels [format %.1f $wire]
  }
  if {$bit_channel_cells} {
    incr bits_with_channel_cells
  }
  if {$bit_channel_wire > 0} {
    incr bits_with_channel_wire
  }
  set channel_wire_total [expr {$channel_wire_total + $bit_channel_wire}]
  puts $report [join $row \t]
}

puts $report "\nlane channels: [llength $channels]"
puts $report "pins over lane channels: $pins_over_channels"
puts $report "stage flops outside their strips: $flops_outside_strips"
puts $report [format "largest distance in x from pin to flop: stage 1 %.1f um, stage 2 %.1f um" \
  [dict get $max_dx 1] [dict get $max_dx 2]]
puts $report "bits with a buffer in a lane channel: $bits_with_channel_cells"
if {$routed} {
  puts $report [format "bits with wire in a lane channel: %d, %.1f um in all" $bits_with_channel_wire $channel_wire_total]
} else {
  puts $report "wires in lane channels: not routed at this stage"
}

foreach {label from to} [list "pin to stage 1" [get_ports {tb_in_*}] "" "stage 2 to pin" "" [get_ports {tb_out_*}]] {
  set options [expr {$from ne "" ? [list -from $from] : [list -to $to]}]
  foreach delay {max min} {
    set scenes [expr {$scene_args ne "" && $delay eq "min" ? {-scenes func_fast} : $scene_args}]
    set paths [find_timing_paths {*}$options -path_delay $delay {*}$scenes -group_path_count 1]
    if {[llength $paths] == 0} {
      fail "through-bus $label: no timed $delay path"
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    puts $report [format "%s %s slack: %.1f ps" $label $check $slack]
    if {$slack < 0} {
      fail [format "through-bus %s %s slack %.1f ps" $label $check $slack]
    }
  }
}

if {$pins_over_channels} {
  fail "$pins_over_channels through-bus pins stand over lane channels"
}
if {$flops_outside_strips} {
  fail "$flops_outside_strips through-bus flops outside their strips"
}
if {$routed && $bits_with_channel_wire} {
  fail "$bits_with_channel_wire through-bus bits have wire in a lane channel"
}
close $report

if {[llength $failures]} {
  error "review of $stage failed:\n[join $failures \n]"
}
puts "Review: $stage passed, reports in $review_dir"
