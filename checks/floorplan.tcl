# Floorplan check: utilization, outline, keep-outs, pins, macro facing, scan chains, layers

source [file join [file dirname [info script]] read_layout.tcl]

set layout     [check_env CHECK_LAYOUT]
# the level and the files of its build folder have no defaults
set level      [check_env CHECK_LEVEL]
set settings   [check_env CHECK_SETTINGS "flow/settings.tcl flow/levels/$level.tcl"]
set synth_file [check_env CHECK_SYNTH]
set chain_file [check_env CHECK_CHAINS]
set limits     [check_env CHECK_LIMITS signoff/$level.limits.toml]
set need_wires [check_env CHECK_ROUTED 0]
set legalized  [check_env CHECK_LEGALIZED 1]
# The level's core (width and height in um) is a target of its own, given by
# the make file, so that a changed setting cannot move it.
set core_outline [check_env CHECK_CORE]
if {[llength $core_outline] != 2 || ![string is double -strict [lindex $core_outline 0]]
    || ![string is double -strict [lindex $core_outline 1]]} {
  error "CHECK_CORE must give the core's width and height in um, not '$core_outline'"
}

# targets of the specification
set utilization_target 0.53
set utilization_tolerance 0.01
# The speed grade synthesizes at 0.833 ns, where the adders take faster and
# larger structures. Its budget is release 1.3's synthesized cell area of
# 3,075 um2 plus 10%, so at most 3,383 um2 of cells with the 17,748 um2 of
# macros on the same core, about 54%.
set fast_cell_area_max [expr {1.10 * 3075.4}]
set aspect_range {1.3 1.5}
set twin_tolerance 0.5
set chain_tolerance 1
# The outer intermediate macro is mirrored towards the output strip by the floorplan script.
set outer_facing east

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc sorted_by_name {objects} {
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $objects
}

proc bare {name} {
  string map {\\ {}} $name
}

proc master_area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

namespace eval flow_settings {}
foreach file $settings {
  if {[catch {namespace eval flow_settings [list source $file]} message]} {
    error "cannot read settings $file: $message"
  }
}
proc setting {name} {
  set ::flow_settings::$name
}
set style [setting floorplan_style]
if {$style ni {bands columns}} {
  error "unknown floorplan style $style"
}

read_layout $layout
set block [ord::get_db_block]
set db [ord::get_db]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
if {[llength $macros] == 0} {
  error "no macros in $layout"
}
puts "layout $layout: [llength $cells] cells, [llength $macros] macros"

# utilization: setting, synthesized netlist on this core, placed cells
set setting_value [list [setting core_width] [setting core_height]]
item [expr {abs([lindex $setting_value 0] - [lindex $core_outline 0]) < 1e-6 && abs([lindex $setting_value 1] - [lindex $core_outline 1]) < 1e-6}] \
  "core outline setting" [format "%.3f x %.3f um (%.3f x %.3f)" {*}$setting_value {*}$core_outline]
item [expr {abs([um [$core dx]] - [lindex $core_outline 0]) < 1e-6 && abs([um [$core dy]] - [lindex $core_outline 1]) < 1e-6}] \
  "core outline" [format "%.3f x %.3f um (%.3f x %.3f)" [um [$core dx]] [um [$core dy]] {*}$core_outline]

