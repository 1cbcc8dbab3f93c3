# Floorplan: die, macros, rows, taps, tracks, pins, scan flop swap

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

read_physical_libraries
read_verilog $build_dir/1_synth.v
link_design $design

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

# area of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is fixed (settings). Utilization counts standard cells
# and macros over the core, with the netlist as synthesized.
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.3f" \
  $cell_area $macro_area $core_width $core_height \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
make_asap7_tracks
set_up_timing

# macros
proc find_macros {master_name name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# bank and lane-band indices from g_bank[b].g_part[m]
proc bank_and_part {inst} {
  regexp {g_bank\\?\[(\d+)\\?\].*g_part\\?\[(\d+)\\?\]} [$inst getName] -> bank part
  list $bank $part
}

proc place_macro_at {inst x y orientation} {
  global macro_grid_x macro_grid_y
  place_macro -macro_name [$inst getName] -exact -orientation $orientation \
    -location [list [snap $x $macro_grid_x] [snap $y $macro_grid_y]]
  $inst setPlacementStatus FIRM
}

# The macro placer refuses a macro within its spacing of another, so
# stacked macros are set in the database directly.
# A macro flipped north to south has its pins half an M4 pitch off the
# tracks at a grid point, so it stands 0.024 um above one.
proc place_macro_stacked {inst x y orientation} {
  global macro_grid_x macro_grid_y
  set offset [expr {$orientation in {MX R180} ? 0.024 : 0.0}]
  set y [expr {[snap [expr {$y - $offset}] $macro_grid_y] + $offset}]
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu [snap $x $macro_grid_x]] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

set message_macros [find_macros fakeram7_64x256  {u_msg_bank}]
set middle_macros  [find_macros fakeram7_256x256 {u_mid_bank}]
set index_macros   [find_macros fakeram7_256x32  {u_idx_table}]
if {[llength $index_macros] != 1 || [llength $message_macros] == 0 || [llength $middle_macros] == 0} {
  puts "Error: macros not found (message [llength $message_macros], intermediate [llength $middle_macros], index [llength $index_macros])"
  exit 1
}

set x0 $core_margin
set y0 $core_margin
set message_width  [ord::dbu_to_microns [[[lindex $message_macros 0] getMaster] getWidth]]
set message_height [ord::dbu_to_microns [[[lindex $message_macros 0] getMaster] getHeight]]
set middle_width   [ord::dbu_to_microns [[[lindex $middle_macros 0] getMaster] getWidth]]
set middle_height  [ord::dbu_to_microns [[[lindex $middle_macros 0] getMaster] getHeight]]
set index_inst     [lindex $index_macros 0]
set index_width    [ord::dbu_to_microns [[$index_inst getMaster] getWidth]]
set index_height   [ord::dbu_to_microns [[$index_inst getMaster] getHeight]]

if {$floorplan_style eq "bands"} {
  set band_height [expr {$core_height / 2.0}]

  # Message banks stacked at the west edge of each lane band, pins facing
  # east (mirrored) towards the accumulators.
  set stack_height [expr {2 * $message_height + 2 * $macro_halo}]
  foreach inst $message_macros {
    lassign [bank_and_part $inst] bank part
    set y [expr {$y0 + $part * $band_height + ($band_height - $stack_height) / 2.0 \
      + $bank * ($message_height + 2 * $macro_halo)}]
    place_macro_at $inst [expr {$x0 + $input_strip}] $y MY
  }
  set message_east [expr {$x0 + $input_strip + $message_width}]

  # Intermediate banks side by side towards the east: the inner one faces
  # the central column, the outer one is mirrored and faces the output strip.
  set outer_x [snap_down [expr {$x0 + $core_width - $output_strip - $middle_width}] $macro_grid_x]
  set inner_x [snap_down [expr {$outer_x - 2 * $macro_halo - $middle_width}] $macro_grid_x]
  foreach inst $middle_macros {
    lassign [bank_and_part $inst] bank part
    set y [expr {$y0 + $part * $band_height + ($band_height - $middle_height) / 2.0}]
    if {$bank == 0} {
      place_macro_at $inst $inner_x $y R0
    } else {
      place_macro_at $inst $outer_x $y MY
    }
  }

  # index table on the centre line, pins facing the central column
  place_macro_at $index_inst [expr {$message_east + $pin_room}] \
    [expr {$y0 + $band_height - $index_height / 2.0}] MY
} else {
  # Two columns, each a stacked pair with one halo around the stack. The
  # banks meet on their short edges, which have no pins, but the first pin
  # of the long edge lies 0.048 um from a short edge, and an exact abutment
  # left the router no room for it beside the other macro's obstruction
  # (route-l1): the banks stand a small gap apart.
  #
  # The upper macro of each pair and the index table are flipped north to
  # south, so that the clock pins, which lie at the top of a macro's pin
  # edge, meet at the middle of each stack near the tree in the channel.
  # With every clock pin at the top, the upper intermediate macro's lay at
  # the north edge, 44 um from the tree, and the macros' arrivals spread
  # over 47 ps (route-l2).
  #
  # Message pair in the west column, pins facing east into the channel
  # between the columns.
  set message_x [expr {$x0 + $input_strip + $macro_halo}]
  set message_y [snap_up [expr {$y0 + $message_stack_offset + $macro_halo}] $macro_grid_y]
  foreach inst $message_macros {
    lassign [bank_and_part $inst] bank part
    place_macro_stacked $inst $message_x [expr {$message_y + $bank * ($message_height + $macro_stack_gap)}] \
      [expr {$bank == 0 ? "MY" : "R180"}]
  }
  set message_east [expr {[snap $message_x $macro_grid_x] + $message_width}]
  set message_top [expr {$message_y + 2 * $message_height + $macro_stack_gap}]

  # Intermediate pair in the east column over the full height, pins
  # facing west into the channel.
  set middle_x [snap_down [expr {$x0 + $core_width - $output_strip - $macro_halo - $middle_width}] $macro_grid_x]
  set middle_y [snap_up [expr {$y0 + $macro_halo}] $macro_grid_y]
  foreach inst $middle_macros {
    lassign [bank_and_part $inst] bank part
    place_macro_stacked $inst $middle_x [expr {$middle_y + $bank * ($middle_height + $macro_stack_gap)}] \
      [expr {$bank == 0 ? "R0" : "MX"}]
  }

  # The index table stands upright on the message pair's north side, its
  # pins facing the channel in line with the message pins, where stage 1
  # reaches all three, and its clock pin at its south end.
  set index_x [snap_down [expr {$message_east - $index_width}] $macro_grid_x]
  set index_y [expr {$message_top + 2 * $macro_halo}]
  place_macro_stacked $index_inst $index_x $index_y R180
}

# every macro and its halo inside the core
set core_box [list $x0 $y0 [expr {$x0 + $core_width}] [expr {$y0 + $core_height}]]
foreach inst [concat $message_macros $middle_macros $index_macros] {
  set box [$inst getBBox]
  set outline [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  lassign $outline left bottom right top
  if {$left - $macro_halo < $x0 - 1e-6 || $bottom - $macro_halo < $y0 - 1e-6
      || $right + $macro_halo > $x0 + $core_width + 1e-6 || $top + $macro_halo > $y0 + $core_height + 1e-6} {
    puts "Error: macro [$inst getName] with its halo lies outside the core ($outline)"
    exit 1
  }
}

# rows around macros, taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins. The pin placer reports each pin that it moves from the die edge
# to its own centre a few nm inside, which is every pin here.
suppress_message PPL 70

proc track_coordinate {value offset pitch} {
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

proc place_side_pin {port side position} {
  global die_width die_height pins_west_east_layer pins_north_south_layer
  switch $side {
    west  { set location [list 0 [track_coordinate $position 0.012 0.048]]; set layer $pins_west_east_layer }
    east  { set location [list $die_width [track_coordinate $position 0.012 0.048]]; set layer $pins_west_east_layer }
    north { set location [list [track_coordinate $position 0.012 0.048] $die_height]; set layer $pins_north_south_layer }
    south { set location [list [track_coordinate $position 0.012 0.048] 0]; set layer $pins_north_south_layer }
  }
  place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
}

proc bus_width {name} {
  llength [get_ports -quiet "${name}\[*\]"]
}

# Stream pins: each lane's 16 input bits and 64 output bits spread over
# one span of the west and east edges, lane 0 at the south. With bands,
# the four lanes of a band share its height; with columns, the lanes share
# the whole height. The control pins sit in a gap at the centre line.
set lanes [expr {[bus_width in_data] / 16}]
if {$floorplan_style eq "bands"} {
  set lanes_per_span 4
} else {
  set lanes_per_span $lanes
}
set spans [expr {$lanes / $lanes_per_span}]
set span_height [expr {$core_height / $spans}]
set centre [expr {$y0 + $core_height / 2.0}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set span [expr {$lane / $lanes_per_span}]
  set slot [expr {$lane % $lanes_per_span}]
  set lane_span [expr {($span_height - $pin_centre_gap / 2.0) / $lanes_per_span}]
  set span_bottom [expr {$y0 + $span * ($span_height + $pin_centre_gap / 2.0) + $slot * $lane_span}]
  if {$spans == 1} {
    set lane_span [expr {($core_height - $pin_centre_gap) / $lanes}]
    set span_bottom [expr {$y0 + $slot * $lane_span + ($slot >= $lanes / 2 ? $pin_centre_gap : 0)}]
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    place_side_pin "in_data\[[expr {16 * $lane + $bit}]\]" west \
      [expr {$span_bottom + ($bit + 0.5) * $lane_span / 16.0}]
  }
  for {set bit 0} {$bit < 64} {incr bit} {
    place_side_pin "out_data\[[expr {64 * $lane + $bit}]\]" east \
      [expr {$span_bottom + ($bit + 0.5) * $lane_span / 64.0}]
  }
}

# control pins at the centre line
foreach {port offset} {in_valid -2.4 in_start -1.44 clk 0 rst_n 1.44 apb_psel 2.4} {
  place_side_pin $port west [expr {$centre + $offset}]
}
foreach {port offset} {out_valid -0.96 out_start 0.96} {
  place_side_pin $port east [expr {$centre + $offset}]
}

# APB and scan enable: inputs north, their twins south at the same x
set north_ports {}
foreach name {apb_pclk apb_presetn apb_paddr apb_pwrite apb_penable apb_pwdata apb_prdata apb_pready apb_pslverr scan_en} {
  set width [bus_width ${name}_i]
  if {$width == 0} {
    lappend north_ports [list ${name}_i ${name}_o]
  } else {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend north_ports [list "${name}_i\[$bit\]" "${name}_o\[$bit\]"]
    }
  }
}
lassign $pins_north_span span_start span_end
set north_start [expr {$x0 + $span_start * $core_width}]
set north_pitch [expr {($span_end - $span_start) * $core_width / [llength $north_ports]}]

# The forwarded pclk can take the pin place nearest the middle of the span
# that lies halfway between two M7 straps of the grid (pdn.tcl: every half
# pitch from a quarter pitch on), away from the span's edges and the straps.
if {$pclk_pin_centred} {
  set centre [expr {($north_start + $north_start + [llength $north_ports] * $north_pitch) / 2.0}]
  set between [expr {$x0 + $m7_pitch / 2.0 + round(($centre - $x0 - $m7_pitch / 2.0) / ($m7_pitch / 2.0)) * $m7_pitch / 2.0}]
  set place [expr {max(0, min([llength $north_ports] - 1, int(round(($between - $north_start) / $north_pitch - 0.5))))}]
  set pclk_pair [lindex $north_ports 0]
  set north_ports [linsert [lrange $north_ports 1 end] $place $pclk_pair]
}
set index 0
foreach pair $north_ports {
  lassign $pair north_port south_port
  set x [expr {$north_start + ($index + 0.5) * $north_pitch}]
  place_side_pin $north_port north $x
  place_side_pin $south_port south $x
  incr index
}

# Chain c runs north to south near the c-th sixteenth of the width, so
# its scan_in and scan_out sit there, between the APB pins.
set chains [bus_width scan_in]
for {set chain 0} {$chain < $chains} {incr chain} {
  set x [expr {$x0 + ($chain + 0.5) * $core_width / $chains + $north_pitch / 2.0}]
  place_side_pin "scan_in\[$chain\]" north $x
  place_side_pin "scan_out\[$chain\]" south $x
}

# every flop becomes its scan twin; stitching follows global placement
scan_swap_flops

report_design_area
save_stage 2_floorplan
