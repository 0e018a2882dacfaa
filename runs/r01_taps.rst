r01 and r03: first synthesis and the choice of TAPS
===================================================

The first synthesis of the full chip at the planned TAPS = 4 gave 46,714 cells
and 5,191 flops (pads and SRAMs not counted), and 50,871 cells after
placement and repair (run r02). The planned size is about 32,000 placed cells,
so we synthesized again at each accepted TAPS and took the one nearest.

.. list-table::
   :header-rows: 1

   * - TAPS
     - slice cells (one, synthesized alone)
     - chip, synthesized
     - chip, placed
   * - 2
     - 2,554
     - 33,243
     - 37,631
   * - 3
     - 3,640
     - about 40,000 (estimate)
     - about 44,000 (estimate)
   * - 4
     - 4,472
     - 46,714
     - 50,871

The interpolator is half of every slice at TAPS = 4 (2,931 of about 5,100
cells), and the other units do not depend on TAPS. TAPS = 2 comes nearest
the planned size, 18% over it, so the chip is built with TAPS = 2 from commit
42964e9 on. Throughput does not change.

The interpolator is then a two-point (linear) filter at 16 phases with a
worst-case gain of exactly 1. The sums can no longer reach the 16-bit range,
so the adder tree's saturation never acts on this chip. The saturation and
the rounding from +32767.5 are still exercised by the reference model's
self-test at TAPS = 4, but no test on the chip's RTL reaches them (listed in
the design review table under R17).

Lines from the synthesis reports (TAPS 4, then TAPS 2)::

    cells 46193
    registers 5189
    ...
    cells 33243
    registers 4224

Not checked in these runs: timing after the clock tree, routing, power.
