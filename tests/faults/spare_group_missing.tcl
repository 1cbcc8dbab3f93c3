# Deliberate bad input for the spare cell check: the group of tile x02y08 deleted with its tie nets.
source [file join [file dirname [info script]] common.tcl]

set doomed [lmap inst [$block getInsts] {expr {[string match spare_x02y08_* [$inst getName]] ? $inst : [continue]}}]
if {[llength $doomed] == 0} {
  error "no spare group x02y08"
}
foreach inst $doomed {
  odb::dbInst_destroy $inst
}
foreach name {spare_x02y08_low spare_x02y08_high} {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
write_fault
