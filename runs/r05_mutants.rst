r05: first mutant run
=====================

The first mutant run on the passing bench (commit 4a3b7b1, TAPS = 2) drew 30
mutants over all modules and 20 more in control logic. The bench caught 26
of 30 and 16 of 20, which meets both bars (26 of 30 and 14 of 20), and the
check passed in 769 s, of which about 10 minutes went to building the bench.

::

    PASS  mutants      2 of 2 items passed, 769 s

Eight mutants survived. We read each one against the specification.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reading
   * - 11
     - ``frame_fall`` in the ADC frame receiver loses its reset
     - Not visible at the ports: the flop is loaded from the pin in every
       ``adc_clk`` cycle, and the FIFO drops every word before its start-up.
   * - 17
     - ``scan_en`` inverted into the clock gates' test enable
     - Shows only in test mode, where the gates' test pin rises. The RTL bench
       never captures in test mode.
   * - 22
     - test clock input of the ADC clock mux stuck at 0
     - Shows only in test mode. A bench case that runs the ADC receiver from
       ``clk_core`` in test mode would catch it.
   * - 30, 110
     - ``law_hold`` ignored by the east law memory's SPI arbitration
     - A law write that lands between the accepted trigger edge and the load's
       reads would be done at once and the firing would use the new word. The
       bench's law writes during a law load land on the reads themselves,
       which the read priority still blocks.
   * - 94
     - the buffer engine of the March sequencer accesses outside the March
       state
     - MBIST then passes without touching the channel buffers. No port shows
       it without a faulty memory, which the bench cannot make. The netlist
       MBIST check's fault run (a stuck read bit) covers the detection path.
   * - 97
     - the slice clock gate's reset term inverted
     - The datapath clock then also runs outside firings. Only power changes.
   * - 100
     - one engine's window shifts on every step
     - Equivalent at TAPS = 2: the extra shift happens only when the lag
       carries, where the phase is 0 and the second tap's coefficient is 0,
       and the next shift removes the wrong tap.

We then added bench cases for mutants 22 (ADC words arrive from the core
clock in test mode with ``adc_clk`` stopped, so the FIFO overflows) and 30
and 110 (a law write swept across the gap before the law load's reads). On
the same draw the bench then caught 28 of 30 and 17 of 20::

    PASS  mutants      2 of 2 items passed, 192 s

Mutants 11, 17, 94, 97 and 100 stay listed as survivors that no test at the
ports reaches, for the reasons in the table.
