# Layout settings of raa_enc, by stage

# corners and cells
set setup_corner ss
set hold_corner  ff
set corners      [list $setup_corner $hold_corner]
set vt_list      {L SL}
set tap_master   TAPCELL_ASAP7_75t_R
set lockup_latch DLLx1_ASAP7_75t_L

# Thin and fractional drive cells crowd the pins, as the kit's own flow
# notes. That bars the HB*xp67 delay cells from repair too: as hold buffers
# they left the shared write-data nets of the stacked macros over their
# slew limit. The macro pins' planned cells are these cells, put in by name
# after the last branch, where each drives one pin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* ICG*}

# Names of the encoder's cells: flat synthesis of a wrapper puts its
# instance name in front of every one.
set instance_prefix ""

# Routing: M8 and M9 carry power alone. M1 holds the cells' pins and rails,
# so signals start on M2.
set signal_layers M2-M7
set clock_layers  M4-M7

# Floorplan. The outline is release 1.3's, fixed for raa_enc and
# raa_enc_fast so that either is a drop-in: at RTL freeze its standard
# cells and macros filled 53% of this core, about 1.4 times as tall as
# wide. A derived outline would step with the netlist's area and move
# every pin. Two lane bands, each with its own macros (floorplan_style
# bands); the four-lane level sets its own outline and columns.
set floorplan_style bands
set macro_stack_gap 0.0
set core_width   167.616
set core_height  233.28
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
set pclk_pin_centred 0

# power grid (um); the M5 and M6 pitches are the level's
set rail_width    0.018
set m5_width      0.12
set m6_width      0.288
set m7_width      0.544
set m7_pitch      21.6
set top_width     1.6
set top_pitch     21.6

