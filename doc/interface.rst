Olifants-RBF interface
======================

Olifants-RBF takes eight ADC channels on a DDR link, forms two receive lines
per firing, and sends one 16-bit partial sum per line every four core cycles
on a byte-wide DDR link. An SPI slave loads the focal laws and the registers.
This note fixes what is seen at the pads and in the registers. The derivations
behind the numbers are in the plan.

It describes release 1.2. Release 1.1 differs only in ``FLAGS.RANGE`` and
``ID``: its range events set ``RANGE`` whether their element is dropped or
kept, and its ``ID`` reads 0xB520 + TAPS. Release 1.0 differs from release 1.1
only in two registers: it has no ``ELEMENT_MASK`` (address 0x12 reads 0 and
ignores writes, and every element is summed), and its ``ID`` reads
0xB510 + TAPS.

Olifants-RBF-512 is a derivative of release 1.2 whose law memories hold 512
lines in place of 256. Its pads, clocks, schedule, latency, element mask and
range flag are those of release 1.2. Where it differs, the difference is
stated in place, under the name Olifants-RBF-512: the law memories and their
addresses, ``LINE_PAIR``, ``LAW_ADDR``, ``MBIST_RESULT``, ``ID`` and MBIST.
This note describes release 2.0 of Olifants-RBF-512 and, where they differ,
release 2.1. The two differ only in which memories each MBIST pass tests, and
so in which memories a reset during MBIST leaves undefined (section MBIST).

Ports
-----

All signal pads are 3.3 V I/O cells of the kit. Inputs use the plain input
pad. Outputs use the 30 mA pad on the output link and the 16 mA pad elsewhere.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - edge
     - clock
     - function
   * - ``adc_clk``
     - in
     - south
     - own
     - ADC link clock, 50 MHz, frequency-locked to ``clk_core``/2, duty cycle
       50% (timed with 0.6 ns of setup uncertainty and no other duty allowance)
   * - ``adc_frame``
     - in
     - south
     - ``adc_clk``, both edges
     - word frame, 1 on the first two edges of each word
   * - ``adc_data[23:0]``
     - in
     - south
     - ``adc_clk``, both edges
     - channel c on bits 3c+2..3c; scan-in of chain i on ``adc_data[i]``
   * - ``out_frame``
     - out
     - south
     - ``out_clk``, both edges
     - 1 on the two bytes of each line-0 sum
   * - ``out_clk``
     - out
     - south
     - ``clk_core``/2
     - forwarded clock, centred in each byte
   * - ``out_data[7:0]``
     - out
     - south
     - ``out_clk``, both edges
     - sum bytes; scan-out of chain i on ``out_data[i]``
   * - ``test_mode``
     - in
     - west
     - static
     - 1 selects scan and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - west
     - ``clk_core``
     - scan shift enable, used only while ``test_mode`` is 1
   * - ``spi_sclk``
     - in
     - north
     - async
     - SPI clock, at most 12.5 MHz, mode 0
   * - ``spi_cs_n``
     - in
     - north
     - async
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - north
     - async
     - SPI data in
   * - ``clk_core``
     - in
     - north
     - own
     - core clock, 100 MHz, duty cycle 45 to 55%; scan clock in test mode
   * - ``spi_miso``
     - out
     - north
     - async
     - SPI data out, driven only while ``spi_cs_n`` is low
   * - ``trig``
     - in
     - north
     - async
     - firing trigger, rising edge; high and low for at least 50 ns each
   * - ``rst_n``
     - in
     - north
     - async
     - chip reset, active low
   * - ``irq``
     - out
     - north
     - ``clk_core``
     - 1 while any flag that ``IRQ_MASK`` enables is set

The pad order of every edge, supply pads included, is in the plan. Every
input is driven by a board driver of the strength of the kit's
``sg13g2_buf_4`` for timing. Every output drives 8 pF on the board, which
with the pad's own pin stays inside the range of the output pads' delay
tables (10 pF).

Core schedule
-------------

A two-bit phase counter runs from the release of the core reset, one step per
``clk_core`` cycle. Four cycles, phases 0 to 3, form one slot, and one slot is
one sample time (40 ns).

.. list-table::
   :header-rows: 1

   * - phase
     - channel buffer port A
     - channel buffer port B
     - other
   * - 0
     - idle
     - read for line 0
     - FIFO word taken
   * - 1
     - write of the slot's sample
     - idle
     -
   * - 2
     - idle
     - read for line 1
     -
   * - 3
     - idle
     - idle
     -

Port A and port B of a channel buffer therefore never meet in one cycle, and
the order of a write and a read of one address is fixed by the phases.

