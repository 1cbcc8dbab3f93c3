# Power grid: M1 and M2 rails, M5 to M7 straps, M8 and M9 from the top as the block's supply pins

source [file join [file dirname [info script]] setup.tcl]
load_stage $build_dir/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $top_width -pitch $top_pitch -offset [expr {$top_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $top_width -pitch $top_pitch -offset [expr {$top_pitch / 4}]

# The M2 rails double the M1 rails, whose resistance set most of the
# drop at the cells, and cap their V1 cuts with M2. Single V1 arrays
# from M1 straight to M5 sat within the deck's 30 nm corner spacing of
# the scan flops' own V1 cuts (V1.S.3).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays break the cut spacing of V6 and V8 in the kit's
# rule deck, so these two connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The core's M5 straps cross the macros and drop onto their M4 supply pins.
# The index table is 8.4 um wide, so only one or two straps of each net
# cross it, and its supply pins set the block's worst drop. A level can
# give it M5 straps of its own at a finer pitch, joined to the core's M6.
set macro_cells {fakeram7_.*}
if {$index_macro_m5_pitch ne ""} {
  set macro_cells {fakeram7_64x256 fakeram7_256x256}
  define_pdn_grid -name index_macro -voltage_domains CORE -macro -cells {fakeram7_256x32} -halo $macro_halo
  add_pdn_stripe -grid index_macro -layer M5 -width $m5_width -pitch $index_macro_m5_pitch -offset [expr {$index_macro_m5_pitch / 2}]
  add_pdn_connect -grid index_macro -layers {M4 M5}
  add_pdn_connect -grid index_macro -layers {M5 M6}
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_cells -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

save_stage 3_pdn
