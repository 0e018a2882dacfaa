r34: ADC_RESET through the read side's clears, timed
====================================================

Setting ``CTRL.ADC_RESET`` clears the FIFO read side's reset synchronizer
``u_read_reset`` in the same core cycle. The change then leaves the
synchronizer through its clear, runs down the ``read_rst_n`` tree and reaches
registers that the bit does not reset: through ``adc_in_reset`` the firing
control (``state``, ``trig_ignored``, the MBIST start, the latched
``LINE_PAIR``, ``FIRE_LEN`` and mask) and ``STATUS``, and through the clears of
the read side's own registers ``UNDERFLOW``'s event register and the channel
buffers' write data. Each is sampled at the next ``clk_core`` edge. The timer
follows no clear arc unless told to, so these endpoints were reported only
from the synchronizer's own clock. On release 1.2 at slow (the flow's
extraction) the worst path to ``u_core.u_firing_ctrl.state[0]`` read:

.. code-block:: text

   before  Startpoint: u_core.u_sample_fifo.u_read_reset.second_stage$_DFF_PN0_   3.980 slack (MET)
   after   Startpoint: u_core.u_spi_regs.adc_reset$_DFFE_PN0P_                   2.698 slack (MET)

Runs c1 and c2: which clear arcs to follow
------------------------------------------

Both runs are ``signoff run ... --only timing,crossings,record`` on releases
1.2 and 2.1, each with its own ``--out``, on the layouts that run b2 rebuilt.

c1 followed every clear arc, with false paths for ``rst_n``, for the
synchronizers' clock edges and for the bit into every register of the ADC
reset. Slack passed, but the constrained check failed on both releases:

.. code-block:: text

   fail crossings/func: clk_core to adc_clk: no bound on the paths to scan_lockup_0/D, scan_lockup_1/D and 992 more;
        adc_clk to clk_core: constraints/clear_arcs_func.sdc:23 leaves no bound on a path to
        u_core.u_sample_fifo.u_overflow_sync.first_stage$_DFF_PN0_/D

Without those false paths the 10 ns crossing bounds fail instead. Through the
write side's clear and then a FIFO word register's, the bit reaches that
register's neighbours 16.3 ns after its edge (release 1.0, slow). Every such
path runs between registers that the same reset holds, or into a lockup
latch. The ADC domain's clears and the core reset's therefore carry no path
that needs timing.

c2 follows the clear arcs of the read side alone: ``u_read_reset`` and the 118
registers that its output clears. The clear arcs of the other 4,168 registers
(4,369 in release 2.1) are disabled. Three false paths remain, with their
proofs in the plan, section Clocks, modes and resets: ``rst_n`` through any
register output, the read synchronizer's clock edge through its clears into
``clk_core``, and the bit into the read side's own data pins. We compared,
on both releases at slow, the endpoints that c1 and c2 time from the bit. c2
times every endpoint that c1 does, but for the seven lockup latches and the
synchronizers' own stages. It adds the inputs of the four ADC-domain
synchronizers that the read side feeds, which keep their 10 ns bound (+4.29 ns
or more at slow). Mode shift follows every clear arc, with no exception.

In c2 every timing check and the crossings check pass on both releases. The
record differs in the exceptions (15 against 11) and the excepted endpoints
(1,984 and 2,006 against 286), because each disabled arc counts. Run s18
records both.

Slack
-----

The bit's paths through the read side's reset, by the flow's timing report on
c2's extraction (slow with 1.12 and fast with 0.88 times the capacitance):

.. list-table::
   :header-rows: 1

   * - release
     - setup, slow / typical / fast (ns)
     - hold, slow / typical / fast (ns)
     - worst setup endpoint
   * - 1.2
     - +1.027 / +4.507 / +6.375
     - +2.544 / +1.551 / +0.985
     - slice 7's channel buffer ``A_DIN[3]``
   * - 2.1
     - +0.067 / +3.876 / +5.981
     - +2.143 / +1.305 / +0.821
     - ``u_core.u_sample_fifo.underflow``

