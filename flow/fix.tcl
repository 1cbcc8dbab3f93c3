# Metal-only fix of release 1.6 on release 1.5's routed database (FIX_STEP
# edit, route, finish, timing). No cell is added, removed, moved or resized:
# the two read data bits swap their next-state gates, and the error response
# takes two spare NAND2.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
set ::clock_tree_built 1

set fix_step $::env(FIX_STEP)
set fix_dir  $::env(FIX_DIR)
file mkdir $fix_dir

# ---------------------------------------------------------------- queries

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fix_error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [master_of $inst]]
}

# The net that drives a chain of buffers (the flow's hold, repair and port
# buffers), walking back from a net.
proc behind_buffers {net} {
  while {1} {
    set driver [output_iterm $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [pin_net [$driver getInst] A]
  }
}

proc driver_inst {net} {
  set driver [output_iterm $net]
  if {$driver eq "NULL"} {
    fix_error "[$net getName] has no driving cell"
  }
  return [$driver getInst]
}

proc expect_master {inst pattern what} {
  if {![string match $pattern [master_of $inst]]} {
    fix_error "$what: [$inst getName] is [master_of $inst], not $pattern"
  }
}

proc fix_error {text} {
  puts "Error: fix: $text"
  exit 1
}

proc find_register {pattern} {
  set found [get_cells $pattern]
  if {[llength $found] != 1} {
    fix_error "[llength $found] registers match $pattern"
  }
  return [[ord::get_db_block] findInst [get_full_name $found]]
}

# Logic value of a net with the given port values (others 0) and every
# register output at 0, from the cells' Liberty functions. It tells the
# address decodes apart by their values at word addresses 0 to 3.
array set cell_function {}
proc output_function {inst pin} {
  global cell_function
  set key "[master_of $inst]/$pin"
  if {![info exists cell_function($key)]} {
    set lib_pin [lindex [get_lib_pins */$key] 0]
    if {$lib_pin eq ""} {
      fix_error "no Liberty pin $key"
    }
    set cell_function($key) [$lib_pin function]
  }
  return $cell_function($key)
}

proc net_value {net ports} {
  set bterms [$net getBTerms]
  set driver [output_iterm $net]
  if {$driver eq "NULL"} {
    set name [expr {[llength $bterms] > 0 ? [[lindex $bterms 0] getName] : ""}]
    return [expr {[dict exists $ports $name] ? [dict get $ports $name] : 0}]
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return 0
  }
  set function [output_function $inst [[$driver getMTerm] getName]]
  set expression [regsub -all {\*} $function { \&\& }]
  set expression [regsub -all {\+} $expression { || }]
  foreach name [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]] {
    set value [net_value [pin_net $inst $name] $ports]
    set expression [regsub -all "\\m$name\\M" $expression $value]
  }
  return [expr "($expression) ? 1 : 0"]
}

# values at word addresses 0 (CTRL), 1 (APB_STATUS), 2 (CONFIG) and 3
proc decode_signature {net} {
  set values {}
  foreach word {0 1 2 3} {
    lappend values [net_value $net [dict create apb_paddr_i\[2\] [expr {$word & 1}] apb_paddr_i\[3\] [expr {$word >> 1}]]]
  }
  return [join $values ""]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A spare is free while every input sits on a tie net and its output is open.
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match TIE* [master_of [driver_inst $net]]]} {
      return 0
    }
  }
  return 1
}

# ---------------------------------------------------------------- edit

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend ::fix_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::fix_nets [$net getName]
  lappend ::fix_edits [format "%-34s %-26s %s" "[$inst getName]/$pin" [master_of $inst] [$net getName]]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

