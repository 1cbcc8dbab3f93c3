# Deliberate bad input for the floorplan check: in_data[0] and the top in_data bit swap places.
source [file join [file dirname [info script]] common.tcl]

set top_bit [expr {[llength [lmap bterm [$block getBTerms] {expr {[string match in_data* [$bterm getName]] ? $bterm : [continue]}}]] - 1}]
if {$top_bit < 1} {
  error "no in_data bus"
}
set low [lindex [[$block findBTerm "in_data\[0\]"] getBPins] 0]
set high [lindex [[$block findBTerm "in_data\[$top_bit\]"] getBPins] 0]
set low_box [lindex [$low getBoxes] 0]
set high_box [lindex [$high getBoxes] 0]
set low_shape [list [$low_box getTechLayer] [$low_box xMin] [$low_box yMin] [$low_box xMax] [$low_box yMax]]
set high_shape [list [$high_box getTechLayer] [$high_box xMin] [$high_box yMin] [$high_box xMax] [$high_box yMax]]
odb::dbBox_destroy $low_box
odb::dbBox_destroy $high_box
odb::dbBox_create $low {*}$high_shape
odb::dbBox_create $high {*}$low_shape
write_fault
