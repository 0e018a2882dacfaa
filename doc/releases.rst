Olifants-RBF releases
=====================

Olifants-RBF has three releases on one layout and a derivative, release 2.0,
that is laid out afresh, with release 2.1 in metal on it. Release 1.1 is an ECO on release 1.0's final routed database, and
release 1.2 a metal-only ECO on release 1.1's. Each release is named by its
commit, because the repository carries no release tags. The targets and the
figures of each release stand in the README's targets table, and every run is
listed in the run table.

Releases
--------

- Release 1.0, commit e9cc110: the routed, filled and sealed GDS of the layout
  of commit 9ba6c92 on the RTL frozen at commit 00f8233, with its hand-off
  views (``make gds``, ``make views``).
- Release 1.1, commit 701cc05: release 1.0 with the register ``ELEMENT_MASK``
  (the Olifants-RBF interface, section Registers), which drops failed probe
  elements from both lines' sums, and 624 spare cells. It is a scripted ECO on
  release 1.0's final routed database. ``eco/rtl.patch`` and
  ``eco/bench.patch`` are applied to a copy of the sources under
  ``build/r11``, and ``make r11-gds`` and ``make r11-views`` build its GDS and
  hand-off views (record r26). ``ID`` reads 0xB520 + TAPS on release 1.1 and
  0xB510 + TAPS on release 1.0.
- Release 1.2, commit 265b21c, with its pending row in 325f55b: release 1.1 in
  which a range event of an element dropped in its firing sets neither
  ``FLAGS.RANGE`` nor ``irq`` (the Olifants-RBF interface, section Range
  events), and ``ID`` reads 0xB530 + TAPS. It is a metal-only ECO on release
  1.1's final routed database. 25 of its spare cells are rewired, and no cell
  is added, moved or resized. ``eco/rtl_1v2.patch`` and ``eco/bench_1v2.patch``
  are applied on top of release 1.1's patches under ``build/r12``, and ``make
  r12-gds`` and ``make r12-views`` build its GDS and hand-off views (record
  r28).
- Olifants-RBF-512, a derivative of release 1.2 for a new tapeout, whose four
  law memories hold 512 lines in place of 256 (the Olifants-RBF interface
  states where it differs). Its RTL is release 1.2's with
  ``derivative/rtl.patch``, frozen at commit 3a74953, and it is laid out from
  that RTL through the whole flow with its own settings
  (``flow/settings_512.tcl``) in ``build/d512`` (``make d512-gds``). Its RTL
  freeze fixes the outline at 5,080 x 1,700 um (die_area_um2 = 8,636,000).
  Its first full pass, run s9, failed three sign-off items and two own checks
  (record r29). Release 2.0 is this derivative at commit 38e9b84, after the
  closure of record r30: its release runs s12 and s13 read SIGNOFF OPEN on
  the ``top_layer`` tool row alone, and every own check passes but power
  integrity, whose first MBIST pass draws 0.1% over its budget. ``make
  d512-views`` builds its hand-off views for functional and scan shift mode,
  and ``doc/pad_list_512.rst`` is its pad list.

- Release 2.1, the derivative's layout for tapeout: a metal-only change on
  release 2.0's final routed database, with no cell added, removed, moved or
  resized. ``law_east_low`` moves to the second MBIST pass
  (``eco/rtl_2v1.patch``, ``eco/bench_2v1.patch``), so the first pass tests
  the eight channel buffers and ``law_west_low`` and draws less than the
  grid's budget, and the clock nets' one-cut vias that the electromigration
  model puts over their limit become multi-cut arrays where the layout allows
  (record r32). Its run length, ``MBIST_RESULT`` bits and ``ID`` are release
  2.0's. ``make r21-gds`` and ``make r21-views`` build it under
  ``build/r21``, and ``make compare-2v1-2v0`` proves release 2.0's netlist
  equal to release 2.1's RTL but for that one access line. Release 2.1 is
  commit cbae19f, signed in run s17 from an empty build folder (record r33);
  its layout is run e8's, byte for byte that of ffc2cc3, which s16 signed but
  whose ``make`` could not build it from an empty folder.

Run s18 signed releases 1.2 and 2.1 again at 748dfa6, with timing through the
clear arcs by which ``ADC_RESET`` reaches the core and with their layouts
unchanged (record r34).

