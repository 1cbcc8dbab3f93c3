# Pin abutment and timing of a stack of four copies, from the abstract and Liberty views, or flat

source [file join [file dirname [info script]] read_layout.tcl]

set step   [check_env STACK_STEP]
set design [check_env STACK_DESIGN]

# north pin, south twin, width
set twins {
  apb_pclk_i    apb_pclk_o    1
  apb_presetn_i apb_presetn_o 1
  apb_paddr_i   apb_paddr_o   12
  apb_pwrite_i  apb_pwrite_o  1
  apb_penable_i apb_penable_o 1
  apb_pwdata_i  apb_pwdata_o  32
  apb_prdata_i  apb_prdata_o  32
  apb_pready_i  apb_pready_o  1
  apb_pslverr_i apb_pslverr_o 1
  scan_en_i     scan_en_o     1
  scan_in       scan_out      16
}
set merged {apb_prdata_o apb_pready_o apb_pslverr_o}
set copies 4

proc bits {name width} {
  if {$width == 1} {
    return [list $name]
  }
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc finish {} {
  global failures step
  puts "stack check, $step: $failures failures"
  exit [expr {$failures > 0}]
}

# every twin pair, north bit first
set pairs {}
foreach {north south width} $twins {
  foreach north_bit [bits $north $width] south_bit [bits $south $width] {
    lappend pairs $north_bit $south_bit
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef

if {$step eq "pins"} {
  set lef [check_env STACK_LEF]
  if {![file readable $lef]} {
    error "cannot read $lef"
  }
  read_lef $lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "no macro $design in $lef"
  }
  # The edges below are those of an abstract with its origin at its lower left corner.
  if {[$master getOrigin] ne {0 0}} {
    error "$design in $lef has origin [$master getOrigin], so its edges are unknown"
  }
  set height [$master getHeight]
  puts "abstract $lef: $design [um [$master getWidth]] x [um $height] um"

  # Pins named like twins but missing from the list are checked too.
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[regexp {^(apb_\w+|scan_en)_i(\[\d+\])?$} $name -> stem index] && [lsearch -exact $pairs $name] < 0} {
      lappend pairs $name "${stem}_o$index"
    } elseif {[regexp {^(apb_\w+|scan_en)_o(\[\d+\])?$} $name -> stem index] && [lsearch -exact $pairs $name] < 0} {
      lappend pairs "${stem}_i$index" $name
    } elseif {[regexp {^scan_(in|out)(\[\d+\])$} $name -> - index] && [lsearch -exact $pairs $name] < 0} {
      lappend pairs "scan_in$index" "scan_out$index"
    }
  }

  # shapes of a pin on one edge, as layer and x span
  proc edge_shapes {master name edge_y side} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      return ""
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        set y [expr {$side eq "north" ? [$box yMax] : [$box yMin]}]
        if {$y == $edge_y} {
          lappend shapes [list [$layer getName] [$box xMin] [$box xMax]]
        }
      }
    }
    return [lsort -unique $shapes]
  }

  proc describe {shapes} {
    join [lmap shape $shapes {
      lassign $shape layer x0 x1
      format "%s x %.3f to %.3f um" $layer [um $x0] [um $x1]
    }] ", "
  }

  set checked 0
  set faults {}
  set layers {}
  foreach {north south} $pairs {
    set fault ""
    set north_term [$master findMTerm $north]
    set south_term [$master findMTerm $south]
    if {$north_term eq "NULL" || $south_term eq "NULL"} {
      set fault "[expr {$north_term eq "NULL" ? $north : $south}] missing"
    } elseif {[$north_term getIoType] ne "INPUT" || [$south_term getIoType] ne "OUTPUT"} {
      set fault "directions [$north_term getIoType] and [$south_term getIoType]"
    } else {
      set top [edge_shapes $master $north $height north]
      set bottom [edge_shapes $master $south 0 south]
      if {[llength $top] == 0} {
        set fault "$north does not reach the north edge"
      } elseif {[llength $bottom] == 0} {
        set fault "$south does not reach the south edge"
      } elseif {$top ne $bottom} {
        set fault "$south at [describe $bottom], $north at [describe $top]"
      } else {
        lappend layers {*}[lmap shape $top {lindex $shape 0}]
      }
    }
    incr checked
    if {$fault ne ""} {
      lappend faults $south
      item 0 "stack pin $south" $fault
    }
  }
  item [expr {[llength $faults] == 0}] "stack pin abutment" \
    [format "%d of %d twin pairs meet at the same x, layer and width on the north and south edges (%s)%s" \
      [expr {$checked - [llength $faults]}] $checked [join [lsort -unique $layers] ", "] \
      [expr {[llength $faults] ? ", failing: [join $faults {, }]" : ""}]]
  finish
}

