# Scan insertion in the database: flop swap after the floorplan,
# stitching by location after the first global placement

# every DFFHQN flop becomes its SDFH twin, SE on a buffered scan_en_i
proc scan_swap_flops {} {
  global scan_flop_map scan_en_buffer
  set block [ord::get_db_block]
  set db [ord::get_db]

  # The scan enable gets a buffer of its own at the port, which takes every
  # load but the feedthrough to scan_en_o, so the tree that repair builds
  # later stays off the feedthrough's 150 ps path. It is kept from removal
  # because timing-driven placement takes out buffers and rebuilds nets.
  set port_net [[$block findBTerm scan_en_i] getNet]
  set enable_net [odb::dbNet_create $block scan_en_int]
  set moved {}
  foreach iterm [$port_net getITerms] {
    set drives_port 0
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]] > 0} {
        set drives_port 1
      }
    }
    if {!$drives_port} {
      lappend moved $iterm
    }
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $enable_net
  }
  set buffer [odb::dbInst_create $block [$db findMaster $scan_en_buffer] scan_en_buf]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $enable_net
  $buffer setDoNotTouch 1

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> kind vt]} {
      lappend flops [list $inst "[dict get $scan_flop_map $kind]_ASAP7_75t_$vt"]
    }
  }

  # A new instance under the old name, so the registers keep the names
  # that the equivalence and sign-off checks pair them by.
  foreach entry $flops {
    lassign $entry inst scan_master
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net

    # Until the chains are stitched, SI holds the flop's own output, a
    # timed pin of zero wire length.
    [$scan_inst findITerm SI] connect [scan_output_net $scan_inst]
  }

  # The APB flops get a scan enable branch of their own at the port. The
  # flow constraints time scan_en_i into them as a crossing to pclk, with
  # less room than the path through the core's tree would take.
  set apb_net [odb::dbNet_create $block scan_en_apb]
  set apb_buffer [odb::dbInst_create $block [$db findMaster $scan_en_buffer] scan_en_apb_buf]
  [$apb_buffer findITerm A] connect $port_net
  [$apb_buffer findITerm Y] connect $apb_net
  $apb_buffer setDoNotTouch 1
  set apb_count 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [scan_clock_root [$inst findITerm CLK]] eq "apb_pclk_i"} {
      set enable [$inst findITerm SE]
      $enable disconnect
      $enable connect $apb_net
      incr apb_count
    }
  }
  puts "scan: [llength $flops] flops swapped to scan flops, $apb_count APB flops on their own scan enable branch"
}

# The clock port that a clock pin traces back to, through buffers,
# inverters and clock gates. With stop_at_gate, the first clock gate met on
# the way back is returned instead: the start of the pin's clock branch.
proc scan_clock_root {iterm {stop_at_gate 0}} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set gate [string match ICG* [[$inst getMaster] getName]]
    if {$gate && $stop_at_gate} {
      return [$inst getName]
    }
    set input_term [$inst findITerm [expr {$gate ? "CLK" : "A"}]]
    if {$input_term eq "NULL"} {
      return ""
    }
    set net [$input_term getNet]
  }
  return ""
}

proc scan_output_net {inst} {
  set term [$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $term connect $net
  }
  return $net
}