if {![file readable $synth_file]} {
  error "cannot read synthesized netlist $synth_file"
}
set fh [open $synth_file]
set text [read $fh]
close $fh
set synth_area 0.0
set synth_count 0
set unknown {}
foreach {- master_name} [regexp -all -inline -line {^\s*([A-Za-z]\w*_ASAP7_75t_\w+|fakeram7_\w+)\s+\S+\s*\(} $text] {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    lappend unknown $master_name
    continue
  }
  set synth_area [expr {$synth_area + [master_area $master]}]
  incr synth_count
}
if {$synth_count == 0 || [llength $unknown] > 0} {
  error "synthesized netlist $synth_file: $synth_count cells read, unknown masters [lsort -unique $unknown]"
}
set synth_utilization [expr {$synth_area / $core_area}]
if {$level eq "raa_enc_fast"} {
  set synth_macro_area 0.0
  foreach macro $macros {
    set synth_macro_area [expr {$synth_macro_area + [master_area [$macro getMaster]]}]
  }
  set utilization_max [expr {($fast_cell_area_max + $synth_macro_area) / $core_area}]
  item [expr {$synth_utilization <= $utilization_max}] "utilization, synthesized" \
    [format "%.3f (%.1f um2 over core %.2f x %.2f um, %d cells and macros; at most %.3f, cells %.0f um2)" \
      $synth_utilization $synth_area [um [$core dx]] [um [$core dy]] $synth_count $utilization_max $fast_cell_area_max]
} else {
  item [expr {abs($synth_utilization - $utilization_target) <= $utilization_tolerance}] "utilization, synthesized" \
    [format "%.3f (%.1f um2 over core %.2f x %.2f um, %d cells and macros; %.2f +- %.2f)" \
      $synth_utilization $synth_area [um [$core dx]] [um [$core dy]] $synth_count $utilization_target $utilization_tolerance]
}

set placed_area 0.0
foreach inst [concat $cells $macros] {
  set placed_area [expr {$placed_area + [master_area [$inst getMaster]]}]
}
item info "utilization, placed" [format "%.3f (%.1f um2, taps and inserted cells included)" \
  [expr {$placed_area / $core_area}] $placed_area]

# outline
set aspect [expr {double([$die dy]) / [$die dx]}]
item [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] "outline aspect" \
  [format "%.3f (%.2f x %.2f um, height over width in %s to %s)" $aspect [um [$die dx]] [um [$die dy]] {*}$aspect_range]

# Keep-outs: no row and no standard cell inside a macro's halo. Global
# placement is not yet legal, so there the cells are only reported.
set halo [ord::microns_to_dbu [setting macro_halo]]
proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}
set intruders {}
set row_faults {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
      lappend row_faults "[$row getName] near [$macro getName]"
    }
  }
  foreach inst $cells {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
      lappend intruders "[$inst getName] near [$macro getName]"
    }
  }
}
item [expr {[llength $row_faults] == 0}] "macro keep-outs, rows" \
  "[llength $row_faults] rows inside a [setting macro_halo] um halo[expr {[llength $row_faults] ? ", first [lindex $row_faults 0]" : ""}]"
item [expr {$legalized ? [llength $intruders] == 0 : "info"}] "macro keep-outs, cells" \
  "[llength $intruders] cells inside the halo[expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}][expr {$legalized ? "" : " (placement not legalized)"}]"
set unplaced [llength [lmap inst $cells {expr {[$inst isPlaced] ? [continue] : $inst}}]]
item [expr {$unplaced == 0}] "cells placed" "$unplaced unplaced"

# pins: side, position and layer of every signal port
proc port_side {bterm} {
  global die
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    return "[llength $pins] shapes"
  }
  set box [[lindex $pins 0] getBBox]
  set sides {}
  if {[$box xMin] <= [$die xMin]} { lappend sides west }
  if {[$box xMax] >= [$die xMax]} { lappend sides east }
  if {[$box yMin] <= [$die yMin]} { lappend sides south }
  if {[$box yMax] >= [$die yMax]} { lappend sides north }
  if {[llength $sides] != 1} {
    return "off edge"
  }
  return [lindex $sides 0]
}

proc port_xy {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    error "port $name has no pin"
  }
  box_centre [[lindex [$bterm getBPins] 0] getBBox]
}

proc expected_side {name} {
  switch -regexp -- $name {
    {^(clk|rst_n|apb_psel|in_valid|in_start|in_data\[\d+\])$} { return west }
    {^(out_valid|out_start|out_data\[\d+\])$} { return east }
    {^(apb_\w+_i(\[\d+\])?|scan_en_i|scan_in\[\d+\])$} { return north }
    {^(apb_\w+_o(\[\d+\])?|scan_en_o|scan_out\[\d+\])$} { return south }
  }
  return none
}

set wrong_side {}
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [bare [$bterm getName]]
  lappend signal_ports $bterm
  set side [port_side $bterm]
  set expected [expected_side $name]
  if {$side ne $expected} {
    lappend wrong_side "$name on $side, wanted $expected"
  }
}
item [expr {[llength $wrong_side] == 0}] "pin sides" \
  "[llength $signal_ports] ports, [llength $wrong_side] misplaced[expr {[llength $wrong_side] ? ": [join [lrange $wrong_side 0 4] {; }]" : ""}]"

