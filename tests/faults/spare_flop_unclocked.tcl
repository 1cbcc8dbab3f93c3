# Deliberate bad input for the spare cell check: one spare flop's clock pin left open.
source [file join [file dirname [info script]] common.tcl]
set spare_group [check_env FAULT_SPARE_GROUP]

set flop [instance_named spare_${spare_group}_flop]
[$flop findITerm CLK] disconnect
write_fault
