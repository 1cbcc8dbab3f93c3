# Spare cell check, on any layout from the spares stage on

source [file join [file dirname [info script]] read_layout.tcl]

set layout   [check_env CHECK_LAYOUT]
set level    [check_env CHECK_LEVEL]
set settings [check_env CHECK_SETTINGS "flow/settings.tcl flow/levels/$level.tcl"]
set legalized [check_env CHECK_LEGALIZED 1]
set compact_radius 5.0
set clock_edge_band 1.0

# A figure that cannot be computed fails the check at once.
proc give_up {name figure} {
  item 0 $name $figure
  puts "spare check: $::failures failures"
  exit 1
}

# settings
namespace eval flow_settings {}
foreach file $settings {
  if {[catch {namespace eval flow_settings [list source $file]} message]} {
    give_up "spare settings" "cannot read $file: $message"
  }
}
set needed {spare_prefix spare_tile spare_tile_min_cells spare_gates spare_high_kinds spare_flop
  spare_tie_low spare_tie_high spare_regions spare_pclk_region macro_halo scan_chains instance_prefix}
set unset_names [lmap name $needed {expr {[info exists ::flow_settings::$name] ? [continue] : $name}}]
if {[llength $unset_names] > 0} {
  give_up "spare settings" "not set in $settings: [join $unset_names {, }]"
}
foreach name $needed {
  set $name [set ::flow_settings::$name]
}
set units [lmap {unit patterns excluded} $spare_regions {set unit}]
if {$spare_pclk_region ni $units} {
  give_up "spare settings" "the pclk region $spare_pclk_region is not a unit of spare_regions"
}

# kinds of a group and their masters
set kinds [dict create]
foreach {kind master count} $spare_gates {
  if {$count > 1} {
    for {set index 0} {$index < $count} {incr index} {
      dict set kinds ${kind}_$index $master
    }
  } else {
    dict set kinds $kind $master
  }
}
dict set kinds flop $spare_flop
dict set kinds tielo $spare_tie_low
dict set kinds tiehi $spare_tie_high

# spares that a fix has taken into use, one instance name a line
set used_file [expr {[info exists ::env(CHECK_USED_SPARES)] ? $::env(CHECK_USED_SPARES) : ""}]
set listed {}
if {$used_file ne ""} {
  if {[catch {open $used_file} channel]} {
    give_up "spare cells in use" "cannot read $used_file"
  }
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^\S+$} $line]} {
      close $channel
      give_up "spare cells in use" "$used_file line $number is not one instance name: $line"
    }
    if {$line ni $listed} {
      lappend listed $line
    }
  }
  close $channel
}

if {[catch {read_layout $layout} message]} {
  give_up "layout" $message
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

proc centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

proc first_of {faults} {
  expr {[llength $faults] ? ", first [lindex $faults 0]" : ""}
}

# A cell of the clock trees drives only clock nets. A metal-only fix keeps
# the trees as they are, so such a cell needs no spare group of its own.
proc drives_clock {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      if {[[$iterm getNet] getSigType] ne "CLOCK"} {
        return 0
      }
      incr outputs
    }
  }
  expr {$outputs > 0}
}

# spare, logic and macro cells
set macro_boxes {}
set logic {}
set spares {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
      [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
  } elseif {[string match $spare_prefix* [$inst getName]]} {
    lappend spares $inst
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} $master] && ![drives_clock $inst]} {
    lappend logic [list $inst {*}[centre $inst]]
  }
}
puts "layout $layout: [llength $logic] logic cells, [llength $spares] spare cells, [llength $macro_boxes] macros"
if {[llength $logic] == 0} {
  give_up "logic cells" "none in $layout"
}