# stream pins: order, lane bands and spans
set lanes [expr {[llength [lmap b $signal_ports {expr {[string match in_data* [$b getName]] ? $b : [continue]}}]] / 16}]
if {$lanes < 2} {
  error "[expr {16 * $lanes}] in_data pins, too few for two lanes"
}
set south_lanes [expr {$lanes / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set order_faults {}
set band_faults {}
set span_faults {}
set previous_y -1
for {set bit 0} {$bit < 16 * $lanes} {incr bit} {
  set y [lindex [port_xy "in_data\[$bit\]"] 1]
  if {$y <= $previous_y} {
    lappend order_faults "in_data\[$bit\] below in_data\[[expr {$bit - 1}]\]"
  }
  set previous_y $y
}
set previous_top -1
set widest_gap 0.0
for {set lane 0} {$lane < $lanes} {incr lane} {
  set in_y {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend in_y [lindex [port_xy "in_data\[[expr {16 * $lane + $bit}]\]"] 1]
  }
  set out_y {}
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend out_y [lindex [port_xy "out_data\[[expr {64 * $lane + $bit}]\]"] 1]
  }
  set in_low [tcl::mathfunc::min {*}$in_y]
  set in_high [tcl::mathfunc::max {*}$in_y]
  set out_low [tcl::mathfunc::min {*}$out_y]
  set out_high [tcl::mathfunc::max {*}$out_y]
  set south_band [expr {$lane < $south_lanes}]
  foreach {low high kind} [list $in_low $in_high in $out_low $out_high out] {
    if {($south_band && $high >= $centre_y) || (!$south_band && $low <= $centre_y)} {
      lappend band_faults "lane $lane $kind pins leave the [expr {$south_band ? "south" : "north"}] band"
    }
  }
  if {$out_low <= $previous_top} {
    lappend order_faults "out_data lane $lane overlaps or lies below lane [expr {$lane - 1}]"
  }
  set previous_top $out_high
  # the input pitch is the tolerance between the two spans
  set pitch [expr {($in_high - $in_low) / 15.0}]
  set gap [expr {max(abs($in_low - $out_low), abs($in_high - $out_high))}]
  set widest_gap [expr {max($widest_gap, $gap)}]
  if {$gap > $pitch} {
    lappend span_faults [format "lane %d input %.2f-%.2f, output %.2f-%.2f um" $lane \
      [um $in_low] [um $in_high] [um $out_low] [um $out_high]]
  }
}
item [expr {[llength $order_faults] == 0}] "stream pin order" \
  "in_data bit 0 south, out_data lane 0 south: [llength $order_faults] faults[expr {[llength $order_faults] ? ", [lindex $order_faults 0]" : ""}]"
item [expr {[llength $band_faults] == 0}] "stream lane bands" \
  "lanes 0-[expr {$south_lanes - 1}] south, $south_lanes-[expr {$lanes - 1}] north: [llength $band_faults] faults[expr {[llength $band_faults] ? ", [lindex $band_faults 0]" : ""}]"
item [expr {[llength $span_faults] == 0}] "stream lane spans" \
  [format "input and output spans of each lane differ by up to %.2f um (one input pitch allowed)%s" [um $widest_gap] \
    [expr {[llength $span_faults] ? ", [lindex $span_faults 0]" : ""}]]

# twins: each south pin at the x of its north pin
set twin_faults {}
set worst_offset 0.0
set twins 0
foreach bterm $signal_ports {
  set name [bare [$bterm getName]]
  if {![regexp {^(apb_\w+_o|scan_en_o|scan_out)(\[\d+\])?$} $name]} {
    continue
  }
  if {[string match scan_out* $name]} {
    set twin [string map {scan_out scan_in} $name]
  } else {
    set twin [regsub {_o(\[\d+\])?$} $name {_i\1}]
  }
  incr twins
  set offset [expr {abs([um [lindex [port_xy $name] 0]] - [um [lindex [port_xy $twin] 0]])}]
  set worst_offset [expr {max($worst_offset, $offset)}]
  if {$offset > $twin_tolerance} {
    lappend twin_faults [format "%s %.2f um from %s" $name $offset $twin]
  }
}
item [expr {[llength $twin_faults] == 0 && $twins > 0}] "south pins under their twins" \
  [format "%d pairs, worst %.3f um (%.1f um allowed)%s" $twins $worst_offset $twin_tolerance \
    [expr {[llength $twin_faults] ? ", [lindex $twin_faults 0]" : ""}]]

# macros: the side their pins face
proc pin_facing {inst} {
  set box [$inst getBBox]
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [box_centre [$iterm getBBox]] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set distances [list \
    west  [expr {$x - [$box xMin]}] east  [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  set nearest ""
  foreach {side distance} $distances {
    if {$nearest eq "" || $distance < $best} {
      set nearest $side
      set best $distance
    }
  }
  return $nearest
}

set facing_faults {}
set facing_report {}
set middle_by_band [dict create]
foreach inst [sorted_by_name $macros] {
  set master [[$inst getMaster] getName]
  switch $master {
    fakeram7_64x256 {
      set wanted east
    }
    fakeram7_256x32 {
      set wanted east
    }
    fakeram7_256x256 {
      if {$style eq "columns"} {
        set wanted west
      } else {
        set band [expr {[lindex [box_centre [$inst getBBox]] 1] < $centre_y ? "south" : "north"}]
        dict lappend middle_by_band $band $inst
        continue
      }
    }
    default {
      lappend facing_faults "[$inst getName]: unknown macro $master"
      continue
    }
  }
  set facing [pin_facing $inst]
  lappend facing_report "$master [$inst getOrient] $facing"
  if {$facing ne $wanted} {
    lappend facing_faults "[$inst getName] faces $facing, wanted $wanted"
  }
}
dict for {band pair} $middle_by_band {
  if {[llength $pair] != 2} {
    lappend facing_faults "$band band has [llength $pair] intermediate macros"
    continue
  }
  set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pair]
  foreach inst $pair wanted [list west $outer_facing] role {inner outer} {
    set facing [pin_facing $inst]
    lappend facing_report "$role [$inst getOrient] $facing"
    if {$facing ne $wanted} {
      lappend facing_faults "$role [$inst getName] faces $facing, wanted $wanted"
    }
  }
}
if {$style eq "columns"} {
  set facing_rule "message and index east, intermediate west (channel)"
} else {
  set facing_rule "message and index east, inner intermediate west (central column), outer $outer_facing"
}
item [expr {[llength $facing_faults] == 0}] "macro pin facing" \
  "$facing_rule: [llength $facing_faults] faults[expr {[llength $facing_faults] ? ", [lindex $facing_faults 0]" : ""}]"

# Columns: each pair stacked with the settings' gap between its banks (none
# for an abutment), the index table on the message pair's north side with
# its pin edge in line, and the APB pins over the channel between the columns
proc macros_of {master_name} {
  global macros
  set found [lmap inst $macros {expr {[[$inst getMaster] getName] eq $master_name ? $inst : [continue]}}]
  lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $found
}

if {$style eq "columns"} {
  set grid_x [ord::microns_to_dbu [setting macro_grid_x]]
  set stack_gap [ord::microns_to_dbu [setting macro_stack_gap]]
  set stack_faults {}
  set stack_boxes {}
  foreach {role master_name} {message fakeram7_64x256 intermediate fakeram7_256x256} {
    set pair [macros_of $master_name]
    if {[llength $pair] != 2} {
      lappend stack_faults "[llength $pair] $role macros, not a pair"
      continue
    }
    lassign [lmap inst $pair {$inst getBBox}] lower upper
    if {[$lower xMin] != [$upper xMin] || [$upper yMin] - [$lower yMax] != $stack_gap} {
      lappend stack_faults [format "%s pair not stacked: lower at x %.3f with top %.3f, upper at x %.3f with bottom %.3f um" \
        $role [um [$lower xMin]] [um [$lower yMax]] [um [$upper xMin]] [um [$upper yMin]]]
    }
    dict set stack_boxes $role [list [$lower xMin] [$lower yMin] [$upper xMax] [$upper yMax]]
  }
  set index [macros_of fakeram7_256x32]
  if {[llength $index] != 1} {
    lappend stack_faults "[llength $index] index tables"
  } elseif {[dict exists $stack_boxes message]} {
    lassign [dict get $stack_boxes message] message_x0 message_y0 message_x1 message_y1
    set box [[lindex $index 0] getBBox]
    if {abs([$box xMax] - $message_x1) >= $grid_x || [$box yMin] < $message_y1 + 2 * $halo} {
      lappend stack_faults [format "index table at %.3f %.3f um, not on the message pair's north side (east edge %.3f, top %.3f um)" \
        [um [$box xMax]] [um [$box yMin]] [um $message_x1] [um $message_y1]]
    }
  }
  if {[dict exists $stack_boxes message] && [dict exists $stack_boxes intermediate]} {
    set channel_x0 [expr {[lindex [dict get $stack_boxes message] 2] + $halo}]
    set channel_x1 [expr {[lindex [dict get $stack_boxes intermediate] 0] - $halo}]
    if {$channel_x1 <= $channel_x0} {
      lappend stack_faults "the intermediate column is not east of the message column"
    }
  }
  item [expr {[llength $stack_faults] == 0}] "macro stacks" \
    "message and intermediate pairs [expr {$stack_gap ? "[um $stack_gap] um apart" : "abutting"}], index table north of the message pair: [llength $stack_faults] faults[expr {[llength $stack_faults] ? ", [lindex $stack_faults 0]" : ""}]"

  if {[info exists channel_x0] && $channel_x1 > $channel_x0} {
    set channel_faults {}
    set channel_pins 0
    foreach bterm $signal_ports {
      set name [bare [$bterm getName]]
      if {![regexp {^(apb_\w+|scan_en)_[io](\[\d+\])?$} $name]} {
        continue
      }
      incr channel_pins
      set x [lindex [port_xy $name] 0]
      if {$x < $channel_x0 || $x > $channel_x1} {
        lappend channel_faults [format "%s at x %.3f um" $name [um $x]]
      }
    }
    item [expr {[llength $channel_faults] == 0 && $channel_pins > 0}] "APB pins over the channel" \
      [format "%d pins within %.3f to %.3f um: %d outside%s" $channel_pins [um $channel_x0] [um $channel_x1] \
        [llength $channel_faults] [expr {[llength $channel_faults] ? ", first [lindex $channel_faults 0]" : ""}]]
  } else {
    item 0 "APB pins over the channel" "no channel between the macro columns"
  }
}

# scan chains, traced through the netlist of the layout
proc has_pins {master names} {
  foreach name $names {
    if {[$master findMTerm $name] eq "NULL"} {
      return 0
    }
  }
  return 1
}

proc element_kind {inst} {
  set master [$inst getMaster]
  if {[has_pins $master {SI SE CLK}]} {
    return flop
  }
  if {[regexp {^DLL|^DHL} [$master getName]]} {
    return latch
  }
  return ""
}

proc single_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# The chain elements that a net reaches through buffers and inverters,
# each as {instance inversions}, and whether it reaches the given port.
proc next_elements {net port_name} {
  set found {}
  set reaches_port 0
  set queue [list [list $net 0]]
  set visited [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {[dict exists $visited [$net getId]]} {
      continue
    }
    dict set visited [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[bare [$bterm getName]] eq $port_name} {
        set reaches_port 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set kind [element_kind $inst]
      if {($kind eq "flop" && $pin eq "SI") || ($kind eq "latch" && $pin eq "D")} {
        lappend found [list $inst $inversions]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName] -> type]} {
        set output [single_output $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inversions + ($type in {INV CKINV})}]]
        }
      }
    }
  }
  list $found $reaches_port
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      set input [$inst findITerm CLK]
    } else {
      set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
      if {[llength $inputs] != 1} {
        return "logic [$inst getName]"
      }
      set input [lindex $inputs 0]
    }
    set net [$input getNet]
  }
  return "unknown"
}

