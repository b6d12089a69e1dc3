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

# UNUSED SPARES
# A spare flop whose data input is still on its tie, and a spare gate whose output reaches nothing, serve no
# function in functional mode: the flop only passes the chain from scan input to output, which scan_en at 0
# holds off. They are taken out, so that they are not left as registers without a partner, and the chain
# closes over each flop. Ties that then drive nothing go too. Spares that an ECO took stay.
proc tie_driven {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}
}

set unused 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set idle [tie_driven [[$inst findITerm D] getNet]]
  } else {
    set idle 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
        set idle 0
      }
    }
  }
  if {$idle} {
    # A flop's chain closes over it, so that no scan input is left undriven.
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set chain_in [[$inst findITerm SI] getNet]
      set chain_out [[$inst findITerm QN] getNet]
      if {$chain_out ne "NULL"} {
        foreach iterm [$chain_out getITerms] {
          if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $chain_in
          }
        }
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr unused
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match TIE* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm L] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      incr unused
    }
  }
}
puts "Equivalence netlist: $unused unused spares taken out"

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