if {$step ni {timing flat}} {
  error "STACK_STEP must be pins, timing or flat, not $step"
}

set corner [check_env STACK_CORNER]
if {![dict exists {ss SS tt TT ff FF} $corner]} {
  error "STACK_CORNER must be ss, tt or ff, not $corner"
}
set tag [dict get {ss SS tt TT ff FF} $corner]
set lib [check_env STACK_LIB]
set work [check_env STACK_WORK]
file mkdir $work

# limits and boundary conditions, as in the block's own constraints
set feedthrough_max 150
set limit_corner ss
set hold_corner ff
set pclk_period 10000
set shift_period 10000
set apb_budget [expr {0.5 * $pclk_period}]
set setup_uncertainty 30
set hold_uncertainty 8
set driving_cell BUFx4_ASAP7_75t_L
set port_load 10

# APB feedthroughs by kind, as the views are compared with flat timing
set arc_classes {
  pclk     apb_pclk_i
  paddr    apb_paddr_i
  pwdata   apb_pwdata_i
  prdata   apb_prdata_i
  response {apb_pready_i apb_pslverr_i}
  control  {apb_presetn_i apb_pwrite_i apb_penable_i}
}
# the view step's figures, which the flat step reads
set view_arcs $work/view_arcs_$corner.txt

# on-chip variation, as in the block's own constraints
proc derate_variation {} {
  global macro_types
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -late -net_delay 1.05
  set memories [get_lib_cells -quiet [lmap macro $macro_types {string cat */ $macro}]]
  if {[llength $memories] > 0} {
    set_timing_derate -early -cell_delay 0.90 $memories
    set_timing_derate -late -cell_delay 1.10 $memories
  }
}

# pclk on the top port and its forwarded copy on the bottom copy's pin, propagated
proc stack_clocks {} {
  global pclk_period setup_uncertainty hold_uncertainty
  create_clock -name pclk -period $pclk_period [get_ports apb_pclk_i]
  create_generated_clock -name pclk_out -source [get_ports apb_pclk_i] -divide_by 1 [get_ports apb_pclk_o]
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
  set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
}

