# Clock tree: register trees of clk and pclk, macros hung on the register
# tree, port budgets from the built tree, repair and legalisation

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
source $flow_dir/feedthroughs.tcl

load_stage $build_dir/4_2_place.odb
set block [ord::get_db_block]
set db [ord::get_db]

# The builder would give the macros a tree of their own, clocked well
# before the registers. Their clock pins stay off the net while the
# register tree is built, and are hung on it afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_clock_pins [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# The forwarded clock stays out of the pclk tree. Its feedthrough comes
# off the port net while the tree is built, and is then driven from the
# port by a buffer of its own, so apb_pclk_o follows apb_pclk_i by a
# short fixed delay and not by the tree's insertion.
proc reaches_port {term port} {
  set inst [$term getInst]
  for {set depth 0} {$depth < 8} {incr depth} {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      return 0
    }
    set net [$output getNet]
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
      return 1
    }
    set next ""
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        set next [$load getInst]
      }
    }
    if {$next eq "" || ![regexp {^(BUF|INV)} [[$next getMaster] getName]]} {
      return 0
    }
    set inst $next
  }
  return 0
}
set pclk_port_net [[$block findBTerm apb_pclk_i] getNet]
set forwarded {}
foreach term [$pclk_port_net getITerms] {
  if {[reaches_port $term apb_pclk_o]} {
    lappend forwarded $term
  }
}
foreach term $forwarded {
  $term disconnect
}

estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -max_skew $cts_max_skew -max_sink_slew $cts_sink_slew

# the net's driver pin, or NULL
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# Whether a net of the tree reaches the clk port through buffers and
# inverters alone, that is, not from behind a clock gate.
proc ungated_clk_net {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return 1
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# buffers of the ungated clk tree, at any level
estimate_parasitics -placement
set tree_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && [ungated_clk_net $output]} {
    lappend tree_buffers $inst
  }
}
if {[llength $tree_buffers] == 0} {
  puts "Error: no buffer of the clk tree found"
  exit 1
}

# mean late arrival at the clk registers
set arrival_sum 0.0
set registers 0
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {[string match SDFH* [get_property $cell ref_name]]} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set arrival_sum [expr {$arrival_sum + $arrival}]
      incr registers
    }
  }
}
set register_mean [expr {$arrival_sum / $registers}]
puts [format "cts: mean clk arrival at %d registers %.1f ps" $registers $register_mean]

# Each macro gets a buffer of its own, set beside a buffer of the tree
# and driving the wire to the macro's clock pin, so the tree's nets carry
# no long branch. The feed is the tree net whose arrival, with that
# buffer's delay, best meets the registers' mean less an advance; distance
# counts against it. The advance is for the macros' 50 ps input hold, which
# extracted wires made worse than the estimates; reads and writes have
# setup to spare. Feeds lie within a bound distance: one fed over 113 um
# was timed late by the estimates, and hold repair then gave its inputs
# about 1,100 buffers that the extracted layout did not need.
proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc best_feed {pin_x pin_y intrinsic} {
  global tree_buffers register_mean macro_clock_lead macro_feed_ps_per_um macro_wire_ps_per_um macro_feed_max_um
  set dbu [[ord::get_db_block] getDefUnits]
  set best_cost 1e18
  set best ""
  set nearest_distance 1e18
  foreach candidate $tree_buffers {
    lassign [$candidate getLocation] x y
    set nearest_distance [expr {min($nearest_distance, double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu)}]
  }
  set reach [expr {max($macro_feed_max_um, $nearest_distance)}]
  foreach candidate $tree_buffers {
    lassign [$candidate getLocation] x y
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    if {$distance > $reach} {
      continue
    }
    set arrival [get_property [get_pins [$candidate getName]/A] arrival_max_rise]
    set delay [expr {$intrinsic + $macro_wire_ps_per_um * $distance}]
    set cost [expr {abs($arrival + $delay + $macro_clock_lead - $register_mean) + $macro_feed_ps_per_um * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $candidate $arrival $distance]
    }
  }
  return $best
}

# the macro buffer on a feed, placed beside the tree buffer it shares it with
proc hang_macro_buffer {buffer candidate} {
  set input [$buffer findITerm A]
  set feed [[$candidate findITerm A] getNet]
  if {[$input getNet] ne $feed} {
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $feed
  }
  lassign [$candidate getLocation] x y
  $buffer setLocation [expr {$x + [[$candidate getMaster] getWidth]}] $y
  $buffer setPlacementStatus PLACED
}

