# Shared by the project checks: one line per item, settings from the
# environment, and the kit's LEF views and one layout (DEF or database)

# PASS, FAIL or INFO with the item's figure; failures are counted for the exit code
set failures 0
proc item {ok name figure} {
  global failures
  if {$ok eq "info"} {
    set verdict INFO
  } elseif {$ok} {
    set verdict PASS
  } else {
    set verdict FAIL
    incr failures
  }
  puts [format "%-4s  %-30s %s" $verdict $name $figure]
}

proc check_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  error "$name is not set"
}

set platform [check_env PLATFORM_DIR "$::env(FLOW_HOME)/platforms/asap7"]
set macro_types {fakeram7_64x256 fakeram7_256x256 fakeram7_256x32}

# LEF views of the kit's cells of every flavour and of the memories
proc read_cell_lefs {} {
  global platform macro_types
  foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_types {
    read_lef $platform/lef/$macro.lef
  }
}

# The kit's Liberty of one corner for each flavour given, then the memories,
# last, since the first Liberty read sets the time unit
proc read_kit_liberty {tag flavours} {
  global platform macro_types
  set lib_dir $platform/lib/NLDM
  foreach vt $flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]]
      if {[llength $found] == 0} {
        error "no $group $vt Liberty at $tag"
      }
      read_liberty [lindex $found 0]
    }
  }
  foreach macro $macro_types {
    if {![file readable $lib_dir/$macro.lib]} {
      error "cannot read $lib_dir/$macro.lib"
    }
    read_liberty $lib_dir/$macro.lib
  }
}

proc read_layout {layout} {
  global platform
  if {![file readable $layout]} {
    error "cannot read layout $layout"
  }
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
    return
  }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_cell_lefs
  read_def $layout
  if {[ord::get_db_block] eq "NULL"} {
    error "no design in $layout"
  }
}

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# Drivers with loads that carry no parasitics, from the timer's annotation
# report; an open output (such as an adder's CON) is not counted.
proc unannotated_drivers {} {
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "no parasitic annotation report: $annotation"
  }
  set count 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$pin eq "" || ($net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
        + [llength [get_ports -quiet -of_objects $net]] > 0)} {
      incr count
    }
  }
  return $count
}

# Parasitics for timing: a SPEF if one is named, else the routed wires
# extracted with the kit's rules and read back through SPEF_OUT, since
# extracted values reach timing through a SPEF in every OpenROAD build, else
# placement estimates. Returns how they were taken.
proc load_parasitics {spef spef_out} {
  global platform
  if {$spef ne "none"} {
    if {![file readable $spef]} {
      error "cannot read parasitics $spef"
    }
    read_spef $spef
    return "read from $spef"
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
      write_spef $spef_out
      read_spef $spef_out
      return "extracted from the routed wires"
    }
  }
  source $platform/setRC.tcl
  estimate_parasitics -placement
  return "estimated from placement (no wires in the layout)"
}