# Earliest and latest pin-to-pin delay of one kind of feedthrough, over its bits and
# both edges, as arrival at the output port less arrival at the input port. Every port
# must be on a clock. Returns early, its bit, late, its bit, or "" if a bit has no path.
proc class_delays {inputs} {
  global pairs
  set early ""
  set late ""
  foreach {north south} $pairs {
    if {[regsub {\[\d+\]$} $north {}] ni $inputs} {
      continue
    }
    foreach delay {min max} {
      foreach edge {rise fall} {
        set paths [find_timing_paths -${edge}_from [get_ports $north] -to [get_ports $south] -path_delay $delay]
        if {[llength $paths] != 1} {
          return ""
        }
        set points [get_property [lindex $paths 0] points]
        set value [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        if {$delay eq "min" && ($early eq "" || $value < [lindex $early 0])} {
          set early [list $value $north]
        } elseif {$delay eq "max" && ($late eq "" || $value > [lindex $late 0])} {
          set late [list $value $north]
        }
      }
    }
  }
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [concat $early $late]
}

if {$step eq "flat"} {
  set select_bound [check_env STACK_SELECT_NEED none]
  if {$select_bound ne "none" && ![string is double -strict $select_bound]} {
    item 0 "flat select need, $tag" "STACK_SELECT_NEED is $select_bound, not a time in ps"
    finish
  }
  source [file join [file dirname [info script]] stack_flat.tcl]

  # The bottom copy's select need is the figure that raa_enc integration
  # notes, section Clocks, gives the chip, so it is held to the bound when one
  # is set. It is rounded to 0.1 ps first, as the INFO line prints it, so that
  # a printed figure can serve as the bound.
  if {$select_bound ne "none"} {
    set bottom [expr {$copies - 1}]
    set paths [find_timing_paths -from [get_ports apb_psel_$bottom] -to [get_clocks pclk] -path_delay min]
    if {[llength $paths] != 1} {
      item 0 "flat select need, copy $bottom, $tag" "no hold check from apb_psel_$bottom"
    } else {
      set need [format %.1f [expr {-[get_property [lindex $paths 0] slack]}]]
      item [expr {$need <= $select_bound}] "flat select need, copy $bottom, $tag" \
        [format "hold until %s ps after the top port's pclk edge (at %s), at most %s ps" $need \
          [get_full_name [get_property [lindex $paths 0] endpoint]] $select_bound]
    }
  }
  finish
}

set lef [check_env STACK_LEF]
foreach file [list $lef $lib] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
file delete $view_arcs

# The kit's buffer drives every input port, so its view of this corner is read too.
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef
set buffer_lib [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${tag}_nldm_*.lib*]]
if {[llength $buffer_lib] == 0} {
  error "no INVBUF LVT Liberty at $tag"
}
read_liberty [lindex $buffer_lib 0]
read_liberty $lib
set lib_cells [get_lib_cells -quiet */$design]
if {[llength $lib_cells] != 1} {
  error "$lib gives [llength $lib_cells] cells named $design"
}
set lib_cell [get_full_name $lib_cells]
puts "model $lib: $lib_cell at $tag"

# every pin that the stack connects must be in the model
set missing {}
foreach pin [concat $pairs clk apb_psel] {
  if {[get_lib_pins -quiet $lib_cell/$pin] eq ""} {
    lappend missing $pin
  }
}
if {[llength $missing] > 0} {
  item 0 "stack model pins, $tag" "missing from $lib: [join $missing {, }]"
  finish
}

# netlists: one copy alone, and the stack with copy 0 at the top
proc declare {direction name width} {
  if {$width == 1} {
    return "  $direction $name"
  }
  return "  $direction \[[expr {$width - 1}]:0\] $name"
}

set ports {}
set connections {}
foreach {north south width} $twins {
  lappend ports [declare input $north $width] [declare output $south $width]
  lappend connections ".$north\($north\)" ".$south\($south\)"
}
lappend ports "  input clk" "  input apb_psel"
lappend connections ".clk(clk)" ".apb_psel(apb_psel)"
set text "module ${design}_single (\n[join $ports ",\n"]\n);\n"
append text "  $design copy ([join $connections {, }]);\nendmodule\n\n"

