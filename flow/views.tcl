source $::env(FLOW_DIR)/settings.tcl
set platform_dir $::env(PLATFORM_DIR)
set out $::env(OUT_DIR)
set views $out/views
set_thread_count $::env(THREADS)
file mkdir $views

# Each corner's Liberty view is written in a session of its own with only that corner's libraries loaded,
# because with both loaded the fast view takes the slow clock-to-output and hides hold misses at the top.
# The abstract and the SDC come from a first session at the slow corner.
set step $::env(VIEW_STEP)
set corner [expr {$step eq "abstract" ? "SS" : $step}]
set corner_name [string tolower $corner]
read_db $out/10_final.odb
source $::env(FLOW_DIR)/procs.tcl
foreach file [library_files $corner] {
  read_liberty $file
}
source $platform_dir/setRC.tcl

# CONSTRAINTS
# The functional SDC is written out with its port budgets resolved against the built tree. The timing
# model reads a copy without the driving cells, which would otherwise add the port driver's delay to every arc.
set ::clock_tree_built 1
if {$step eq "abstract"} {
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc -digits 3 $views/scmb.sdc
  write_abstract_lef -bloat_occupied_layers $views/scmb.lef
  exit
}
set sdc_in [open $views/scmb.sdc]
set sdc_out [open $views/scmb_model_$corner_name.sdc w]
foreach line [split [read $sdc_in] \n] {
  if {![string match "set_driving_cell*" $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $views/scmb_model_$corner_name.sdc
set_propagated_clock [all_clocks]

# TIMING MODEL
read_spef $out/10_final.spef
write_timing_model -library_name scmb_$corner_name $views/scmb_$corner_name.lib
