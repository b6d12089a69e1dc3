# SCAN ENABLE IN MODE SHIFT
# The paths from scan_en to the scan flops and the clock gates, timed with the shift constraints on the final
# layout: setup at SS and hold at FF, each corner in a session of its own with only its libraries and the
# layout's parasitics. For each budget clock and capture clock the report gives the worst slack, the worst
# path and the number of endpoints. A pair without a path fails, because the constraints then leave scan_en
# untimed there.
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/procs.tcl
set platform_dir $::env(PLATFORM_DIR)
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

set corner $::env(SCAN_ENABLE_CORNER)
set check [dict get {SS max FF min} $corner]
set name [dict get {max setup min hold} $check]
set report $out/scan_enable.[string tolower $corner].rpt

read_db $out/10_final.odb
foreach file [library_files $corner] {
  read_liberty $file
}
read_spef $out/10_final.spef
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
# The SPEF is read again after the constraints, whose loads are otherwise timed without the wires.
read_spef $out/10_final.spef

set gates [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == SE"]
set failures {}
set lines {}
foreach budget {clk ring_clk} {
  foreach capture {clk ring_clk} {
    set paths [find_timing_paths -path_delay $check -from [get_clocks $budget] -through [get_ports scan_en] \
                 -to [get_clocks $capture] -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $paths]} {
      lappend failures "no $name path from scan_en against $budget to a $capture register"
      continue
    }
    set worst [lindex $paths 0]
    foreach path $paths {
      if {[get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    lappend lines [format "%-4s %-5s budget %-8s capture %-8s endpoints %6d  worst %8.1f ps at %s" $corner $name \
                     $budget $capture [llength $paths] [get_property $worst slack] \
                     [get_full_name [get_property $worst endpoint]]]
  }
}
set gate_paths [find_timing_paths -path_delay $check -through [get_ports scan_en] -to $gates \
                  -group_path_count 1000 -endpoint_path_count 1]
if {[llength $gate_paths] != [llength $gates]} {
  lappend failures "[llength $gate_paths] of [llength $gates] clock gates have a $name path from scan_en"
} else {
  set least [tcl::mathfunc::min {*}[lmap path $gate_paths {get_property $path slack}]]
  lappend lines [format "%-4s %-5s clock gates %d of %d timed, worst %8.1f ps" $corner $name [llength $gate_paths] \
                   [llength $gates] $least]
}

set file [open $report w]
foreach line $lines {
  puts $file $line
}
foreach failure $failures {
  puts $file "FAIL $failure"
}
puts $file ""
close $file
report_checks -path_delay $check -through [get_ports scan_en] -format full_clock_expanded -digits 1 >> $report
foreach line [concat $lines [lmap failure $failures {string cat "FAIL " $failure}]] {
  puts $line
}
if {[llength $failures]} {
  error "scan_en is not timed in mode shift on every pair of clocks"
}
