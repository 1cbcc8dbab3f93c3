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

proc build_feedthroughs {} {
  global feedthrough_buffer feedthrough_branch_buffer feedthrough_edge_gap
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set buffer_master [[ord::get_db] findMaster $feedthrough_buffer]
  set edge_gap [ord::microns_to_dbu $feedthrough_edge_gap]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set top_y [expr {[$core yMax] - $edge_gap - [$buffer_master getHeight]}]
  set bottom_y [expr {[$core yMin] + $edge_gap}]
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
    set first [lindex $cells 0]
    set last [lindex $cells end]
    if {[llength $cells] < 2 || ![string match BUF* [[$first getMaster] getName]] || ![string match BUF* [[$last getMaster] getName]]} {
      puts "Error: feedthrough $name lacks a buffer at each port: [lmap inst $cells {$inst getName}]"
      exit 1
    }
    set middle [strip_feedthrough $cells]
    incr removed [expr {[llength $cells] - 2 - [llength $middle]}]

    # the repeater at mid-height, after the merge where there is one
    set pin_box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax] - [$buffer_master getWidth]) / 2}]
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

    foreach {inst y} [list $first $top_y $repeater $repeater_y $last $bottom_y] {
      $inst swapMaster $buffer_master
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
    }
    foreach inst $middle {
      $inst setLocation $x $repeater_y
      $inst setPlacementStatus PLACED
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
