# Clock insertion and skew, feedthrough delays and the SLVT share, at one corner

source [file join [file dirname [info script]] read_layout.tcl]

set layout [check_env CHECK_LAYOUT]
set corner [check_env CHECK_CORNER ss]
set sdc    [check_env CHECK_SDC]
set spef   [check_env CHECK_SPEF none]

# targets of the specification (ps); limits apply at the slow corner
set insertion_max 350.0
set skew_max 80.0
set feedthrough_max 150.0
set slvt_share_max 0.25
set limit_corner ss

proc bare {name} {
  string map {\\ {}} $name
}

read_layout $layout
set block [ord::get_db_block]

# Liberty of the corner: LVT and SLVT cells, then the macros, whose
# only view is typical and stands for every corner.
set tag [dict get {ss SS tt TT ff FF} $corner]
suppress_message STA 1212
read_kit_liberty $tag {LVT SLVT}

# propagated clocks through the layout's tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# the flow's hook of the router, if any, as the flow sources it after the constraints
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/timing_set_up.tcl]} {
  source $::env(FLOW_HOOKS)/timing_set_up.tcl
}

set parasitics [load_parasitics $spef [check_env CHECK_WORK]/extracted_$corner.spef]

# Every net with a load must carry parasitics, or the figures below mean
# nothing.
set unannotated [unannotated_drivers]
puts "timing of $layout at $tag with [file tail $sdc], parasitics $parasitics, $unannotated drivers without"
if {$unannotated > 0 && $parasitics ne "estimated from placement (no wires in the layout)"} {
  error "$unannotated drivers have no parasitics"
}

# clk sinks: every pin that the clk tree reaches through buffers,
# inverters and clock gates, the macros' clock pins included
proc tree_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return ""
  }
  if {[$master findMTerm GCLK] ne "NULL"} {
    return gate
  }
  if {[regexp {^(BUF|HB|INV|CKINV|CKBUF)} [$master getName]]} {
    return buffer
  }
  return ""
}

set sinks {}
set clock_cells 0
set queue [list [[$block findBTerm clk] getNet]]
set visited [dict create]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[dict exists $visited [$net getId]]} {
    continue
  }
  dict set visited [$net getId] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [tree_cell $inst]
    set pin [[$iterm getMTerm] getName]
    if {$kind eq "buffer" || ($kind eq "gate" && $pin eq "CLK")} {
      incr clock_cells
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    } else {
      lappend sinks [list $inst "[$inst getName]/$pin"]
    }
  }
}
if {[llength $sinks] == 0} {
  error "no clk sinks found"
}

set arrivals {}
set macro_arrivals {}
foreach sink $sinks {
  lassign $sink inst name
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "clk sink $name is not in the timing graph"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival > 1e9} {
    error "no clock arrival at $name"
  }
  lappend arrivals [list [bare $name] $arrival]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_arrivals $arrival
  }
}
set arrivals [lsort -real -index 1 $arrivals]
lassign [lindex $arrivals 0] earliest_pin earliest
lassign [lindex $arrivals end] latest_pin latest
set skew [expr {$latest - $earliest}]
set verdict_insertion [expr {$corner eq $limit_corner ? $latest <= $insertion_max : "info"}]
set verdict_skew [expr {$corner eq $limit_corner ? $skew <= $skew_max : "info"}]
set macro_range [expr {[llength $macro_arrivals] ? [format "%.1f to %.1f ps" \
  [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]] : "none"}]
item $verdict_insertion "clk insertion, $tag" [format "%.1f ps at %s (max %.0f ps at SS); %d sinks, %d macro pins at %s, %d tree cells" \
  $latest $latest_pin $insertion_max [llength $sinks] [llength $macro_arrivals] $macro_range $clock_cells]
item $verdict_skew "clk skew, $tag" [format "%.1f ps, earliest %.1f ps at %s (max %.0f ps at SS)" \
  $skew $earliest $earliest_pin $skew_max]

