r09 to r11: routed timing misread without parasitics
====================================================

The first routed runs (r09 and r10) read hold misses of 0.55 to 0.60 ns into
the SRAM data pins at slow and a setup miss of 0.19 ns on the output link at
fast, and a post-route repair added 95 hold buffers without moving the figure.

The cause was the measurement, not the layout. The router's own extraction
hands nothing to its timer unless it is asked for timing parasitics or given
a SPEF, so those figures were timed with pin loads alone, and its own SPEF put
the clock arrivals near 4.7 ns where OpenROAD's extraction (the one sign-off
uses) gives 2.9 ns. The link setup miss at fast was real but had another
cause: hold repair with both corners in one session had put 0.6 ns of delay
cells on ``out_data`` and ``out_frame``.

From r11 on, every stage is judged by OpenROAD from the DEF with its SPEF, in
one session per mode and corner, and the flow keeps repair off the nets from
each link register to its pad. r11 then showed the link's own hold miss
(-0.22 ns at slow), which one delay cell before each link pad closed in r12
(+0.41 ns, with setup at fast +0.23 ns, against the plan's 0.25 and 0.33 ns).

.. list-table::
   :header-rows: 1

   * - run
     - func slow setup / hold (ns)
     - func fast setup / hold (ns)
   * - r10 (misread)
     - +0.14 / -0.55
     - -0.09 / -0.24
   * - r11
     - +0.71 / -0.22
     - +0.60 / +0.03
   * - r12
     - +0.93 / +0.23
     - +0.23 / +0.05
