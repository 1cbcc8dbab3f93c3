# Four copies of the final netlist timed flat with their SPEF, at one corner (sourced by stack.tcl)

set netlist [check_env STACK_NETLIST]
set spef [check_env STACK_SPEF]
foreach file [list $netlist $spef] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
set report_file [open $work/flat_$corner.rpt w]

# threshold flavours that the netlist uses
set channel [open $netlist]
set text [read $channel]
close $channel
set used [dict create]
foreach cell [regexp -all -inline {\m\w+_ASAP7_75t_[A-Z]+\M} $text] {
  dict incr used [lindex [split $cell _] end]
}
unset text
set flavours {L LVT SL SLVT R RVT}
foreach flavour [dict keys $used] {
  if {![dict exists $flavours $flavour]} {
    error "$netlist uses cells of flavour $flavour, which has no Liberty here"
  }
}

# LVT for the port drivers and SLVT always, RVT where used
read_cell_lefs
set vt_libs [expr {[dict exists $used R] ? {LVT SLVT RVT} : {LVT SLVT}}]
read_kit_liberty $tag $vt_libs
puts [format "flat netlist %s: cells by flavour %s, Liberty %s at %s" $netlist \
  [join [lmap {flavour count} $used {string cat $flavour " " $count}] ", "] [join $vt_libs ", "] $tag]
puts "flat parasitics $spef"

# Drivers that the SPEF leaves without parasitics, from the timer's own report. Drivers
# of unloaded nets are left out by the caller.
proc unannotated_drivers {} {
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers} $text -> count] \
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "no parasitic annotation report: $text"
  }
  set lists {none {} part {}}
  set list ""
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated} $name -> part]} {
      set list [expr {$part eq "" ? "none" : "part"}]
    } elseif {$name ne "" && $list ne ""} {
      dict lappend lists $list $name
    }
  }
  if {[llength [dict get $lists none]] != $count || [llength [dict get $lists part]] != $partial} {
    error "parasitic annotation report lists [llength [dict get $lists none]] and\
      [llength [dict get $lists part]] drivers, against counts of $count and $partial"
  }
  return $lists
}

# drive, load and derates of the block's own constraints, with scan off
proc flat_boundary {} {
  global driving_cell port_load
  set_driving_cell -lib_cell $driving_cell -pin Y [all_inputs]
  set_load $port_load [all_outputs]
  derate_variation
  set_case_analysis 0 [get_ports scan_en_i]
}

# One copy flat at its own top, where the SPEF's port nodes are the ports

read_verilog $netlist
link_design $design
read_spef $spef
set gaps [unannotated_drivers]
set unloaded {}
set loaded {}
foreach name [dict get $gaps none] {
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
    lappend unloaded $name
  } else {
    lappend loaded $name
  }
}
set partial [dict get $gaps part]
item [expr {[llength $loaded] + [llength $partial] == 0}] "flat single copy parasitics, $tag" \
  [format "%d loaded drivers without parasitics%s, %d in part, %d unloaded drivers left out" [llength $loaded] \
    [expr {[llength $loaded] ? " ([lindex $loaded 0] first)" : ""}] [llength $partial] [llength $unloaded]]
set leaf_count [llength [get_cells *]]

# the block's ports, with bus widths
set widths [dict create]
set directions [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set bit 0
  regexp {^(.+)\[(\d+)\]$} $name -> name bit
  if {![dict exists $widths $name] || $bit + 1 > [dict get $widths $name]} {
    dict set widths $name [expr {$bit + 1}]
  }
  dict set directions $name [get_property $port direction]
}
set missing {}
foreach {north south width} $twins {
  foreach port [list $north $south] direction {input output} {
    if {![dict exists $widths $port] || [dict get $widths $port] != $width || [dict get $directions $port] ne $direction} {
      lappend missing $port
    }
  }
}
if {[llength $missing] > 0} {
  item 0 "flat netlist ports, $tag" "missing or of another width or direction in $netlist: [join $missing {, }]"
  finish
}

# single-copy arcs, on an ideal bus clock as in the view step
create_clock -name bus -period $pclk_period
flat_boundary
set_input_delay 0 -clock bus [all_inputs]
set_output_delay 0 -clock bus [all_outputs]
foreach {class inputs} $arc_classes {
  set flat_arcs($class) [class_delays $inputs]
  if {$flat_arcs($class) eq ""} {
    item 0 "flat single copy arcs, $tag" "no path from a bit of [join $inputs {, }] to its twin"
  }
}

