# Picture of a saved stage, read from its DEF by OpenROAD's viewer

set platform $::env(PLATFORM_DIR)
set build_dir [file normalize $::env(BUILD_DIR)]
set stage $::env(PICTURE_STAGE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_{L,SL,R}_1x_220121a.lef] \
               [glob $platform/lef/fakeram7_{64x256,256x256,256x32}.lef]] {
  read_lef $lef
}
read_def $build_dir/$stage.def

# microns per pixel: given, or from the height wanted in pixels
set resolution 0.1
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
if {[info exists ::env(PICTURE_HEIGHT)]} {
  set die [[ord::get_db_block] getDieArea]
  set resolution [expr {[ord::dbu_to_microns [$die dy]] / double($::env(PICTURE_HEIGHT))}]
}
set name [file tail $stage]
if {[info exists ::env(PICTURE_NAME)]} {
  set name $::env(PICTURE_NAME)
}

# supply straps hidden, so the cells and signal wires show
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file join [file dirname $build_dir/$stage] $name.png]