proc scan_location {inst} {
  lassign [$inst getLocation] x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# One stripe's flops in chain order. The flops of one clock branch (a clock
# gate's, or the ungated clock's) run as one stretch, the stretches in turn
# north to south and south to north, so that the chain meets the next branch
# where the last one ended. A link between two gates' branches needed a hold
# cell at FF almost every time, because each branch is balanced on its own:
# with stripes run north to south alone, the gated assembler's interleaved
# shift and write registers took 400 such cells at raa_enc.
proc scan_order_stripe {stripe} {
  set branches [dict create]
  foreach inst $stripe {
    dict lappend branches [scan_clock_root [$inst findITerm CLK] 1] $inst
  }
  set starts {}
  dict for {branch flops} $branches {
    set north [tcl::mathfunc::max {*}[lmap inst $flops {lindex [scan_location $inst] 1}]]
    lappend starts [list $branch $north]
  }
  set order {}
  set southward 1
  foreach entry [lsort -real -decreasing -index 1 $starts] {
    set flops [dict get $branches [lindex $entry 0]]
    set by_y [lsort -real -command {apply {{a b} {
      expr {[lindex [scan_location $a] 1] > [lindex [scan_location $b] 1] ? -1 : 1}
    }}} $flops]
    lappend order {*}[expr {$southward ? $by_y : [lreverse $by_y]}]
    set southward [expr {!$southward}]
  }
  return $order
}

# Sixteen chains in vertical stripes from scan_in (north) to scan_out
# (south). Flops of the core clock are cut into stripes by x, in equal
# counts, and each stripe runs north to south. The APB flops go as one
# segment into the middle of the chain nearest to them, between two
# lockup latches, and that chain takes fewer core flops so all chains
# stay within one flop of each other.
proc scan_stitch_chains {order_file} {
  global scan_chains scan_sync_stage1 lockup_latch
  set block [ord::get_db_block]
  set db [ord::get_db]

  set core_flops {}
  set apb_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [scan_clock_root [$inst findITerm CLK]]
    if {$root eq "clk"} {
      lappend core_flops $inst
    } elseif {$root eq "apb_pclk_i"} {
      lappend apb_flops $inst
    } else {
      puts "Error: scan flop [$inst getName] has no clock from a clock port"
      exit 1
    }
  }
  set total [expr {[llength $core_flops] + [llength $apb_flops]}]
  set base [expr {$total / $scan_chains}]
  set extra [expr {$total % $scan_chains}]

  # chain lengths, and the chain that takes the APB segment
  set apb_x 0.0
  foreach inst $apb_flops {
    set apb_x [expr {$apb_x + [lindex [scan_location $inst] 0]}]
  }
  set apb_x [expr {[llength $apb_flops] ? $apb_x / [llength $apb_flops] : 0.0}]
  set pin_x {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    lappend pin_x [list $chain [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
  }
  set apb_chain [lindex [lsort -real -index 1 [lmap entry $pin_x {
    list [lindex $entry 0] [expr {abs([lindex $entry 1] - $apb_x)}]
  }]] 0 0]
  set lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    if {$chain == $apb_chain} {
      set length [expr {$length - [llength $apb_flops]}]
      if {$length < 2} {
        puts "Error: chain $chain is too short to hold the APB flops"
        exit 1
      }
    }
    lappend lengths $length
  }

  # stripes of core flops by x, west to east in the order of the scan_in pins
  set by_x [lsort -real -command {apply {{a b} {
    expr {[lindex [scan_location $a] 0] < [lindex [scan_location $b] 0] ? -1 : 1}
  }}} $core_flops]
  set chain_order [lmap entry [lsort -real -index 1 $pin_x] {lindex $entry 0}]
  set start 0
  set stripes [dict create]
  foreach chain $chain_order {
    set length [lindex $lengths $chain]
    set stripe [lrange $by_x $start [expr {$start + $length - 1}]]
    incr start $length
    dict set stripes $chain [scan_order_stripe $stripe]
  }

  # APB flops north to south, then every synchroniser's second stage right behind its
  # first, so that in shift mode too a first stage feeds its own second stage alone
  set apb_sorted [lsort -command {apply {{a b} {
    expr {[lindex [scan_location $a] 1] > [lindex [scan_location $b] 1] ? -1 : 1}
  }}} $apb_flops]
  dict set stripes apb $apb_sorted
  set stripes [scan_pair_synchronisers $stripes]
  set apb_sorted [dict get $stripes apb]

  set fh [open $order_file w]
  puts $fh "# chain position instance cell clock (each SDFH inverts from SI to QN, a latch does not)"
  set latch_master [$db findMaster $lockup_latch]
  set latch_count 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [dict get $stripes $chain]

    # elements in chain order: {flop instance clock} or {latch launching-flop}
    set elements {}
    if {$chain == $apb_chain} {
      set half [expr {[llength $flops] / 2}]
      if {[string match $scan_sync_stage1 [[lindex $flops [expr {$half - 1}]] getName]]} {
        incr half
      }
      set north [lrange $flops 0 [expr {$half - 1}]]
      set south [lrange $flops $half end]
      foreach inst $north { lappend elements [list flop $inst clk] }
      lappend elements [list latch [lindex $north end]]
      foreach inst $apb_sorted { lappend elements [list flop $inst pclk] }
      lappend elements [list latch [lindex $apb_sorted end]]
      foreach inst $south { lappend elements [list flop $inst clk] }
    } else {
      foreach inst $flops { lappend elements [list flop $inst clk] }
    }

    # stitch scan_in -> SI ... QN -> SI ... QN -> scan_out
    set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    foreach element $elements {
      lassign $element kind inst clock
      if {$kind eq "latch"} {
        # The latch is open while the launching clock is low, so the
        # next domain captures a value that is stable for half a period.
        set launch $inst
        set inst [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latch_count"]
        incr latch_count
        [$inst findITerm CLK] connect [[$launch findITerm CLK] getNet]
        [$inst findITerm D] connect $previous_net
        $inst setLocation {*}[$launch getLocation]
        $inst setPlacementStatus PLACED
        set clock latch
      } else {
        [$inst findITerm SI] connect $previous_net
      }
      puts $fh "$chain $position [$inst getName] [[$inst getMaster] getName] $clock"
      set previous_net [scan_output_net $inst]
      incr position
    }

    # scan_out was tied low in the RTL; it now takes the last flop
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_port getNet]
    $out_port disconnect
    if {[llength [$previous_net getBTerms]] > 0} {
      puts "Error: chain $chain ends on a net that already drives a port"
      exit 1
    }
    $out_port connect $previous_net
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set loads [lmap term [$old_net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
      if {[llength $loads] == 0} {
        foreach term [$old_net getITerms] {
          odb::dbInst_destroy [$term getInst]
        }
        odb::dbNet_destroy $old_net
      }
    }
  }
  close $fh
  puts "scan: $total flops in $scan_chains chains ([join $lengths { }] core flops), [llength $apb_flops] APB flops in chain $apb_chain, $latch_count lockup latches"
}

# Reorders the chains' flop lists (a dict of lists) so that every synchroniser's first
# stage is followed by its own second stage and never ends a list. Swaps keep each list's
# length; a displaced flop takes the second stage's old place.
proc scan_pair_synchronisers {lists} {
  global scan_sync_stage1
  set block [ord::get_db_block]
  for {set pass 0} {$pass < 50} {incr pass} {
    set changed 0
    dict for {key flops} $lists {
      set count [llength $flops]
      for {set index 0} {$index < $count} {incr index} {
        set flops [dict get $lists $key]
        set name [[lindex $flops $index] getName]
        if {![string match $scan_sync_stage1 $name]} {
          continue
        }
        if {$index == $count - 1} {
          set first [lindex $flops $index]
          lset flops $index [lindex $flops [expr {$index - 1}]]
          lset flops [expr {$index - 1}] $first
          dict set lists $key $flops
          set changed 1
          continue
        }
        set second [$block findInst [string map {stage1_q stage2_q} $name]]
        if {$second eq "NULL"} {
          puts "Error: no second stage for the synchroniser stage $name"
          exit 1
        }
        if {[lindex $flops [expr {$index + 1}]] eq $second} {
          continue
        }
        dict for {other other_flops} $lists {
          set at [lsearch -exact $other_flops $second]
          if {$at >= 0} {
            break
          }
        }
        if {$at < 0} {
          puts "Error: the second stage [$second getName] is in no chain of its clock"
          exit 1
        }
        set displaced [lindex $flops [expr {$index + 1}]]
        lset flops [expr {$index + 1}] $second
        dict set lists $key $flops
        set other_flops [dict get $lists $other]
        lset other_flops [lsearch -exact $other_flops $second] $displaced
        if {$other eq $key} {
          set other_flops $flops
          lset other_flops $at $displaced
        }
        dict set lists $other $other_flops
        set changed 1
      }
    }
    if {!$changed} {
      return $lists
    }
  }
  puts "Error: the synchronisers could not be paired in the scan chains"
  exit 1
}

# the scan element that a net reaches, through buffers and inverters
proc scan_next_element {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Traces every chain from scan_in to scan_out and returns what breaks
# the rules: clocks, lockup latches, ends, balance, flops left out.
proc scan_check_chains {} {
  global scan_chains scan_sync_stage1 spare_prefix
  set block [ord::get_db_block]
  set faults {}
  set seen [dict create]
  set lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set clocks {}
    set last ""
    set flops 0
    while {1} {
      set next [scan_next_element $net]
      if {[llength $next] != 1} {
        if {[llength $next] > 1} {
          lappend faults "chain $chain forks after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
        }
        break
      }
      set inst [lindex $next 0]
      if {[dict exists $seen [$inst getName]]} {
        lappend faults "chain $chain loops at [$inst getName]"
        break
      }
      dict set seen [$inst getName] $chain
      if {$last ne "" && [string match $scan_sync_stage1 [$last getName]]
          && [$inst getName] ne [string map {stage1_q stage2_q} [$last getName]]} {
        lappend faults "chain $chain: the synchroniser stage [$last getName] feeds [$inst getName], not its second stage"
      }
      if {[string match DLL* [[$inst getMaster] getName]]} {
        lappend clocks latch
        set net [[$inst findITerm Q] getNet]
      } else {
        lappend clocks [scan_clock_root [$inst findITerm CLK]]
        set last $inst
        incr flops
        set net [[$inst findITerm QN] getNet]
      }
      if {$net eq "NULL"} {
        break
      }
    }
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$net eq "NULL" || [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] [$out_port getName]] < 0} {
      lappend faults "chain $chain does not reach scan_out\[$chain\]"
    }
    if {[lindex $clocks 0] ne "clk" || [lindex $clocks end] ne "clk"} {
      lappend faults "chain $chain does not start and end on clk flops"
    }
    set previous ""
    foreach clock $clocks {
      if {$clock eq "latch"} {
        set previous ""
        continue
      }
      if {$previous ne "" && $clock ne $previous} {
        lappend faults "chain $chain changes clock without a lockup latch"
      }
      set previous $clock
    }
    if {$last ne "" && [string match $scan_sync_stage1 [$last getName]]} {
      lappend faults "chain $chain ends on the synchroniser stage [$last getName]"
    }
    lappend lengths $flops
  }
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend faults "chains are unbalanced: $lengths"
  }
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match $spare_prefix* [$inst getName]]} {
      if {[dict exists $seen [$inst getName]]} {
        lappend faults "spare flop [$inst getName] is on chain [dict get $seen [$inst getName]]"
      }
    } elseif {![dict exists $seen [$inst getName]]} {
      lappend faults "scan flop [$inst getName] is in no chain"
    }
  }
  return $faults
}
