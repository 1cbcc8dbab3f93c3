# Deliberate bad input for the floorplan check: chain 3 cut at position 100, whose scan input is left open.
source [file join [file dirname [info script]] common.tcl]

[[chain_element 3 100] findITerm SI] disconnect
write_fault
