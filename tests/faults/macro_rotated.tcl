# Deliberate bad input for the floorplan check: a message macro unmirrored, its pins facing west.
source [file join [file dirname [info script]] common.tcl]

set macro [macro_named {u_msg_bank.g_bank[0].g_part[0].u_sram.u_macro}]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM
write_fault
