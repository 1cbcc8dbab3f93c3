# Clock tree: register trees of clk and pclk, macros hung on the register
# tree, port budgets from the built tree, repair and legalisation

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
source $flow_dir/feedthroughs.tcl
source $flow_dir/macro_hold.tcl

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

# mean late arrival at the clk registers, spare flops aside
set arrival_sum 0.0
set registers 0
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {[string match SDFH* [get_property $cell ref_name]] && ![string match $spare_prefix* [get_full_name $cell]]} {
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
# buffer's delay, best meets the registers' mean less the advance; distance
# counts against it. Each buffer ahead of it adds about one stage: the
# tree's levels lie about 45 ps apart, so with one buffer the nearest
# arrivals fell either at the mean or 35 ps ahead of it, and the advance fell
# in between, and a macro among gated branches had no ungated feed near
# enough to meet it at all. A lone buffer's feed lies within a bound
# distance: one fed over 113 um was timed late by the estimates, and hold
# repair then gave its inputs about 1,100 buffers that the extracted
# layout did not need. A chain may reach further, since the long wire
# then runs into one buffer's input.
proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc best_feed {pin_x pin_y intrinsic stage} {
  global tree_buffers register_mean macro_clock_advance macro_feed_ps_per_um macro_wire_ps_per_um macro_feed_max_um macro_chain_max_um \
    macro_chain_stages_max
  set dbu [[ord::get_db_block] getDefUnits]
  set best_cost 1e18
  set best ""
  set nearest_distance 1e18
  foreach candidate $tree_buffers {
    lassign [$candidate getLocation] x y
    set nearest_distance [expr {min($nearest_distance, double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu)}]
  }
  set reach [expr {max($macro_feed_max_um, $nearest_distance)}]
  set chain_reach [expr {max($macro_chain_max_um, $reach)}]
  foreach candidate $tree_buffers {
    lassign [$candidate getLocation] x y
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    if {$distance > $chain_reach} {
      continue
    }
    set arrival [get_property [get_pins [$candidate getName]/A] arrival_max_rise]
    for {set stages [expr {$distance > $reach ? 2 : 1}]} {$stages <= $macro_chain_stages_max} {incr stages} {
      set delay [expr {$intrinsic + ($stages - 1) * $stage + $macro_wire_ps_per_um * $distance}]
      set cost [expr {abs($arrival + $delay + $macro_clock_advance - $register_mean) + $macro_feed_ps_per_um * $distance + $stages - 1}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $candidate $arrival $distance $stages]
      }
    }
  }
  return $best
}

proc connect_input {inst net} {
  set input [$inst findITerm A]
  if {[$input getNet] ne $net} {
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
  }
}

# The macro buffer on a feed, beside the tree buffer that shares it. Where
# the feed takes a chain, the buffers ahead of the macro buffer sit there
# and the macro buffer moves to the macro's clock pin, so the long wire
# has the chain behind it.
proc hang_macro_buffer {buffer candidate stages pin_x pin_y} {
  global macro_chain_stages_max macro_chain_buffer
  set block [ord::get_db_block]
  set name [$buffer getName]
  set feed [[$candidate findITerm A] getNet]
  lassign [$candidate getLocation] x y
  set x [expr {$x + [[$candidate getMaster] getWidth]}]
  set net $feed
  for {set stage 1} {$stage < $macro_chain_stages_max} {incr stage} {
    set ahead [$block findInst ${name}_ahead_$stage]
    if {$stage >= $stages} {
      if {$ahead ne "NULL"} {
        set output [[$ahead findITerm Y] getNet]
        odb::dbInst_destroy $ahead
        odb::dbNet_destroy $output
      }
      continue
    }
    if {$ahead eq "NULL"} {
      set ahead [odb::dbInst_create $block [[ord::get_db] findMaster $macro_chain_buffer] ${name}_ahead_$stage]
      set output [odb::dbNet_create $block "[[[$buffer findITerm Y] getNet] getName]_ahead_$stage"]
      $output setSigType CLOCK
      [$ahead findITerm Y] connect $output
    }
    connect_input $ahead $net
    set net [[$ahead findITerm Y] getNet]
    $ahead setLocation $x $y
    $ahead setPlacementStatus PLACED
    set x [expr {$x + [[$ahead getMaster] getWidth]}]
  }
  connect_input $buffer $net
  if {$stages > 1} {
    lassign [beside_macro_pin $buffer $pin_x $pin_y] x y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# just outside the macro's halo, level with its clock pin
proc beside_macro_pin {buffer pin_x pin_y} {
  global macro_halo
  set block [ord::get_db_block]
  set halo [expr {int($macro_halo * [$block getDefUnits])}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && $pin_x >= [$box xMin] && $pin_x <= [$box xMax] && $pin_y >= [$box yMin] && $pin_y <= [$box yMax]} {
      if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        return [list [expr {[$box xMin] - $halo - [[$buffer getMaster] getWidth]}] $pin_y]
      }
      return [list [expr {[$box xMax] + $halo}] $pin_y]
    }
  }
  list $pin_x $pin_y
}

