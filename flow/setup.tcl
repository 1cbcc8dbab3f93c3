# ASAP7 libraries, corners, tracks and wire RC shared by every stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

# the level's own settings: raa_enc or its speed grade raa_enc_fast
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "raa_enc"}]
source $flow_dir/levels/$level.tcl

# A session of one corner, for the timing views of the block
if {[info exists ::env(VIEW_CORNER)] && $::env(VIEW_CORNER) ne ""} {
  set corners [list $::env(VIEW_CORNER)]
  set setup_corner $::env(VIEW_CORNER)
  set hold_corner $::env(VIEW_CORNER)
}

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set sdc_file  $::env(SDC)
set platform  $::env(PLATFORM_DIR)
set lib_dir   $platform/lib/NLDM
set_thread_count $::env(THREADS)

# corners: slow for setup, fast for hold; the macros have a typical view only
set corner_names {ss SS tt TT ff FF}
set macro_types {fakeram7_64x256 fakeram7_256x256 fakeram7_256x32}

define_corners {*}$corners
foreach corner $corners {
  set tag [dict get $corner_names $corner]
  foreach vt $vt_list {
    set vt_name [expr {$vt eq "L" ? "LVT" : "SLVT"}]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set lib [glob $lib_dir/asap7sc7p5t_${group}_${vt_name}_${tag}_nldm_*.lib*]
      read_liberty -corner $corner [lindex [lsort $lib] 0]
    }
  }
  foreach macro $macro_types {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

proc read_physical_libraries {} {
  global platform vt_list macro_types
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt [concat $vt_list R] {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_types {
    read_lef $platform/lef/$macro.lef
  }
}

# Tracks of the kit. M2 has seven tracks per 0.27 um row, so its
# pattern is laid as seven interleaved grids.
proc make_asap7_tracks {} {
  foreach {layer x_offset x_pitch y_offset y_pitch} {
    M1 0.009 0.036 0.009 0.036
    M3 0.009 0.036 0.009 0.036
    M4 0.009 0.036 0.012 0.048
    M5 0.012 0.048 0.012 0.048
    M6 0.012 0.048 0.016 0.064
    M7 0.016 0.064 0.016 0.064
    M8 0.116 0.080 0.116 0.080
    M9 0.116 0.080 0.116 0.080
  } {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
  }
  foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
  }
}

# Wire RC per um, from the kit's correlation table. Signals take the mean
# of M2 to M5, clocks M5, where the tree is routed. M8 and M9 have no
# values in the kit; the grid checks need their resistance, taken from the
# extraction rules.
proc set_wire_parasitics {} {
  foreach {layer resistance capacitance} {
    M1 7.04175E-02 1e-10
    M2 4.62311E-02 1.84542E-01
    M3 3.63251E-02 1.53955E-01
    M4 2.03083E-02 1.89434E-01
    M5 1.93005E-02 1.71593E-01
    M6 1.18619E-02 1.76146E-01
    M7 1.25311E-02 1.47030E-01
  } {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_layer_rc -layer M8 -resistance 8.4E-03
  set_layer_rc -layer M9 -resistance 8.9E-03
  foreach {via resistance} {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02 V6 8.20E-03 V7 8.20E-03 V8 6.30E-03} {
    set_layer_rc -via $via -resistance $resistance
  }
  set_wire_rc -signal -layers {M2 M3 M4 M5}
  set_wire_rc -clock -layer M5
}

# constraints, wire RC, layers and cell choice for a loaded design
proc set_up_timing {} {
  global sdc_file signal_layers clock_layers dont_use_cells repair_with_slvt
  read_sdc $sdc_file
  set_wire_parasitics
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $dont_use_cells
  if {!$repair_with_slvt} {
    set_dont_use *_ASAP7_75t_SL
  }
  run_hook timing_set_up
}

# Optional scripts of the router's own, from tools/, at fixed points of a
# stage; without them the flow runs on OpenROAD's commands alone.
proc run_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    source $::env(FLOW_HOOKS)/$name.tcl
  }
}

# The feedthrough bounds are measured from the timing when the SDC is
# read, so it is read again once the netlist or the wires have changed.
# Without an argument the extracted parasitics stay as they are.
proc refresh_timing {{parasitics ""}} {
  global sdc_file
  if {$parasitics ne ""} {
    estimate_parasitics $parasitics
  }
  read_sdc $sdc_file
  run_hook timing_set_up
  if {$parasitics ne ""} {
    estimate_parasitics $parasitics
  }
}

# Wires extracted by the kit's rules, timed through a SPEF file
proc time_extracted {spef_file} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef_file
  read_spef $spef_file
  refresh_timing
}

# The count of router violations left: the hook's check where the router
# has one, else the last count in the router's own log.
proc router_violations {route_log} {
  set ::router_violations ""
  run_hook route_check
  if {$::router_violations ne ""} {
    return $::router_violations
  }
  set count -1
  foreach line [split $route_log "\n"] {
    regexp {Number of violations = (\d+)} $line -> count
  }
  return $count
}

# Every LVT cell on a timing path takes its SLVT twin, same footprint and
# pins, but for do-not-touch cells and those whose master or instance name
# matches one of the patterns given. Returns how many were swapped.
proc path_cells_to_slvt {path {keep_masters {}} {keep_names {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set kept 0
    foreach pattern $keep_masters {
      set kept [expr {$kept || [string match $pattern $master]}]
    }
    foreach pattern $keep_names {
      set kept [expr {$kept || [string match $pattern [$inst getName]]}]
    }
    if {!$kept && [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
      set twin_master [$db findMaster $twin]
      if {$twin_master ne "NULL"} {
        $inst swapMaster $twin_master
        incr swapped
      }
    }
  }
  return $swapped
}

# Cells of the _i to _o feedthroughs take SLVT. Returns how many were swapped.
proc feedthrough_cells_to_slvt {} {
  set swapped 0
  foreach input [get_ports {apb_*_i scan_en_i}] {
    set name [get_full_name $input]
    if {$name eq "apb_pclk_i"} {
      continue
    }
    set output [get_ports [regsub {_i(\[\d+\])?$} $name {_o\1}]]
    foreach path [find_timing_paths -from $input -to $output -path_delay max] {
      incr swapped [path_cells_to_slvt $path]
    }
  }
  return $swapped
}

# Cells of the register paths short of setup slack take SLVT: every LVT
# cell on the worst path of each register endpoint under the margin. Paths
# from or to a port are left to their own budgets (the feedthroughs to
# their window), and the macro pins' hold cells and the clock tree stay.
# Returns how many were swapped.
proc critical_cells_to_slvt {margin} {
  set swapped 0
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    if {[get_property [get_property $path startpoint] is_port] || [get_property [get_property $path endpoint] is_port]} {
      continue
    }
    incr swapped [path_cells_to_slvt $path {HB*} {clkbuf*}]
  }
  return $swapped
}

proc load_stage {db_file} {
  read_db $db_file
  set_up_timing
}

proc save_stage {name} {
  global build_dir
  write_db  $build_dir/$name.odb
  write_def $build_dir/$name.def
}
