r31: the four configurations signed off in one make signoff
=============================================================

Run s12 took release 2.0 (Olifants-RBF-512) and releases 1.0 and 1.1 through
sign-off, but the machine stopped it in release 1.2's DRC, before ``make signoff`` had
printed its verdict table or run the own checks of all four configurations
(record r30). Run s13 is the whole target once more, so that one run gives
every verdict:

::

    make signoff SIGNOFF_ARGS=--record SIGNOFF_AT_ONCE=4 SIGNOFF_JOBS=4

It ran on a clean clone of 0149338, which holds release 2.0's layout of
38e9b84 with the records written since, in s12's build folder. Every stage's
inputs hashed as in s12, so no stage was redone and the four GDS files signed
off are s12's. The four configurations were signed off side by side, from
20:32 to 23:25, and the own checks followed one after the other.

Sign-off
--------

Each configuration reads SIGNOFF OPEN on the routing check's ``top_layer``
item alone, the tool row listed for all four in ``signoff/pending``:

::

    SIGNOFF OPEN olifants_512 (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record
    SIGNOFF OPEN olifants (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record
    SIGNOFF OPEN olifants_1v1 (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN olifants_1v2 (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

The derivative passed DRC (3 of 3), LVS (27 of 27), antennas, slack (42 of
42), faults (8 of 8, ``long_trig_wire`` among them) and its goals, with
mutants 29 of 30 and 19 of 20 (survivors 13 and 99, as in s12) and coverage
99.0% of lines and 98.1% of branches by its own bench alone. Release 1.2
passed frozen (11 of 11) and goals (7 of 7), release 1.1 frozen (7 of 7) and
goals (6 of 6). The mutant survivors of releases 1.0 to 1.2 are those of s7
(11 and 100 in release 1.0's numbering).

With ``--record`` each run wrote its 16 figures to ``runs/signoff.csv``, and
the file came out equal to the committed one byte for byte, so every figure of
the four configurations repeats s12's (and, for releases 1.0 to 1.2, s7's).

Own checks
----------

``make signoff`` then ran every own check on each run's views and printed its
verdict table:

::

    512  scan-shift        PASS scan shift: 8 chains, 1155 cycles, no reset during shift
    512  reset-check       PASS reset check: no control output unknown after reset (random start)
    512  mbist             PASS MBIST: twelve memories in two passes, MBIST_RESULT 0000
    512  latency           PASS latency: 128.31 ns against 130.0 ns (12.83 of 13 cycles)
    512  clock-tree        PASS clock tree: insertion 3.015 ns against 3.5 ns, skew 0.379 ns against 0.6 ns over 3953 register and memory clock pins
    512  electromigration  PASS electromigration: worst ratio 0.992 of 60% of the LEF limit
    512  power-integrity   FAIL power integrity: 1 MBIST passes over 1.25 times the peak's core current and 0 rails over 2.0% in MBIST, MBIST core 42.56 mA against 42.51 mA and its static drop 0.399%
    512  check-floorplan   PASS every check of the floorplan
    512  lockstep-windows  PASS lockstep windows: every zone clear of its board window by 0.89 ns or more
    1v0  scan-shift        PASS scan shift: 8 chains, 1099 cycles, no reset during shift
    1v0  reset-check       PASS reset check: no control output unknown after reset (random start)
    1v0  mbist             PASS MBIST: ten memories, MBIST_RESULT 0000
    1v0  latency           PASS latency: 128.70 ns against 130.0 ns (12.87 of 13 cycles)
    1v0  clock-tree        PASS clock tree: insertion 3.138 ns against 3.5 ns, skew 0.476 ns against 0.6 ns over 3732 register and memory clock pins
    1v0  electromigration  PASS electromigration: worst ratio 0.887 of 60% of the LEF limit
    1v0  power-integrity   PASS power integrity: static drop 0.627% at 1.25 times peak against 2.0% per rail
    1v0  check-floorplan   PASS every check of the floorplan
    1v0  lockstep-windows  PASS lockstep windows: every zone clear of its board window by 0.99 ns or more
    1v1  scan-shift        PASS scan shift: 8 chains, 1115 cycles, no reset during shift
    1v1  reset-check       PASS reset check: no control output unknown after reset (random start)
    1v1  mbist             PASS MBIST: ten memories, MBIST_RESULT 0000
    1v1  latency           PASS latency: 128.82 ns against 130.0 ns (12.88 of 13 cycles)
    1v1  clock-tree        PASS clock tree: insertion 3.140 ns against 3.5 ns, skew 0.477 ns against 0.6 ns over 3748 register and memory clock pins
    1v1  electromigration  PASS electromigration: worst ratio 0.887 of 60% of the LEF limit
    1v1  power-integrity   PASS power integrity: static drop 0.629% at 1.25 times peak against 2.0% per rail
    1v1  check-floorplan   PASS every check of the floorplan
    1v1  lockstep-windows  PASS lockstep windows: every zone clear of its board window by 0.95 ns or more
    1v2  scan-shift        PASS scan shift: 8 chains, 1115 cycles, no reset during shift
    1v2  reset-check       PASS reset check: no control output unknown after reset (random start)
    1v2  mbist             PASS MBIST: ten memories, MBIST_RESULT 0000
    1v2  latency           PASS latency: 128.82 ns against 130.0 ns (12.88 of 13 cycles)
    1v2  clock-tree        PASS clock tree: insertion 3.140 ns against 3.5 ns, skew 0.477 ns against 0.6 ns over 3748 register and memory clock pins
    1v2  electromigration  PASS electromigration: worst ratio 0.890 of 60% of the LEF limit
    1v2  power-integrity   PASS power integrity: static drop 0.629% at 1.25 times peak against 2.0% per rail
    1v2  check-floorplan   PASS every check of the floorplan
    1v2  lockstep-windows  PASS lockstep windows: every zone clear of its board window by 0.95 ns or more

Every own check of releases 1.0 to 1.2 passes, with s7's figures. Every own
check of the derivative passes but power integrity, whose first MBIST pass
draws 42.56 mA of core current against 42.51 mA, 1.25 times the peak
workload's; its static drop in that pass is 0.399% against 2%. That miss is
listed in ``signoff/pending`` (design review D7), and it is the only reason
the target ended with an error::

    recorded: olifants_512
    recorded: olifants
    recorded: olifants_1v1
    recorded: olifants_1v2
    make: *** [verify.mk:369: signoff] Error 1

The derivative's electromigration check passes at 0.992 but misses the 0.90
margin asked for a 20-year life at 125 C, the other listed miss (design
review D6); its lockstep windows are clear by 0.89 ns (``rst_n``) and its
clock tree reads 3.015 and 0.379 ns, as in s12.

Release run v4
--------------

The derivative's release run, v4, is ``signoff run signoff/olifants_512.toml
--release -j 4`` on the same build, which adds the electromigration fault (a
lengthened trunk) and allows nothing open. It ran from 22:48 to 00:19, beside
the end of s13, and failed on the ``top_layer`` tool row alone, as the release
runs v1 and v2 of releases 1.0 and 1.1 did::

    FAIL  routing      5 of 6 items passed, 2053 s
            fail top_layer: 46 nets above Metal5: adc_clk on TopMetal2 at 381.000 105.000 um, ...
    PASS  faults       9 of 9 items passed, 1041 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL olifants_512 (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, levels

The faults item now holds nine faults, the electromigration fault among them,
and each fails on its fault and passes on the clean copy. The record item
compared the run's 18 figures with ``runs/signoff.csv`` and found them equal.
A release run of over 10,000 cells leaves out the kit's extra DRC rules
(``the kit's extra rules were not run``), so its DRC took 3,866 s where s13's,
with them, took 10,239 s; s13's DRC is the one that covers those rules.

Resources
---------

Four runs side by side filled the machine's 47 GB of memory and took 8 GB of
swap besides, which a swap file added for the run provided; without it, the
run would have lost a configuration to the kernel's out-of-memory killer.
A sign-off process held 3.6 to 6.2 GB and a DRC run 2.6 to 2.9 GB when read
during the run.
Two at once, the target's default, stays well inside memory. The four runs
took 2 h 53 min side by side. In s12, two at a time, they had run for 4 h 40
min when the stop ended them with release 1.2 still in its DRC.
