source $::env(FLOW_DIR)/common.tcl
read_stage 6_stitch
set_dont_use $layout_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# MACRO CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own, clocked well before their registers, so
# their clock pins leave the net for the build and join the register tree afterwards.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set pin [$inst findITerm clk]
  set registers {}
  foreach iterm [[$pin getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      lappend registers [$iterm getInst]
    }
  }
  if {[llength $registers]} {
    dict set macro_clocks $inst $registers
    $pin disconnect
  }
}
puts "Clock tree: [dict size $macro_clocks] macro clock pins taken off for the build"

# TREE
# Clock wires are estimated on M5, where the tree is routed, in place of the platform's default layer.
# The bound on skew is an option of the tree builder, so the tool layer gives it.
set_wire_rc -clock -layer M5
set clock_tree_options {}
stage_hook cts
clock_tree_synthesis {*}$clock_tree_options

# Each macro gets a buffer of its own, a copy of the nearest leaf buffer of its registers driven from the
# same parent net, so the macro sits at the depth of its registers and no leaf carries the macro pin's load.
proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set macro_index 0
dict for {inst registers} $macro_clocks {
  set pin [$inst findITerm clk]
  lassign [center [$pin getBBox]] pin_x pin_y
  set leaf_driver ""
  set best_distance {}
  foreach register $registers {
    foreach iterm [[[$register findITerm CLK] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      lassign [center [[$iterm getInst] getBBox]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$leaf_driver eq "" || $distance < $best_distance} {
        set leaf_driver [$iterm getInst]
        set best_distance $distance
      }
    }
  }

  set parent_pin [$leaf_driver findITerm A]
  if {$parent_pin eq "NULL"} {
    $pin connect [[[lindex $registers 0] findITerm CLK] getNet]
    puts "Clock tree: [$inst getName]/clk on the output of [$leaf_driver getName]"
    continue
  }
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "clkbuf_macro_$macro_index"]
  set net [odb::dbNet_create $block "clknet_macro_$macro_index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$parent_pin getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "Clock tree: [$inst getName]/clk on [$buffer getName], a copy of [$leaf_driver getName]"
  incr macro_index
}

# CONSTRAINTS ON THE BUILT TREE
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/clock_report.tcl
estimate_parasitics -placement

# REPAIR
# Hold is repaired on all four scenes with a margin that the fast corner needs after routing.
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10

detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_scenes 7_cts
report_clock_tree 7_cts
report_cts -out_file $out/7_cts.tree.rpt

write_stage 7_cts
