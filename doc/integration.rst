Olifants-RBF integration notes
==============================

Olifants-RBF forms two receive lines from eight ADC channels and sends one
16-bit partial sum per line every four core cycles. An instrument uses four
chips and adds their sums in the host, without buffering, so the four chips
must run in lockstep. These notes cover the board and host side. Ports,
registers and their timing are in the Olifants-RBF interface, and the
derivations are in the Olifants-RBF plan.

Supplies and clocks
-------------------

The core runs from VDD and the pads from IOVDD. The timing corners span 1.08 to
1.32 V on VDD and 3.0 to 3.6 V on IOVDD. The output link draws about 24 mW from
IOVDD at full activity, which the pad ring carries apart from the core grid.

All four chips share ``clk_core`` (100 MHz, 45 to 55% duty) and one board
reference. Each chip's ``adc_clk`` must come from the same reference at
``clk_core``/2. Any fixed phase works for a single chip, but lockstep needs the
window below.

Power-up and reset
------------------

1. Hold ``rst_n`` low and ``test_mode`` at 0 while the supplies ramp.
2. Start both clocks, and keep ``rst_n`` low after both run for at least the
   minimum length in the interface, section Resets.
3. Release ``rst_n`` within the board window below.
4. Raise ``spi_cs_n`` before the first frame. The SPI slave arms only after it
   has seen ``spi_cs_n`` high.

``rst_n`` keeps the law memories, so laws loaded before a reset can be used
after it. ``CTRL.ADC_RESET`` resets the ADC receiver and the FIFO alone, and a
firing that runs through it writes 0 samples and sets ``UNDERFLOW``.

Lockstep of four chips
----------------------

Three decisions in each chip resolve on a clock edge, and they must resolve on
the same edge in all four:

- the release of the core reset, which starts the phase counter
- the accepted ``trig`` edge, which picks the first slot of a firing
- the FIFO's start-up decision, which fixes the slot in which each ADC word is
  read

The first two are sampled by ``clk_core`` in every chip. Across the corners the
sampling registers see the clock up to 3.5 ns after its rising edge at the pin,
so an input edge that reaches the pins between about 0.5 and 3.5 ns after that
edge may resolve a cycle apart in two chips. We therefore ask for this board
timing:

- ``trig`` and ``rst_n`` change 4 to 10 ns after a rising edge of ``clk_core`` at
  the pins of every chip. Launching them from board flip-flops on the falling
  edge of the reference meets this with up to 1 ns of board skew.
- ``adc_clk`` rises 3 to 8 ns after a rising edge of ``clk_core`` at the pins of
  every chip.

The ``adc_clk`` window keeps the FIFO's write pointer away from the edges on
which the core samples it, so the start-up decision after each reset is the
same in every chip. The window is the plan's estimate from clock latencies of
0.6 to 1.3 ns on ``adc_clk`` and 0.9 to 3.5 ns on ``clk_core``, and the routed
timing will narrow it.

Outside the window a chip may take its first ADC word one slot early or late.
That chip's sums are then one sample (40 ns) off for every firing until its next
reset, while the flags stay clear. The host can see it in a calibration firing
on a known reflector, where one chip's partial sum arrives one sample away from
the other three. Moving ``adc_clk`` into the window and resetting the chip (or
writing ``CTRL.ADC_RESET``) clears it.

Law loading
-----------

A law word is written whole. Write ``LAW_ADDR`` (element in bits 10:8, line in
7:0), ``LAW_DATA0`` to ``LAW_DATA3``, then ``COMMAND.LAW_WRITE``. Elements 0 to 3
go to the west law memory and 4 to 7 to the east one. At 12.5 MHz one word
takes six frames, about 12 us, and the full set of 8 x 256 words about 25 ms.

A write that meets the law load of a firing waits, with ``STATUS`` bit 4 set,
and the firing uses the old word. A write during a firing but outside its law
load takes effect from the next firing.

Firing
------

Set ``LINE_PAIR`` and ``FIRE_LEN`` and raise ``trig``. Both registers are latched
at the accepted edge. A trigger is accepted only while the chip is idle, and a
refused one sets ``TRIG_IGNORED``. The chip is busy until the last sum of a
firing has left, so the next trigger should follow no sooner than
``FIRE_LEN`` + 9 sample times (40 ns each) after the previous one.

MBIST
-----

Start MBIST by writing ``COMMAND.MBIST_START`` while the chip is idle. The run
takes about 103 us. ``STATUS`` bit 2 is set while it runs, and ``MBIST_DONE``, with ``MBIST_FAIL`` for any failure, can raise ``irq``.
``MBIST_RESULT`` then names each failed memory.

During the run ADC words are dropped, and law accesses and triggers are refused
(``LAW_REFUSED``, ``TRIG_IGNORED``). A start while the chip is busy sets
``MBIST_REFUSED``, and so does a start in the same cycle as an accepted trigger.
Every memory holds zeros afterwards, so all laws must be loaded again before
the next firing.

Output link at the receiver
---------------------------

The receiver captures each byte on the ``out_clk`` edge inside it, the high byte
on the rising edge and the low byte on the falling edge, with the setup and
hold of the interface, section Output link. ``out_frame`` marks the two bytes of
line 0. ``out_clk`` keeps running outside firings, while ``out_data`` and
``out_frame`` stay at 0. During reset ``out_clk`` stops low without a short
pulse and starts again after the release.

The link is timed with 8 pF on each of the ten pins. The pad delay changes by
about 0.1 ns per pF at the slow corner and the narrowest margin is about
0.25 ns, so the ten loads should match within 1 pF.

Test mode
---------

``test_mode`` may change only while ``rst_n`` is low. With ``test_mode`` at 1 the
chip has eight scan chains from ``adc_data[0..7]`` to ``out_data[0..7]``,
``scan_en`` selects shift, and the scan clock is applied on ``clk_core`` at up to
20 MHz. ``adc_clk`` is not used in test mode. To return to normal operation,
hold ``rst_n`` low, set ``test_mode`` to 0, and keep ``rst_n`` low for its
minimum length with both clocks running.

Hand-off views
--------------

``make views`` builds the views for chip integration from the routed design:

- GDS of the chip with seal ring and fill
- LEF abstract
- Liberty at the slow, typical and fast corners
- gate-level netlist
- SPEF at each corner
- SDC for the modes func and shift

The pad list is the pad table of the plan, section Floorplan. The IR and EM
reports at 1.25 times peak come with the sign-off run.