set macro_buffers {}
set index 0
foreach entry $macro_clock_pins {
  lassign $entry pin old_net
  lassign [box_centre [$pin getBBox]] pin_x pin_y
  lassign [best_feed $pin_x $pin_y $macro_buffer_delay $macro_stage_delay] nearest feed_arrival feed_distance stages
  set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clk_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  hang_macro_buffer $buffer $nearest $stages $pin_x $pin_y
  if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  lappend macro_buffers [list $buffer $pin $pin_x $pin_y $nearest $feed_distance $stages]
  incr index
}

# Further passes with each feed's delay as timed, from the feed to the
# macro's clock pin, since each hang also loads the tree nets it joins.
# A delay timed through one buffer says little of two, so every hang's
# timed error is kept, and each macro ends on its best.
proc macro_error {pin} {
  global register_mean macro_clock_advance
  set arrival [get_property [get_pins "[[$pin getInst] getName]/clk"] arrival_max_rise]
  expr {abs($arrival + $macro_clock_advance - $register_mean)}
}

set tried [dict create]
for {set pass 2} {$pass <= $macro_hang_passes + 1} {incr pass} {
  estimate_parasitics -placement
  set hung {}
  foreach entry $macro_buffers {
    lassign $entry buffer pin pin_x pin_y nearest distance stages
    dict lappend tried $buffer [list [macro_error $pin] $nearest $distance $stages]
    if {$pass > $macro_hang_passes} {
      lassign [lindex [lsort -real -index 0 [dict get $tried $buffer]] 0] error nearest distance stages
      hang_macro_buffer $buffer $nearest $stages $pin_x $pin_y
      continue
    }
    set macro_pin "[[$pin getInst] getName]/clk"
    set total [expr {[get_property [get_pins $macro_pin] arrival_max_rise] - [get_property [get_pins [$nearest getName]/A] arrival_max_rise]}]
    set intrinsic [expr {$total - ($stages - 1) * $macro_stage_delay - $macro_wire_ps_per_um * $distance}]
    lassign [best_feed $pin_x $pin_y $intrinsic $macro_stage_delay] nearest feed_arrival distance stages
    hang_macro_buffer $buffer $nearest $stages $pin_x $pin_y
    lappend hung [list $buffer $pin $pin_x $pin_y $nearest $distance $stages]
    puts [format "cts: pass %d, %s from %s with %d buffers (feed %.1f ps, %.1f um away, %.1f ps to the pin before)" \
      $pass $macro_pin [[[$nearest findITerm A] getNet] getName] $stages $feed_arrival $distance $total]
  }
  set macro_buffers $hung
}

# each macro's clock against the registers' mean, as hung
estimate_parasitics -placement
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  set macro_pin [get_pins -of_objects $macro -filter "is_clock == 1"]
  puts [format "cts: %s %.1f ps ahead of the registers' mean" [get_full_name $macro_pin] \
    [expr {$register_mean - [get_property $macro_pin arrival_max_rise]}]]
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

# Macro inputs first, once the tree stands: one planned cell at each pin
# short of the allowance at FF. Repair then treats every other endpoint,
# setup at the slow corner and hold at the fast one, and the cells are
# sized again on what it leaves.
run_hook repair_set_up
repair_design
refresh_timing -placement
size_macro_hold_cells -placement $cts_setup_margin
set exempt [exempt_macro_pins]
if {$slvt_swap_margin ne ""} {
  puts "cts: [critical_cells_to_slvt $slvt_swap_margin] cells on paths under $slvt_swap_margin ps to SLVT"
  refresh_timing -placement
}
repair_timing -setup -setup_margin $cts_setup_margin
refresh_timing -placement
repair_timing -hold -hold_margin $cts_hold_margin
restore_macro_pins $exempt
set macro_short [size_macro_hold_cells -placement $cts_setup_margin]
set macro_line [macro_hold_summary $macro_short]
puts "cts: $macro_line"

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
set extra [format "after tree: setup %.1f hold %.1f | clk insertion %.1f-%.1f skew %.1f ps, pclk %.1f-%.1f skew %.1f ps (%s) | macro hold: %s" \
  $tree_wns $tree_hold $clk_min $clk_max $clk_skew $pclk_min $pclk_max $pclk_skew $setup_corner $macro_line]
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