ADC link
--------

Each channel sends one 12-bit two's-complement sample every two ``adc_clk``
cycles, three bits on each edge, most significant bits first. The four edges
of a word are called r0, f0, r1 and f1 (rising, falling, rising, falling).

.. list-table::
   :header-rows: 1

   * - edge
     - ``adc_frame``
     - ``adc_data[3c+2]``
     - ``adc_data[3c+1]``
     - ``adc_data[3c]``
   * - r0
     - 1
     - bit 11
     - bit 10
     - bit 9
   * - f0
     - 1
     - bit 8
     - bit 7
     - bit 6
   * - r1
     - 0
     - bit 5
     - bit 4
     - bit 3
   * - f1
     - 0
     - bit 2
     - bit 1
     - bit 0

Data and frame change 1.0 to 4.5 ns after each edge at the pins and are
captured on the opposite edge inside the chip. The receiver aligns to the
frame: a word starts where ``adc_frame`` is 1 at a rising-edge launch (r0) and
was 0 at the falling-edge launch before it. A 1 after a 0 at a falling-edge
launch does not start a word. The eight channel words of one frame enter the
4-deep sample FIFO as one entry, at the second rising ``adc_clk`` edge after
their f1 edge.

``adc_clk`` must be frequency-locked to ``clk_core``/2. The FIFO absorbs only
phase. After each reset the write side accepts words only once the release of
the read side has passed a two-flop synchronizer into the ADC domain, and
words that complete earlier are dropped without a flag. The read side takes
its first word at the first phase 0 that starts at least two cycles after
that word became visible to it, and from then on one word at phase 0 of every
slot. So the word taken in the slot whose phase 0 starts at the rising
``clk_core`` edge T is the word whose f1 edge lies in (T - 100 ns, T - 60 ns]
at the clock pins, at start-up and in steady state. The delays inside the chip
move both ends of that window earlier, and where the f1 edge lies 0.50 to
3.79 ns before either end (the widest over the corners) the synchronizer
decides, and either word can be taken. That band counts the difference of the
two clocks' insertion delays, the synchronizer's setup and hold, and the
crossing of the Gray write pointer from its register in the ADC domain to the
core's synchronizer, which takes up to 2.65 ns at slow. It is the ``adc_clk``
sampling zone of the Olifants-RBF integration notes, section Lockstep of four
chips, counted back from the next rising ``clk_core`` edge, and those notes
give it by corner.
Once chosen, the distance holds while the f1 edge drifts within
(T - 140 ns, T - 40 ns). After a slot without a word outside a reset, later
words can be taken one slot earlier than the start-up rule gives, until
``ADC_RESET`` or ``rst_n`` restores the start-up distance.

Once the FIFO has delivered its first word after a reset, a slot in which it
is empty sets ``UNDERFLOW``. During a firing a slot without a word also sets
it before that first word and while the ADC domain is in reset. A completed
word that finds four words written and not yet seen as read by the write side
is dropped and sets ``OVERFLOW``.

Focal laws
----------

Two single-port 1024 x 64 law memories hold one 64-bit law word for each
element e (0 to 7, equal to the ADC channel) and each line l (0 to 255). The
west memory holds elements 0 to 3, the east memory elements 4 to 7, each at
address {l[7:0], e[1:0]}.

Olifants-RBF-512 has four such memories for lines 0 to 511. Line bit 8 and
the side choose the memory, and the address inside it is {l[7:0], e[1:0]} as
before:

.. list-table::
   :header-rows: 1

   * - memory
     - elements
     - lines
     - ``MBIST_RESULT`` bit
   * - west low
     - 0 to 3
     - 0 to 255
     - 8
   * - east low
     - 4 to 7
     - 0 to 255
     - 9
   * - west high
     - 0 to 3
     - 256 to 511
     - 10
   * - east high
     - 4 to 7
     - 256 to 511
     - 11

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 63:51
     - ``TAU0``
     - unsigned, 9 integer and 4 fraction bits, in samples
   * - 50:31
     - ``PD``
     - signed, preset of the decision variable
   * - 30:11
     - ``PK``
     - signed, preset of the increment
   * - 10:0
     - ``W``
     - unsigned, 1 integer and 10 fraction bits, apodization weight

A firing covers lines 2k and 2k+1, where k is the ``LINE_PAIR`` register
(0 to 127, and 0 to 255 on Olifants-RBF-512). Line 0 of the firing is line
2k, line 1 is line 2k+1. Both lines of a pair share line bit 8, which is bit 7
of k, so on Olifants-RBF-512 a firing reads the west and east memories of one
half: the low pair for k up to 127, the high pair from k = 128 on.
An SPI law access on Olifants-RBF-512 goes to the memory of its element and of
``LAW_ADDR`` bit 11. The two memories that no access addresses are not
enabled.

