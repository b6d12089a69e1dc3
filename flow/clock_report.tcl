# CLOCK TREE REPORT
# Insertion delay and spread of each clock at both corners, from the rising-edge arrival at every register
# clock pin and at every macro clock pin. An arrival counts midway between its early and late value, so the
# derates widen no spread. Macros are listed apart, against the mean of the registers that they share a tree with.
proc clock_arrivals {scene clock pins} {
  set values {}
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend values [expr {($early + $late) / 2.0}]
    }
  }
  return $values
}

proc report_clock_tree {stage} {
  set macros [get_cells -filter "ref_name == $::macro_master" *]
  set macro_pins [get_pins -of_objects $macros -filter "name == clk"]
  set report [open $::out/$stage.clock.rpt w]
  puts $report "scene\tclock\tsinks\tpins\tmin_ps\tmean_ps\tmax_ps\tspread_ps"
  foreach scene {func_slow func_fast} {
    foreach clock {clk ring_clk} {
      set registers {}
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
          lappend registers $pin
        }
      }
      set mean 0
      foreach {kind pins} [list registers $registers macros $macro_pins] {
        set values [clock_arrivals $scene $clock $pins]
        if {![llength $values]} {
          continue
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        if {$kind eq "registers"} {
          set mean $average
        }
        puts $report [format "%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f" $scene $clock $kind [llength $values] \
          $low $average $high [expr {$high - $low}]]
        if {$kind eq "macros"} {
          puts $report [format "%s\t%s\tmacros_to_register_mean\t%d\t%.1f\t\t%.1f\t" $scene $clock [llength $values] \
            [expr {$low - $mean}] [expr {$high - $mean}]]
        }
      }
    }
  }
  close $report
}
