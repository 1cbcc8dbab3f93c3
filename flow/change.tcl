# Change 1 on release 1.1's routed database: the gate-level patch's cells
# and connections go into free sites near the logic that they join, new
# flops take an ungated leaf of their clock and a place in the scan chains,
# and only the nets that the patch touches are routed again.
# STEP protect writes the nets that the patch must leave alone; STEP apply
# makes the change, routes, fills and writes the final database.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
set ::clock_tree_built 1

set step $::env(CHANGE_STEP)
set start_db $::env(CHANGE_START)
set block_name $design

# settings of the change
set change_hold_margin   5.0
# An old endpoint that loses more hold than this (ps) to a net that the
# change made lighter gets a delay cell on that branch.
set change_hold_loss     4.0
set change_hold_cell     HB1xp67_ASAP7_75t_L
set change_setup_margin  5.0
set change_anchor_fanout 24
set change_relax_passes  30
set change_leaf_new_sinks 3
# a link without a scan-only net counts as this much further away (dbu)
set scan_link_penalty    1e9
set change_signal_layers M2-M6
# The kit's smallest input (0.31 fF). The flow bars the HB cells from
# repair, where they crowded pins on long macro nets; a load buffer drives
# only new cells near by.
set change_load_buffer   HB1xp67_ASAP7_75t_L
# A touched net keeps its wires, and the router adds what the new pins
# need; taking them away let the router lay a branch net beside its
# feedthrough, which moved that feedthrough by up to 9 ps (run record eco-1).
set change_keep_wires    1
# Untouched nets within this many tracks of a feedthrough on its layer are
# held in place for the detailed route, with the feedthroughs' branch nets.
set change_neighbour_layers {M7}
set change_neighbour_tracks  4
# The tracks beside the feedthroughs' M7 runs are blocked for the touched
# nets, which otherwise may be laid there (0.26 fF on one trunk moved its
# window by 0.6 ps). The blockages stop short of the die's edges, where
# they cut off the port nets' pin access. Blocking M5 and M6 as well moved
# untouched nets away (run record eco-1).
set change_block_beside  1
set change_blocked_layers {M7}
set change_block_margin  5.0
# A touched net that runs longer than this (um) on the track beside a
# clock wire is laid again at double spacing: a long scan link beside a
# clock branch took 3.7 fF and delayed every launch below it by 6 ps.
set change_clock_run     10.0

load_stage $start_db
set block [ord::get_db_block]
set db [ord::get_db]

# the instance or net of a name as the netlist writes it, or as odb keeps it
proc odb_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [odb_name $name]]
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [odb_name $name]]
  }
  return $net
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return "NULL"
}

# a net that reaches a clock pin of a flop, latch, clock gate or macro
proc is_clock_net {net} {
  foreach term [$net getITerms] {
    set pin [[$term getMTerm] getName]
    if {[$term isInputSignal] && ([string toupper $pin] eq "CLK" || [[$term getMTerm] getSigType] eq "CLOCK")} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------- protect

# Feedthroughs, the forwarded clock and the scan-enable branches are held
# by dont_touch; clock nets, scan data and port nets are added here.
if {$step eq "protect"} {
  # every net of a clock tree, from each clock pin back to its port
  set clock_tree [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || ![is_clock_net $net]} {
      continue
    }
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      if {[dict exists $clock_tree [$net getName]]} {
        break
      }
      dict set clock_tree [$net getName] 1
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }

  set protected {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set reason ""
    if {[$net isDoNotTouch]} {
      set reason dont_touch
    } elseif {[llength [$net getBTerms]] > 0} {
      set reason port
    } elseif {[dict exists $clock_tree $name]} {
      set reason clock
    } else {
      # scan enables, and scan data that reaches only SI pins
      set loads 0
      set scan_loads 0
      foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
          incr loads
          set pin [[$term getMTerm] getName]
          if {$pin eq "SE"} {
            set scan_loads $loads
            set reason scan
            break
          }
          if {$pin eq "SI"} {
            incr scan_loads
          }
        }
      }
      if {$loads > 0 && $scan_loads == $loads} {
        set reason scan
      }
    }
    if {$reason ne ""} {
      lappend protected "$name\t$reason"
    }
  }
  set fh [open $::env(CHANGE_PROTECTED) w]
  puts $fh "# nets that the change must not reuse or touch, written by flow/change.tcl from $start_db"
  foreach line [lsort $protected] {
    puts $fh [string map {\\[ [ \\] ]} $line]
  }
  close $fh
  puts "change: [llength $protected] protected nets"
  exit 0
}

# ---------------------------------------------------------------- patch

# Each net's pins and wire before the change, to count at the end the nets
# whose pins or wires it changed.
proc net_signature {net} {
  set pins [lsort [lmap term [$net getITerms] {string cat [[$term getInst] getName] / [[$term getMTerm] getName]}]]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $pins none]
  }
  set box [$wire getBBox]
  set extent [expr {$box eq "NULL" ? "" : [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
  list $pins [$wire length] [$wire count] $extent
}

set start_signatures [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_signatures [$net getName] [net_signature $net]
  }
}

set touched_nets [dict create]
proc touch {net} {
  global touched_nets
  if {$net ne "NULL"} {
    dict set touched_nets [$net getName] $net
  }
}

proc move_pin {term net} {
  set old [$term getNet]
  if {$old ne "NULL"} {
    touch $old
    $term disconnect
  }
  $term connect $net
  touch $net
}

set protected [dict create]
set fh [open $::env(CHANGE_PROTECTED)]
while {[gets $fh line] >= 0} {
  if {$line ne "" && [string index $line 0] ne "#"} {
    lassign [split $line "\t"] name reason
    dict set protected [odb_name $name] $reason
  }
}
close $fh

set commands {}
set fh [open $::env(CHANGE_PATCH)]
while {[gets $fh line] >= 0} {
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend commands [split $line "\t"]
  }
}
close $fh

# the indented lines under one heading of the patch's report
proc report_section {heading} {
  set lines {}
  set fh [open $::env(CHANGE_REPORT)]
  set listing 0
  while {[gets $fh line] >= 0} {
    if {[string match $heading $line]} {
      set listing 1
    } elseif {$listing && [string match "  *" $line]} {
      lappend lines $line
    } elseif {$listing} {
      break
    }
  }
  close $fh
  return $lines
}

# D pins of the registers whose logic the patch replaced
proc rebuilt_registers {} {
  set pins {}
  foreach line [report_section "Changed targets*"] {
    if {[regexp {^  reg:([^\t]+)\t} $line -> register]} {
      lappend pins "$register/D"
    }
  }
  return $pins
}