proc output_net {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

set scan_chains [setting scan_chains]
set sync_pattern [setting scan_sync_stage1]
set chain_faults {}
set chain_lengths {}
set traced [dict create]
set in_chain [dict create]
set pclk_flops 0
set latches 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out_name "scan_out\[$chain\]"
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend chain_faults "chain $chain: scan_in\[$chain\] missing or unconnected"
    lappend chain_lengths 0
    continue
  }
  set net [$scan_in getNet]
  set elements {}
  set reaches_out 0
  while {1} {
    lassign [next_elements $net $scan_out_name] found reaches_out
    if {[llength $found] == 0} {
      break
    }
    if {[llength $found] > 1} {
      lappend chain_faults "chain $chain forks into [llength $found] elements after [llength $elements] elements"
      break
    }
    set inst [lindex $found 0 0]
    if {[dict exists $in_chain [$inst getName]]} {
      lappend chain_faults "chain $chain: [$inst getName] already in chain [dict get $in_chain [$inst getName]]"
      break
    }
    dict set in_chain [$inst getName] $chain
    set kind [element_kind $inst]
    lappend elements [list $inst $kind [clock_root [$inst findITerm CLK]]]
    set net [output_net $inst]
    if {$net eq "NULL"} {
      set reaches_out 0
      break
    }
  }
  dict set traced $chain [lmap element $elements {bare [[lindex $element 0] getName]}]
  if {!$reaches_out} {
    lappend chain_faults "chain $chain does not reach $scan_out_name after [llength $elements] elements"
  }

  set flops [lmap element $elements {expr {[lindex $element 1] eq "flop" ? $element : [continue]}}]
  lappend chain_lengths [llength $flops]
  if {[llength $flops] == 0} {
    lappend chain_faults "chain $chain has no flops"
    continue
  }
  if {[lindex $flops 0 2] ne "clk" || [lindex $flops end 2] ne "clk"} {
    lappend chain_faults "chain $chain starts on [lindex $flops 0 2] and ends on [lindex $flops end 2], not clk"
  }
  if {[string match $sync_pattern [[lindex $flops end 0] getName]]} {
    lappend chain_faults "chain $chain ends on the synchroniser stage [[lindex $flops end 0] getName]"
  }
  for {set index 0} {$index < [llength $flops] - 1} {incr index} {
    set name [bare [[lindex $flops $index 0] getName]]
    set next_name [bare [[lindex $flops $index+1 0] getName]]
    if {[string match $sync_pattern $name] && $next_name ne [string map {stage1_q stage2_q} $name]} {
      lappend chain_faults "chain $chain: $next_name follows the synchroniser stage $name"
    }
  }

  # clock changes only across a lockup latch clocked like the flop before it
  set previous ""
  set after_latch 0
  set inside_pclk 0
  foreach element $elements {
    lassign $element inst kind clock
    if {$kind eq "latch"} {
      incr latches
      if {$previous ne "" && $clock ne [lindex $previous 2]} {
        lappend chain_faults "chain $chain: latch [$inst getName] is clocked by $clock, its launching flop by [lindex $previous 2]"
      }
      set after_latch 1
      continue
    }
    if {$clock ni {clk apb_pclk_i}} {
      lappend chain_faults "chain $chain: [$inst getName] clocked from $clock"
    }
    if {$clock eq "apb_pclk_i"} {
      incr pclk_flops
    }
    if {$previous ne "" && $clock ne [lindex $previous 2] && !$after_latch} {
      lappend chain_faults "chain $chain changes from [lindex $previous 2] to $clock at [$inst getName] without a lockup latch"
    }
    set previous $element
    set after_latch 0
  }
}

