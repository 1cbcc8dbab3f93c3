# Layout settings of raa_enc, by stage

# corners and cells
set setup_corner ss
set hold_corner  ff
set corners      [list $setup_corner $hold_corner]
set vt_list      {L SL}
set tap_master   TAPCELL_ASAP7_75t_R
set lockup_latch DLLx1_ASAP7_75t_L

# Thin and fractional drive cells crowd the pins, as the kit's own flow
# notes. That bars the HB*xp67 delay cells too: as hold buffers they left
# the shared write-data nets of the stacked macros over their slew limit.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* ICG*}

# SLVT cells are capped at a quarter of all cells; repair takes them only if allowed
set slvt_share_max 0.25
set repair_with_slvt 0

# routing
set signal_layers M1-M7
set clock_layers  M4-M7

# floorplan: utilization counts standard cells and macros over the core
set utilization  0.53
set aspect_ratio 1.4
set core_margin  2.16
set macro_grid_x 0.432
set macro_grid_y 2.16
set macro_halo   1.08
set input_strip  16.2
set output_strip 16.2
set pin_room     8.64
set tap_distance 25

# pins
set pins_west_east_layer M4
set pins_north_south_layer M5
set pin_centre_gap 6.0
set pins_north_span {0.18 0.82}

# power grid (um)
set rail_width    0.018
set m5_width      0.12
set m5_pitch      10.8
set m6_width      0.288
set m6_pitch      10.8
set m7_width      0.544
set m7_pitch      21.6
set top_width     1.6
set top_pitch     21.6

# scan
set scan_chains      16
set scan_flop_map    {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_sync_stage1 {*stage1_q*}
set scan_en_buffer   BUFx4_ASAP7_75t_L

# placement
set place_density    0.62
set place_seed       1
set setup_margin     0.0
set hold_margin      5.0
