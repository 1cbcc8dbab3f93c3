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

# Supply straps hidden, so the cells and signal wires show. With
# PICTURE_MARK (a name prefix) each group of instances named PREFIX_GROUP_*
# is marked by an M9 obstruction 2 um around it, drawn in this session only,
# and the wires and fill are hidden, so that the groups show at the
# picture's scale.
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
if {[info exists ::env(PICTURE_MARK)]} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu 2.0]
  set mark_layer [[ord::get_db_tech] findLayer M9]
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {[regexp "^$::env(PICTURE_MARK)(\[^_\]+)_" [$inst getName] -> group]} {
      set box [$inst getBBox]
      if {[dict exists $boxes $group]} {
        lassign [dict get $boxes $group] x0 y0 x1 y1
        dict set boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
          [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      } else {
        dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  dict for {group box} $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbObstruction_create $block $mark_layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
  }
  puts "picture: [dict size $boxes] groups marked"
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
# With PICTURE_FIX (the fix's folder) the picture shows the area of a
# metal-only fix: only the fix's nets keep their wires, in this session, and
# each spare that the fix used is marked by an M9 obstruction around it.
if {[info exists ::env(PICTURE_FIX)]} {
  set block [ord::get_db_block]
  set lists {}
  foreach file {fix_nets.txt fix_spares.txt} {
    set fh [open $::env(PICTURE_FIX)/$file]
    lappend lists [lmap line [split [read $fh] "\n"] {expr {[string trim $line] eq "" || [string match "#*" $line] ? [continue] : [string trim $line]}}]
    close $fh
  }
  lassign $lists fix_nets used_spares
  set area ""
  proc widen {area box} {
    if {$area eq ""} {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $area x0 y0 x1 y1
    return [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[lsearch -exact $fix_nets [$net getName]] >= 0} {
      foreach iterm [$net getITerms] {
        set area [widen $area [[$iterm getInst] getBBox]]
      }
    } else {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set margin [ord::microns_to_dbu 0.3]
  foreach spare $used_spares {
    set box [[$block findInst $spare] getBBox]
    set area [widen $area $box]
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M9] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  }
  lassign $area x0 y0 x1 y1
  set edge [ord::microns_to_dbu 3.0]
  lappend options -area [lmap value [list [expr {$x0 - $edge}] [expr {$y0 - $edge}] [expr {$x1 + $edge}] [expr {$y1 + $edge}]] {ord::dbu_to_microns $value}]
  puts "picture: [llength $fix_nets] fix nets, [llength $used_spares] used spares"
}
save_image -resolution $resolution {*}$options [file join [file dirname $build_dir/$stage] $name.png]
