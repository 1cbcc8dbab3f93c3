# Boundary timing of the block at one corner, through its Liberty model or flat

source [file join [file dirname [info script]] read_layout.tcl]

set view    [check_env MODEL_VIEW]
set corner  [check_env MODEL_CORNER]
set output  [check_env MODEL_OUTPUT]
set slew    [check_env MODEL_SLEW]
set load    [check_env MODEL_LOAD]
set latency [check_env MODEL_LATENCY]
set design  [check_env MODEL_DESIGN]
# the level's functional clk period (ps), from its constraints on the make side
set clk_period [check_env MODEL_CLK_PERIOD]
if {![string is double -strict $clk_period] || $clk_period <= 0} {
  error "MODEL_CLK_PERIOD is not a period in ps: $clk_period"
}

proc need_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

# kit views of the corner: LVT and SLVT cells, then the macros, whose
# only view is typical and stands for every corner
set tag [dict get {ss SS tt TT ff FF} $corner]
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_cell_lefs
suppress_message STA 1212
read_kit_liberty $tag {LVT SLVT}

# The model sits in a wrapper that connects its pins straight to the
# ports. The flat block is timed at its own top, where its SPEF's port
# nodes are the ports: read_spef -path under a wrapper leaves the wrapper's
# ports out of every boundary net and moved clk by 4 ps.
if {$view eq "model"} {
  read_lef [need_file [check_env MODEL_LEF]]
  read_liberty [need_file [check_env MODEL_LIB]]
  read_verilog [need_file [check_env MODEL_WRAPPER]]
  link_design ${design}_wrap
  set block_cell [get_cells u_block]
  if {[get_property [get_lib_cells -of_objects $block_cell] name] ne $design} {
    error "u_block is not bound to the Liberty model"
  }
} elseif {$view eq "flat"} {
  read_verilog [need_file [check_env MODEL_NETLIST]]
  link_design $design
  read_spef [need_file [check_env MODEL_SPEF]]

  # every net with a load must carry the SPEF's parasitics
  set unannotated [unannotated_drivers]
  if {$unannotated > 0} {
    error "$unannotated loaded drivers have no parasitics in the SPEF"
  }
} else {
  error "MODEL_VIEW must be model or flat, not $view"
}

# Boundary conditions, the same in both views. Ideal clock edges with a
# source latency, and one slew at every input, so that the clock needs no
# driver and each figure counts from the block's pins.
set clock_ports {clk apb_pclk_i}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports apb_pclk_i]
set_clock_latency -source $latency [all_clocks]
set_propagated_clock [all_clocks]
set_input_transition $slew [all_inputs]
set_load $load [all_outputs]
set_case_analysis 0 [get_ports scan_en_i]

# The block's on-chip variation on the flat view, only to trace a
# mismatch to derates in the model; the check itself runs without.
if {$view eq "flat" && [check_env MODEL_FLAT_DERATE 0]} {
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -late -net_delay 1.05
  set memories [get_lib_cells [lmap macro $macro_types {string cat */ $macro}]]
  set_timing_derate -early -cell_delay 0.90 $memories
  set_timing_derate -late -cell_delay 1.10 $memories
}
set data_inputs {}
foreach port [get_ports [all_inputs]] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [get_ports [all_outputs]] {
  if {[get_full_name $port] ne "apb_pclk_o"} {
    lappend data_outputs $port
  }
}

set fh [open $output w]
proc record {kind pin related edge delay value} {
  global fh
  puts $fh [format "%s\t%s\t%s\t%s\t%s\t%.3f" $kind $pin $related $edge $delay $value]
}

# Setup and hold of each input against one clock at a time, with no
# output delays, so every constrained path from an input ends at a
# register. Both clocks rise at 0 with the same source latency, so the
# capture edge is one period on for setup and 0 for hold.
set period [dict create clk [expr {double($clk_period)}] pclk 10000.0]
proc time_checks {ports} {
  global period latency
  foreach clock {clk pclk} {
    set_input_delay 0 -clock $clock $ports
    foreach port $ports {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        foreach {delay kind} {max setup min hold} {
          foreach path [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $delay] {
            set at_pin [get_property [lindex [get_property $path points] 0] arrival]
            set slack [get_property $path slack]
            if {$kind eq "setup"} {
              set value [expr {[dict get $period $clock] + $latency - $at_pin - $slack}]
            } else {
              set value [expr {$at_pin - $slack - $latency}]
            }
            record $kind $name $clock $edge $delay $value
          }
        }
      }
    }
    unset_input_delay -clock $clock $ports
  }
}
time_checks $data_inputs

# clock to output, one clock at a time and with no input delays, so
# every constrained path to an output starts at a register
foreach clock {clk pclk} {
  set_output_delay 0 -clock $clock $data_outputs
  foreach port $data_outputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach delay {max min} {
        foreach path [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $delay] {
          set at_port [get_property [lindex [get_property $path points] end] arrival]
          record clock_to_output $name $clock $edge $delay [expr {$at_port - $latency}]
        }
      }
    }
  }
  unset_output_delay -clock $clock $data_outputs
}

# Input to output: the worst path into each output from any input, then
# from the inputs left, until none reaches it.
set_input_delay 0 -clock clk $data_inputs
set_output_delay 0 -clock clk $data_outputs
foreach port $data_outputs {
  set name [get_full_name $port]
  set sources $data_inputs
  while {[llength $sources] > 0} {
    set paths [find_timing_paths -from $sources -to $port -path_delay max]
    if {[llength $paths] == 0} {
      break
    }
    set start [get_full_name [get_property [lindex $paths 0] startpoint]]
    foreach edge {rise fall} {
      foreach delay {max min} {
        foreach path [find_timing_paths -from [get_ports $start] -${edge}_to $port -path_delay $delay] {
          set points [get_property $path points]
          set value [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
          record combinational $name $start $edge $delay $value
        }
      }
    }
    set remaining {}
    foreach source $sources {
      if {[get_full_name $source] ne $start} {
        lappend remaining $source
      }
    }
    set sources $remaining
  }
}

# Scan enable, which the functional case analysis holds constant:
# its checks, then its feedthrough. Nothing else is timed after this.
unset_case_analysis [get_ports scan_en_i]
unset_input_delay -clock clk $data_inputs
unset_output_delay -clock clk $data_outputs
time_checks [get_ports scan_en_i]
set_input_delay 0 -clock clk [get_ports scan_en_i]
set_output_delay 0 -clock clk [get_ports scan_en_o]
foreach edge {rise fall} {
  foreach delay {max min} {
    foreach path [find_timing_paths -from [get_ports scan_en_i] -${edge}_to [get_ports scan_en_o] -path_delay $delay] {
      set points [get_property $path points]
      set value [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      record combinational scan_en_o scan_en_i $edge $delay $value
    }
  }
}

# the pclk feedthrough, as the clock's own arrival at apb_pclk_o
foreach edge {rise fall} {
  foreach delay {max min} {
    set arrival [get_property [sta::get_port_pin [get_ports apb_pclk_o]] arrival_${delay}_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      error "no pclk arrival at apb_pclk_o"
    }
    record combinational apb_pclk_o apb_pclk_i $edge $delay [expr {$arrival - $latency}]
  }
}
close $fh
puts "model match: $view view at $tag, clk at $clk_period ps, timed into $output"
