Olifants-RBF design review
==========================

The plan was read against the requirements alone, and each finding below comes
with the case that fails. Every finding led to a fix in the plan, and no
requirement was eased. The last column names the bench run, the sign-off check
or the project script that covers the finding, and the runs are those of the
run table. The figures are those of run s4, the full sign-off of the final
layout (commit 9ba6c92 on the RTL frozen at 00f8233), and of the project
scripts on its views. Every run of the sign-off bench named below passed in
s4 on the RTL, and on the synthesized and the final netlists from three
random start states and from all ones.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - The reset synchronizer flops and the SPI soft-reset bit sit in the scan
       chains, so a 0011 flush asserts the core reset within two shift cycles
       and clears every chain.
     - With ``test_mode`` at 1 each ``reset_sync`` passes ``rst_n`` through and
       the soft reset is gated off.
     - scan shift script (``make scan-shift``) on the final netlist of run s4.
       All eight chains shift for 1099 cycles with the 783 reset nets at flops
       and latches watched, and none is asserted. Mode shift sets ``test_mode``
       by case analysis, and s4 times the ``rst_n`` bypass there for recovery
       (2.459 ns) and removal (3.523 ns) at slow. Bench run test=testmode shows
       that ``ADC_RESET`` has no effect in test mode.
   * - R2
     - serious
     - An ADC-domain reset alone clears the write pointer while the read pointer
       keeps its value. Caught mid-transition (Gray 101 going to 000 read as
       001), the core sees a full FIFO and writes two stale words into every
       buffer.
     - The ADC reset clears both FIFO sides, each released by its own domain's
       synchronizer. The core ignores the FIFO until the first word written
       after both releases. The minimum length covers three cycles of each
       clock after the longer synchronizer.
     - bench run test=resets. It asserts the ADC reset alone 20 times in
       mid-traffic, with the asserting write's last edge stepped over one FIFO
       transfer in 2 ns steps, and follows each release with a trigger up to
       115 ns later and a read of the flags (10 triggers taken, 10 ignored, no
       sample missing). Both resets together follow, with an SPI read and a
       trigger after them. The crossings check of run s4 finds each side's
       release reaching the other side through a synchronizer.
   * - R3
     - serious
     - The lag bound protected the interpolation point but not the newest tap.
       At TAPS 6 and ``tau`` 2.0 the window reads sample n+1 before it is
       written, or the address port A writes in that cycle. At the top end the
       9-bit address wraps. A firing within 512 samples of a reset or MBIST
       reads words that were never written.
     - Bounds on the newest and oldest taps for every sample, clamp and sticky
       ``RANGE``, ``tau`` wide enough that no compare wraps. Fixed write and
       read phases with a wrapper assertion that the ports never meet on one
       address. Taps older than sample 0 read as zero.
     - bench runs test=ranges (laws at both ends, ``tau`` stepping into the
       bound) and test=mbist (a firing right after MBIST reads zeros). The
       channel buffer wrapper's assertion stops any RTL bench run in which the
       ports meet on one word with a write, and none did in s4. The gate
       simulations of s4 pass both runs on the synthesized and the final
       netlists from random starts, where the assertion is absent.
   * - R4
     - serious
     - With the ADC clock 50 ppm off the core clock, one word too many arrives
       every 400 us and the 4-deep FIFO overflows within about 0.5 ms. A slow
       ADC underflows and a sum slot is skipped.
     - ``adc_clk`` must be frequency-locked to ``clk_core``/2 at any phase. The
       FIFO absorbs phase only, and sticky ``OVERFLOW`` and ``UNDERFLOW`` raise
       ``irq``.
     - bench runs test=phases (16 word phases across 40 ns with 0.8 ns of
       jitter, each at the same latency) and test=offset (at +2000 ppm
       ``OVERFLOW`` and ``irq`` come 3,368 cycles into the firing, at -2000 ppm
       ``UNDERFLOW`` after 1,685 cycles). The frequency lock itself is a board
       requirement of the integration notes and is not tested.
   * - R5
     - serious
     - In four chips, ``trig`` through a synchronizer on ``adc_clk``, the FIFO
       pointer crossing and the reset release each resolve on different edges,
       so about 1% of firings have one chip a sample (40 ns) apart.
     - ``trig`` is synchronized into the common ``clk_core`` and a firing starts
       at the next slot. The FIFO is read at a fixed slot with its read pointer
       a fixed distance behind after reset. The integration notes give the
       board timing under which the chips stay in lockstep.
     - bench runs test=phases (a trigger rising in each cycle of a slot gives
       30 to 33 cycles to the first sum, one fixed synchronizer latency, the
       same count at every word phase, and four phases at the reported decision
       point) and test=resets (``rst_n`` swept over 40 ns in 1 ns steps, the
       first trigger taken 3 cycles after the release). No test runs several
       chips, so the board window of the integration notes rests on the plan's
       clock latency estimate.
   * - R6
     - serious
     - Output link setup closed only through the clock pad's slower falling
       edge. Pad edge mismatch, derates on about 4 ns of pad delay,
       uncertainty and skew used up the 1.0 ns, and at 45% duty the fast corner
       failed by about 0.1 ns.
     - Two delay cells in the forwarded-clock path, kept from optimization, and
       a 45 to 55% duty cycle that the constraints time. The plan budgets the
       window at slow and fast.
     - sign-off slack check of run s4 on the ``out_*`` ports in mode func.
       Output setup is met by 1.058 ns at slow, 0.503 ns at typical and
       0.220 ns at fast (``out_data[7]``, the worst setup of the chip), and
       output hold by 0.057 ns at slow (``out_data[0]``, the worst hold of mode
       func), 0.974 ns at typical and 1.577 ns at fast, with the falling
       ``clk_core`` edge moved 0.5 ns either way for the duty cycle. The layout
       has the two delay cells of the forwarded clock and two more in front of
       each data and frame pad.
   * - R7
     - serious
     - Ten output registers on one leaf exceed the fanout limit of 8, and the
       8 pF board load is above the output pads' Liberty capacitance limit, so
       the electrical check fails on all ten pads.
     - Two leaf nets from one parent mid-row, the 30 mA pad, and the ten pad
       pins listed as board-loaded macro pins with the reason.
     - sign-off electrical (19 of 19) and clocks (13 of 13) checks of run s4.
       No net exceeds fanout 8, and the link port registers' skew is 0.147 ns
       against 0.5 ns at slow. The ten link pad pins, with ``spi_miso`` and
       ``irq``, are listed as board-loaded pins, so the check holds their 8 pF
       to the pads' delay tables and does not judge their slew.
   * - R8
     - serious
     - The input pad delays a falling edge about 0.6 ns more than a rising one
       at slow, so the falling-edge capture registers fall outside the port
       skew window and miss hold by about 0.4 ns. An insertion cap of 1.5 ns
       does not hold across a 2.8 mm tree.
     - The falling-edge capture registers get their own branch, balanced into
       the window, with hold delay per edge. The plan budgets the window per
       edge in place of an insertion cap.
     - sign-off clocks and slack checks of run s4. The ADC port registers' skew
       is 0.313 ns at slow, 0.144 ns at typical and 0.033 ns at fast against
       0.6 ns, with a falling-edge register at the early end at every corner.
       The ADC inputs meet hold by at least 1.31 ns and setup by at least
       1.43 ns at every corner, and the falling-edge registers meet hold by
       1.67 ns at slow and 1.32 ns at fast. The falling-edge inverter sits at
       the ADC tree's root.
   * - R9
     - serious
     - Latency was counted to the launch of the first byte. The second byte,
       launched at edge 13, reached the pad at about 13.45 cycles.
     - Latency is counted to the last byte at the pad with the pad delay. The
       byte select sits in front of the pad register, so the last byte
       launches at edge 12.
     - every bench run checks each sum's bytes in their cycles. The latency
       script (``make latency``) on the final netlist of run s4, with its
       slow-corner parasitics, gives 128.70 ns against 130 ns (12 edges to the
       low byte's launch, 3.084 ns of clock insertion, 0.314 ns from clock to
       output and 5.307 ns through the pad at 8 pF).
   * - R10
     - serious
     - MISO moved after the synchronized falling edge, which took 34 to 39 ns
       of the 40 ns half period and left the master no setup time.
     - MISO moves after the synchronized rising edge, which leaves about 45 ns.
       The plan gives the budget.
     - bench run test=registers and every SPI read of the other runs. The
       master runs at the shortest 40 ns high and low times and fails a read in
       which ``spi_miso`` changes less than 20 ns before a sampling edge. In
       run s4 ``spi_miso`` meets its 12 ns bound from the ``clk_core`` edge by
       3.544 ns at slow.
   * - R11
     - serious
     - The bands (70 + 220 + 240 + 336 um) overflowed the 862 um core before
       halos. A synthesized slice came to about 4,850 cells, so the chip is
       near 48,000 cells at TAPS 4 and the slice band would sit at 61 to 71%
       local density.
     - Core height from the band stack with halos, width from the synthesized
       area at 52%. TAPS is set at the first synthesis to come nearest the
       planned size.
     - the first-synthesis cell table and the TAPS choice (runs r01 and r03),
       and the floorplan check (``make check-floorplan``: utilization, bands,
       halos, keep-outs), which passes on the global placement of run s4 and
       runs in CI with a turned SRAM as its fault. Run s4 has 31,133
       synthesized cells (buffers and ties aside) and 39,818 placed cells in a
       3,746.9 by 907.2 um core.
   * - R12
     - minor
     - The recursion path into B_ADDR carries the SRAM's address hold. An
       area-mapped build missed setup by 0.26 ns before hold cells and by 0.93
       ns after.
     - ``focal_law`` is synthesized for delay, and hold delay goes on the short
       inputs rather than at the SRAM pins.
     - sign-off slack check of run s4 in mode func. The recursion paths into
       the channel buffers' ``B_ADDR`` meet setup by 1.535 ns and hold by
       0.199 ns at slow, and hold by 0.069 ns at fast.
   * - R13
     - minor
     - Nine branch points on one clock net exceed fanout 8, and the clock pad's
       core output allows 0.51 pF against about 0.7 pF of trunk.
     - A root buffer after the pad and a trunk with its own drivers, at first
       west and east trunks with via arrays at layer changes, now an H-tree
       repeated every 300 um at most, so that no net exceeds fanout 8 and each
       net's charge passes a single cut.
     - sign-off electrical check of run s4 (no pin over its capacitance limit,
       no net over fanout 8, clock nets included) and the clock tree script
       (``make clock-tree``: insertion 3.138 ns against 3.5 ns, skew 0.476 ns
       against 0.6 ns). The trunk is repeated in segments of at most 300 um in
       place of via arrays (records r21 and r23). The EM script
       (``make electromigration``) passes on s4 with the trunk's worst single
       cut at 0.887 of the 60% limit (7.68 uA on the ADC test edge).
   * - R14
     - minor
     - The LEF via limit of 0.4 reads as 14 uA per 0.19 um cut under the LEF
       standard and as 0.4 mA per via in the process documents, 28 times apart,
       and the plan named neither.
     - The LEF standard's reading, mA per um of width for wires and mA per um2
       of cut for vias. Via arrays and the Metal5 pitch are sized to it.
     - the EM script on the sign-off current files of run s4
       (``make electromigration``), in the LEF standard's units. It passes at
       0.887 of 60% of the LEF limit, on the trunk's single cuts, with 0.751 on
       the grid (a TopVia1 array) and 0.577 on the rail via stacks near the west
       core edge. Its fault run (``make electromigration-fault``) fails on a
       raised rail current (record r23).
   * - R15
     - minor
     - Every core supply pad sat within 0.4 mm of a short end, so the middle of
       the core was 1.6 mm from all of them.
     - The north core supply pads move to the middle third of the north row,
       and the TopMetal2 straps are sized for the long-axis drop.
     - sign-off IR check of run s4 at the peak workload (test=workload), fed
       only at the pads: 0.502% (6.02 mV) on VDD and 0.249% on VSS against
       1.6%. The power integrity script (``make power-integrity``) scales these
       to 1.25 times peak, 0.627% and 0.311% against 2%.
   * - R16
     - minor
     - A trigger during a firing, or just after its last read, re-presets the
       engines while the interpolator still uses them, and the outcome was not
       defined.
     - A trigger is accepted only when idle, and others set ``TRIG_IGNORED``.
       ``trig`` has 50 ns minimum high and low times, its edge history resets
       to 1, and ``LINE_PAIR`` and ``FIRE_LEN`` are latched at the accepted edge.
     - bench run test=collide (back-to-back firings, a second trigger in each
       cycle of a law load, during the samples and two cycles before the end of
       busy, narrow first pulses, ``FIRE_LEN`` written during a firing,
       ``trig`` held across ``rst_n`` and across the ADC reset) and test=mbist
       (``trig`` held across MBIST). Test=collide also writes ``LINE_PAIR``
       and ``FIRE_LEN`` so that each takes effect at seven edges from one
       before to 40 after the start of the accepted edge's cycle, and checks
       the running firing and the next one byte for byte: up to that start
       the firing takes the new value, from the next edge on it keeps the
       old one (added with release 1.1's bench, passing on the release 1.0
       RTL).
   * - R17
     - serious
     - Only the last tree level saturated. A 4-tap interpolator has a
       worst-case gain of 1.25, so alternating full-scale input gives 2559 and
       wraps in 12 bits, in 1.4% of outputs under full-scale noise.
     - The coefficient generator asserts the worst-case gain, every stage is
       sized from it, and each stage rounds and then saturates where it
       narrows.
     - bench run test=ranges (alternating full scale at maximum weight). At
       TAPS = 2, the chosen size, the gain is 1 and no input reaches the 16-bit
       range, so the saturation and the rounding from +32767.5 are tested only
       in the reference model's self-test (made at TAPS 4), not on the chip.
       Line coverage in run s4 misses only the adder tree's two saturation
       branches (4 of 586 lines).
   * - R18
     - serious
     - MBIST started at a random cycle breaks the macros' enable rule around a
       BIST_EN change. Law writes during MBIST were dropped silently, the FIFO
       overflowed during the run, and the laws were left as March data.
     - MBIST starts only when idle with a stepped switch-over. ADC words are
       taken and dropped, law writes and triggers are refused with flags, and
       the laws must be reloaded afterwards.
     - bench run test=mbist (a start in each cycle of a slot, starts during the
       ADC reset and during a firing, and a law write, a trigger and a second
       start during the run, all refused with their flags and without
       ``OVERFLOW``, ``trig`` held across the run, every memory zero after it
       and a firing right after it), the wrappers' switch-over assertions,
       which stop any RTL bench run they catch, and MBIST on the final netlist
       of run s4 (``make mbist``: ten memories, ``MBIST_RESULT`` 0000). The
       probe bench's test=mbist_faults, in the mutant and coverage checks of
       s4, gives each of the ten memories a stuck read bit in turn, which sets
       ``MBIST_FAIL`` and that memory's bit alone.
   * - R19
     - minor
     - A plain clock mux that switches ``test_mode`` between two running clocks
       can send a runt pulse into the ADC domain. A glitch-free mux would never
       switch when the tester gives no ``adc_clk``.
     - Plain mux, ``test_mode`` changes only while ``rst_n`` is low, a full
       reset follows, and ``scan_en`` is gated with ``test_mode``.
     - bench run test=testmode (entry and exit with ``adc_clk`` present and
       absent, each followed by a reset, the reset values and a firing, then
       capture with the ADC domain on ``clk_core``). The probe bench's
       test=gates counts every gated clock in test mode with ``scan_en`` low
       and high. Test=testmode also toggles ``scan_en`` at random and then
       holds it high with ``test_mode`` at 0 through register accesses, a law
       write and read and two firings, all of which give the model's results
       (added with release 1.1's bench, passing on the release 1.0 RTL).
   * - R20
     - minor
     - ``rst_n`` released in the middle of an SPI frame decodes the rest as a
       command. A law word written in parts gives a firing new delays with old
       parameters. An asynchronous clear of the ``out_clk`` divider cuts a
       pulse short.
     - The SPI slave arms only after it has seen ``spi_cs_n`` high, law words
       are written whole, and the interface states what the link pins do during
       reset and what survives a reset.
     - bench run test=registers (release at each of the 24 bits of an SPI
       frame, a write during reset, and a reset 0 to 7 cycles after a law
       write, which leaves the whole old or the whole new word), the link
       monitor of every bench run (``out_clk`` pulse widths and the link pins
       through each reset), and the four-state reset check on the final netlist
       of run s4 (``make reset-check``: no control output unknown after reset,
       from an unknown and from a random start).

Second reading
--------------

A second reading of the fixed plan found three more faults, and a reading of
the constraints against the RTL a fourth (S4).

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - An ADC-domain reset during a firing stops the FIFO, the write address
       stops with it, and after the release the read and write positions no
       longer match the laws.
     - Every write slot advances the write address and writes 0 when the FIFO
       word is missing. During a firing such a slot also sets ``UNDERFLOW``.
     - bench run test=resets (ADC reset during a firing: slot timing kept, 106
       zero samples, ``UNDERFLOW``)
   * - S2
     - serious
     - Scan capture between the ADC and core clock trees was not timed,
       because the shift mode held ``scan_en`` at 1.
     - Shift-mode timing leaves ``scan_en`` free, so the capture paths are
       timed on ``scan_clk`` with no asynchronous exception.
     - sign-off slack check of run s4 in mode shift, with ``scan_en`` free (the
       constrained check finds no enable held in every mode). Setup is met by
       1.266 ns at slow, and hold by 0.078, 0.052 and 0.063 ns at slow, typical
       and fast. The worst hold at every corner is a capture path from the core
       tree into the ADC tree (``read_gray`` into the read pointer
       synchronizer).
   * - S3
     - minor
     - A trigger and an MBIST start in the same cycle were both accepted.
     - The firing control decides both requests. The trigger wins and
       ``MBIST_REFUSED`` is set.
     - bench run test=collide (a trigger against an MBIST start at nine
       offsets, the same cycle included). The trigger wins from the same cycle
       on and sets ``MBIST_REFUSED``, and an MBIST start one cycle earlier
       wins.
   * - S4
     - serious
     - Setting ``CTRL.ADC_RESET`` reaches ``adc_in_reset``, ``UNDERFLOW``'s
       event register and the channel buffers' write data in the next core
       cycle through the clears of the FIFO read side, and timing followed no
       clear arc, so these paths were reported only from the synchronizer's
       clock. A late arrival can start a firing on the previous firing's
       values or lose a trigger without ``TRIG_IGNORED``.
     - Timing follows the read side's clear arcs in mode func and every clear
       arc in mode shift (the plan, section Clocks, modes and resets), in
       sign-off and in the flow's timing reports. Both released layouts meet
       it unchanged in sign-off. Release 2.1 misses it with the metal fill as
       a grounded net, a listed miss that needs cells the metal-only release
       cannot change.
     - sign-off timing of releases 1.2 and 2.1, run s18 (record r34): the
       worst path from the bit is release 2.1's into ``UNDERFLOW``, +0.067 ns
       at slow, and -0.336 ns there with the grounded fill (run t5)

Findings on release 1.1
-----------------------

The change that adds ``ELEMENT_MASK`` (Olifants-RBF interface, sections
Registers and Requests that meet) and the ECO plan (Olifants-RBF implementation
plan, sections Release 1.1 element mask and Spare cells) were read against the
requirements and the specification alone, before the ECO was scripted, and
each case below was worked through the plan. The runs named are those of the
run table: the bench runs are those of the release 1.1 bench, which holds
every run of release 1.0 unchanged, and s6 is ``make signoff`` on a clean
checkout, which runs both releases' configurations and every own check on
both.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - serious
     - The new register sits on the register file's gated clock. If the gate
       opened only for the addresses of release 1.0, a write to 0x12 would be
       lost and the mask would never change.
     - The gate opens on every SPI write and during reset, whatever the
       address, so the new flops take every write to 0x12 with no change to
       the gate.
     - bench runs element_mask and mask_resets (every mask written and read
       back, then used by a firing), on the RTL and, in s6's gate-level
       simulation, on the final netlist of release 1.1.
   * - E2
     - serious
     - Timing repair after the ECO could resize or buffer release 1.0 cells,
       which would change cells that the frozen table keeps.
     - Every release 1.0 cell and every net that the ECO does not touch is
       dont_touch during repair, and only new cells are legalized, with every
       other cell locked.
     - s6, configuration ``olifants_1v1``: frozen (placement and clock tree
       unchanged but for the listed exceptions) and goals (cells moved 0,
       cells resized 0).
   * - E3
     - serious
     - The ECO had no sign-off of its own: the configuration of release 1.0
       points at the 1.0 database and RTL.
     - ``signoff/olifants_1v1.toml`` includes the locked limits unchanged, the
       patched RTL and bench, the ECO's netlist and database, a frozen table
       whose start is release 1.0's final database, and the ECO's targets as
       goals.
     - s6, configuration ``olifants_1v1``, every check.
   * - E4
     - serious
     - With the mask at 0 the chip must give every result of release 1.0, and
       nothing compares release 1.1's netlist with release 1.0's.
     - Release 1.1's bench runs every test of release 1.0 unchanged, with the
       mask at its reset value, on the patched RTL and the final netlist.
       A formal comparison of the two releases is not made: ``ID`` differs by
       design, and the equivalence check compares the final netlist with the
       synthesized patched RTL instead.
     - bench and gate-level simulation of s6 on release 1.1 (the runs of
       release 1.0 among them); equiv and rtl of s6. Release 1.2 adds the
       formal comparisons ``make compare-1v1-1v0`` and ``make compare-1v2-1v1``
       (tools README, section Release comparisons), with the mask register
       held at 0 and ``ID`` set apart by giving the newer RTL the older
       release's value. Release 1.1's RTL against release 1.0's synthesized
       netlist: proved. Release 1.2's RTL against release 1.1's synthesized
       netlist, whose mask and latched mask are tied to 0: proved. Both are
       one-way (each behaviour of the older netlist is one of the newer RTL),
       compare synthesized netlists, not the routed ones, and take holding
       the mask at 0 to stand for no non-zero write after a reset. The reverse
       direction and runs with a reset named ended undecided (182 to 663 s)
       and are not claimed. ``make compare-1v1-1v0-fault`` shows both
       comparisons catching a difference: the mask tied to 1 fails at
       ``out_data[0]``, and release 1.1's own ``ID`` fails at ``spi_miso``
       (``miso_shift[5:4]``).
   * - E5
     - serious
     - The fan-in cones in the routed database also hold scan, repair and hold
       buffers, so cones cut from the synthesized netlist of release 1.0 would
       leave dead cells or miss some.
     - The ECO sweeps the old cones from the changed registers' D pins in the
       database itself, one level after the other, and takes out only cells
       that then drive nothing.
     - equiv of s6 on release 1.1 (every register's next state), structure of
       s6 (no unread input, no undriven net); the ECO report lists the 422
       cells taken out.
   * - E6
     - serious
     - A new flop without the core reset would leave the mask unknown after
       ``rst_n``, and a firing after reset could drop elements at random.
     - The 16 new flops take the core reset from the reset tree of their
       neighbours, like every register of release 1.0.
     - bench run mask_resets (reset in mid-firing clears the register and the
       latched mask); four-state reset check on release 1.1's final netlist
       in s6.
   * - E7
     - serious
     - Flops hung on existing leaf buffers could break the fanout limit of 8
       or the clock tree's skew.
     - A new flop joins a leaf net only where it then drives fewer than nine
       sinks, counted after the flops are added; seven take one new leaf
       buffer of the same cell beside them.
     - ECO report (largest fanout on a new cell's net: 8); electrical and
       clocks of s6 on release 1.1; clock tree check of s6 on release 1.1.
   * - E8
     - minor
     - New scan flops spread over the chains could put a chain across two
       clock trees, and spare flops in a chain would shift through
       unclocked cells.
     - Each new flop follows its nearest rising-edge core flop in that flop's
       chain, and the spare flops stay outside the chains with their clock
       tied low.
     - scan shift check of s6 on release 1.1 through the new chain lengths
       (529 to 537 flops).
   * - E9
     - minor
     - Spares placed before the ECO cells would take the free rows next to the
       changed registers.
     - The ECO cells are placed first, the spare groups after them.
     - ECO report: the farthest cone cell and spare distances.
   * - E10
     - minor
     - Firmware that reads ``ELEMENT_MASK`` back could take the value for the
       mask of the running firing.
     - The specification says that a read returns the register, not the
       latched mask, and how firmware knows which firing first drops an
       element.
     - specification text (Olifants-RBF interface, section Registers).
   * - E11
     - minor
     - Firmware written for release 1.1 could write 0x12 on a release 1.0 part
       and believe an element dropped.
     - ``ID`` carries the revision in bits 7:4 (0xB520 + TAPS for release
       1.1), and the specification tells firmware to check it.
     - bench run element_mask reads ``ID``; MBIST check of s6 accepts either
       revision.
   * - E12
     - minor
     - New cells land where the fill of release 1.0 was drawn.
     - The fill is drawn again on the GDS of release 1.1.
     - DRC of s6 on release 1.1, with the density windows.

Findings on release 1.2
-----------------------

The change to ``FLAGS.RANGE`` (Olifants-RBF interface, section Range events)
and the ECO plan (Olifants-RBF implementation plan, section Release 1.2 range
flag), as they stood after the first trial route, were read against the
requirements and the specification alone, and each case below was worked
through them. Run s7 is ``make signoff`` on a clean checkout, which runs the
three releases' configurations and every own check on each; record r28
describes the ECO run.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E13
     - serious
     - The plan held the top metals on the ground that they carry the grid
       alone, but the grid also has straps on Metal5, rails on Metal1 and via
       stacks between them, all on layers that the ECO opens. A route or fill
       change there would move the static drop and the current density
       unseen by the goals.
     - The router never rewires supply nets, and ``make r12-frozen-check``
       now fails on any difference in the DEF's supply wiring between the
       releases. Fill keeps out of every drawn shape as before. The drop and
       electromigration checks run again on release 1.2's views.
     - ``make r12-frozen-check`` (supply wiring unchanged), s7's ir check and
       own electromigration and power integrity checks on release 1.2.
   * - E14
     - minor
     - Opening Metal1 to Metal5 was only partly justified: no trial kept
       Metal5 with neighbours free, and the nets on Metal5 were not counted.
     - The plan counts them (12 of the 77 changed nets on Metal4, 8 of them on
       Metal5) and gives the trials: held wiring on Metal1 to Metal3 or Metal4
       leaves router violations at the rewired pins, and the router routes a
       changed net again in whole, so its Metal4 and Metal5 segments go in any
       routed version. Holding them would need our own cut of the old wires.
     - record r28, trials t12a to t12e; the cut is not done and stays open.
   * - E15
     - minor
     - The specification said that the chip stays busy three slots after the
       last sample's slot; the busy time gives four.
     - Corrected to four, with the case ``FIRE_LEN`` = 0.
     - bench run range_events, firing boundary cases (next trigger decided in
       the first idle cycle accepted, one cycle earlier ignored).
   * - E16
     - minor
     - The section on the delay recursion still said that every range event
       sets ``RANGE``.
     - It now refers to section Range events.
     - specification text.
   * - E17
     - minor
     - The cycles of a range event and of its flag were not fixed, so a test
       could not check the flag's rise or a ``FLAGS`` clear in the same cycle.
     - The specification gives each engine's preset cycle and the read cycle,
       and ``RANGE`` from the second cycle after it; the clear row names the
       edge at which both meet.
     - bench run range_events checks the ``irq`` rise of every event at the
       exact cycle of section Range events, and a ``FLAGS`` clear at the set
       edge and one edge later for steps on both lines and a clamp in each
       preset cycle.
   * - E18
     - minor
     - The plan could be read as ``irq`` taking the range OR past ``FLAGS``
       and ``IRQ_MASK``.
     - The plan says that ``irq`` is formed from ``FLAGS`` and ``IRQ_MASK``
       alone.
     - bench run range_events (``RANGE`` with ``IRQ_MASK`` bit 1 at 0 leaves
       ``irq`` low); every run holds ``irq`` in every cycle to the flags and
       mask seen at the pins, and the probe bench to the flag register.
   * - E19
     - minor
     - If the event net also fed the engine's clamp or limit logic, a MUX2 in
       front of all its loads would change the engine of a dropped element.
     - The MUX2 output drives the register's ``D`` alone and the event net
       keeps its other loads; the event net of each engine has the register as
       its only load. Both RTL changes are in the release 1.2 patch, and the
       rewired netlist is proved against it.
     - s7's equiv and rtl checks on release 1.2.
   * - E20
     - minor
     - No timing was given for the new paths, and a metal-only change cannot
       resize a cell.
     - The first route missed setup by 0.45 ns at slow on the mask register's
       own adder paths, which the 1.1 mm of new wire had slowed. The mask bits
       now reach the MUX2 cells through a spare buffer beside each register.
     - record r28: sign-off slack of the ECO's trial runs, and the slack at
       slow, typical and fast with the grounded fill; s7's slack check.
   * - E21
     - note
     - Long mask nets that stay constant through a firing are noise victims,
       and a long wire on a MUX2 select can break an antenna rule that no diode
       can mend.
     - The buffers shorten the nets on the MUX2 inputs to the slice groups'
       wiring. Antennas are checked; crosstalk is not analysed.
     - s7's antenna check; crosstalk stays a listed weakness.
   * - E22
     - note
     - The ``ID`` change corrupts another read-back if the chosen net is 1 in
       any other cycle.
     - The net is chosen by its function over all values of the 17 registers
       behind the frame, with every other register random, and the rewired
       netlist is proved against the RTL.
     - s7's equiv check; bench runs registers and range_events read every
       register and ``ID``.
   * - E23
     - note
     - The capture response of the 17 gated registers changes, and the tied
       ``A1`` inputs of the range MUX2 cells add untestable faults.
     - Scan shift, the four-state reset check and MBIST run again on the
       release 1.2 netlist. No capture pattern is kept by the project.
     - s7's own checks on release 1.2.
   * - E24
     - minor
     - The router may move clock wires as neighbours, which the clock tree
       entry of the frozen table does not cover.
     - No clock net is among the 112 rerouted nets (``layers.rpt``); one
       branch of the scan enable is. The clock tree check runs on release 1.2.
     - record r28 (rerouted nets), s7's clocks check and own clock tree check.
   * - E25
     - minor
     - "``trig`` held low" gave firmware no window.
     - The specification gives one: from the start of the mask write's frame
       until 100 ns after its 24th ``spi_sclk`` edge.
     - specification text; no bench case sweeps a trigger through that
       window.
   * - E26
     - note
     - Two rows of Requests that meet described a reset in mid-firing.
     - Merged into one.
     - specification text.

Tests whose outcome release 1.2 changes
---------------------------------------

Every run of releases 1.0 and 1.1 stays in the release 1.2 bench and passes
there. Only checks of ``ID`` change their expected value, from 0xB520 + TAPS to
0xB530 + TAPS: the read at power-up in every run, the reset values (runs
registers and testmode), the read-only, long-frame and burst reads (run
registers), the read after reset (run resets), the read with ``scan_en`` high
(run testmode), the register reads of the probe run gates, and the read in the
first cycle of run mask_resets. No existing bench check had a dropped element
make a range event. The model's self-test that a dropped engine still sets
``RANGE`` now names revision 2, whose outcome it states; release 1.2's outcome
is tested beside it. The own MBIST check accepts revision 3.

Questions from the release 1.1 tests
------------------------------------

Writing release 1.1's tests from the specification alone raised these
questions. None is a fault found in the design, and none has a test yet.

- Whether a dropped element's engines still set ``RANGE``. The specification
  says that a dropped element's engines, windows and law words run as usual,
  which implies that they do; the bench does not check it. Release 1.2
  decides it the other way (section Range events of the interface), and its
  bench run range_events tests it.
- The mask latched for a firing clears at reset together with
  ``ELEMENT_MASK``, and the two cannot be told apart at the pins: the bench
  sees only that the next firing sums every element.
- What ``spi_miso`` drives during a frame that the slave ignores because the
  core is in reset; the specification says only that the access is ignored.
- What the ADC side does in the first cycle of an ADC reset; the
  specification gives the reset's minimum length and what it clears, not its
  first cycle.
- Where the ``trig`` synchronizer sits; the specification gives its window at
  the pins, and the lockstep check times its zone in both releases, but no
  test reads its place.

Questions from the release 1.2 tests
------------------------------------

Writing release 1.2's tests from the specification alone raised these.

- The bench first checked each ``RANGE`` rise inside the slot where the
  specification puts the event. It now asserts the exact cycle (E17).
- A range event in the cycle in which ``rst_n`` falls can only be seen as
  ``irq`` staying low, because the reset clears ``FLAGS`` anyway.
- On a release 1.1 part the bench's ``ID`` check fails first and the bench
  then does not learn TAPS, so later failures there are partly side effects;
  the release 1.1 RTL was also run with the old ``ID`` base to read the range
  checks alone (123 failures, every one a dropped element's event).

Findings on Olifants-RBF-512
----------------------------

The derivative's section of the plan was read against the requirements alone,
across ordinary operation, limits, mode changes and budgets. No requirement was
eased. Bench runs named here are those of the derivative's bench
(``derivative/bench.patch``), and they pass on its RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - serious
     - Release 1.0's outline method (height from the band stack, width from
       the area) gives a core of 5.04 x 0.86 mm and a die of 5.74 x 1.56 mm,
       3.7 to 1, with a slice band of 145 um.
     - The die is solved for 3 to 1 at 52% starting utilization and the
       bands are fitted into its height, the slice band taking the rest; the
       channel strip and the law strip bound the width from below.
     - the outline derivation in the plan, section Olifants-RBF-512; the
       floorplan check of the derivative (utilization, bands, aspect) at
       global placement in CI (``make d512-flow-ci``) and on the final DEF.
       Last confirmed by release run s12 (utilization 55.1%, die 2.99 to 1).
   * - D2
     - serious
     - MBIST on twelve memories at once draws 52.6 mA from the SRAMs at
       typical, above the 42.3 mA of 1.25 times the derivative's peak core
       current that the grid is sized for.
     - The law memories are tested in two passes, the low pair with the
       buffers and then the high pair; the run grows to 20,490 cycles.
     - bench run mbist (20,497 cycles to ``irq``, twelve result bits); probe
       run mbist_faults (a fault in each of the twelve memories sets its own
       bit); the MBIST check on the final netlist (at most ten memories
       enabled in a cycle); the power integrity check with the two passes
       (34.1 and 18.5 mA against 42.3 mA), which fails with all twelve in one
       pass. Last confirmed by release run s12: MBIST passes on the final
       netlist (twelve memories, at most ten enabled at once), and the SRAMs
       draw 34.84 and 19.38 mA from their activity; with the logic counted
       the first pass fails (D7).
   * - D3
     - minor
     - With the element at ``LAW_ADDR`` [11:9], release 1.2 firmware that
       writes 0x0105 (element 1, line 5) reaches element 0, line 261.
     - ``LAW_ADDR`` keeps element [10:8] and line [7:0], with line bit 8 in
       bit 11.
     - release 1.2's law-access checks pass unchanged on the derivative for
       lines 0 to 255 (runs registers, collide, testmode); run registers
       writes and reads back lines 0, 255, 256 and 511 of every element; the
       model's self-test of the address map at 256 and 512 lines. Last
       confirmed by release run s12 (bench 16 of 16, gate-level simulation
       24 of 24).
   * - D4
     - minor
     - Arbitration by memory lets a ``LAW_WRITE`` to line 300 during the law
       load of line pair 0 finish at once, where the interface says that it
       waits.
     - Every law access waits for a running law load whichever memory it
       addresses; the firing's pair is chosen by bit 7 of the latched
       ``LINE_PAIR``.
     - run collide: law writes and reads to each of the four memories at
       every offset from -1 to 19 cycles around a low-pair and a high-pair
       law load, and ``LINE_PAIR`` 127 and 128 in turn; probe run collide
       checks each waiting access in the cycle after the load's last read.
       Last confirmed by release run s12 (bench 16 of 16).
   * - D5
     - minor
     - Spread evenly over a 5 mm north row, seven of the eight north signal
       pads fall over law memories, where Metal1 to Metal4 are blocked and
       Metal5 carries straps.
     - The twelve north pads from ``spi_sclk`` to ``irq`` sit over the
       control gap between the two law pairs.
     - the floorplan check's item for the gap pads and its fault target
       (``make d512-check-floorplan-fault``); routed DRC and the north strip's
       congestion in record r29 (run s9: DRC clean; 28 of 322 crowded
       gcell edges in the north strip, 6 in the control gap, overflow 0).
       Last confirmed by release run s12 (floorplan check and DRC pass).
   * - D6
     - serious
     - The clock trunk's one-cut vias carry 0.992 of 60% of the via limit in
       run d8 (0.931 in run s9), a pass with no margin for 20 years at
       125 C. The west trunk net ``clk_trunk_west_0`` leaves its Metal5 track
       on a staircase of 12 more Via4 cuts (347 um of wire against 305 um),
       and the write pointer synchronizers' branch adds its load to the west
       node.
     - None that holds: two cuts by a non-default rule (the router keeps one
       cut), shorter trunk segments (the insertion delay reaches 3.50 to
       3.67 ns against 3.5 ns) and a wider spacing rule (0.881 on the flow's
       extraction, which scales to about 0.97 at sign-off by run d8's ratio of
       the two extractions) each left the ratio above 0.90
       (runs d9a to d9e). Listed miss in ``signoff/pending``.
     - the electromigration check on the release run s12 (0.992, grid
       0.879); runs d9a to d9e in record r30. Release 2.1's via arrays leave
       the repeater's output via of ``clk_trunk_west_0`` at 0.992, since no
       array fits on the pin's bar beside a neighbouring net's Metal2 (runs
       e6 to e8, record r32), and s17 reads the same: still listed.
   * - D7
     - serious
     - With the logic's current counted (the clock tree, flip-flops and
       gates from the MBIST simulation's activity on the final netlist), the
       first MBIST pass draws 42.56 mA against 42.51 mA, 1.25 times the
       peak's core current (runs d8 and s12), where the SRAMs alone draw
       34.84 mA.
     - None in the layout: the current is set by the passes' split of the
       memories, which is RTL, and the RTL is frozen. Moving a law memory
       from the first pass to the second is the candidate fix for a later
       RTL change. Listed miss in ``signoff/pending``; the scaled static
       drop of the pass is 0.40%, against 2%.
     - the power integrity check with the MBIST passes
       (``make power-integrity`` on the derivative) and its fault target,
       on the release run s12. Release 2.1 moves ``law_east_low`` to the
       second pass in metal, which closes it (record r32, runs s16 and s17).
   * - D8
     - serious
     - Found by reasoning, measured by no check: at the project's
       electromigration model (1.25 times the average current C x 1.2 V x f
       on sign-off's slow extraction, against 60% of a single cut's limit,
       8.66 uA), clock nets outside the trunk need more than one via cut.
       From the wire capacitance alone on s12's extraction: the ADC clock
       mux's output ``u_core._0861_`` (234 fF at 50 MHz, about 2.0 times), the
       control branch's free clock net (157 fF at 100 MHz, about 2.7 times)
       and the law branches' nets (129 to 140 fF, about 2.2 to 2.4 times).
       Release 1.2's ADC clock mux output reads about 2.4 times (275 fF). The same
       holds in releases 1.0 to 1.2.
     - Not fixed. The electromigration check measures the grid and the
       trunk alone, and these nets' via cuts were not counted. The fix is a
       non-default rule with two cuts on every clock net whose current needs
       it, which the router did not apply to the trunk in run d9a, or more,
       smaller drivers.
     - the electromigration check now measures every clock net, via by via,
       on sign-off's slow extraction: release 2.0 has 266 clock net vias
       over the limit (worst 3.698, the free control branch's driver stack),
       release 1.2 202 (worst 4.522) and release 1.0 192, listed as known
       weaknesses of those frozen layouts. Release 2.1's arrays leave 76
       (runs e8, s16 and s17, records r32 and r33): still listed.
   * - D9
     - minor
     - Sign-off's antenna check read a ratio of 204.41 against 200 on the
       Metal3 wire into the west low law memory's ``A_ADDR[2]`` (run s10),
       where the router's own check found none.
     - The routed ECO places an antenna diode beside each memory pin that
       the settings list (``eco_antenna_pins``).
     - the antenna check of the release run s12; the router's check: 1
       violation before the ECO, 0 after (run d8's database).

Findings on release 2.1
-----------------------

Release 2.1 is a metal-only change on release 2.0's final database that closes
D7 and takes on D6 and D8. Its plan was read against the requirements alone,
and these findings changed it before any script was written. The runs named
are those of the run table (record r32).

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - serious
     - A new revision in ``ID`` (0xB640 + TAPS) needs a gate input on bit 6,
       since the constant is folded into the read logic, and firmware that
       tests for revision 3 would refuse the part. No release 2.0 part is
       ever built.
     - ``ID`` stays 0xB630 + TAPS, and firmware sees no difference.
     - the bench's register run on the patched RTL (bench 16 of 16,
       ``make bench-2v1``) and sign-off's bench, gate simulation and
       equivalence on the final netlist (run s16).
   * - F2
     - serious
     - Clock branch vias at 2.0 to 2.7 times a cut's budget cannot reach the
       limit with two cuts, and a driver's Metal1 pin may not hold three or
       four.
     - Arrays sized to each via's figure (trunk to 0.90, other clock nets to
       1.0) on the via's own point; a query lists the driver pins that cannot
       take their array, and those vias stay listed. Arrays moved along the
       pin or onto Metal1 over filler were joined by patches that sign-off's
       extraction does not read (run e7), so release 2.1 has none.
     - the array stage's driver pin list and report (runs e6 to e8), and the
       electromigration check on every clock net of s16's extraction.
   * - F3
     - serious
     - The model takes each via's current from the capacitance downstream of
       it, so two separate vias on the same wires each read the full current,
       and a trunk mended that way still reads 0.992 twice.
     - Arrays are credited by their cut area. Separate vias share no current
       in the check, which does not solve the split.
     - ``make electromigration-split-fault``: the worst trunk via as a
       two-cut array reads half its ratio, and as two separate one-cut vias
       each reads the full ratio and fails 0.90.
   * - F4
     - minor
     - A total-current margin bounds no single via or point of the grid: in
       the second pass three law memories draw about 9.3 mA each through
       their own supply vias, which the peak workload on lines 0 to 255
       never loads.
     - Each MBIST pass gets its own static solve, held to 2% per rail, and
       electromigration is judged on the functional workload, with MBIST's
       duty stated (about 0.2 ms at power-up or on request).
     - ``make power-integrity`` with release 2.1's passes on s16's views,
       and its two faults.
   * - F5
     - minor
     - Synthesis may merge law_east_low's access, compare or clock gate
       enables with law_west_low's; left behind, every good die would set
       ``MBIST_RESULT`` bit 9.
     - Every pin that depends on the pass is found by its function on release
       2.0's netlist and rewired; the ECO netlist is proved equal to the
       patched RTL. The query found the four access registers' D pins alone,
       with nothing merged, and one pin was rewired.
     - the ECO's plan (run e6); sign-off's equivalence of the final netlist
       with the synthesized patched RTL (s16); MBIST on the final netlist,
       clean and with each memory stuck alone (``make mbist-each``).
   * - F6
     - minor
     - A reset during MBIST drops ``BIST_EN`` in a cycle in which the
       memories under test are accessed, against their switch-over rule, in
       every release.
     - Kept as it is. The specification states it (Olifants-RBF interface,
       section Requests that meet, and the Resets table), and what the
       memories of the pass hold afterwards.
     - ``make mbist-reset`` on the final netlist: a reset in each pass shows
       exactly that pass's memories accessed as ``BIST_EN`` falls, and a
       whole run after it passes; the bench's reset in each pass.

Questions from the Olifants-RBF-512 tests
-----------------------------------------

Writing the derivative's tests and the new checks of release 1.2's bench
from the specification raised these.

- The first every-cycle ``irq`` check failed on release 1.2's RTL: ``irq``
  follows a write of ``IRQ_MASK`` one cycle after the write takes effect, and
  the specification had not fixed that cycle. The RTL of every release
  registers ``irq`` from the flags' next value and the mask as it stands. We
  stated that cycle in the specification (section Registers) rather than give
  the derivative another behaviour than release 1.2, and the checks now hold
  ``irq`` to the previous cycle's mask. A copy of the RTL whose ``irq``
  follows the mask in the same cycle fails them.
- The specification gives the last read of a law load as in slot L+1 but not
  its cycle, nor the delay of an access done at once. The probe bench takes
  the last read from the memory pins and the delay from an idle access.
- The split of MBIST's switch-over cycles between the two passes is not
  specified; the reset in each pass lands 4,500 cycles into it, well inside
  either reading.
- ``STATUS`` bit 4 has no stated rise cycle. The probe bench checks it from
  the access's arrival to the load's last read, and only on the RTL as
  written, since the mutant runs flatten it.
- Two mutants survive on the derivative's RTL, and no test kills them: the
  frame receiver's falling-edge register without its reset, which the first
  ``adc_clk`` falling edge rewrites before any word is accepted, and the lag
  carry held at 0, which at TAPS = 2 meets only a zero coefficient. The same
  two survive on the RTL of releases 1.0 to 1.2 (record r05).
