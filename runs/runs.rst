Runs
====

Every layout run of the chip, newest last. Timing is at the slow corner
(1.08 V, 125 C) with 5% derates and the specification's uncertainties. Before
the clock tree the clocks are ideal, so the output link (``out_clk``) reads
about 4 ns short from register to pad at every stage before the tree, and
hold is judged only after it. Area is the standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - r01
     - a1fa529
     - synthesis, TAPS 4
     - -3.91 (``out_clk``, ideal)
     - -714.4
     - 
     - 
     - 
     - 46,714
     - 642,227
   * - r02
     - a1fa529
     - detailed placement, TAPS 4
     - +1.17 ``clk_core``, -3.85 ``out_clk``
     - -34.6
     - -0.367
     - 0
     - 
     - 50,871
     - 748,063
   * - r03
     - 42964e9
     - synthesis, TAPS 2
     - -3.91 (``out_clk``, ideal)
     - 
     - 
     - 
     - 
     - 33,243
     - 482,044
   * - r04
     - 42964e9
     - detailed placement, TAPS 2
     - +0.91 ``clk_core``, -3.84 ``out_clk``
     - -34.6
     - -0.364
     - 0
     - 
     - 37,631
     - 579,274

Records of the runs that decided something:

- ``r01_taps.rst``: the first synthesis and the choice of TAPS.
- ``r05_mutants.rst``: the first mutant run and its survivors.