# groups: every kind exactly once, each of its master
set groups [dict create]
set group_faults {}
foreach inst $spares {
  set rest [string range [$inst getName] [string length $spare_prefix] end]
  set kind ""
  dict for {candidate master} $kinds {
    if {[string match *_$candidate $rest] && [string length $candidate] > [string length $kind]} {
      set kind $candidate
    }
  }
  if {$kind eq ""} {
    lappend group_faults "[$inst getName] is of no spare kind"
    continue
  }
  set group [string range $rest 0 end-[expr {[string length $kind] + 1}]]
  if {![regexp {^x\d\dy\d\d$} $group] && $group ni $units} {
    lappend group_faults "[$inst getName] is in $group, neither a tile nor a unit"
  }
  if {[[$inst getMaster] getName] ne [dict get $kinds $kind]} {
    lappend group_faults "[$inst getName] is [[$inst getMaster] getName], wanted [dict get $kinds $kind]"
  }
  dict set groups $group $kind $inst
}
dict for {group members} $groups {
  set missing [lmap kind [dict keys $kinds] {expr {[dict exists $members $kind] ? [continue] : $kind}}]
  if {[llength $missing] > 0} {
    lappend group_faults "group $group lacks [join $missing {, }]"
  }
}
item [expr {[dict size $groups] > 0 && [llength $group_faults] == 0}] "spare groups" \
  [expr {[dict size $groups] ? "[dict size $groups] groups, [llength $spares] cells, [dict size $kinds] cells a group: [llength $group_faults] faults[first_of $group_faults]" \
    : "no cell named $spare_prefix* in $layout"}]

# group centres, the mean of their cells' centres
set centres [dict create]
dict for {group members} $groups {
  set points [lmap inst [dict values $members] {centre $inst}]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  dict set centres $group [list $x $y]
}

# tiles that hold logic: a cell off the macros or a signal pin on the edge
set columns [expr {max(1, round(($core_x1 - $core_x0) / $spare_tile))}]
set rows [expr {max(1, round(($core_y1 - $core_y0) / $spare_tile))}]
set tile_width [expr {($core_x1 - $core_x0) / $columns}]
set tile_height [expr {($core_y1 - $core_y0) / $rows}]
set pitch [expr {max($tile_width, $tile_height)}]
proc tile_of {x y} {
  global core_x0 core_y0 tile_width tile_height columns rows
  set column [expr {min($columns - 1, max(0, int(($x - $core_x0) / $tile_width)))}]
  set row [expr {min($rows - 1, max(0, int(($y - $core_y0) / $tile_height)))}]
  format "x%02dy%02d" $column $row
}

proc on_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# A pin whose stretch of the core's edge is a macro's halo has no rows
# beside it, so its port buffer stands elsewhere.
proc pin_over_macro {x y} {
  global core_x0 core_y0 core_x1 core_y1
  set inward 1.0
  set x [expr {min(max($x, $core_x0 + $inward), $core_x1 - $inward)}]
  set y [expr {min(max($y, $core_y0 + $inward), $core_y1 - $inward)}]
  on_macro $x $y
}

set tile_cells [dict create]
foreach entry $logic {
  lassign $entry inst x y
  if {![on_macro $x $y]} {
    dict incr tile_cells [tile_of $x $y]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max([um [expr {([$box xMin] + [$box xMax]) / 2.0}]], $core_x0), $core_x1)}]
  set y [expr {min(max([um [expr {([$box yMin] + [$box yMax]) / 2.0}]], $core_y0), $core_y1)}]
  if {![pin_over_macro $x $y]} {
    dict incr tile_cells [tile_of $x $y]
  }
}
set served [dict create]
dict for {group point} $centres {
  dict lappend served [tile_of {*}$point] $group
}
set logic_tiles [lsort [dict keys [dict filter $tile_cells script {tile count} {expr {$count >= $spare_tile_min_cells}}]]]
set bare_tiles [lmap tile $logic_tiles {expr {[dict exists $served $tile] ? [continue] : $tile}}]
item [expr {[llength $bare_tiles] == 0 && [dict size $groups] >= [llength $logic_tiles]}] "spare tiles" \
  [format "%d x %d tiles of %.2f x %.2f um, %d hold logic, %d groups: %d tiles without a group%s" \
    $columns $rows $tile_width $tile_height [llength $logic_tiles] [dict size $groups] [llength $bare_tiles] \
    [expr {[llength $bare_tiles] ? " ([join [lrange $bare_tiles 0 4] {, }])" : ""}]]

