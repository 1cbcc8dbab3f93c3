# Deliberate bad input for the spare cell check: a spare inverter's output
# takes over one input of the nearest logic gate.
source [file join [file dirname [info script]] common.tcl]
set spare_group [check_env FAULT_SPARE_GROUP]

set spare [instance_named spare_${spare_group}_inv_0]

# nearest gate without a clock pin, not a spare and not a physical cell
proc logic_gate {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![string match spare_* [$inst getName]] && [$master findMTerm CLK] eq "NULL"
    && ![regexp {^(TAPCELL|FILLER|DECAP|TIE)} [$master getName]]}
}
set nearest [nearest_instance {*}[$spare getLocation] logic_gate]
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
puts "[$spare getName]/Y now drives [$nearest getName]/[[$load getMTerm] getName]"
write_fault
