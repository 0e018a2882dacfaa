s4, s5 and v1: closure and the release runs
============================================

Run s4 was the full sign-off of the layout of commit 9ba6c92 (repeated clock
trunk, ADC fences, well gap, rails off the ring, routed ECO, fill stage) from a
frozen copy. Run s5 was ``make signoff SIGNOFF_ARGS=--record`` on a clean
checkout of commit 1ad45e8: it rebuilt the flow from synthesis, and its final
DEF and synthesized netlist are byte for byte those of s4. Run v1 was
``signoff run --release`` on the same build.

::

    s4  SIGNOFF FAIL olifants (not signed off): 27 passed; failed: drc, record; open: routing
    s5  SIGNOFF OPEN olifants (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, record
    v1  SIGNOFF FAIL olifants (not signed off): 28 passed; failed: routing, record; not applicable: lock, frozen, rebuilt, levels

In s4 DRC found no marker at all, and it failed only because the eight DRC
rows of the pending list no longer had anything under them. They were removed
with the electromigration and size rows. The record check failed in s4 and v1
because the figures of s3 were still recorded: s5 wrote ``runs/signoff.csv``
and finished after v1 had started. A release run allows nothing open, so the
``top_layer`` tool row fails v1, and that is its only failing sign-off item.
The clean checkout sat outside the workspace, so the lock check had no lock to
compare there and read N/A. In s4, run from the workspace, it passed.

The project's checks on s5's views, as ``make signoff`` printed them::

    scan-shift        PASS scan shift: 8 chains, 1099 cycles, no reset during shift
    reset-check       PASS reset check: no control output unknown after reset (random start)
    mbist             PASS MBIST: ten memories, MBIST_RESULT 0000
    latency           PASS latency: 128.70 ns against 130.0 ns (12.87 of 13 cycles)
    clock-tree        PASS clock tree: insertion 3.138 ns against 3.5 ns, skew 0.476 ns against 0.6 ns over 3732 register and memory clock pins
    electromigration  PASS electromigration: worst ratio 0.887 of 60% of the LEF limit
    power-integrity   PASS power integrity: static drop 0.627% at 1.25 times peak against 2.0% per rail
    check-floorplan   PASS every check of the floorplan

v1 planted all seven faults of the own checks (the electromigration one only at
a release) and each was caught (``faults 7 of 7``). At a release the mutant
bars bind on the design's own bench alone: 93.3% and 85.0%, both above them.

.. list-table::
   :header-rows: 1

   * - figure
     - s3
     - s5
   * - setup worst (ns)
     - +0.251 (func fast)
     - +0.220 (func fast)
   * - hold worst (ns)
     - +0.018 (func fast)
     - +0.052 (shift typ)
   * - excepted endpoints
     - 8,889
     - 284
   * - clock insertion, skew (ns)
     - 2.651, 0.593
     - 3.138, 0.476
   * - electromigration, worst ratio
     - 4.54
     - 0.887
   * - DRC markers
     - 79
     - 0
   * - placed cells
     - 39,416
     - 39,818
   * - power, typical (mW)
     - 73.2
     - 74.9

Not run in these runs: the lockstep sampling zones of the integration notes
(read by hand on s4's views) and any timing with the metal fill extracted.
