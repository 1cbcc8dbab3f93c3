# Netlists of a database for the equivalence check: global placement, or
# the one that EQUIV_DB names

source flow/setup.tcl

if {[info exists ::env(EQUIV_DB)] && $::env(EQUIV_DB) ne ""} {
  read_db $::env(EQUIV_DB)
} else {
  read_db $build_dir/4_1_global_place.odb
}

# taps and fill have no function in the libraries
set physical_cells {TAPCELL* FILLER* DECAP*}
write_verilog -remove_cells $physical_cells $::env(EQUIV_NETLIST)

# The RTL ties scan_out to 0 and the chains drive it here, so the copy that
# is compared goes without these ports. The database is not saved.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical_cells $::env(EQUIV_CANDIDATE)
