Olifants-RBF integration notes
==============================

Olifants-RBF forms two receive lines from eight ADC channels and sends one
16-bit partial sum per line every four core cycles. An instrument uses four
chips and adds their sums in the host without buffering, so the four chips
must run in lockstep. These notes cover the board, the host and the tester.
Ports, registers and their timing are specified in the Olifants-RBF interface,
the pads and their bond pad centres are in the Olifants-RBF pad list, and the
derivations are in the Olifants-RBF plan.

These notes cover release 1.0, release 1.1, which adds ``ELEMENT_MASK``
(the Olifants-RBF interface, section Registers) as an ECO on release 1.0's
layout, and release 1.2, which changes how range events of dropped elements are
flagged, in metal alone on release 1.1's layout; where they differ, each is
given. Figures marked run s4 come from
the full sign-off run s4 of release 1.0 and the project's checks on its
layout. Run s5 rebuilt that layout from a clean checkout, and its final DEF and
synthesized netlist were byte for byte those of s4, so the s4 figures stand for
release 1.0; s5's own figures, recorded in ``runs/signoff.csv``, are the same.
Run s6 rebuilt release 1.0 once more from a clean checkout, and its sign-off
figures of release 1.0 lie within the record check's 2% of s5's. Figures of
release 1.1 come from run s6, the ``make signoff`` run that built and signed
off the first two releases. Figures of release 1.2 come from run s7, which
rebuilt all three from a clean checkout with the same figures for releases
1.0 and 1.1.

The derivative Olifants-RBF-512 has release 1.2's pads, pins and function with
law memories of 512 lines, and its pads are in the Olifants-RBF-512 pad list.
Its notes below give only where it differs. Release 2.0 is its layout of
commit 38e9b84, and its figures come from run s12, which run s13 repeated. The
open items of its sign-off are in the Olifants-RBF releases, section Open
items. Of its board figures only the lockstep zones are given here so far.
Release 2.1 changes release 2.0's layout in metal alone and moves one law
memory to the second MBIST pass (section Release 2.1).

Supplies
--------

The core runs from VDD and the pads from IOVDD. The timing corners span 1.08 to
1.32 V on VDD and 3.0 to 3.6 V on IOVDD. The supply current at the peak
workload (both lines active, full-scale noise on every channel, each delay
stepping every sample) is read at the typical corner (1.2 V, 3.3 V, 25 C):

============== ============= ============= ================== ======
rail           power (mW)    current (mA)  at 1.25 x peak     source
============== ============= ============= ================== ======
VDD and VSS    40.2          33.5          41.9 mA            run s4 (1.0)
IOVDD, IOVSS   34.7          10.5          13.1 mA            run s4 (1.0)
VDD and VSS    40.3          33.6          42.0 mA            run s6 (1.1)
IOVDD, IOVSS   34.7          10.5          13.1 mA            run s6 (1.1)
VDD and VSS    40.3          33.6          42.0 mA            run s7 (1.2)
IOVDD, IOVSS   34.7          10.5          13.1 mA            run s7 (1.2)
============== ============= ============= ================== ======

Both figures are estimates. The SRAM share of the core power (12.2 mW) rests
on the kit's typical SRAM Liberty, and the switching activity comes from a
simulation without cell delays, which leaves glitches out. The IOVDD current
counts all of the output pads' power on IOVDD at 3.3 V with 8 pF on every
output. The core grid is designed for 50 mA per rail. The static drop and the
electromigration figures at 1.25 times peak are in the Olifants-RBF power
integrity notes.

Power-up and reset
------------------

1. Hold ``rst_n`` low and ``test_mode`` at 0 while the supplies ramp.
2. Start ``clk_core`` and ``adc_clk``. ``out_clk`` is unknown until the first
   falling ``clk_core`` edge with ``rst_n`` low, and then stays low.
3. Keep ``rst_n`` low for at least the minimum length below with both clocks
   running, and release it in the lockstep window.
4. Raise ``spi_cs_n`` before the first frame. The SPI slave arms only after it
   has seen ``spi_cs_n`` high at the second rising ``clk_core`` edge after the
   release of the core reset or later (the fourth after ``rst_n`` rises).
5. Wait until ``STATUS`` bit 3 reads 0 (at most 100 ns after ``rst_n`` rises),
   then clear ``FLAGS``, because the first slots after a reset can set
   ``UNDERFLOW``.

