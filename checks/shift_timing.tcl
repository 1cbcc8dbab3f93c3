# Shift mode at one corner: the lockup latches' hops between clk and pclk, the clock gates'
# SE pins and the gated clocks, under the shift constraints

source [file join [file dirname [info script]] read_layout.tcl]

set layout [check_env CHECK_LAYOUT]
set corner [check_env CHECK_CORNER ss]
set sdc    [check_env CHECK_SDC]
set work   [check_env CHECK_WORK]

read_layout $layout

set tag [dict get {ss SS tt TT ff FF} $corner]
suppress_message STA 1212
read_kit_liberty $tag {LVT SLVT}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set parasitics [load_parasitics none $work/shift_extracted_$corner.spef]
set unannotated [unannotated_drivers]
puts "shift timing of $layout at $tag with [file tail $sdc], parasitics $parasitics, $unannotated drivers without"
if {$unannotated > 0 && ![string match estimated* $parasitics]} {
  error "$unannotated drivers have no parasitics"
}
if {![info exists pclk_offset_max]} {
  item 0 "shift clock offset" "[file tail $sdc] sets no pclk_offset_max"
  set pclk_offset_max 0
}

# lockup latches
set latches [get_cells -quiet -hierarchical -filter "ref_name =~ DLLx*"]
item [expr {[llength $latches] == 2}] "lockup latches" "[llength $latches] found, 2 expected"

# Each hop from a latch into the other clock's SI pin must be timed against the other clock's
# edge with the offset between them, for setup and for hold. A hop under an exception, or with
# no path at all, fails like one with negative slack.
foreach latch $latches {
  set name [get_full_name $latch]
  set q [get_pins $name/Q]
  set launch [get_property [lindex [get_property [get_pins $name/CLK] clocks] 0] name]
  foreach {delay role} {max setup min hold} {
    set ends [find_timing_paths -through $q -path_delay $delay -group_path_count 1]
    if {[llength $ends] == 0} {
      item 0 "lockup hop $role" "$name: no timed path from its output"
      continue
    }
    set end [lindex $ends 0]
    set pin [get_full_name [$end pin]]
    set capture [get_property [$end target_clk] name]
    set slack [expr {[$end slack] * 1e12}]
    set timed [expr {[$end is_check] && ![$end is_path_delay] && $capture ne $launch}]
    if {!$timed} {
      item 0 "lockup hop $role" "$name ($launch) to $pin ($capture): not a check between the two clocks"
      continue
    }
    item [expr {$slack >= 0}] "lockup hop $role" [format "%s (%s) to %s (%s): %.1f ps at %.0f ps offset" \
      $name $launch $pin $capture $slack $pclk_offset_max]
  }
}

# Every clock gate's SE pin must be timed from scan_en_i, for setup and hold.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICGx*"]
set se_pins [get_pins -quiet -of_objects $gates -filter "lib_pin_name == SE"]
foreach {delay role} {max setup min hold} {
  set timed 0
  set worst ""
  foreach pin $se_pins {
    set ends [find_timing_paths -from [get_ports scan_en_i] -to $pin -path_delay $delay]
    if {[llength $ends] == 0} {
      continue
    }
    set end [lindex $ends 0]
    if {!([$end is_check] || [$end is_gated_clock]) || [$end is_path_delay]} {
      continue
    }
    incr timed
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  if {$timed == 0} {
    item 0 "clock gate SE $role" "no SE pin of [llength $gates] gates is timed from scan_en_i"
    continue
  }
  item [expr {$timed == [llength $gates] && $worst >= 0}] "clock gate SE $role" \
    [format "%d of %d SE pins timed, worst %.1f ps at %s" $timed [llength $gates] $worst $worst_pin]
}

# Gated clocks must still reach every register.
set registers [llength [all_registers]]
set clocked [expr {[llength [all_registers -clock clk]] + [llength [all_registers -clock pclk]]}]
item [expr {$registers > 0 && $clocked == $registers}] "registers clocked in shift" "$clocked of $registers"

puts "shift timing: $failures failures"
exit [expr {$failures > 0}]
