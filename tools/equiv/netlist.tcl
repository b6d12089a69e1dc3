read_db $::env(EQUIV_DATABASE)
set block [ord::get_db_block]

# SCAN OUTPUTS
# The scan outputs are taken off, as they are off the reference, because the chains are not in the RTL.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# SPARE REGISTERS
# A spare flop that a metal-only change took is named here as the register that it implements, so that the
# registers pair by name. The list comes from the ECO stage's spare report.
if {[info exists ::env(EQUIV_RENAME)] && $::env(EQUIV_RENAME) ne ""} {
  set renames [open $::env(EQUIV_RENAME)]
  while {[gets $renames line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "register"} {
      continue
    }
    lassign $fields kind register clock spare
    set inst [$block findInst $spare]
    if {$inst eq "NULL" || ![$inst rename $register]} {
      error "spare flop $spare cannot take the name $register"
    }
  }
  close $renames
}

# PHYSICAL CELLS
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