Delay recursion
---------------

Each element has one engine per line. The engine holds ``tau`` (13 bits,
unsigned, in sixteenths of a sample), the decision variable ``d`` (22 bits,
signed) and the increment ``k`` (20 bits, signed). The law load presets them:

- ``tau = min(max(TAU0, TAU_MIN), TAU_MAX)``, and the engine makes a range
  event if the clamp changed the value
- ``d = PD`` and ``k = PK``, sign-extended

with ``TAU_MIN = 32`` (2.0 samples) and ``TAU_MAX = 16 * (512 - TAPS) + 15``.

In the engine's read cycle of output sample n (n = 0, 1, ...), all from the
registers of the previous sample:

- ``e = d + k`` (23 bits, exact)
- ``adv = (e >= 0)``
- ``tau_n = tau + 1`` if ``adv`` and ``tau < TAU_MAX``, else ``tau``; the
  engine makes a range event if ``adv`` and ``tau = TAU_MAX``
- ``d_n = e - 2^19`` if ``adv``, else ``max(e, -2^21)``
- ``k_n = k - 1`` if ``adv``, else ``k``

So the first output sample already uses one step (``tau_0`` is ``TAU0`` plus
``adv``), and ``tau`` advances by at most one sixteenth per output sample. ``d``
stays below 2^19. An advance needs ``k >= -d``, so ``k`` never falls below
-2^19 and always fits its 20 bits.

A range event is judged as section Range events describes and changes nothing
else in the engine: the engine goes on with the clamped ``tau``.

The newest tap of output sample n is sample ``m_n = n - (tau_n >> 4)`` of the
firing, and the fractional phase is ``f_n = tau_n & 15``. The read address on
port B is the write address of sample n less ``tau_n >> 4``, modulo 512. The
bounds on ``tau`` keep the newest tap at least 2 samples behind the sample
written in the same slot and the oldest tap at most 511 behind it.

Interpolation, apodization and sums
-----------------------------------

The window of output sample n holds the samples ``m_n - j`` for
``j = 0 .. TAPS-1`` (j = 0 is the newest). A tap whose sample index is below 0
reads as 0, so a firing never sees data from before its own sample 0. Port B
reads the word of sample ``m_n`` for every output sample of each line. The
window takes it only when ``m_n = m_(n-1) + 1``, and takes 0 when ``m_n < 0``.
The law load clears the windows and reads nothing from the buffers, because
every tap of output sample 0 lies before sample 0 of the firing.

A buffer word holds the sample in bits 11:0 and 0 in bits 15:12. The write
address resets to 0 with the core reset and steps at every slot boundary,
MBIST included, and functional writes are off during MBIST.

The interpolator is a TAPS-point Lagrange filter sampled at 16 phases. The
coefficient ``c[f][j]`` is the Lagrange basis polynomial of node j (nodes
0 .. TAPS-1) at ``x = (TAPS - 2) / 2 + f / 16``, scaled by 1024, rounded to the
nearest integer (exact halves upwards, which happens only at TAPS = 5), and
then the largest coefficient of each phase (the lower tap index of a tie) is
adjusted so that the phase sums to exactly 1024. The table is 12-bit signed and is
generated by ``model/coefficients.py``, which also asserts the worst-case gain
(``max over f of sum over j of |c[f][j]| / 1024``: 1, 1.25, 1.25, 1.390625
and 1.390625 for TAPS = 2 to 6). The
interpolation point lies ``(TAPS - 2) / 2`` samples behind the newest tap, a
fixed group delay that the laws include.

For element e and line l of output sample n, with ``floor`` the largest
integer not above its argument:

- interpolator: ``y = floor((sum_j c[f][j] * x[j] + 512) / 1024)``, 13 bits
- apodizer: ``a = floor((y * W + 256) / 512)``, 16 bits
- mask: ``b = 0`` if element e is dropped in this firing, else ``b = a``
- adder tree: ``s = sat16(floor((b_0 + ... + b_7 + 1) / 2))``

Element e is dropped in a firing when bit e of ``ELEMENT_MASK`` was 1 at the
firing's accepted trigger edge. A dropped element adds 0 to both lines' sums in
every output sample of the firing, and its engines, windows and law words run
as usual, but its range events set no flag (section Range events). With all
eight elements dropped every sum is 0.