# Where the patch taps a signal that runs through a chain of buffers, a
# new cell takes it where the cells that it replaces took it, so that the
# new logic sees the hold delay that the old logic had.
proc buffer_tree {net} {
  global patch_removes
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]
        || [dict exists $patch_removes [[$driver getInst] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set tree [list [list $net 0]]
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry current depth
    foreach term [$current getITerms] {
      set inst [$term getInst]
      if {![$term isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]
          || [dict exists $patch_removes [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend tree [list $output [expr {$depth + 1}]]
        lappend queue [list $output [expr {$depth + 1}]]
      }
    }
  }
  return $tree
}

set replaced_taps [dict create]
set patch_removes [dict create]
foreach command $commands {
  if {[lindex $command 0] eq "remove"} {
    set inst [find_inst [lindex $command 1]]
    if {$inst ne "NULL"} {
      dict set patch_removes [$inst getName] 1
      foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          dict set replaced_taps [[$term getNet] getName] 1
        }
      }
    }
  }
}

# A branch net leaves a held feedthrough for the core and runs beside it,
# so its wire sets part of the feedthrough's delay: the change keeps it
# as it is where it can.
proc is_branch_net {net} {
  if {[$net isDoNotTouch]} {
    return 0
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
    return 0
  }
  set input [[[$driver getInst] findITerm A] getNet]
  expr {$input ne "NULL" && [$input isDoNotTouch]}
}

# a cell's input pins on branch nets
proc branch_inputs {inst} {
  set terms {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[$term isInputSignal] && $net ne "NULL" && [is_branch_net $net]} {
      lappend terms $term
    }
  }
  return $terms
}

proc tap_for {net} {
  global replaced_taps
  set best $net
  set best_rank -1
  foreach entry [buffer_tree $net] {
    lassign $entry candidate depth
    if {[$candidate isDoNotTouch]} {
      continue
    }
    # off a branch net first, then a tap of a replaced cell, then the deepest
    set rank [expr {![is_branch_net $candidate] * 10000 + [dict exists $replaced_taps [$candidate getName]] * 1000 + $depth}]
    if {$rank > $best_rank} {
      set best $candidate
      set best_rank $rank
    }
  }
  return $best
}

# Cells that the patch removes but that sit on a branch net stay, and so
# do the buffers that they feed: the branch net keeps its pins and wire,
# and new cells take the signal at the end of the kept buffers.
set patch_kept [dict create]
dict for {name flag} $patch_removes {
  set inst [$block findInst $name]
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL" && [is_branch_net [$term getNet]]} {
      dict set patch_kept $name 1
    }
  }
}
# A kept cell keeps its own inputs driven: the removed cells that drive
# it stay too, as the old logic without load.
set grown 1
while {$grown} {
  set grown 0
  dict for {name flag} $patch_removes {
    if {[dict exists $patch_kept $name]} {
      continue
    }
    set inst [$block findInst $name]
    set keep 0
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set input [[$inst findITerm A] getNet]
      set driver [expr {$input eq "NULL" ? "NULL" : [net_driver $input]}]
      if {$driver ne "NULL" && [dict exists $patch_kept [[$driver getInst] getName]]} {
        set keep 1
      }
    }
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        foreach load [[$term getNet] getITerms] {
          if {[$load isInputSignal] && [dict exists $patch_kept [[$load getInst] getName]]} {
            set keep 1
          }
        }
      }
    }
    if {$keep} {
      dict set patch_kept $name 1
      set grown 1
    }
  }
}
dict for {name flag} $patch_kept {
  dict unset patch_removes $name
}

remove_fillers
global_route -start_incremental

set new_insts {}
set new_flops {}
set removals {}
set is_new_name [dict create]
set retapped 0
set kept_unloaded {}
foreach command $commands {
  set args [lassign $command verb]
  switch -- $verb {
    net {
      set name [odb_name [lindex $args 0]]
      if {[$block findNet $name] ne "NULL"} {
        puts "Error: the patch's net $name exists already"
        exit 1
      }
      touch [odb::dbNet_create $block $name]
    }
    cell - flop {
      lassign $args name master_name clock
      set name [odb_name $name]
      if {$verb eq "flop"} {
        if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master_name -> kind vt]} {
          puts "Error: the patch's flop $name has master $master_name, which has no scan twin here"
          exit 1
        }
        set master_name "[dict get $scan_flop_map $kind]_ASAP7_75t_$vt"
      }
      set master [$db findMaster $master_name]
      if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
        puts "Error: cannot add $name ($master_name)"
        exit 1
      }
      set inst [odb::dbInst_create $block $master $name]
      dict set is_new_name $name 1
      lappend new_insts $inst
      if {$verb eq "flop"} {
        lappend new_flops [list $inst $clock]
      }
    }
    conn {
      lassign $args inst_name pin net_name
      set inst [find_inst $inst_name]
      set net [find_net $net_name]
      if {$inst eq "NULL" || $net eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        puts "Error: the patch connects $inst_name/$pin to $net_name, which is not in the database"
        exit 1
      }
      if {[dict exists $is_new_name [$inst getName]] && [[$inst findITerm $pin] isInputSignal]} {
        set tapped [tap_for $net]
        if {$tapped ne $net} {
          incr retapped
          set net $tapped
        }
      }
      move_pin [$inst findITerm $pin] $net
    }
    port {
      lassign $args port_name net_name
      set bterm [$block findBTerm $port_name]
      set net [find_net $net_name]
      if {$bterm eq "NULL" || $net eq "NULL"} {
        puts "Error: the patch moves port $port_name to $net_name, which is not in the database"
        exit 1
      }
      touch [$bterm getNet]
      $bterm disconnect
      $bterm connect $net
      touch $net
    }
    remove {
      set inst [find_inst [lindex $args 0]]
      if {$inst eq "NULL"} {
        puts "Error: the patch removes [lindex $args 0], which is not in the database"
        exit 1
      }
      if {[dict exists $patch_kept [$inst getName]]} {
        lappend kept_unloaded [$inst getName]
      } else {
        lappend removals $inst
      }
    }
    default {
      puts "Error: unknown patch line: $command"
      exit 1
    }
  }
}