if {$fix_step eq "edit"} {
  load_stage $::env(FIX_START)
  set block [ord::get_db_block]
  set fix_nets {}
  set fix_edits {}

  # Error response. The serve branch's unmapped-address term is an AND5 with
  # the decodes of CTRL, APB_STATUS and CONFIG (each inverted) among its
  # inputs. The patched RTL adds writes to APB_STATUS or CONFIG, so the two
  # read-only decodes become NAND(NAND(status, config), !pwrite), which is 1
  # for neither register or a write.
  set error_register [find_register u_apb_regs.pslverr_own*]
  set gate [driver_inst [behind_buffers [pin_net $error_register D]]]
  expect_master $gate AND3* "error response gate"
  set combine ""
  foreach pin {A B C} {
    set inst [driver_inst [pin_net $gate $pin]]
    if {[string match AO21* [master_of $inst]]} {
      set combine $inst
    }
  }
  if {$combine eq ""} {
    fix_error "no AO21 behind [$gate getName]"
  }
  set unmapped [driver_inst [pin_net $combine B]]
  expect_master $unmapped AND5* "unmapped-address term"
  array set decode_pin {}
  foreach pin {A B C D E} {
    set signature [decode_signature [pin_net $unmapped $pin]]
    foreach {name expected} {ctrl 0111 status 1011 config 1101} {
      if {$signature eq $expected} {
        set decode_pin($name) $pin
      }
    }
  }
  foreach name {ctrl status config} {
    if {![info exists decode_pin($name)]} {
      fix_error "no inverted $name decode at [$unmapped getName]"
    }
  }
  set not_status [pin_net $unmapped $decode_pin(status)]
  set not_config [pin_net $unmapped $decode_pin(config)]

  # !pwrite behind the APB input hold cells: from the port along the branch
  # that leaves the feedthrough, through buffers and inverters, the inverted
  # net that reaches logic behind the most cells
  set not_pwrite ""
  set best_depth -1
  set front [list [list [[$block findBTerm apb_pwrite_i] getNet] 0 0]]
  while {[llength $front] > 0} {
    set front [lassign $front item]
    lassign $item net depth inverted
    set reaches_logic 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(feedthrough_repeater|feedthrough_pad|output)} [$inst getName]]} {
        continue
      }
      if {[is_buffer $inst]} {
        lappend front [list [pin_net $inst Y] [expr {$depth + 1}] $inverted]
      } elseif {[string match INV* [master_of $inst]]} {
        lappend front [list [pin_net $inst Y] [expr {$depth + 1}] [expr {!$inverted}]]
      } else {
        set reaches_logic 1
      }
    }
    if {$inverted && $reaches_logic && $depth > $best_depth} {
      set not_pwrite $net
      set best_depth $depth
    }
  }
  if {$not_pwrite eq ""} {
    fix_error "no inverted pwrite net reaches logic"
  }
  puts "fix: inverted pwrite from [$not_pwrite getName], $best_depth cells behind the pin"
  if {[decode_signature $not_pwrite] ne "1111" || [net_value $not_pwrite [dict create apb_pwrite_i 1]] != 0} {
    fix_error "[$not_pwrite getName] is not !pwrite"
  }

  # the spare group nearest the gates that the new logic joins, with both
  # NAND2 free
  set joined [list $unmapped [driver_inst $not_status] [driver_inst $not_config] [driver_inst $not_pwrite]]
  set x 0
  set y 0
  foreach inst $joined {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx / double([llength $joined])}]
    set y [expr {$y + $cy / double([llength $joined])}]
  }
  set best ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^(${spare_prefix}.*)_nand2_0\$" $name -> group]} {
      continue
    }
    set twin [$block findInst ${group}_nand2_1]
    if {$twin eq "NULL" || ![spare_is_free $inst] || ![spare_is_free $twin]} {
      continue
    }
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst $twin $group]
    }
  }
  if {$best eq ""} {
    fix_error "no spare group with both NAND2 free"
  }
  lassign $best distance nand_decode nand_error group
  set dbu [$block getDefUnits]
  set retouch {}
  puts [format "fix: spare group %s, %.1f um from the joined gates" $group [expr {$distance / double($dbu)}]]
  foreach spare [list $nand_decode $nand_error] {
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
        [$iterm getNet] setDoNotTouch 0
        lappend retouch [$iterm getNet]
      }
    }
  }

  set read_only [new_net fix_sel_read_only]
  set error_enable [new_net fix_not_read_only_read]
  connect_pin $nand_decode A $not_status
  connect_pin $nand_decode B $not_config
  connect_pin $nand_decode Y $read_only
  connect_pin $nand_error A $read_only
  connect_pin $nand_error B $not_pwrite
  connect_pin $nand_error Y $error_enable
  connect_pin $unmapped $decode_pin(status) $error_enable
  connect_pin $unmapped $decode_pin(config) $error_enable
  foreach spare [list $nand_decode $nand_error] {
    $spare setDoNotTouch 1
  }
  foreach net [lsort -unique $retouch] {
    $net setDoNotTouch 1
  }

  # CONFIG.REVISION from 1 to 2: the CONFIG read term moves from read data
  # bit 4 to bit 5. Bit 4's gate merges the response word with that term,
  # bit 5's takes the response word alone, so the two gates swap bits.
  set bit4 [find_register {u_apb_regs.prdata_own[4]*}]
  set bit5 [find_register {u_apb_regs.prdata_own[5]*}]
  set gate4 [driver_inst [pin_net $bit4 D]]
  set gate5 [driver_inst [pin_net $bit5 D]]
  expect_master $gate4 OAI21* "read data bit 4"
  expect_master $gate5 NOR2* "read data bit 5"
  set response4 [pin_net $gate4 A2]
  set response5 [pin_net $gate5 B]
  foreach {net bit} [list $response4 4 $response5 5] {
    if {![regexp {^u_apb_regs\.resp_rdata_q\\?\[(\d+)\\?\]} [[driver_inst $net] getName] -> found] || $found != $bit} {
      fix_error "[$net getName] is not response bit $bit"
    }
  }
  set out4 [pin_net $gate4 Y]
  set out5 [pin_net $gate5 Y]
  connect_pin $gate4 A2 $response5
  connect_pin $gate5 B $response4
  [$bit4 findITerm D] disconnect
  [$bit5 findITerm D] disconnect
  connect_pin $bit5 D $out4
  connect_pin $bit4 D $out5

  # The touched nets lose their wires and are routed again; every other net
  # keeps release 1.5's wiring.
  set fix_nets [lsort -unique $fix_nets]
  foreach name $fix_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net setWireOrdered 0
  }

  write_db  $fix_dir/1_edit.odb
  write_def $fix_dir/1_edit.def
  set fh [open $fix_dir/fix_nets.txt w]
  puts $fh "# nets whose pins changed, routed again by the fix"
  puts $fh [join $fix_nets "\n"]
  close $fh
  set fh [open $fix_dir/fix_spares.txt w]
  puts $fh "# spares used by the fix"
  puts $fh [$nand_decode getName]
  puts $fh [$nand_error getName]
  close $fh
  set fh [open $fix_dir/fix_boxes.txt w]
  puts $fh "# used spares: instance and box (um)"
  foreach spare [list $nand_decode $nand_error] {
    set box [$spare getBBox]
    puts $fh [format "%s %.3f %.3f %.3f %.3f" [$spare getName] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  close $fh
  set fh [open $fix_dir/fix_edits.rpt w]
  puts $fh [format "%-34s %-26s %s" "pin" "cell" "net"]
  puts $fh [join $fix_edits "\n"]
  close $fh
  puts "fix: [llength $fix_edits] pins connected, [llength $fix_nets] nets touched, spares [$nand_decode getName] [$nand_error getName]"
  exit 0
}

# ---------------------------------------------------------------- route

proc read_list {file} {
  set names {}
  set fh [open $file]
  foreach line [split [read $fh] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend names $line
    }
  }
  close $fh
  return $names
}

