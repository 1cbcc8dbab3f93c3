# Parasitics of a routed layout from its DEF, as the sign-off extraction
# reads them: the kit's rules with the cut resistances of set_wire_parasitics
# (ohms). The router's own extraction gives about 12% more ground
# capacitance on the same wires (runs/eco-1.rst).

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram7_256x256 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(EXTRACT_DEF)

foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF).part
file rename -force $::env(EXTRACT_SPEF).part $::env(EXTRACT_SPEF)