# every cell near its group's centre
if {[dict size $groups] == 0} {
  give_up "spare groups compact" "no group to measure"
}
set compact_faults {}
set widest 0.0
set widest_group ""
dict for {group members} $groups {
  lassign [dict get $centres $group] x y
  foreach inst [dict values $members] {
    lassign [centre $inst] cell_x cell_y
    set distance [expr {hypot($cell_x - $x, $cell_y - $y)}]
    if {$distance > $widest} {
      set widest $distance
      set widest_group $group
    }
    if {$distance > $compact_radius} {
      lappend compact_faults [format "%s %.2f um from its centre" [$inst getName] $distance]
    }
  }
}
item [expr {[llength $compact_faults] == 0}] "spare groups compact" \
  [format "widest %.2f um (%s), at most %.1f um: %d cells outside%s" $widest $widest_group $compact_radius \
    [llength $compact_faults] [first_of $compact_faults]]

# Unit regions: the box of the unit's cells, by name as the flow takes
# them, so with the level's instance prefix in front of each pattern.
set region_boxes [dict create]
set region_faults {}
set region_report {}
foreach {unit patterns excluded} $spare_regions {
  set xs {}
  set ys {}
  foreach entry $logic {
    lassign $entry inst x y
    set name [$inst getName]
    set taken 0
    foreach pattern $patterns {
      set taken [expr {$taken || [string match $instance_prefix$pattern $name]}]
    }
    foreach pattern $excluded {
      set taken [expr {$taken && ![string match $instance_prefix$pattern $name]}]
    }
    if {$taken} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    lappend region_faults "$unit has no cell matching [lmap pattern $patterns {string cat $instance_prefix $pattern}]"
    continue
  }
  set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  dict set region_boxes $unit $box
  set within [lsort [dict keys [dict filter $centres script {group point} {inside {*}$point $box}]]]
  if {[llength $within] == 0} {
    lappend region_faults [format "%s (%.1f %.1f %.1f %.1f um) holds no group" $unit {*}$box]
  }
  lappend region_report "$unit [llength $within]"
}
item [expr {[llength $region_faults] == 0}] "spare unit regions" \
  "groups inside each unit's box: [join $region_report {, }]; [llength $region_faults] faults[first_of $region_faults]"

# ties: every input on its own group's tie, the flop's clock aside
proc tie_net {members kind} {
  if {![dict exists $members $kind]} {
    return "NULL"
  }
  foreach iterm [[dict get $members $kind] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc drivers {net} {
  set found [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

# How a spare is in use, "" if it is not: an input off its group's ties
# (the flop's clock aside), a load on its output, or for a tie a load
# outside its group
proc use_of {inst kind members ties} {
  foreach iterm [$inst getITerms] {
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal] && $kind in {tielo tiehi}} {
      foreach other [$net getITerms] {
        if {[$other getInst] ni [dict values $members]} {
          return "$pin drives [[$other getInst] getName]/[[$other getMTerm] getName]"
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        return "$pin drives port [[lindex [$net getBTerms] 0] getName]"
      }
    } elseif {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        return "$pin drives [$net getName]"
      }
    } elseif {[$iterm isInputSignal] && !($kind eq "flop" && [[$iterm getMTerm] getName] eq "CLK") && $net ni $ties} {
      return "$pin on [$net getName]"
    }
  }
  return ""
}

# Spares in use must be exactly those listed. A listed spare is exempt from
# the rules below on ties, open outputs, clocks and chains, but keeps its
# place in its group, so the counts, tiles, regions and reach stand.
set spare_names [dict create]
set in_use [dict create]
set use_faults {}
dict for {group members} $groups {
  set ties [lmap kind {tielo tiehi} {expr {[tie_net $members $kind] eq "NULL" ? [continue] : [tie_net $members $kind]}}]
  dict for {kind inst} $members {
    set name [$inst getName]
    dict set spare_names $name 1
    set use [use_of $inst $kind $members $ties]
    if {$use ne ""} {
      dict set in_use $name $use
      if {$name ni $listed} {
        lappend use_faults "$name in use but not listed ($use)"
      }
    }
  }
}
foreach name $listed {
  if {[$block findInst $name] eq "NULL"} {
    lappend use_faults "$name listed but not in the layout"
  } elseif {![dict exists $spare_names $name]} {
    lappend use_faults "$name listed but not a spare"
  } elseif {![dict exists $in_use $name]} {
    lappend use_faults "$name listed but not in use"
  } else {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        lappend use_faults "$name/[[$iterm getMTerm] getName] is open"
      }
    }
  }
}
set used_names [lsort [dict keys $in_use]]
item [expr {[llength $use_faults] == 0}] "spare cells in use" \
  [format "%d in use%s, %s: %d faults%s" [llength $used_names] \
    [expr {[llength $used_names] ? " ([join $used_names {, }])" : ""}] \
    [expr {$used_file eq "" ? "no list given" : "[llength $listed] listed in $used_file"}] \
    [llength $use_faults] [first_of $use_faults]]