set ports {}
set wires {}
foreach {north south width} $twins {
  lappend ports [declare input $north $width]
  for {set copy 1} {$copy < $copies} {incr copy} {
    lappend wires "[declare wire ${north}_$copy $width];"
  }
}
foreach {north south width} $twins {
  lappend ports [declare output $south $width]
}
for {set copy 0} {$copy < $copies} {incr copy} {
  lappend ports "  input clk_$copy" "  input apb_psel_$copy"
}
append text "module ${design}_stack (\n[join $ports ",\n"]\n);\n[join $wires "\n"]\n"
for {set copy 0} {$copy < $copies} {incr copy} {
  set connections [list ".clk(clk_$copy)" ".apb_psel(apb_psel_$copy)"]
  foreach {north south width} $twins {
    set above [expr {$copy == 0 ? $north : "${north}_$copy"}]
    set below [expr {$copy == $copies - 1 ? $south : "${north}_[expr {$copy + 1}]"}]
    lappend connections ".$north\($above\)" ".$south\($below\)"
  }
  append text "  $design copy$copy ([join $connections {, }]);\n"
}
append text "endmodule\n"
set netlist $work/stack_$corner.v
set file [open $netlist w]
puts -nonewline $file $text
close $file
read_verilog $netlist

set report_file [open $work/stack_$corner.rpt w]
puts $report_file "Stack of $copies copies at $tag from $lib"

# setup is judged at the slow corner and hold at the fast one
proc judged {check slack} {
  global corner limit_corner hold_corner
  if {$corner ne [expr {$check eq "setup" ? $limit_corner : $hold_corner}]} {
    return info
  }
  expr {$slack >= 0}
}

# drive and load of the ports, as the block's own constraints set them
proc boundary {} {
  global driving_cell port_load
  set_driving_cell -lib_cell $driving_cell -pin Y [all_inputs]
  set_load $port_load [all_outputs]
}

# Pin-to-pin delay of the worst edge: arrival at the output port less arrival at the
# input port, after the driving cell. The path must pass every pin given.
proc pin_to_pin {from to pins} {
  set worst ""
  foreach edge {rise fall} {
    set paths [find_timing_paths -${edge}_from [get_ports $from] -to [get_ports $to] -path_delay max]
    if {[llength $paths] != 1} {
      return ""
    }
    set points [get_property [lindex $paths 0] points]
    set names [lmap point $points {get_full_name [get_property $point pin]}]
    foreach pin $pins {
      if {$pin ni $names} {
        return ""
      }
    }
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    if {$worst eq "" || $delay > [lindex $worst 0]} {
      set worst [list $delay $edge]
    }
  }
  return $worst
}

# feedthroughs of one copy, then of the stack
set feedthroughs {}
foreach {north south} $pairs {
  if {![string match scan_in* $north]} {
    lappend feedthroughs $north $south
  }
}

# one netlist linked for pin-to-pin delays, every port on an ideal bus clock
proc pin_to_pin_session {top} {
  global pclk_period
  link_design $top
  create_clock -name bus -period $pclk_period
  boundary
  set_input_delay 0 -clock bus [all_inputs]
  set_output_delay 0 -clock bus [all_outputs]
}

pin_to_pin_session ${design}_single
set lost {}
foreach {north south} $feedthroughs {
  set single($north) [pin_to_pin $north $south [list copy/$north copy/$south]]
  if {$single($north) eq ""} {
    lappend lost $north
  }
}
if {[llength $lost] > 0} {
  item 0 "single copy feedthroughs, $tag" "no timed arc to the twin from [join $lost {, }]"
}

pin_to_pin_session ${design}_stack
set lost {}
foreach {north south} $feedthroughs {
  set pins {}
  for {set copy 0} {$copy < $copies} {incr copy} {
    lappend pins copy$copy/$north copy$copy/$south
  }
  set stack($north) [pin_to_pin $north $south $pins]
  if {$stack($north) eq ""} {
    lappend lost $north
  }
}
if {[llength $lost] > 0} {
  item 0 "stack feedthroughs, $tag" "no path through all $copies copies from [join $lost {, }]"
}