# A held net's wires and vias become special wiring of the same shapes, which
# the router neither moves nor rips up. The splice takes only the fix's nets
# back, so these shapes never reach the final layout.
proc hold_as_special {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set left ""
      set bottom ""
      foreach box [$via getBoxes] {
        if {$left eq "" || [$box xMin] < $left} { set left [$box xMin] }
        if {$bottom eq "" || [$box yMin] < $bottom} { set bottom [$box yMin] }
      }
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - $left}] [expr {[$shape yMin] - $bottom}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}

if {$fix_step eq "route"} {
  # The top layer of the fix's wires; M5 and up keep release 1.5's masks.
  set top_layer $::env(FIX_TOP_LAYER)
  read_physical_libraries
  read_def $fix_dir/1_edit.def
  set block [ord::get_db_block]
  set fix_nets [read_list $fix_dir/fix_nets.txt]
  set held 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $fix_nets [$net getName]] >= 0} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      hold_as_special $net
      incr held
    } else {
      $net setSpecial
    }
  }
  puts "fix: $held nets held as special wiring, [llength $fix_nets] to route, up to $top_layer"

  # A fix wire on the track beside a clock wire adds to its capacitance and
  # moves the clock's arrival at the registers that it feeds (in the first
  # trial, the pclk leaf of the error response moved the stack's select need
  # up by 0.1 ps). The fix's wires therefore keep 0.15 um from every clock
  # wire on M3 and above, where the clock nets run; below, the clock pins'
  # own access stays free, and so do the tracks over the fix's own cells,
  # which their pins need. The keep-outs lie only around the fix's cells,
  # since each one that overlaps a held net is a violation that the router
  # reports and can't mend; those are left out of its count below.
  set clock_keepout [ord::microns_to_dbu 0.15]
  set keepout_layers {M3 M4 M5 M6 M7}
  set margin [ord::microns_to_dbu 5.0]
  set pin_clearance [ord::microns_to_dbu 0.5]
  set area ""
  set fix_cells {}
  foreach name $fix_nets {
    foreach iterm [[$block findNet $name] getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend fix_cells [list [expr {[$box xMin] - $pin_clearance}] [expr {[$box yMin] - $pin_clearance}] \
        [expr {[$box xMax] + $pin_clearance}] [expr {[$box yMax] + $pin_clearance}]]
      if {$area eq ""} {
        set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $area x0 y0 x1 y1
        set area [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
          [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      }
    }
  }
  lassign $area area_x0 area_y0 area_x1 area_y1
  set area_x0 [expr {$area_x0 - $margin}]
  set area_y0 [expr {$area_y0 - $margin}]
  set area_x1 [expr {$area_x1 + $margin}]
  set area_y1 [expr {$area_y1 + $margin}]
  set keepouts 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [lsearch -exact $fix_nets [$net getName]] >= 0} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [$box getTechLayer]
        if {[lsearch -exact $keepout_layers [$layer getName]] < 0 || [$box xMax] < $area_x0 || [$box xMin] > $area_x1 \
            || [$box yMax] < $area_y0 || [$box yMin] > $area_y1} {
          continue
        }
        # no keep-out over a fix net's cell, whose pins need the tracks there
        set over_cell 0
        foreach cell $fix_cells {
          lassign $cell x0 y0 x1 y1
          if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
            set over_cell 1
            break
          }
        }
        if {$over_cell} {
          continue
        }
        odb::dbObstruction_create $block $layer [expr {[$box xMin] - $clock_keepout}] [expr {[$box yMin] - $clock_keepout}] \
          [expr {[$box xMax] + $clock_keepout}] [expr {[$box yMax] + $clock_keepout}]
        incr keepouts
      }
    }
  }
  puts "fix: $keepouts clock wires kept 0.15 um clear on [join $keepout_layers {, }]"

  make_asap7_tracks
  set_routing_layers -signal M2-$top_layer
  global_route -verbose -congestion_report_file $fix_dir/2_route.congestion.rpt
  with_output_to_variable route_log {
    detailed_route -output_drc $fix_dir/2_route.drc.rpt -droute_end_iter 64 -bottom_routing_layer M1 \
      -top_routing_layer $top_layer -verbose 1
  }
  puts $route_log
  write_def $fix_dir/2_route.def

  # Violations that name a fix net; the rest lie between held wires and
  # the keep-outs, which exist in this session only. The final database's
  # own check covers the whole die without them.
  set reported 0
  set violations 0
  set fh [open $fix_dir/2_route.drc.rpt]
  foreach line [split [read $fh] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr reported
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name] && [lsearch -exact $fix_nets $name] >= 0} {
          incr violations
          break
        }
      }
    }
  }
  close $fh
  puts "fix: the router reports $reported violations, $violations of them on the fix's nets"
  if {$violations != 0} {
    puts "Error: fix: the router ends with $violations violations on the fix's nets, see $fix_dir/2_route.drc.rpt"
    exit 1
  }
  exit 0
}

