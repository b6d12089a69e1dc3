source $::env(FLOW_DIR)/common.tcl
read_stage 4_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

# FREE SITES
# Each row segment keeps the spans that taps, end caps, the through-bus strips and the blockages already take. Spares go
# only onto free sites, so they are legal as placed and never move afterwards.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  lappend segments [dict create row $row x1 [$box xMin] x2 [$box xMax] y [$box yMin] \
    step [$site getWidth] height [$site getHeight] orient [$row getOrient] taken {}]
}
set row_height [dict get [lindex $segments 0] height]

set blocked {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc segment_index {y} {
  global segment_at_y segments
  if {![info exists segment_at_y]} {
    for {set index 0} {$index < [llength $segments]} {incr index} {
      dict lappend segment_at_y [dict get [lindex $segments $index] y] $index
    }
  }
  if {[dict exists $segment_at_y $y]} {
    return [dict get $segment_at_y $y]
  }
  return {}
}

for {set index 0} {$index < [llength $segments]} {incr index} {
  set segment [lindex $segments $index]
  set taken {}
  set y1 [dict get $segment y]
  set y2 [expr {$y1 + $row_height}]
  foreach box $blocked {
    lassign $box bx1 by1 bx2 by2
    if {$by1 < $y2 && $by2 > $y1 && $bx1 < [dict get $segment x2] && $bx2 > [dict get $segment x1]} {
      lappend taken [list $bx1 $bx2]
    }
  }
  dict set segment taken $taken
  lset segments $index $segment
}

# The free site nearest to a point for a cell of the given width, as {distance segment x}, or {} if none.
proc nearest_site {x y width radius} {
  global segments row_height
  set best {}
  set core_y [$::core yMin]
  set base_y [expr {$core_y + (($y - $core_y) / $row_height) * $row_height}]
  for {set offset 0} {$offset * $row_height <= $radius} {incr offset} {
    foreach row_y [lsort -unique [list [expr {$base_y - $offset * $row_height}] [expr {$base_y + $offset * $row_height}]]] {
      foreach index [segment_index $row_y] {
        set segment [lindex $segments $index]
        set step [dict get $segment step]
        set origin [dict get $segment x1]
        set limit [expr {[dict get $segment x2] - $width}]
        set gaps [list [list $origin [dict get $segment x2]]]
        foreach span [lsort -integer -index 0 [dict get $segment taken]] {
          lassign $span tx1 tx2
          set next {}
          foreach gap $gaps {
            lassign $gap gx1 gx2
            if {$tx2 <= $gx1 || $tx1 >= $gx2} {
              lappend next $gap
              continue
            }
            if {$tx1 > $gx1} {
              lappend next [list $gx1 $tx1]
            }
            if {$tx2 < $gx2} {
              lappend next [list $tx2 $gx2]
            }
          }
          set gaps $next
        }
        foreach gap $gaps {
          lassign $gap gx1 gx2
          set first [expr {$origin + (($gx1 - $origin + $step - 1) / $step) * $step}]
          set last [expr {$origin + (($gx2 - $width - $origin) / $step) * $step}]
          if {$last < $first} {
            continue
          }
          set want [expr {$origin + round(($x - $width / 2.0 - $origin) / double($step)) * $step}]
          set site_x [expr {min(max($want, $first), $last)}]
          set distance [expr {abs($site_x + $width / 2.0 - $x) + abs($row_y + $row_height / 2.0 - $y)}]
          if {$distance <= $radius && ($best eq "" || $distance < [lindex $best 0])} {
            set best [list $distance $index $site_x]
          }
        }
      }
    }
  }
  return $best
}

proc take_site {index x width} {
  global segments
  set segment [lindex $segments $index]
  dict lappend segment taken [list $x [expr {$x + $width}]]
  lset segments $index $segment
}

# CLUSTER POINTS
# A regular grid over the middle region, where the hypothesis table, the release unit, the crossbar and the
# ingress sit, one point at the control end of every lane channel, where the lane's write enables and
# selects are, and one at each end of both bands. Points that fall on a macro or a strip find no free sites
# and are dropped.
lassign [middle_region $block] middle_lly middle_ury
lassign $spare_pitch pitch_x pitch_y
set points {}
set columns [expr {int([um [expr {[$core xMax] - [$core xMin]}]] / $pitch_x) + 1}]
set margin_x [expr {([um [expr {[$core xMax] - [$core xMin]}]] - ($columns - 1) * $pitch_x) / 2.0}]
set rows [expr {int([um [expr {$middle_ury - $middle_lly}]] / $pitch_y) + 1}]
set margin_y [expr {([um [expr {$middle_ury - $middle_lly}]] - ($rows - 1) * $pitch_y) / 2.0}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend points [list grid [expr {[um [$core xMin]] + $margin_x + $column * $pitch_x}] \
      [expr {[um $middle_lly] + $margin_y + $row * $pitch_y}]]
  }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {g_lane} [$inst getName]] || [$inst getOrient] ni {R0 MX}} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {[um [$box xMin]] - $lane_channel_min / 2.0}]
  if {[$inst getOrient] eq "R0"} {
    set y [expr {[um [$box yMax]] - $spare_lane_inset}]
  } else {
    set y [expr {[um [$box yMin]] + $spare_lane_inset}]
  }
  lappend points [list lane $x $y]
  lappend band_points($y) [um [$box xMin]]
}

