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

# supply straps hidden, so the cells show
save_image -resolution 0.1 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/$stage.png
