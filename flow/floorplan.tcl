source $::env(FLOW_DIR)/common.tcl

read_verilog $out/1_synth.v
link_design scmb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $layout_dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

# AREA
# The core is sized for the netlist after the scan swap, so every DFFHQN counts at its SDFH size.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive tag]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$tag]
    set area [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

foreach lib [$db getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} {
    break
  }
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {ceil(sqrt($core_target / $core_aspect) / (2 * $site_width)) * 2 * $site_width}]
set core_height [expr {ceil($core_aspect * $core_width / (2 * $row_height)) * 2 * $row_height}]

# The outline was fixed at RTL freeze from that netlist's area, so later netlists keep it.
if {[info exists core_fixed_size]} {
  lassign $core_fixed_size core_width core_height
}
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_urx + $core_margin}] [expr {$core_ury + $core_margin}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl

# The core is snapped to the placement grid, so its edges are read back.
set core_box [$block getCoreArea]
set core_llx [um [$core_box xMin]]
set core_lly [um [$core_box yMin]]
set core_urx [um [$core_box xMax]]
set core_ury [um [$core_box yMax]]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
puts [format "Floorplan: core %.3f x %.3f um after snapping, utilization %.1f%%" $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MACRO GROUPS
# Lane macros are found by their lane index, buffer macros by the buffer instance, each sorted by name.
set lane_macros [dict create]
set buffer_macros {}
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
    dict lappend lane_macros $lane $name
  } elseif {[string match *u_buffer* $name]} {
    lappend buffer_macros $name
  } else {
    error "macro $name belongs to no lane and not to the buffer"
  }
}
set lanes [lsort -integer [dict keys $lane_macros]]
set lane_count [llength $lanes]
if {[llength $buffer_macros] != 4} {
  error "expected four buffer macros, found [llength $buffer_macros]"
}
dict for {lane names} $lane_macros {
  if {[llength $names] != 2} {
    error "lane $lane has [llength $names] macros, expected two"
  }
}

set macro [$db findMaster $macro_master]
set macro_width [um [$macro getWidth]]
set macro_height [um [$macro getHeight]]

# BANDS
# Eight lanes a band if that leaves the band ends free, else seven and the rest in the middle region.
set pair_width [expr {2 * $macro_width}]
set band_lanes [expr {$lane_count / 2}]
set free_width [expr {$core_width - 2 * $band_end_min}]
if {$band_lanes * ($pair_width + $lane_channel_min) > $free_width} {
  incr band_lanes -1
}
set channel [expr {min($lane_channel_max, $free_width / $band_lanes - $pair_width)}]
if {$channel < $lane_channel_min} {
  error [format "core %.2f um wide holds no band of %d lanes" $core_width $band_lanes]
}
set lane_pitch [expr {$pair_width + $channel}]
set band_x0 [expr {$core_llx + ($core_width - $band_lanes * $lane_pitch) / 2}]
puts [format "Floorplan: %d lanes a band, channel %.2f um, band ends %.2f um" \
  $band_lanes $channel [expr {$band_x0 - $core_llx}]]

# A mirrored macro is moved onto the M4 track grid by up to one pitch, so a north-band macro
# that lands past the core edge is placed again one pitch lower.
proc place_on_track {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set inst [[ord::get_db_block] findInst $name]
  if {[um [[$inst getBBox] yMax]] > $::core_ury + 1e-6} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x [expr {$y - 0.048}]] -orientation $orient
  }
}

proc place_pair {names x y left_orient right_orient} {
  set names [lsort $names]
  place_on_track [lindex $names 0] $x $y $left_orient
  set right_x [expr {$x + $::macro_width + $::channel}]
  place_on_track [lindex $names 1] $right_x $y $right_orient
}

set south_y $core_lly
set north_y [expr {$core_ury - $macro_height}]
for {set slot 0} {$slot < $band_lanes} {incr slot} {
  set x [expr {$band_x0 + $slot * $lane_pitch}]
  place_pair [dict get $lane_macros [lindex $lanes $slot]] $x $south_y MY R0
  place_pair [dict get $lane_macros [lindex $lanes [expr {$band_lanes + $slot}]]] $x $north_y R180 MX
}

# MIDDLE REGION
# Two facing pairs of buffer macros at the west end, then any lanes that the bands could not hold.
set middle_lly [expr {$south_y + $macro_height + $macro_halo}]
set middle_ury [expr {$north_y - $macro_halo}]
set middle_y [expr {($middle_lly + $middle_ury - $macro_height) / 2}]
set x [expr {$core_llx + $buffer_west_gap}]
set buffer_macros [lsort $buffer_macros]
foreach pair {0 1} {
  place_pair [lrange $buffer_macros [expr {2 * $pair}] [expr {2 * $pair + 1}]] $x $middle_y MY R0
  set x [expr {$x + $lane_pitch}]
}
foreach lane [lrange $lanes [expr {2 * $band_lanes}] end] {
  set x [expr {$x + $middle_macro_gap}]
  place_pair [dict get $lane_macros $lane] $x $middle_y MY R0
  set x [expr {$x + $lane_pitch}]
}

