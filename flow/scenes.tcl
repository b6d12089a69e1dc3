# SCENES
# Setup and hold are repaired on four scenes at once: the functional and the shift constraints, each at
# the slow corner and the fast one. The slow libraries come from common.tcl, the fast ones are read here.
foreach file [library_files FF] {
  if {![string match *$macro_master.lib $file]} {
    read_liberty $file
  }
}

# Every stage that sources this file runs behind the clock tree. With clock_tree_built set, the SDC procedure
# for port budgets takes its reference from the tree's arrivals, and the clocks are propagated in both modes.
proc read_modes {} {
  read_sdc -mode func $::env(SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach mode {func shift} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
    set_mode func
  }
}

read_modes
define_scene func_slow -mode func -liberty [library_files SS]
define_scene func_fast -mode func -liberty [library_files FF]
define_scene shift_slow -mode shift -liberty [library_files SS]
define_scene shift_fast -mode shift -liberty [library_files FF]
set_mode func

# STAGE REPORTS
# The totals cover every scene, and the tables below them split the worst slack by scene and path group.
proc report_scenes {stage} {
  set reports $::out/$stage
  report_worst_slack -max > $reports.slack.rpt
  report_tns >> $reports.slack.rpt
  report_worst_slack -min >> $reports.slack.rpt
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach {delay check} {max setup min hold} {
      set file [open $reports.slack.rpt a]
      puts $file "\n$scene $check"
      close $file
      report_checks -path_delay $delay -scenes $scene -format slack_only >> $reports.slack.rpt
    }
  }
  report_checks -path_delay max -scenes func_slow -group_path_count 20 -fields {slew cap input fanout} -digits 1 > $reports.setup.rpt
  report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 10 -digits 1 > $reports.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.rpt
  report_design_area > $reports.area.rpt
}

# EXTRACTED WIRES
# The extraction reaches the timer through a SPEF, read once for every scene, so that the fast scenes
# do not keep the slow corner's wires.
proc read_extraction {stage} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::out/$stage.spef
  read_stage_spef $stage
}

proc read_stage_spef {stage} {
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    read_spef -corner $scene $::out/$stage.spef
  }
}
