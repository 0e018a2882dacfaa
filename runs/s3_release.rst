s3: full sign-off on the frozen RTL
===================================

We copied the views of r18 (layout of commit 7964e30, RTL frozen at 00f8233)
to a folder of their own and ran the full sign-off on that copy with
``--record``, so that no later build could change what it read. It took 48
minutes and ended::

    SIGNOFF FAIL olifants (not signed off): 27 passed; failed: routing, drc

Every function, logic, timing and layout check passed, among them gatesim
(18 of 18 after the bench's reset fix), mutants (28 of 30 and 18 of 20),
coverage (99.0% of lines, 97.5% of branches), slack (39 of 39), clocks,
electrical, parasitics, power (73.2 mW at typical), IR (0.40%, 4.8 mV) and
LVS (27 of 27).

.. list-table::
   :header-rows: 1

   * - item
     - s1
     - s3
   * - drc markers
     - 704
     - 79
   * - NW.b1 / NBL.d / NBL.c
     - 441 / 217 / 35
     - 50 / 16 / 0
   * - ADC port skew (ns, limit 0.6)
     - 0.614
     - within (clocks 13 of 13)
   * - worst setup / hold (ns)
     - +0.215 / +0.062
     - +0.251 / +0.018

What stays open is in ``signoff/pending``:

- the density rules (AFil.g, GFil.g, M1Fil.h, M2Fil.h, M5Fil.h), because the
  flow draws no Activ or poly fill and the metal fill is sparse over the SRAM
  strip and in Metal5;
- 68 well-spacing markers at tie cells near the top corners of the channel
  SRAMs, for which a 3 um hard keep-out at the macro sides is the next fix;
- ``top_layer`` of routing, which counts the bond pads' port pins on
  TopMetal2 (no signal wire is routed above Metal5).

The project's own checks on the same views:

::

    PASS clock tree: insertion 2.651 ns against 3.5 ns, skew 0.593 ns against 0.6 ns
    PASS scan shift: 8 chains, 1099 cycles, no reset during shift
    PASS reset check: no control output unknown after reset (unknown start)
    PASS MBIST: ten memories, MBIST_RESULT 0000
    PASS latency: 127.86 ns against 130.0 ns (12.79 of 13 cycles)
    FAIL electromigration: worst ratio 4.543 of 60% of the LEF limit

The electromigration failure is on the core clock trunk, whose layer changes
are single cuts carrying 39 uA at 1.25 times its average current, and on the
rail via stacks at the west core ring (2.2 times). Sign-off's own
``clock_skew_ns`` figure (1.61 ns) is over both modes, and the shift mode
spreads wider because the ADC tree hangs behind the clock mux there. Not
checked in this run: the fault plantings (no ``[[fault]]`` is configured) and
hold with crosstalk.
