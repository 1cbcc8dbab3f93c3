# Release 1.1's register slack on the changed layout: a cell on the path
# of an old endpoint that lost setup takes the faster flavour of the same
# footprint, unless that costs another endpoint hold. No wire, pin or
# placement changes.

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set step $::env(RESTORE_STEP)

proc bare {name} {
  string map {\\ {}} $name
}

proc read_table {path} {
  set table [dict create]
  set fh [open $path]
  while {[gets $fh line] >= 0} {
    if {[string index $line 0] eq "#" || $line eq ""} {
      continue
    }
    lassign [split $line \t] name value
    dict set table $name $value
  }
  close $fh
  return $table
}

# worst slack of every register endpoint in one corner
proc endpoint_slacks {min_max corner} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set end [get_property $path endpoint]
    if {$slack eq "" || $slack eq "INF" || [get_property $end is_port]} {
      continue
    }
    set name [bare [get_full_name $end]]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  return $worst
}

# ---------------------------------------------------------------- reference

# Release 1.1's endpoint slack, one mode and corner to a session
if {$step eq "reference"} {
  if {[llength $corners] != 1} {
    puts "Error: the reference is timed one corner to a session; set VIEW_CORNER"
    exit 1
  }
  set corner [lindex $corners 0]
  read_db $::env(RESTORE_DB)
  set_wire_parasitics
  read_spef $::env(RESTORE_SPEF)
  read_sdc $::env(RESTORE_SDC)
  set slacks [endpoint_slacks [dict get {ss max ff min} $corner] $corner]
  set fh [open $::env(RESTORE_OUT).part w]
  puts $fh "# release endpoint slack (ps), $::env(RESTORE_SDC) at $corner, written by flow/restore.tcl"
  foreach name [lsort [dict keys $slacks]] {
    puts $fh [format "%s\t%.2f" $name [dict get $slacks $name]]
  }
  close $fh
  file rename -force $::env(RESTORE_OUT).part $::env(RESTORE_OUT)
  puts "restore: [dict size $slacks] endpoints at $corner written to $::env(RESTORE_OUT)"
  exit 0
}

if {$step ne "swap"} {
  puts "Error: RESTORE_STEP must be reference or swap, not $step"
  exit 1
}

# ---------------------------------------------------------------- swap

# The limit is 5 ps of lost slack. Setup aims a picosecond below it, since
# each swap is a coarse step; a swap may leave another endpoint at most
# 4.5 ps of lost hold, and a new or rebuilt endpoint 3 ps of hold slack.
set setup_loss_max 4.0
set hold_loss_max 4.5
set hold_floor 3.0

# The slow and the fast corner in one session: these are register paths
# of clk and pclk, so no generated clock's latency mixes the corners.
read_db $::env(RESTORE_DB)
set block [ord::get_db_block]
set_wire_parasitics
foreach corner $corners {
  read_spef -corner $corner $::env(RESTORE_SPEF)
}
read_sdc $::env(RESTORE_SDC)
set mode [file rootname [file tail $::env(RESTORE_SDC)]]
set release_setup [read_table $::env(RESTORE_REFERENCE)/${mode}_$setup_corner.tsv]
set release_hold [read_table $::env(RESTORE_REFERENCE)/${mode}_$hold_corner.tsv]

# Endpoints that the change rebuilt are held to the floor, not to their old slack.
set rebuilt [dict create]
set fh [open $::env(RESTORE_REBUILT)]
while {[gets $fh line] >= 0} {
  if {[string index $line 0] ne "#" && $line ne ""} {
    dict set rebuilt [string trim $line] 1
  }
}
close $fh
set protected [read_table $::env(RESTORE_PROTECTED)]

# Any LVT cell of the logic may change flavour, except a cell with a pin on
# a feedthrough or dont_touch net and a cell that drives a clock, so that
# the feedthroughs, the forwarded clock and the clock trees stay as they are.
proc may_swap {name} {
  global block protected
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
    return 0
  }
  if {![string match *_ASAP7_75t_L [[$inst getMaster] getName]]} {
    return 0
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net isDoNotTouch]} {
      return 0
    }
    set net_name [bare [$net getName]]
    set kind [expr {[dict exists $protected $net_name] ? [dict get $protected $net_name] : ""}]
    if {$kind eq "dont_touch" || ($kind eq "clock" && [$term isOutputSignal])} {
      return 0
    }
  }
  return 1
}