# A new cell that takes a branch net, where a kept old cell of the same
# master takes that net on the same pin, is made by rewiring the old cell
# in place: the branch net then keeps its pins and its wire.
set reused {}
foreach inst $new_insts {
  set master [$inst getMaster]
  set match ""
  foreach term [branch_inputs $inst] {
    set net [$term getNet]
    foreach load [$net getITerms] {
      set old [$load getInst]
      if {[dict exists $patch_kept [$old getName]] && [$old getMaster] eq $master
          && [[$load getMTerm] getName] eq [[$term getMTerm] getName] && [lsearch -exact $reused $old] < 0} {
        set match $old
        break
      }
    }
    if {$match ne ""} {
      break
    }
  }
  if {$match eq ""} {
    continue
  }
  foreach term [$inst getITerms] {
    set pin [[$term getMTerm] getName]
    set net [$term getNet]
    set old_term [$match findITerm $pin]
    if {$net eq "NULL"} {
      continue
    }
    $term disconnect
    if {[$old_term getNet] ne $net} {
      move_pin $old_term $net
    }
  }
  lappend reused $match
}
set reused_names {}
foreach old $reused {
  lappend reused_names [$old getName]
  set kept_unloaded [lsearch -all -inline -not -exact $kept_unloaded [$old getName]]
}
set dropped {}
foreach inst $new_insts {
  set unused 1
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      set unused 0
    }
  }
  if {$unused} {
    dict unset is_new_name [$inst getName]
    odb::dbInst_destroy $inst
  } else {
    lappend dropped $inst
  }
}
set new_insts $dropped
set new_flops [lmap entry $new_flops {expr {[lsearch -exact $new_insts [lindex $entry 0]] >= 0 ? $entry : [continue]}}]
puts "change: [llength $reused] new cells made by rewiring kept cells of the same master on branch nets"

# A new cell that still takes a branch net gets the signal from a cell that
# is on that net already, so the branch net keeps its pins and its wire: a
# kept cell whose other inputs are tied so that it passes the signal, or
# else an inverter or buffer of the old logic on the net, behind which a new
# inverter restores the polarity.
proc output_function {master} {
  foreach pin [get_lib_pins -of_objects [lindex [get_lib_cells */[$master getName]] 0]] {
    if {[get_property $pin direction] eq "output"} {
      return [list [get_name $pin] [get_property $pin function]]
    }
  }
  return {}
}

proc evaluate {function values} {
  dict for {pin value} $values {
    regsub -all "\\m$pin\\M" $function $value function
  }
  expr [string map {* && + ||} $function] ? 1 : 0
}

# the constants on the other inputs that make the cell pass the pin, and
# whether it then inverts
proc pass_ties {inst pin} {
  lassign [output_function [$inst getMaster]] output function
  if {$function eq ""} {
    return {}
  }
  set others {}
  foreach term [$inst getITerms] {
    set name [[$term getMTerm] getName]
    if {[$term isInputSignal] && $name ne $pin} {
      lappend others $name
    }
  }
  foreach invert {0 1} {
    for {set code 0} {$code < (1 << [llength $others])} {incr code} {
      set ties [dict create]
      foreach other $others bit [lrange [split [format %08b $code] ""] end-[expr {[llength $others] - 1}] end] {
        dict set ties $other $bit
      }
      set passes 1
      foreach value {0 1} {
        if {[evaluate $function [dict merge $ties [dict create $pin $value]]] != ($value ^ $invert)} {
          set passes 0
        }
      }
      if {$passes} {
        return [list $ties $invert $output]
      }
    }
  }
  return {}
}

set pinned_beside [dict create]
set branch_sources 0
proc add_cell {master_name name beside} {
  global new_insts is_new_name pinned_beside
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  lappend new_insts $inst
  dict set is_new_name $name 1
  dict set pinned_beside $name [$beside getName]
  return $inst
}

set used_sources [dict create]
foreach inst $new_insts {
  foreach term [branch_inputs $inst] {
    set net [$term getNet]
    set source ""
    foreach load [$net getITerms] {
      set old [$load getInst]
      if {![$load isInputSignal] || [dict exists $is_new_name [$old getName]] || [dict exists $used_sources [$old getName]]} {
        continue
      }
      set pin [[$load getMTerm] getName]
      if {[lsearch -exact $kept_unloaded [$old getName]] >= 0} {
        set ties [pass_ties $old $pin]
      } elseif {[regexp {^(INV|BUF)x} [[$old getMaster] getName]]} {
        set ties [list {} [string match INV* [[$old getMaster] getName]] Y]
      } else {
        continue
      }
      if {$ties ne ""} {
        set source [concat [list $old] $ties]
        break
      }
    }
    if {$source eq ""} {
      continue
    }
    lassign $source old ties invert output
    if {[lsearch -exact $kept_unloaded [$old getName]] >= 0} {
      dict set used_sources [$old getName] 1
    }
    incr branch_sources
    dict for {tie_pin value} $ties {
      set tie [add_cell [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}] "eco_branch_tie_${branch_sources}_$tie_pin" $old]
      set tie_net [odb::dbNet_create $block "eco_branch_tie_net_${branch_sources}_$tie_pin"]
      [$tie findITerm [expr {$value ? "H" : "L"}]] connect $tie_net
      move_pin [$old findITerm $tie_pin] $tie_net
    }
    set signal [[$old findITerm $output] getNet]
    if {$signal eq "NULL"} {
      set signal [odb::dbNet_create $block "eco_branch_net_$branch_sources"]
      [$old findITerm $output] connect $signal
      touch $signal
    }
    if {$invert} {
      set inverter [add_cell INVx1_ASAP7_75t_L "eco_branch_inverter_$branch_sources" $old]
      set inverted [odb::dbNet_create $block "eco_branch_net_${branch_sources}_inverted"]
      move_pin [$inverter findITerm A] $signal
      [$inverter findITerm Y] connect $inverted
      set signal $inverted
    }
    move_pin $term $signal
    set kept_unloaded [lsearch -all -inline -not -exact $kept_unloaded [$old getName]]
  }
}
puts "change: $branch_sources new inputs take a branch net's signal from a cell already on it"

set removed_names {}
foreach inst $removals {
  foreach term [$inst getITerms] {
    touch [$term getNet]
  }
  lappend removed_names [$inst getName]
  odb::dbInst_destroy $inst
}

# A net whose pins are as they were needs no new route.
set untouched 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [dict exists $start_signatures $name]
      && [lindex [net_signature $net] 0] eq [lindex [dict get $start_signatures $name] 0]} {
    dict unset touched_nets $name
    incr untouched
  }
}
puts "change: $untouched nets have their old pins again and keep their wires"

# The patch may touch no net that the layout holds: feedthroughs, the
# forwarded clock, clock and scan nets, ports.
foreach name [dict keys $touched_nets] {
  if {[dict exists $protected $name]} {
    puts "Error: the patch touches the protected net $name ([dict get $protected $name])"
    exit 1
  }
}
puts "change: [llength $new_insts] cells added ([llength $new_flops] flops), [llength $removed_names] removed, [dict size $touched_nets] nets touched by the patch, $retapped inputs tapped where the replaced cells took them, [llength $kept_unloaded] cells kept on feedthrough branch nets"