puts $report_file "\nFeedthroughs, pin to pin (ps), $driving_cell drive, $port_load fF load"
puts $report_file [format "%-18s %-18s %6s %9s %9s %9s" input output edge stack single "4 single"]
set worst ""
set single_worst ""
set over ""
set timed 0
foreach {north south} $feedthroughs {
  if {$stack($north) eq "" || $single($north) eq ""} {
    continue
  }
  incr timed
  lassign $stack($north) delay edge
  set one [lindex $single($north) 0]
  puts $report_file [format "%-18s %-18s %6s %9.1f %9.1f %9.1f" $north $south $edge $delay $one [expr {$copies * $one}]]
  if {$worst eq "" || $delay > [lindex $worst 1]} {
    set worst [list $north $delay $edge $one]
  }
  if {$single_worst eq "" || $one > [lindex $single_worst 1]} {
    set single_worst [list $north $one]
  }
  set excess [expr {$delay - $copies * $one}]
  if {$over eq "" || $excess > [lindex $over 1]} {
    set over [list $north $excess]
  }
}
set bit_count [expr {[llength $feedthroughs] / 2}]
if {$timed > 0} {
  lassign $worst port delay edge one
  set stack_max [expr {$copies * $feedthrough_max}]
  set verdict [expr {$corner eq $limit_corner ? $delay <= $stack_max && $timed == $bit_count : "info"}]
  item $verdict "stack feedthroughs, $tag" \
    [format "worst %.1f ps at %s (%s), %d x its single-copy arc %.1f ps = %.1f ps, %d of %d bits timed%s" $delay \
      $port $edge $copies $one [expr {$copies * $one}] $timed $bit_count \
      [expr {$corner eq $limit_corner ? [format "; max %.0f ps" $stack_max] : ""}]]
  item info "single copy feedthroughs, $tag" [format "worst %.1f ps at %s" \
    [lindex $single_worst 1] [lindex $single_worst 0]]
  item info "stack less 4 single copies, $tag" [format "at most %+.1f ps at %s" [lindex $over 1] [lindex $over 0]]
  if {$stack(apb_pclk_i) ne "" && $single(apb_pclk_i) ne ""} {
    item info "forwarded pclk, $tag" [format "%.1f ps down the stack, %.1f ps through one copy" \
      [lindex $stack(apb_pclk_i) 0] [lindex $single(apb_pclk_i) 0]]
  }
}

# Each copy's own read data is launched at its apb_pclk_i (the forwarded clock for every
# copy but the top one) and sampled on the clock forwarded out of the bottom copy, with
# half the pclk period as output delay, as the block's own outputs are constrained.
link_design ${design}_stack
stack_clocks
boundary
set read_ports {}
foreach {north south} $pairs {
  if {[regsub {\[\d+\]$} $south {}] in $merged} {
    lappend read_ports $south
  }
}
set_output_delay -clock pclk_out -max $apb_budget [get_ports $read_ports]
set_output_delay -clock pclk_out -min 0 [get_ports $read_ports]

# latest rising arrival of a clock at a pin
proc clock_arrival {pin clock} {
  with_output_to_variable text {
    sta::report_arrival $pin
  }
  if {![regexp -line "^\\($clock \\^\\) r \[-\\d.\]+:(\[-\\d.\]+)" $text -> arrival]} {
    return ""
  }
  return $arrival
}

set top_clock [clock_arrival [get_pins copy0/apb_pclk_i] pclk]
set bottom_clock [clock_arrival [get_ports apb_pclk_o] pclk_out]
if {$top_clock eq "" || $bottom_clock eq ""} {
  item 0 "own read data, $tag" "no pclk at copy0/apb_pclk_i or no pclk_out at apb_pclk_o"
  finish
}

puts $report_file "\nOwn read data through the copies below (ps), output delay $apb_budget ps max and 0 min against pclk_out"
puts $report_file "Clock and arrival count from the pclk edge at the top copy's apb_pclk_i. pclk_out arrives [format %.1f [expr {$bottom_clock - $top_clock}]] ps after it."
puts $report_file [format "%-5s %-18s %9s %9s %9s %9s %-18s %9s" copy "worst output" clock "to out" arrival \
  "setup" "hold output" "hold"]
