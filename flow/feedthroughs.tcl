# APB and scan-enable feedthroughs rebuilt to one pattern before repair

# Synthesis and the repairs leave each _i to _o path with its own chain of
# buffers and inverter pairs, and the ports' small buffers. Over the 230 um
# from the north to the south edge that cost 20 to 45 ps against the best
# copies. Each path keeps only its port buffers and the read-data merge,
# the port buffers take a strong cell at their pins, and one repeater of
# the same cell stands at mid-height, behind the merge where there is one.
# The two long nets are then fixed, since repair put inverter pairs on
# them for the registers that share the input.

# cells of the path from an input to its twin output, in order
proc feedthrough_cells {input output} {
  set block [ord::get_db_block]
  set cells {}
  foreach point [get_property [find_timing_paths -from $input -to $output -path_delay max] points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {[lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
      }
    }
  }
  return $cells
}

proc single_pin {inst io} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial]} {
      continue
    }
    if {($io eq "input" && [$iterm isInputSignal]) || ($io eq "output" && [$iterm isOutputSignal])} {
      return $iterm
    }
  }
  return NULL
}

# Moves every load of one net to another and removes the first net's
# driver chain of cells, given in order from the kept net.
proc bypass_cells {kept_net cells} {
  set last_output [[single_pin [lindex $cells end] output] getNet]
  foreach iterm [$last_output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $kept_net
    }
  }
  set nets [lmap inst $cells {[single_pin $inst output] getNet}]
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# whether a net drives a port or a cell that must not be touched
proc net_is_fixed {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch]} {
      return 1
    }
  }
  return 0
}

# Takes out buffers and inverter pairs between the port buffers; a cell
# whose output also reaches a port or a fixed cell stays. Returns the
# cells left between the port buffers.
proc strip_feedthrough {cells} {
  set middle [lrange $cells 1 end-1]
  set kept {}
  set index 0
  while {$index < [llength $middle]} {
    set inst [lindex $middle $index]
    set master [[$inst getMaster] getName]
    set input_net [[single_pin $inst input] getNet]
    set output_net [[single_pin $inst output] getNet]
    set fixed [net_is_fixed $output_net]
    if {[string match BUF* $master] && !$fixed} {
      bypass_cells $input_net [list $inst]
      incr index
      continue
    }
    # an inverter pair with buffers between its halves goes whole, with
    # every load of its second half; synthesis at 0.833 ns left one so on
    # the APB reset, where the synchroniser it fed could not be held
    if {[string match INV* $master] && !$fixed} {
      set chain [list $inst]
      set later [expr {$index + 1}]
      while {$later < [llength $middle] && [string match BUF* [[[lindex $middle $later] getMaster] getName]]} {
        lappend chain [lindex $middle $later]
        incr later
      }
      set pair_end [lindex $middle $later]
      if {[llength $chain] > 1 && $pair_end ne "" && [string match INV* [[$pair_end getMaster] getName]]
          && ![net_is_fixed [[single_pin $pair_end output] getNet]]
          && [llength [lmap cell $chain {expr {[llength [[[single_pin $cell output] getNet] getITerms]] == 2 ? 1 : [continue]}}]] == [llength $chain]} {
        bypass_cells $input_net [concat $chain [list $pair_end]]
        set index [expr {$later + 1}]
        continue
      }
    }

    set next [lindex $middle [expr {$index + 1}]]
    if {[string match INV* $master] && $next ne "" && [string match INV* [[$next getMaster] getName]]
        && [llength [$output_net getITerms]] == 2 && !$fixed
        && ![net_is_fixed [[single_pin $next output] getNet]]} {
      bypass_cells $input_net [list $inst $next]
      incr index 2
      continue
    }

    # a pair whose first inverter also feeds registers: the first stays
    # for them, off the path
    if {[string match INV* $master] && $next ne "" && [string match INV* [[$next getMaster] getName]]
        && !$fixed && ![net_is_fixed [[single_pin $next output] getNet]]} {
      bypass_cells $input_net [list $next]
      incr index 2
      continue
    }
    lappend kept $inst
    incr index
  }
  return $kept
}

