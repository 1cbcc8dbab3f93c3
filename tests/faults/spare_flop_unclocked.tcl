# Deliberate bad input for the spare cell check: one spare flop's clock pin left open.
source [file join [file dirname [info script]] common.tcl]

set flop [instance_named spare_x02y08_flop]
[$flop findITerm CLK] disconnect
write_fault
