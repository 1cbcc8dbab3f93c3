# Settings of raa_enc_lanes4, the four-lane derivative at 1.0 GHz (release 1.7)

set instance_prefix u_raa_enc.

# SLVT cells are capped at a quarter of all cells; repair keeps to LVT.
set slvt_share_max 0.25
set repair_with_slvt 0
set slvt_swap_margin ""

# Power grid pitches (um), raa_enc's
set m5_pitch 5.4
set m6_pitch 10.8
set index_macro_m5_pitch ""

# The macros' clock advance over the registers' mean at SS. With the
# stacks' clock pins at their middles, the five macros arrive within 4 ps
# of each other, 30 to 34 ps ahead of the mean, and they are the earliest
# sinks: at raa_enc's 30 ps the skew was 70.1 ps (route-l3), at the flow's
# own bound. 25 ps keeps about 5 ps under it.
set macro_clock_advance 25

# Outline, derived at RTL freeze from the level's first synthesis: 1,680.1 um2
# of standard cells by their outlines and 9,049.3 um2 of macros at 53% give
# 20,244 um2 of core.
# The east column of two stacked 256x256 macros with one halo sets the height
# at 631 rows, and the width follows, snapped to the macro grid.
set floorplan_style columns
set core_width  118.8
set core_height 170.37

# Strips along the west and east edges sized for their flops and pin
# buffers; the channel between the columns takes the rest (37.2 um).
set input_strip  5.4
set output_strip 5.4

# The message pair sits 27.864 um above the core's south edge, which leaves
# 46.7 um to the north for the index table (44.2 um with its halo). The
# macros stand on the M4 track grid, since stacked macros of 46.8 and 84 um
# cannot keep to the 2.16 um grid of raa_enc.
set message_stack_offset 27.864
set macro_grid_y 0.048

# Stacked macros stand 0.12 um apart, so that the pins beside the shared
# edge keep their spacing to the other macro (route-l1). The upper one is
# flipped, and 2.5 M4 pitches keep its pins on track. The east column is
# then 170.28 um with its halo, inside the 170.37 um core.
set macro_stack_gap 0.12

# APB and scan-enable pins over the channel, the only stretch of the north
# and south edges with rows at mid-height for the feedthrough repeaters
set pins_north_span {0.36 0.64}

# The forwarded pclk's pins stand near the middle of the APB pins, halfway
# between two M7 straps. At the west end of the span, 3 um from the
# channel's edge, its two long nets left M7 for 18 um of M5 each beside
# the message macros' pin edge, and its delay rose from 88 to 97 ps at SS,
# past the window that the APB bits can reach with pads (route-l5).
set pclk_pin_centred 1

# The stages' clock gates join the clock tree, which places them beside the
# flops they drive and which the spare check leaves out of a unit's box. At
# four lanes stage 1's control is four flops in the central channel, and its
# two gates set the box at global placement 6 um wider and 5 um taller than
# the box they left, so the tile group inside it by the margin ended 3 um
# outside (release-18a). The stage regions here leave the gates out. At eight
# lanes each stage box spans most of the block's height and has kept a tile
# group through every release, and leaving the gates out there too moved
# raa_enc's layout so that a feedthrough missed its bound by 9.7 ps at
# sign-off (release-18-t4), so those levels keep them.
set spare_regions {
  sequencer  {u_seq_ctrl.*} {}
  apb        {u_apb_regs.*} {}
  assembler  {u_in_asm.*}   {u_in_asm.data_q* u_in_asm.shift_q* u_in_asm.write_data* u_in_asm.g_part*}
  stage1     {u_acc1.g_lane*.first_q*} {}
  stage2     {u_acc2.g_lane*.first_q* u_acc2.out_valid* u_acc2.out_start*} {}
}
