Olifants-RBF design review
==========================

The plan was read against the requirements alone, and each finding below comes
with the case that fails. Every finding led to a fix in the plan, and no
requirement was eased. The last column names the bench run, the sign-off check
or the project script that covers the finding, and the runs are those of the
run table.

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
     - scan shift script (``make scan-shift``) through all eight chains on the
       placed netlist, with the reset nets watched; the final netlist is
       still to come. Mode shift sets ``test_mode`` by case analysis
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
     - bench run test=resets (ADC reset alone, mid-traffic and swept over a
       FIFO transfer in 2 ns steps, SPI access and trigger after it)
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
       bound) and test=mbist (a firing right after MBIST), the wrapper
       assertion on the ports; gate simulation from random starts is still
       to run
   * - R4
     - serious
     - With the ADC clock 50 ppm off the core clock, one word too many arrives
       every 400 us and the 4-deep FIFO overflows within about 0.5 ms. A slow
       ADC underflows and a sum slot is skipped.
     - ``adc_clk`` must be frequency-locked to ``clk_core``/2 at any phase. The
       FIFO absorbs phase only, and sticky ``OVERFLOW`` and ``UNDERFLOW`` raise
       ``irq``.
     - bench runs test=phases (16 phases with jitter at fixed latency) and
       test=offset (2000 ppm either way raises the flags and ``irq``)
   * - R5
     - serious
     - In four chips, ``trig`` through a synchronizer on ``adc_clk``, the FIFO
       pointer crossing and the reset release each resolve on different edges,
       so about 1% of firings have one chip a sample (40 ns) apart.
     - ``trig`` is synchronized into the common ``clk_core`` and a firing starts
       at the next slot. The FIFO is read at a fixed slot with its read pointer
       a fixed distance behind after reset. The integration notes give the
       board timing under which the chips stay in lockstep.
     - bench runs test=phases (one trigger-to-sum count at every phase, and
       the decision point reported) and test=resets (``rst_n`` swept over
       40 ns)
   * - R6
     - serious
     - Output link setup closed only through the clock pad's slower falling
       edge. Pad edge mismatch, derates on about 4 ns of pad delay,
       uncertainty and skew used up the 1.0 ns, and at 45% duty the fast corner
       failed by about 0.1 ns.
     - Two delay cells in the forwarded-clock path, kept from optimization, and
       a 45 to 55% duty cycle that the constraints time. The plan budgets the
       window at slow and fast.
     - sign-off timing, mode func, ``out_*`` ports at slow and fast (run s2:
       slack met at every corner, one delay cell before each link pad)
   * - R7
     - serious
     - Ten output registers on one leaf exceed the fanout limit of 8, and the
       8 pF board load is above the output pads' Liberty capacitance limit, so
       the electrical check fails on all ten pads.
     - Two leaf nets from one parent mid-row, the 30 mA pad, and the ten pad
       pins listed as board-loaded macro pins with the reason.
     - sign-off electrical and clocks checks (run s2: both pass)
   * - R8
     - serious
     - The input pad delays a falling edge about 0.6 ns more than a rising one
       at slow, so the falling-edge capture registers fall outside the port
       skew window and miss hold by about 0.4 ns. An insertion cap of 1.5 ns
       does not hold across a 2.8 mm tree.
     - The falling-edge capture registers get their own branch, balanced into
       the window, with hold delay per edge. The plan budgets the window per
       edge in place of an insertion cap.
     - sign-off timing (clocks, port skew, hold) at slow and fast (run s1 failed
       port skew at 0.614 ns; run s2 passes with the falling-edge inverter at
       the ADC tree's root)
   * - R9
     - serious
     - Latency was counted to the launch of the first byte. The second byte,
       launched at edge 13, reached the pad at about 13.45 cycles.
     - Latency is counted to the last byte at the pad with the pad delay. The
       byte select sits in front of the pad register, so the last byte
       launches at edge 12.
     - every bench run checks each sum's bytes in their cycles, and the
       latency script (``make latency``) adds the slow-corner delays on the
       placed netlist (127.5 ns against 130); the routed netlist is still to
       come
   * - R10
     - serious
     - MISO moved after the synchronized falling edge, which took 34 to 39 ns
       of the 40 ns half period and left the master no setup time.
     - MISO moves after the synchronized rising edge, which leaves about 45 ns.
       The plan gives the budget.
     - bench run test=registers, with the master sampling at the latest point
       the interface allows
   * - R11
     - serious
     - The bands (70 + 220 + 240 + 336 um) overflowed the 862 um core before
       halos. A synthesized slice came to about 4,850 cells, so the chip is
       near 48,000 cells at TAPS 4 and the slice band would sit at 61 to 71%
       local density.
     - Core height from the band stack with halos, width from the synthesized
       area at 52%. TAPS is set at the first synthesis to come nearest the
       planned size.
     - the first-synthesis cell table and the TAPS choice (run r01), and the
       floorplan check in CI (utilization, bands, halos)
   * - R12
     - minor
     - The recursion path into B_ADDR carries the SRAM's address hold. An
       area-mapped build missed setup by 0.26 ns before hold cells and by 0.93
       ns after.
     - ``focal_law`` is synthesized for delay, and hold delay goes on the short
       inputs rather than at the SRAM pins.
     - sign-off timing after routing, slow and fast (runs s1 and s2: setup and
       hold met)
   * - R13
     - minor
     - Nine branch points on one clock net exceed fanout 8, and the clock pad's
       core output allows 0.51 pF against about 0.7 pF of trunk.
     - A root buffer after the pad, west and east trunks with their own
       drivers, via arrays at layer changes.
     - sign-off electrical on clock nets (run s2: pass), and the clock trunk
       EM script (``make electromigration``: fails, the trunk's layer changes
       are single cuts, listed in the pending list)
   * - R14
     - minor
     - The LEF via limit of 0.4 reads as 14 uA per 0.19 um cut under the LEF
       standard and as 0.4 mA per via in the process documents, 28 times apart,
       and the plan named neither.
     - The LEF standard's reading, mA per um of width for wires and mA per um2
       of cut for vias. Via arrays and the Metal5 pitch are sized to it.
     - the EM script on the sign-off current files (``make electromigration``,
       seen to fail on a raised segment current); it fails on the trunk vias
       and on rail via stacks at the west core edge, listed in the pending
       list
   * - R15
     - minor
     - Every core supply pad sat within 0.4 mm of a short end, so the middle of
       the core was 1.6 mm from all of them.
     - The north core supply pads move to the middle third of the north row,
       and the TopMetal2 straps are sized for the long-axis drop.
     - sign-off IR at the peak workload, fed only at the pads (run s2: 0.40%
       against 1.6%)
   * - R16
     - minor
     - A trigger during a firing, or just after its last read, re-presets the
       engines while the interpolator still uses them, and the outcome was not
       defined.
     - A trigger is accepted only when idle, and others set ``TRIG_IGNORED``.
       ``trig`` has 50 ns minimum high and low times, its edge history resets
       to 1, and ``LINE_PAIR`` and ``FIRE_LEN`` are latched at the accepted edge.
     - bench run test=collide (back-to-back and overlapping triggers, a
       trigger in each cycle of a law load, narrow pulses, ``trig`` held
       across each reset and MBIST)
   * - R17
     - serious
     - Only the last tree level saturated. A 4-tap interpolator has a
       worst-case gain of 1.25, so alternating full-scale input gives 2559 and
       wraps in 12 bits, in 1.4% of outputs under full-scale noise.
     - The coefficient generator asserts the worst-case gain, every stage is
       sized from it, and each stage rounds and then saturates where it
       narrows.
     - bench run test=ranges (alternating full scale at maximum weight). At
       TAPS = 2, the chosen size, the gain is 1 and no input reaches the
       16-bit range, so the saturation and the rounding from +32767.5 are
       tested only in the reference model's self-test (made at TAPS 4), not
       on the chip
   * - R18
     - serious
     - MBIST started at a random cycle breaks the macros' enable rule around a
       BIST_EN change. Law writes during MBIST were dropped silently, the FIFO
       overflowed during the run, and the laws were left as March data.
     - MBIST starts only when idle with a stepped switch-over. ADC words are
       taken and dropped, law writes and triggers are refused with flags, and
       the laws must be reloaded afterwards.
     - bench run test=mbist (start in each phase, during a firing, a law write
       and a trigger during the run), the wrapper assertion on the
       switch-over, and MBIST on the placed netlist (``make mbist``)
   * - R19
     - minor
     - A plain clock mux that switches ``test_mode`` between two running clocks
       can send a runt pulse into the ADC domain. A glitch-free mux would never
       switch when the tester gives no ``adc_clk``.
     - Plain mux, ``test_mode`` changes only while ``rst_n`` is low, a full
       reset follows, and ``scan_en`` is gated with ``test_mode``.
     - bench run test=testmode (entry and exit with ``adc_clk`` present and
       absent, then a reset and a firing)
   * - R20
     - minor
     - ``rst_n`` released in the middle of an SPI frame decodes the rest as a
       command. A law word written in parts gives a firing new delays with old
       parameters. An asynchronous clear of the ``out_clk`` divider cuts a
       pulse short.
     - The SPI slave arms only after it has seen ``spi_cs_n`` high, law words
       are written whole, and the interface states what the link pins do during
       reset and what survives a reset.
     - bench run test=registers (release at each bit of an SPI frame, reset
       one cycle after a law write), and the four-state reset check
       (``make reset-check``)

Second reading
--------------

A second reading of the fixed plan found three more faults.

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
     - bench run test=resets (ADC reset during a firing: slot timing kept,
       zero samples, ``UNDERFLOW``)
   * - S2
     - serious
     - Scan capture between the ADC and core clock trees was not timed,
       because the shift mode held ``scan_en`` at 1.
     - Shift-mode timing leaves ``scan_en`` free, so the capture paths are
       timed on ``scan_clk`` with no asynchronous exception.
     - sign-off timing in mode shift with ``scan_en`` free (runs s1 and s2: setup
       and hold met at slow and fast)
   * - S3
     - minor
     - A trigger and an MBIST start in the same cycle were both accepted.
     - The firing control decides both requests. The trigger wins and
       ``MBIST_REFUSED`` is set.
     - bench run test=collide (trigger against MBIST start at nine offsets,
       the same cycle included)
