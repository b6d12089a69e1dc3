# LIBRARIES
set vt_tags {LVT L RVT R SLVT SL}

# Liberty files of every flavour at one corner (SS or FF), the macro's last.
proc library_files {corner} {
  set files {}
  foreach {vt tag} $::vt_tags {
    foreach group {AO_@_#_nldm_211120.lib.gz INVBUF_@_#_nldm_220122.lib.gz OA_@_#_nldm_211120.lib.gz
                   SEQ_@_#_nldm_220123.lib SIMPLE_@_#_nldm_211120.lib.gz} {
      lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_[string map [list @ $vt # $corner] $group]
    }
  }
  lappend files $::platform_dir/lib/NLDM/$::macro_master.lib
}

# MIDDLE REGION
# Bottom and top of the middle region in database units: between the top of the south band and the
# bottom of the north band, found from the macros that touch the core's edges.
proc middle_region {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set lly [$core yMin]
  set ury [$core yMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] <= [$core yMin] + $dbu} {
      set lly [expr {max($lly, [$box yMax])}]
    } elseif {[$box yMax] >= [$core yMax] - $dbu} {
      set ury [expr {min($ury, [$box yMin])}]
    }
  }
  return [list $lly $ury]
}