set tie_faults {}
set tied 0
set open_faults {}
set outputs 0
dict for {group members} $groups {
  set nets [dict create low [tie_net $members tielo] high [tie_net $members tiehi]]
  dict for {kind inst} $members {
    if {$kind in {tielo tiehi} || [$inst getName] in $listed} {
      continue
    }
    set wanted [expr {[regsub {_\d+$} $kind {}] in $spare_high_kinds ? "high" : "low"}]
    set tie [dict get $nets $wanted]
    foreach iterm [$inst getITerms] {
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          set loads [lmap other [$net getITerms] {expr {$other eq $iterm ? [continue] : "[[$other getInst] getName]/[[$other getMTerm] getName]"}}]
          lappend open_faults "$pin drives [$net getName] ([join [concat $loads [lmap bterm [$net getBTerms] {$bterm getName}]] {, }])"
        }
        continue
      }
      if {![$iterm isInputSignal] || ($kind eq "flop" && [[$iterm getMTerm] getName] eq "CLK")} {
        continue
      }
      incr tied
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend tie_faults "$pin is open"
      } elseif {$tie eq "NULL"} {
        lappend tie_faults "$pin has no $wanted tie in its group"
      } elseif {$net ne $tie} {
        lappend tie_faults "$pin is on [$net getName], not its group's $wanted tie [$tie getName]"
      } elseif {[llength [drivers $net]] != 1} {
        lappend tie_faults "$pin is on [$net getName] with [llength [drivers $net]] drivers"
      }
    }
  }
}
item [expr {[llength $tie_faults] == 0 && $tied > 0}] "spare inputs tied" \
  "$tied inputs on their group's ties (flop clocks aside): [llength $tie_faults] faults[first_of $tie_faults]"
item [expr {[llength $open_faults] == 0 && $outputs > 0}] "spare outputs open" \
  "$outputs outputs: [llength $open_faults] loaded[first_of $open_faults]"

