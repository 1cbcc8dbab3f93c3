# Deliberate bad input for the floorplan check: the flop after the CTRL.EN
# synchroniser's second stage is stitched in between its two stages.
source [file join [file dirname [info script]] common.tcl]

# chain and position of an instance, from the flow's chain file
proc chain_position {name} {
  set fh [open [check_env FAULT_CHAINS]]
  set found {}
  while {[gets $fh line] >= 0} {
    if {[string map {\\ {}} [lindex [split $line] 2]] eq $name} {
      set found [lrange [split $line] 0 1]
    }
  }
  close $fh
  if {$found eq ""} {
    error "$name is in no chain"
  }
  return $found
}

# s1 -> s2 -> next -> beyond becomes s1 -> next -> s2 -> beyond
set stage2 [unit_instance {u_apb_regs.u_en_sync.stage2_q$_DFF_P_}]
lassign [chain_position [$stage2 getName]] chain position
set next [chain_element $chain [expr {$position + 1}]]
set beyond [chain_element $chain [expr {$position + 2}]]
set from_stage1 [[$stage2 findITerm SI] getNet]
set from_stage2 [[$next findITerm SI] getNet]
set from_next [[$beyond findITerm SI] getNet]
foreach inst [list $stage2 $next $beyond] {
  [$inst findITerm SI] disconnect
}
[$next findITerm SI] connect $from_stage1
[$stage2 findITerm SI] connect $from_next
[$beyond findITerm SI] connect $from_stage2
write_fault
