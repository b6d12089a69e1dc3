source $::env(FLOW_DIR)/common.tcl
read_stage 8_grt
set_dont_use $layout_dont_use
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/clock_report.tcl

# PIN ACCESS
# The access points of every instance pin, macro pins included, are counted before routing. The stage stops
# here if a pin has none.
tee -file $out/9_route.pin_access.rpt {pin_access}

# The router's summary counts only standard-cell pins without access, so the macro pins are listed
# below it, one row a macro, with a total that must be 0.
set block [ord::get_db_block]
set report [open $out/9_route.pin_access.rpt a]
puts $report "\nmacro\tsignal_pins\twithout_access"
set macro_pins_without_access 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set pins 0
  set without 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    incr pins
    if {[$iterm getPrefAccessPoints] in {"" NULL}} {
      incr without
    }
  }
  puts $report "[$inst getName]\t$pins\t$without"
  incr macro_pins_without_access $without
}
puts $report "macro_pins_without_access $macro_pins_without_access"
close $report

# DETAILED ROUTE
stage_hook route
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $out/9_route.drc.rpt
set violations [detailed_route_num_drvs]
puts "Route: $violations violations left"

# A failed route is kept under another name, so that no later stage takes it up.
if {$violations > 0 || $macro_pins_without_access > 0} {
  write_db $out/9_route.failed.odb
  write_def $out/9_route.failed.def
  error "$violations routing violations ($out/9_route.drc.rpt), $macro_pins_without_access macro pins without access"
}

# The database and DEF are written before extraction, which drops the router's patches.
write_stage 9_route

# REPORTS
read_extraction 9_route
report_scenes 9_route
report_clock_tree 9_route
report_wire_length -summary > $out/9_route.wire.rpt