================== ================================ ==========================================
reset              minimum length                   clears
================== ================================ ==========================================
``rst_n`` low      100 ns, both clocks running      every register, the link pins held at 0
``CTRL.ADC_RESET`` 100 ns (any SPI write is longer) ADC receiver and both FIFO sides
================== ================================ ==========================================

``rst_n`` keeps the memory contents, so laws loaded before a reset can be used
after it. A reset during MBIST is the exception, because it leaves the memories
that the run is accessing undefined (the Olifants-RBF interface, section
Requests that meet), and the laws are loaded again after it. A firing that runs
through ``ADC_RESET`` writes 0 samples and sets ``UNDERFLOW``.

Lockstep of four chips
----------------------

Three decisions in each chip resolve on a ``clk_core`` edge, and they must
resolve on the same edge in all four chips:

- the release of the core reset, which starts the phase counter
- the accepted ``trig`` edge, which picks the first slot of a firing
- the FIFO's read of the ADC write pointer, which fixes the slot in which each
  ADC word is read

The four chips share one ``clk_core`` (100 MHz, 45 to 55% duty), routed to
them with matched delays. ``adc_clk`` must come from the same reference at
exactly ``clk_core``/2, because the 4-deep FIFO absorbs phase only. The
windows below hold at each chip's own pins, so the board skew of ``clk_core``
between the chips and the fan-out skew of ``trig`` and ``rst_n`` both count
against them. Board flip-flops clocked on the falling edge of ``clk_core``,
one each for ``trig`` and ``rst_n``, with a clock-to-output delay of 1 to 3 ns,
land their edges inside the window.

An input that changes inside the sampling zone of its synchronizer may be
taken at either of two edges. A zone is counted from a rising ``clk_core``
edge at the pins and runs from the latest change that the first stage still
takes at that edge to the earliest change that it surely leaves for the next
one, with the stage's setup and hold (recovery and removal for ``rst_n``).
For ``adc_clk`` the change is the FIFO's Gray write pointer, which moves on
the rising edge and crosses from its register in the ADC domain to the core's
synchronizer. The zones come from ``make lockstep-windows`` on the final
layouts of releases 1.0 and 1.1 in run s6, of release 1.2 in run s7 and of Olifants-RBF-512 in run s12, which ``make signoff`` runs. It times each corner in a session of its own
on the extracted parasitics, with 5% derates and without clock uncertainty,
and it fails when a zone reaches into its board window. It must pass again
after any layout change.

================ ======= ============ ============ ============ ============ ================= =========== ======
input            release slow (ns)    typical (ns) fast (ns)    widest (ns)  board window (ns) margin (ns) source
================ ======= ============ ============ ============ ============ ================= =========== ======
``rst_n`` rising 1.0     0.86 to 1.35 0.55 to 0.85 0.37 to 0.56 0.37 to 1.35 changes 3 to 9    1.37        run s6
``trig`` rising  1.0     1.56 to 2.01 1.02 to 1.30 0.73 to 0.91 0.73 to 2.01 changes 3 to 9    0.99        run s6
``adc_clk`` rise 1.0     6.21 to 8.33 7.88 to 9.07 8.83 to 9.50 6.21 to 9.50 rises 1 to 5      1.21        run s6
``rst_n`` rising 1.1     0.88 to 1.36 0.55 to 0.85 0.37 to 0.57 0.37 to 1.36 changes 3 to 9    1.37        run s6
``trig`` rising  1.1     1.60 to 2.05 1.04 to 1.32 0.74 to 0.92 0.74 to 2.05 changes 3 to 9    0.95        run s6
``adc_clk`` rise 1.1     6.22 to 8.34 7.89 to 9.08 8.83 to 9.51 6.22 to 9.51 rises 1 to 5      1.22        run s6
``rst_n`` rising 1.2     0.88 to 1.36 0.55 to 0.86 0.37 to 0.57 0.37 to 1.36 changes 3 to 9    1.37        run s7
``trig`` rising  1.2     1.60 to 2.05 1.04 to 1.32 0.74 to 0.92 0.74 to 2.05 changes 3 to 9    0.95        run s7
``adc_clk`` rise 1.2     6.22 to 8.34 7.89 to 9.08 8.83 to 9.50 6.22 to 9.50 rises 1 to 5      1.22        run s7
``rst_n`` rising 512     1.73 to 2.11 1.09 to 1.33 0.74 to 0.90 0.74 to 2.11 changes 3 to 9    0.89        run s12
``trig`` rising  512     1.42 to 1.88 0.91 to 1.19 0.64 to 0.83 0.64 to 1.88 changes 3 to 9    1.12        run s12
``adc_clk`` rise 512     8.20 to 9.14 8.99 to 9.55 9.46 to 9.81 8.20 to 9.81 rises 1 to 5      1.19        run s12
================ ======= ============ ============ ============ ============ ================= =========== ======

