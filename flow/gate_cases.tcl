# Bad inputs for the stage gate: each case breaks one rule in a copy of
# the global placement, and the gate must fail on it

source [file join [file dirname [info script]] setup.tcl]

set case $::env(GATE_CASE)
set case_dir $build_dir/gate_cases/$case
file mkdir $case_dir
read_db $build_dir/4_1_global_place.odb
set block [ord::get_db_block]

set fh [open $case_dir/case.sdc w]
puts $fh "source [file normalize $sdc_file]"

proc find_inst {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no instance of $pattern"
}

switch $case {
  sdc_unmatched {
    puts $fh "set_false_path -from \[get_ports no_such_port\]"
  }
  unconstrained {
    set flop [find_inst SDFH*]
    set port [odb::dbBTerm_create [[$flop findITerm QN] getNet] gate_case_out]
    $port setIoType OUTPUT
  }
  macro_overlap {
    set first [find_inst fakeram7_64x256]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram7_64x256" && $inst ne $first} {
        $inst setPlacementStatus PLACED
        $inst setLocation {*}[$first getLocation]
        break
      }
    }
  }
  macro_off_track {
    set inst [find_inst fakeram7_256x256]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + [ord::microns_to_dbu 0.024]}]
  }
  supply_open {
    [[find_inst NAND2*] findITerm VDD] disconnect
  }
  scan_broken {
    [[find_inst SDFH*] findITerm SI] disconnect
  }
  default {
    error "unknown gate case $case"
  }
}
close $fh

write_db $case_dir/4_1_global_place.odb
