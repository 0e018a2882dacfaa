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

Second draw
-----------

We ran the same draw again on the frozen RTL after the bench changes below,
so the survivors of the first run can be compared one by one.

Mutant 94 sits in the law engine of the March sequencer (``g_engine[0]``,
whose access drives the law memory collars), not in the buffer engine as read
above. Its access is then high only outside the March state, so the March
never reads or writes the law memories and MBIST reports them good. The ports
show this, because every memory must hold zeros after MBIST. The MBIST run now
writes four law words at nonzero addresses of both law memories before its
first start and expects them to read 0 afterwards. The earlier checks caught
this mutant only from a word that the bench had never written, which depends
on the memory's start state, so earlier sign-off runs caught it in some draws
of that state and not in others.

Mutants 17 and 97 only change the cycles in which a gated clock runs, which no
port shows. The sign-off bench must not reach inside the design, so the
probes stand in a file of their own, ``tb/cell_probes.sv``. It binds an edge
counter to every instance of the kit's clock gate cell (23 in all) and a stuck
read bit to each of the ten memory macros. The probe bench is the sign-off
bench with that file added. It runs as an extra bench of the mutant and
coverage checks, with two runs:

- ``+test=gates +seed=10`` counts the edges of every gated clock over windows
  of known activity, in functional mode and in test mode with ``scan_en`` low
  and high, as in the table below.
- ``+test=mbist_faults +seed=11`` runs MBIST once without a fault and then once
  with a stuck read bit in each memory in turn (bit 3 of port B of a channel
  buffer or bit 37 of a law memory, at 0 for even and at 1 for odd memory
  numbers). Each faulty run must set ``MBIST_FAIL`` and exactly that memory's
  bit of ``MBIST_RESULT``.

.. list-table::
   :header-rows: 1

   * - window
     - edges expected
   * - idle, functional and test mode with ``scan_en`` low
     - 0 on every gate
   * - SPI frames
     - one on the register file gate per write frame, none for reads
   * - MBIST
     - 10,252 on the sequencer, 10,251 on each collar, 5,120 on each law word gate
   * - ``LAW_WRITE`` then ``LAW_READ`` of one word
     - one on that memory's law word gate and one on the read-back gate
   * - firing of N samples
     - 4 (N + 8) to 4 (N + 8) + 3 on every datapath gate, 8 on each law word gate
   * - core reset asserted, 20 cycles
     - 20 on every gate
   * - test mode, ``scan_en`` high, 100 cycles
     - 100 on every gate

All gates of a group must also give one count. Both probe runs pass on the
RTL, and on the frozen synthesized and final netlists in the simulator with the
kit's cell models, from an unknown start or a random one. Sign-off's own netlist
runs replace every cell by its Liberty function, which leaves no clock gate to
bind, so the gates run stops at its probe count there, while the fault run
passes. The extra bench is not part of those runs.

We read mutant 11 again. In functional mode the ADC reset synchronizer
releases the receiver at a rising ``adc_clk`` edge, and the falling edge after
it loads ``frame_fall`` before anything reads it, so the mutant changes nothing
there. In test mode the pin releases the receiver at once, and a release in
the low half of a ``clk_core`` cycle lets a frame bit sampled during the reset
start a word one cycle early, with its r0 and f0 bits taken in reset. The
interface drops only words that complete before the read side's release has
crossed into the ADC domain and says nothing of a word that straddles the
release, so no test can call either outcome wrong. Mutant 100 reads as before: the
extra shift comes only on a lag carry, which reads the same word again and
leaves the fraction at 0, where the second tap's coefficient is 0 at
TAPS = 2, and the next shift brings both windows level. Both stay survivors.

.. list-table::
   :header-rows: 1

   * - mutant
     - first run
     - sign-off bench now
     - with the probe bench
   * - 11
     - survived
     - survived
     - survived
   * - 17
     - survived
     - survived
     - caught by ``gates``
   * - 94
     - survived
     - caught by ``mbist``
     - caught by ``mbist`` and ``mbist_faults``
   * - 97
     - survived
     - survived
     - caught by ``gates``
   * - 100
     - survived
     - survived
     - survived
   * - 105 (register file gate enable stuck at 1)
     - proved equivalent
     - proved equivalent
     - caught by ``gates``
   * - all, 30 drawn
     - 28 caught
     - 28 caught
     - 29 caught
   * - control, 20 drawn
     - 17 caught
     - 18 caught
     - 19 caught

::

    PASS  mutants      2 of 2 items passed, 160 s
    PASS  mutants      2 of 2 items passed, 193 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release

The second line is the run with the probe bench. It keeps mutant 105 in the
control draw, so the sign-off bench alone counts 17 of those 20. Coverage with
the probe bench is 99.3% of lines and 98.8% of branches (99.0% and 97.5% by the
sign-off bench alone). The nine sign-off runs take 4.4 s of simulation and the
bench check 49 s with its build, against 3.0 s and 41 s before. The two probe
runs take 0.14 s and 1.1 s.

Each new check was seen to fail once. Mutant 94 fails the MBIST run with
``law of element 0, line 201 reads a5a50f0f3c3cffff after MBIST`` and the fault
run with ``register 08 reads 0000, expected 0100``. With the west law word
gate's enable held low in a scratch run, the gates run reports ``MBIST: 0 edges
of the gated clock at ...u_law_west.u_sram.u_output_gate.u_cell.u_gate_probe,
expected 5120``.

The probe bench counts in the mutant and coverage checks once the sign-off
configuration lists it as an extra bench, and never at a release. There
mutants 17 and 97 stay survivors of the sign-off bench, which still meets both
bars.