# The window below counts the forwarded clock's rising edge alone, the one that the next
# copy's registers and the output hold check take.
set clock_paths [find_timing_paths -rise_from [get_ports apb_pclk_i] -to [get_ports apb_pclk_o] -path_delay max]
if {[llength $clock_paths] != 1} {
  item 0 "flat single copy arcs, $tag" "no rising path from apb_pclk_i to apb_pclk_o"
  set clock_rise_late ""
} else {
  set clock_points [get_property [lindex $clock_paths 0] points]
  set clock_rise_late [expr {[get_property [lindex $clock_points end] arrival] - [get_property [lindex $clock_points 0] arrival]}]
}

# The stack netlist: each _o pin drives the _i pin of the copy below, and every other pin
# of a copy has its own port (clk_0, apb_psel_0, ...). Each top net is listed with the
# copies' pins on it, for the joined parasitics below.
proc declare {direction name width} {
  if {$width == 1} {
    return "  $direction $name"
  }
  return "  $direction \[[expr {$width - 1}]:0\] $name"
}

set stack_top ${design}_flat_stack
set twin_ports [concat {*}[lmap {north south width} $twins {list $north $south}]]
set own_ports [lsort [lmap port [dict keys $widths] {expr {$port in $twin_ports ? [continue] : $port}}]]
set ports {}
set wires {}
set instances {}
set top_nets {}
foreach {north south width} $twins {
  lappend ports [declare input $north $width] [declare output $south $width]
  foreach north_bit [bits $north $width] south_bit [bits $south $width] {
    lappend top_nets [list $north_bit input [list 0 $north_bit]]
    for {set copy 1} {$copy < $copies} {incr copy} {
      lappend top_nets [list [string map [list $north ${north}_$copy] $north_bit] "" \
        [list [expr {$copy - 1}] $south_bit $copy $north_bit]]
    }
    lappend top_nets [list $south_bit output [list [expr {$copies - 1}] $south_bit]]
  }
  for {set copy 1} {$copy < $copies} {incr copy} {
    lappend wires "[declare wire ${north}_$copy $width];"
  }
}
for {set copy 0} {$copy < $copies} {incr copy} {
  set connections {}
  foreach port $own_ports {
    set direction [dict get $directions $port]
    set width [dict get $widths $port]
    lappend ports [declare $direction ${port}_$copy $width]
    lappend connections ".$port\(${port}_$copy\)"
    foreach bit [bits $port $width] {
      lappend top_nets [list [string map [list $port ${port}_$copy] $bit] $direction [list $copy $bit]]
    }
  }
  foreach {north south width} $twins {
    set above [expr {$copy == 0 ? $north : "${north}_$copy"}]
    set below [expr {$copy == $copies - 1 ? $south : "${north}_[expr {$copy + 1}]"}]
    lappend connections ".$north\($above\)" ".$south\($below\)"
  }
  lappend instances "  $design copy$copy ([join $connections {, }]);"
}
set stack_netlist $work/flat_stack_$corner.v
set file [open $stack_netlist w]
puts $file "// Generated by checks/stack_flat.tcl: $copies copies of $design, copy0 at the top"
puts $file "module $stack_top (\n[join $ports ",\n"]\n);\n[join $wires "\n"]\n[join $instances "\n"]\nendmodule"
close $file
read_verilog $stack_netlist
link_design -hier $stack_top

# every leaf instance bound to a Liberty cell, and each copy whole
set unlinked {}
set per_copy [dict create]
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    lappend unlinked [get_full_name $cell]
  }
  set copy top
  regexp {^(copy\d+)/} [get_full_name $cell] -> copy
  dict incr per_copy $copy
}
set counts [lmap copy [lsort [dict keys $per_copy]] {dict get $per_copy $copy}]
set whole [expr {[dict size $per_copy] == $copies && [lsort -unique $counts] eq $leaf_count}]
item [expr {[llength $unlinked] == 0 && $whole}] "flat stack link, $tag" \
  [format "%s leaf instances in copies of %d, %d without a Liberty cell%s" [join $counts {, }] $leaf_count \
    [llength $unlinked] [expr {[llength $unlinked] ? " ([lindex $unlinked 0] first)" : ""}]]

