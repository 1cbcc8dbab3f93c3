# Deliberate bad input for the floorplan check: scan_in[3] drawn on M8, above the top signal layer.
source [file join [file dirname [info script]] common.tcl]

set bpin [lindex [[$block findBTerm "scan_in\[3\]"] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set coordinates [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M8] {*}$coordinates
write_fault