set swapped [dict create]
proc swap_flavour {name flavour} {
  global block swapped
  set master [[[$block findInst $name] getMaster] getName]
  regsub {_75t_[A-Z]+$} $master "_75t_$flavour" faster
  replace_cell [get_cells $name] [lindex [get_lib_cells */$faster] 0]
  if {$flavour eq "SL"} {
    dict set swapped $name $master
  } else {
    dict unset swapped $name
  }
}

# swaps of an earlier session, in another mode
set applied 0
if {[info exists ::env(RESTORE_APPLY)] && $::env(RESTORE_APPLY) ne ""} {
  dict for {name master} [read_table $::env(RESTORE_APPLY)] {
    swap_flavour $name SL
    incr applied
  }
}

# endpoints over the loss limits, worst first
proc losses {} {
  global setup_corner hold_corner release_setup release_hold rebuilt setup_loss_max hold_loss_max hold_floor
  set over {}
  dict for {name slack} [endpoint_slacks max $setup_corner] {
    if {[dict exists $release_setup $name] && ![dict exists $rebuilt $name]} {
      set loss [expr {[dict get $release_setup $name] - $slack}]
      if {$loss > $setup_loss_max} {
        lappend over [list setup $name $loss]
      }
    }
  }
  dict for {name slack} [endpoint_slacks min $hold_corner] {
    if {[dict exists $release_hold $name] && ![dict exists $rebuilt $name]} {
      set loss [expr {[dict get $release_hold $name] - $slack}]
      if {$loss > $hold_loss_max} {
        lappend over [list hold $name $loss]
      }
    } elseif {$slack < $hold_floor} {
      lappend over [list hold $name [expr {$hold_floor - $slack}]]
    }
  }
  return [lsort -real -decreasing -index 2 $over]
}

# the cells of an endpoint's worst setup path with their stage delays; the
# launching register's own delay is not in the path's points, so it counts
# as 60 ps
proc setup_stages {name} {
  global setup_corner
  # the worst of the endpoint's path groups, as its loss is counted
  set path ""
  foreach candidate [find_timing_paths -to [get_pins $name] -path_delay max -corner $setup_corner -group_path_count 100 -endpoint_path_count 1] {
    if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  set stages {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output"} {
      set delay [expr {$previous eq "" ? 60.0 : $arrival - $previous}]
      lappend stages [list [get_full_name [get_property $pin instance]] $delay]
    }
    set previous $arrival
  }
  # the capturing register last: a faster flavour has a shorter setup time
  set capture [get_full_name [get_property [get_property $path endpoint] instance]]
  return [list [get_property $path slack] [concat [lsort -real -decreasing -index 1 $stages] [list [list $capture 0.0]]]]
}