# ---------------------------------------------------------------- finish

# the registers whose next-state logic the fix changed
proc fix_endpoints {} {
  set pins {}
  foreach pattern {u_apb_regs.pslverr_own* {u_apb_regs.prdata_own[4]*} {u_apb_regs.prdata_own[5]*}} {
    lappend pins [get_pins -of_objects [get_cells $pattern] -filter "lib_pin_name == D"]
  }
  return $pins
}

# The routed nets' statements of a DEF, by name
proc def_net_statements {file names} {
  set fh [open $file]
  set text [read $fh]
  close $fh
  set start [string first "\nNETS " $text]
  set stop [string first "\nEND NETS" $text]
  set statements [dict create]
  foreach statement [regexp -all -inline {\n\s*- [^;]*;} [string range $text $start $stop]] {
    regexp {^\s*- (\S+)} $statement -> name
    if {[lsearch -exact $names $name] >= 0} {
      dict set statements $name $statement
    }
  }
  return $statements
}

# A net's wire from its DEF routing: paths of points, vias and patches
proc encode_wire {net statement} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  regexp {\+ ROUTED (.*?)(\+ USE|;)} $statement -> routing
  foreach path [split [regsub -all {\mNEW\M} $routing "\x01"] "\x01"] {
    set tokens [regexp -all -inline {\([^)]*\)|[^\s()]+} $path]
    set tokens [lassign $tokens layer_name]
    $encoder newPath [$tech findLayer $layer_name] ROUTED
    set x ""
    set y ""
    while {[llength $tokens] > 0} {
      set tokens [lassign $tokens token]
      if {[string index $token 0] eq "("} {
        set values [string trim $token "()"]
        lassign $values new_x new_y extension
        set x [expr {$new_x eq "*" ? $x : $new_x}]
        set y [expr {$new_y eq "*" ? $y : $new_y}]
        if {$extension ne ""} {
          $encoder addPoint $x $y $extension
        } else {
          $encoder addPoint $x $y
        }
      } elseif {$token eq "RECT"} {
        set tokens [lassign $tokens box]
        $encoder addRect {*}[string trim $box "()"]
      } else {
        set via [$tech findVia $token]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } elseif {[set via [$block findVia $token]] ne "NULL"} {
          $encoder addVia $via
        } else {
          fix_error "[$net getName]: unknown routing token $token"
        }
      }
    }
  }
  $encoder end
}