``sat16`` clamps to the 16-bit two's-complement range. Every stage rounds half
up. The worst-case gain is below 2 at every accepted TAPS (at most 89/64), so
the interpolator and the apodizer are sized never to overflow, and only the
adder tree narrows and saturates. At full scale and ``W = 2047`` the sum
saturates without a wrap, and ``a_0 + ... + a_7 = 65535`` (a true sum of
+32767.5) gives +32767. At TAPS = 2 the gain is 1 and the sum cannot reach
the 16-bit range.

Range events
------------

A range event belongs to the firing whose law load or output sample made it:
a clamp belongs to the law load's preset, and a step at ``TAU_MAX`` to the
output sample whose read cycle it is. The event's cycle is the preset of the
engine, cycle 2 + 4l + (e mod 4) of the law load for line l of element e
(counting from 0 at the first cycle of slot L), or the read cycle of the
output sample, phase 0 for line 0 and phase 2 for line 1. Both engines of
element e are judged by bit e of the mask that was latched at that firing's
accepted trigger edge (section Firing sequence):

- element e kept (bit e was 0): ``FLAGS.RANGE`` reads 1 from the second cycle
  after the event's cycle, and ``irq``, which follows ``FLAGS`` and
  ``IRQ_MASK`` alone, rises in that cycle too if ``IRQ_MASK`` bit 1 is 1;
- element e dropped (bit e was 1): the event sets nothing, neither
  ``FLAGS.RANGE`` nor ``irq``. A ``RANGE`` already set stays set.

Only the mask latched for the event's own firing counts. The presets come in
slots L to L+3, after the accepted edge, and the last step comes in the read
cycle of output sample ``FIRE_LEN``-1. The chip stays busy for the four slots
after that sample's slot (after slot L+3 when ``FIRE_LEN`` = 0), so no trigger
can be accepted, and no new mask latched, until every range event of the
firing has been judged. A reset clears the latched mask with
``ELEMENT_MASK``. A write to
``ELEMENT_MASK`` during a firing, and a trigger that is ignored, leave the
judgement of that firing's events as it is. A firing with ``FIRE_LEN`` = 0 has
presets and no steps. Law accesses (``LAW_WRITE``, ``LAW_READ``), MBIST and
idle cycles make no range events.

