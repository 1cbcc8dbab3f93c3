====
Runs
====

One line per run that decided something, newest last. Setup is at SS in func
(flow constraints before sign-off, sign-off constraints after), hold at FF.
Placement figures use ideal clocks and placement wire estimates. Area is the
standard-cell area from the layout tool, macros apart. Cells are logic cells
without taps, endcaps and fill. Each run has a record beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um^2)
     - cells
     - record
   * - synth-1
     - 2fc743a
     - synthesis
     - -97.8 (ideal)
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,710
     - 22,596
     - `sizing <sizing.rst>`_
   * - place-B
     - 2fc743a
     - detailed placement
     - -79.8
     - -1,877
     - -8.0
     - not routed
     - not routed
     - 3,849
     - 25,735
     - `place-1 <place-1.rst>`_
   * - place-D
     - 2fc743a
     - detailed placement
     - -30.0
     - -38
     - -8.0
     - not routed
     - not routed
     - 3,849
     - 25,952
     - `place-1 <place-1.rst>`_
   * - route-1
     - 7534e86
     - final (GDS)
     - +16.7
     - 0
     - +8.6
     - 0 edges short
     - not judged
     - 4,306
     - 31,381
     - `route-1 <route-1.rst>`_
   * - signoff-1
     - 7534e86
     - whole sign-off
     - +8.1
     - 0
     - +8.5
     - 0 edges short
     - 709
     - 4,140
     - 31,381
     - `signoff-1 <signoff-1.rst>`_
   * - ir-drc-1
     - 3395094
     - sign-off, ir and drc only
     - +18.4
     - 0
     - +8.6
     - 0 edges short
     - 0
     - 4,277
     - 30,520
     - `ir-drc-1 <ir-drc-1.rst>`_
   * - release-1
     - 3395094
     - whole sign-off, clean checkout
     - +18.4
     - 0
     - +8.6
     - 0 edges short
     - 0
     - 4,110
     - 30,520
     - `release-1 <release-1.rst>`_
   * - release-2
     - 6172a19
     - whole sign-off, clean checkout, PASS
     - +4.2
     - 0
     - +9.2
     - 0 edges short
     - 0
     - 4,226
     - 32,203
     - `release-2 <release-2.rst>`_
   * - release-1 rebuilt
     - 3395094
     - final (GDS), own extraction
     - +23.0
     - 0
     - +8.7
     - 10 edges over derated capacity, 0 without free tracks
     - 0 router violations
     - 4,276 (design area less macros)
     - 30,520
     - `closure-1 <closure-1.rst>`_
   * - trial, macro feeds bounded
     - 6172a19 and fix
     - final (GDS), own extraction
     - +10.6
     - 0
     - +8.8
     - 1 edge over derated capacity, 0 without free tracks
     - 0 router violations
     - 4,279 (design area less macros)
     - 30,586
     - `closure-1 <closure-1.rst>`_
   * - closure-1
     - 2c9cbf5
     - whole sign-off, FAIL on record only
     - +19.1
     - 0
     - +8.4
     - 1 edge over derated capacity, 0 without free tracks
     - 0
     - 4,103
     - 30,582
     - `closure-1 <closure-1.rst>`_
   * - trial, M7 rule on feedthroughs
     - ccebb40
     - final (GDS), own extraction
     - +21.1
     - 0
     - +8.6
     - 8 edges over derated capacity, 0 without free tracks
     - 0 router violations
     - 4,309 (design area less macros)
     - 31,208
     - `closure-1 <closure-1.rst>`_
   * - release-3
     - 16c0acd
     - whole sign-off, clean checkout, PASS (release 1.0)
     - +21.5
     - 0
     - +8.8
     - 0 edges short
     - 0
     - 4,142
     - 31,208
     - `release-3 <release-3.rst>`_
   * - trial-w1
     - working tree after 0c33987
     - final (GDS), own extraction
     - -17.6
     - -96
     - +3.8
     - 2 edges over derated capacity, 0 without free tracks
     - 0 router violations
     - 4,373 (design area less macros)
     - 31,898
     - `window-1 <window-1.rst>`_
   * - trial-f1
     - working tree after 0c33987
     - final (GDS), own extraction
     - -4.5
     - -9
     - -2.5
     - not read
     - 0 router violations
     - 4,432 (design area less macros)
     - 32,300
     - `window-1 <window-1.rst>`_
   * - trial-w2
     - working tree after 0c33987
     - final (GDS), own extraction
     - -2.6
     - -3
     - +1.4
     - 2 edges over derated capacity, 0 without free tracks
     - 0 router violations
     - 4,356 (design area less macros)
     - 31,734
     - `window-1 <window-1.rst>`_
   * - trial-w3
     - working tree after 0c33987
     - final (GDS), own extraction
     - +0.1
     - 0
     - +0.8
     - 2 edges over derated capacity, 0 without free tracks
     - 0 router violations
     - 4,357 (design area less macros)
     - 31,727
     - `window-1 <window-1.rst>`_
   * - trial-w4
     - working tree after 0c33987
     - final (GDS), own extraction
     - +8.5
     - 0
     - +0.1
     - 12 edges over derated capacity, 0 without free tracks
     - 0 router violations
     - 4,358 (design area less macros)
     - 31,583
     - `window-1 <window-1.rst>`_
   * - trial-w5
     - 50c0bbc
     - final (GDS), own extraction; sign-off slack +2.5 / +4.1 (FF)
     - +7.8
     - 0
     - +2.6
     - 12 edges over derated capacity, 0 without free tracks
     - 0 router violations
     - 4,358 (design area less macros)
     - 31,577
     - `window-1 <window-1.rst>`_
   * - trial-w6
     - working tree after 356de2d
     - final (GDS), own extraction
     - +10.2
     - 0
     - +2.6
     - 12 edges over derated capacity, 0 without free tracks
     - 0 router violations
     - 4,382 (design area less macros)
     - 31,589
     - `window-1 <window-1.rst>`_
   * - trial-w7
     - 915ceaa
     - final (GDS), own extraction; sign-off slack +6.3 / +6.5 (FF)
     - +9.8
     - 0
     - +5.4
     - 12 edges over derated capacity, 0 without free tracks
     - 0 router violations
     - 4,381 (design area less macros)
     - 31,590
     - `window-1 <window-1.rst>`_
   * - release-4
     - 356de2d
     - whole sign-off, clean checkout, PASS (superseded by release-5)
     - +2.5
     - 0
     - +4.1
     - 12 edges over derated capacity, 0 without free tracks
     - 0
     - 4,194
     - 31,577
     - `release-5 <release-5.rst>`_
   * - release-5
     - 2243d06
     - whole sign-off, clean checkout, PASS (release 1.1)
     - +6.3
     - 0
     - +6.5
     - 12 edges over derated capacity, 0 without free tracks
     - 0
     - 4,217
     - 31,590
     - `release-5 <release-5.rst>`_
   * - eco-t4
     - (trial, uncommitted script)
     - change 1 on release 1.1's database, first whole sign-off of
       ``raa_enc_eco1``: FAIL (undriven inputs, renamed registers unpaired,
       51 slew misses); 81 feedthroughs moved over 0.5 ps
     - -6.7 (output setup)
     - -17
     - (not read)
     - n/a (ECO)
     - 0
     - 4,235
     - 31,686
     - `eco-1 <eco-1.rst>`_
   * - eco-r10
     - (trial of f1dbe2c)
     - ECO, own extraction: buffers beside the drivers of tapped nets;
       5 feedthroughs moved over 0.5 ps, up to 8.4 ps
     - +5.5
     - 0
     - +5.4
     - n/a (ECO)
     - 2 router violations
     - (not read)
     - 31,842
     - `eco-1 <eco-1.rst>`_
   * - eco-r12
     - (trial of 42ccea2)
     - ECO, own extraction: buffers beside far scan predecessors; 9
       feedthroughs moved over 0.5 ps, up to 8.9 ps
     - +3.4
     - 0
     - +5.4
     - n/a (ECO)
     - 0
     - (not read)
     - 31,698
     - `eco-1 <eco-1.rst>`_
   * - release-6
     - 2f5ea86
     - whole sign-off, clean checkout: SIGNOFF PASS for ``raa_enc`` (as
       release-5) and ``raa_enc_eco1`` (release 1.2); project checks pass but
       the 5 ps loss limit of the ECO comparison
     - +6.1
     - 0
     - +6.5
     - n/a (ECO)
     - 0
     - 4,234
     - 31,678
     - `release-6 <release-6.rst>`_
   * - eco-r21
     - a92d89d
     - ECO, own extraction: load buffers beside tapped drivers, scan-only
       links, no branch net touched; window 0.4 ps, worst loss of a
       release 1.1 endpoint 13.3 ps
     - +9.8
     - 0
     - +5.4
     - n/a (ECO)
     - 0
     - (not read)
     - 31,842
     - `eco-1 <eco-1.rst>`_
   * - eco-r24
     - (trial of a92d89d, uncommitted)
     - ECO, own extraction: r21 with the old logic kept without load; hold
       losses within 5 ps, window 0.7 ps, 359 setup losses over 5 ps
     - +9.8
     - 0
     - +5.4
     - n/a (ECO)
     - 0
     - (not read)
     - 31,936
     - `eco-1 <eco-1.rst>`_
   * - release-7
     - b774904
     - whole sign-off, clean checkout: SIGNOFF PASS for ``raa_enc`` (as
       release-5) and ``raa_enc_eco1`` (release 1.2); project checks pass but
       the 5 ps loss limit of the ECO comparison (worst 11.7 ps setup, 13.4
       ps hold)
     - +5.9
     - 0
     - +6.5
     - n/a (ECO)
     - 0
     - 4,244
     - 31,842
     - `release-7 <release-7.rst>`_
   * - eco-r43
     - (trial of 0e83060's parts)
     - ECO with the flavour swaps judged with sign-off's extraction: two
       release 1.1 endpoints lose 5.5 and 6.1 ps of setup (a scan link
       beside a clock branch), hold within 4.5 ps, window 0.4 ps
     - (not read)
     - 0
     - (not read)
     - n/a (ECO)
     - 0
     - (not read)
     - (not read)
     - `eco-1 <eco-1.rst>`_
   * - eco-r51
     - 0e83060 (trial)
     - ECO as committed: delay cells for lost hold, long nets beside clock
       wires at double spacing, 36 SLVT swaps; worst losses 4.7 ps setup,
       4.3 ps hold, window 0.4 ps (sign-off's extraction)
     - +5.8
     - 0
     - +6.5
     - n/a (ECO)
     - 0
     - (not read)
     - 31,851
     - `eco-1 <eco-1.rst>`_
   * - release-8
     - 662546f
     - whole sign-off, clean checkout: SIGNOFF PASS for ``raa_enc`` (as
       release-5) and ``raa_enc_eco1`` (release 1.2); every project check
       passes, the ECO comparison included (worst losses 4.7 ps setup,
       4.3 ps hold)
     - +5.8
     - 0
     - +6.5
     - n/a (ECO)
     - 0
     - 4,244
     - 31,851
     - `release-8 <release-8.rst>`_
   * - eco-r52
     - (trial of 662546f's restore stage)
     - swaps limited to cells on touched nets, on release-8's changed
       layout: 21 swaps, 18 release 1.1 endpoints lose over 5 ps of setup,
       worst 6.0 ps (sign-off's extraction); not kept
     - (not read)
     - 0
     - (not read)
     - n/a (ECO)
     - 0
     - (not read)
     - (not read)
     - `eco-1 <eco-1.rst>`_
   * - eco-r53, eco-r54
     - (trials of 3e7dcc3's stages)
     - r52's limit on the swaps with at most one or two new flops on a clock
       leaf: 209 and 14 release 1.1 endpoints lose over 5 ps of setup, worst
       19.5 and 7.3 ps; not kept
     - (not read)
     - 0
     - (not read)
     - n/a (ECO)
     - 0
     - (not read)
     - (not read)
     - `eco-1 <eco-1.rst>`_
   * - release-9
     - 1c6ed63
     - whole sign-off, clean checkout: SIGNOFF PASS for ``raa_enc`` and
       ``raa_enc_eco1`` with the stronger bench and checks; layouts byte for
       byte those of release-8, every project check passes (the four-state
       check of the ECO's netlist included)
     - +5.8
     - 0
     - +6.5
     - n/a (ECO)
     - 0
     - 4,244
     - 31,851
     - `release-9 <release-9.rst>`_
   * - hold-t0a
     - 81a40b0
     - global route of release 1.2's design in the old flow; stopped at
       -47.7 ps of register setup on ``scan_en_i`` into the APB flops, a
       path that only the flow constraints time
     - -47.7
     - -2,892
     - -44.7 (before the ECO's pads)
     - 10
     - not routed
     - (not read)
     - 31,736
     - `hold-2 <hold-2.rst>`_
   * - hold-t0
     - f3e6211 with 81a40b0's flow
     - final, old flow with the scan enable's crossing bound: 6,107 hold
       cells, 1,203 macro pins with more than one (flow's own timing)
     - +8.0
     - 0
     - +3.9
     - 7
     - 0
     - (not read)
     - 31,750
     - `hold-2 <hold-2.rst>`_
   * - hold-t1 to hold-t3
     - (trials before a864871)
     - global route: planned cells at the tree, then no hold repair at
       placement, then the macro pins set aside in hold repair; 5,778,
       4,732 and 3,648 hold cells, 1,183, 553 and 316 macro pins over one
     - +25.4, +18.0, +25.1
     - 0
     - -44.7 (before the ECO's pads)
     - 6, 4, 3
     - not routed
     - (not read)
     - 31,303, 30,274, 29,267
     - `hold-2 <hold-2.rst>`_
   * - hold-t4
     - (trial before a864871)
     - global route: macro clock feeds up to 80 um away; skew 58.6 ps at
       the tree but 1,215 planned cells; not kept
     - +23.4
     - 0
     - -44.7 (before the ECO's pads)
     - 6
     - not routed
     - (not read)
     - 29,561
     - `hold-2 <hold-2.rst>`_
   * - hold-t5, hold-t5e
     - (trials before a864871)
     - final: the macro pins set aside around setup repair too, at most one
       cell a pin (3,164 hold cells); sign-off slack +5.5 ps setup, +0.9 ps
       hold at a macro pin, and +4.1 ps with the ECO on sign-off's kind of
       extraction (hold-t5e)
     - +5.5 (sign-off)
     - 0
     - +0.9, +4.1 (sign-off)
     - 3
     - 0
     - (not read)
     - 28,786, 28,889
     - `hold-2 <hold-2.rst>`_
   * - hold-t6 to hold-t9
     - (trials before a864871)
     - global route (hold-t9: clock tree): macro clock chains of two
       buffers, passes, a 90 um reach and the best timed hang; macros -52.4
       to +68.9 ps off their advance, hold-t9 stopped at 89.7 ps of skew
     - (tree stage)
     - (tree stage)
     - (tree stage)
     - 0 to 3
     - not routed
     - (not read)
     - 28,316 to 28,744
     - `hold-2 <hold-2.rst>`_
   * - hold-t10
     - (trial before a864871)
     - final: chains of up to four buffers, advance 15 ps, macros 11.4 to
       28.8 ps ahead; 1,217 planned cells, skew 47.6 ps (flow)
     - +8.3
     - 0
     - +5.1
     - 1
     - 0
     - (not read)
     - 28,307
     - `hold-2 <hold-2.rst>`_
   * - hold-t11
     - a864871 (advance 30 ps)
     - final: 244 planned cells, 1,600 hold cells; check-timing skew
       58.7 ps; sign-off slack and electrical pass
     - +8.9 (flow)
     - 0
     - +4.7 (flow)
     - 1
     - 0
     - (not read)
     - 27,328
     - `hold-2 <hold-2.rst>`_
   * - hold-t12 to hold-t14
     - (trials of a864871's flow)
     - global route at advances of 40, 20 and 25 ps: 338, 1,014 and 643
       planned cells
     - +23.6, +20.9, +23.4
     - 0
     - -44.7 (before the ECO's pads)
     - 0, 1, 0
     - not routed
     - (not read)
     - 27,350, 28,008, 27,636
     - `hold-2 <hold-2.rst>`_
   * - release-10
     - ce668ed
     - whole sign-off, clean checkout: SIGNOFF PASS for ``raa_enc`` and
       every project check passes; at most one cell on each macro pin (244),
       1,600 hold cells against 6,465, 27,328 placed cells; logic power
       7.016 mW against 6.956 mW, a miss
     - +4.8
     - 0
     - +4.5
     - 1
     - 0
     - 3,890
     - 27,328
     - `release-10 <release-10.rst>`_
   * - hold-t15 to hold-t17
     - (trials of ce668ed's flow)
     - final: spare setup slack to power at global route (taken back by the
       router), ``BUFx4`` ahead of the macro clock buffers, and both; logic
       power 7.016, 6.956 and 6.952 mW (sign-off power)
     - +6.5, +4.5, +4.3 (sign-off)
     - 0
     - +4.6, +4.3, +4.5 (sign-off)
     - 1, 3, 3
     - 0
     - (not read)
     - 27,332, 27,567, 27,563
     - `hold-3 <hold-3.rst>`_
   * - hold-t18, hold-t19
     - (trials of ce668ed's flow)
     - final: the power recovery in the first ECO round, alone and with the
       ``BUFx4`` chains; logic power 6.956 and 6.886 mW, but hold-t19's
       ``apb_pwdata_i[1]`` at 151.6 ps in check-timing
     - +5.1, +3.6 (sign-off)
     - 0
     - +4.2, +4.4 (sign-off)
     - 1, 3
     - 0
     - (not read)
     - 27,363, 27,598
     - `hold-3 <hold-3.rst>`_
   * - hold-t20, hold-t21
     - (trials before 8b32370)
     - final: hold-t19 with 10 ps of window setup margin, and with 100 ps
       of recovery margin instead; logic power 6.884 and 6.920 mW,
       feedthroughs 146.4 and 148.9 ps; hold-t20 kept
     - +5.1, +3.5 (sign-off)
     - 0
     - +4.4, +4.3 (sign-off)
     - 3, 3
     - 0
     - (not read)
     - 27,596, 27,572
     - `hold-3 <hold-3.rst>`_
   * - release-11
     - 8b32370
     - whole sign-off, clean checkout: SIGNOFF PASS for ``raa_enc`` and
       every project check passes; at most one cell on each macro pin (520),
       1,873 hold cells against 6,465, 27,596 placed cells, logic power
       6.884 mW against release 1.2's 6.956 mW; the select held longer
       down a stack, so replaced by release-12
     - +5.1
     - 0
     - +4.4
     - 3
     - 0
     - 3,841
     - 27,596
     - `release-11 <release-11.rst>`_
   * - hold-t22 to hold-t24
     - (trials before 5626b34)
     - final: the flow lets the APB select change 45, 55 and 60 ps before
       the edge; the bottom copy's select need falls from 129.3 ps to 90.6,
       70.2 and 76.7 ps at FF; hold-t24 kept
     - +4.9, +2.4, +4.4 (sign-off)
     - 0
     - +4.5, +4.4, +4.4 (sign-off)
     - 0, 0, 2
     - 0
     - (not read)
     - 27,573, 27,579, 27,588
     - `hold-3 <hold-3.rst>`_
   * - release-12
     - 5626b34
     - whole sign-off, clean checkout: SIGNOFF PASS for ``raa_enc`` and
       every project check passes; at most one cell on each macro pin (513),
       1,885 hold cells, 27,588 placed cells, logic power 6.894 mW, the
       bottom copy's select held 76.7 ps at FF; release 1.3
     - +4.4
     - 0
     - +4.4
     - 2
     - 0
     - 3,835
     - 27,588
     - `release-12 <release-12.rst>`_
   * - fast-t0
     - 4712c72
     - global route of ``raa_enc_fast`` with release 1.3's flow at
       0.833 ns, stopped at the -15 ps floor by the scan enable's paths;
       every class met on sign-off's constraints at the tree stage (loop
       +13.2 ps)
     - -60.0
     - -18,022
     - -44.7
     - 0
     - not routed
     - (not read)
     - 28,405
     - `fast-1 <fast-1.rst>`_
   * - fast-t1 to fast-t3
     - (trials before abe0bd3)
     - final: the scan enable bounded, then the index table's own straps
       (VSS 1.49%), then the feedthrough builder's fix for the APB reset;
       hold -137.7, -138.2 and +3.6 ps; fast-t3 kept
     - +3.6, (not run), +4.8 (sign-off)
     - 0
     - -137.6, (not run), +4.7 (sign-off)
     - 0, 1, 2 (over derated capacity; none without free tracks)
     - 0
     - (not read)
     - 28,684, 28,999, 28,763
     - `fast-1 <fast-1.rst>`_
   * - release-13
     - d6229e4
     - whole sign-off of both levels, clean checkout: SIGNOFF PASS for
       ``raa_enc`` (release 1.3's layout byte for byte) and for
       ``raa_enc_fast`` at 0.833 ns, every project check passes on each;
       the fast level's figures in this row; release 1.4
     - +4.8
     - 0
     - +4.7
     - 2
     - 0
     - 3,958
     - 28,763
     - `release-13 <release-13.rst>`_
   * - spares-s1 to spares-s5
     - (trials before f22bc49; spares-s5 at fa9223e)
     - final layouts of both levels with spare cells and the scan enable
       timed in shift: first grid (s1, stopped after global route), spare
       flops hung on leaves (s2, clk skew 72.0 ps; s3 the same), spare flops
       given to the tree builder (s4, s5 kept); whole sign-off on s5 passed
       but for the trial folder's missing synthesized netlist and the record
     - +4.6 (sign-off, s5)
     - 0
     - +4.1 (sign-off, s5)
     - 2 (s5, over derated capacity; none without free tracks)
     - 0
     - 3,924
     - 28,436
     - `spares-1 <spares-1.rst>`_
   * - release-14
     - 6d9d880
     - whole sign-off of both levels with spare cells and the scan enable
       timed in shift, clean checkout: SIGNOFF PASS for ``raa_enc`` and
       ``raa_enc_fast``, every project check passes on each; ``raa_enc``'s
       figures in this row (the fast level: +5.6, +4.4, 4,062 um^2, 29,847
       cells); release 1.5
     - +4.6
     - 0
     - +4.1
     - 2
     - 0
     - 3,924
     - 28,436
     - `release-14 <release-14.rst>`_
   * - fix-f1 to fix-f5
     - 18bfb1b to 6d1a66c
     - release 1.6's metal-only fix on release 1.5's rebuilt databases of
       both levels: inverted ``pwrite`` not found at the fast level (f1),
       supply pins in the abstract of a database read from DEF (f2), select
       need raised 0.1 ps by fix wires beside a pclk leaf (f3), clock
       keep-outs over the whole die (f4), kept (f5); sign-off of f3 failed
       only the function checks, on the old bench's CONFIG value, and the
       record, which had no row for the new level yet
     - +4.6 (sign-off, f3)
     - 0
     - +4.1 (sign-off, f3)
     - n/a (10 nets routed in a scratch session)
     - 0
     - 3,924
     - 28,436
     - `fix-1 <fix-1.rst>`_
   * - release-15
     - b7659de
     - release 1.5 rebuilt and signed off again at both levels, then each
       level's metal-only fix (``raa_enc_eco2``, ``raa_enc_fast_eco2``),
       clean checkout: SIGNOFF PASS for all four, every project check passes
       on each; ``raa_enc_eco2``'s figures in this row (the fast fix: +5.6,
       +4.4, 4,062 um^2, 29,847 cells), with 0 cells changed and 10 nets
       rerouted on M1 to M4 at each level; release 1.6
     - +4.6
     - 0
     - +4.1
     - n/a (10 nets routed in a scratch session)
     - 0
     - 3,924
     - 28,436
     - `release-15 <release-15.rst>`_
   * - lanes4-1
     - 204721c to 39d4f12
     - raa_enc_lanes4's first layouts, to GDS and views, six trials: an exact
       abutment of stacked macros left 6 router violations (l1); the upper
       intermediate macro's clock pin at the north edge took the skew to
       78.2 ps (l2); flipped upper macros, skew 70.1 ps, and the APB window
       missed with the forwarded pclk at 101.8 ps (l3); a 25 ps macro clock
       advance, skew 50.0 ps, a spare unit group outside its unit (l4); the
       pclk's long nets on M5 again, window missed (l5); the pclk pins
       between M7 straps, every check but the stack gap's setting passing
       (l6); this row gives l6
     - +15.5
     - 0
     - +6.0
     - 2 (global route)
     - 0
     - 2,312
     - 15,629
     - `lanes4-1 <lanes4-1.rst>`_
   * - release-16a
     - 0d94e54
     - release run, stopped after raa_enc: SIGNOFF PASS, but the project
       checks failed the hold cells of registers outside the APB cone, 878
       against release 1.2's 833; the ECO then took unneeded hold cells out
     - +4.7
     - 0
     - +4.5
     - n/a
     - 0
     - 3,948
     - n/a
     - `release-16 <release-16.rst>`_
   * - release-16b
     - e78aabb
     - release run, stopped after raa_enc: SIGNOFF FAIL on slack, one APB
       feedthrough 2.1 ps over 150 ps after the recovery rerouted its long
       net; project checks passed (other-register hold cells 707)
     - -2.1
     - -2.1 (one endpoint)
     - +4.5
     - n/a
     - 0
     - 3,912
     - n/a
     - `release-16 <release-16.rst>`_
   * - release-16c
     - f381501
     - release run, stopped after raa_enc: SIGNOFF PASS and project checks
       passed, but the bottom copy's select need rose from 1.8 to 76.6 ps at
       SS; the recovery now keeps every cell with an input port in its
       fan-in
     - +3.3
     - 0
     - +4.5
     - n/a
     - 0
     - 3,914
     - n/a
     - `release-16 <release-16.rst>`_
   * - release-16
     - 6ecf03d
     - release 1.7, clean checkout beside the project's folder: SIGNOFF PASS
       at raa_enc, raa_enc_fast and raa_enc_lanes4 (lock included), every
       project check passing at each, check-faults 31 of 31 at each;
       raa_enc's figures in this row (raa_enc_fast +2.6, +3.6, 4,016 um^2,
       29,291 cells; raa_enc_lanes4 +9.5, +4.6, 2,187 um^2, 15,561 cells)
     - +3.2
     - 0
     - +4.5
     - 3 (global route)
     - 0
     - 3,931
     - 28,700
     - `release-16 <release-16.rst>`_
   * - power-1
     - 918a266
     - sign-off power and ir with the full-load window, and the power
       report at full load, busy and quiet idle, on release-16's layouts of
       the three levels: every rail under 2%, logic at full load 18.66,
       22.60 and 9.96 mW; the base of release 1.8
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `power-1 <power-1.rst>`_
   * - release-17-t1
     - b24c06c and the gated RTL as first written
     - raa_enc and raa_enc_lanes4 routed (flow figures of raa_enc); raa_enc's
       other-register hold class 1,156 against 833, from scan links between
       two gates' branches
     - +9.4
     - 0
     - +3.5
     - n/a
     - 0
     - n/a
     - n/a
     - `release-17 <release-17.rst>`_
   * - release-17-t2
     - 74b6ba4
     - the same with each clock branch's flops kept together on the chains:
       class 749 (raa_enc), every check of raa_enc_lanes4 passing; raa_enc's
       spare check found a tile of logic without a group
     - +9.2
     - 0
     - +4.2
     - 2 (global route)
     - 0
     - n/a
     - n/a
     - `release-17 <release-17.rst>`_
   * - release-17a
     - cd404ab
     - release run, stopped during raa_enc_fast: raa_enc SIGNOFF PASS, but
       the spare check found no group in the assembler's region, whose box
       at placement held its clock gates
     - +2.9
     - 0
     - +4.2
     - 0 (global route)
     - 0
     - 3,793
     - 26,499
     - `release-17 <release-17.rst>`_
   * - release-17
     - 7fbf5df
     - release 1.8, clean checkout beside the project's folder: SIGNOFF PASS
       at raa_enc, raa_enc_fast and raa_enc_lanes4 (lock included), every
       project check and the power report's targets passing at each,
       check-faults 32 of 32 at each; raa_enc's figures in this row
       (raa_enc_fast +6.2, +4.4, 28,915 cells; raa_enc_lanes4 +7.9, +5.7,
       2,143 um^2, 15,102 cells)
     - +6.0
     - 0
     - +4.4
     - 3 (global route)
     - 0
     - 3,830
     - 26,906
     - `release-17 <release-17.rst>`_
   * - release-18-t1
     - 79818f8 and a4488ca
     - every level routed with the mended RTL and shift constraints;
       sign-off's slack, electrical and sdc checks passing at each, its
       function checks at raa_enc and raa_enc_lanes4; the assembler's port
       proof failing at the reset edge
     - +3.2
     - 0
     - +4.8
     - 4 (global route)
     - 0
     - 3,865
     - 27,502
     - `release-18 <release-18.rst>`_
   * - release-18a
     - e7f01e4
     - release run: SIGNOFF PASS at all three levels and every project check
       passing at raa_enc and raa_enc_fast; at raa_enc_lanes4 the spare check
       found no group in stage 1's box and the quiet-idle ratio read 0.607
       against 0.60
     - +3.2
     - 0
     - +4.8
     - 4 (global route)
     - 0
     - 3,865
     - 27,502
     - `release-18 <release-18.rst>`_
   * - release-18-t2
     - an own group for units of fewer than eight cells (not committed)
     - raa_enc_lanes4 only: stage 1's own group, at a clock gate, ended
       outside its final box
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `release-18 <release-18.rst>`_
   * - release-18-t3
     - 15295ac without its anchor change
     - raa_enc_lanes4 only: stage regions without their gates; stage 1's own
       group at the flop on its box's west edge ended outside the box
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `release-18 <release-18.rst>`_
   * - release-18-t4
     - 15295ac
     - raa_enc and raa_enc_lanes4 routed: raa_enc_lanes4's spare check,
       slack and power passing; raa_enc's sign-off slack failing at the
       feedthrough ``apb_pwdata_i[23]`` (raa_enc's figures in this row)
     - -9.7
     - -9.7
     - +4.2
     - n/a
     - 0
     - n/a
     - n/a
     - `release-18 <release-18.rst>`_
   * - release-18
     - c369e63
     - release 1.9, clean checkout beside the project's folder: SIGNOFF PASS
       at raa_enc, raa_enc_fast and raa_enc_lanes4 (lock included), every
       project check and the power report's targets passing at each,
       check-faults 35 of 35 at each; raa_enc's figures in this row
       (raa_enc_fast +5.2, +4.4, 28,902 cells; raa_enc_lanes4 +7.9, +1.9, 2,145 um^2, 15,080 cells)
     - +3.2
     - 0
     - +4.8
     - 4 (global route)
     - 0
     - 3,865
     - 27,502
     - `release-18 <release-18.rst>`_
