source $::env(FLOW_DIR)/synth.tcl
set out $::env(OUT_DIR)

set_thread_count $::env(THREADS)
foreach lib $synth_libs {
  read_liberty $lib
}
set_dont_use $synth_dont_use

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that sign-off's RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $synth_top {*}$synth_rtl
read_sdc -read_dir /opt/signoff $synth_sdc

synthesize -effort medium

report_results > $out/1_synth_results.rpt
report_cell_usage -flat > $out/1_synth_cells.rpt
report_estimate -path_count 4 > $out/1_synth_estimate.rpt
write_netlist $out/1_synth.v