The margin is the gap between the widest zone and the nearest edge of its
window, repeated every core period. In release 1.0 the ``rst_n`` zone ends
1.65 ns before its window opens and starts 1.37 ns after the previous one
closes. The ``trig`` zone ends 0.99 ns before its window opens, and the
``adc_clk`` zone starts 1.21 ns after its window closes and ends 1.50 ns before
the next one opens. Release 1.1 moves them by at most 0.04 ns (its ``trig``
zone ends 0.95 ns before the window), release 1.2 keeps the zones of release
1.1, and a board for all releases takes the smaller margins. In
Olifants-RBF-512 (release 512 in the table) the ``rst_n`` zone lies about
0.8 ns later than in release 1.0, because its reset path from the pin to the
first reset stage is shorter (0.65 to 0.72 ns at slow, against 1.51 to
1.67 ns), so the zone ends 0.89 ns before its window opens, and that is its
margin. A board that may carry any of the four takes 0.89 ns for ``rst_n``
and 0.95 ns for ``trig``.
These gaps are what the board skew may take. The Gray pointer crossing takes
1.39 to 2.65 ns at slow, 0.83 to 1.51 ns at typical and 0.53 to 0.90 ns at
fast in release 1.0 (1.39 to 2.68, 0.83 to 1.52 and 0.54 to 0.90 ns in 1.1), and it moves the ``adc_clk`` zone that much earlier than the insertion
delays alone would put it (the Olifants-RBF interface, section ADC link). A
divide-by-two flip-flop on the rising edge of ``clk_core`` meets the
``adc_clk`` window if its clock-to-output delay, board wire included, lies
between 1 and 5 ns.

A ``trig`` rise in its window is taken by the first synchronizer stage at the
next rising edge, and the chip decides it in the cycle that begins at the
second rising edge after the pin changed. Slot L, the first slot of the law
load, is the first slot that begins after the accepted edge. Output sample n of the
firing is read in slot L+4+n, and its four bytes are on the pins in slot L+7+n,
in every chip alike. ``trig`` must stay high and low for at least 50 ns each.

A chip whose ``adc_clk`` rises outside its window may take its first ADC word
one slot early or late. Its sums are then one sample (40 ns) off for every
firing until its next reset, and the flags stay clear. The host can see it in
a calibration firing on a known reflector, where one chip's partial sum
arrives one sample away from those of the other three. Moving ``adc_clk`` into
the window and resetting the chip (or writing ``CTRL.ADC_RESET``) clears it.
After ``UNDERFLOW`` outside a reset, write ``CTRL.ADC_RESET`` to 1 and then to
0 to bring the chip back into step. A
``rst_n`` release outside its window can shift that chip's phase counter by
one core cycle, and its bytes then leave one cycle (10 ns) apart from the
others.

Output link at the host
-----------------------

The host captures each byte on the ``out_clk`` edge inside it, the high byte on
the rising edge and the low byte on the falling edge, with 4.0 ns setup and
1.5 ns hold at the pins. ``out_frame`` is 1 on the two bytes of line 0.
``out_clk`` keeps running outside firings, while ``out_data`` and ``out_frame``
stay at 0. The link is timed with 8 pF on each of its ten pins:

========= ======= ================= ================= ================================ ======
corner    release setup slack (ns)  hold slack (ns)   data valid around the edge (ns)  source
========= ======= ================= ================= ================================ ======
slow      1.0     1.058             0.057             5.06 before, 1.56 after          run s4
typical   1.0     0.503             0.974             4.50 before, 2.47 after          run s4
fast      1.0     0.220             1.577             4.22 before, 3.08 after          run s4
slow      1.1     0.939             0.235             4.94 before, 1.74 after          run s6
typical   1.1     0.423             1.081             4.42 before, 2.58 after          run s6
fast      1.1     0.156             1.645             4.16 before, 3.15 after          run s6
slow      1.2     0.939             0.235             as release 1.1                   run s7
typical   1.2     0.423             1.081             as release 1.1                   run s7
fast      1.2     0.156             1.645             as release 1.1                   run s7
========= ======= ================= ================= ================================ ======

