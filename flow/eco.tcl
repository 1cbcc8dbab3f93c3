# ECO on the filled, routed database: timing repair on extracted wires,
# then only what the repair touched is routed again

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
source $flow_dir/feedthroughs.tcl
source $flow_dir/macro_hold.tcl
set ::clock_tree_built 1

# The first round takes the filled database, the second the first's: the
# first reroutes the feedthroughs that it pads, which moves their timing.
set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)
load_stage $build_dir/$eco_from.odb
set block [ord::get_db_block]

# Parasitics extracted from the layout as sign-off extracts them
# (flow/extract.tcl), for every corner. The router's own extraction read
# the macro pins' hold at FF 1.9 ps better than sign-off on the median
# and up to 7.8 ps better, which the macro pins' allowance can't carry.
read_spef $build_dir/$eco_from.rcx.spef
refresh_timing
set parasitics "extracted as sign-off extracts"
set before_wns [sta::worst_slack -max]
set before_hold [sta::worst_slack -min]
puts [format "eco: %s, setup %.1f ps, hold %.1f ps before repair" $parasitics $before_wns $before_hold]

# each instance's master and place, to find what the repair touched
proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

remove_fillers
set before [instance_states]
global_route -start_incremental

# feedthrough pads from the filled layout's window tables, one corner each
lassign [balance_feedthroughs $build_dir/$eco_from.window_ss.tsv $build_dir/$eco_from.window_ff.tsv] pads_added pads_removed pads_outside

# The APB feedthroughs span the die: their cells take SLVT, which the
# 150 ps from pin to pin needs at the slow corner.
set slvt_swapped [feedthrough_cells_to_slvt]
puts "eco: $slvt_swapped feedthrough cells swapped to SLVT"
refresh_timing
run_hook repair_set_up
size_macro_hold_cells "" $eco_setup_margin
set exempt [exempt_macro_pins]
repair_timing -setup -setup_margin $eco_setup_margin
refresh_timing
repair_timing -hold -hold_margin $eco_hold_margin
restore_macro_pins $exempt

# Hold cells that the tree stage and global route put in on estimates and
# that the extracted layout no longer needs come out, one at a time, the
# one with the most hold slack first, where the slack through it less its
# own delay at FF stays above the margin. The macro pins' planned cells and
# the feedthrough pads stay. In the re-layout of release 1.7, 948 of
# raa_enc's 1,468 such cells had over 30 ps of hold slack at FF.
proc recover_hold_cells {margin setup_margin} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match hold* $name] && ![string match hold_macro* $name] && ![$inst isDoNotTouch]} {
      lappend candidates [list $name [get_property [get_pins $name/Y] slack_min]]
    }
  }
  set removed {}
  foreach entry [lsort -real -decreasing -index 1 $candidates] {
    set name [lindex $entry 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set output [get_pins $name/Y]
    set slack [get_property $output slack_min]
    set delay [expr {[get_property $output arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]
    if {$slack - $delay < $margin} {
      continue
    }
    # Taking the cell out hangs its loads on the net ahead of it. A net
    # of the feedthroughs or at a port keeps its load, since its bound has
    # no repair (release-16b: an APB register branch on the pwdata[24]
    # feedthrough took it 2.1 ps over 150 ps), and so does a driver with
    # little setup slack.
    set driver [[$inst findITerm A] getNet]
    if {[$driver isDoNotTouch] || [llength [$driver getBTerms]] > 0} {
      continue
    }
    # Only paths between registers give their hold back. Paths from the
    # inputs keep their cells, since the chip builds on the block's hold
    # at its pins: the select's padding (as if it changed 60 ps early)
    # went down to the 15 ps margin in release-16c, and the bottom copy's
    # select need rose from 1.8 to 76.6 ps at SS.
    set from_port 0
    foreach start [get_fanin -to [get_pins $name/A] -startpoints_only -flat] {
      if {[get_property $start is_port] && [get_name $start] ni {clk apb_pclk_i}} {
        set from_port 1
        break
      }
    }
    if {$from_port} {
      continue
    }
    set driver_inst ""
    set driver_pin ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_inst [[$iterm getInst] getName]
        set driver_pin "$driver_inst/[[$iterm getMTerm] getName]"
      }
    }
    if {$driver_inst eq "" || [[$block findInst $driver_inst] isDoNotTouch]
        || [string match feedthrough* $driver_inst] || [string match input* $driver_inst]
        || [get_property [get_pins $driver_pin] slack_max] < $setup_margin} {
      continue
    }
    remove_buffers $name
    lappend removed [list $name $driver_inst]
  }
  return $removed
}
set recovered [recover_hold_cells $hold_recovery_margin [expr {$eco_setup_margin + 20.0}]]
refresh_timing
puts "eco: [llength $recovered] hold cells taken out, hold [format %.1f [sta::worst_slack -min]] ps"

