# Settings of raa_enc_fast, the speed grade with clk at 0.833 ns (release 1.4)

# SLVT cells are capped at a quarter of all cells, and this level holds
# them to 20%. Repair keeps to LVT; at the tree stage and at global route
# the cells of every path short of this margin take SLVT.
set slvt_share_max 0.20
set repair_with_slvt 0
set slvt_swap_margin 20.0

# Power grid pitches (um). The M5 pitch bounds the run of rail from a cell
# to its nearest strap; at 10.8 um the rails beside the macros alone
# dropped up to 30 mV.
set m5_pitch 5.4
set m6_pitch 10.8
# M5 straps of the index table's own, where the drop lies
set index_macro_m5_pitch 1.08

# The macros' clock advance over the registers' mean at SS. Advances of 15, 20,
# 25, 30 and 40 ps left 1,046, 1,014, 643, 201 and 335 planned cells at
# global route, and the register-to-macro paths kept over 360 ps of setup
# at each (trials hold-t10 to hold-t14); 30 is the smallest at the floor.
set macro_clock_advance 30
