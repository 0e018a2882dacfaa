r21: core clock trunk by structure
===================================

In run s3 the core clock met its skew target by 7 ps, and the spread had moved
between 0.52 and 1.13 ns from run to run (record r08). The project's clock tree
check on s3 read::

    flop       3696        2.059      2.651
    FIGURE clock_insertion_ns 2.651
    FIGURE clock_skew_ns 0.593

Before its delay cells went in, the branch means were 1.32 ns for the control
and east branches and 2.13 to 2.66 ns for the slices. Three causes stood out:

- The west trunk driver fed five branch buffers over 1.75 mm, so the slices
  sat at different distances from the root.
- The law memories joined the nearest slice branch, so slice 0's tree reached
  400 um into the law strip.
- The control and east branches had one trunk level fewer than the slices.

Ten delay cells, sized from the measured means of that run, made up the
difference, and every new placement moved the means again.

Trunk
-----

The trunk is now an H-tree along the slice band (middle, halves, pairs of
slices), with the law memories and the output link hung on the halves and the
control area on the east half. Every edge is a chain of ``sg13g2_buf_8``
repeaters, one net per segment of at most 300 um, which also holds each trunk
net to one cut at 60% of the electromigration limit (record r23). Shorter paths
get their extra repeaters on their last edge, so every path from the root to a
branch buffer has 13 buffers. With 250 um segments and the output link on the
east pair the count was 12 from the middle, and the slice means came out within
0.05 ns of each other at the clock tree stage (placement estimates, 5% late
derate), before any delay cell.

Leaf trees
----------

That first trunk put the insertion delay at 4.2 ns. The tree builder had
hung each slice's clock gate behind five levels of fanout one, about 0.8 ns,
and built 1.7 ns of tree below each branch buffer. We tried these leaf setups in
turn, judged at the clock tree stage on the register and memory pins (ns, 5%
late derate):

.. list-table::
   :header-rows: 1

   * - leaf setup
     - earliest
     - latest
     - spread
   * - one tree below each branch buffer, delays behind gates counted
     - 2.09
     - 3.77
     - 1.68
   * - gates on the branch buffer, free sinks behind a buffer
     - 2.51
     - 3.67
     - 1.16
   * - as above, delays behind gates not counted
     - 2.24
     - 3.13
     - 0.89
   * - as above, ADC clock mux test input on a branch of its own
     - 2.51
     - 3.05 (one slice 3.45)
     - 0.54
   * - leaf trees brought to equal depth by buffers in front of them
     - 2.80
     - 3.27
     - 0.47

In the second row the builder delayed slice 0's free sinks and its SRAM behind
ten buffers of fanout one. The ADC clock mux's test input sat on that branch,
and the builder balanced the slice against the ADC tree behind the mux. The mux
input now has an edge of its own from the root, which also starts the ADC tree
early enough in mode shift (port skew 1.13 ns against 1.5 ns in run l4).

The leaf trees below the gates and free buffers differ in depth with their
sink counts, so the stage counts the levels of each and puts ``sg13g2_buf_4``
cells in front of the shallower ones, up to six levels below every branch
buffer (80 cells). This is a count of cells, taken from the structure, and it
does not depend on the measured delays. The output link's tree has short wires
beside its pads and still reads 0.3 ns early. It alone gets one
``sg13g2_dlygate4sd1_1`` in front of its branch buffer, chosen from its distance
to the median branch. The ten delay cells of r18 are gone.

Result
------

The project's check on the routed database with the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - run
     - insertion (ns)
     - skew (ns)
   * - s3 (r18 layout, sign-off parasitics)
     - 2.651
     - 0.593
   * - first repeated trunk, leaf depth equalized
     - 2.987
     - 0.500
   * - ADC test edge from the root (layout of run l4)
     - 3.071
     - 0.464

The figure on the sign-off parasitics of the final run is in the record of that
run. Hold in mode func at fast has 0.067 ns in run l4, against 0.018 ns in s3.
