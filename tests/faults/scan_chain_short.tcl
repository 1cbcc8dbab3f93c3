# Deliberate bad input for the scan shift simulation: chain 5 skips the flop at position 100.
source [file join [file dirname [info script]] common.tcl]

set skipped [chain_element 5 100]
set next [chain_element 5 101]
[$next findITerm SI] disconnect
[$next findITerm SI] connect [[$skipped findITerm SI] getNet]
write_fault