# spare flops hold a constant and stay off the chains
set spare_prefix [setting spare_prefix]
set missing 0
foreach inst $cells {
  if {[element_kind $inst] ne "flop"} {
    continue
  }
  if {[string match $spare_prefix* [$inst getName]]} {
    if {[dict exists $in_chain [$inst getName]]} {
      lappend chain_faults "spare flop [$inst getName] is on chain [dict get $in_chain [$inst getName]]"
    }
  } elseif {![dict exists $in_chain [$inst getName]]} {
    incr missing
    if {$missing == 1} {
      lappend chain_faults "scan flop [$inst getName] is in no chain"
    }
  }
}
set spread [expr {[tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths]}]
if {$spread > $chain_tolerance} {
  lappend chain_faults "lengths differ by $spread flops"
}
item [expr {[llength $chain_faults] == 0}] "scan chains" \
  "$scan_chains chains of [tcl::mathfunc::min {*}$chain_lengths] to [tcl::mathfunc::max {*}$chain_lengths] flops (spread $chain_tolerance allowed), [dict size $in_chain] elements, $pclk_flops pclk flops, $latches lockup latches, $missing flops left out, [llength $chain_faults] faults[expr {[llength $chain_faults] ? ": [join [lrange $chain_faults 0 2] {; }]" : ""}]"

