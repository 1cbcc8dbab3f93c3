# Deliberate bad input for the spare cell check: the group of one tile deleted with its tie nets.
source [file join [file dirname [info script]] common.tcl]
set spare_group [check_env FAULT_SPARE_GROUP]

set doomed [lmap inst [$block getInsts] {expr {[string match spare_${spare_group}_* [$inst getName]] ? $inst : [continue]}}]
if {[llength $doomed] == 0} {
  error "no spare group $spare_group"
}
foreach inst $doomed {
  odb::dbInst_destroy $inst
}
foreach name [list spare_${spare_group}_low spare_${spare_group}_high] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
write_fault