for {set copy 0} {$copy < $copies} {incr copy} {
  set found 1
  set clock [clock_arrival [get_pins copy$copy/apb_pclk_i] pclk]
  if {$clock eq ""} {
    item 0 "own read data, $tag" "copy $copy: no pclk at its apb_pclk_i"
    continue
  }
  foreach delay {max min} {
    set paths [find_timing_paths -from [get_pins copy$copy/apb_pclk_i] -to [get_ports $read_ports] -path_delay $delay \
      -group_path_count [llength $read_ports] -endpoint_path_count 1]
    set reached {}
    set worst_path ""
    foreach path $paths {
      set port [get_full_name [get_property $path endpoint]]
      if {[get_property $path endpoint_clock] eq "" || [get_full_name [get_property $path startpoint]] ne "copy$copy/$port"} {
        continue
      }
      lappend reached $port
      if {$worst_path eq "" || [get_property $path slack] < [get_property $worst_path slack]} {
        set worst_path $path
      }
    }
    set unreached {}
    foreach port $read_ports {
      if {$port ni $reached} {
        lappend unreached $port
      }
    }
    if {[llength $unreached] > 0} {
      item 0 "own read data, $tag" "copy $copy: no $delay path from its apb_pclk_i checked against pclk_out at [join $unreached {, }]"
      set found 0
      continue
    }
    set result($delay) [list [get_full_name [get_property $worst_path endpoint]] \
      [get_property [lindex [get_property $worst_path points] end] arrival] [get_property $worst_path slack]]
  }
  if {!$found} {
    continue
  }
  lassign $result(max) port arrival slack
  lassign $result(min) hold_port - hold_slack
  puts $report_file [format "%-5d %-18s %9.1f %9.1f %9.1f %9.1f %-18s %9.1f" $copy $port [expr {$clock - $top_clock}] \
    [expr {$arrival - $clock}] [expr {$arrival - $top_clock}] $slack $hold_port $hold_slack]
  item [judged setup $slack] "own read data setup, copy $copy, $tag" \
    [format "%+.1f ps at %s, %.1f ps after its apb_pclk_i, %.1f ps after the top copy's, %.1f ps after pclk_out" \
      $slack $port [expr {$arrival - $clock}] [expr {$arrival - $top_clock}] [expr {$arrival - $bottom_clock}]]
  item [judged hold $hold_slack] "own read data hold, copy $copy, $tag" [format "%+.1f ps at %s" $hold_slack $hold_port]
}

# Hold of the APB inputs at each copy's pins, with the bus and the selects changing 0 ps
# after the pclk edge at the top copy. The chip must give the bus that hold, so the
# figure is listed, not judged.
set bus_inputs {}
foreach port [get_ports {apb_*}] {
  if {[get_property $port direction] eq "input" && [get_full_name $port] ne "apb_pclk_i"} {
    lappend bus_inputs $port
  }
}
set_input_delay -clock pclk -max $apb_budget $bus_inputs
set_input_delay -clock pclk -min 0 $bus_inputs
set worst_hold [dict create]
foreach path [find_timing_paths -from $bus_inputs -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
  set end [get_full_name [get_property $path endpoint]]
  if {[regexp {^copy(\d+)/(\w+)} $end -> copy pin] && [get_property $path endpoint_clock] ne ""} {
    set key [list $copy [expr {$pin eq "apb_psel" ? "select" : "bus"}]]
    set slack [get_property $path slack]
    if {![dict exists $worst_hold $key] || $slack < [lindex [dict get $worst_hold $key] 0]} {
      dict set worst_hold $key [list $slack $end]
    }
  }
}
for {set copy 0} {$copy < $copies} {incr copy} {
  foreach kind {bus select} {
    if {![dict exists $worst_hold [list $copy $kind]]} {
      item 0 "APB $kind hold, copy $copy, $tag" "no hold check at the copy's APB $kind pins"
      continue
    }
    lassign [dict get $worst_hold [list $copy $kind]] slack end
    item info "APB $kind hold, copy $copy, $tag" [format "%+.1f ps at %s, held 0 ps after the top copy's pclk" $slack $end]
  }
}