# feedthroughs and the SLVT share, at the slow corner only
if {$corner ne $limit_corner} {
  puts "timing check at $tag: $failures failures"
  exit [expr {$failures > 0}]
}

# Arrival at the output pin less arrival at the input pin, from the
# worst path, so neither port's external delay counts.
proc pin_to_pin {from to} {
  with_output_to_variable text {
    report_checks -from [get_ports $from] -to [get_ports $to] -path_delay max -digits 2
  }
  if {![regexp -line {([-\d.]+)\s+[v^]\s+\S+\s+\(in\)$} $text -> start] ||
      ![regexp -line {([-\d.]+)\s+[v^]\s+\S+\s+\(out\)$} $text -> end]} {
    return ""
  }
  expr {$end - $start}
}

# latest rising arrival of a clock at a port
proc port_clock_arrival {port clock} {
  with_output_to_variable text {
    sta::report_arrival [sta::get_port_pin [get_ports $port]]
  }
  if {![regexp -line "^\\($clock \\^\\) r \[-\\d.\]+:(\[-\\d.\]+)" $text -> arrival]} {
    error "no arrival of $clock at $port: $text"
  }
  return $arrival
}

set feedthrough_faults {}
set worst_delay 0.0
set worst_port ""
set pairs 0
foreach bterm [lsort -dictionary [lmap b [$block getBTerms] {bare [$b getName]}]] {
  if {![regexp {^(apb_\w+|scan_en)_i(\[\d+\])?$} $bterm -> stem index] || $stem eq "apb_pclk"} {
    continue
  }
  set twin "${stem}_o$index"
  set delay [pin_to_pin $bterm $twin]
  incr pairs
  if {$delay eq ""} {
    lappend feedthrough_faults "$bterm -> $twin has no timing path"
    puts [format "      %-24s -> %-24s no path" $bterm $twin]
    continue
  }
  puts [format "      %-24s -> %-24s %6.1f ps" $bterm $twin $delay]
  if {$delay > $worst_delay} {
    set worst_delay $delay
    set worst_port $bterm
  }
  if {$delay > $feedthrough_max} {
    lappend feedthrough_faults [format "%s %.1f ps" $bterm $delay]
  }
}

# the pclk feedthrough, as the clock's latency at the output pin
set pclk_in [port_clock_arrival apb_pclk_i pclk]
set pclk_out [port_clock_arrival apb_pclk_o pclk_out]
set pclk_delay [expr {$pclk_out - $pclk_in}]
puts [format "      %-24s -> %-24s %6.1f ps (clock latency)" apb_pclk_i apb_pclk_o $pclk_delay]
incr pairs
if {$pclk_delay > $worst_delay} {
  set worst_delay $pclk_delay
  set worst_port apb_pclk_i
}
if {$pclk_delay > $feedthrough_max} {
  lappend feedthrough_faults [format "apb_pclk_i %.1f ps" $pclk_delay]
}
item [expr {[llength $feedthrough_faults] == 0}] "feedthroughs, $tag" \
  [format "%d ports, worst %.1f ps at %s (max %.0f ps)%s" $pairs $worst_delay $worst_port $feedthrough_max \
    [expr {[llength $feedthrough_faults] ? ", over: [join $feedthrough_faults {, }]" : ""}]]

# SLVT share of the logic cells; taps, fillers and decaps are not counted
set slvt 0
set logic 0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  incr logic
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set share [expr {double($slvt) / $logic}]
item [expr {$share <= $slvt_share_max}] "SLVT share" \
  [format "%.1f%% (%d of %d logic cells; %d physical cells not counted; max %.0f%%)" \
    [expr {100 * $share}] $slvt $logic $physical [expr {100 * $slvt_share_max}]]

puts "timing check at $tag: $failures failures"
exit [expr {$failures > 0}]