# Spare setup slack goes back to power: the repairs size cells up on
# paths that meet, which took back more power than the macro pins' cells
# saved (the input registers' flops to x4 in release-10). Only here is
# hold met everywhere, which the router's recovery insists on.
repair_timing -recover_power 100 -setup_margin $power_setup_margin
refresh_timing
set macro_line [macro_hold_summary [size_macro_hold_cells "" $eco_setup_margin]]
puts "eco: $macro_line"
detailed_placement
set after [instance_states]

set touched {}
dict for {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    lappend touched $name
  }
}
# The driver of a hold cell taken out now drives its loads: its output
# nets are routed again too, and its input nets keep their wires.
set merged {}
foreach entry $recovered {
  set driver [$block findInst [lindex $entry 1]]
  if {$driver eq "NULL"} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend merged [$iterm getNet]
    }
  }
}
set removed 0
dict for {name state} $before {
  if {![dict exists $after $name] && ![regexp {^FILLER} [lindex $state 0]]} {
    incr removed
  }
}

if {[llength $touched] == 0 && $removed == 0} {
  # Nothing to mend: the routed database goes on as it was.
  global_route -end_incremental
  puts "eco: nothing to repair, the filled database is kept"
  file copy -force $build_dir/$eco_from.odb $build_dir/$eco_to.odb
  file copy -force $build_dir/$eco_from.def $build_dir/$eco_to.def
  set fh [open $build_dir/$eco_to.summary w]
  puts $fh [format "%s  $eco_to  %s | nothing to repair: setup WNS %.1f ps, hold WNS %.1f ps" \
    [clock format [clock seconds] -format {%Y-%m-%d %H:%M}] $parasitics $before_wns $before_hold]
  close $fh
  exit 0
}

# Wires of every net on a touched cell are taken away; the incremental
# global route and the detailed route then lay them again.
set nets {}
foreach name $touched {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net $merged {
  if {![$net isSpecial]} {
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] cells new, resized or moved, $removed removed, [dict size $nets] nets routed again"
global_route -end_incremental
set_thread_count $route_threads
with_output_to_variable route_log {
  detailed_route -output_drc $build_dir/$eco_to.drc.rpt -droute_end_iter $route_end_iter -verbose 1
}
puts $route_log
set violations [router_violations $route_log]

filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage $eco_to

time_extracted $build_dir/$eco_to.spef
write_stage_reports $eco_to
set extra [format "before repair setup %.1f hold %.1f (%s) | %d feedthrough cells to SLVT, feedthrough pads %d added %d removed, %d bits outside the window as estimated | macro hold: %s | %d hold cells taken out | %d cells touched, %d nets rerouted | router violations %s" \
  $before_wns $before_hold $parasitics $slvt_swapped $pads_added $pads_removed [llength $pads_outside] $macro_line [llength $recovered] [llength $touched] [dict size $nets] $violations]
write_stage_summary $eco_to "setup margin $eco_setup_margin hold margin $eco_hold_margin" $extra
if {$violations != 0} {
  puts "Error: the ECO's detailed route ends with $violations violations, see $build_dir/$eco_to.drc.rpt"
  exit 1
}
