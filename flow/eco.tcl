source $::env(FLOW_DIR)/common.tcl
read_stage 9_route
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/clock_report.tcl
read_stage_spef 9_route

# TIMING ECO
# Logic cells on the paths that end under the margin at the slow corner take their SLVT twin. The twin has
# the same footprint and pin shapes, so the routed wires stay as they are. Registers and clock tree cells
# keep their flavour, so that no clock arrival and no hold path through a launching register moves.
set eco_swaps {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set swapped 0
  foreach path [find_timing_paths -path_delay max -scenes func_slow -slack_max $eco_setup_margin \
                  -group_path_count $eco_path_count -endpoint_path_count 1 -sort_by_slack] {
    foreach point [get_property $path points] {
      set cell [get_cells -of_objects [get_property $point pin]]
      set master [get_property $cell ref_name]
      if {![regexp {^(.+)_ASAP7_75t_[LR]$} $master -> base] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} {
        continue
      }
      set instance [get_full_name $cell]
      if {[lsearch -exact $eco_swaps $instance] >= 0} {
        continue
      }
      # Cells kept from repair refuse the swap and keep their flavour.
      if {![catch {replace_cell $cell ${base}_ASAP7_75t_SL} done] && $done} {
        lappend eco_swaps $instance
        incr swapped
      }
    }
  }
  puts "Timing ECO round $round: $swapped cells to SLVT, worst setup [format %.2f [worst_slack -max]] ps"
  if {!$swapped} {
    break
  }
}
puts "Timing ECO: [llength $eco_swaps] cells to SLVT in all"
set file [open $out/9_eco.cells.rpt w]
puts $file [join $eco_swaps \n]
close $file

# REPORTS
report_scenes 9_eco
write_stage 9_eco
