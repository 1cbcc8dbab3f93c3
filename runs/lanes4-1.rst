=================================================
lanes4-1: first layouts of the four-lane level
=================================================

These trials laid out raa_enc_lanes4 from its first synthesis in the outline
that the specification derives from it (*raa_enc specification*, section
Four-lane derivative raa_enc_lanes4), in the development build folder, at
commits 204721c to 39d4f12. Each ran the whole flow
to GDS and views with four threads in about five minutes. Figures are the
flow's own, with the macros' typical-only views, so those that involve the
macros are estimates.

Floorplan choices
=================

The intermediate pair faces west, into the channel. Stage 1 writes it and
stage 2 reads it, both from the channel, so facing east would have put 512
data nets and both addresses across the macros, with stage 2 in a 5.4 um
strip that cannot hold four 64-bit adders. The placer was left free to put
the output register ``out_q``, and it put it in the east strip next to the
output pins in every trial (the cyan M6 wires across the east column in the
picture). At the tree stage of route-l6 the classes that it touches had room
at both ends:

.. list-table:: Tree-stage classes of the final trial at SS, placement estimates (make placed-paths)
   :header-rows: 1

   * - class
     - worst setup (ps)
     - endpoints
   * - acc1 to intermediate write
     - +593.5
     - 552
   * - intermediate read to acc2
     - +537.5
     - 256
   * - acc2 to output register
     - +748.5
     - 256
   * - accumulator loop
     - +48.2
     - 527
   * - ports (the output stream at 400 ps among them)
     - +310.7
     - 447

The output register's class keeps 748.5 ps over the crossing, so ``out_q``
stays where the placer put it, and the accumulator loop, which no floorplan
choice here touches, is the tightest class, as at raa_enc.

Global routing overflowed by 2 to 7 edges in every trial, each time at the
message macros' pin edge (x 41 to 48 um), where stage 1's reads and the
assembler's writes leave the macros. The channel's middle and the east
column's pin edge stayed below capacity, and detailed routing closed every
trial but the first with no violation, so the strips and control rows were
left as derived and the outline stands.

Trials
======

route-l1 (204721c) abutted the stacked macros exactly. Detailed routing
ended with 6 violations, all at the two shared edges::

  Metal Spacing  net:_02457_  inst:...mid_bank.g_bank[0]...u_macro  (81.216, 87.264) on M4
  Short          net:_02457_  inst:...mid_bank.g_bank[1]...u_macro  (81.216, 87.312) on M4

The first pin of a long edge (``rd_out[0]``) lies 0.048 um from the short
edge, and its access wire had no room beside the lower macro's obstruction.
The macros of a stack were moved apart.

route-l2 (84f057e) routed clean, with setup +7.5 ps, hold +1.0 ps and the
worst feedthrough at 141.8 ps, but the ``clk`` skew at SS was 78.2 ps in the
project's timing check, against 80 and the flow's own 70. The macros were its
spread: their clock pins arrived from 154.1 to 201.3 ps. Every macro's clock
pin is at the top of its pin edge, so the upper intermediate macro's lay at the
north edge of the die, 44 um from the nearest tree buffer (``-7.1 ps ahead of
the registers' mean`` against the 30 ps asked), and the lower one's feed took
a chain of four buffers from the root (38.4 ps ahead). The upper macro of each
stack and the index table were flipped north to south, so the clock pins of a
stack meet at its middle, and a flipped macro was set half an M4 pitch up to
keep its pins on track.

route-l3 (working tree after 84f057e) brought the five macro clock pins within
3.8 ps of each other (173.5 to 177.3 ps), and the skew to 70.1 ps, now set by
the registers' latest arrival against the macros 30 ps ahead of the mean. Its
APB window failed: hold -4.9 ps on ``apb_pwdata_o`` at the flow's final
timing and 151.2 ps on ``apb_prdata_i[28]`` in the timing check. The
forwarded pclk had slowed from 90.5 to 101.8 ps at SS. The macros' clock
advance was then cut to 25 ps for this level.

route-l4 (08c3231) had skew 50.0 ps, hold +1.1 ps, setup +6.8 ps and every
feedthrough within 146.2 ps. The spare check failed one item::

  FAIL  spare unit regions   ... 1 faults, first stage1 (62.1 57.1 70.1 108.4 um) holds no group

Stage 1's control is six cells at four lanes. Global placement left one 10 um
from the rest, the unit's group went to the cell nearest the middle of that
box, and repair then pulled the far cell in. The level's unit groups now stand
at the cell nearest the median of the unit's cells.

route-l5 (working tree after 08c3231, with the median anchor) passed the spare check but failed the APB window again: 81 bits
outside it after the first ECO round and hold -5.6 ps at the end. The window
files showed the cause, the forwarded pclk at 97.1 ps at SS and 69.8 ps at FF
(release 1.5's raa_enc: 91.1 and 64.8 ps over a longer path), while the write
data bits were 10 to 15 ps faster than raa_enc's over their 63 um shorter
wires. The pclk's two long nets each ran 18.4 um on M5 beside the message
macros' pin edge, 3 um east of the channel's west edge, where the pclk pins
stood as the first of the APB pins; every data bit's long net ran on M7. The
pad chains can add at most 24 ps of early delay at FF, so no chain could
bring the write data bits over a forwarded pclk that late.

route-l6 (39d4f12) put the pclk pins in
the middle of the APB pins, halfway between two M7 straps (x 66.8 um). Its
long nets stayed on M7, and the window closed with room.

.. list-table:: Trials of raa_enc_lanes4 (flow figures; skew from the timing check at SS)
   :header-rows: 1

   * - trial
     - setup (ps)
     - hold (ps)
     - worst feedthrough (ps)
     - forwarded pclk, SS (ps)
     - ``clk`` skew, SS (ps)
     - router violations
   * - route-l1
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6 (stopped)
   * - route-l2
     - +7.5
     - +1.0
     - 141.8
     - 90.5
     - 78.2
     - 0
   * - route-l3
     - +3.7
     - -4.9
     - 151.2
     - 101.8
     - 70.1
     - 0
   * - route-l4
     - +6.8
     - +1.1
     - 146.2
     - 88.3
     - 50.0
     - 0
   * - route-l5
     - +2.5
     - -5.6
     - 147.4
     - 97.1 (filled layout)
     - n/a
     - 0
   * - route-l6
     - +15.5
     - +6.0
     - 140.3
     - 80.4 (filled layout)
     - 48.5
     - 0

route-l6 passed every project check but one, the macro stacks of the
floorplan check, which held the stacks to a gap of 0.096 um while the
flipped upper macro stood 0.024 um higher. The gap setting is now 0.12 um,
which gives the same macro positions, and the check holds that.

.. image:: lanes4-1_layout.png
   :width: 300
   :alt: routed layout of raa_enc_lanes4, trial route-l6

Not checked here: sign-off's own timing and DRC of these trials (the
release run signs the level off), and any congestion map beyond the global
router's overflow report and the pictures.