# A row height free of macros and their halos at x, nearest to y; the
# index table sits on the centre line under some of the pins.
proc clear_of_macros {x y width height} {
  global macro_halo
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu $macro_halo]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $halo - $width}]
    set right [expr {[$box xMax] + $halo}]
    set bottom [expr {[$box yMin] - $halo - $height}]
    set top [expr {[$box yMax] + $halo}]
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set y [expr {$y - $bottom < $top - $y ? $bottom : $top}]
    }
  }
  return $y
}

# heights of the port buffers and the repeater, in database units
proc feedthrough_rows {} {
  global feedthrough_buffer feedthrough_edge_gap
  set core [[ord::get_db_block] getCoreArea]
  set buffer_master [[ord::get_db] findMaster $feedthrough_buffer]
  set edge_gap [ord::microns_to_dbu $feedthrough_edge_gap]
  list [expr {[$core yMax] - $edge_gap - [$buffer_master getHeight]}] \
    [expr {([$core yMin] + [$core yMax]) / 2}] [expr {[$core yMin] + $edge_gap}]
}

# x of a cell centred under a port's pin
proc under_pin {port master} {
  set pin_box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  expr {([$pin_box xMin] + [$pin_box xMax] - [$master getWidth]) / 2}
}

proc build_feedthroughs {} {
  global feedthrough_buffer feedthrough_branch_buffer feedthrough_edge_gap
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $feedthrough_buffer]
  set edge_gap [ord::microns_to_dbu $feedthrough_edge_gap]
  lassign [feedthrough_rows] top_y middle_y bottom_y
  set removed 0
  set merges 0
  set branches 0
  set long_nets {}
  set index 0
  foreach input [get_ports {apb_*_i scan_en_i}] {
    set name [get_full_name $input]
    if {$name eq "apb_pclk_i"} {
      continue
    }
    set output [get_ports [regsub {_i(\[\d+\])?$} $name {_o\1}]]
    set cells [feedthrough_cells $input $output]
    set input_port_net [[$block findBTerm $name] getNet]
    set first [lindex $cells 0]
    set last [lindex $cells end]
    if {[llength $cells] < 2 || ![string match BUF* [[$first getMaster] getName]] || ![string match BUF* [[$last getMaster] getName]]} {
      puts "Error: feedthrough $name lacks a buffer at each port: [lmap inst $cells {$inst getName}]"
      exit 1
    }
    set middle [strip_feedthrough $cells]
    incr removed [expr {[llength $cells] - 2 - [llength $middle]}]

    # the repeater at mid-height, after the merge where there is one
    set x [under_pin $name $buffer_master]
    set repeater_y [clear_of_macros $x $middle_y [$buffer_master getWidth] [$buffer_master getHeight]]
    set repeater [insert_buffer -buffer_cell $feedthrough_buffer -load_pins [get_pins [$last getName]/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $repeater_y]] \
      -buffer_name feedthrough_repeater_$index -net_name feedthrough_middle_$index]
    set repeater [$block findInst [get_full_name $repeater]]

    # Other loads of the input, registers of the APB block, hang on a
    # buffer of their own beside the port buffer, so that the long nets
    # carry the feedthrough alone and repair leaves them as built.
    set next [expr {[llength $middle] > 0 ? [lindex $middle 0] : $repeater}]
    set top_net [[single_pin $first output] getNet]
    set branch_pins {}
    foreach iterm [$top_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && $inst ne $next && ![$inst isDoNotTouch]} {
        lappend branch_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {[llength $branch_pins] > 0} {
      insert_buffer -buffer_cell $feedthrough_branch_buffer -load_pins $branch_pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$top_y - $edge_gap}]]] \
        -buffer_name feedthrough_branch_$index -net_name feedthrough_branch_net_$index
      incr branches
    }
    $top_net setDoNotTouch 1
    [[single_pin $repeater output] getNet] setDoNotTouch 1
    lappend long_nets [$top_net getName] [[[single_pin $repeater output] getNet] getName]

    # Repair in a session of two corners would time these paths against the
    # forwarded clock's slow latency at the fast corner too, so it must not
    # touch them. They are balanced in one-corner sessions instead.
    foreach net [list $input_port_net [[single_pin $repeater input] getNet] [[single_pin $last output] getNet]] {
      $net setDoNotTouch 1
    }

    foreach {inst y} [list $first $top_y $repeater $repeater_y $last $bottom_y] {
      $inst swapMaster $buffer_master
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
    }
    # The read-data merge takes its SLVT twin now and is then left alone:
    # hold repair had put buffers between its gates, on the feedthrough.
    foreach inst $middle {
      set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {_ASAP7_75t_SL}]]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
      }
      $inst setLocation $x $repeater_y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      [[single_pin $inst output] getNet] setDoNotTouch 1
    }
    if {[llength $middle] > 0} {
      incr merges
    }
    incr index
  }
  # The long nets run on M7 at twice its width and spacing: at the least
  # spacing, neighbours on the next tracks gave some nets twice the median
  # capacitance.
  create_ndr -name feedthrough_rule -width {M7 *2} -spacing {M7 *2}
  foreach net $long_nets {
    assign_ndr -ndr feedthrough_rule -net $net
  }
  puts "feedthroughs: $index rebuilt, $merges with a read-data merge, $branches with a branch buffer, $removed buffers and inverters taken out"
}