# The port nets of the block's SPEF, by port name: header lines, name map, and each
# net's index, total capacitance and lines up to its *END.
proc spef_port_nets {spef} {
  set channel [open $spef]
  set header {}
  set section header
  set ports [dict create]
  set nets [dict create]
  set net ""
  while {[gets $channel line] >= 0} {
    set first [lindex [split $line] 0]
    switch $section {
      header {
        if {$first in {*DESIGN_FLOW *DIVIDER *DELIMITER *BUS_DELIMITER *T_UNIT *C_UNIT *R_UNIT *L_UNIT}} {
          lappend header $line
        } elseif {$first eq "*NAME_MAP"} {
          set section names
        }
      }
      names {
        if {$first eq "*PORTS"} {
          set section ports
        } elseif {[regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
          set names($index) $name
        }
      }
      ports {
        if {$first eq "*D_NET"} {
          set section nets
        } elseif {[regexp {^(\S+)\s+[IOB]\M} $line -> name]} {
          dict set ports $name 1
        }
      }
    }
    if {$section ne "nets"} {
      continue
    }
    if {$first eq "*D_NET"} {
      set index [lindex $line 1]
      set name [expr {[info exists names($index)] ? $names($index) : $index}]
      set net [expr {[dict exists $ports $name] ? $name : ""}]
      set lines {}
      set capacitance [lindex $line 2]
    } elseif {$net ne "" && $first eq "*END"} {
      dict set nets $net [list $index $capacitance $lines]
      set net ""
    } elseif {$net ne ""} {
      lappend lines $line
    }
  }
  close $channel
  foreach line {*DIVIDER *DELIMITER} value {/ :} {
    if {[lsearch -exact $header "$line $value"] < 0} {
      error "$spef: expected $line $value"
    }
  }
  return [list $header [array get names] $nets]
}

# A node of one copy's port net, named in the joined net: the port, a pin of the copy's
# cells, or an internal node numbered anew. Returns "" for a node of another net. Reads
# and extends the caller's local, nodes, index, copy and net.
proc joined_node {node} {
  upvar 1 local local nodes nodes index index copy copy net net
  if {[dict exists $local $node]} {
    return [dict get $local $node]
  }
  if {[string first "$index:" $node] != 0} {
    return ""
  }
  if {![dict exists $nodes $copy,$node]} {
    dict set nodes $copy,$node "$net:[expr {[dict size $nodes] + 1}]"
  }
  return [dict get $nodes $copy,$node]
}

# One net of the stack, from the block's port nets of the copies on it. The copies' port
# nodes become one node, the top port where there is one, and coupling capacitance is
# grounded at this net's own node, as the timer counts it. Returns the SPEF lines.
proc joined_net {net direction halves} {
  global port_nets spef_names
  set connections {}
  set capacitors {}
  set resistors {}
  set total 0.0
  set joint [expr {$direction eq "" ? "$net:0" : $net}]
  if {$direction ne ""} {
    lappend connections "*P $net [expr {$direction eq "input" ? "I" : "O"}]"
  }
  set nodes [dict create]
  foreach {copy port} $halves {
    if {![dict exists $port_nets $port]} {
      error "no net for port $port in the SPEF"
    }
    lassign [dict get $port_nets $port] index capacitance lines
    set total [expr {$total + $capacitance}]
    set part ""
    set local [dict create $port $joint]
    foreach line $lines {
      set fields [regexp -all -inline {\S+} $line]
      if {[lindex $fields 0] in {*CONN *CAP *RES}} {
        set part [lindex $fields 0]
        continue
      }
      # own nodes: the port, internal nodes and the pins of the net's cells
      set node_names {}
      switch $part {
        *CONN {
          if {[lindex $fields 0] eq "*I"} {
            set pin [lindex $fields 1]
            if {![regexp {^(\*\d+):(\S+)$} $pin -> instance name] || ![dict exists $spef_names $instance]} {
              error "SPEF net of $port: unknown pin $pin"
            }
            set full "copy$copy/[dict get $spef_names $instance]:$name"
            dict set local $pin $full
            lappend connections [join [lreplace $fields 1 1 $full]]
          }
        }
        *CAP {
          set own {}
          foreach node [lrange $fields 1 end-1] {
            set mapped [joined_node $node]
            if {$mapped ne ""} {
              lappend own $mapped
            }
          }
          if {[llength $own] == 0} {
            error "SPEF net of $port: capacitor without a node of the net: $line"
          }
          lappend capacitors [list [lindex $own 0] [lindex $fields end]]
        }
        *RES {
          set ends {}
          foreach node [lrange $fields 1 2] {
            set mapped [joined_node $node]
            if {$mapped eq ""} {
              error "SPEF net of $port: resistor to a node of another net: $line"
            }
            lappend ends $mapped
          }
          lappend resistors [list {*}$ends [lindex $fields 3]]
        }
      }
    }
  }
  set lines [list "*D_NET $net $total" "*CONN" {*}$connections "*CAP"]
  set count 0
  foreach capacitor $capacitors {
    lappend lines "[incr count] [join $capacitor]"
  }
  lappend lines "*RES"
  set count 0
  foreach resistor $resistors {
    lappend lines "[incr count] [join $resistor]"
  }
  lappend lines "*END" ""
  return $lines
}

# Each copy's parasitics under its own instance. The timer does not join the nets that
# cross a copy's edge, which would leave every wire between copies without delay, so
# those nets are then read again whole from a SPEF of the top's nets, written here from
# the copies' port nets.
for {set copy 0} {$copy < $copies} {incr copy} {
  read_spef -path copy$copy $spef
}
lassign [spef_port_nets $spef] header spef_names port_nets
set joint_spef $work/flat_stack_joints_$corner.spef
set file [open $joint_spef w]
puts $file "*SPEF \"ieee 1481-1999\"\n*DESIGN \"$stack_top\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"stack_flat.tcl\""
puts $file "*VERSION \"\"\n[join $header "\n"]\n"
foreach top_net $top_nets {
  puts $file [join [joined_net {*}$top_net] "\n"]
}
close $file
read_spef $joint_spef

set gaps [unannotated_drivers]
set expected [concat {*}[lmap name $unloaded {
  lmap copy [lsort [dict keys $per_copy]] {string cat $copy / $name}
}]]
set loaded [lmap name [dict get $gaps none] {expr {$name in $expected ? [continue] : $name}}]
set partial [dict get $gaps part]
item [expr {[llength $loaded] + [llength $partial] == 0}] "flat stack parasitics, $tag" \
  [format "%d drivers without parasitics%s, %d in part%s, %d unloaded drivers left out, %d top nets joined" \
    [llength $loaded] [expr {[llength $loaded] ? " ([lindex $loaded 0] first)" : ""}] [llength $partial] \
    [expr {[llength $partial] ? " ([lindex $partial 0] first)" : ""}] \
    [expr {[llength [dict get $gaps none]] - [llength $loaded]}] [llength $top_nets]]

# Clocks and ports. pclk enters the top copy and each copy forwards it to the next; the
# bus changes 0 ps after the pclk edge at the top port at the earliest and settles 5 ns
# after it. Each copy's select has its own port with the same budget. clk has no clock,
# so the core's paths are not timed here.
stack_clocks
flat_boundary
set bus_bits {}
set bus_outputs {}
foreach {north south} $pairs {
  if {[string match apb_* $north] && $north ne "apb_pclk_i"} {
    lappend bus_bits $north
    lappend bus_outputs $south
  }
}
set selects [lmap copy [lsort [dict keys $per_copy]] {string cat apb_psel_ [string range $copy 4 end]}]
set_input_delay -clock pclk -max $apb_budget [get_ports [concat $bus_bits $selects]]
set_input_delay -clock pclk -min 0 [get_ports [concat $bus_bits $selects]]
set_output_delay -clock pclk_out -max $apb_budget [get_ports $bus_outputs]
set_output_delay -clock pclk_out -min 0 [get_ports $bus_outputs]

# rising and falling arrivals at a pin by clock edge, as the timer reports them
proc arrivals {pin} {
  with_output_to_variable text {
    report_arrival -digits 3 $pin
  }
  set result [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock edge \
        rise_min rise_max fall_min fall_max]} {
      dict set result "$clock $edge" [list $rise_min $rise_max $fall_min $fall_max]
    }
  }
  return $result
}

