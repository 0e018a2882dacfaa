s6 and v2: both releases from a clean checkout, and the release run of 1.1
===========================================================================

Run s6 was ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit 701cc05, cloned inside the workspace so that the lock check had the
lock to compare, with an empty build folder. It built release 1.0 from
synthesis to its GDS, then release 1.1 from the patched RTL through the mask
ECO, the fill-aware repair and its GDS, and ran configurations ``olifants``
and ``olifants_1v1`` side by side, then every own check on each release's
views. It took 80 minutes on 15 cores. ``make signoff`` printed::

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
    recorded: olifants
    recorded: olifants_1v1

The only open item of either configuration is the routing check's
``top_layer`` item, listed in ``signoff/pending`` with the reason ``tool:``
for both names: the check counts the bond pads' TopMetal2 pins of the 46
signal ports as nets above Metal5, while no signal wire runs above Metal5
(0 um of TopMetal1 and TopMetal2 wire in both). The floorplan check's item
"signals stay on Metal1 to Metal5", which now reads the routed wires of the
final DEF, stands in and passed on both. The record check reads N/A in a run
that records.

Release 1.0
-----------

The final database, DEF and netlist of release 1.0 in s6 are byte for byte
those of a build made earlier the same day in the workspace; the GDS differs
only in the date stamps of its records (2,964 bytes). Every figure that s6
recorded for ``olifants`` equals the one that s5 had recorded, so
``runs/signoff.csv`` did not change for that name. The faults check planted
all eight faults of the own checks and each was caught. The bench runs
collide and testmode of release 1.0 now also test review rows R16 and R19, so
its coverage reads 99.3% of lines and 99.2% of branches, against 99.3% and
98.8% in s5.

Release 1.1
-----------

Configuration ``olifants_1v1`` includes the locked limits unchanged, and its
lock check passed under that name. It passed 29 checks, among them frozen (7 of 7,
with the 422 cells taken out and the 65 new or spare clock sinks as listed
exceptions) and goals (cells added 1,412 of at most 1,500, nets rerouted 2,286
of at most 2,500, cells moved 0, cells resized 0). Timing: setup +0.156 ns
(func, fast, ``out_data[4]`` at the link), hold +0.065 ns (fast, both modes,
FIFO sample into a channel buffer's SRAM), link hold at slow +0.235 ns. It
lists no faults of its own; the own checks' faults are planted by release
1.0's configuration, on the same scripts.

Mutants: 29 of 30 and 19 of 20 on the patched RTL. The survivors are those of
release 1.0 (record r05): ``frame_fall`` in the ADC frame receiver without
its reset, and ``lag_carry`` stuck at 0 in the focal-law engine.

Release run v2
--------------

After s6's record was committed (7d61fc3), run v2 was ``signoff run
signoff/olifants_1v1.toml --release`` on the same clean checkout, pulled to
that commit, and on s6's build::

    FAIL  routing      5 of 6 items passed, 606 s
            fail top_layer: 46 nets above Metal5: adc_clk on TopMetal2 at 372.000 105.000 um, adc_data[0] on TopMetal2 ...
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL olifants_1v1 (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults

A release run allows nothing open, so it fails on the ``top_layer`` tool row,
and on that item alone: the record check passed on all 18 figures, the
mutant bars held on the design's own bench, and every other check passed.

Before s6
---------

Run t1 signed off the ECO layout before the fill-aware repair and passed
every check but record, which had no row for the new name yet. Run t2, the
first ``make signoff`` from a clean checkout (commit 5ef05a7), failed
electrical on release 1.1: a delay cell of the fill-aware repair drove 308.1 fF
against 300 fF (record r26). It was stopped during DRC, fixed in 1a6c658, and
s6 was started afresh.
