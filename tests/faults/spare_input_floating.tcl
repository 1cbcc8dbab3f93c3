# Deliberate bad input for the spare cell check: one input of a spare NAND left open.
source [file join [file dirname [info script]] common.tcl]

set gate [instance_named spare_x02y08_nand2_0]
[$gate findITerm B] disconnect
write_fault
