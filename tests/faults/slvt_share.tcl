# Deliberate bad input for the timing check: every other logic cell swapped to its SLVT twin.
source [file join [file dirname [info script]] common.tcl]

set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t)_L$} $name -> stem] || [string match TAPCELL* $name]} {
    continue
  }
  if {[incr index] % 2 == 0} {
    $inst swapMaster [$db findMaster ${stem}_SL]
  }
}
write_fault