# The forwarded clock takes the data pattern: a strong buffer at each pin
# and one repeater at mid-height, on the same wide M7 wires. The pclk tree
# hangs behind the pin buffer on a branch buffer of its own beside it, so
# the port sees one load like every data bit, and the forward path carries
# only a short stub to the tree. `last` is the buffer at apb_pclk_o, already
# on the port's net with the tree.
proc build_clock_forward {last} {
  global feedthrough_buffer cts_root_buffer
  set block [ord::get_db_block]
  set db [ord::get_db]
  set buffer_master [$db findMaster $feedthrough_buffer]
  lassign [feedthrough_rows] top_y middle_y bottom_y
  set x [under_pin apb_pclk_i $buffer_master]
  set port_net [[$block findBTerm apb_pclk_i] getNet]
  set forward_pin [get_pins [$last getName]/A]
  if {![string match BUF* [[$last getMaster] getName]]} {
    puts "Error: apb_pclk_o is driven by [[$last getMaster] getName], not a buffer"
    exit 1
  }

  set tree_pins {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $last} {
      lappend tree_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $tree_pins] == 0} {
    puts "Error: apb_pclk_i drives no clock tree beside its forward path"
    exit 1
  }

  set um_x [ord::dbu_to_microns $x]
  set pin_buffer [insert_buffer -buffer_cell $feedthrough_buffer -load_pins [concat $forward_pin $tree_pins] \
    -location [list $um_x [ord::dbu_to_microns $top_y]] -buffer_name pclk_pin_buffer -net_name pclk_pin]
  set row [[$db findMaster $cts_root_buffer] getHeight]
  set branch [insert_buffer -buffer_cell $cts_root_buffer -load_pins $tree_pins \
    -location [list $um_x [ord::dbu_to_microns [expr {$top_y - $row}]]] -buffer_name pclk_tree_branch -net_name pclk_tree]
  set repeater_y [clear_of_macros $x $middle_y [$buffer_master getWidth] [$buffer_master getHeight]]
  set repeater [insert_buffer -buffer_cell $feedthrough_buffer -load_pins $forward_pin \
    -location [list $um_x [ord::dbu_to_microns $repeater_y]] -buffer_name pclk_repeater -net_name pclk_middle]

  $last swapMaster $buffer_master
  $last setLocation $x $bottom_y
  set cells [list $last]
  foreach inst [list $pin_buffer $branch $repeater] {
    lappend cells [$block findInst [get_full_name $inst]]
  }
  foreach inst $cells {
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
  }
  set long_nets [lmap inst [lrange $cells 1 end] {[$inst findITerm Y] getNet}]
  set long_nets [list [lindex $long_nets 0] [lindex $long_nets 2]]
  foreach net [concat $port_net $long_nets [[$last findITerm Y] getNet]] {
    $net setDoNotTouch 1
  }
  foreach net $long_nets {
    assign_ndr -ndr feedthrough_rule -net [$net getName]
  }
  puts "feedthroughs: apb_pclk_o forwarded by [join [lmap inst [lreverse $cells] {$inst getName}] {, }] (tree branch)"
}

