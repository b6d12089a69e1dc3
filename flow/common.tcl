source $::env(FLOW_DIR)/settings.tcl
set platform_dir $::env(PLATFORM_DIR)
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# Every flavour is read so that any netlist can be timed, and repair only uses the flavours that synthesis was given.
source $::env(FLOW_DIR)/procs.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach {vt tag} $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
foreach file [library_files SS] {
  read_liberty $file
}

set layout_dont_use $dont_use_cells
foreach {vt tag} $vt_tags {
  if {[lsearch $::env(CELL_FLAVOURS) $vt] < 0} {
    lappend layout_dont_use *_ASAP7_75t_$tag
  }
}

proc read_stage {name} {
  read_db $::out/$name.odb
  read_sdc $::env(SDC_FILE)
  source $::platform_dir/setRC.tcl
}

proc write_stage {name} {
  write_db $::out/$name.odb
  write_def $::out/$name.def
}

# Tool-specific settings of a stage, if the tool layer gives any.
proc stage_hook {name} {
  if {[info exists ::env(STAGE_HOOKS)] && [file exists $::env(STAGE_HOOKS)/$name.tcl]} {
    source $::env(STAGE_HOOKS)/$name.tcl
  }
}