A release 1.1 part sets ``RANGE`` for every range event, dropped element or
not. Firmware tells the two apart by ``ID`` bits 7:4 (3 or more: a dropped
element's events are not flagged).

Output link
-----------

Each output sample of a firing leaves as four bytes in four consecutive core
cycles: line 0 high byte, line 0 low byte, line 1 high byte, line 1 low byte.
``out_frame`` is 1 on the two bytes of line 0 and 0 on those of line 1. Outside
a firing, ``out_data`` and ``out_frame`` are 0.

Bytes change on rising ``clk_core`` edges. ``out_clk`` toggles on falling
edges, delayed by a fixed delay line of about 1 ns. It rises in each high byte
and falls in each low byte, and keeps running outside firings. The receiver
captures each byte on the ``out_clk`` edge inside it, with 4.0 ns setup and
1.5 ns hold at the pins.

Latency
-------

Edge 0 is the rising edge of ``clk_core`` that clocks a line's read address
into port B. The high byte of that line's sum is launched at edge 11 and the
low byte at edge 12. Both lines and every firing have the same latency. The
last byte is valid at the pad at most 13 core cycles after edge 0, pad delay
at 8 pF and the slow corner included.

Firing sequence
---------------

``trig`` passes a two-flop synchronizer into ``clk_core``. A rise at the pin is
decided in the cycle that begins at the second rising ``clk_core`` edge after
it (within the synchronizer's window around that edge, either of two
neighbouring cycles). A pulse that spans one rising edge can be seen, and a
pulse of at least 50 ns always is. The edge detector's history resets to 1,
so a ``trig`` held high through a reset starts nothing. A rise that reaches
the first synchronizer stage no later than the first rising ``clk_core`` edge
after the release of the core reset counts as held high through the reset: it
starts nothing and sets no flag.
A rising edge is accepted only if the chip is idle: no firing, law load or
MBIST, and the ADC domain not in reset. Otherwise it is ignored and sets
``TRIG_IGNORED``. While the core is in reset a rise does nothing.

At an accepted edge ``LINE_PAIR``, ``FIRE_LEN`` and ``ELEMENT_MASK`` are
latched: the firing uses the values that the registers hold in the cycle of the
accepted edge, and a write that takes effect at the rising edge that ends that
cycle applies to the next firing. The law load
takes the four slots after the next slot boundary (slot L is the first slot
that begins after the accepted edge, and the load runs in slots L to L+3). It
reads eight words of each law memory (on Olifants-RBF-512, of the west and
east memories of the pair that bit 7 of the latched ``LINE_PAIR`` chooses),
presets the eight engines of that memory's half of the chip, and clears the tap windows. Slot L+4 is output sample 0, whose
sample is sample 0 of the firing, the word that the FIFO delivers in that slot.
Output samples 0 to ``FIRE_LEN``-1 follow in consecutive slots. The chip is
busy from the accepted edge to the end of slot L + 4 + ``FIRE_LEN`` + 3, so
the last sum has left before another trigger is accepted.

The channel buffers are written in every slot, firing or not. A slot whose
FIFO word is missing writes 0, so read and write positions stay aligned
through an ADC-domain reset. The sample written in the first phase 1 at or
after the cycle in which a write that sets ``ADC_RESET`` takes effect is 0, and
during a firing ``UNDERFLOW`` is set from the first slot whose phase 0 is at or
after that cycle. ``STATUS`` bit 3 is 1 from the assertion of
``rst_n`` or ``ADC_RESET`` until both FIFO sides are released and the write
side's release has been synchronized into ``clk_core``, and triggers are
ignored while it is 1. It falls at most 100 ns after ``rst_n`` rises or after
the 24th ``spi_sclk`` edge of the write that clears ``ADC_RESET``. Because the
FIFO delivers no word before its start-up, the slots of a law load or a
firing that follow a reset can set ``UNDERFLOW`` although no sample of the
firing is missing, and the host should clear ``FLAGS`` after each reset.

SPI
---

SPI is mode 0 and is sampled by ``clk_core`` through two-flop synchronizers.
One frame is 24 bits while ``spi_cs_n`` is low: a read bit (1 reads), a 7-bit
register address and 16 data bits, each most significant bit first. The slave
samples ``spi_mosi`` at synchronized rising edges of ``spi_sclk``. It moves
``spi_miso`` just after each synchronized rising edge, so the master samples
data bit 15 of a read at the ninth rising edge and bit 0 at the 24th.
``spi_miso`` is 0 before the data bits and the pad is off while ``spi_cs_n`` is
high. A write takes effect after the 24th rising edge. A frame cut short by
``spi_cs_n`` does nothing, and bits after the 24th are ignored. After a reset
the slave arms only once it has seen ``spi_cs_n`` high: a frame is taken if
``spi_cs_n`` is still high at the second rising ``clk_core`` edge after the
release of the core reset (the fourth after ``rst_n`` rises at the pin), so a
reset released in the middle of a frame ignores the rest of that frame. SPI
clock high and low times must each be at least 40 ns, and ``spi_cs_n`` must be
high for at least 80 ns between frames. ``spi_cs_n`` must fall at least 40 ns
before the first rising ``spi_sclk`` edge of a frame and rise at least 40 ns
after its last rising edge.

Registers
---------

Unused bits read 0 and writes to them are ignored. A read of an unused address
returns 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``ID``
     - RO
     - 0xB530 + TAPS
     - [15:8] 0xB5, [7:4] revision (1 in release 1.0, 2 in release 1.1,
       3 in release 1.2), [3:0] TAPS; Olifants-RBF-512 reads 0xB630 + TAPS,
       [15:8] 0xB6 and revision 3
   * - 0x01
     - ``CTRL``
     - RW
     - 0x0000
     - [0] ``ADC_RESET``: 1 holds the ADC domain and both sides of the FIFO in reset
   * - 0x02
     - ``COMMAND``
     - WO
     - 
     - [0] ``MBIST_START``, [1] ``LAW_WRITE``, [2] ``LAW_READ``; writing 1 requests
       the action, reads return 0
   * - 0x03
     - ``STATUS``
     - RO
     - 
     - [0] firing, [1] law load, [2] MBIST running, [3] ADC domain in reset,
       [4] law write pending
   * - 0x04
     - ``FLAGS``
     - RW1C
     - 0x0000
     - sticky: [0] ``TRIG_IGNORED``, [1] ``RANGE`` (a range event of an
       element kept in its firing), [2] ``OVERFLOW``,
       [3] ``UNDERFLOW``, [4] ``LAW_REFUSED``, [5] ``MBIST_REFUSED``,
       [6] ``MBIST_DONE``, [7] ``MBIST_FAIL``
   * - 0x05
     - ``IRQ_MASK``
     - RW
     - 0x00FF
     - [7:0] enables each flag onto ``irq``
   * - 0x06
     - ``FIRE_LEN``
     - RW
     - 0x0200
     - [11:0] output samples per line of a firing
   * - 0x07
     - ``LINE_PAIR``
     - RW
     - 0x0000
     - [6:0] k, the firing covers lines 2k and 2k+1; [7:0] on
       Olifants-RBF-512
   * - 0x08
     - ``MBIST_RESULT``
     - RO
     - 0x0000
     - [7:0] channel buffers 0 to 7 failed, [8] west law memory, [9] east law
       memory; on Olifants-RBF-512 [8] west low, [9] east low, [10] west high,
       [11] east high
   * - 0x09
     - ``LAW_ADDR``
     - RW
     - 0x0000
     - [10:8] element, [7:0] line; on Olifants-RBF-512 also [11] line bit 8,
       so that lines 0 to 255 keep their addresses
   * - 0x0A to 0x0D
     - ``LAW_DATA0`` to ``LAW_DATA3``
     - RW
     - 0x0000
     - word to write, ``LAW_DATA0`` is bits 15:0 and ``LAW_DATA3`` bits 63:48
   * - 0x0E to 0x11
     - ``LAW_RDATA0`` to ``LAW_RDATA3``
     - RO
     - 0x0000
     - word of the last ``LAW_READ``, in the same order
   * - 0x12
     - ``ELEMENT_MASK``
     - RW
     - 0x0000
     - [7:0] bit e = 1 drops element e from both lines' sums, from the next
       accepted trigger edge on

``FIRE_LEN`` = 0 runs the law load and gives no sums.

A read of ``ELEMENT_MASK`` returns the register, not the mask that a running
firing latched. Firmware that must know which firing first drops an element
writes the mask while no trigger can be accepted (``STATUS`` bit 0 low, and
``trig`` held low from the start of the frame until 100 ns after its 24th
``spi_sclk`` edge), or counts firings from the write on. A trigger that rises
after that window is decided after the write has taken effect, so its firing
uses the new mask. A release 1.0 part
ignores the write, so firmware uses the mask only where ``ID`` bits 7:4 read 2
or more. Where they read 3 or more, a dropped element's range events set no
flag either, so firmware that drops an element need not keep its law words in
range.

``STATUS`` bits 0 and 1 read 1 from the cycle after an accepted trigger edge.
Bit 1 falls at the end of slot L+3 and bit 0 at the end of the busy time. Bit 4
is 1 while a law access waits. A flag reads 1 from the second cycle after its
event, and ``irq`` rises in that cycle if the flag's ``IRQ_MASK`` bit is 1. The
event's cycle is, for an ignored trigger, the cycle in which it is decided; for
a refused ``MBIST_START``, ``LAW_WRITE`` or ``LAW_READ``, the cycle in which
its ``COMMAND`` write takes effect; for ``UNDERFLOW``, phase 0 of the slot
without a word; for ``MBIST_DONE``, the run's last cycle; and for ``RANGE``, as
in section Range events. A write of ``IRQ_MASK`` reaches ``irq`` one cycle
after it takes effect, because ``irq`` is registered from the flags' next value
and the mask as it stands. In every cycle ``irq`` is therefore 1 exactly when
some bit of ``FLAGS`` is 1 and the same bit of ``IRQ_MASK`` was 1 in the cycle
before. ``MBIST_RESULT`` reads 0 while MBIST runs and holds its value until the
next start.

An SPI write takes effect at the fourth rising ``clk_core`` edge after the 24th
rising ``spi_sclk`` edge at the pin. A read returns the register as it stands
in the cycle that begins at the second rising ``clk_core`` edge after the
eighth rising ``spi_sclk`` edge at the pin. ``spi_miso`` moves at the third
rising ``clk_core`` edge after each rising ``spi_sclk`` edge, and is 0 after
bit 0.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``LAW_WRITE`` or ``LAW_READ`` that takes effect from the cycle of an
       accepted trigger edge to the law load's last read (in slot L+1)
     - the access waits (``STATUS`` bit 4) and is done in the first cycle after
       that read; the firing uses the old word
   * - ``LAW_WRITE`` or ``LAW_READ`` during a firing after its law load's last
       read (slots L+2 on)
     - done at once; it affects later firings only
   * - Olifants-RBF-512: ``LAW_WRITE`` or ``LAW_READ`` to any of the four law
       memories during a law load of either pair, including a memory that the
       load does not read
     - as in the two rows above, whichever memory it addresses: from the
       cycle of the accepted edge to the load's last read it waits and is done
       in the first cycle after that read, and from slot L+2 on it is done at
       once
   * - Olifants-RBF-512: ``LINE_PAIR`` 127, then 128
     - the firing of k = 127 reads lines 254 and 255 from the low pair, that
       of k = 128 lines 256 and 257 from the high pair; no pair spans two
       memories
   * - ``rst_n`` falling soon after a ``LAW_WRITE``
     - the word is written whole if ``rst_n`` falls 6 or more core cycles after
       the 24th ``spi_sclk`` edge, and the old word stays whole if it falls
       earlier. A write that waits for a law load is written whole if ``rst_n``
       falls after the cycle in which it is done, and is lost, with the old word
       whole, if ``rst_n`` falls earlier
   * - ``LAW_WRITE`` or ``LAW_READ`` during MBIST
     - refused, memory unchanged, ``LAW_REFUSED`` set
   * - ``LAW_WRITE`` and ``LAW_READ`` in one ``COMMAND`` write
     - the write is done first, so the read returns the new word
   * - ``LAW_WRITE`` or ``LAW_READ`` with ``MBIST_START`` in one ``COMMAND`` write
     - the law access is done before MBIST starts
   * - ``LINE_PAIR``, ``FIRE_LEN`` or ``ELEMENT_MASK`` written during a
       firing or its law load
     - applies to the next firing; the firing keeps the values latched at its
       accepted edge
   * - ``LINE_PAIR``, ``FIRE_LEN`` or ``ELEMENT_MASK`` write that takes effect
       at the rising edge that ends the cycle of an accepted trigger edge
     - the firing uses the old value, and the new one applies to the next
       firing; a write that takes effect one edge earlier is used by the firing
   * - ``rst_n`` during MBIST (on Olifants-RBF-512, in either pass)
     - the run ends without ``MBIST_DONE``, and ``MBIST_RESULT`` and ``FLAGS``
       clear to 0. The reset drops ``BIST_EN`` of every memory at once, in the
       middle of a cycle in which the memories under test are accessed (their
       ``BIST_MEN`` is high). This breaks the macros' switch-over rule, in
       every release. The contents of the memories accessed in that cycle are
       then undefined, and the other memories keep theirs. The laws must be
       written again before the next firing. A later ``MBIST_START`` runs the
       whole test from its first pass and rewrites every word
   * - ``ELEMENT_MASK`` written during MBIST
     - written at once, MBIST unaffected; applies to the next firing
   * - trigger during a firing, a law load, MBIST or with the ADC domain in
       reset (``STATUS`` bit 3)
     - ignored, ``TRIG_IGNORED`` set
   * - ``MBIST_START`` while not idle (a firing, a law load, MBIST, or the ADC
       domain in reset)
     - refused, ``MBIST_REFUSED`` set
   * - a trigger edge in the cycle after a granted ``MBIST_START``
     - ignored, ``TRIG_IGNORED`` set, because the chip is busy from that cycle
   * - ``MBIST_START`` and an accepted trigger edge in the same cycle
     - the trigger is accepted, the MBIST start is refused and sets ``MBIST_REFUSED``
   * - port A write and port B read of one address
     - never in one cycle (phases 1 and 0, 2); a read in phase 0 or 2 of
       slot n never addresses sample n or n-1 of a firing
   * - MBIST against functional access
     - MBIST owns all ten memories (twelve on Olifants-RBF-512, in both
       passes) through their BIST ports; the FIFO is emptied every slot and
       its words are dropped
   * - ``ELEMENT_MASK`` write that sets or clears bit e during a firing in
       which an engine of element e makes a range event, before or after the
       write
     - the event is judged by the mask latched at the firing's accepted edge:
       it sets ``RANGE`` if bit e was 0 then, whatever the register holds at
       the event
   * - ``ELEMENT_MASK`` write that takes effect at the rising edge that ends
       the cycle of an accepted trigger edge, with a clamp at that firing's
       law load
     - the firing's mask is the old value, for its sums and for its range
       events; the new value applies to the next firing
   * - range event at the last output sample of a firing, and a trigger edge
       at the first cycle in which the chip is idle again, with a new
       ``ELEMENT_MASK``
     - the event belongs to the ending firing and is judged by its mask; the
       new mask applies to the new firing's events only
   * - trigger ignored during a firing whose element e makes a range event
     - no mask is latched; the event is judged by the running firing's mask,
       and ``TRIG_IGNORED`` is set as well
   * - range event of a kept element whose ``RANGE`` is set at the edge at
       which a ``FLAGS`` write that clears ``RANGE`` takes effect
     - ``RANGE`` stays set (the set wins)
   * - ``rst_n`` during a firing, before or after a range event
     - the firing ends, and ``FLAGS``, ``ELEMENT_MASK`` and the mask latched
       for the firing clear to 0; an event in the cycle in which ``rst_n``
       falls sets nothing, and the next firing sums every element and judges
       its events by the mask latched at its own accepted edge (0 unless the
       register is written again)
   * - SPI access while the core is in reset, an ``ELEMENT_MASK`` write
       included
     - ignored, so the register stays 0; the slave arms after it sees
       ``spi_cs_n`` high
   * - two flags set and cleared in one cycle
     - the set wins

MBIST
-----

``MBIST_START`` runs a March C- (up w0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; up r0) on all ten memories at once through their BIST ports, with
word-wide solid data. The two-port buffers are written through port A and read
through port B. Before the switch to the BIST ports and after the switch back,
the enables of both sets of ports are low for one cycle on each side of the
``BIST_EN`` change. The request is the cycle in which the ``COMMAND`` write
takes effect. The run takes 10,250 core cycles, set by the law memories, from
the second cycle after the request, and the chip is busy from the cycle after
the request to the run's last cycle. ``MBIST_DONE`` and ``irq`` rise 10,257
cycles after the cycle of the 24th ``spi_sclk`` edge of the starting write
(give or take the SPI synchronizer's cycle).

Olifants-RBF-512 runs the same March C- in two passes, so that no more than
ten memories are accessed at once. All twelve memories are switched to their
BIST ports before the first pass and back after the second, with the same
switch-over, and a memory that is not under test in a pass is not enabled.
The channel buffers finish halfway through the first pass. The second pass
begins in the cycle after the last operation of the first. The run takes
20,490 core cycles from the second cycle after the request, the chip is busy
from the cycle after the request to the run's last cycle, and ``MBIST_DONE``
and ``irq`` rise 20,497 cycles after the cycle of the 24th ``spi_sclk`` edge of
the starting write (give or take the SPI synchronizer's cycle). Through both
passes a law access is refused and a trigger is ignored, as during release
1.2's run.

Release 2.1 of Olifants-RBF-512 moves the east low law memory to the second
pass, which evens out the supply current of the two passes:

.. list-table::
   :header-rows: 1

   * - release
     - first pass
     - second pass
     - memories accessed at once, at most
   * - Olifants-RBF-512 release 2.0
     - the eight channel buffers, west low, east low
     - west high, east high
     - 10
   * - Olifants-RBF-512 release 2.1
     - the eight channel buffers, west low
     - east low, west high, east high
     - 9

The run's length, the ``MBIST_RESULT`` bits and ``ID`` are the same in both
releases, so firmware needs no change. The releases differ only in the
memories that a reset during a pass leaves undefined (section Requests that
meet, row ``rst_n`` during MBIST).

At the end ``MBIST_RESULT`` holds one fail bit per memory, and ``MBIST_DONE``
and, for any failure, ``MBIST_FAIL`` are set. Every memory then holds zeros, so
the laws must be loaded again before the next firing.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n`` low
     - 100 ns, with both clocks running; ``adc_clk`` may stop, or restart at
       another phase, only while ``rst_n`` is low, and runs for those 100 ns
       before the release
     - every register; ``out_clk``, ``out_frame`` and ``out_data`` are held at 0
     - memory contents, except a word written in the cycle in which ``rst_n``
       falls and, during MBIST, the memories accessed in that cycle (section
       Requests that meet, row ``rst_n`` during MBIST)
   * - ``CTRL.ADC_RESET`` = 1
     - 100 ns (any SPI write sequence is longer)
     - ADC receiver and both FIFO sides
     - registers, flags, laws, a running firing (which writes 0 samples and sets
       ``UNDERFLOW`` while words are missing)

``rst_n`` asserts at once and is released in each clock domain by a two-flop
reset synchronizer. The core reset is released at the second rising
``clk_core`` edge after ``rst_n`` rises at the pin, and the cycle that begins
at that edge is the first core cycle after the release and phase 0.
``out_data`` and ``out_frame`` clear at once. ``out_clk`` stops low at the next falling ``clk_core`` edge, without a pulse shorter than a
``clk_core`` half period, and first rises again in the middle of the first
core cycle after the release. It rises at the falling ``clk_core`` edges in
the middle of phases 0 and 2, plus the delay line (two delay cells, about 1.1
to 1.3 ns at the slow corner and 0.5 ns at the fast one). From power-up it is
unknown until the first falling ``clk_core`` edge with ``rst_n`` low. While ``test_mode`` is 1 the synchronizers pass ``rst_n`` straight
through and ``ADC_RESET`` has no effect, and the ADC domain is clocked from
the ``clk_core`` pad (its falling-edge registers on the falling edge), so
``adc_clk`` is unused. ``test_mode`` may change only while ``rst_n`` is low.