# the flow's record of the chains against the trace
if {![file readable $chain_file]} {
  error "cannot read chain order $chain_file"
}
set recorded [dict create]
set fh [open $chain_file]
while {[gets $fh line] >= 0} {
  if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\d+)\s+(\d+)\s+(\S+)\s+\S+\s+\S+$} $line -> chain position name]} {
    close $fh
    error "unparsed line in $chain_file: $line"
  }
  dict lappend recorded $chain [bare $name]
}
close $fh
set differences {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set file_order [expr {[dict exists $recorded $chain] ? [dict get $recorded $chain] : {}}]
  set layout_order [expr {[dict exists $traced $chain] ? [dict get $traced $chain] : {}}]
  if {$file_order ne $layout_order} {
    set index 0
    while {[lindex $file_order $index] eq [lindex $layout_order $index]} {
      incr index
    }
    lappend differences "chain $chain differs at position $index ([lindex $file_order $index] recorded, [lindex $layout_order $index] in the layout)"
  }
}
item [expr {[llength $differences] == 0}] "scan order against flow record" \
  "[llength $differences] chains differ[expr {[llength $differences] ? ", [lindex $differences 0]" : ""}]"

# routing layers: the top signal layer, port pins and signal wires
set tech [ord::get_db_tech]
set limit_top ""
if {[file readable $limits]} {
  set fh [open $limits]
  regexp -line {^\s*top_layer\s*=\s*"(\w+)"} [read $fh] -> limit_top
  close $fh
}
if {$limit_top eq ""} {
  error "no top_layer in $limits"
}
set setting_top [lindex [split [setting signal_layers] -] end]
item [expr {$setting_top eq $limit_top}] "top signal layer" "settings $setting_top, limits $limit_top"

