# Deliberate bad input for the floorplan check: apb_pready_o moved to the north edge.
source [file join [file dirname [info script]] common.tcl]

set bterm [$block findBTerm apb_pready_o]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
set depth [expr {[$box yMax] - [$box yMin]}]
set top [[$block getDieArea] yMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x0 [expr {$top - $depth}] $x1 $top
write_fault
