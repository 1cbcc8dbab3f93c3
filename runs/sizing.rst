======================================
sizing: first synthesis and LANES
======================================

The first synthesis of the complete RTL at LANES = 8 (commit 2fc743a, flow
constraints, SS corner, LVT only) gave 22,596 cells, 4,296 registers and
2,710 um^2 of standard cells by Liberty, 3,036.5 um^2 by LEF outline, plus
17,747.5 um^2 in the nine macros. The first detailed placement carried 25,952
logic cells (2,185 of them hold buffers) and 5,632 taps and end caps.

The specification plans about 47,000 placed cells. LANES can only go from 4 to
8, and every part of the datapath scales with it, so LANES = 8 is the setting
nearest that figure. At LANES = 4 the block would have five macros and about
half the registers. We keep LANES = 8 and neither pad nor cut the design. The
plan's estimate of about 6,000 um^2 of logic was high by about a factor of two.
Clock tree and post-tree hold repair will add cells, and the runs after routing
record the final count.

Because the floorplan is sized from the specification's utilization definition
with this netlist's own area, the core comes out at 167.2 x 233.3 um (aspect
1.40), smaller than the plan's 179 x 250 um, which assumed the larger logic
area.

Not checked here: the count at LANES = 4 to 7 was not synthesized, since the
choice follows from the range alone.