# ---------------------------------------------------------------- balance
# Down a stack each data bit's early delay through the block must exceed
# the forwarded clock's late delay by the hold uncertainty, at SS and FF,
# while its late delay stays within the 150 ps bound at SS. The fast bits
# get pad cells just above their output buffer. Each corner is timed in a
# session of its own (flow/window.tcl), because with both corners loaded
# pclk_out gets the slow latency at the fast corner as well.

# port -> {hold setup pads pad_delay} from one corner's window table
proc read_window {file} {
  set table [dict create]
  set fh [open $file]
  while {[gets $fh line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
      continue
    }
    set fields [split $line "\t"]
    if {[lindex $fields 0] ne "bit"} {
      continue
    }
    lassign $fields - port hold setup early late pads pad_delay
    foreach value [list $hold $setup $pads $pad_delay] {
      if {![string is double -strict $value]} {
        error "$file: unreadable line: $line"
      }
    }
    dict set table $port [list $hold $setup $pads $pad_delay]
  }
  close $fh
  if {[dict size $table] == 0} {
    error "$file holds no feedthrough bit"
  }
  return $table
}

# the pad chains with their effects {cells ss_early ss_late ff_early}, and
# the empty chain
proc pad_chains {} {
  global feedthrough_pad_chains
  set chains [list [list {} 0.0 0.0 0.0]]
  foreach {cells effect} $feedthrough_pad_chains {
    lappend chains [concat [list $cells] $effect]
  }
  return $chains
}

# pad cells of a port's feedthrough, from the output buffer up
proc port_pads {port} {
  set pads {}
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set driver [single_driver $net]
  while {$driver ne "NULL"} {
    set net [[single_pin [$driver getInst] input] getNet]
    set driver [single_driver $net]
    if {$driver eq "NULL" || ![string match feedthrough_pad_* [[$driver getInst] getName]]} {
      break
    }
    lappend pads [$driver getInst]
  }
  return $pads
}

proc single_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# One pad more at the input side of the chain: between the long wire and
# the first pad, or the output buffer where there is none yet.
proc add_pad {port master_name} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set output_buffer [[single_driver [[$block findBTerm $port] getNet]] getInst]
  set pads [port_pads $port]
  set first [expr {[llength $pads] > 0 ? [lindex $pads end] : $output_buffer}]
  set input_net [[single_pin $first input] getNet]
  set pad_master [$db findMaster $master_name]
  lassign [feedthrough_rows] - - bottom_y
  set y [expr {$bottom_y + ([llength $pads] + 1) * [$pad_master getHeight]}]
  set x [under_pin $port $pad_master]
  set tag [regsub -all {[\[\]]} $port _]
  set name "feedthrough_pad_${tag}_[llength $pads]"

  $input_net setDoNotTouch 0
  $first setDoNotTouch 0
  set pad [insert_buffer -buffer_cell $master_name -load_pins [get_pins [$first getName]/A] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net]
  set pad [$block findInst [get_full_name $pad]]
  foreach inst [list $pad $first] {
    $inst setDoNotTouch 1
  }
  foreach net [list $input_net [[single_pin $pad output] getNet]] {
    $net setDoNotTouch 1
  }
  $pad setPlacementStatus PLACED
  return $pad
}

