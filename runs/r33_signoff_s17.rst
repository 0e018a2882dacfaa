r33: make signoff from an empty build folder, and release 2.1's release run
===========================================================================

Release 2.1's run s16 signed its layout off on a build whose other stages were
already up to date (record r32). This record holds the whole target from a
clean checkout with an empty build folder, run s17, the release run v6 of
release 2.1 on s17's build, and run b1, which found what that build needed
first.

Run b1: the build from an empty folder
--------------------------------------

``make signoff`` now brings the two release lines up to date side by side
(``make release-lines``): releases 1.0, 1.1 and 1.2 in one make, releases 2.0
and 2.1 in another, since each release of a line starts from the one before
it and the two lines share no stage. On a clean checkout of 1d5d48c with an
empty build folder, the lines stopped three times for want of a file, which
the development build had always held:

- Release 1.1's ECO stamp hashes release 1.0's extraction, which no rule
  before it made (only sign-off's inputs do, later). The stamp now names
  release 1.0's files as order-only prerequisites (42d52ab).
- Release 2.1's via table runs sign-off's extraction on the rewired database,
  and the configuration reads release 2.1's patched design file, which only
  ``r21-synth`` had made. The table now names the patched sources as an
  order-only prerequisite (42d52ab).
- The shapes step of the same table tested for release 1.0's sign-off
  extraction, its default, though it reads only the database. The table's
  rule now passes its own extraction (cbae19f).

With those, both lines ran to their GDS, and every file of the five releases
equalled the development build's: the synthesized netlists, final databases,
DEFs and netlists byte for byte, release 2.1's router database too, and the GDS
files apart from the dates of their library and structure records (494, and
530 for release 2.1, by a record-by-record comparison).

Run s17: make signoff
---------------------

::

    make signoff SIGNOFF_ARGS=--record

on a clean clone of cbae19f with an empty build folder, started at 08:56.
The two lines were built in 35 minutes; sign-off of releases 2.1 and 1.2 ran
side by side from 09:30, five cores each. Every stage's file again equalled
the development build's as listed for b1, and the SPEF files of releases 1.0,
1.2 and 2.1 apart from their ``*DATE`` line.

Both configurations read SIGNOFF OPEN on the routing check's ``top_layer``
item alone, the tool row of ``signoff/pending``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7456 s
   SIGNOFF OPEN olifants_1v2 (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 10154 s
   PASS  faults       8 of 8 items passed, 90 s
   SIGNOFF OPEN olifants_2v1 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, record

Both DRC runs include the kit's extra rules (863 rules and density). Release
2.1 passed LVS (27 of 27, 172,466 instances), antennas, equivalence (6 of 6),
frozen (11 of 11), goals (7 of 7), slack (42 of 42: setup +0.164 ns at fast
on the output link, hold +0.049 ns at fast), mutants 29 of 30 and 19 of 20
(survivors 13 and 99, as in s16) and coverage 99.35% of lines and 99.23% of
branches; release 1.2 the same checks with its own figures (setup +0.156 ns,
hold +0.065 ns, mutants 29 of 30 and 19 of 20, survivors 12 and 100, coverage
99.33% and 99.20%). With ``--record`` each run wrote its 16 figures to
``runs/signoff.csv``, and the file came out equal to the committed one byte
for byte: every recorded figure repeats s16's for release 2.1 and s7's for
release 1.2. The routing check's tool row was the only item not passed in
either configuration.

Own checks
----------

``make signoff`` then ran every own check on each run's views and printed its
verdict table; the target took 223 minutes and ended in an error on release
2.1's electromigration alone:

.. code-block:: text

   2v1  signoff           SIGNOFF OPEN olifants_2v1 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, record
   2v1  scan-shift        PASS scan shift: 8 chains, 1155 cycles, no reset during shift
   2v1  reset-check       PASS reset check: no control output unknown after reset (random start)
   2v1  mbist             PASS MBIST: twelve memories in release 2.1's two passes, MBIST_RESULT 0000
   2v1  latency           PASS latency: 128.31 ns against 130.0 ns (12.83 of 13 cycles)
   2v1  clock-tree        PASS clock tree: insertion 3.015 ns against 3.5 ns, skew 0.379 ns against 0.6 ns over 3953 register and memory clock pins
   2v1  electromigration  FAIL electromigration: worst ratio 3.698 of 60% of the LEF limit, trunk 0.992 over 0.90, branch 3.698 over 1.00
   2v1  power-integrity   PASS power integrity: static drop 0.398% at 1.25 times peak against 2.0% per rail, MBIST core 37.92 mA against 42.51 mA and its worst static drop 0.343% in its own solve
   2v1  check-floorplan   PASS every check of the floorplan
   2v1  lockstep-windows  PASS lockstep windows: every zone clear of its board window by 0.89 ns or more
   2v1  mbist-each        PASS MBIST: twelve memories in release 2.1's two passes, MBIST_RESULT 0800
   2v1  mbist-reset       PASS MBIST: twelve memories in release 2.1's two passes, reset in pass 2 and a whole run after it, MBIST_RESULT 0000
   1v2  signoff           SIGNOFF OPEN olifants_1v2 (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record
   1v2  scan-shift        PASS scan shift: 8 chains, 1115 cycles, no reset during shift
   1v2  reset-check       PASS reset check: no control output unknown after reset (random start)
   1v2  mbist             PASS MBIST: ten memories, MBIST_RESULT 0000
   1v2  latency           PASS latency: 128.82 ns against 130.0 ns (12.88 of 13 cycles)
   1v2  clock-tree        PASS clock tree: insertion 3.140 ns against 3.5 ns, skew 0.477 ns against 0.6 ns over 3748 register and memory clock pins
   1v2  electromigration  PASS electromigration: worst ratio 0.890 of 60% of the LEF limit
   1v2  power-integrity   PASS power integrity: static drop 0.629% at 1.25 times peak against 2.0% per rail
   1v2  check-floorplan   PASS every check of the floorplan
   1v2  lockstep-windows  PASS lockstep windows: every zone clear of its board window by 0.95 ns or more
   recorded: olifants_2v1
   recorded: olifants_1v2

The line of ``mbist-each`` and ``mbist-reset`` is that of their last run
(``law_east_high`` stuck, bit 11; the reset in the second pass). Every run of
both passed, as in s16: each of the twelve memories stuck alone set its own
bit, 0001 to 0800 (0200 for ``law_east_low``), at most nine memories were
enabled at once, and a reset in either pass was followed by a clean run. Release 2.1's per-pass solve reads 35.21 and 37.92
mA against 42.51 mA, with drops of 0.297% and 0.343% on VDD; its grid reads
0.879 of the electromigration budget (Via4 at the west law memory). Release
1.2's electromigration check prints its 202 clock net vias over 1.0 (worst
4.522) as known weaknesses of a frozen layout; its grid reads 0.754 (TopVia1).
Every figure equals s16's for release 2.1 and s7's for release 1.2.

Release run v6
--------------

::

    SIGNOFF_VIEWS=$PWD/build/signoff/release_2v1_v6 \
      signoff run signoff/olifants_2v1.toml --release -j 5 --out build/signoff/release_2v1_v6

on the same checkout and build, beside s17's two runs, from 09:31 to 10:54
(84 minutes). It read SIGNOFF FAIL on the ``top_layer`` tool row alone, which
a release run allows nothing open for:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3789 s
   PASS  mutants      2 of 2 items passed, 3993 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       9 of 9 items passed, 1026 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL olifants_2v1 (not signed off): 31 passed; failed: routing; not applicable: rebuilt, levels

The faults passed 9 of 9, the release-only ``long_clock_trunk`` among them,
whose clean run now read the run's own current files; v5 had failed it (record
r32). The record item found the run's 18 figures equal to s16's. A release run
of over 10,000 cells leaves out the kit's extra DRC rules; s17's DRC covers
them.

Hand-off views
--------------

``make r21-views r21-pad-list-check`` on s17's build wrote release 2.1's
views (GDS, LEF, both netlists, SPEF at three corners, both modes' SDC, and
Liberty for each mode at slow, typical and fast, each corner in a session of
its own) and passed the pad list check. Each Liberty file equals the
development build's byte for byte, as do the LEF, netlists, SDC and pad
list, and the three corners differ as they should: the first arc, the
``adc_clk`` port's clock tree path (``min_clock_tree_path``), rises in 1.16,
1.89 and 3.15 ns at fast, typical and slow.

The routing check's tool row, again
-----------------------------------

The routing check ran again on s16's build with the same command version
(``signoff run --only routing``, 262 s) and in s17 and v6: it still counts the
46 signal ports' bond pad pins on TopMetal2 as nets above Metal5, with
``wire_length_TopMetal1_um`` and ``wire_length_TopMetal2_um`` at 0. The
pending rows stay, tried again.

Run e11's window markers
------------------------

Run e11 (record r32) left two new M2.d markers in the via stage's window DRC,
0.2 by 0.345 um each at y = 943.055 to 943.4 um. Both lie on Metal2 wires of
``net4361``, the second MBIST pass's access line, whose whole polygons in
e11's GDS hold 0.36 and 1.37 um2 against the rule's 0.144. The window around a
rerouted segment of ``u_core._0719_`` at y = 938.4 um, 5 um wide, ends at
943.4 um and cut the two pieces off. The markers are the window's, not the
layout's. The window check counts such markers whenever the route under a
window edge differs from release 2.0's; it is left as it is in release 2.1's
stage, which e11 is not, and listed here as a weakness of that check.

Not done
--------

- Release 2.1's clock vias stay a listed miss (``signoff/pending``): trunk
  0.992 against 0.90, 76 other clock net vias over 1.0. e11 is not in the
  layout and has had no sign-off run.
- The fill timing of release 2.1 was not run again on s17's build; its
  figures are s16's, on the same GDS.
