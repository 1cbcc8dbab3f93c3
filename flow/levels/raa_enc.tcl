# Settings of raa_enc, clk at 1.0 GHz (release 1.3)

# SLVT cells are capped at a quarter of all cells; repair takes them only if allowed
set slvt_share_max 0.25
set repair_with_slvt 0

# Power grid pitches (um). The M5 pitch bounds the run of rail from a cell
# to its nearest strap; at 10.8 um the rails beside the macros alone
# dropped up to 30 mV.
set m5_pitch 5.4
set m6_pitch 10.8
set index_macro_m5_pitch ""

# The macros' clock advance over the registers' mean at SS. Advances of 15, 20,
# 25, 30 and 40 ps left 1,046, 1,014, 643, 201 and 335 planned cells at
# global route, and the register-to-macro paths kept over 360 ps of setup
# at each (trials hold-t10 to hold-t14); 30 is the smallest at the floor.
set macro_clock_advance 30

# Repair keeps to LVT, and no cell is swapped to SLVT by its slack.
set slvt_swap_margin ""