set top_level [[$tech findLayer $limit_top] getRoutingLevel]
set bottom_level [[$tech findLayer M1] getRoutingLevel]
proc layer_allowed {layer} {
  global top_level bottom_level
  set level [$layer getRoutingLevel]
  expr {$level >= $bottom_level && $level <= $top_level}
}

set pin_faults {}
foreach bterm $signal_ports {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {![layer_allowed [$box getTechLayer]]} {
        lappend pin_faults "[bare [$bterm getName]] on [[$box getTechLayer] getName]"
      }
    }
  }
}
item [expr {[llength $pin_faults] == 0}] "signal pin layers" \
  "[llength $pin_faults] pins outside M1-$limit_top[expr {[llength $pin_faults] ? ", [lindex $pin_faults 0]" : ""}]"

set routed_nets 0
set wire_faults {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  $decoder begin $wire
  set bad ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set layer [$via getTopLayer]
    } else {
      set layer [$decoder getLayer]
    }
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && ![layer_allowed $layer]} {
      set bad [$layer getName]
      break
    }
  }
  if {$bad ne ""} {
    lappend wire_faults "[bare [$net getName]] on $bad"
  }
}
if {$routed_nets == 0} {
  item [expr {!$need_wires}] "signal wire layers" "no signal wires in the layout[expr {$need_wires ? ", a routed layout is required" : " (not routed yet)"}]"
} else {
  item [expr {[llength $wire_faults] == 0}] "signal wire layers" \
    "$routed_nets routed nets, [llength $wire_faults] with wires outside M1-$limit_top[expr {[llength $wire_faults] ? ", first [lindex $wire_faults 0]" : ""}]"
}

puts "floorplan check: $failures failures"
exit [expr {$failures > 0}]