At slow the 30 mA pad's delay grows by about 0.1 ns per pF near 8 pF (the
slow timing view). In release 1.0 hold has only 0.057 ns at slow, so the ten
loads must match within 0.5 pF. Release 1.1 adds delay on the link's data so
that its hold at slow holds with the metal fill taken as grounded (record r25),
which leaves 0.235 ns of hold at slow and 0.156 ns of setup at fast without
fill, so there too the loads must match within about 1 pF.

Law loading and firing
----------------------

Write ``LAW_ADDR`` (element in bits 10:8, line in 7:0), ``LAW_DATA0`` to
``LAW_DATA3``, then ``COMMAND.LAW_WRITE``. Elements 0 to 3 go to the west law
memory and 4 to 7 to the east one. At 12.5 MHz one word takes six frames,
about 12 us, and the full set of 8 x 256 words about 25 ms. A write that meets
the law load of a firing waits, with ``STATUS`` bit 4 set, and the firing uses
the old word.

Set ``LINE_PAIR`` and ``FIRE_LEN`` (and in release 1.1 ``ELEMENT_MASK``, to
drop failed elements) and raise ``trig`` in all four chips. These registers
are latched at the accepted edge, so a write during a firing applies to the
next one. Read ``ID`` first: 0xB510 + TAPS is a release 1.0 part, which has no
``ELEMENT_MASK`` and sums every element, 0xB520 + TAPS is release 1.1, and
0xB530 + TAPS is release 1.2. On release 1.1 a dropped element's engines still
set ``RANGE`` and ``irq`` when its law words are out of range, so firmware
must keep those words in range or mask ``RANGE`` from ``irq``. Release 1.2
flags the range events of kept elements only, judged by the mask of their own
firing (the Olifants-RBF interface, section Range events). The chip is busy until the last sum
has left, so the next trigger should follow no sooner than ``FIRE_LEN`` + 9
sample times (40 ns each) after the previous one, or it is ignored and sets
``TRIG_IGNORED``.

Firmware for Olifants-RBF-512
-----------------------------

Olifants-RBF-512 keeps release 1.2's pads, clocks, schedule, latency, element
mask and range flag, and firmware written for release 1.2 runs on it for lines
0 to 255 unchanged. Four registers differ, each stated in the Olifants-RBF
interface, section Registers:

.. list-table::
   :header-rows: 1

   * - register
     - release 1.2
     - Olifants-RBF-512
   * - ``ID`` (0x00)
     - 0xB530 + TAPS, so 0xB532 at TAPS = 2
     - 0xB630 + TAPS, so 0xB632 at TAPS = 2 ([15:8] 0xB6, revision 3)
   * - ``LINE_PAIR`` (0x07)
     - [6:0], line pairs 0 to 127
     - [7:0], line pairs 0 to 255
   * - ``MBIST_RESULT`` (0x08)
     - [7:0] channel buffers, [8] west and [9] east law memory
     - [7:0] channel buffers, [8] west low, [9] east low, [10] west high and
       [11] east high law memory
   * - ``LAW_ADDR`` (0x09)
     - [10:8] element, [7:0] line
     - [10:8] element, [7:0] line, [11] line bit 8

Both parts are built with TAPS = 2 (the Olifants-RBF plan, section
Olifants-RBF-512, Outline). The revision in ``ID`` bits 7:4 stays 3, so
firmware that tests it before using ``ELEMENT_MASK`` or before relying on the
range flag of kept elements behaves as on release 1.2. Firmware that compares
the whole ``ID`` with 0xB532 must also accept 0xB632, and it tells the parts
apart by bits 15:8.

Laws. Line bit 8 and the element's side choose one of the four law memories,
and the address inside it is that of release 1.2 (the Olifants-RBF interface,
section Focal laws). Because the new line bit sits at ``LAW_ADDR`` bit 11, a
release 1.2 address such as 0x0105 (element 1, line 5) still reaches the same
word. A firing covers lines 2k and 2k+1 for ``LINE_PAIR`` = k, so it reads the
low memories for k up to 127 and the high ones from k = 128 on, and no pair
spans two memories (sections Focal laws and Requests that meet). The full set
of 8 x 512 words takes about 50 ms over SPI at 12.5 MHz.

Law access during a law load. Every ``LAW_WRITE`` or ``LAW_READ`` waits for a
running law load, whichever of the four memories it addresses, including a
memory that the load does not read (the Olifants-RBF interface, section
Requests that meet). From the cycle of the accepted trigger edge to the load's
last read in slot L+1, the access waits with ``STATUS`` bit 4 set and is done
in the first cycle after that read. From slot L+2 on it is done at once. So
laws of the idle half can be loaded between firings of the other half with
the same rule as in release 1.2, and a write to the idle half during a load
is delayed like any other.