# latest rising arrival of a clock at a pin, "" if none
proc clock_late {pin {clock pclk}} {
  set found [arrivals $pin]
  if {![dict exists $found "$clock ^"]} {
    return ""
  }
  set late [lindex [dict get $found "$clock ^"] 1]
  return [expr {[string is double -strict $late] ? $late : ""}]
}

# The south edge of copy k is taken at the output of the cell that drives the pin, for
# the data bits and for the forwarded clock alike, because the timer gives a hierarchical
# pin its driver's arrival. The wire from there to the pin is left out of both.
proc edge_driver {copy pin} {
  set drivers [get_pins -quiet -of_objects [get_nets -quiet copy$copy/$pin] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  return [get_full_name $drivers]
}

set clock_edges {}
set lost {}
for {set copy 0} {$copy < $copies} {incr copy} {
  set driver [edge_driver $copy apb_pclk_o]
  set late [expr {$driver eq "" ? "" : [clock_late $driver]}]
  if {$late eq ""} {
    lappend lost "copy $copy"
  }
  lappend clock_edges $late
}
set clock_top [clock_late [get_ports apb_pclk_i]]
set clock_bottom [clock_late [get_ports apb_pclk_o] pclk_out]
if {[llength $lost] > 0 || $clock_top eq "" || $clock_bottom eq ""} {
  item 0 "flat forwarded pclk, $tag" "no pclk at apb_pclk_i, no pclk_out at apb_pclk_o, or no pclk at the apb_pclk_o driver of [join $lost {, }]"
  close $report_file
  finish
}

# Each bus bit from its top port to its bottom port, earliest and latest on each edge,
# with the arrival at the port and at each copy's south edge on the way. Launches in a
# copy (its own read data) are left to the bottom outputs' own check below, which counts
# their common clock path.
set copy_numbers [lsort -integer [lmap name [dict keys $per_copy] {string range $name 4 end}]]
array set bus_path {}
set missed {}
foreach north $bus_bits south $bus_outputs {
  set drivers [lmap copy $copy_numbers {edge_driver $copy $south}]
  foreach delay {min max} {
    foreach edge {rise fall} {
      set paths [find_timing_paths -${edge}_from [get_ports $north] -to [get_ports $south] -path_delay $delay]
      if {[llength $paths] != 1} {
        lappend missed $north
        continue
      }
      set points [get_property [lindex $paths 0] points]
      set at [dict create]
      foreach point $points {
        dict set at [get_full_name [get_property $point pin]] [get_property $point arrival]
      }
      set values [list [get_property [lindex $points 0] arrival] [get_property [lindex $points end] arrival]]
      foreach driver $drivers {
        if {$driver eq "" || ![dict exists $at $driver]} {
          lappend missed $north
          break
        }
        lappend values [dict get $at $driver]
      }
      if {[llength $values] == $copies + 2} {
        set bus_path($south,$delay,$edge) $values
      }
    }
  }
}
set missed [lsort -unique $missed]
if {[llength $missed] > 0} {
  item 0 "flat bus paths, $tag" "no path through every copy's south driver from [join $missed {, }]"
}

# earliest arrival of a bit at a copy's south edge, over both edges
proc edge_early {south copy} {
  global bus_path
  set early ""
  foreach edge {rise fall} {
    if {[info exists bus_path($south,min,$edge)]} {
      set value [lindex $bus_path($south,min,$edge) [expr {$copy + 2}]]
      if {$early eq "" || $value < $early} {
        set early $value
      }
    }
  }
  return $early
}

# APB hold at each copy's south pins: data early less the forwarded clock late less the
# hold uncertainty
puts $report_file "Flat stack of $copies copies at $tag, $netlist with $spef"
puts $report_file "\nPin hold at each copy's south edge (ps): bus early less forwarded pclk late less $hold_uncertainty ps"
puts $report_file [format "%-18s %s" bit [join [lmap copy [lsort [dict keys $per_copy]] {format %9s $copy}] ""]]
array set worst_pin {}
foreach south $bus_outputs {
  if {[edge_early $south 0] eq ""} {
    continue
  }
  set row {}
  for {set copy 0} {$copy < $copies} {incr copy} {
    set data [edge_early $south $copy]
    set window [expr {$data - [lindex $clock_edges $copy] - $hold_uncertainty}]
    lappend row [format %9.1f $window]
    if {![info exists worst_pin($copy)] || $window < [lindex $worst_pin($copy) 0]} {
      set worst_pin($copy) [list $window $south $data]
    }
  }
  puts $report_file [format "%-18s %s" $south [join $row ""]]
}
for {set copy 0} {$copy < $copies} {incr copy} {
  if {![info exists worst_pin($copy)]} {
    item 0 "flat pin hold, copy $copy, $tag" "no bus bit timed to the copy's south edge"
    continue
  }
  lassign $worst_pin($copy) window south data
  item [expr {$window >= 0 && [llength $missed] == 0}] "flat pin hold, copy $copy, $tag" \
    [format "%+.1f ps at %s: data early %.1f ps, forwarded pclk late %.1f ps after the top port's edge" \
      $window $south $data [lindex $clock_edges $copy]]
}

# The timer's own hold check at the bottom outputs against pclk_out, own read data included
set paths [find_timing_paths -to [get_ports $bus_outputs] -path_delay min]
if {[llength $paths] != 1} {
  item 0 "flat bottom outputs hold, $tag" "no hold check at the bottom copy's APB outputs"
} else {
  set path [lindex $paths 0]
  item info "flat bottom outputs hold, $tag" [format "%+.1f ps at %s from %s, against pclk_out %.1f ps late" \
    [get_property $path slack] [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]] $clock_bottom]
}