Both layouts meet the paths unchanged, so no layout moves. In release 2.1 the
path into ``UNDERFLOW`` is now the worst setup path of mode func at slow. The
``read_rst_n`` tree takes 3.6 ns there, since the read side lies among the
middle slices, and the path continues through a write pointer synchronizer's
clear, the empty compare and ``pop``:

.. code-block:: text

   0.406    3.593 ^ u_core.u_spi_regs.adc_reset$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   0.218    4.723 v u_core.u_sample_fifo.u_read_reset.second_stage$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.201    5.051 v u_core.u_sample_fifo.u_read_reset.u_bypass/X (sg13g2_mux2_1)
   0.332    9.013 v u_core.u_sample_fifo.g_write_pointer_sync[0].u_sync.q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.332   12.412 ^ u_core.u_sample_fifo._2899_/Y (sg13g2_nor3_1)
           12.479   data required time
            0.067   slack (MET)

Release 1.2 keeps its func figures (setup +0.161, +0.423 and +0.156 ns at
slow, typical and fast). Its shift setup at slow now reads 0.000 ns: when the
tester asserts ``rst_n``, a FIFO word register clears into ``scan_lockup_6``
while that latch is open, and the latch borrows 1.64 ns of its 26.69 ns.

With the metal fill
-------------------

``make fill-timing`` times both modes at three corners with the metal fill
in the extraction as a grounded net (runs t4 and t5, on b2's build). For
release 1.2 the bit's paths keep +0.825, +4.398 and +6.311 ns of setup and
+2.600, +1.581 and +1.004 ns of hold at slow, typical and fast. The worst setup
of the design there is +0.038 ns in mode func and 0.000 ns in mode shift
(the same lockup latch), and hold is +0.016 ns, as in record r28.

Release 2.1 misses at slow:

.. code-block:: text

   func mode, slow corner, parasitics extracted
   setup WNS -0.336 ns, TNS -0.34 ns; hold WNS 0.090 ns, TNS 0.00 ns
   ADC_RESET through the read side's reset: setup -0.336 ns over 203 endpoints hold 2.170 ns over 199 endpoints

The endpoint is ``UNDERFLOW``'s event register, on the path above, and
typical and fast keep +3.654 and +5.856 ns. Most of the path is the
``read_rst_n`` buffer tree, so it needs cells resized or added, which
release 2.1's metal-only goals rule out (no cell added, removed, moved or
resized). It stands in ``signoff/pending`` as a miss of release 2.1. The
fixes for a later change are a layout run whose repair reads the clear-arc
constraints, or RTL in which ``ADC_RESET`` reaches the read side only
through its synchronizer. Until then, on a part whose fill loads the tree as
a ground would, the event register can take its old value or go metastable
when a write that sets ``ADC_RESET`` takes effect in phase 0 of a slot.

Run s18: make signoff
---------------------

::

    make signoff SIGNOFF_ARGS=--record

at 748dfa6 on run b2's build, started at 20:43. The release lines were up to
date, and both configurations read SIGNOFF OPEN on the ``top_layer`` tool row
alone, as in s17:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8193 s
   SIGNOFF OPEN olifants_1v2 (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 10363 s
   PASS  faults       8 of 8 items passed, 94 s
   SIGNOFF OPEN olifants_2v1 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, record

The record changed in three figures of each release and in no other:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2, s17
     - release 1.2, s18
     - release 2.1, s17
     - release 2.1, s18
   * - setup_slack_ns
     - 0.15649
     - 0
     - 0.16406
     - 0.067281
   * - exceptions
     - 11
     - 15
     - 11
     - 15
   * - excepted_endpoints
     - 286
     - 1,984
     - 286
     - 2,006

Left as it is
-------------

- The layout stages read only the mode files, so their repair does not see
  these paths. The released layouts are frozen, and both meet the paths as
  they are.
- The RTL fix, a registered ADC-reset state for the core side, is not made,
  since the paths meet timing in both releases.
- The project's own timing scripts (latency, lockstep windows, clock tree)
  read only the mode files. Their paths (port registers, clock arrivals and
  synchronizer windows) pass no clear arc.