# takes out the pad nearest the input side
proc remove_pad {port} {
  set pads [port_pads $port]
  if {[llength $pads] == 0} {
    return 0
  }
  set pad [lindex $pads end]
  set input_net [[single_pin $pad input] getNet]
  set output_net [[single_pin $pad output] getNet]
  set loads [lmap iterm [$output_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  foreach inst [concat $pad $loads] {
    $inst setDoNotTouch 0
  }
  $input_net setDoNotTouch 0
  $output_net setDoNotTouch 0
  bypass_cells $input_net [list $pad]
  $input_net setDoNotTouch 1
  foreach inst $loads {
    $inst setDoNotTouch 1
  }
  return 1
}

# Gives each port the pad chain that best centres it in the window, from
# its SS and FF tables. The present chain's effect is taken out first, so
# a second round replaces the first one's chains. Returns the pad cells
# added and removed, and the ports left outside the window.
proc balance_feedthroughs {ss_file ff_file} {
  global window_hold_margin window_setup_margin
  set ss [read_window $ss_file]
  set ff [read_window $ff_file]
  set chains [pad_chains]
  set added 0
  set removed 0
  set outside {}
  dict for {port entry} $ss {
    if {![dict exists $ff $port]} {
      error "$port is in $ss_file but not in $ff_file"
    }
    lassign $entry hold_ss setup_ss
    set hold_ff [lindex [dict get $ff $port] 0]
    set current [lmap inst [port_pads $port] {[$inst getMaster] getName}]
    set present ""
    foreach chain $chains {
      if {[lsort [lindex $chain 0]] eq [lsort $current]} {
        set present $chain
      }
    }
    if {$present eq ""} {
      error "$port has pads [join $current +], which no chain of the settings holds"
    }
    lassign $present - early_ss late_ss early_ff
    set bare_hold_ss [expr {$hold_ss - $early_ss}]
    set bare_hold_ff [expr {$hold_ff - $early_ff}]
    set bare_setup [expr {$setup_ss + $late_ss}]

    set best ""
    set best_margin -1e9
    foreach chain $chains {
      lassign $chain cells early_ss late_ss early_ff
      set margin [expr {min($bare_hold_ss + $early_ss - $window_hold_margin, \
        $bare_hold_ff + $early_ff - $window_hold_margin, $bare_setup - $late_ss - $window_setup_margin)}]
      if {$margin > $best_margin + 0.05} {
        set best $chain
        set best_margin $margin
      }
    }
    # A bit inside the biased window keeps its chain, so that a second
    # round leaves the bits alone that the first one placed well.
    set present_margin [expr {min($hold_ss, $hold_ff) - $window_hold_margin}]
    set present_margin [expr {min($present_margin, $setup_ss - $window_setup_margin)}]
    if {$present_margin >= 0 || $best_margin < $present_margin + 1.0} {
      set best $present
      set best_margin $present_margin
    }
    lassign $best cells early_ss late_ss early_ff
    if {[lsort $current] ne [lsort $cells]} {
      foreach inst $current {
        incr removed [remove_pad $port]
      }
      foreach cell $cells {
        add_pad $port $cell
        incr added
      }
    }
    if {$best_margin < 0} {
      lappend outside $port
    }
    puts [format "balance: %-18s bare hold %6.1f / %6.1f ps, setup %6.1f ps | pads %-44s expected hold %6.1f / %6.1f ps, setup %6.1f ps" \
      $port $bare_hold_ss $bare_hold_ff $bare_setup [expr {[llength $cells] ? [join $cells +] : "none"}] \
      [expr {$bare_hold_ss + $early_ss}] [expr {$bare_hold_ff + $early_ff}] [expr {$bare_setup - $late_ss}]]
  }
  list $added $removed $outside
}