Release 1.2 is the one to hand off for a tapeout of the 256-line chip, and
release 2.1 for the 512-line derivative, with the misses listed below. Release
1.2 carries the range flag that
firmware needs to drop elements, and with the metal fill in the extraction as
a grounded net every setup and hold margin of release 1.2 stays positive at
the slow, typical and fast corners (record r28), as for release 1.1. Release
1.0's views are kept for reference only. With its fill in the extraction it
misses hold at slow (link -0.102 ns, read pointer synchronizer -0.103 ns,
record r25).

Sign-off of releases 1.0 to 1.2
-------------------------------

``make signoff`` on a clean checkout of commit 265b21c (run s7) rebuilt the
three releases, ran their three sign-off configurations and every own check on
each. Each configuration passes every check but one item, which is a fault of
the sign-off command and is listed with the reason ``tool:`` in
``signoff/pending``. Releases 1.0 and 1.1 read SIGNOFF OPEN in s7. Release
1.2's row was committed after 265b21c (in 325f55b), so s7 read SIGNOFF FAIL on
that item alone, and run s8 signed release 1.2 off again on the same build
with the row in place: SIGNOFF OPEN, 30 checks passed, record 18 of 18 (record
s7). None of the three reads SIGNOFF PASS, so no release is signed off by the
command. The project's own checks of scan shift, reset, MBIST, latency, clock
tree, electromigration, power integrity, floorplan and lockstep windows pass
on the views of all three.

Pictures
--------

.. image:: ../runs/routed.png
   :width: 100%

Release 1.0 as routed, from the layout of run s4.

.. image:: ../runs/placed.png
   :width: 100%

Release 1.0 after detailed placement, from the same layout (``make
picture``).

.. image:: ../runs/routed_1v1.png
   :width: 100%

Release 1.1, with the ECO's cells in red and the spare groups in green
(``make r11-picture``).

.. image:: ../runs/routed_1v2.png
   :width: 100%

Release 1.2, with the 25 spare cells it uses in red, the 599 left in green and
the 112 nets that its route changed in blue (``make r12-picture``).

.. image:: ../runs/routed_512.png
   :width: 100%

Olifants-RBF-512 after its first full pass, run d6 (``make d512-picture``),
with the four law memories along the north edge and the control gap and its
twelve pads between the pairs.

Closed items
------------

In all three releases:

- The full-size RTL, frozen at 00f8233 for release 1.0, the reference model
  with its self-test, the generated bench cases, the self-checking chip
  testbench (nine runs; release 1.1's bench adds the runs element_mask and
  mask_resets, and release 1.2's the run range_events) and a probe bench that
  counts every gated clock's edges and plants a fault in each memory for
  MBIST.
- The flow from synthesis to the routed, filled, sealed GDS, with a repeated
  H-tree clock trunk, the ADC side placed beside its pads, a routed ECO stage
  and a fill stage, and the hand-off views (``make views``, ``make
  r11-views``, ``make r12-views``): GDS, LEF abstract, Liberty at three
  corners, netlists, SPEF, SDC and the generated pad list (the Olifants-RBF pad
  list, the same pads in all). Release 1.0's views carry its hold miss with
  fill (section Releases).
- In run s7, every sign-off check of the three configurations but the routing
  check's ``top_layer`` item: bench, gate-level simulation, coverage, mutants,
  size, equivalence, RTL match, structure, crossings, placement, macros, grid,
  parasitics, power, IR, antennas, DRC, LVS, slack, clocks, electrical, the
  constraint checks and goals. For release 1.0 also the faults of the own
  checks (eight of eight caught), and for releases 1.1 and 1.2 the frozen
  check.
- The project's own checks on the three releases, each with a fault that
  release 1.0's sign-off run plants (``[[fault]]`` in
  ``signoff/olifants.toml``).

In release 1.1:

- ``ELEMENT_MASK`` in the specification, the model and the bench, with the
  writes at the accepted edge, during a firing, during MBIST and around reset
  that the specification decides (runs element_mask and mask_resets).
- The ECO as a scripted stage on release 1.0's final database (``make
  r11-eco``, record r26), with release 1.0's RTL, scripts and targets
  unchanged. ``make gds`` rebuilt release 1.0's database, DEF and netlist bit
  for bit in s6 (its GDS differs only in date stamps).
- Spare cells, 24 groups of 624 cells in all (record r27).
- The metal fill in the timing. Release 1.1's last repair times the layout
  with its fill in the extraction, and every margin stays positive with the
  fill taken as grounded (records r25 and r26).
