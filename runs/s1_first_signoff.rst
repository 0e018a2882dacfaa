s1: first full sign-off run
===========================

The first full sign-off ran on the routed, filled and sealed GDS of r14 in
53 minutes. A layout rebuild that started during the run replaced some of the
views it read after its first half, so its power and IR results are not
counted. It ended::

    SIGNOFF FAIL olifants (not signed off)

with 21 checks passed, among them slack (39 of 39 items, both modes, all
corners), lvs (27 of 27), grid, placement, antenna, macros, crossings, equiv,
rtl, structure, sdc, constrained, bench, coverage and mutants.

.. list-table::
   :header-rows: 1

   * - check
     - failure
     - cause and fix
   * - gatesim
     - every run stopped at 0 ns on ``out_data`` during reset
     - The bench judged the link before a power-up reset had acted. It now
       judges from the second clock edge of such a reset. All 18 items then
       passed (138 s).
   * - parasitics, power, ir
     - 16 nets without parasitics
     - Delay cells named with brackets, which the SPEF reader cannot match.
       Renamed in r15.
   * - clocks
     - ADC port skew 0.614 ns (limit 0.6)
     - Falling-edge capture registers late. Their inverter moved to the root
       of the ADC tree in r15 (0.13 ns).
   * - electrical
     - ``spi_miso`` pad pin at 10.25 pF against its 10 pF table
     - The board load of ``spi_miso`` and ``irq`` is now 8 pF, inside the pad's
       tables with its own pin.
   * - drc
     - 704 markers
     - NW.b1, NBL.c and NBL.d at filler and tie cells within 1 to 1.5 um of
       the SRAM sides, so no filler goes within 4 um of a macro from r18 on.
       The density rules (AFil.g, GFil.g, M1Fil.h, M2Fil.h, M5Fil.h) need an
       Activ and GatPoly fill and denser metal fill, which the flow does not
       draw yet.
   * - routing
     - ``top_layer``: 46 nets above Metal5
     - The 46 signal ports are the bond pads' TopMetal2 pins. No signal wire
       is routed above Metal5 (0 um on TopMetal1 and TopMetal2). Listed as a
       fault of the check.
   * - record
     - no row in ``runs/signoff.csv``
     - Recorded with the next full run.