MBIST. The run takes two passes, so that no more than ten memories are accessed
at once. In release 2.0 the first pass tests the eight channel buffers with the
low law pair and the second the high law pair (the Olifants-RBF interface,
section MBIST). Firmware that polls or times out on ``MBIST_DONE`` needs the
longer figures:

.. list-table::
   :header-rows: 1

   * - MBIST
     - release 1.2
     - Olifants-RBF-512
   * - run, from the second cycle after the cycle in which the ``COMMAND``
       write takes effect; the chip is busy from the cycle after that one to
       the run's last cycle
     - 10,250 cycles (102.5 us)
     - 20,490 cycles (204.9 us)
   * - ``MBIST_DONE`` and ``irq``, from the cycle of the starting write's 24th
       ``spi_sclk`` edge
     - 10,257 cycles
     - 20,497 cycles

The ``MBIST_DONE`` count may differ by the SPI synchronizer's cycle, as in
release 1.2. Through both passes a law access is refused and a trigger is
ignored. A completed run leaves zeros in every memory, so all 8 x 512 law words
must be loaded again.

A ``rst_n`` in either pass ends the run without ``MBIST_DONE``, and a later
``MBIST_START`` runs the whole test from its first pass (section Requests that
meet). The reset drops ``BIST_EN`` while the pass's memories are accessed, so
their contents are undefined afterwards. The memories of a finished pass hold
zeros, and those of a pass not yet begun keep their laws. Firmware that loads
all 8 x 512 law words again after such a reset, as after a completed run,
needs to know neither the pass nor the release. The channel buffers can be
ignored here, because they are written in every slot and a firing never uses a
sample from before its own sample 0.

Release 2.1
~~~~~~~~~~~

Release 2.1 moves the east low law memory from the first MBIST pass to the
second, which evens out the supply current of the two passes (the
Olifants-RBF interface, section MBIST):

.. list-table::
   :header-rows: 1

   * - release
     - first pass
     - second pass
     - memories accessed at once, at most
   * - 2.0
     - the eight channel buffers, west low, east low
     - west high, east high
     - 10
   * - 2.1
     - the eight channel buffers, west low
     - east low, west high, east high
     - 9

The run's length, the ``MBIST_RESULT`` bits and ``ID`` are those of release 2.0
(tables above), so firmware for release 2.0 runs on release 2.1 unchanged, and
``ID`` does not tell the two apart. They differ only in what a reset during
MBIST leaves. In release 2.1 a reset in the first pass leaves the words of the
west low law memory undefined (and those of the channel buffers, in the first
half of the pass), and a reset in the second pass those of the other three law
memories. Firmware that loads every law word again after such a reset, as
above, sees no difference.

Release 2.1 differs from release 2.0 in metal alone, so its pads, pins and bond
pad centres are those of release 2.0 (the Olifants-RBF-512 pad list), and
``make r21-pad-list-check`` finds that list in release 2.1's final database.
Its registers are release 2.0's as well. Some of its clock nets' vias, the
trunk's among them, become multi-cut arrays, which changes no function. Its
lockstep zones in run s16 lie within 0.01 ns of release 2.0's (``rst_n`` 1.72
to 2.11 ns at slow, margins 0.89, 1.12 and 1.20 ns for ``rst_n``, ``trig`` and
``adc_clk``), and its read latency (128.31 ns) and clock tree (3.015 ns
insertion) are release 2.0's, so a board designed to release 2.0's figures
(section Lockstep of four chips) serves release 2.1.

Test
----

``test_mode`` may change only while ``rst_n`` is low. In test mode the ADC
flops are clocked from the ``clk_core`` pad and ``adc_clk`` is unused.

================ ============== ===================== =====================
pin              function       scan shift            scan capture
================ ============== ===================== =====================
``test_mode``    0              1                     1
``scan_en``      0              1                     0
``clk_core``     100 MHz        scan clock, 20 MHz    scan clock, 20 MHz
``rst_n``        reset          1                     1
``adc_data[i]``  ADC data       scan-in of chain i    held
``out_data[i]``  link data      scan-out of chain i   not strobed
``adc_clk``      50 MHz         unused                unused
================ ============== ===================== =====================

