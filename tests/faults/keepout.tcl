# Deliberate bad input for the floorplan check: a buffer moved against the index table's east edge.
source [file join [file dirname [info script]] common.tcl]

set macro [macro_named u_idx_table.u_sram.u_macro]
set box [$macro getBBox]
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation [$box xMax] [$box yMin]
    break
  }
}
write_fault
