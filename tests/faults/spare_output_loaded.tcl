# Deliberate bad input for the spare cell check: a spare inverter's output
# takes over one input of the nearest logic gate.
source [file join [file dirname [info script]] common.tcl]

set spare [$block findInst spare_x02y08_inv_0]
if {$spare eq "NULL"} {
  error "no spare_x02y08_inv_0"
}
lassign [$spare getLocation] spare_x spare_y

# nearest gate without a clock pin, not a spare and not a physical cell
set nearest ""
set nearest_distance 1e18
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]] || [$master findMTerm CLK] ne "NULL"
      || [regexp {^(TAPCELL|FILLER|DECAP|TIE)} [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
  if {$distance < $nearest_distance} {
    set nearest_distance $distance
    set nearest $inst
  }
}
set load ""
foreach iterm [$nearest getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    set load $iterm
    break
  }
}
if {$load eq ""} {
  error "[$nearest getName] has no connected input"
}

set net [odb::dbNet_create $block fault_spare_load]
$load disconnect
$load connect $net
[$spare findITerm Y] connect $net
puts "spare_x02y08_inv_0/Y now drives [$nearest getName]/[[$load getMTerm] getName]"
write_fault
