source $::env(FLOW_DIR)/common.tcl
read_stage 9_eco
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/clock_report.tcl

# FILLERS AND SUPPLIES
# Decaps stay out, because a decap placed beside finished wires can break spacing.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
write_stage 10_final

# NETLIST
# Taps and fillers have no function and no simulation model, so the netlist leaves them out.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $out/10_final.v

# REPORTS
read_extraction 10_final
report_scenes 10_final
report_clock_tree 10_final
