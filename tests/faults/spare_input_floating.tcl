# Deliberate bad input for the spare cell check: one input of a spare NAND left open.
source [file join [file dirname [info script]] common.tcl]
set spare_group [check_env FAULT_SPARE_GROUP]

set gate [instance_named spare_${spare_group}_nand2_0]
[$gate findITerm B] disconnect
write_fault
