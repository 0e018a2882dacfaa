r24: routed ECO stage
======================

After the repeated clock trunk, two kinds of miss were left on the routed
database, and the flow's repair at global route could not see them:

- run l1: eight capacitance and five slew misses in the FIFO, up to 452.8 fF
  against 300 fF on ``u_sample_fifo.storage[0][41]`` (its Q runs from the ADC
  band across the SRAM strip), in both modes at slow
- run l2: ``output_hold/func/slow``, -0.027 ns at ``out_data[0]``, 2 of 9
  link ends

Sign-off extracts the slow corner from the routed wires, which read more
capacitance than the router's estimate at global route.

Fix
---

The flow gains a stage ``eco`` between routing and fill (flow/eco.tcl). It
reads the routed database with the SPEF that extraction wrote from its DEF, in
both modes at slow and fast, then:

- buffers every net that comes within 20% of its slew or capacitance limit
- pads hold on any end under 0.02 ns, except the link ports, which the
  forwarded clock mixes across corners in such a session and which the timing
  report judges one corner at a time
- takes the wires off every net whose pins were added, moved or resized, and
  routes them again

The link gets a second delay cell (``sg13g2_dlygate4sd1_1``) in front of each
data and frame pad at the clock tree stage, which the plan's link window allows
(setup at fast then reads +0.220 ns).

.. list-table::
   :header-rows: 1

   * - run
     - setup (ns)
     - hold (ns)
     - electrical items
     - ECO
   * - l2
     - +0.274
     - -0.027 (link, slow)
     - 19 of 19
     - no margin, one link delay cell
   * - l3
     - +0.231
     - +0.010
     - 17 of 19 (327 fF)
     - no margin, two link delay cells
   * - l4
     - +0.220 (func fast)
     - +0.052 (shift typ)
     - 19 of 19
     - 20% margin, 8 cells, 28 nets rerouted

A trial on the routed database of l4 with the hold target raised to 0.10 ns
added 630 cells and rerouted 1,269 nets in the same stage, with no router
violation and setup at +0.188 ns on the estimated wires, so the stage can carry
a larger repair than the final layout needs. The detailed route of the final
ECO took 20 s.
