# Shared part of the deliberate bad inputs: loads the base layout, finds chain elements

source [file join [file dirname [info script]] .. .. checks read_layout.tcl]

read_layout [check_env FAULT_LAYOUT]
set block [ord::get_db_block]
set db [ord::get_db]

# The level's instance prefix, empty for raa_enc, goes in front of every
# name of the encoder's cells. The spares are the layout's own and have none.
if {![info exists ::env(FAULT_PREFIX)]} {
  error "FAULT_PREFIX is not set"
}
set prefix $::env(FAULT_PREFIX)

# instance at a position of a chain, from the flow's chain file
proc chain_element {chain position} {
  set fh [open [check_env FAULT_CHAINS]]
  set found ""
  while {[gets $fh line] >= 0} {
    if {[lindex $line 0] eq $chain && [lindex $line 1] eq $position} {
      set found [[ord::get_db_block] findInst [lindex [split $line] 2]]
    }
  }
  close $fh
  if {$found eq "" || $found eq "NULL"} {
    error "no element $position in chain $chain"
  }
  return $found
}

proc macro_named {name} {
  set name $::prefix$name
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string map {\\ {}} [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "no macro $name"
}

# a chain of delay cells placed at a point, spliced in front of a load
proc insert_delay_cells {load count x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
  set net [$load getNet]
  $load disconnect
  for {set index 0} {$index < $count} {incr index} {
    set cell [odb::dbInst_create $block $master "fault_delay_$index"]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block "fault_delay_net_$index"]
    [$cell findITerm Y] connect $net
  }
  $load connect $net
}

proc write_fault {} {
  write_def [check_env FAULT_OUTPUT]
}

proc instance_named {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# an instance of the encoder, by its name without the level's prefix
proc unit_instance {name} {
  instance_named $::prefix$name
}

# The instance nearest a point by Manhattan distance, among those that the
# command prefix "accepts" takes (it gets the instance as its last word)
proc nearest_instance {x y accepts} {
  set nearest ""
  set nearest_distance 1e18
  foreach inst [[ord::get_db_block] getInsts] {
    if {![{*}$accepts $inst]} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $inst
    }
  }
  if {$nearest eq ""} {
    error "no instance that $accepts takes"
  }
  return $nearest
}
