source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/procs.tcl
set platform_dir $::env(PLATFORM_DIR)
set out $::env(OUT_DIR)
set views $out/views
set_thread_count $::env(THREADS)

# Each corner is written in a session of its own with only that corner's libraries loaded, because with both
# loaded the fast model takes the slow clock-to-output and hides hold misses at the top.
set step $::env(VIEW_STEP)
set corner [expr {$step eq "constraints" ? "SS" : $step}]
set suffix [string tolower $corner]
read_db $out/10_final.odb
foreach file [library_files $corner] {
  read_liberty $file
}

# Copy of a written SDC without the driving cells of the given ports.
proc copy_sdc {from to ports} {
  set input [open $from]
  set output [open $to w]
  foreach line [split [read -nonewline $input] \n] {
    set skip 0
    if {[string match "set_driving_cell *" $line]} {
      foreach port $ports {
        if {[string first "\[get_ports {$port}\]" $line] >= 0} {
          set skip 1
        }
      }
    }
    if {!$skip} {
      puts $output $line
    }
  }
  close $input
  close $output
}

# EXTRACTION
# The kit has one set of extraction rules, so both corners' SPEF hold the same values. The slow one is
# extracted in the constraints session, because the port budgets pick their reference pin from wired arrivals.
set spef $views/scmb_$suffix.spef
if {$step ne "SS"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}

# TIMING MODEL
# The SPEF is read after the constraints, whose output loads are otherwise timed without the wires.
set model_sdc $views/work/model.sdc
if {$step ne "constraints"} {
  read_sdc $model_sdc
  read_spef $spef
  write_timing_model -library_name scmb_$suffix $views/scmb_$suffix.lib
  exit
}

# CONSTRAINTS
# Both modes are written with their port budgets resolved against the built tree. The chip's tree drives
# the clock ports, so their driving cells are left out of the hand-off SDC. The timing models read a copy
# of the functional SDC without any driving cell, which would otherwise add its delay to every arc.
read_spef $spef
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
read_spef $spef

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach mode {func shift} {
  write_sdc -mode $mode -digits 3 $views/work/$mode.sdc
  copy_sdc $views/work/$mode.sdc $views/scmb_$mode.sdc $clock_ports
}
copy_sdc $views/work/func.sdc $model_sdc [lmap port [all_inputs] {get_full_name $port}]

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/scmb.lef
