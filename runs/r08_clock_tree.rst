r06 to r08, r15 to r18: core clock tree
=======================================

The core clock enters at the north pad, and its sinks lie along a 3.7 mm
slice band with the output registers at the south-east corner.

In r06 the trunk was built by hand (root, west and east trunk drivers, ten
branch buffers) and the tree builder was given each leaf net on its own.
Every net got its own tree and nothing balanced them: arrivals ran from 0.91
to 3.29 ns at slow. In r07 the whole clock went to the tree builder with the
trunk held, and the east branch (the output link) stayed one level shallower,
a spread of 0.97 ns. The repair also ran in mode func only and missed the
scan-enable paths into the falling-edge ADC registers in mode shift (-1.99 ns).

r08 put delay cells in front of each early branch buffer until every branch's
mean arrival lay within 0.08 ns of the latest, and repaired in four scenes
(func and shift, slow and fast). Arrivals were 2.15 to 2.66 ns at slow with the
SRAM clock pins included.

After the first sign-off run the falling-edge ADC capture registers were
0.61 ns from the ADC clock mean (limit 0.6). r15 hung their inverter on the
root of the ADC tree, which brought them within 0.13 ns. Balancing the core
branches by the middle of their range instead of the mean (r15 to r17) let one
early sink pull a delay cell onto slice 0 and spread the tree to 1.1 ns, so
r18 went back to the mean.

.. list-table::
   :header-rows: 1

   * - run
     - core clock arrivals at slow (ns)
     - spread (ns)
   * - r06
     - 0.91 to 3.29
     - 2.38
   * - r07
     - 
     - 0.97
   * - r08
     - 2.15 to 2.66 (estimated wires)
     - 0.52
   * - r11
     - 2.23 to 2.98
     - 0.75
   * - r12
     - 2.19 to 2.80
     - 0.61
   * - r15
     - 
     - 1.13
   * - r18
     - 2.25 to 2.84
     - 0.59

The project's clock tree check on r18 with the sign-off parasitics (run s2)::

    FIGURE clock_insertion_ns 2.651
    FIGURE clock_skew_ns 0.593
    PASS clock tree ... over 3732 register and memory clock pins

In mode shift the spread is 1.10 ns at slow, because the ADC tree hangs behind
the clock mux there. Shift timing is met, and the skew target is for the core
clock in mode func.