# A new cell that loads a net of the layout which still feeds old logic
# hangs on a buffer beside that net's driver instead. The old paths then see
# one small input close to the driver and not the new pins and their wire:
# a flop's output gains about 6 ps per fF at SS, and one far scan load took
# a register's output from 4.1 to 14.6 fF and cost an old path 58 ps (run
# record release-6).
set load_buffers 0
foreach name [expr {$change_load_buffer eq "" ? {} : [lsort [dict keys $touched_nets]]}] {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![dict exists $start_signatures $name] || [dict exists $protected $name] || [is_branch_net $net]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || [dict exists $is_new_name [[$driver getInst] getName]]} {
    continue
  }
  set new_loads {}
  set old_loads 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    if {[dict exists $is_new_name [[$term getInst] getName]]} {
      lappend new_loads $term
    } else {
      incr old_loads
    }
  }
  if {$old_loads == 0 || [llength $new_loads] == 0} {
    continue
  }
  incr load_buffers
  set buffer [odb::dbInst_create $block [$db findMaster $change_load_buffer] "eco_load_buffer_$load_buffers"]
  set output [odb::dbNet_create $block "eco_load_net_$load_buffers"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  touch $output
  foreach term $new_loads {
    move_pin $term $output
  }
  dict set is_new_name [$buffer getName] 1
  lappend new_insts $buffer
  dict set pinned_beside [$buffer getName] [[$driver getInst] getName]
}
puts "change: $load_buffers buffers take the new loads off nets of the layout"

# ---------------------------------------------------------------- place

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Each new cell starts at the mean of the placed cells on its nets, and
# cells that join only new cells at the mean of their neighbours.
set is_new [dict create]
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}
set anchors [dict create]
set neighbours [dict create]
foreach inst $new_insts {
  set points {}
  set others {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms [$net getITerms]
    if {[llength $terms] > $change_anchor_fanout} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $is_new [$other_inst getName]]} {
        lappend others $other_inst
      } else {
        lappend points [inst_centre $other_inst]
      }
    }
  }
  dict set anchors [$inst getName] $points
  dict set neighbours [$inst getName] $others
}

set all_points [concat {*}[dict values $anchors]]
if {[llength $all_points] == 0} {
  puts "Error: no new cell has a placed neighbour"
  exit 1
}
set mean_x 0.0
set mean_y 0.0
foreach point $all_points {
  set mean_x [expr {$mean_x + [lindex $point 0]}]
  set mean_y [expr {$mean_y + [lindex $point 1]}]
}
set centre [list [expr {$mean_x / [llength $all_points]}] [expr {$mean_y / [llength $all_points]}]]
set position [dict create]
foreach inst $new_insts {
  dict set position [$inst getName] $centre
}
# A new cell that takes a branch net sits at that net's old load, so the
# router reaches it with a short stub from the wire that is there.
set pinned [dict create]
foreach inst $new_insts {
  foreach term [branch_inputs $inst] {
    set net [$term getNet]
    foreach load [$net getITerms] {
      set other [$load getInst]
      if {[$load isInputSignal] && ![dict exists $is_new [$other getName]]} {
        dict set pinned [$inst getName] 1
        dict set position [$inst getName] [inst_centre $other]
        break
      }
    }
  }
}
dict for {name beside} $pinned_beside {
  dict set pinned $name 1
  dict set position $name [inst_centre [$block findInst $beside]]
}
puts "change: [dict size $pinned] new cells placed at the old loads of branch nets or beside the drivers that they buffer"
for {set pass 0} {$pass < $change_relax_passes} {incr pass} {
  foreach inst $new_insts {
    set name [$inst getName]
    if {[dict exists $pinned $name]} {
      continue
    }
    set points [dict get $anchors $name]
    foreach other [dict get $neighbours $name] {
      lappend points [dict get $position [$other getName]]
    }
    if {[llength $points] == 0} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set position $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Existing cells are locked while the new ones are legalised into free
# sites, and get their own status back afterwards, so none moves.
proc lock_old_cells {} {
  global is_new
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
      $inst setPlacementStatus LOCKED
    }
  }
  return $locked
}

proc unlock_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# a net's straight wires: {layer xMin yMin xMax yMax} each, vias left out
proc wire_boxes {net} {
  set boxes {}
  if {[$net getWire] eq "NULL"} {
    return $boxes
  }
  set itr [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $itr begin [$net getWire]
  while {[$itr next $shape]} {
    if {![$shape isVia]} {
      set box [$shape getBox]
      lappend boxes [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# New cells stay off the sites under the held nets' M1 and M2 wires: the
# router cannot move those wires to reach a new cell's pins there.
proc block_held_sites {} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu 0.2]
  set blockages {}
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] || [$net isSpecial]} {
      continue
    }
    foreach wire [wire_boxes $net] {
      lassign $wire layer x_min y_min x_max y_max
      if {[$layer getName] ni {M1 M2}} {
        continue
      }
      lappend blockages [odb::dbBlockage_create $block [expr {$x_min - $margin}] [expr {$y_min - $margin}] \
        [expr {$x_max + $margin}] [expr {$y_max + $margin}]]
    }
  }
  return $blockages
}

proc unblock_sites {blockages} {
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}

set statuses [lock_old_cells]
set blockages [block_held_sites]
detailed_placement
unblock_sites $blockages
unlock_cells $statuses
set moved 0
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  lassign [inst_centre $inst] placed_x placed_y
  set moved [expr {max($moved, hypot($placed_x - $x, $placed_y - $y))}]
}
puts [format "change: new cells legalised, at most %.1f um from their start" [ord::dbu_to_microns [expr {int($moved)}]]]

# ---------------------------------------------------------------- clocks and scan

# the clock port of a clock pin, and whether a clock gate lies on the way
proc clock_source {term} {
  set net [$term getNet]
  set gated 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } else {
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  return [list "" $gated]
}

proc distance {inst other} {
  lassign [inst_centre $inst] x y
  lassign [inst_centre $other] other_x other_y
  expr {hypot($x - $other_x, $y - $other_y)}
}