# APB registers of each copy from the bus: hold and setup, worst per copy
foreach {delay check} {min hold max setup} {
  set worst [dict create]
  set checked [dict create]
  foreach path [find_timing_paths -from [get_ports $bus_bits] -to [get_clocks pclk] -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    if {![regexp {^copy(\d+)/} $end -> copy]} {
      continue
    }
    dict incr checked $copy
    set slack [get_property $path slack]
    if {![dict exists $worst $copy] || $slack < [lindex [dict get $worst $copy] 0]} {
      dict set worst $copy [list $slack $end [get_full_name [get_property $path startpoint]]]
    }
  }
  for {set copy 0} {$copy < $copies} {incr copy} {
    if {![dict exists $worst $copy]} {
      item 0 "flat register $check, copy $copy, $tag" "no $check check from the bus in the copy"
      continue
    }
    lassign [dict get $worst $copy] slack end start
    item [expr {$slack >= 0}] "flat register $check, copy $copy, $tag" \
      [format "%+.1f ps at %s from %s, %d endpoints" $slack $end $start [dict get $checked $copy]]
  }
}

# Feedthroughs, pin to pin, through all copies and through each
set worst_total ""
array set worst_copy {}
puts $report_file "\nFeedthroughs, late (ps): top port to bottom port, and through each copy between south-edge drivers"
puts $report_file [format "%-18s %9s %s" bit stack [join [lmap copy [lsort [dict keys $per_copy]] {format %9s $copy}] ""]]
foreach south $bus_outputs {
  set total ""
  set through [lrepeat $copies ""]
  foreach edge {rise fall} {
    if {![info exists bus_path($south,max,$edge)]} {
      continue
    }
    set values $bus_path($south,max,$edge)
    set total [expr {$total eq "" ? [lindex $values 1] - [lindex $values 0] : max($total, [lindex $values 1] - [lindex $values 0])}]
    set previous [lindex $values 0]
    for {set copy 0} {$copy < $copies} {incr copy} {
      set here [lindex $values [expr {$copy + 2}]]
      set delay [expr {$here - $previous}]
      set previous $here
      if {[lindex $through $copy] eq "" || $delay > [lindex $through $copy]} {
        lset through $copy $delay
      }
    }
  }
  if {$total eq ""} {
    continue
  }
  for {set copy 0} {$copy < $copies} {incr copy} {
    if {![info exists worst_copy($copy)] || [lindex $through $copy] > [lindex $worst_copy($copy) 0]} {
      set worst_copy($copy) [list [lindex $through $copy] $south]
    }
  }
  puts $report_file [format "%-18s %9.1f %s" $south $total [join [lmap delay $through {format %9.1f $delay}] ""]]
  if {$worst_total eq "" || $total > [lindex $worst_total 0]} {
    set worst_total [list $total $south]
  }
}
if {$worst_total ne ""} {
  set previous $clock_top
  set clock_row {}
  foreach here $clock_edges {
    lappend clock_row [format %.1f [expr {$here - $previous}]]
    set previous $here
  }
  item info "flat stack feedthroughs, $tag" [format "worst %.1f ps at %s, pclk %.1f ps, against %d x %.0f ps" \
    [lindex $worst_total 0] [lindex $worst_total 1] [expr {$clock_bottom - $clock_top}] $copies $feedthrough_max]
  for {set copy 0} {$copy < $copies} {incr copy} {
    item info "flat feedthroughs, copy $copy, $tag" [format "worst %.1f ps at %s, pclk %s ps" \
      {*}$worst_copy($copy) [lindex $clock_row $copy]]
  }
}