- The findings of the review of release 1.0: releases named by commit, the
  release run after the record (run v2), the s4 figures explained in the notes
  that cite them, the lockstep zones from ``make lockstep-windows`` with the
  Gray pointer crossing counted, and the fill's effect measured (record r25).

In release 1.2:

- The range flag of a dropped element in the specification (section Range
  events, with the cycles of each event and its flag and the rows of Requests
  that meet), the model (revision keyword) and the bench (run range_events,
  written from the specification, which fails on release 1.1's RTL).
- The change as a metal-only ECO on release 1.1's final database (``make
  r12-eco``, record r28). 25 spare cells are rewired, 77 nets whose pins change
  are routed again, 112 nets change in all, and no cell is added, removed,
  moved or resized. Releases 1.0's and 1.1's RTL, scripts and targets are
  unchanged, and s7 rebuilt their databases, DEFs and netlists bit for bit.
  The supply wiring and TopVia1 to TopMetal2 are unchanged (``make
  r12-frozen-check``). Metal1 to Metal5 and Via1 to Via4 change, and their fill
  is drawn again.
- Its review (design review, section Findings on release 1.2, rows E13 to
  E26) and the frozen check with base layers and the held top metals.
- The findings of the review of release 1.1. The release to hand off is named
  (release 1.2, section Releases), releases 1.1 and 1.2 are timed with fill at
  the typical corner as well (run t3), and release 1.1 with the mask at 0 is
  proved against release 1.0 and release 1.2 with no element dropped against
  release 1.1, one way each (``make compare-releases``, design review E4).
- Release 1.2's bench checks the exact cycle of every ``RANGE`` rise and
  ``irq`` in every cycle (design review E17, E18). The latter found that the
  specification had not fixed the cycle in which ``irq`` follows an
  ``IRQ_MASK`` write, which section Registers now states.

In Olifants-RBF-512, its first pass and release 2.0:

- The specification of its differences, the model at 256 and 512 lines, the
  RTL patch and a bench patch written from the specification, whose runs pass
  on its RTL (law words on lines 0, 255, 256 and 511, ``LINE_PAIR`` 127 and
  128, law accesses to each memory in every cycle of a law load of either
  pair, MBIST in two passes with a fault in each of the twelve memories and a
  reset in each pass, ``ID``, the workload at 4 cycles a sum). Mutants 29 of 30
  and 19 of 20, coverage 99.3% of lines.
- The outline solved for 3 to 1 at 52% (review D1), the north pads over the
  control gap (D5), the flow from synthesis to the sealed, filled GDS through
  the release's scripts with its own settings, and the RTL freeze at 3a74953.
- In run s9, every sign-off check but ``routing`` (its ``top_layer`` tool
  row), ``faults`` and ``record``, among them bench, gate-level simulation,
  equivalence, slack at every corner, clocks, IR, DRC and LVS. Of the own
  checks, scan shift, reset, MBIST, latency, clock tree, power integrity with
  MBIST's current (D2) and the floorplan check pass.
- Releases 1.0, 1.1 and 1.2 rebuild bit for bit (databases, DEFs, netlists)
  from commit 1aaa53e against a build of 0b42246, the commit before this work,
  and from 38e9b84 in run s12 against a build of 265b21c (GDS and SPEF equal
  but for their dates).
- Release 2.0 (record r30): the grid's electromigration at the south-west pad
  ring corner (1.108 to 0.484, with the VDD pad straps on to the inner ring),
  the ``adc_clk`` lockstep zone (0.52 ns into its window to 1.19 ns clear),
  the fault run that it broke (``long_trig_wire``, faults 8 of 8), the
  antenna ratio 204/200 on a memory input (a diode by ECO), the sign-off
  record, timing with the metal fill at every corner in both modes (setup
  +0.138 ns, hold +0.069 ns), its views for both modes, its pad list, MBIST
  with a stuck bit in every memory on the final netlist (``MBIST_RESULT
  0fff``), and the integration notes for firmware moving from release 1.2.
  In s12 every sign-off check passes but ``routing``'s tool row; mutants 29
  of 30 and 19 of 20, coverage 99.35% of lines and 99.23% of branches.
- Run s13 (record r31) is one ``make signoff SIGNOFF_ARGS=--record`` of all
  four configurations to its verdict table: each reads SIGNOFF OPEN on the
  ``top_layer`` tool row alone, every own check of releases 1.0 to 1.2
  passes, and the derivative's pass but power integrity. Its record equals
  s12's byte for byte. The derivative's release run v4 fails on the same
  tool row alone (30 passed, faults 9 of 9 with the electromigration fault,
  record 18 of 18).