# BAND ENDS
# Between the core edge and the outer macro of each band, halfway from the band's lane points to the core edge.
set macro_xs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_lane} [$inst getName]]} {
    lappend macro_xs [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]
  }
}
set west_end [expr {([um [$core xMin]] + [tcl::mathfunc::min {*}$macro_xs]) / 2.0}]
set east_end [expr {([um [$core xMax]] + [tcl::mathfunc::max {*}$macro_xs]) / 2.0}]
foreach lane_y [array names band_points] {
  if {$lane_y < [um [expr {($middle_lly + $middle_ury) / 2}]]} {
    set y [expr {($lane_y + [um [$core yMin]]) / 2.0}]
  } else {
    set y [expr {($lane_y + [um [$core yMax]]) / 2.0}]
  }
  lappend points [list band_end $west_end $y] [list band_end $east_end $y]
}

# CLUSTERS
# Every cluster holds the gate mix, one scan flop on the core clock and two tie cells that hold all spare
# inputs low. Clusters in the ring area hold a second flop on the ring clock. The flops take the domain's
# clock net and scan_en, so the tree and the chains take them in like any other flop. Their data input is
# tied, so a flop that an ECO takes stays on its chain. Gates and ties are kept from repair, while the flops
# stay free for the tree builder.
set clock_net [[$block findBTerm clk] getNet]
set ring_clock_net [[$block findBTerm ring_clk] getNet]
set scan_enable [$block findNet scan_en]
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
lassign $spare_ring_area ring_x1 ring_y1 ring_x2 ring_y2

proc spare_master {kind} {
  set master [$::db findMaster ${kind}_ASAP7_75t_$::spare_flavour]
  if {$master eq "NULL"} {
    error "no master for spare $kind"
  }
  return $master
}