# HALOS
foreach inst $macros {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# TAPS
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# THROUGH-BUS PINS
# Pins stand over the north band's macros only, so no bus wire runs down a lane channel.
set span_llx [expr {$core_llx + (1 - $through_bus_span) / 2 * $core_width}]
set span_urx [expr {$core_urx - (1 - $through_bus_span) / 2 * $core_width}]
set intervals {}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] llx lly urx ury
  if {[um $lly] < $north_y - 0.5} {
    continue
  }
  set left [expr {max([um $llx] + $through_bus_pin_inset, $span_llx)}]
  set right [expr {min([um $urx] - $through_bus_pin_inset, $span_urx)}]
  if {$right > $left} {
    lappend intervals [list $left $right]
  }
}
set intervals [lsort -real -index 0 $intervals]
set bus_pins {}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend bus_pins "tb_in_data\[$bit\]" "tb_out_data\[$bit\]"
}
lappend bus_pins tb_in_valid tb_out_valid
set usable 0.0
foreach interval $intervals {
  set usable [expr {$usable + [lindex $interval 1] - [lindex $interval 0]}]
}
set bus_count [expr {[llength $bus_pins] / 2}]
set bus_step [expr {$usable / $bus_count}]
set m5_pitch 0.048
set die_ury [expr {$core_ury + $core_margin}]
set position [expr {$bus_step / 2}]
set bus_x {}
foreach {in_pin out_pin} $bus_pins {
  set offset $position
  foreach interval $intervals {
    lassign $interval left right
    if {$offset < $right - $left} {
      break
    }
    set offset [expr {$offset - ($right - $left)}]
  }
  set x [expr {0.012 + round(($left + $offset - 0.012) / $m5_pitch) * $m5_pitch}]
  lappend bus_x $x
  place_pin -pin_name $in_pin -layer M5 -location [list $x $die_ury] -pin_size {0.024 0.4} -force_to_die_boundary
  place_pin -pin_name $out_pin -layer M5 -location [list $x 0] -pin_size {0.024 0.4} -force_to_die_boundary
  set position [expr {$position + $bus_step}]
}
puts [format "Floorplan: through-bus pins from x %.3f to %.3f, %.3f um apart" \
  [lindex $bus_x 0] [lindex $bus_x end] $bus_step]

# OTHER PINS
# West and east pins stay within the middle region, clear of the bands.
set west_pins {}
set east_pins {}
foreach port [get_ports *] {
  set name [get_property $port name]
  if {[string match tb_* $name]} {
    continue
  } elseif {[string match dec_* $name]} {
    lappend east_pins $name
  } else {
    lappend west_pins $name
  }
}
set_io_pin_constraint -pin_names $west_pins -region left:$middle_lly-$middle_ury
set_io_pin_constraint -pin_names $east_pins -region right:$middle_lly-$middle_ury
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192

# THROUGH-BUS STRIPS
# Stage 1 sits under the north band and stage 2 over the south band, both fenced under the pins.
set strip_height [expr {$through_bus_strip_rows * $row_height}]
set strip_llx [expr {[lindex $bus_x 0] - 2.0}]
set strip_urx [expr {[lindex $bus_x end] + 2.0}]
set strip_top_lly [expr {floor(($middle_ury - $strip_height) / $row_height) * $row_height}]
set strip_bottom_lly [expr {ceil($middle_lly / $row_height) * $row_height}]
foreach {stage lly} [list stage1 $strip_top_lly stage2 $strip_bottom_lly] {
  set region [odb::dbRegion_create $block ${stage}_strip]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $strip_llx] [dbu $lly] [dbu $strip_urx] [dbu [expr {$lly + $strip_height}]]
  set group [odb::dbGroup_create $region ${stage}_strip]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp "u_through_bus\[./\]$stage" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "Floorplan: $members cells in the $stage strip"
}

# ECO ROOM
# The control end of every lane channel is kept partly free for the write-enable change of Rev B.
# The blockage stops short of the end caps, which the legalizer would otherwise report as blocked.
set endcap_width [um [[$db findMaster TAPCELL_ASAP7_75t_R] getWidth]]
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {g_lane} $name] || [$inst getOrient] ni {R0 MX}} {
    continue
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] llx lly urx ury
  set x2 [expr {[um $llx] - $macro_halo - 2 * $endcap_width}]
  set x1 [expr {[um $llx] - $channel + $macro_halo + 2 * $endcap_width}]
  if {[$inst getOrient] eq "R0"} {
    set y2 [um $ury]
    set y1 [expr {$y2 - $eco_room_height}]
  } else {
    set y1 [um $lly]
    set y2 [expr {$y1 + $eco_room_height}]
  }
  create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $eco_room_density
}

write_stage 2_floorplan