# Scan chains in shift, with one clock reaching the four clk pins at the same time, as
# the chip's tree balances them. The clock is propagated from the pins: left ideal, the
# timer would move each copy's clk pin back by the model's own clock-tree insertion, the
# shortest for early paths and the longest for late ones, and so hide that spread.
link_design ${design}_stack
set clock_ports {}
for {set copy 0} {$copy < $copies} {incr copy} {
  lappend clock_ports clk_$copy
}
create_clock -name clk -period $shift_period [get_ports $clock_ports]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
boundary

puts $report_file "\nScan links from scan_out\[c\] of one copy to scan_in\[c\] of the next, clk at $shift_period ps (ps)"
puts $report_file [format "%-6s %-5s %9s %9s" chain link setup hold]
set chains [llength [lsearch -all -glob $pairs {scan_in\[*}]]
array set worst_link {max "" min ""}
array set timed_links {max 0 min 0}
for {set chain 0} {$chain < $chains} {incr chain} {
  for {set copy 0} {$copy < $copies - 1} {incr copy} {
    set below [expr {$copy + 1}]
    set link "copy $copy to $below"
    set slacks {}
    foreach delay {max min} {
      set paths [find_timing_paths -from [get_pins copy$copy/clk] -through [get_pins copy$copy/scan_out\[$chain\]] \
        -to [get_pins copy$below/scan_in\[$chain\]] -path_delay $delay]
      if {[llength $paths] != 1 || [get_property [lindex $paths 0] endpoint_clock] eq ""} {
        item 0 "scan link, $tag" "chain $chain, $link: no $delay path checked against clk"
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      lappend slacks $slack
      incr timed_links($delay)
      if {$worst_link($delay) eq "" || $slack < [lindex $worst_link($delay) 0]} {
        set worst_link($delay) [list $slack $chain $link]
      }
    }
    if {[llength $slacks] != 2} {
      continue
    }
    lassign $slacks setup hold
    puts $report_file [format "%-6d %-5s %9.1f %9.1f" $chain $copy-$below $setup $hold]
    if {$chain == 0} {
      item [judged setup $setup] "scan chain 0 setup, $tag" [format "%+.1f ps, %s" $setup $link]
      item [judged hold $hold] "scan chain 0 hold, $tag" [format "%+.1f ps, %s" $hold $link]
    }
  }
}
set links [expr {$chains * ($copies - 1)}]
foreach {delay check} {max setup min hold} {
  if {$worst_link($delay) ne ""} {
    lassign $worst_link($delay) slack chain link
    set verdict [judged $check $slack]
    if {$verdict ne "info" && $timed_links($delay) < $links} {
      set verdict 0
    }
    item $verdict "scan links $check, $tag" \
      [format "worst %+.1f ps in chain %d, %s, %d of %d links timed" $slack $chain $link $timed_links($delay) $links]
  }
}

# Single-copy arcs of the view under the on-chip variation derates, which the flat step
# applies too, so that the two are compared like for like
pin_to_pin_session ${design}_single
derate_variation
set arc_lines [list "view $lib"]
foreach {class inputs} $arc_classes {
  set delays [class_delays $inputs]
  if {$delays eq ""} {
    item 0 "view arcs, $tag" "no path in the view from a bit of [join $inputs {, }] to its twin"
    continue
  }
  lassign $delays early - late -
  lappend arc_lines [format "%s %.3f %.3f" $class $early $late]
}
set file [open $view_arcs w]
puts $file [join $arc_lines "\n"]
close $file

close $report_file
finish