Chain i (0 to 7) runs from ``adc_data[i]`` to ``out_data[i]``. The tester
drives its inputs 5 to 15 ns after the rising scan clock edge and strobes the
outputs 10 ns before the next rising edge (the Olifants-RBF plan, section Scan
shift). While ``test_mode`` is 1, ``rst_n`` reaches every flop directly, so it
must stay high through shift and capture.

Scan procedure:

1. Hold ``rst_n`` low, set ``test_mode`` to 1, then raise ``rst_n``.
2. Set ``scan_en`` to 1 and shift as many cycles as the longest chain has
   flops, which loads every chain and unloads the previous pattern: 527 in
   release 1.0 (eight chains of 527, run s4), 537 in release 1.1 (chains of
   528 to 537, run s6; the shorter chains take leading don't-care bits).
3. Set ``scan_en`` to 0 for the capture cycles, then shift again.
4. To return to normal operation, hold ``rst_n`` low, set ``test_mode`` to 0
   and keep ``rst_n`` low for its minimum length with both clocks running.

One pattern takes 527 shift cycles (release 1.1: 537) and its capture, about
26.4 us (26.9 us) at 20 MHz. The project's scan shift check passes a flush and
a walking one through all eight chains in 1,099 cycles (run s4) and, in
release 1.1, 1,115 cycles (run s6).

MBIST runs in normal operation, with ``test_mode`` at 0. Write
``COMMAND.MBIST_START`` while the chip is idle. The run takes 10,250 core
cycles (102.5 us) from the second cycle after the one in which the write takes
effect, the chip is busy from the cycle after that one to the run's last cycle,
and ``MBIST_DONE`` and ``irq`` rise 10,257 cycles after the
cycle of the 24th ``spi_sclk`` edge of the starting write, give or take the SPI
synchronizer's cycle (run s4 read 10,256). ``STATUS`` bit 2 is 1 while it runs.
``MBIST_RESULT`` then names each failed memory, and ``MBIST_FAIL`` is set for
any failure. ADC words are dropped during the run, law accesses and triggers
are refused, and every memory holds zeros afterwards, so the laws must be
loaded again before the next firing. Olifants-RBF-512 runs longer, in two
passes (section Firmware for Olifants-RBF-512).

Hand-off views
--------------

``make views`` builds the views of release 1.0 from its final layout database
into ``build/views``, and ``make r11-views`` those of release 1.1 into
``build/r11/views``. Each runs the flow first where the layout is missing or
out of date.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``olifants.gds``
     - the chip with seal ring and Activ, GatPoly and metal fill
   * - ``olifants.lef``
     - abstract of the 4,450 x 1,610 um die, with pins on the 66 bond pads
       (TopMetal2) and obstructions on every layer
   * - ``olifants_slow.lib``, ``olifants_typ.lib``, ``olifants_fast.lib``
     - timing model of mode func at one corner each: 1.08 V and 125 C, 1.2 V
       and 25 C, 1.32 V and -40 C (the SRAMs' fast view at -55 C)
   * - ``olifants.v``
     - final netlist without supplies and without physical-only cells (fill,
       pad fillers, corners, bond pads)
   * - ``olifants_physical.v``
     - final netlist of every cell, with supply connections
   * - ``olifants_slow.spef``, ``olifants_typ.spef``, ``olifants_fast.spef``
     - parasitics of the final layout at the slow (capacitance times 1.12),
       typical and fast (times 0.88) extraction corners
   * - ``func.sdc``, ``shift.sdc``, ``clear_arcs_func.sdc``,
       ``clear_arcs_shift.sdc``
     - constraints of both modes, as signed off; each clear-arc file is read
       after its mode's file
   * - ``pad_list.rst``
     - the Olifants-RBF pad list

Each timing model is written in a session of its own with only its corner's
libraries loaded, from the functional constraints without the board driver,
which the model would otherwise count into every arc from an input. The
models hold arcs and checks only, so the constraints remain the reference for
the asynchronous bounds on ``spi_miso``, ``irq``, ``trig`` and ``rst_n``. Their
voltage map gives IOVDD the core voltage of the corner, while the pad delays
in them are those of the kit's I/O Liberty at 3.0, 3.3 and 3.6 V. The kit's
extraction rules hold one model, so the layout is extracted once and the slow
and fast files state the capacitance in a unit of 1.12 and 0.88 pF, as the
sign-off timing scales it.

``make pad-list`` writes the pad list from the final database, and
``make pad-list-check`` fails if the committed list differs from it.