# Register leaves of each clock: the clock nets of flops that no clock
# gate feeds, and that reach no macro.
# A macro's clock feed runs from its pin back through buffers to the
# branch of the tree that it hangs on; none of those nets takes a flop.
set leaf_flops [dict create clk {} apb_pclk_i {}]
set macro_clock_nets [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || ![is_clock_net $net]} {
      continue
    }
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      dict set macro_clock_nets [$net getName] 1
      set driver [net_driver $net]
      if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      if {$net eq "NULL"} {
        break
      }
      set sinks [llength [lsearch -all -inline -not [lmap term [$net getITerms] {$term isInputSignal}] 0]]
      if {$sinks > 1 || [llength [$net getBTerms]] > 0} {
        dict set macro_clock_nets [$net getName] 1
        break
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || [$clock_net isDoNotTouch] || [dict exists $macro_clock_nets [$clock_net getName]]} {
    continue
  }
  # a leaf that also clocks a clock gate would move every register behind it
  set feeds_gate 0
  foreach sink [$clock_net getITerms] {
    if {[$sink isInputSignal] && [string match ICG* [[[$sink getInst] getMaster] getName]]} {
      set feeds_gate 1
    }
  }
  if {$feeds_gate} {
    continue
  }
  lassign [clock_source [$inst findITerm CLK]] root gated
  if {!$gated && [dict exists $leaf_flops $root]} {
    dict lappend leaf_flops $root $inst
  }
}

proc nearest {inst candidates} {
  set best ""
  set best_distance 1e12
  foreach other $candidates {
    set d [distance $inst $other]
    if {$d < $best_distance} {
      set best $other
      set best_distance $d
    }
  }
  return $best
}

# Each leaf takes at most a few new sinks, so no leaf's arrival moves
# much for the registers already on it.
set leaf_new_sinks [dict create]
set hooked {}
foreach entry $new_flops {
  lassign $entry inst clock
  set candidates {}
  foreach flop [dict get $leaf_flops $clock] {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {![dict exists $leaf_new_sinks $leaf] || [dict get $leaf_new_sinks $leaf] < $change_leaf_new_sinks} {
      lappend candidates $flop
    }
  }
  if {[llength $candidates] == 0} {
    puts "Error: no ungated register leaf of $clock for [$inst getName]"
    exit 1
  }
  set neighbour [nearest $inst $candidates]
  set clock_net [[$neighbour findITerm CLK] getNet]
  dict incr leaf_new_sinks [$clock_net getName]
  set enable_net [[$neighbour findITerm SE] getNet]
  if {[$enable_net isDoNotTouch]} {
    puts "Error: the scan enable net [$enable_net getName] of [$neighbour getName] is held"
    exit 1
  }
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm SE] connect $enable_net
  touch $clock_net
  touch $enable_net
  lassign [clock_source [$inst findITerm CLK]] root gated
  if {$root ne $clock || $gated} {
    puts "Error: [$inst getName] got a clock from $root, gated $gated"
    exit 1
  }
  lappend hooked [format "%s clock %s scan enable %s (%.1f um)" [$inst getName] [$clock_net getName] [$enable_net getName] \
    [ord::dbu_to_microns [expr {int([distance $inst $neighbour])}]]]
}

# Scan: each new flop goes into the chain with the fewest flops among
# those that hold its clock, between two flops of that clock, and never
# after a synchroniser's first stage, so every chain stays within one flop
# of the others. A link whose last stage is a buffer that feeds the
# successor's SI alone is taken first, nearest first: the new flop then
# hangs on that scan-only net, and no net of the old logic gets a load.
# Only without such a link does the new flop take the predecessor's output.
set chains [dict create]
set fh [open $::env(CHANGE_CHAINS_IN)]
while {[gets $fh line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line " "] chain position name cell clock
  dict lappend chains $chain [list $name $cell $clock]
}
close $fh

proc flop_count {elements} {
  llength [lsearch -all -not -index 2 $elements latch]
}

proc scan_path_input {successor predecessor_net} {
  # the input pin on the predecessor's net that leads to the successor's SI
  set term [$successor findITerm SI]
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$term getNet]
    if {$net eq $predecessor_net} {
      return $term
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      return "NULL"
    }
    set term [[$driver getInst] findITerm A]
  }
  return "NULL"
}

# the net into a successor's SI when a buffer drives it for that SI alone
proc scan_only_net {successor} {
  set net [[$successor findITerm SI] getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
    return "NULL"
  }
  set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  expr {[llength $loads] == 1 ? $net : "NULL"}
}

set flop_clock [dict create clk clk apb_pclk_i pclk]
set scan_successors {}
set ordered [concat [lsearch -all -inline -index 1 $new_flops apb_pclk_i] [lsearch -all -inline -index 1 -not $new_flops apb_pclk_i]]
set stitched {}
foreach entry $ordered {
  lassign $entry inst clock
  set tag [dict get $flop_clock $clock]
  set eligible {}
  dict for {chain elements} $chains {
    if {[lsearch -index 2 $elements $tag] >= 0} {
      lappend eligible $chain
    }
  }
  set fewest [tcl::mathfunc::min {*}[lmap chain $eligible {flop_count [dict get $chains $chain]}]]
  set best ""
  set best_distance 1e12
  foreach chain $eligible {
    set elements [dict get $chains $chain]
    if {[flop_count $elements] != $fewest} {
      continue
    }
    for {set index 0} {$index < [llength $elements] - 1} {incr index} {
      lassign [lindex $elements $index] name cell element_clock
      lassign [lindex $elements [expr {$index + 1}]] next_name next_cell next_clock
      if {$element_clock ne $tag || $next_clock ne $tag || [string match $scan_sync_stage1 $name]} {
        continue
      }
      set candidate [$block findInst $name]
      set next [$block findInst $next_name]
      if {$candidate eq "NULL" || $next eq "NULL" || [dict exists $is_new $name]} {
        continue
      }
      set scan_net [scan_only_net $next]
      if {$scan_net ne "NULL" && [scan_path_input $next [[$candidate findITerm QN] getNet]] ne "NULL"} {
        set d [expr {[distance $inst [[net_driver $scan_net] getInst]] + [distance $inst $next]}]
      } else {
        set scan_net "NULL"
        set d [expr {$scan_link_penalty + [distance $inst $candidate]}]
      }
      if {$d < $best_distance} {
        set best [list $chain $index $candidate $next $scan_net]
        set best_distance $d
      }
    }
  }
  if {$best eq ""} {
    puts "Error: no place in a scan chain for [$inst getName]"
    exit 1
  }
  lassign $best chain index predecessor successor scan_net
  set predecessor_net [[$predecessor findITerm QN] getNet]
  set output_net [[$inst findITerm QN] getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    [$inst findITerm QN] connect $output_net
  }
  if {$scan_net ne "NULL"} {
    set input [$successor findITerm SI]
    set input_net $scan_net
    set link "scan-only net [$scan_net getName]"
  } else {
    set input [scan_path_input $successor $predecessor_net]
    set input_net $predecessor_net
    set link "output of [$predecessor getName]"
    set best_distance [expr {$best_distance - $scan_link_penalty}]
  }
  if {$input eq "NULL"} {
    puts "Error: no scan path from [$predecessor getName] to [$successor getName]"
    exit 1
  }
  move_pin $input $output_net
  lappend scan_successors "[$successor getName]/SI"
  [$inst findITerm SI] connect $input_net
  touch $input_net
  dict set chains $chain [linsert [dict get $chains $chain] [expr {$index + 1}] \
    [list [$inst getName] [[$inst getMaster] getName] $tag]]
  lappend stitched [format "%s chain %d after %s on the %s (%.1f um)" [$inst getName] $chain [$predecessor getName] \
    $link [ord::dbu_to_microns [expr {int($best_distance)}]]]
}

