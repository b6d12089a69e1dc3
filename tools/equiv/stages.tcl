# The synthesis script is sourced unchanged, with synthesize wrapped so that it also writes its
# inner stages. The stages leave the netlist as it was, so they guide the proof of the placed one.
rename synthesize synthesize_netlist
proc synthesize {args} {
  synthesize_netlist {*}$args -stages $::env(STAGES_DIR)
}
source [file dirname [info script]]/../synth.tcl

# LIBRARIES FOR THE CHECK
set liberty_list [open $::env(STAGES_DIR)/../liberty.txt w]
puts $liberty_list [join $synth_libs \n]
close $liberty_list
