# Drive and load of every port, and the clock references for the port delays

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# The core ports' budgets count from the mean clock arrival at the registers. These calls
# must follow the clocks, case analysis, loads and derates, and precede every port delay.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Feedthroughs are held pin to pin. Ahead of the input pin, set_max_delay counts the input
# delay, the driving cell and, once the tree is built, the reference pin's latency. Each
# bound therefore starts from the arrival that the timer gives the port's load on the path,
# edge by edge, as timed when the SDC is read. All are measured before any is set, since
# each exception makes the timer search again. Synthesis has no path query and no layout,
# so there the bound counts from the input delay alone.
proc bound_feedthroughs {inputs input_delay limit output_delay} {
  set bounds {}
  set measured [llength [info commands find_timing_paths]]
  foreach input [get_ports $inputs] {
    set name [get_full_name $input]
    set output [get_ports [regsub {_i(\[\d+\])?$} $name {_o\1}]]
    foreach edge {rise fall} {
      set arrival [expr {$measured ? "" : $input_delay}]
      foreach path [expr {$measured ? [find_timing_paths -${edge}_from $input -to $output -path_delay max] : {}}] {
        set points [get_property $path points]
        set pins [lmap point $points {get_full_name [get_property $point pin]}]
        set at [lsearch -exact $pins $name]
        if {$at >= 0 && $at + 1 < [llength $points]} {
          set arrival [get_property [lindex $points $at+1] arrival]
        }
      }
      if {$arrival eq ""} {
        error "feedthrough $name: no timed path to [get_full_name $output]"
      }
      lappend bounds [list $edge $input $output [expr {$arrival + $limit + $output_delay}]]
    }
  }
  foreach bound $bounds {
    lassign $bound edge input output value
    # one feedthrough and edge, pin to pin
    set_max_delay -ignore_clock_latency $value -${edge}_from $input -to $output
  }
}
