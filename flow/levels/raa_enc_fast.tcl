# Settings of raa_enc_fast, the speed grade with clk at 0.833 ns (release 1.4)

# SLVT cells are capped at a quarter of all cells, and this level holds
# them to 20%. Repair keeps to LVT; at the tree stage and at global route
# the cells of every path short of this margin take SLVT.
set slvt_share_max 0.20
set repair_with_slvt 0
set slvt_swap_margin 20.0

# Power grid pitches (um), raa_enc's. The worst drop lay at the narrow
# index table, crossed by one or two M5 straps of each net: it gets M5
# straps of its own, which took VSS from a projected 2.05% to 1.49% with
# the macro estimates scaled to 1.2 GHz (trial fast-t2).
set m5_pitch 5.4
set m6_pitch 10.8
set index_macro_m5_pitch 1.08

# The macros' clock advance over the registers' mean at SS stays raa_enc's.
# At 0.833 ns the tree stage left 492 planned cells and the register-to-macro
# classes over 250 ps of setup with it (trial fast-t3), so the tables give
# no reason to move it.
set macro_clock_advance 30