# Reach: distance from each logic cell to the nearest group centre.
# Global placement leaves cells on the macros, which legalisation moves
# off, so before it those cells are counted apart.
set points [dict values $centres]
set reach {}
set left_out 0
foreach entry $logic {
  lassign $entry inst x y
  if {!$legalized && [on_macro $x $y]} {
    incr left_out
    continue
  }
  set nearest 1e18
  foreach point $points {
    set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  lappend reach [list $nearest [$inst getName]]
}
if {[llength $reach] == 0} {
  give_up "spare reach" "no logic cell to measure, $left_out on macros"
}
set reach [lsort -real -index 0 $reach]
set count [llength $reach]
lassign [lindex $reach end] farthest farthest_cell
set percentile [lindex $reach [expr {int(ceil(0.999 * $count)) - 1}] 0]
set median [expr {([lindex $reach [expr {($count - 1) / 2}] 0] + [lindex $reach [expr {$count / 2}] 0]) / 2}]
set beyond [llength [lmap entry $reach {expr {[lindex $entry 0] > $pitch ? 1 : [continue]}}]]
item [expr {$farthest <= $pitch}] "spare reach" \
  [format "%d logic cells, largest %.2f um (%s), 99.9%% %.2f um, median %.2f um, at most %.2f um (tile pitch): %d beyond%s" \
    $count $farthest [string map {\\ {}} $farthest_cell] $percentile $median $pitch $beyond \
    [expr {$legalized ? "" : ", $left_out on macros left out (placement not legalized)"}]]

# Clocks: a spare flop's clock pin must reach the clk port, or apb_pclk_i
# inside the pclk unit's box, through buffers and inverters alone. The
# flow picks the clock by the group's anchor, for which the group's centre
# stands here. Both the centre and the box move a little in placement, so
# a group within clock_edge_band of the box's edge may have either clock.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "no net"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [drivers $net]
    if {[llength $driver] != 1} {
      return "[llength $driver] drivers on [$net getName]"
    }
    set inst [[lindex $driver 0] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} {
      return "$master [$inst getName]"
    }
    set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {[llength $inputs] != 1} {
      return "$master [$inst getName] with [llength $inputs] inputs"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return "no port within $depth cells"
}

set pclk_box [expr {[dict exists $region_boxes $spare_pclk_region] ? [dict get $region_boxes $spare_pclk_region] : ""}]
set clock_faults {}
set by_port [dict create clk 0 apb_pclk_i 0]
set on_edge 0
dict for {group members} $groups {
  if {![dict exists $members flop]} {
    continue
  }
  set flop [dict get $members flop]
  if {[$flop getName] in $listed} {
    continue
  }
  set pin [$flop findITerm CLK]
  if {$pin eq "NULL"} {
    lappend clock_faults "[$flop getName] has no CLK pin"
    continue
  }
  if {$pclk_box eq ""} {
    lappend clock_faults "[$flop getName]: no $spare_pclk_region box to place it by"
    continue
  }
  lassign [dict get $centres $group] x y
  lassign $pclk_box x0 y0 x1 y1
  set inset [expr {min($x - $x0, $x1 - $x, $y - $y0, $y1 - $y)}]
  set wanted [expr {abs($inset) <= $clock_edge_band ? {clk apb_pclk_i} : $inset > 0 ? "apb_pclk_i" : "clk"}]
  if {[llength $wanted] > 1} {
    incr on_edge
  }
  set source [clock_source $pin]
  if {$source ni $wanted} {
    lappend clock_faults "[$flop getName] clocked from $source, wanted [join $wanted { or }]"
  } else {
    dict incr by_port $source
  }
}
set flops [llength [lmap members [dict values $groups] {expr {[dict exists $members flop] ? 1 : [continue]}}]]
item [expr {[llength $clock_faults] == 0 && $flops > 0}] "spare flop clocks" \
  [format "%d flops, %d from clk, %d from apb_pclk_i, either allowed for %d within %.1f um of the %s box's edge: %d faults%s" \
    $flops [dict get $by_port clk] [dict get $by_port apb_pclk_i] $on_edge $clock_edge_band $spare_pclk_region \
    [llength $clock_faults] [first_of $clock_faults]]

# scan chains: every element reached from each scan_in, spares named
proc chain_element {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  expr {($pin eq "SI" && [$master findMTerm SE] ne "NULL") || ($pin eq "D" && [regexp {^(DLL|DHL)} [$master getName]])}
}

set broken {}
set on_chains [dict create]
set spares_on [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend broken "scan_in\[$chain\] missing or open"
    continue
  }
  set reaches_out 0
  set queue [list [$scan_in getNet]]
  set visited [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $visited [$net getId]]} {
      continue
    }
    dict set visited [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        set reaches_out 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set next ""
      if {[chain_element $iterm]} {
        dict set on_chains [$inst getName] $chain
        if {[string match $spare_prefix* [$inst getName]] && [$inst getName] ni $listed} {
          dict set spares_on [$inst getName] $chain
        }
        foreach pin {QN Q} {
          if {[$inst findITerm $pin] ne "NULL"} {
            set next [[$inst findITerm $pin] getNet]
            break
          }
        }
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal]} {
            set next [$term getNet]
          }
        }
      }
      if {$next ne "" && $next ne "NULL"} {
        lappend queue $next
      }
    }
  }
  if {!$reaches_out} {
    lappend broken "chain $chain does not reach scan_out\[$chain\]"
  }
}
set chain_faults [concat [lmap {name chain} $spares_on {format "%s on chain %d" $name $chain}] $broken]
item [expr {[llength $chain_faults] == 0 && [dict size $on_chains] > 0}] "spare flops off the chains" \
  "$scan_chains chains traced, [dict size $on_chains] elements, [dict size $spares_on] spares on a chain: [llength $chain_faults] faults[first_of $chain_faults]"

puts "spare check: $failures failures"
exit [expr {$failures > 0}]
