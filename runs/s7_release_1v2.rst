s7 and s8: three releases from a clean checkout
===============================================

Run s7 was ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit 265b21c, cloned inside the workspace so that the lock check had the lock
to compare, with an empty build folder. It built release 1.0 from synthesis to
its GDS, release 1.1 through the mask ECO and its fill-aware repair, and
release 1.2 through the metal-only ECO, the fill of the changed metals and the
synthesis of its patched RTL, then ran the three configurations side by side
(5 jobs each) and every own check on each release's views. It took 92 minutes
on 15 cores, 16 minutes of it for the three builds. ``make signoff`` printed::

    1v0  signoff           SIGNOFF OPEN olifants (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record
    1v0  scan-shift        PASS scan shift: 8 chains, 1099 cycles, no reset during shift
    1v0  reset-check       PASS reset check: no control output unknown after reset (random start)
    1v0  mbist             PASS MBIST: ten memories, MBIST_RESULT 0000
    1v0  latency           PASS latency: 128.70 ns against 130.0 ns (12.87 of 13 cycles)
    1v0  clock-tree        PASS clock tree: insertion 3.138 ns against 3.5 ns, skew 0.476 ns against 0.6 ns over 3732 register and memory clock pins
    1v0  electromigration  PASS electromigration: worst ratio 0.887 of 60% of the LEF limit
    1v0  power-integrity   PASS power integrity: static drop 0.627% at 1.25 times peak against 2.0% per rail
    1v0  check-floorplan   PASS every check of the floorplan
    1v0  lockstep-windows  PASS lockstep windows: every zone clear of its board window by 0.99 ns or more
    1v1  signoff           SIGNOFF OPEN olifants_1v1 (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record
    1v1  scan-shift        PASS scan shift: 8 chains, 1115 cycles, no reset during shift
    1v1  reset-check       PASS reset check: no control output unknown after reset (random start)
    1v1  mbist             PASS MBIST: ten memories, MBIST_RESULT 0000
    1v1  latency           PASS latency: 128.82 ns against 130.0 ns (12.88 of 13 cycles)
    1v1  clock-tree        PASS clock tree: insertion 3.140 ns against 3.5 ns, skew 0.477 ns against 0.6 ns over 3748 register and memory clock pins
    1v1  electromigration  PASS electromigration: worst ratio 0.887 of 60% of the LEF limit
    1v1  power-integrity   PASS power integrity: static drop 0.629% at 1.25 times peak against 2.0% per rail
    1v1  check-floorplan   PASS every check of the floorplan
    1v1  lockstep-windows  PASS lockstep windows: every zone clear of its board window by 0.95 ns or more
    1v2  signoff           SIGNOFF FAIL olifants_1v2 (not signed off): 29 passed; failed: routing; not applicable: rebuilt, levels, faults, record
    1v2  scan-shift        PASS scan shift: 8 chains, 1115 cycles, no reset during shift
    1v2  reset-check       PASS reset check: no control output unknown after reset (random start)
    1v2  mbist             PASS MBIST: ten memories, MBIST_RESULT 0000
    1v2  latency           PASS latency: 128.82 ns against 130.0 ns (12.88 of 13 cycles)
    1v2  clock-tree        PASS clock tree: insertion 3.140 ns against 3.5 ns, skew 0.477 ns against 0.6 ns over 3748 register and memory clock pins
    1v2  electromigration  PASS electromigration: worst ratio 0.890 of 60% of the LEF limit
    1v2  power-integrity   PASS power integrity: static drop 0.629% at 1.25 times peak against 2.0% per rail
    1v2  check-floorplan   PASS every check of the floorplan
    1v2  lockstep-windows  PASS lockstep windows: every zone clear of its board window by 0.95 ns or more
    recorded: olifants
    recorded: olifants_1v1
    recorded: olifants_1v2
    Thu Dec 24 01:16:21 UTC 2026

The only item that failed in any configuration is the routing check's
``top_layer`` item, which counts the bond pads' TopMetal2 pins of the 46
signal ports as nets above Metal5 (0 um of TopMetal1 and TopMetal2 signal
wire in all three); tried again with signoff 1.6d, unchanged. It is a tool row
of ``signoff/pending`` for ``olifants`` and ``olifants_1v1``, whose verdicts are
SIGNOFF OPEN. The row for ``olifants_1v2`` was committed in 325f55b, after
265b21c, and was added to the checkout's working copy while s7 ran, but the
sign-off command had read the pending list at its start, so release 1.2's
verdict in s7 is SIGNOFF FAIL on that item alone. Run s8 repeats release 1.2's
sign-off on the same build with the row in place. The target's exit status is
2 for that reason.

Release 1.0 and release 1.1
---------------------------

The final databases, DEFs and netlists of releases 1.0 and 1.1 (and their
synthesized netlists) are byte for byte those of the build made at the start
of the session from commit 2a5347f, before any file of release 1.2 existed:
``make gds`` and ``make r11-gds`` rebuild them unchanged. Their recorded
figures in ``runs/signoff.csv`` did not change.

Release 1.2
-----------

Configuration ``olifants_1v2`` includes the locked limits unchanged and passed
its lock check under that name. Besides the ``top_layer`` item, every check
passed: frozen 11 of 11 (ports, pins, pin order, outline, placement, base
layers, clock tree and the held layers TopVia1, TopMetal1, TopVia2 and
TopMetal2), goals 7 of 7 (cells added 0, removed 0, moved 0, resized 0, nets
rerouted 112 of at most 150), equiv against the synthesized release 1.2 RTL,
rtl (208 of 14,608 points on random cycles, the apodizer products, as in the
earlier releases), bench 16 of 16 and gate-level simulation 24 of 24 on the
release 1.2 bench with run range_events, coverage 99.3% of lines and 99.2% of
branches, mutants 29 of 30 and 19 of 20 (the survivors of record r05), DRC 0,
LVS 27 of 27, antennas, IR (0.503% at peak) and slack (setup +0.156 ns, hold
+0.065 ns; func at slow +0.161 ns, record r28). Power at the peak workload is
75.01 mW, 40.31 mW of it in the core.

The own checks on release 1.2's views all passed. The electromigration
ratio rose from 0.887 to 0.890 on the single via cut of the ADC test clock
trunk (7.69 to 7.71 uA); the grid's worst stays 0.754 (TopVia1).

Run s8
------

Run s8 was ``signoff run signoff/olifants_1v2.toml -j 14`` on s7's checkout
and build, pulled to commit 325f55b, which adds the pending row and changes no
file that the run reads besides it. It took 57 minutes and printed::

    OPEN  routing      5 of 6 items passed, 512 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN olifants_1v2 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults

Every figure lies within 2% of those that s7 recorded, and every other check
passed again, DRC and LVS among them. The own checks were not run again, since
they read s7's views of the same build.

CI
--

``.ci/run`` with an empty HOME on commit 09588ec ran its 10 steps, release
1.2's bench among them, in 618 s, and all passed.
