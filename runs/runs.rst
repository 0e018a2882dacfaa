Runs
====

Every layout run of the chip, newest last. Timing has 5% derates and the
specification's uncertainties. Up to placement it is at the slow corner
(1.08 V, 125 C) with ideal clocks, so the output link (``out_clk``) reads about
4 ns short from register to pad before the tree, and hold is judged only after
it. From the clock tree on, WNS and hold are the worst over both modes and the
slow and fast corners, with the place named, each timed in a session of its
own. Area is the standard-cell area without fill. Runs marked "flow in
progress" ran on scripts between the two commits named.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - r01
     - a1fa529
     - synthesis, TAPS 4
     - -3.91 (``out_clk``, ideal)
     - -714.4
     - 
     - 
     - 
     - 46,714
     - 642,227
   * - r02
     - a1fa529
     - detailed placement, TAPS 4
     - +1.17 ``clk_core``, -3.85 ``out_clk``
     - -34.6
     - -0.367
     - 0
     - 
     - 50,871
     - 748,063
   * - r03
     - 42964e9
     - synthesis, TAPS 2
     - -3.91 (``out_clk``, ideal)
     - 
     - 
     - 
     - 
     - 33,243
     - 482,044
   * - r04
     - 42964e9
     - detailed placement, TAPS 2
     - +0.91 ``clk_core``, -3.84 ``out_clk``
     - -34.6
     - -0.364
     - 0
     - 
     - 37,631
     - 579,274
   * - r06
     - d8a20b4 (flow in progress)
     - clock tree (trial)
     - +0.03 (corners in one session)
     - 0
     - +0.10
     - 
     - 
     - 
     - 611,854
   * - r07
     - d8a20b4 (flow in progress)
     - clock tree (trial)
     - -1.99 shift slow
     - -4.49
     - -0.06 shift fast
     - 
     - 
     - 
     - 603,386
   * - r08
     - d8a20b4 (flow in progress)
     - clock tree
     - +0.02 func fast
     - 0
     - +0.10 func fast
     - 
     - 
     - 
     - 606,276
   * - r09
     - d8a20b4 (flow in progress)
     - detailed route
     - -0.19 func fast (misread, see note)
     - -1.60
     - -0.60 func slow (misread)
     - 0
     - 0
     - 
     - 615,437
   * - r10
     - d8a20b4 (flow in progress)
     - post-route repair
     - -0.09 func fast (misread)
     - -0.71
     - -0.55 func slow (misread)
     - 0
     - 0
     - 
     - 607,267
   * - r11
     - d8a20b4
     - detailed route
     - +0.60 func fast
     - 0
     - -0.22 func slow
     - 0
     - 0
     - 
     - 602,845
   * - r12
     - d8a20b4
     - detailed route
     - +0.23 func fast
     - 0
     - +0.05 func fast
     - 0
     - 0
     - 
     - 602,745
   * - r13
     - d8a20b4
     - detailed route (reverted)
     - +0.22 func fast
     - 0
     - +0.07 func fast
     - 
     - 0
     - 
     - 
   * - r14
     - d8a20b4
     - GDS
     - as r12
     - 0
     - as r12
     - 0
     - 0
     - 
     - 602,745
   * - s1
     - d8a20b4
     - full sign-off on r14's layout
     - +0.215 func fast
     - 0
     - +0.062 func fast
     - 0
     - 704 (KLayout)
     - 39,608
     - 602,745
   * - r15
     - 7964e30 (flow in progress)
     - detailed route
     - +0.27 func fast
     - 0
     - +0.06 func fast
     - 0
     - 0
     - 
     - 599,519
   * - r16
     - 7964e30 (flow in progress)
     - detailed route
     - +0.24 func fast
     - 0
     - +0.06 func fast
     - 
     - 0
     - 
     - 598,006
   * - r17
     - 7964e30 (flow in progress)
     - detailed route
     - +0.27 func fast
     - 0
     - +0.03 func fast
     - 
     - 0
     - 
     - 
   * - r18
     - 7964e30
     - GDS
     - +0.27 func fast
     - 0
     - +0.05 func fast
     - 0
     - 0
     - 
     - 601,642
   * - s2
     - 7964e30
     - sign-off timing, power, ir, routing on r18
     - +0.251 func fast
     - 0
     - +0.018 func fast
     - 
     - 0 (router)
     - 
     - 601,642
   * - s3
     - 7964e30 (RTL 00f8233)
     - full sign-off on r18's layout, frozen copy
     - +0.251 func fast
     - 0
     - +0.018 func fast
     - 0
     - 79 (KLayout)
     - 39,416
     - 601,642
   * - r19
     - 9ba6c92 (on r18's layout)
     - GDS fill stage
     - 
     - 
     - 
     - 
     - 0 density (KLayout density deck)
     - 
     - 
   * - r20
     - 9f5ece3 (on r18's views)
     - sign-off timing with the new exceptions
     - +0.251 func fast
     - 0
     - +0.018 func fast
     - 
     - 
     - 
     - 601,642
   * - r21
     - cec096d (flow in progress)
     - clock tree trials, repeated trunk
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - l1
     - cec096d (flow in progress)
     - sign-off timing, electrical, clocks on the repeated trunk
     - +0.280
     - 0
     - -0.031 func slow (link output)
     - 0
     - 0 (router)
     - 39,798
     - 604,623
   * - l2
     - cec096d (flow in progress)
     - sign-off timing, electrical, clocks, ir with the ADC test edge
     - +0.274
     - 0
     - -0.027 func slow (link output)
     - 0
     - 0 (router)
     - 39,782
     - 603,620
   * - l3
     - 569acb9 (flow in progress)
     - routed ECO without a margin
     - +0.231
     - 0
     - +0.010
     - 0
     - 0 (router)
     - 39,811
     - 603,970
   * - l4
     - 569acb9
     - routed ECO with a 20% margin
     - +0.220 func fast
     - 0
     - +0.052 shift typ
     - 0
     - 0 (router)
     - 39,818
     - 604,041
   * - s4
     - 9ba6c92
     - full sign-off, frozen copy
     - +0.220 func fast
     - 0
     - +0.052 shift typ
     - 0
     - 0 (KLayout)
     - 39,818
     - 604,041
   * - s5
     - 1ad45e8 (layout of 9ba6c92)
     - make signoff on a clean checkout, recorded
     - +0.220 func fast
     - 0
     - +0.052 shift typ
     - 0
     - 0 (KLayout)
     - 39,818
     - 604,041
   * - v1
     - 1ad45e8 (build of s5)
     - release run
     - +0.220 func fast
     - 0
     - +0.052 shift typ
     - 0
     - 0 (KLayout)
     - 39,818
     - 604,041
   * - e1
     - 4fa0192 (flow in progress)
     - release 1.1: mask ECO on release 1.0's final database, with the spares
       (global-route estimate)
     - +0.187 func (link ``out_data[5]``)
     - 0
     - +0.096
     - 0
     - 0 (router)
     - 40,793
     - 615,555
   * - t1
     - 4fa0192 (flow in progress)
     - release 1.1: sign-off of e1's layout before the fill-aware repair,
       configuration ``olifants_1v1``
     - +0.220 func fast
     - 0
     - +0.050
     - 0
     - 0 (KLayout)
     - 40,793
     - 615,560
   * - e2
     - 4fa0192
     - release 1.1: fill-aware repair, delay cells beside the net's driver
       (flow timing, extracted, unscaled)
     - +0.184 func fast (link)
     - 0
     - +0.078 fast
     - 0
     - 0 (router)
     - 40,807
     - 615,679
   * - t2
     - 5ef05a7
     - make signoff on a clean checkout, both releases, stopped: release 1.1
       failed electrical (a delay cell driving 308.1 fF)
     - 
     - 
     - 
     - 0
     - 
     - 40,807
     - 615,679
   * - e3
     - 1a6c658
     - release 1.1: fill-aware repair, delay cells beside the end; sign-off
       electrical and slack only
     - +0.156 func fast (``out_data[4]``)
     - 0
     - +0.065 func fast
     - 0
     - 0 (router)
     - 40,808
     - 615,689
   * - s6
     - 701cc05
     - make signoff on a clean checkout, recorded: release 1.0,
       configuration ``olifants``
     - +0.220 func fast
     - 0
     - +0.052 shift typ
     - 0
     - 0 (KLayout)
     - 39,818
     - 604,041
   * - s6
     - 701cc05
     - the same run: release 1.1, configuration ``olifants_1v1``
     - +0.156 func fast
     - 0
     - +0.065 fast
     - 0
     - 0 (KLayout)
     - 40,808
     - 615,689
   * - v2
     - 7d61fc3 (build of s6)
     - release run of release 1.1: fails on the ``top_layer`` tool row alone
     - +0.156 func fast
     - 0
     - +0.065 fast
     - 0
     - 0 (KLayout)
     - 40,808
     - 615,689
   * - t12a
     - flow in progress, ce38d9e to 440e511
     - release 1.2 trial: rewiring of e4, every other wire held, route on
       Metal1 to Metal3, stopped
     - 
     - 
     - 
     - 
     - 13 to 16 (router)
     - 40,808
     - 615,689
   * - t12b
     - flow in progress, ce38d9e to 440e511
     - the same on Metal2 to Metal3: no access point for 27 pins, stopped
     - 
     - 
     - 
     - 
     - 
     - 40,808
     - 615,689
   * - t12c
     - flow in progress, ce38d9e to 440e511
     - the same on Metal1 to Metal4
     - 
     - 
     - 
     - 
     - 15 (router)
     - 40,808
     - 615,689
   * - t12d
     - flow in progress, ce38d9e to 440e511
     - t12a with the nets within 1 um and 2 um of the pins freed, stopped
     - 
     - 
     - 
     - 
     - 33 (1 um), 85 (2 um)
     - 40,808
     - 615,689
   * - t12e
     - flow in progress, ce38d9e to 440e511
     - t12a with NOR2 and inverter spares, on Metal1 to Metal3 and to Metal5,
       stopped
     - 
     - 
     - 
     - 
     - 7 to 10, 12 (router)
     - 40,808
     - 615,689
   * - t12f
     - flow in progress, ce38d9e to 440e511
     - incremental route of e4 with every net limited to Metal1 to Metal3,
       stopped
     - 
     - 
     - 
     - 
     - over 100,000 (router)
     - 40,808
     - 615,689
   * - t12g
     - flow in progress, ce38d9e to 440e511
     - e4 with the wires of the nets that only gain a pin kept: the same 102
       rerouted nets
     - 
     - 
     - 
     - 
     - 0 (router)
     - 40,808
     - 615,689
   * - e4
     - flow in progress, ce38d9e to 440e511
     - release 1.2: metal-only ECO, 17 spares, 61 changed nets, 102 rerouted;
       sign-off slack and equiv only
     - -0.453 func slow (``element_drop[0]`` to ``pair[0][16]``)
     - -0.90
     - +0.065
     - 0
     - 0 (router)
     - 40,808
     - 615,689
   * - e5
     - 440e511
     - release 1.2: mask bits through spare buffers, 25 spares, 77 changed
       nets, 112 rerouted; sign-off frozen, equiv, slack, electrical and
       antenna only, all passed
     - +0.156 func fast
     - 0
     - +0.065
     - 0
     - 0 (router)
     - 40,808
     - 615,689
   * - t3
     - b0c0e71 (build of e5)
     - releases 1.1 and 1.2 timed with their grounded fill at slow, typical
       and fast, both modes (``make fill-timing``)
     - +0.038 func slow, both
     - 0
     - +0.015 (1.1), +0.016 (1.2), shift slow
     - 0
     - 
     - 40,808
     - 615,689
   * - s7
     - 265b21c
     - make signoff on a clean checkout, recorded: release 1.0, configuration
       ``olifants``
     - +0.220 func fast
     - 0
     - +0.052 shift typ
     - 0
     - 0 (KLayout)
     - 39,818
     - 604,041
   * - s7
     - 265b21c
     - the same run: release 1.1, configuration ``olifants_1v1``
     - +0.156 func fast
     - 0
     - +0.065 fast
     - 0
     - 0 (KLayout)
     - 40,808
     - 615,689
   * - s7
     - 265b21c
     - the same run: release 1.2, configuration ``olifants_1v2``; FAIL on the
       ``top_layer`` item alone, whose pending row came after 265b21c
     - +0.156 func fast
     - 0
     - +0.065 fast
     - 0
     - 0 (KLayout)
     - 40,808
     - 615,689
   * - s8
     - 325f55b (build of s7)
     - release 1.2 signed off again with its pending row: SIGNOFF OPEN, the
       ``top_layer`` item alone, record 18 of 18
     - +0.156 func fast
     - 0
     - +0.065 fast
     - 0
     - 0 (KLayout)
     - 40,808
     - 615,689
   * - d0
     - 3a74953
     - Olifants-RBF-512: first synthesis, TAPS 2 (40,112 cells at TAPS 3)
     - -1.17 ``clk_core`` (estimate)
     - not kept
     - 
     - 
     - 
     - 33,728
     - 
   * - d1
     - f92fe1e to fee4c01 (flow in progress)
     - Olifants-RBF-512: floorplan to final, the outline solved for 3 to 1 at
       52%; placed +1.387 ``clk_core`` at slow, +0.134 after the tree
     - -0.466 ``adc_clk`` (final, flow report)
     - -1.5
     - +0.194
     - 0
     - 0 (router)
     - 42,507
     - 646,952
   * - d2
     - 3ba13b2, c6a4715
     - Olifants-RBF-512: control and FIFO cells on their own branches, clock
       gates at their sinks, ADC fences 15 um inside; latest clock arrival
       3.51 to 3.21 ns at the tree stage
     - not kept
     - not kept
     - not kept
     - 0
     - 
     - 
     - 
   * - d3
     - 3dfa26b
     - Olifants-RBF-512: trim buffer on the output link's branch; clock spread
       0.40 ns at slow
     - not kept
     - not kept
     - not kept
     - 0
     - 
     - 
     - 
   * - d4
     - 4dbf5cd, a8abc74
     - Olifants-RBF-512: delay cells on the read pointer synchronizers for
       shift hold with grounded fill (-0.33 ns before)
     - not kept
     - not kept
     - +0.06 fast, with fill
     - 0
     - 
     - 
     - 
   * - d5
     - b26262a
     - Olifants-RBF-512: ADC clock mux among the ADC flops; shift port skew of
       the scan clock 2.26 to 0.92 ns
     - not kept
     - not kept
     - not kept
     - 0
     - 
     - 
     - 
   * - d6
     - ef4e9ba
     - Olifants-RBF-512: delay cells out again; routed, filled, sealed GDS
     - +0.154 func fast
     - 0
     - +0.049 fast
     - 0
     - 0 (router)
     - 42,417
     - 645,529
   * - s9
     - 5e5e890 (build of d6)
     - Olifants-RBF-512: full sign-off, SIGNOFF FAIL (routing top_layer,
       faults, record), 28 passed; own checks fail electromigration (1.108)
       and lockstep windows (-0.52 ns)
     - +0.154 func fast
     - 0
     - +0.049 fast
     - 0
     - 0 (KLayout)
     - 42,417
     - 645,529
   * - d7
     - 88ea2b4 (built in a separate folder)
     - Olifants-RBF-512 after s9: write pointer synchronizers fenced beside the
       FIFO's write side on a clock branch of their own, the divider's scan
       wire on a buffer; adc_clk lockstep zone 8.38 to 9.90 ns, 1.10 ns clear
       (own check on the flow's extraction); shift port skew 1.03 ns
     - +0.150 func fast (sign-off slack and clocks only)
     - 0
     - +0.063 fast
     - 0
     - not run
     - 
     - 
   * - d8
     - 1aaa53e (built in a separate folder)
     - Olifants-RBF-512: VDD pad straps on to the inner ring, outer ring's east
       corners drawn, SRAM Metal5 straps at 10 um; sign-off placement, grid,
       parasitics, slack, clocks, electrical, power and IR pass; own checks:
       electromigration 0.992 (trunk, one cut; grid 0.879), lockstep 0.89 ns
       clear, IR 0.398% at 1.25 times peak
     - +0.162 func fast
     - 0
     - +0.051 fast
     - 0
     - not run
     - 42,338
     - 645,286
   * - d9a
     - 21dd397 with a trial setting (separate folder)
     - Olifants-RBF-512: the trunk rule given the kit's double-cut vias; the
       router keeps its own vias, and the layout equals d8's (figures at the
       ECO stage, the flow's estimate)
     - +0.136
     - 0
     - +0.097
     - 0
     - 0 (router)
     - 42,338
     - 645,286
   * - d9b
     - 21dd397 with a trial setting (separate folder)
     - Olifants-RBF-512: trunk segments of 200 um; 19 trunk levels (13 in d8),
       branch arrival 3.67 ns at the tree stage (3.07), past the 3.5 ns
       insertion limit, so dropped
     - +0.166
     - 0
     - +0.092
     - 0
     - 0 (router)
     - 42,449
     - 646,743
   * - d9c
     - 21dd397 with a trial setting (separate folder)
     - Olifants-RBF-512: trunk segments of 250 um; 16 levels, branch arrival
       3.50 ns at the tree stage, so dropped
     - +0.166
     - 0
     - +0.100
     - 0
     - 0 (router)
     - 42,500
     - 647,313
   * - d9d
     - 21dd397 with a trial setting (separate folder)
     - Olifants-RBF-512: the trunk nets routed first; the same staircase on
       clk_trunk_west_0, the layout equals d8's
     - +0.136
     - 0
     - +0.097
     - 0
     - 0 (router)
     - 42,338
     - 645,286
   * - d9e
     - 21dd397 with a trial setting (separate folder)
     - Olifants-RBF-512: trunk rule at triple spacing; trunk electromigration
       0.881 on the flow's extraction (d8: 0.900), so not enough for 0.90 on
       sign-off's, dropped
     - +0.148
     - 0
     - +0.095
     - 0
     - 0 (router)
     - 42,344
     - 645,270
   * - s10
     - 07f67c5 (clean checkout, own build folder)
     - ``make signoff SIGNOFF_ARGS=--record SIGNOFF_AT_ONCE=3``: releases 1.0
       to 1.2 rebuilt bit for bit; the derivative failed sign-off's antenna
       check (``net12384``, ratio 204.41 against 200, into the west low law
       memory's ``A_ADDR[2]``) and was stopped; the rest ended with the
       machine's stop before DRC, so the run has no verdict
     - 
     - 
     - 
     - 
     - not run
     - 
     - 
   * - s11
     - 38e9b84 (clean checkout, own build folder)
     - Olifants-RBF-512 with the antenna diode ECO: ``make d512-gds``, its
       extraction and ``signoff run --record``; the antenna check passed, and
       the run ended with the machine's stop, so it has no verdict
     - 
     - 
     - 
     - 
     - not run
     - 
     - 
   * - s12
     - 38e9b84 (clean checkout, empty build folder)
     - ``make signoff SIGNOFF_ARGS=--record``: release 2.0, Olifants-RBF-512,
       SIGNOFF OPEN on the ``top_layer`` tool row alone, 29 passed, DRC, LVS,
       antennas, faults 8 of 8 and record among them; own checks pass but
       power integrity (MBIST pass 1 at 42.56 mA against 42.51); trunk
       electromigration 0.992, grid 0.879; lockstep 0.89 ns clear
     - +0.162 func fast
     - 0
     - +0.051 fast
     - 0
     - 0 (KLayout)
     - 42,339
     - 645,291
   * - s12
     - 38e9b84
     - the same run: release 1.0, SIGNOFF OPEN on the ``top_layer`` tool row
       alone, figures as recorded in s7; its databases, DEFs and netlists,
       and those of releases 1.1 and 1.2, equal a build of 265b21c byte for
       byte
     - +0.220 func fast
     - 0
     - +0.052 shift typ
     - 0
     - 0 (KLayout)
     - 39,818
     - 604,041
   * - s12
     - 38e9b84
     - the same run: release 1.1, SIGNOFF OPEN on the ``top_layer`` tool row
       alone, figures as recorded in s7; mutants 29 of 30 and 19 of 20 with
       release 1.2's changed bench patch, no new survivor
     - +0.156 func fast
     - 0
     - +0.065 fast
     - 0
     - 0 (KLayout)
     - 40,808
     - 615,689
   * - s12
     - 38e9b84
     - the same run: release 1.2, in its DRC when the machine's stop ended
       the run; no verdict, no own-check table (run s13 gives both)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - s12f
     - 38e9b84 (s12's build)
     - Olifants-RBF-512: ``make d512-fill-timing``, the metal fill as a
       grounded net, both modes at three corners; worst hold the west low law
       collar to ``A_BIST_DIN`` at fast, worst setup the output link at fast
     - +0.138 func fast
     - 0
     - +0.069 fast
     - 
     - 
     - 42,339
     - 645,291
   * - v3
     - 38e9b84 (s12's build)
     - Olifants-RBF-512: ``signoff run --release``, with the electromigration
       fault; ended by the machine's stop before its verdict (run again as v4)
     - 
     - 
     - 
     - 
     - 
     - 
     - 

   * - s13
     - 0149338 (release 2.0's layout of 38e9b84; clean checkout on s12's
       build, no stage redone)
     - ``make signoff SIGNOFF_ARGS=--record``, four configurations side by
       side: release 2.0 SIGNOFF OPEN on the ``top_layer`` tool row alone,
       29 passed, DRC, LVS, antennas, faults 8 of 8 and record among them;
       record equal to s12's byte for byte; every own check passes but power
       integrity (MBIST pass 1 at 42.56 mA against 42.51); trunk
       electromigration 0.992; lockstep 0.89 ns clear
     - +0.162 func fast
     - 0
     - +0.051 fast
     - 0
     - 0 (KLayout)
     - 42,339
     - 645,291
   * - s13
     - 0149338
     - the same run: release 1.0, SIGNOFF OPEN on the ``top_layer`` tool row
       alone; every own check passes with s7's figures
     - +0.220 func fast
     - 0
     - +0.052 shift typ
     - 0
     - 0 (KLayout)
     - 39,818
     - 604,041
   * - s13
     - 0149338
     - the same run: release 1.1, SIGNOFF OPEN on the ``top_layer`` tool row
       alone; every own check passes with s7's figures
     - +0.156 func fast
     - 0
     - +0.065 fast
     - 0
     - 0 (KLayout)
     - 40,808
     - 615,689
   * - s13
     - 0149338
     - the same run: release 1.2, SIGNOFF OPEN on the ``top_layer`` tool row
       alone (frozen 11 of 11, goals 7 of 7); every own check passes with
       s7's figures
     - +0.156 func fast
     - 0
     - +0.065 fast
     - 0
     - 0 (KLayout)
     - 40,808
     - 615,689
   * - v4
     - 0149338 (s12's build)
     - Olifants-RBF-512: ``signoff run --release``, with the electromigration
       fault: FAIL on the ``top_layer`` tool row alone, 30 passed, faults 9 of
       9, record 18 of 18 equal
     - +0.162 func fast
     - 0
     - +0.051 fast
     - 0
     - 0 (KLayout, without the kit's extra rules)
     - 42,339
     - 645,291
   * - e6
     - 1b5c8b0
     - release 2.1, MBIST pass ECO (1 pin, 2 nets, no neighbour moved) and
       clock via arrays on release 2.0's final database: 238 of 274 vias
       replaced on 70 nets, 36 left; window DRC 0 new; flow timing after
       the pass ECO equal to 2.0's
     - +1.119 ``clk_core`` slow (flow)
     - 0
     - +0.072 fast (flow)
     - 0
     - 0 (router), 0 new in the windows
     - 42,339
     - 645,291
   * - s14
     - 1b5c8b0
     - release 2.1, ``make signoff SIGNOFF_RELEASES=2v1``: stopped at
       parasitics, since odb could not order four nets whose arrays had moved
       along their pins (ODB-0395) and extraction gave them no pins; lock,
       design, size, structure, placement, crossings, equiv and frozen
       had passed
     - 
     - 
     - 
     - 
     - 
     - 42,339
     - 
   * - e7
     - 04acaa4
     - release 2.1 arrays again, the four nets' vias not moved: 234 replaced,
       flow extraction ordered every net
     - 
     - 
     - 
     - 0
     - 0 new in the windows
     - 42,339
     - 645,291
   * - s15
     - 04acaa4
     - release 2.1, ``make signoff``: stopped when sign-off's extraction
       (``--only parasitics`` beside it) read 21 nets with moved arrays
       without their drivers, since the joins were patches
     - 
     - 
     - 
     - 
     - 
     - 42,339
     - 
   * - e8
     - ffc2cc3
     - release 2.1 arrays on their vias' points only: 196 of 274 replaced,
       78 left; sign-off's extraction passes; 76 clock net vias over 1.0
       (release 2.0: 266), trunk 0.992
     - 
     - 
     - 
     - 0
     - 0 new in the windows
     - 42,339
     - 645,291
   * - e9
     - 278a01c (scratch build)
     - release 2.1 arrays with moved arrays joined by routed Metal2 and Metal1
       paths: 235 replaced, 39 of them moved; sign-off's extraction passes;
       38 clock net vias over 1.0, trunk 0.992; window DRC 0 new
     - 
     - 
     - 
     - 0
     - 0 new in the windows
     - 42,339
     - 645,291
   * - e10
     - cdeb917 (scratch build, on e7's layout)
     - routed ECO after the arrays: 31 more arrays, 30 crossed signal nets
       routed again with every other net fixed; trunk 0.861, 9 clock net vias
       over 1.0; setup on rerouted nets down by up to 66 ps, WNS by 4 ps
     - 
     - 
     - 
     - 0
     - 1 (router, Metal2 spacing to a net not rerouted), 1 new in the
       windows (M2.b)
     - 42,339
     - 645,291
   * - s16
     - ffc2cc3
     - release 2.1, ``make signoff SIGNOFF_RELEASES=2v1 SIGNOFF_ARGS=--record``
       on e8's layout: FAIL, 29 passed, ``top_layer`` tool row open, faults 4
       of 8 (the fault copy lacked release 2.0's large files); DRC with the
       kit's extra rules, LVS 27 of 27, antennas, equiv, frozen, mutants and
       coverage pass; record written; own checks on its views pass but
       electromigration (trunk 0.992, 76 vias over 1.0)
     - +0.164 func fast
     - 0
     - +0.049 fast
     - 0
     - 0 (KLayout, with the kit's extra rules)
     - 42,339
     - 645,291
   * - s16f
     - 8b904ab and the fault fix
     - release 2.1, ``signoff run --only faults`` after the faults keep the
       database (``make -o``): 8 of 8
     - 
     - 
     - 
     - 
     - 
     - 42,339
     - 
   * - e11
     - cdeb917 (scratch build, glue scripts outside the repository)
     - release 2.1 arrays with moves, then the routed ECO in two rounds (31
       nets rerouted): trunk 0.861, 8 clock net vias over 1.0, sign-off
       extraction passes; setup on rerouted nets down by up to 73 ps
     - 
     - 
     - 
     - 0
     - 0 (router), 2 new M2.d in the windows, both pieces that a window's
       edge cut from longer Metal2 wires (record r33)
     - 42,339
     - 645,291
   * - v5
     - acf4a70 (s16's build)
     - release 2.1, ``signoff run --release``: FAIL on the ``top_layer`` tool
       row and on faults 8 of 9, 30 passed, DRC, LVS and record 18 of 18
       among them; the release-only fault's clean run failed, since the run
       was started without ``SIGNOFF_VIEWS`` (no current files) and its check
       judged the trunk at 0.90, which release 2.1 misses
     - +0.164 func fast
     - 0
     - +0.049 fast
     - 0
     - 0 (KLayout, without the kit's extra rules)
     - 42,339
     - 645,291
   * - b1
     - 1d5d48c to cbae19f (clean checkout, empty build folder)
     - ``make release-lines``, the two release lines side by side: stopped
       three times for want of a file (release 1.1's ECO stamp before release
       1.0's extraction; release 2.1's via table before its patched sources
       and then before release 1.0's sign-off extraction), each fixed in the
       rules and continued; all five releases then equal to the development
       build byte for byte (GDS apart from record dates)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - s17
     - cbae19f (clean checkout, empty build folder)
     - ``make signoff SIGNOFF_ARGS=--record`` (223 minutes): release 2.1,
       SIGNOFF OPEN on the ``top_layer`` tool row alone, 30 passed, DRC with
       the kit's extra rules, LVS 27 of 27, faults 8 of 8, record equal to
       s16's; every own check passes but electromigration (trunk 0.992, a
       listed miss); all five releases equal to the development build byte
       for byte
     - +0.164 func fast
     - 0
     - +0.049 fast
     - 0
     - 0 (KLayout, with the kit's extra rules)
     - 42,339
     - 645,291
   * - s17
     - cbae19f
     - the same run: release 1.2, SIGNOFF OPEN on the ``top_layer`` tool row
       alone, 29 passed, record equal to s7's; every own check passes
     - +0.156 func fast
     - 0
     - +0.065 fast
     - 0
     - 0 (KLayout, with the kit's extra rules)
     - 40,808
     - 615,689
   * - v6
     - cbae19f (s17's build)
     - release 2.1, ``signoff run --release`` with its own ``SIGNOFF_VIEWS``:
       FAIL on the ``top_layer`` tool row alone, which a release run allows
       nothing open for; 31 passed, faults 9 of 9, record 18 of 18
     - +0.164 func fast
     - 0
     - +0.049 fast
     - 0
     - 0 (KLayout, without the kit's extra rules)
     - 42,339
     - 645,291
   * - b2
     - 9ed033a (a new machine, empty build folder)
     - ``make release-lines``: all five releases to their GDS in 31 minutes
       39 s; not compared with an earlier build, which did not survive the
       machine's replacement
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - c1
     - 55bb93e and constraints not committed
     - releases 1.2 and 2.1, ``signoff run --only timing,crossings,record``
       with every clear arc followed and false paths for what the ADC reset
       holds: slack passes, constrained fails (the false paths take the bound
       off 994 crossing paths), record differs (record r34)
     - 0.000 shift slow (1.2), +0.067 func slow (2.1)
     - 0
     - +0.065 fast (1.2), +0.049 fast (2.1)
     - 
     - 
     - 
     - 
   * - c2
     - 748dfa6
     - the same on both releases with the read side's clear arcs alone:
       every timing check and crossings pass; record differs in exceptions
       (15 against 11) and excepted endpoints; ADC_RESET through the read
       side's reset +0.067 ns (2.1, slow, into ``UNDERFLOW``) and +1.027 ns
       (1.2, slow)
     - 0.000 shift slow (1.2, a lockup latch borrowing 1.64 ns), +0.067 func
       slow (2.1)
     - 0
     - +0.065 fast (1.2), +0.049 fast (2.1)
     - 
     - 
     - 40,808 / 42,339
     - 615,689 / 645,291
   * - t4
     - 748dfa6 (b2's build)
     - release 1.2, ``make fill-timing FILL_BUILD=build/r12`` with the clear
       arcs, then ``make r12-views``: ADC_RESET paths +0.825 ns at slow
     - 0.000 shift slow, +0.038 func slow
     - 0
     - +0.016 shift slow
     - 
     - 
     - 40,808
     - 615,689
   * - t5
     - 748dfa6 (b2's build)
     - release 2.1, ``make fill-timing FILL_BUILD=build/r21`` with the clear
       arcs, then ``make r21-views`` and ``make r21-pad-list-check``:
       **miss** at slow, ADC_RESET into ``UNDERFLOW`` -0.336 ns with the metal
       fill as a grounded net (listed in ``signoff/pending``)
     - -0.336 func slow
     - -0.34
     - +0.060 fast
     - 
     - 
     - 42,339
     - 645,291
   * - s18
     - 748dfa6 (b2's build)
     - ``make signoff SIGNOFF_ARGS=--record`` with the clear-arc timing:
       release 2.1, SIGNOFF OPEN on the ``top_layer`` tool row alone, 30
       passed, DRC with the kit's extra rules (10,363 s), LVS 27 of 27, faults
       8 of 8; record changed in setup slack, exceptions and excepted
       endpoints alone; own checks as in s17
     - +0.067 func slow (``ADC_RESET`` into ``UNDERFLOW``)
     - 0
     - +0.049 fast
     - 0
     - 0 (KLayout, with the kit's extra rules)
     - 42,339
     - 645,291
   * - s18
     - 748dfa6
     - the same run: release 1.2, SIGNOFF OPEN on the ``top_layer`` tool row
       alone, 29 passed
     - 0.000 shift slow (a lockup latch borrowing 1.64 ns); func +0.156 fast
     - 0
     - +0.065 fast
     - 0
     - 0 (KLayout, with the kit's extra rules)
     - 40,808
     - 615,689

Records of the runs that decided something:

- ``r01_taps.rst``: the first synthesis and the choice of TAPS.
- ``r05_mutants.rst``: the first mutant run and its survivors.
- ``r08_clock_tree.rst``: the trunk and branch balancing of the core clock.
- ``r09_extraction.rst``: routed timing misread without parasitics.
- ``s1_first_signoff.rst``: the first full sign-off run and what it failed.
- ``s3_release.rst``: the full sign-off run on the frozen RTL.
- ``r19_fill.rst``: the Activ, GatPoly and metal fill stage.
- ``r20_exceptions.rst``: the timing exceptions re-read, and rst_n timed in shift.
- ``r21_clock_trunk.rst``: the core clock trunk by structure, l1 to l4 on it.
- ``r23_electromigration.rst``: the trunk and the rail stacks.
- ``r24_eco.rst``: the routed ECO stage.
- ``s5_closure.rst``: runs s4, s5 and v1, closure and the release.
- ``r25_fill_effect.rst``: the metal fill in the extraction, on both releases.
- ``r26_mask_eco.rst``: the element mask as an ECO (e1 to e3, t1, t2).
- ``r27_spare_cells.rst``: the spare cells of release 1.1.
- ``s6_release_1v1.rst``: run s6, both releases from a clean checkout, and the
  release run v2 of release 1.1.
- ``r28_metal_eco.rst``: the range flag of release 1.2 as a metal-only ECO
  (t12a to t12g, e4, e5, t3).
- ``s7_release_1v2.rst``: run s7, the three releases from a clean checkout,
  and run s8, release 1.2's sign-off with its pending row.
- ``r29_derivative_first_pass.rst``: the first full pass of Olifants-RBF-512,
  runs d0 to d6 and its sign-off run s9.
- ``r30_derivative_closure.rst``: Olifants-RBF-512 from its first pass to
  release 2.0 (runs d7 to d9e, s10, s11, s12, s12f and v3), cause and fix by
  class, and the release run s12 with its report lines.
- ``r31_signoff_s13.rst``: run s13, ``make signoff`` of all four
  configurations to its verdict table, and the release run v4.
- ``r32_release_2v1.rst``: release 2.1 in metal on release 2.0, runs e6 to
  e11, its sign-off runs s14 to s16f and its release run v5.
- ``r33_signoff_s17.rst``: run b1, ``make signoff`` from an empty build
  folder (s17), release 2.1's release run v6 and its hand-off views.
- ``r34_clear_arcs.rst``: the ADC_RESET paths through the read side's clears,
  runs c1, c2, t4, t5 and s18.