# Selects: how long the chip must hold each copy's apb_psel after the pclk edge at the
# top port, and by when it must settle
for {set copy 0} {$copy < $copies} {incr copy} {
  set figures {}
  foreach delay {min max} {
    set paths [find_timing_paths -from [get_ports apb_psel_$copy] -to [get_clocks pclk] -path_delay $delay]
    if {[llength $paths] != 1} {
      break
    }
    lappend figures [get_property [lindex $paths 0] slack] [get_full_name [get_property [lindex $paths 0] endpoint]]
  }
  if {[llength $figures] != 4} {
    item 0 "flat select, copy $copy, $tag" "no hold and setup check from apb_psel_$copy"
    continue
  }
  lassign $figures hold hold_end setup -
  item info "flat select, copy $copy, $tag" [format "hold until %.1f ps after the top port's pclk edge (at %s),\
    settle by %.1f ps" [expr {-$hold}] $hold_end [expr {$apb_budget + $setup}]]
}

# The views against flat timing, one copy each, both under the derates. The window is
# the flat copy's earliest data less its latest rising forwarded clock less the hold
# uncertainty.
set view_figures [dict create]
set view_source ""
if {[file readable $view_arcs] && [file readable $lib] && [file mtime $view_arcs] >= [file mtime $lib]} {
  set channel [open $view_arcs]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  regexp {^view (.+)$} [lindex $lines 0] -> view_source
  foreach line [lrange $lines 1 end] {
    if {[llength $line] == 3 && [string is double -strict [lindex $line 1]] && [string is double -strict [lindex $line 2]]} {
      dict set view_figures [lindex $line 0] [lrange $line 1 2]
    }
  }
}
if {$view_source ne $lib} {
  item 0 "flat against views, $tag" "no figures of $lib from a timing step run since it was written ($view_arcs)"
} elseif {$flat_arcs(pclk) ne "" && $clock_rise_late ne ""} {
  set clock_late $clock_rise_late
  set narrowest ""
  foreach {class inputs} $arc_classes {
    if {$class ne "pclk" && $flat_arcs($class) ne ""} {
      set window [expr {[lindex $flat_arcs($class) 0] - $clock_late - $hold_uncertainty}]
      if {$narrowest eq "" || $window < [lindex $narrowest 0]} {
        set narrowest [list $window $class]
      }
    }
  }
  foreach {class inputs} $arc_classes {
    if {$flat_arcs($class) eq ""} {
      continue
    }
    if {![dict exists $view_figures $class]} {
      item 0 "flat against views, $class, $tag" "no view figure in $view_arcs"
      continue
    }
    set window [expr {$class eq "pclk" ? [lindex $narrowest 0] : [lindex $flat_arcs($class) 0] - $clock_late - $hold_uncertainty}]
    set parts {}
    set flat_pair [list [lindex $flat_arcs($class) 0] [lindex $flat_arcs($class) 2]]
    foreach side {early late} view [dict get $view_figures $class] flat $flat_pair {
      set difference [expr {$view - $flat}]
      set share [expr {abs($window) < 0.05 ? "" : [format " (%+.0f%% of the window)" [expr {100.0 * $difference / abs($window)}]]}]
      lappend parts [format "%s view %.1f flat %.1f, %+.1f ps%s" $side $view $flat $difference $share]
    }
    item info "flat against views, $class, $tag" [format "%s; window %.1f ps%s" [join $parts "; "] $window \
      [expr {$class eq "pclk" ? " at [lindex $narrowest 1]" : ""}]]
  }
}

close $report_file
