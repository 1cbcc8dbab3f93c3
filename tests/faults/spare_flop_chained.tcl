# Deliberate bad input for the spare cell check: the spare flop nearest
# chain 3's element 100 stitched in between elements 100 and 101.
source [file join [file dirname [info script]] common.tcl]

set first [chain_element 3 100]
set next [chain_element 3 101]
lassign [$first getLocation] first_x first_y
set spare ""
set spare_distance 1e18
foreach inst [$block getInsts] {
  if {![string match spare_*_flop [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $first_x) + abs($y - $first_y)}]
  if {$distance < $spare_distance} {
    set spare_distance $distance
    set spare $inst
  }
}
if {$spare eq ""} {
  error "no spare flop"
}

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