Open items
----------

Each row of ``signoff/pending`` is written out here.

- ``olifants_2v1_fill_timing``: with the metal fill in the extraction as a
  grounded net, release 2.1's path from the ``ADC_RESET`` register through
  the read side's reset into ``UNDERFLOW`` misses setup by 0.336 ns at slow
  (run t5). Sign-off, which reads no fill, passes it by +0.067 ns (s18). The
  delay lies in the ``read_rst_n`` buffer tree, and the metal-only release
  may not resize or add cells, so no fix was tried (record r34).

- ``olifants_2v1_electromigration``: release 2.1's clock via arrays leave
  the trunk repeater's output via on ``clk_trunk_west_0`` at 0.992 against
  0.90, and 76 other clock net vias over 1.0 (worst 3.698, the free control
  branch's driver stack), where release 2.0 has 266. An array there would
  touch another net's metal or leave the driver pin's bar, and an array moved
  along the pin was joined by patches that sign-off's extraction does not read
  (runs e6 to e8, record r32). Two later attempts in scratch builds, moved
  arrays joined by routed wire (e9: 38 vias over 1.0) and the router moving
  the nets that an array crosses (e10: trunk 0.861, 9 over 1.0, one Metal2
  spacing violation left), are not signed off and not in release 2.1. Run
  e11 chains the two (trunk 0.861, 8 over 1.0, worst 2.753, router DRC 0);
  its two window markers are pieces that the window's edge cut from longer
  Metal2 wires (record r33). It is the next change's candidate, not signed
  off.
- ``olifants_2v1:routing:top_layer``, the tool row of every release, tried
  again in s17 and v6 with signoff 1.6d. Release 2.1's release run v6 fails on
  it alone (31 passed, faults 9 of 9, record 18 of 18; record r33).

- ``olifants_512_power_integrity``: release 2.0's first MBIST pass draws
  42.56 mA (34.84 mA in the SRAMs, 7.71 mA in the logic) against 42.51 mA,
  1.25 times the peak's core current, in runs s12 and s13 (design review D7). Its drop
  is 0.399% against 2%. The pass split is frozen RTL; moving one law memory
  to the second pass is the fix for a later RTL change.
- ``olifants_512_electromigration``: the clock trunk's one-cut vias read 0.992
  in s12 and s13, a pass without the 10% margin (0.90) asked for a 20-year life at
  125 C; the grid reads 0.879. The route of ``clk_trunk_west_0`` leaves its
  Metal5 track; three attempts (two cuts by rule, shorter segments, wider
  spacing, runs d9a to d9e) did not reach 0.90 (design review D6, record r30).
- ``olifants_512:routing:top_layer``, a tool row like those of the three
  releases below, unchanged in s12 and s13 with signoff 1.6d.
- ``make signoff`` ends in an error on the derivative's power integrity miss
  alone (run s13).
- ``olifants:routing:top_layer``, ``olifants_1v1:routing:top_layer`` and
  ``olifants_1v2:routing:top_layer`` (reason ``tool:``). The check counts the
  46 signal ports as nets above Metal5, because their pins are the bond pads'
  TopMetal2 shapes of the kit's pad ring. No signal wire is routed above
  Metal5 (0 um of TopMetal1 and TopMetal2 wire in s7), and the floorplan
  check's item "signals stay on Metal1 to Metal5", which reads the routed
  wires of the final DEF, stands in. Retried with signoff 1.6d in s7, s12 and
  s13, it was unchanged.
- The release runs allow nothing open, so they fail on that row. Run v1 for
  release 1.0 also failed its record check, because the record was written
  after it had started. Run v2 for release 1.1, run after s6's record was
  committed, failed on the ``top_layer`` item alone (30 checks passed, record
  18 of 18, record s6).

Known weaknesses
----------------

Where a record is named, it gives the details.

- Mutants 11 and 100 survive in every release (12 and 100 in release 1.1's
  numbering, 13 and 99 in the derivative's). They are ``frame_fall`` without
  its reset and ``lag_carry`` stuck at 0, and no port shows them (record r05).
- Saturation and the rounding from +32767.5 cannot be reached at TAPS = 2 and
  are covered by the model's self-test alone. They are the four lines that
  coverage misses.
- The SRAM power and the power figures rest on typical-only SRAM models and
  zero-delay activity, so they are estimates.
- The timing views of releases 1.0 to 1.2 cover mode func only; the
  derivative's cover functional and scan shift mode.
- The electromigration check measures every clock net, via by via, from the
  capacitance downstream of each (review D8). Releases 1.0 to 2.0, whose
  layouts are frozen, print their clock nets' figures and are judged on the
  trunk and grid alone: release 1.0 has 192 clock net vias over the limit
  (worst 4.394), release 1.2 202 (worst 4.522, the free east law branch's
  driver) and release 2.0 266 (worst 3.698). The check judges each via on the
  full current downstream of it and shares none between separate vias, and
  it spreads a net's wire capacitance by length. The process specification
  rates these vias 27.7 times higher than our reading of the LEF (Olifants-RBF
  power integrity notes, section Via ratings).
- Timing follows the clear arcs of the FIFO read side from 748dfa6 on, in
  sign-off and the flow's timing reports, but not in the layout stages, whose
  repair therefore never saw these paths. Releases 1.0 to 2.0 were not timed
  again with them. In release 1.2's shift mode a FIFO word register clears
  into an open lockup latch at slow, which borrows 1.64 ns, so its setup
  reads 0.000 ns (record r34).
- Release 1.0 is signed off without its metal fill in the extraction. With the
  fill taken as grounded, its link hold at slow falls to -0.102 ns and one
  synchronizer's shift hold to -0.103 ns (record r25). Release 1.1 fixes it.
  Floating fill, which lies between the two bounds, is not modelled in either.
- Release 1.2 changes the masks of Metal1 to Metal5 and Via1 to Via4. The
  router routes a changed net again in whole, and 12 of the 77 changed nets ran
  on Metal4 or Metal5. Holding those layers would need the old wires cut at
  the moved pins by a script of our own, which is not written (record r28).
- Release 1.2's buffered mask branches cost the mask registers' adder paths
  0.19 ns at slow (+0.161 ns left). Crosstalk on the long mask nets is not
  analysed.
- In runs s4 and s5 the floorplan check's stand-in for the ``top_layer`` item
  read the placed DEF, which holds no wires. From s6 on it reads the routed
  DEF.
- The release comparisons are one-way and on synthesized netlists. The
  reverse direction and runs with a reset named ended undecided (design review
  E4).
- The derivative's ``STATUS`` bit 4 and the cycle of a waiting law access are
  checked in the probe bench only, and only on the RTL as written, since the
  mutant runs flatten it. Its MBIST current check counts the logic from a
  zero-delay simulation of 256 cycles of the first March element, at typical,
  and takes each pass's current as spread like the peak's for the drop.
- With release 1.2's bench changed, the mutants and coverage of releases 1.1
  and 1.2 were run again on a development build (29 of 30 and 19 of 20, 99.33%
  of lines, 99.20% of branches, the survivors of release 1.0, no new one);
  runs s12 and s13 ran them again with the same result.
- The synthesis stamp of release 1.1 hashes ``design.json`` and not the
  patched RTL, so a changed ``eco/rtl.patch`` would not resynthesize it. Its
  scripts are frozen, and release 1.2's stamp takes the patched sources'.
- Questions that writing the tests of releases 1.1 and 1.2 raised are listed
  in the design review, sections Questions from the release 1.1 tests and
  from the release 1.2 tests.
- The output link's clock branch has one delay cell chosen from its measured
  mean (record r21).
- CI runs its steps in five groups side by side since 143e94c. It passed 15
  of 15 in 770 s on 143e94c beside the release runs s13 and v4, and in 426 s
  alone on 58470c0; its longest group is the derivative's bench and flow
  (425 s alone).
  One step after the other, CI took 761 s alone on 1aaa53e and 1,617 s
  beside s12 on 38e9b84, over the 20 minutes that CI aims at. The speed-up
  rests on the machine's cores: on one core, the groups take as long as the
  steps one after the other.
- Timing with the metal fill is the flow's report, not sign-off's: on release
  2.0 the flow reads hold +0.072 ns at fast without fill and +0.069 ns with
  it, where sign-off reads +0.051 ns without fill on another path, so with
  fill sign-off's hold would be about +0.048 ns (an estimate).
- Release 2.0's ``rst_n`` sampling zone lies 0.89 ns from its board window,
  against 1.37 ns in releases 1.0 to 1.2, because its reset path from the pin
  is shorter (record r30, integration notes).