set report [open $out/4_spares.rpt w]
puts $report "cluster\tkind\tx_um\ty_um\tcells\tflops"
set cluster 0
set spare_total 0
set flop_total 0
set gate_total 0
set cluster_places {}
foreach point $points {
  lassign $point point_kind x y
  set cells {}
  for {set copy 0} {$copy < 2} {incr copy} {
    lappend cells [list tie_$copy TIELOx1]
  }
  set flops [list [list ff_clk SDFHx1 $clock_net]]
  set x_share [expr {($x - [um [$core xMin]]) / $core_width}]
  set y_share [expr {($y - [um [$core yMin]]) / $core_height}]
  if {$x_share >= $ring_x1 && $x_share <= $ring_x2 && $y_share >= $ring_y1 && $y_share <= $ring_y2} {
    lappend flops [list ff_ring SDFHx1 $ring_clock_net]
  }
  foreach flop $flops {
    lappend cells [lrange $flop 0 1]
  }
  foreach {gate count} $spare_mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells [list [string tolower $gate]_$copy $gate]
    }
  }

  # Trial first, so that a cluster that does not fit within its radius takes nothing.
  set saved $segments
  set places {}
  foreach cell $cells {
    set width [[spare_master [lindex $cell 1]] getWidth]
    set site [nearest_site [dbu $x] [dbu $y] $width [dbu $spare_radius]]
    if {$site eq ""} {
      set places {}
      break
    }
    lassign $site distance index site_x
    take_site $index $site_x $width
    lappend places [list $cell $index $site_x]
  }
  if {$places eq ""} {
    set segments $saved
    continue
  }

  set ties {}
  set tie_loads {}
  set flop_count 0
  foreach place $places {
    lassign $place cell index site_x
    lassign $cell suffix kind
    set segment [lindex $segments $index]
    set inst [odb::dbInst_create $block [spare_master $kind] "spare_${cluster}_$suffix"]
    $inst setOrient [dict get $segment orient]
    $inst setLocation $site_x [dict get $segment y]
    $inst setPlacementStatus FIRM
    if {[string match tie_* $suffix]} {
      set net [odb::dbNet_create $block "spare_${cluster}_${suffix}_low"]
      [$inst findITerm L] connect $net
      lappend ties $net
      lappend tie_loads 0
      $inst setDoNotTouch 1
      continue
    }
    set inputs {}
    if {[string match ff_* $suffix]} {
      set clock [lindex [lsearch -inline -index 0 $flops $suffix] 2]
      [$inst findITerm CLK] connect $clock
      [$inst findITerm SE] connect $scan_enable
      set inputs {D SI}
      incr flop_count
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs [[$iterm getMTerm] getName]
        }
      }
      incr gate_total
    }
    foreach pin $inputs {
      set tie [expr {[lindex $tie_loads 0] <= [lindex $tie_loads 1] ? 0 : 1}]
      [$inst findITerm $pin] connect [lindex $ties $tie]
      lset tie_loads $tie [expr {[lindex $tie_loads $tie] + 1}]
    }
    if {![string match ff_* $suffix]} {
      $inst setDoNotTouch 1
    }
  }
  puts $report [format "%d\t%s\t%.1f\t%.1f\t%d\t%d" $cluster $point_kind $x $y [llength $places] $flop_count]
  lappend cluster_places [list [dbu $x] [dbu $y] [expr {[llength $places] - 2 - $flop_count}] $flop_count]
  incr spare_total [llength $places]
  incr flop_total $flop_count
  incr cluster
}
global_connect

# REACH
# For sample points on every eighth row, the spare gates within the reach radius and the nearest spare flop,
# counted by cluster. The smallest count and the largest distance are the pool's guarantee.
set fewest_gates ""
set farthest_flop 0
set samples 0
set sample_step [dbu $spare_sample_step]
set reach [dbu $spare_reach]
foreach segment $segments {
  set y [dict get $segment y]
  if {(($y - [$core yMin]) / $row_height) % 8 != 0} {
    continue
  }
  for {set x [dict get $segment x1]} {$x < [dict get $segment x2]} {incr x $sample_step} {
    set gates 0
    set nearest ""
    foreach place $cluster_places {
      lassign $place cluster_x cluster_y cluster_gates cluster_flops
      set distance [expr {abs($cluster_x - $x) + abs($cluster_y - $y)}]
      if {$distance <= $reach} {
        incr gates $cluster_gates
      }
      if {$cluster_flops > 0 && ($nearest eq "" || $distance < $nearest)} {
        set nearest $distance
      }
    }
    if {$fewest_gates eq "" || $gates < $fewest_gates} {
      set fewest_gates $gates
      set fewest_at [list [um $x] [um $y]]
    }
    set farthest_flop [expr {max($farthest_flop, $nearest)}]
    incr samples
  }
}
puts $report [format "clusters %d, spare cells %d, spare flops %d, spare gates %d" \
  $cluster $spare_total $flop_total $gate_total]
puts $report [format "reach %.0f um: at least %d spare gates from every one of %d sample points (fewest at %.1f %.1f um), nearest spare flop at most %.1f um" \
  $spare_reach $fewest_gates $samples {*}$fewest_at [um $farthest_flop]]
close $report
puts "Spares: $cluster clusters, $spare_total cells, $flop_total flops"

write_stage 4_spares
