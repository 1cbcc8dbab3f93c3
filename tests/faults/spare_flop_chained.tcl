# Deliberate bad input for the spare cell check: the spare flop nearest
# chain 3's element 100 stitched in between elements 100 and 101.
source [file join [file dirname [info script]] common.tcl]

set first [chain_element 3 100]
set next [chain_element 3 101]
proc spare_flop {inst} {
  string match spare_*_flop [$inst getName]
}
set spare [nearest_instance {*}[$first getLocation] spare_flop]

# A new net from the spare's QN takes the next element's SI, so that no
# net gets a second driver.
set from_first [[$first findITerm QN] getNet]
set link [odb::dbNet_create $block fault_spare_chain]
[$spare findITerm SI] disconnect
[$spare findITerm SI] connect $from_first
[$spare findITerm QN] connect $link
[$next findITerm SI] disconnect
[$next findITerm SI] connect $link
puts "[$spare getName] between [$first getName] and [$next getName]"
write_fault
