# Deliberate bad input for the hold cell check: two delay cells in front of a macro input pin.
source [file join [file dirname [info script]] common.tcl]

# hold cells met walking back from a pin through buffers and delay cells
proc hold_cells_before {iterm} {
  set count 0
  set net [$iterm getNet]
  set walked [dict create]
  while {![dict exists $walked $net]} {
    dict set walked $net 1
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    if {[regexp {^HB[0-9]} [[$driver getMaster] getName]] || [string match hold* [$driver getName]]} {
      incr count
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $count
}

# macro input pins by name, the clock pin left out
set pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] ne "CLOCK" \
        && [[$iterm getMTerm] getName] ne "clk"} {
      lappend pins [list "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]" $iterm]
    }
  }
}
if {[llength $pins] == 0} {
  error "no macro input pins"
}

# first pin with the fewest hold cells
set target ""
foreach pin [lsort -index 0 $pins] {
  lassign $pin name iterm
  set count [hold_cells_before $iterm]
  if {$target eq "" || $count < $fewest} {
    set target $iterm
    set target_name $name
    set fewest $count
  }
}

# the cells sit at the pin's driver, or at the pin
set net [$target getNet]
set x ""
foreach term [$net getITerms] {
  if {[$term isOutputSignal]} {
    lassign [[$term getInst] getLocation] x y
  }
}
if {$x eq ""} {
  set box [$target getBBox]
  set x [$box xMin]
  set y [$box yMin]
}

set master [$db findMaster HB1xp67_ASAP7_75t_L]
$target disconnect
for {set index 0} {$index < 2} {incr index} {
  set cell [odb::dbInst_create $block $master hold_fault_$index]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block hold_fault_net_$index]
  [$cell findITerm Y] connect $net
}
$target connect $net
write_fault
puts "fault pin $target_name, $fewest hold cells before, [expr {$fewest + 2}] after"