# Registers that the patched synthesis names with another type suffix
# take its names, so that equivalence pairs them; the report lists them.
set renames {}
foreach line [report_section "Registers paired by name without the type suffix*"] {
  if {![regexp {^  (\S+)\t(\S+)$} $line -> new_name old_name]} {
    puts "Error: unparsed line in the patch report: $line"
    exit 1
  }
  lappend renames [odb_name $old_name] [odb_name $new_name]
}
foreach {old_name new_name} $renames {
  set inst [$block findInst $old_name]
  if {$inst eq "NULL" || [$block findInst $new_name] ne "NULL"} {
    puts "Error: cannot rename $old_name to $new_name"
    exit 1
  }
  $inst rename $new_name
}
puts "change: [expr {[llength $renames] / 2}] registers take the patched synthesis's names"

set fh [open $::env(CHANGE_CHAINS_OUT) w]
puts $fh "# chain position instance cell clock (each SDFH inverts from SI to QN, a latch does not)"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach element [dict get $chains $chain] {
    lassign $element name cell clock
    if {[dict exists $renames $name]} {
      set name [dict get $renames $name]
    }
    puts $fh "$chain $position $name $cell $clock"
    incr position
  }
}
close $fh

set lengths [lmap chain [lsort -integer [dict keys $chains]] {flop_count [dict get $chains $chain]}]
puts "change: scan chains hold [join $lengths { }] flops"
foreach line [concat $hooked $stitched] {
  puts "change: $line"
}

# ---------------------------------------------------------------- route

# The router may move wires that are already there to make way. The held
# nets (feedthroughs, the forwarded clock) and every clock net that the
# change does not touch are made special for the detailed route, with their
# shapes as special wires, so that it routes around them; they are plain
# nets again afterwards, with their wires as they were.
proc hold_wires {names} {
  set held {}
  set itr [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net isSpecial]} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin [$net getWire]
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    $net setSpecial
    lappend held $net
  }
  return $held
}

# Blockages on the tracks next to each straight wire of the named nets,
# on its own layer, so that no new wire runs beside it.
proc block_beside {names} {
  global change_blocked_layers change_block_margin
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set margin [ord::microns_to_dbu $change_block_margin]
  set blockages {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach wire [wire_boxes $net] {
      lassign $wire layer x_min y_min x_max y_max
      if {[lsearch -exact $change_blocked_layers [$layer getName]] < 0} {
        continue
      }
      set pitch [$layer getPitch]
      set width [expr {min($x_max - $x_min, $y_max - $y_min)}]
      if {$x_max - $x_min >= $y_max - $y_min} {
        foreach side {-1 1} {
          set y [expr {$side < 0 ? $y_min - $pitch : $y_max + $pitch - $width}]
          lappend blockages [odb::dbObstruction_create $block $layer $x_min $y $x_max [expr {$y + $width}]]
        }
      } else {
        set y0 [expr {max($y_min, [$die yMin] + $margin)}]
        set y1 [expr {min($y_max, [$die yMax] - $margin)}]
        if {$y1 <= $y0} {
          continue
        }
        foreach side {-1 1} {
          set x [expr {$side < 0 ? $x_min - $pitch : $x_max + $pitch - $width}]
          lappend blockages [odb::dbObstruction_create $block $layer $x $y0 [expr {$x + $width}] $y1]
        }
      }
    }
  }
  return $blockages
}

# Nets that run beside a feedthrough on its own layer, and the branch nets
# that leave the feedthroughs: the router may move neither, since a wire
# laid anew beside a feedthrough changes its delay.
proc feedthrough_neighbours {layer_names tracks} {
  set block [ord::get_db_block]
  set reaches [dict create]
  foreach name $layer_names {
    set layer [[$block getTech] findLayer $name]
    dict set reaches $layer [expr {$tracks * [$layer getPitch]}]
  }
  set itr [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  set bucket_size 1000
  set trunks [dict create]
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    $itr begin [$net getWire]
    while {[$itr next $shape]} {
      if {[$shape isVia] || ![dict exists $reaches [$shape getTechLayer]]} {
        continue
      }
      set layer [$shape getTechLayer]
      set reach [dict get $reaches $layer]
      set box [$shape getBox]
      set low [expr {([$box xMin] - $reach) / $bucket_size}]
      set high [expr {([$box xMax] + $reach) / $bucket_size}]
      for {set bucket $low} {$bucket <= $high} {incr bucket} {
        dict lappend trunks $layer,$bucket [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
      }
    }
  }
  set names {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[is_branch_net $net]} {
      lappend names [$net getName]
      continue
    }
    $itr begin [$net getWire]
    set near 0
    while {!$near && [$itr next $shape]} {
      if {[$shape isVia] || ![dict exists $reaches [$shape getTechLayer]]} {
        continue
      }
      set box [$shape getBox]
      set key "[$shape getTechLayer],[expr {[$box xMin] / $bucket_size}]"
      if {![dict exists $trunks $key]} {
        continue
      }
      foreach area [dict get $trunks $key] {
        lassign $area x1 y1 x2 y2
        if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
          set near 1
          break
        }
      }
    }
    if {$near} {
      lappend names [$net getName]
    }
  }
  return $names
}

proc release_wires {held} {
  foreach net $held {
    $net destroySWires
    $net clearSpecial
  }
}

