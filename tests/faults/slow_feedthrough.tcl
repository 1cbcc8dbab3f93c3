# Deliberate bad input for the timing check: four delay cells in front of apb_pwrite_o.
source [file join [file dirname [info script]] common.tcl]

set port [$block findBTerm apb_pwrite_o]
set box [[lindex [$port getBPins] 0] getBBox]
set net [$port getNet]
$port disconnect
set driver [odb::dbNet_create $block fault_pwrite_o]
$port connect $driver
set master [$db findMaster HB4xp67_ASAP7_75t_L]
set cell [odb::dbInst_create $block $master fault_feedthrough_end]
$cell setLocation [$box xMin] [expr {[$box yMax] + 4320}]
$cell setPlacementStatus PLACED
[$cell findITerm A] connect $net
[$cell findITerm Y] connect $driver
insert_delay_cells [$cell findITerm A] 3 [$box xMin] [expr {[$box yMax] + 4320}]
write_fault
