# Synthesis of raa_enc with gatesyn (run from the repository root by make)

set top      $::env(DESIGN)
set lanes    $::env(LANES)
set out_dir  $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# libraries: slow corner, LVT first, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# DFFHQx4 has no scan twin, and scan flops, clock gates and
# asynchronous flops are put in by hand or by the layout's scan step
set_dont_use $::env(SYNTH_DONT_USE)

# registers stay as written and hold the RTL's own polarity, so the
# equivalence and sign-off checks can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources in the order of the file list
set sources {}
set list_file $::env(RTL_FILELIST)
set list_dir [file dirname $list_file]
set fh [open $list_file]
foreach line [split [read $fh] "\n"] {
  set line [string trim [regsub {//.*$|#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {[file pathtype $line] eq "relative" && ![file exists $line]} {
    set line [file join $list_dir $line]
  }
  lappend sources $line
}
close $fh
# A wrapper top sets its own lane count and takes no parameter.
if {$top eq "raa_enc"} {
  read_rtl -top $top -parameter LANES=$lanes {*}$sources
} else {
  read_rtl -top $top {*}$sources
}

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC)

synthesize

report_results > $out_dir/synth_results.rpt
report_cell_usage > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/synth_paths.rpt
write_netlist $out_dir/1_synth.v