# Wires of the touched nets go; the incremental global route and the
# detailed route lay them again.
proc route_touched {label} {
  global touched_nets protected build_dir route_threads route_end_iter
  global change_signal_layers signal_layers clock_layers change_keep_wires change_block_beside
  global change_neighbour_layers change_neighbour_tracks
  set block [ord::get_db_block]
  foreach name [lsort [dict keys $touched_nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      dict unset touched_nets $name
      continue
    }
    if {[$net isDoNotTouch]} {
      puts "Error: the change touches the held net $name"
      exit 1
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      dict unset touched_nets $name
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && !$change_keep_wires} {
      odb::dbWire_destroy $wire
    }
  }

  # The feedthroughs run north to south on M7, so the touched nets keep
  # below it, where they cannot run beside a feedthrough for long.
  set_routing_layers -signal $change_signal_layers -clock $change_signal_layers
  global_route -end_incremental
  set_routing_layers -signal $signal_layers -clock $clock_layers

  # Every net that the change does not touch keeps its wires, and the
  # tracks beside the feedthroughs' wires are blocked for the new ones.
  set names {}
  set feedthrough_names {}
  dict for {name reason} $protected {
    if {$reason in {dont_touch clock} && ![dict exists $touched_nets $name]} {
      lappend names $name
      if {$reason eq "dont_touch"} {
        lappend feedthrough_names $name
      }
    }
  }
  foreach name [expr {$change_neighbour_layers eq "" ? {} : [feedthrough_neighbours $change_neighbour_layers $change_neighbour_tracks]}] {
    if {![dict exists $touched_nets $name]} {
      lappend names $name
    }
  }
  set held [hold_wires $names]
  set blockages [expr {$change_block_beside ? [block_beside $feedthrough_names] : {}}]
  puts "change: $label: [dict size $touched_nets] nets routed, [llength $held] nets kept in place, [llength $blockages] blockages beside the feedthroughs"
  set_thread_count $route_threads
  with_output_to_variable route_log {
    detailed_route -output_drc $build_dir/change.drc.rpt -droute_end_iter $route_end_iter -verbose 1
  }
  puts $route_log
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  release_wires $held
  return [router_violations $route_log]
}

set violations [route_touched "first route"]

# A touched net laid on the track beside a clock wire over a long run
# loads that clock branch and delays every launch below it. Such a net is
# laid again at double spacing, before hold is judged.
proc clock_runs {} {
  global protected touched_nets
  set block [ord::get_db_block]
  set lines [dict create]
  dict for {name kind} $protected {
    set net [$block findNet $name]
    if {$kind ne "clock" || [dict exists $touched_nets $name] || $net eq "NULL"} {
      continue
    }
    foreach wire [wire_boxes $net] {
      lassign $wire layer x_min y_min x_max y_max
      if {$x_max - $x_min >= $y_max - $y_min} {
        dict lappend lines "[$layer getName] H [expr {($y_min + $y_max) / 2}]" [list $x_min $x_max]
      } else {
        dict lappend lines "[$layer getName] V [expr {($x_min + $x_max) / 2}]" [list $y_min $y_max]
      }
    }
  }
  set runs [dict create]
  foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set length 0
    foreach wire [wire_boxes $net] {
      lassign $wire layer x_min y_min x_max y_max
      set pitch [$layer getPitch]
      if {$x_max - $x_min >= $y_max - $y_min} {
        set track [expr {($y_min + $y_max) / 2}]
        set keys [list "[$layer getName] H [expr {$track - $pitch}]" "[$layer getName] H [expr {$track + $pitch}]"]
        set lo $x_min
        set hi $x_max
      } else {
        set track [expr {($x_min + $x_max) / 2}]
        set keys [list "[$layer getName] V [expr {$track - $pitch}]" "[$layer getName] V [expr {$track + $pitch}]"]
        set lo $y_min
        set hi $y_max
      }
      foreach key $keys {
        if {![dict exists $lines $key]} {
          continue
        }
        foreach segment [dict get $lines $key] {
          set overlap [expr {min($hi, [lindex $segment 1]) - max($lo, [lindex $segment 0])}]
          if {$overlap > 0} {
            incr length $overlap
          }
        }
      }
    }
    if {$length > 0} {
      dict set runs $name [ord::dbu_to_microns $length]
    }
  }
  return $runs
}
proc space_clock_neighbours {} {
  global change_clock_run touched_nets violations
  set block [ord::get_db_block]
  set spaced {}
  dict for {name length} [clock_runs] {
    if {$length > $change_clock_run} {
      puts [format "change: %s runs %.1f um beside clock wires, laid again at double spacing" $name $length]
      lappend spaced $name
    }
  }
  if {[llength $spaced] == 0} {
    return
  }
  if {[$block findNonDefaultRule eco_spaced] eq "NULL"} {
    create_ndr -name eco_spaced -spacing *2
  }
  global_route -start_incremental
  set all_touched $touched_nets
  set touched_nets [dict create]
  foreach name $spaced {
    assign_ndr -ndr eco_spaced -net $name
    odb::dbWire_destroy [[$block findNet $name] getWire]
    dict set touched_nets $name 1
  }
  set violations [route_touched "clock neighbours, [llength $spaced] nets"]
  set touched_nets [dict merge $all_touched $touched_nets]
}
space_clock_neighbours

# ---------------------------------------------------------------- hold