# After a swap, every hold path through the cell must keep its endpoint
# within the loss limit and above the floor.
proc hold_kept {name} {
  global hold_corner release_hold rebuilt hold_loss_max hold_floor
  set outputs [lmap term [[[ord::get_db_block] findInst $name] getITerms] {
    expr {[$term isOutputSignal] ? "$name/[[$term getMTerm] getName]" : [continue]}
  }]
  set paths [find_timing_paths -through [get_pins $outputs] -path_delay min -corner $hold_corner -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  # a register's own data pins, whose hold time changes with the flavour
  set inputs [lmap term [[[ord::get_db_block] findInst $name] getITerms] {
    expr {[$term isInputSignal] && [[$term getMTerm] getName] ne "CLK" ? "$name/[[$term getMTerm] getName]" : [continue]}
  }]
  if {[[[ord::get_db_block] findInst $name] findITerm CLK] ne "NULL" && [llength $inputs] > 0} {
    lappend paths {*}[find_timing_paths -to [get_pins $inputs] -path_delay min -corner $hold_corner -group_path_count 100 -endpoint_path_count 1]
  }
  foreach path $paths {
    set slack [get_property $path slack]
    set end [get_property $path endpoint]
    if {$slack eq "" || $slack eq "INF" || [get_property $end is_port]} {
      continue
    }
    set endpoint [get_full_name $end]
    if {[dict exists $release_hold $endpoint] && ![dict exists $rebuilt $endpoint]} {
      if {[dict get $release_hold $endpoint] - $slack > $hold_loss_max} {
        return 0
      }
    } elseif {$slack < $hold_floor} {
      return 0
    }
  }
  return 1
}

set before [losses]
set refused [dict create]
foreach item $before {
  lassign $item check name
  if {$check ne "setup"} {
    continue
  }
  while {1} {
    lassign [setup_stages $name] slack stages
    if {[dict get $release_setup $name] - $slack <= $setup_loss_max} {
      break
    }
    set done 0
    foreach stage $stages {
      set cell [lindex $stage 0]
      if {[dict exists $refused $cell] || ![may_swap $cell]} {
        continue
      }
      swap_flavour $cell SL
      if {[hold_kept $cell]} {
        set done 1
        break
      }
      swap_flavour $cell L
      dict set refused $cell 1
    }
    if {!$done} {
      break
    }
  }
}
set after [losses]

set setup_before [llength [lsearch -all -index 0 $before setup]]
set hold_before [llength [lsearch -all -index 0 $before hold]]
set setup_after [llength [lsearch -all -index 0 $after setup]]
set hold_after [llength [lsearch -all -index 0 $after hold]]
puts [format "restore: %s, %d swaps applied, %d more; over the limits before: %d setup, %d hold; after: %d setup, %d hold; %d cells refused for hold" \
  $mode $applied [expr {[dict size $swapped] - $applied}] $setup_before $hold_before $setup_after $hold_after [dict size $refused]]
foreach item [lrange $after 0 19] {
  puts [format "restore: left %s %s %.1f ps" {*}$item]
}

set fh [open $::env(RESTORE_OUT).part w]
puts $fh "# cells given a faster flavour, with their old master, written by flow/restore.tcl"
foreach name [lsort [dict keys $swapped]] {
  puts $fh "$name\t[dict get $swapped $name]"
}
close $fh
file rename -force $::env(RESTORE_OUT).part $::env(RESTORE_OUT)
set fh [open $::env(RESTORE_OUT).left w]
puts $fh "# endpoints over the stage's loss limits after the swaps ($mode, parasitics of flow/extract.tcl), written by flow/restore.tcl"
foreach item $after {
  puts $fh [format "%s\t%s\t%.1f" {*}$item]
}
close $fh

# the final database of the change, with the same wires and parasitics
if {[info exists ::env(RESTORE_FINAL)] && $::env(RESTORE_FINAL) ne ""} {
  set final_dir $::env(RESTORE_FINAL)
  file mkdir $final_dir
  set slvt 0
  set logic 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr logic
    if {[string match *_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "restore: SLVT cells %d of %d (%.2f%%)" $slvt $logic [expr {100.0 * $slvt / $logic}]]
  if {$slvt > $slvt_share_max * $logic} {
    puts "Error: SLVT cells are over the cap"
    exit 1
  }
  write_db $final_dir/$design.odb
  write_def $final_dir/$design.def
  write_verilog -remove_cells [concat $fill_cells $tap_master] $final_dir/$design.v
  write_verilog -include_pwr_gnd -remove_cells [concat $fill_cells $tap_master] $final_dir/$design.pg.v
  # copies keep their source's time, which would make them older than this stage
  foreach {source target} [list $::env(RESTORE_FINAL_SPEF) $final_dir/$design.spef \
      [file rootname $::env(RESTORE_FINAL_SPEF)].antenna.rpt $final_dir/$design.antenna.rpt] {
    file copy -force $source $target
    file mtime $target [clock seconds]
  }
  source [file join [file dirname [info script]] report.tcl]
  write_stage_reports [file tail $final_dir]/$design
  set fh [open $build_dir/restore.counts w]
  puts $fh "cells_resized\t[dict size $swapped]"
  puts $fh "setup_over\t$setup_after"
  puts $fh "hold_over\t$hold_after"
  close $fh
  write_stage_summary restore "setup loss $setup_loss_max, hold loss $hold_loss_max" \
    "[dict size $swapped] cells take the faster flavour | release endpoints over the limits: $setup_after setup, $hold_after hold"
}
