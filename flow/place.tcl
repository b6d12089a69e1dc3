source $::env(FLOW_DIR)/common.tcl
read_stage 4_spares
set_dont_use $layout_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# CROWDED AREA
# The hypothesis table's lane selects, the crossbar and the release unit meet in the lower half of the middle
# region, and their east-west buses overflowed the global route there. A partial blockage holds the cell
# density down in that area during global placement. It is removed before legalization, because the tap
# cells under it would fail the placement check, and repair buffers may use the room later.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [middle_region $block] middle_lly middle_ury
set core_width [expr {[$core xMax] - [$core xMin]}]
lassign $place_crowded_span west east
set crowded_area [list \
  [expr {([$core xMin] + $west * $core_width) / double($dbu)}] \
  [expr {$middle_lly / double($dbu) + $place_crowded_rise}] \
  [expr {([$core xMin] + $east * $core_width) / double($dbu)}] \
  [expr {($middle_lly + $middle_ury) / 2.0 / $dbu}]]
set crowded_blockage [create_blockage -region $crowded_area -max_density $place_crowded_density]

# GLOBAL PLACEMENT
# Macros stay where the floorplan put them. Timing weights come from the SDC's clock, derates and budgets.
# The route checks start early, so that cells in the middle region get swollen over several rounds before
# the placement converges. The target leaves a tenth of the tracks for the scan chains, the clock tree and
# the hold buffers, which all join after placement.
global_placement -timing_driven -routability_driven -density $place_density \
  -routability_check_overflow $place_route_check_overflow -routability_target_rc_metric $place_route_target

odb::dbBlockage_destroy $crowded_blockage

# PORT BUFFERS AND REPAIR
# Setup is repaired at the real clock already here, so the clock tree stage starts from what placement can reach.
estimate_parasitics -placement
buffer_ports

# THROUGH-BUS PORT CELLS
# Each through-bus port buffer, and the inverter between a stage 2 flop and its output buffer, joins its
# stage's strip right under its pin and is kept from repair. Left to placement they sit at the end of the
# lane channel under the pin, and the bus wire then runs down a channel that the macro buses need.
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match tb_* $port]} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set net [$bterm getNet]
  set cells {}
  if {[string match tb_in_* $port]} {
    set group [$block findGroup stage1_strip]
    foreach iterm [$net getITerms] {
      lappend cells [$iterm getInst]
    }
  } else {
    set group [$block findGroup stage2_strip]
    set buffer [[$net getFirstOutput] getInst]
    lappend cells $buffer
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match INV* [[[$driver getInst] getMaster] getName]]} {
          lappend cells [$driver getInst]
        }
      }
    }
  }
  set strip_box [lindex [[$group getRegion] getBoundaries] 0]
  foreach inst $cells {
    if {[[$inst getMaster] isBlock] || [regexp {u_through_bus} [$inst getName]]} {
      continue
    }
    $group addInst $inst
    $inst setLocation $pin_x [expr {([$strip_box yMin] + [$strip_box yMax]) / 2}]
    $inst setPlacementStatus PLACED
    set_dont_touch [get_cells [$inst getName]]
  }
}

repair_design
repair_timing -setup -setup_margin 0

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $out/5_place
report_worst_slack -max > $reports.slack.rpt
report_tns >> $reports.slack.rpt
report_worst_slack -min >> $reports.slack.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap input fanout} -digits 1 > $reports.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.rpt
report_design_area > $reports.area.rpt
stage_hook place_report

write_stage 5_place
