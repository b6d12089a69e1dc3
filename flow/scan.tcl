source $::env(FLOW_DIR)/common.tcl
read_stage 2_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# FLOP SWAP
# Every DFFHQN becomes the SDFH of its drive and flavour under the same name, so registers still pair by name.
# The shift enable goes to scan_en now, and each scan input loops back from its own output until the
# chains are stitched by location after clock tree synthesis.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive tag]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$tag]
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  set loop [dict get $nets QN]
  if {$loop eq "NULL"} {
    set loop [dict get $nets D]
  }
  [$flop findITerm SI] connect $loop
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  incr swapped
}
puts "Scan: $swapped flops swapped for scan flops"

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
    incr plain
    puts "Scan: [$inst getName] ([[$inst getMaster] getName]) stays a plain flop"
  }
}
puts "Scan: $plain flops without scan"

write_stage 3_scan