# scan
set scan_chains      16
set scan_flop_map    {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_sync_stage1 {*stage1_q*}
set scan_en_buffer   BUFx4_ASAP7_75t_L

# Spare cells for metal-only fixes, one group in every tile of about
# 20 um that holds logic, so every logic cell lies within one tile pitch
# of a group (17.4 and 18.2 um at most in release-14), and one inside the
# placed region of each unit with control logic (its cells' box, by name)
set spare_prefix   spare_
set spare_tile     20.0
set spare_tile_min_cells 1
set spare_region_margin 2.0
set spare_gates {
  nand2 NAND2x1_ASAP7_75t_L  2
  nor2  NOR2x1_ASAP7_75t_L   2
  inv   INVx2_ASAP7_75t_L    2
  aoi22 AOI22xp5_ASAP7_75t_L 1
  xor2  XOR2xp5_ASAP7_75t_L  1
  buf   BUFx4_ASAP7_75t_L    1
}
set spare_high_kinds {nand2 aoi22}
set spare_flop     SDFHx1_ASAP7_75t_L
set spare_tie_low  TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L
# The assembler's clock gates stand among its data registers and join the
# clock tree, which the spare check leaves out of a unit's box, so its box is
# its control logic alone. The stages' gates count here at eight lanes (see
# the four-lane settings).
set spare_regions {
  sequencer  {u_seq_ctrl.*} {}
  apb        {u_apb_regs.*} {}
  assembler  {u_in_asm.*}   {u_in_asm.data_q* u_in_asm.shift_q* u_in_asm.write_data* u_in_asm.g_part*}
  stage1     {u_acc1.g_part* u_acc1.g_lane*.first_q*} {}
  stage2     {u_acc2.g_part* u_acc2.g_lane*.first_q* u_acc2.out_valid* u_acc2.out_start*} {}
}
set spare_pclk_region apb
# A unit's own group stands at the unit cell nearest its box's middle (middle), at the unit
# cell nearest its cells' median (median), or at the box's middle itself unless that lies on a
# macro, and then as for median (centre). A unit of a few cells has every cell on an edge of
# its box, so a group at one of them can be legalised out of the box: stage 1's four control
# flops at four lanes took a group at the one on the box's west edge (release-18-t3).
set spare_unit_anchor centre

# placement
set place_density    0.62
set place_seed       1
set setup_margin     0.0

# APB and scan-enable feedthroughs: a strong buffer at each pin and a
# repeater at mid-height, each about 115 um of M7 apart
set feedthrough_buffer BUFx12f_ASAP7_75t_SL
set feedthrough_branch_buffer BUFx6f_ASAP7_75t_L
set feedthrough_edge_gap 2.0

# Feedthrough window: every bit's early delay above the forwarded clock's
# late delay plus 8 ps at SS and FF, and its late delay within the 150 ps
# bound at SS. Each fast bit gets the chain of pad cells, between the long
# wire and the output buffer, that gives the largest of the three margins'
# least after these biases; setup keeps the larger one, since sign-off's
# extraction reads these paths about 5 ps slower than ours. Strong SLVT
# buffers keep 51 to 59% of what they cost at SS as early delay at FF,
# against 44% for the delay cells. Each chain's effect on the path (ps:
# early at SS, late at SS, early at FF) is the median over its bits in
# run trial-w6, or read there by swapping the pads of a routed bit where
# fewer than five bits had the chain. It is less than the cells' own delay,
# because the long wire then drives a smaller pin, and late gains more than
# early, since the cells' rise and fall differ. The first cell is next to
# the output buffer. The ECO places the pads and reroutes the long wire,
# which moves a bit by up to 8 ps, so a second round changes the chains of
# the bits then outside the biased window.
set feedthrough_pad_chains {
  {BUFx6f_ASAP7_75t_SL}                       {12.7 12.4  6.8}
  {BUFx12f_ASAP7_75t_SL}                      {13.0 16.1  8.6}
  {BUFx16f_ASAP7_75t_SL}                      {16.1 20.3 10.8}
  {BUFx10_ASAP7_75t_SL}                       {17.6 18.7 10.4}
  {BUFx12_ASAP7_75t_SL}                       {19.2 23.4 12.1}
  {BUFx4_ASAP7_75t_SL}                        {19.3 23.0 10.5}
  {BUFx6f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}   {31.6 38.9 19.9}
  {BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} {30.7 38.9 20.6}
  {BUFx10_ASAP7_75t_SL BUFx10_ASAP7_75t_SL}   {31.6 39.7 19.8}
  {BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}  {33.8 42.0 21.9}
  {BUFx12_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}   {37.2 46.6 23.9}
}
set window_hold_margin  4.0
# The project's timing check drives each input through the constraints'
# BUFx4 and reads every bit about 10 ps slower than this window; at 8 ps
# the ECO's rerouting took one bit 1.6 ps over 150 ps there (hold-t19).
set window_setup_margin 10.0

# clock tree (ps): both clocks from one cell list, skew bounded so the
# builder does not trade it for slack
set cts_buffers        {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer    BUFx12_ASAP7_75t_L
set macro_clock_buffer BUFx16f_ASAP7_75t_L
set macro_buffer_delay   45
set macro_stage_delay    20
set macro_hang_passes    3
set macro_chain_stages_max 4
# The buffers ahead of the macro buffer drive one buffer's input, so a
# BUFx4 serves; eleven BUFx16f had drawn 0.05 mW more (trial hold-t16).
set macro_chain_buffer   BUFx4_ASAP7_75t_L
set macro_feed_ps_per_um 0.3
set macro_feed_max_um    40
set macro_chain_max_um   90
set macro_wire_ps_per_um 0.15
# Macro input hold: at most one delay cell at each macro input pin, sized
# by the pin's own hold slack at FF to keep the allowance that the
# memories' typical-only views call for. The nominal delays (ps at FF into
# one macro pin, early derate) give the first guess; sizing then goes by
# timing, one cell size at a time.
set macro_hold_cells {HB1xp67_ASAP7_75t_L 20 HB2xp67_ASAP7_75t_L 28 HB3xp67_ASAP7_75t_L 36 HB4xp67_ASAP7_75t_L 44}
set macro_hold_allowance 5.0
set cts_max_skew       30
set cts_sink_slew      45
set cts_setup_margin   0.0
set cts_hold_margin    5.0
set clock_insertion_max 350
set clock_skew_max      80

# global and detailed routing, fill
set route_layer_adjustment 0.25
set route_overflow_max     0
# Detailed routing starts only with timing nearly met on global-route
# estimates, which came out 10 to 20 ps worse than extraction here.
set route_wns_floor        -15.0
set feedthrough_max        150.0
set route_setup_margin     5.0
set route_hold_margin      3.0
# The first ECO round gives setup slack over this margin back to power,
# which undid the repairs' upsizing of the input flops (trial hold-t18).
set power_setup_margin     50.0
set route_threads          4
set route_end_iter         64
# Fill: decap cells first, which keeps the count of fill instances down,
# then plain fill of each threshold voltage, since the placer matches the
# cells beside a gap and the tap cells are RVT.
set fill_cells [concat \
  {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L} \
  {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}]
set antenna_diode          ""

# ECO on the filled database. Sign-off's own extraction read the APB
# feedthroughs 6 ps slower than ours, so setup keeps 10 ps in hand.
set eco_setup_margin 10.0
set eco_hold_margin  0.0
# A hold cell comes out in the ECO only where its path keeps this much hold
# slack at FF without it; sign-off's extraction read hold up to 7.8 ps
# worse than the router's at the macro pins, and this stays above that.
set hold_recovery_margin 15.0
