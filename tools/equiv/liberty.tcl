# The libraries of synthesis, for the layout proof, which needs no synthesis run.
source $::env(FLOW_DIR)/synth.tcl
set liberty_list [open [lindex $argv 0] w]
puts $liberty_list [join $synth_libs \n]
close $liberty_list