set macro_buffers {}
set index 0
foreach entry $macro_clock_pins {
  lassign $entry pin old_net
  lassign [box_centre [$pin getBBox]] pin_x pin_y
  lassign [best_feed $pin_x $pin_y $macro_buffer_delay] nearest feed_arrival feed_distance
  set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clk_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  hang_macro_buffer $buffer $nearest
  if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  lappend macro_buffers [list $buffer $pin $pin_x $pin_y $feed_distance]
  incr index
}

# Second pass with each macro buffer's own delay, as timed.
estimate_parasitics -placement
foreach entry $macro_buffers {
  lassign $entry buffer pin pin_x pin_y distance
  set macro_pin "[[$pin getInst] getName]/clk"
  set buffer_delay [expr {[get_property [get_pins $macro_pin] arrival_max_rise] - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
  set intrinsic [expr {$buffer_delay - $macro_wire_ps_per_um * $distance}]
  lassign [best_feed $pin_x $pin_y $intrinsic] nearest feed_arrival feed_distance
  hang_macro_buffer $buffer $nearest
  puts [format "cts: %s on %s, buffer %.1f ps, fed from %s (arrival %.1f ps, %.1f um away)" \
    $macro_pin [[[$buffer findITerm Y] getNet] getName] $buffer_delay [[[$buffer findITerm A] getNet] getName] $feed_arrival $feed_distance]
}

# The forwarded clock's chain shrinks to its last buffer, the one at
# apb_pclk_o, which goes back on the port's net and is then built to the
# data feedthroughs' pattern (feedthroughs.tcl).
proc forward_chain {term} {
  set chain {}
  set inst [$term getInst]
  while {1} {
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getBTerms]] > 0} {
      return $chain
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        set inst [$load getInst]
      }
    }
  }
}
if {[llength $forwarded] != 1} {
  puts "Error: apb_pclk_i reaches apb_pclk_o through [llength $forwarded] chains, not one"
  exit 1
}
set chain [forward_chain [lindex $forwarded 0]]
set last [lindex $chain end]
foreach inst [lrange $chain 0 end-1] {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    [lindex [$net getITerms] 0] disconnect
    odb::dbNet_destroy $net
  }
}
set input [$last findITerm A]
if {[$input getNet] ne "NULL"} {
  $input disconnect
}
$input connect $pclk_port_net
build_clock_forward $last
detailed_placement

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again now that the tree stands.
set ::clock_tree_built 1
set_up_timing
refresh_timing -placement
lassign [clock_spread clk] tree_min tree_max tree_skew
puts "cts: clk insertion at $setup_corner [format %.1f $tree_min] to [format %.1f $tree_max] ps, skew [format %.1f $tree_skew] ps"
report_clock_skew
set tree_wns [sta::worst_slack -max]
set tree_hold [sta::worst_slack -min]

# setup at the slow corner, hold at the fast one (macro inputs 50 ps)
run_hook repair_set_up
repair_design
refresh_timing -placement
repair_timing -setup -setup_margin $cts_setup_margin
refresh_timing -placement
repair_timing -hold -hold_margin $cts_hold_margin

detailed_placement
global_connect
check_placement -verbose
refresh_timing -placement

# reports
write_stage_reports 5_cts
with_output_to_variable clock_report {
  foreach corner $corners {
    report_clock_latency -corner $corner -digits 1
    report_clock_skew -corner $corner -digits 1
  }
}
set fh [open $build_dir/5_cts.clock.rpt w]
puts $fh $clock_report
close $fh

lassign [clock_spread clk] clk_min clk_max clk_skew
lassign [clock_spread pclk] pclk_min pclk_max pclk_skew
set settings [format "skew bound %g sink slew %g setup margin %g hold margin %g" $cts_max_skew $cts_sink_slew $cts_setup_margin $cts_hold_margin]
set extra [format "after tree: setup %.1f hold %.1f | clk insertion %.1f-%.1f skew %.1f ps, pclk %.1f-%.1f skew %.1f ps (%s)" \
  $tree_wns $tree_hold $clk_min $clk_max $clk_skew $pclk_min $pclk_max $pclk_skew $setup_corner]
set slvt_share [write_stage_summary 5_cts $settings $extra]

save_stage 5_cts

if {$slvt_share > $slvt_share_max} {
  puts "Error: SLVT cells are [format %.1f [expr {100 * $slvt_share}]]% of all cells, over the cap of [expr {100 * $slvt_share_max}]%"
  exit 1
}
if {$clk_max > $clock_insertion_max || $clk_skew > $clock_skew_max} {
  puts "Error: clk tree out of bounds at $setup_corner: insertion $clk_max ps (at most $clock_insertion_max), skew $clk_skew ps (at most $clock_skew_max)"
  exit 1
}
