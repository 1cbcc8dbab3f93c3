# Drive and load of every port, and the clock references for the port delays

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers. These calls must follow
# the clocks, case analysis, loads and derates, and precede every port delay.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Mean insertion of a clock at its registers, 0 before the tree. With several corners
# loaded we take the latest, which suits the setup checks that use it.
proc clock_insertion {clock} {
  if {![catch {mean_clock_arrival $clock} insertion]} {
    return $insertion
  }
  set latest 0.0
  foreach scene [sta::scenes] {
    if {[llength [info commands $scene]]} {
      set scene [$scene name]
    }
    set latest [expr {max($latest, [mean_clock_arrival $clock $scene])}]
  }
  return $latest
}