# The edited database, taken from release 1.5's, gets the routed nets'
# wires, so that all else in it stays as that database has it. Its DEF
# must then equal the spliced one.
if {$fix_step eq "finish"} {
  load_stage $fix_dir/1_edit.odb
  set fix_nets [read_list $fix_dir/fix_nets.txt]
  set statements [def_net_statements $fix_dir/2_route.def $fix_nets]
  foreach name $fix_nets {
    if {![dict exists $statements $name]} {
      fix_error "no routing of $name in $fix_dir/2_route.def"
    }
    encode_wire [[ord::get_db_block] findNet $name] [dict get $statements $name]
  }
  set final_dir $build_dir/final
  file mkdir $final_dir
  write_db $final_dir/$design.odb
  write_def $final_dir/$design.def
  if {[exec sha256sum $final_dir/$design.def | cut -d " " -f 1] ne [exec sha256sum $fix_dir/3_fixed.def | cut -d " " -f 1]} {
    fix_error "the final DEF differs from the spliced one ($fix_dir/3_fixed.def)"
  }
  write_verilog -remove_cells [concat $fill_cells $tap_master] $final_dir/$design.v
  write_verilog -include_pwr_gnd -remove_cells [concat $fill_cells $tap_master] $final_dir/$design.pg.v
  time_extracted $final_dir/$design.spef

  # the router's own check over the whole die, and antennas
  set antennas [check_antennas -report_file $final_dir/$design.antenna.rpt]
  set violations [router_violations ""]
  write_stage_reports final/$design
  lassign [clock_spread clk] clk_min clk_max clk_skew
  lassign [feedthrough_worst] feedthrough feedthrough_port
  set extra [format "register paths %.1f ps, feedthrough %.1f ps (%s) | clk insertion %.1f-%.1f skew %.1f ps (%s) | router violations %s | antennas %d" \
    [worst_register_slack] $feedthrough $feedthrough_port $clk_min $clk_max $clk_skew $setup_corner $violations $antennas]
  write_stage_summary fix "metal-only fix" $extra
  if {$violations != 0} {
    puts "Error: the fixed database has $violations router violations"
    exit 1
  }
  if {$antennas != 0} {
    puts "Error: the fixed database has $antennas antenna violations"
    exit 1
  }
  exit 0
}

# ---------------------------------------------------------------- timing

# The fix's own timing, one corner to a session: setup at SS and hold at FF
# of the changed registers, with apb_psel from -60 ps as the flow's
# constraints give it, and the worst of the whole block beside them.
if {$fix_step eq "timing"} {
  load_stage $build_dir/final/$design.odb
  read_spef $build_dir/final/$design.spef
  refresh_timing
  set check [expr {$setup_corner eq "ss" ? "max" : "min"}]
  set fh [open $fix_dir/timing_$setup_corner.rpt w]
  set failed 0
  foreach pin [fix_endpoints] {
    set path [lindex [find_timing_paths -to $pin -path_delay $check -sort_by_slack] 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    puts $fh [format "%-44s %-4s %8.1f ps from %s" [get_full_name $pin] $check $slack $start]
    if {$slack < 0} {
      set failed 1
    }
  }
  set select_path [lindex [find_timing_paths -from [get_ports apb_psel] -path_delay $check -sort_by_slack] 0]
  puts $fh [format "%-44s %-4s %8.1f ps (apb_psel from -60 ps)" [get_full_name [get_property $select_path endpoint]] $check \
    [get_property $select_path slack]]
  puts $fh [format "%-44s %-4s %8.1f ps" "whole block" $check [expr {$check eq "max" ? [sta::worst_slack -max] : [sta::worst_slack -min]}]]
  close $fh
  puts "fix timing, $setup_corner:"
  puts [exec cat $fix_dir/timing_$setup_corner.rpt]
  exit $failed
}

puts "Error: fix: FIX_STEP must be edit, route, finish or timing, not $fix_step"
exit 1
