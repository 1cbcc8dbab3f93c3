# Deliberate bad input for the spare cell check: a fix takes two spare NAND2
# of one group into use, and its list names only the second.
source [file join [file dirname [info script]] common.tcl]
set spare_group [check_env FAULT_SPARE_GROUP]

set first [instance_named spare_${spare_group}_nand2_0]
set second [instance_named spare_${spare_group}_nand2_1]

# first NAND2's output onto the second's input A, off its tie
set net [odb::dbNet_create $block fault_spare_use]
[$first findITerm Y] connect $net
set input [$second findITerm A]
$input disconnect
$input connect $net
puts "[$first getName]/Y now drives [$second getName]/A"
write_fault

# The list without the first NAND2 is the fault. The complete one beside it
# must pass, so that the failure comes from the missing name alone.
set folder [file dirname [check_env FAULT_OUTPUT]]
foreach {file names} [list spares_used.txt [list [$second getName]] \
    spares_used_all.txt [list [$first getName] [$second getName]]] {
  set channel [open [file join $folder $file] w]
  puts $channel "# spares used by the fix"
  puts $channel [join $names "\n"]
  close $channel
}
