# Deliberate bad input for the spare cell check: one spare flop's clock pin left open.
source [file join [file dirname [info script]] common.tcl]

set flop [$block findInst spare_x02y08_flop]
if {$flop eq "NULL"} {
  error "no spare_x02y08_flop"
}
[$flop findITerm CLK] disconnect
write_fault
