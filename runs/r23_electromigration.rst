r23: electromigration of the trunk and the rail stacks
=======================================================

The project's electromigration check on run s3 failed at 4.54 times the limit:

::

    Via1   16   0.4 mA/um2   39.36   4.543  clk_trunk_west9876 Via1_XY at (2353.26, 1241.93), 1 cuts
    Via1   34721  0.4 mA/um2  133.75  2.205  VDD (325.30, 914.76), 0.253 um2 of cut

Trunk
-----

Each trunk net is held to its whole switched charge at 1.25 times, and the west
trunk net of s3 was 0.249 pF of wire from one driver to five branch buffers,
39 uA through single cuts that allow 8.7 uA. Wider landings with via arrays
would still leave the driver's own pin, whose Metal1 fingers take one cut. So
the trunk is repeated (record r21): every net is one segment of at most 300 um
and drives one ``sg13g2_buf_8`` input, about 50 fF and 7.5 uA, which one cut
carries at 87% of the 60% limit. The plan derives the segment length. The
largest trunk net of run l2 is 0.041 pF of wire, 7.4 uA.

Rails
-----

All 120 rail ends over 60 uA sat where a Metal1 rail met the core ring, at the
west (325.3 um) and east (4127.2 um) ends of the rows. Inside the core the worst
rail stack carried 23 uA. A rail joined to the ring takes the ring's current to
the first TopMetal1 strap through its end stack, which is one cut across the
0.44 um rail. The rails now end at the core edge on all four sides and are fed
by the TopMetal1 straps alone. The plan derives each edge's feed.

Check
-----

With the rails off the ring, the check's Via1 worst moved to single cuts inside
14-cut stacks. The check had given each row of the IR solver its nearest cuts,
and the solver merges nearby nodes, so one row could be left with one cut of an
array that carries it in parallel with thirteen others. It now judges each via
array on all the rows that land on it, against all its cuts. The fault run still
fails, and now also on a rail stack given 2 mA::

    Metal1  421619  1 mA/um      1250.00   1.105  VDD (353.04, 355.32) to (353.30, 355.32), 1.89 um wide
    Via1    5964    0.4 mA/um2   2506.72  20.666  VDD (427.80, 385.56), 0.505 um2 of cut
    FAIL electromigration: worst ratio 20.666 of 60% of the LEF limit

.. list-table::
   :header-rows: 1

   * - run
     - trunk
     - Via1 rails
     - worst of grid
   * - s3
     - 4.543
     - 2.205 (ring ends)
     - 2.205
   * - l2, rows judged one by one
     - 0.849
     - 2.235 (one cut of a stack)
     - 2.235
   * - l2, arrays judged whole
     - 0.849
     - 0.576 (west edge stack)
     - 0.751 (TopVia1 at the law SRAM grid)

The sign-off IR drop of l2 is within its limit, and the figures of the final run
are in its record.