# Where the new logic leaves a hold miss, repair may buffer only the nets
# that the change touched and size only its own cells: every other net and
# cell is dont_touch for the repair and gets its own flag back after it.
time_extracted $build_dir/change.first.spef
set first_hold [sta::worst_slack -min]
set first_setup [sta::worst_slack -max]
puts [format "change: after the first route, setup %.1f ps, hold %.1f ps" $first_setup $first_hold]
set repair_cells 0
set masters_before [dict create]
foreach inst $new_insts {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
if {1} {
  set before_repair [dict create]
  foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] 1
  }
  set fenced_nets {}
  set fenced_insts {}
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] && ![$net isSpecial] && ![dict exists $touched_nets [$net getName]]} {
      $net setDoNotTouch 1
      lappend fenced_nets $net
    }
  }
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && ![dict exists $is_new [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend fenced_insts $inst
    }
  }
  set statuses [lock_old_cells]
  remove_fillers
  global_route -start_incremental
  run_hook repair_set_up
  repair_design
  repair_timing -hold -hold_margin $change_hold_margin
  foreach net $fenced_nets {
    $net setDoNotTouch 0
  }
  foreach inst $fenced_insts {
    $inst setDoNotTouch 0
  }

  # Hold that an old endpoint loses because a net of the layout got
  # lighter (the removed logic took its far loads away) is given back by a
  # delay cell before the first load pin of the losing path, so only that
  # branch of the net slows, and only on a net that the change touched.
  # Endpoints whose paths the patch rebuilt are left to the repair above.
  set reference [dict create]
  set fh [open $::env(CHANGE_HOLD_REFERENCE)]
  while {[gets $fh line] >= 0} {
    if {[string index $line 0] ne "#" && $line ne ""} {
      lassign [split $line "\t"] name slack
      dict set reference $name $slack
    }
  }
  close $fh
  set rebuilt_endpoints [dict create]
  foreach name [concat [rebuilt_registers] $scan_successors] {
    dict set rebuilt_endpoints [string map {\\ {}} $name] 1
  }
  set legs [dict create]
  foreach path [find_timing_paths -path_delay min -corner $hold_corner -group_path_count 1000000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    if {$slack eq "" || $slack eq "INF" || [get_property $end is_port]} {
      continue
    }
    set name [get_full_name $end]
    if {![dict exists $reference $name] || [dict exists $rebuilt_endpoints $name]} {
      continue
    }
    set loss [expr {[dict get $reference $name] - $slack}]
    set points [get_property $path points]
    if {$loss <= $change_hold_loss || [llength $points] < 2} {
      continue
    }
    set leg [get_full_name [get_property [lindex $points 1] pin]]
    puts [format "change: %s loses %.1f ps of hold, delay cell before %s" $name $loss $leg]
    dict set legs $leg 1
  }
  set hold_buffers 0
  foreach leg [dict keys $legs] {
    set inst [$block findInst [file dirname $leg]]
    set net [[$inst findITerm [file tail $leg]] getNet]
    if {[$net isDoNotTouch] || ([dict exists $protected [$net getName]] && [dict get $protected [$net getName]] ne "scan")} {
      puts "change: $leg is on a held net and keeps its timing"
      continue
    }
    if {![dict exists $touched_nets [$net getName]]} {
      puts "change: $leg is on a net that the change left alone, which keeps its timing"
      continue
    }
    incr hold_buffers
    lassign [inst_centre $inst] x y
    insert_buffer -buffer_cell [lindex [get_lib_cells */$change_hold_cell] 0] -load_pins [get_pins $leg] \
      -location [list [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]] \
      -buffer_name eco_hold_loss_$hold_buffers -net_name eco_hold_loss_net_$hold_buffers
  }
  puts "change: $hold_buffers delay cells give back the hold that old endpoints lost"

  set repair_new {}
  foreach inst [$block getInsts] {
    if {![dict exists $before_repair [$inst getName]]} {
      lappend repair_new $inst
      lappend new_insts $inst
      dict set is_new [$inst getName] 1
      foreach term [$inst getITerms] {
        touch [$term getNet]
      }
    }
  }
  set repair_cells [llength $repair_new]
  set resized 0
  dict for {name master} $masters_before {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
      foreach term [$inst getITerms] {
        touch [$term getNet]
      }
    }
  }
  puts "change: repair added $repair_cells cells and resized $resized new cells"
  set blockages [block_held_sites]
  detailed_placement
  unblock_sites $blockages
  unlock_cells $statuses
  if {$repair_cells > 0 || $resized > 0} {
    set violations [route_touched "repair, $repair_cells cells"]
  } else {
    global_route -end_incremental
  }
}
space_clock_neighbours

filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage change

# Endpoints whose paths the change rebuilt: D of each register whose logic
# the patch replaced (from its report), SI of each flop after a new one.
set rebuilt [rebuilt_registers]
set fh [open $build_dir/change.rebuilt w]
puts $fh "# endpoints whose paths change 1 rebuilt, written by flow/change.tcl"
set successors {}
foreach name $scan_successors {
  set instance [file dirname $name]
  if {[dict exists $renames $instance]} {
    set name "[dict get $renames $instance]/SI"
  }
  lappend successors [string map {\\[ [ \\] ]} $name]
}
foreach endpoint [lsort [concat $rebuilt $successors]] {
  puts $fh $endpoint
}
close $fh

set nets_changed 0
set end_names [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  dict set end_names $name 1
  if {![dict exists $start_signatures $name] || [dict get $start_signatures $name] ne [net_signature $net]} {
    incr nets_changed
  }
}
dict for {name signature} $start_signatures {
  if {![dict exists $end_names $name]} {
    incr nets_changed
  }
}
puts "change: $nets_changed nets with new pins or wires, new or taken out"

set fh [open $build_dir/change.renamed w]
puts $fh "# registers renamed by change 1, old and new name, written by flow/change.tcl"
foreach {old_name new_name} $renames {
  puts $fh "[string map {\\[ [ \\] ]} $old_name]\t[string map {\\[ [ \\] ]} $new_name]"
}
close $fh

set fh [open $build_dir/change.counts w]
puts $fh "cells_added\t[llength $new_insts]"
puts $fh "hold_cells_added\t$repair_cells"
puts $fh "flops_added\t[llength $new_flops]"
puts $fh "cells_removed\t[llength $removed_names]"
puts $fh "nets_touched\t[dict size $touched_nets]"
puts $fh "nets_changed\t$nets_changed"
puts $fh "cells_renamed\t[expr {[llength $renames] / 2}]"
puts $fh "removed\t[join $removed_names { }]"
puts $fh "kept\t[join $kept_unloaded { }]"
puts $fh "renamed\t[join [dict keys $renames] { }]"
close $fh

# ---------------------------------------------------------------- final

# the changed layout; the flavour swaps (flow/restore.tcl) write the final one
set final_dir $build_dir/changed
file mkdir $final_dir
write_db  $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $final_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells [concat $fill_cells $tap_master] $final_dir/$design.pg.v
time_extracted $final_dir/$design.spef

set antennas [check_antennas -report_file $final_dir/$design.antenna.rpt]
write_stage_reports changed/$design
lassign [clock_spread clk] clk_min clk_max clk_skew
lassign [feedthrough_worst] feedthrough feedthrough_port
set extra [format "change: %d cells added, %d removed, %d nets routed again | register paths %.1f ps, feedthrough %.1f ps (%s) | clk insertion %.1f-%.1f skew %.1f ps | router violations %s | antennas %d" \
  [llength $new_insts] [llength $removed_names] [dict size $touched_nets] [worst_register_slack] $feedthrough $feedthrough_port \
  $clk_min $clk_max $clk_skew $violations $antennas]
set slvt_share [write_stage_summary change "hold margin $change_hold_margin" $extra]
if {$violations != 0} {
  puts "Error: the change's detailed route ends with $violations violations, see $build_dir/change.drc.rpt"
  exit 1
}
if {$slvt_share > $slvt_share_max} {
  puts "Error: SLVT cells are [format %.1f [expr {100 * $slvt_share}]]% of all cells, over the cap"
  exit 1
}
