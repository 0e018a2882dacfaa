Olifants-RBF plan
=================

Olifants-RBF is one flat chip with its pad ring, top module ``olifants``. Eight
ADC channels arrive on a DDR link and fill eight two-port channel buffers. For
every element and both receive lines of a firing, a focal-law engine steps a
delay through its buffer, an interpolator reads the buffer at that delay, an
apodization weight scales the result, and an adder tree forms one 16-bit
partial sum per line every four core cycles. The sums leave on a byte-wide DDR
link with a frame and a forwarded clock. What is seen at the pads and in the
registers is fixed in the Olifants-RBF interface, and the numbers behind it are
derived here together with the floorplan, the clocks and the power grid.

We lay the chip out flat. At a few tens of thousands of cells and ten macros one
layout takes minutes, flat timing is the sign-off timing, and the eight slices share one
clock tree and one grid. A hardened slice would add block-edge antennas, port
budgets and an IR share without making the runs shorter.

Figures taken from kit data name the library and corner they come from. Figures
that rest on a typical-only model, or on an area or activity that no run has
given yet, are marked as the plan's estimates.

Units
-----

================ ========= ============================================================ =====================
unit             instances contents                                                     clock
================ ========= ============================================================ =====================
``olifants``     1         pad ring, pad wrappers, ``olifants_core``                     all
``adc_rx``       8         DDR capture of three data pins and the frame, deserializer   ``adc_clk``
``sample_fifo``  1         4-deep FIFO of eight 12-bit samples, one Gray pointer pair   ``adc_clk`` to ``clk_core``
``chan_slice``   8         channel buffer, write address, two engines, two tap windows,  ``clk_core``
                           one interpolator, one apodizer, MBIST collar
``focal_law``    16        delay recursion and read address for one element and line    ``clk_core``
``interp``       8         TAPS-tap filter at 16 phases, used by both lines              ``clk_core``
``apodize``      8         weight multiply, used by both lines                           ``clk_core``
``adder_tree``   1         eight to one in three pipelined levels                        ``clk_core``
``out_link``     1         transport register, byte select, pad registers, out_clk      ``clk_core``
``spi_regs``     1         SPI slave, register file, law access, flags and ``irq``       ``clk_core``
``firing_ctrl``  1         trigger, phase counter, law load, sample counters            ``clk_core``
``law_mem``      2         1024 x 64 law SRAM, firing read and SPI access               ``clk_core``
``mbist``        1         March C- sequencer for the ten collars                        ``clk_core``
================ ========= ============================================================ =====================

SRAMs, clock gates, clock muxes, synchronizers and pads sit behind wrappers
(``sram_2p_512x16``, ``sram_1p_1024x64``, ``clock_gate``, ``clock_mux``,
``sync_2ff``, ``reset_sync``, ``delay_line`` and the pad wrappers). The sizing
parameter ``TAPS`` lives in the RTL package. It is planned at 4 and accepted
from 2 to 6, and throughput does not depend on it.

Schedule and firing
-------------------

The phase counter splits each 40 ns sample time into four core cycles, and the
use of each channel buffer port per phase is the table in the interface,
section Core schedule. Port A writes in phase 1 and port B reads in phases 0
and 2, so the ports do not meet in one cycle. The interpolator and the apodizer
serve line 0 and then line 1, two cycles apart, so the adder tree delivers line
0 and two cycles later line 1, which is also the byte order on the link.

Each line keeps a window of TAPS samples in flip-flops. Because ``tau`` grows by
at most a sixteenth of a sample per output sample, the newest tap moves by at
most one sample, and one port B read per line and slot is enough.

A firing runs through slots counted from slot L, the first slot that begins
after the accepted trigger edge. ``trig`` reaches the edge detector two or
three core cycles after it rises at the pin, and slot L begins one to four
cycles later.

=============== ===============================================================
slot            activity
=============== ===============================================================
L to L+3        law load: eight words from each law SRAM, engine presets,
                tap windows cleared
L+4+n           output sample n: FIFO word taken in phase 0, line 0 read in
                phase 0, sample n written in phase 1, line 1 read in phase 2
L+7+n           the four bytes of sample n on the pins, one per phase
L+4+N+3         last busy slot for ``FIRE_LEN`` = N, one slot after the last
                byte has left
=============== ===============================================================

The bytes of sample n are launched 12 to 15 edges after the start of its slot,
so they fill the four phases of slot L+7+n, with both high bytes in
phases 0 and 2.

Latency
-------

Edge 0 is the core clock edge that clocks a line's read address into port B.

===== ===================================================================
edge  stage
===== ===================================================================
0     read address into port B
1     SRAM output registered beside the macro
2     window update, coefficient lookup
3-4   TAPS products and tap sum
5-6   apodization product and rounding
7-9   adder tree levels 1 to 3, level 3 rounds and saturates to 16 bits
10    transport register at the east end
11    pad register, high byte (byte select in front of it)
12    pad register, low byte
===== ===================================================================

The SRAM stage needs its full cycle. The kit's slow SRAM Liberty gives 6.42 ns
from B_CLK to B_DOUT for the 512 x 16 macro at a 0.1 ns clock slew and a 10 fF
load, which leaves about 3 ns for the register beside the macro.

The limit counts to the last byte valid at the pad, measured from edge 0 at the
``clk_core`` pin. At the slow corner, with 5% late derate:

- 12 cycles to the launch of the low byte, 120.0 ns
- clock latency to the pad register, at most the 3.5 ns target, 3.68 ns
- clock to output of the pad register at 47 fF (the kit's slow cell Liberty), 0.56 ns
- 30 mA output pad at 8 pF, slower edge (the kit's slow I/O Liberty), 4.10 ns

The last byte is valid 128.3 ns after edge 0, or 12.83 cycles, which is 1.7 ns
inside the limit of 13 cycles. A project script takes the same sum from the
routed slow-corner timing.

Recursion path
--------------

The recursion step and the read address it yields form one single-cycle path
from the engine registers into the B_ADDR pins. No multicycle path is allowed
on it. ``focal_law`` is synthesized for delay, and the budget below assumes
parallel-prefix adders.

=============================================================== ==============
step                                                            slow (ns)
=============================================================== ==============
clock to output of ``d`` and ``k``                              0.40
23-bit sum ``e = d + k`` to its sign bit                        1.40
sign fanned out to the ``tau`` select                           0.30
``tau`` select and TAU_MAX clamp (compare done ahead)           0.30
9-bit subtract from the write address                           1.00
line select (phase 0 or 2)                                      0.30
wire and buffers to the macro pins                              0.30
SRAM address setup (the kit's slow SRAM Liberty)                -0.60
clock uncertainty                                               0.30
skew between the engine and its macro clock pin                 0.20
5% derate                                                       0.20
total of the 10 ns period                                       3.90
=============================================================== ==============

The address setup is negative because the macro latches its address after the
clock edge. The same Liberty gives an address hold of 0.85 to 0.94 ns at slow
(clock slew 0.1 to 0.2 ns) and up to 1.38 ns at its slowest table entry, and
0.34 to 0.42 ns at fast. The shortest paths into B_ADDR start at the line
select and at the write address, and reach the pins in about 0.7 ns at slow.
They need about 0.5 ns more. Hold delay goes on those short inputs and not at
the SRAM pins, because a delay at the pins would also lengthen the sign path.
The margin is wide for a build mapped for delay. An area-mapped build of the
loop missed setup (Olifants-RBF design review, finding R12), which is why the
unit is synthesized for delay.

Clocks, modes and resets
------------------------

=============== ================================ ========= ====== =================
clock           source                           period    mode   uncertainty
                                                                  hold / setup
=============== ================================ ========= ====== =================
``clk_core``    port ``clk_core``, north pad     10 ns     func   0.05 / 0.30 ns
``adc_clk``     port ``adc_clk``, south pad      20 ns     func   0.05 / 0.60 ns
``out_clk``     generated on port ``out_clk``    20 ns     func   0.05 / 0.30 ns
``scan_clk``    port ``clk_core``                50 ns     shift  0.05 / 0.30 ns
=============== ================================ ========= ====== =================

``adc_clk`` is frequency-locked to ``clk_core``/2 and has no fixed phase to it.
The ``clk_core`` duty cycle is 45 to 55%, and timing takes the falling edge
0.5 ns early for setup and 0.5 ns late for hold.

There are two modes:

- ``func``, with ``test_mode`` at 0.
- ``shift``, with ``test_mode`` at 1. ``clock_mux`` puts the ADC-domain flops on
  the core clock pad and all flops shift at 20 MHz. ``scan_en`` stays free in
  the timing of this mode, so the capture paths are timed on ``scan_clk`` as
  well and no asynchronous exception covers them.

While ``test_mode`` is 1 each ``reset_sync`` passes ``rst_n`` straight through
and ``ADC_RESET`` is gated off, so shifting never resets a chain.
``clock_mux`` is a plain mux. It can switch without a runt pulse only because
``test_mode`` changes while ``rst_n`` is low, and a reset of the full length
follows.

What each reset clears and keeps is the table in the interface, section
Resets. Both resets assert asynchronously. Their minimum length comes from the
release side. The longer synchronizer is the one on ``adc_clk``, two cycles or
40 ns. After it, each domain needs three more cycles of its own clock:

- one for the logic that stops on a clock edge rather than at once (the clock
  gate latches, and the ``out_clk`` divider, which is cleared through its data
  input so that it cannot cut a high phase short)
- two for the reset state to cross into the other domain through its
  synchronizer, so that each side of the FIFO, and the trigger logic, see the
  other side in reset before either is released

Three ``adc_clk`` cycles after the synchronizer give 2 + 3 = 5 cycles of 20 ns,
which is the 100 ns of the interface. Three ``clk_core`` cycles after the same
synchronizer take 70 ns and fit inside it. ``ADC_RESET`` needs the same 100 ns,
and any SPI write that clears it comes far later.

Setting ``ADC_RESET`` clears the FIFO read side's reset synchronizer in the
same core cycle, and through ``read_rst_n`` the change reaches registers that
keep running: ``adc_in_reset`` into the firing control and ``STATUS``, the
``UNDERFLOW`` event register, and the channel buffers' write data. These are
single-cycle ``clk_core`` paths through clear arcs, which timing does not
follow by default. In mode func, timing therefore follows the clear arcs of
the read side's synchronizer and of the registers that it clears. Every other
clear arc stays disabled: ``rst_n`` asserts with no clock relation, and in the
ADC domain ``ADC_RESET`` reaches only registers that the same reset holds and
the scan lockup latches, which mode func does not use. Three false paths
remain, each with its proof:

- from ``rst_n`` through any register output, since the pin is asynchronous
  and each domain's release passes its synchronizer
- from the read side's synchronizer through its clears into ``clk_core``. Its
  output register loads the first stage, whose input is a constant 1, so at a
  clock edge the output can only rise. It falls only through its own clear,
  and a rising clear passes no clear arc.
- from the ``ADC_RESET`` register to the data pins of the read side. Every
  such path passes a clear of the read side, which holds each of these
  registers from the same core cycle for as long as the bit is 1 (at least
  100 ns). The release comes from the synchronizer's clock edge and is timed.

Mode shift follows every clear arc, since the tester drives ``rst_n`` against
``scan_clk`` straight to every clear. A FIFO word register then clears into a
lockup latch while the latch is open, and the latch borrows the time.

Port timing
-----------

All pad figures below come from the kit's slow and fast I/O Liberty, with the
board driver of the interface (``sg13g2_buf_4``, giving a 0.36 ns slew at the
pad at slow and 0.15 ns at fast) and 50 fF on the pad's core side. The input
pad delays a falling edge more than a rising one, by 0.64 ns at slow and 0.27
ns at fast. That one figure shapes both links.

Output link
~~~~~~~~~~~

Bytes are launched on rising ``clk_core`` edges and ``out_clk`` toggles on the
falling edges, so each forwarded edge nominally sits half a cycle after its byte
changes. The receiver needs 4.0 ns setup and 1.5 ns hold at the pins. All ten
pins use the 30 mA pad at 8 pF, whose two edges differ by 0.17 ns at slow and
0.36 ns at fast. The falling clock edge also gains the input pad's extra
falling delay. Without a delay in the clock path, setup at the fast corner and
45% duty would fail. We put two ``sg13g2_dlygate4sd3_1`` cells in the
forwarded-clock path, kept from optimization. They delay it 1.39 ns at slow,
about 0.9 ns at typical and 0.62 ns at fast.

================================================ ========= =========
setup, 45% duty (ns)                             slow      fast
================================================ ========= =========
falling ``clk_core`` edge at the pin             4.50      4.50
clock path: pad fall extra, divider, delay line, 6.09      2.42
pad, faster edge
derate on the clock path, 5% early               -0.30     -0.12
data path: pad register, pad, slower edge        -4.43     -1.97
derate on the data path, 5% late                 -0.22     -0.10
receiver setup                                   -4.00     -4.00
uncertainty and register skew                    -0.40     -0.40
slack                                            1.23      0.33
================================================ ========= =========

================================================ ========= =========
hold, 55% duty (ns)                              slow      fast
================================================ ========= =========
next byte launched                               10.00     10.00
data path: pad register, pad, faster edge        4.21      1.59
derate on the data path, 5% early                -0.21     -0.08
falling ``clk_core`` edge at the pin             -5.50     -5.50
clock path: pad fall extra, divider, delay line, -6.29     -2.79
pad, slower edge
derate on the clock path, 5% late                -0.31     -0.14
receiver hold                                    -1.50     -1.50
uncertainty and register skew                    -0.15     -0.15
slack                                            0.25      1.44
================================================ ========= =========

The delay scales with the corner, so the worst margins sit at opposite ends,
hold at slow and setup at fast. One cell would leave 0.07 ns of setup at fast,
and three would fail hold at slow by 0.38 ns. The inverter that clocks the
divider on the falling edge must fit in the 0.1 ns allowed for register skew. The sign-off
timing replaces these figures once the tree is built.

ADC input window
~~~~~~~~~~~~~~~~

ADC data change 1.0 to 4.5 ns after each ``adc_clk`` edge at the pins and are
captured on the opposite edge. Setup has over 4 ns to spare, and hold binds.
The kit has no falling-edge flip-flop, so the falling-edge capture registers
are rising-edge flops on an inverted branch of the ``adc_clk`` tree.

For one capture register let L be its clock latency from the ``adc_clk`` pin,
pad included, and h the delay from the data pad's core pin to its D pin, wire
and hold cells included. With 5% derates, the flop's setup and hold from the
kit's cell Liberty, and the uncertainties above, the window is:

- slow: 1.105 L - 1.40 ns <= h <= 3.53 ns + 0.905 L
- fast: 1.105 L - 1.16 ns <= h <= 4.20 ns + 0.905 L

The clock pad's edge sits inside L, and that is where the two edges differ. We
build the falling branch 0.64 ns shorter at slow than the rising one, so both
kinds of capture register reach about the same L. That keeps them inside the
sign-off window for port registers (3% of the 20 ns period, 0.6 ns, about the
mean) and lets one hold rule serve both edges.

=========== ======== ============== ===================== =============
edge        corner   clock pad (ns) L, plan estimate (ns)  h window (ns)
=========== ======== ============== ===================== =============
rising      slow     0.16           1.31                  0.05 to 4.72
falling     slow     0.80           1.30                  0.04 to 4.71
rising      fast     0.07           0.59                  -0.51 to 4.73
falling     fast     0.33           0.56                  -0.54 to 4.71
=========== ======== ============== ===================== =============

If the falling branch had the same tree as the rising one, its L at slow would
be 1.95 ns and it would need 0.76 ns of hold delay. We aim for 0.1 ns of hold
slack at slow, which means about 0.15 ns of wire or one small delay cell on
each capture path. Each data pin feeds one register of each kind, and each
branch carries its own hold delay.

SPI
~~~

SPI is mode 0 at up to 12.5 MHz (80 ns period) and is sampled by ``clk_core``.
``spi_miso`` moves after the synchronized rising edge of ``spi_sclk``, which
the master has already used to sample. The next bit must be valid at the master
before the next rising edge:

- input pad and wire, 0.3 ns
- synchronizer sampling, up to one core cycle, 10 ns
- two more core edges to the edge detector and the MISO register, 20 ns
- MISO register and 16 mA tristate pad at 8 pF at slow, about 4.2 ns (the plan's estimate, scaled from 4.9 ns at 10 pF)

The clock latency is the same for the synchronizer and the MISO register and
drops out. MISO is valid at most about 35 ns after the rising edge at the pin,
which leaves about 45 ns of the 80 ns period for the board and the master's
setup. The constraints bound the MISO register to pad path at 12 ns from the
clock pin, which keeps the worst case under 43 ns even with the full tree
latency.

Scan shift
~~~~~~~~~~

The interface gives no tester timing, so we take a window from the 50 ns
shift period. The tester drives its inputs 5 to 15 ns after the rising scan
clock edge at the pin (10 to 30% of the cycle) and strobes its outputs 10 ns
before the next rising edge, with no hold at the pin. An input then has 35 ns
to a rising-edge flop and 7.5 ns to a falling-edge one, since the falling edge
comes 2.5 ns early at 45% duty. A pad register has 40 ns to its pin.

In test mode every pin is a tester pin. The 20 MHz scan clock can't sample a
12.5 MHz SPI, so no SPI transfer runs, and the SPI pins and ``trig`` are
driven into their synchronizers like any other input, while ``spi_miso`` is
strobed like any other output. ``rst_n`` passes the reset synchronizers and
reaches every flop, so it takes the same window and its release is timed:

- Recovery binds at the falling-edge flops. The pad and the reset tree get
  7.5 ns plus the flop's clock latency, less its recovery time.
- Removal needs the earliest release, 5 ns after the edge, to reach each flop
  after its clock edge and removal time. That holds for any tree with less
  than about 4.5 ns of clock latency, whatever the reset tree's delay.

Floorplan
---------

The die is a rectangle with its long side south. The south edge keeps the pad
order of the previous instrument, and the core supply pads sit on the other
three edges.

======= ======== ==========================================================================
edge    pads     order (west to east, or south to north)
======= ======== ==========================================================================
south   36       ``adc_clk``, ``adc_frame``, ``adc_data[0..23]`` (channel c on bits 3c to
                 3c+2), ``out_frame``, ``out_clk``, ``out_data[0..7]``
west    8        IOVSS, IOVDD, VSS, VDD, ``test_mode``, ``scan_en``, VSS, VDD
north   14       IOVDD, IOVSS, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, VDD, VSS,
                 ``clk_core``, VSS, VDD, ``spi_miso``, ``trig``, ``rst_n``, ``irq``
east    8        IOVSS, IOVDD, IOVSS, IOVDD, VSS, VDD, VSS, VDD
======= ======== ==========================================================================

That is 66 pads, with 6 VDD and 6 VSS core pads and 4 I/O supply pairs. Two of
the I/O pairs sit at the south-east corner beside the output drivers. The north
core supply pads sit in the middle third of the north row, beside the clock
pad, because the other supply pads are near a short end and the worst drop runs
along the long axis.

Pad ring
~~~~~~~~

Each side of the ring takes 350 um from the die edge to the core:

- 70 um seal-ring offset
- 70 um bond pad
- 180 um I/O cell, the same depth as the corner cell
- 30 um for the core ring

A pad row runs between the corner cells, over the die width less 640 um.

Bands
~~~~~

From south to north the core holds these bands:

=================== =============== =================================================================
band                height (um)     contents
=================== =============== =================================================================
ADC band            70              ``adc_rx`` and the FIFO storage beside their pads, ADC domain
                                    only, and at the south-east the output registers beside their pads
halo                7.56            two rows, so that the ADC band under the SRAMs stays usable
channel SRAM strip  219.77          eight 2P macros in channel order, west to east, mirrored so that
                                    their pins face north, with 40 um channels between them
halo                40              pin side of the SRAMs
slice band          H_s             each ``chan_slice`` above its macro's pins, the adder tree along
                                    the band to its root at the east end
halo                40              pin side of the law SRAMs
law strip           336.46          law west at the north-west corner, law east at the north-east
                                    corner, pins facing south, and between them ``spi_regs``,
                                    ``firing_ctrl``, the ``mbist`` sequencer and the clock root
=================== =============== =================================================================

The channels between the SRAMs carry only buffers, the FIFO read data and the
clock branches. Each channel's capture registers and FIFO storage are fenced
into the ADC band between the midpoints to the neighbouring channels' pads, and
the frame receiver and the FIFO's write side beside the clock and frame pads,
until the placement is legal. Rows stop 2.6 um short of every macro side. The
SRAMs' NWell reaches their outline, a cell's NWell reaches 0.39 um beyond its
own, and NBL.d asks 2.2 um of PWell between them, so no tie, filler or logic
cell can stand in that gap. The east end beyond channel 7 stays open (200 um) for the tree
root and the way down to the output pads. The slice band holds the eight slices
at no more than 60% local density, so H_s = A_slices / (0.60 W), where A_slices
is the synthesized area of the eight slices and W the core width. The core
height is then H = 713.8 um + H_s.

Outline
~~~~~~~

Utilization is the area of all cells, macros included, over the core area. The
macros take 1.236 mm2 (eight 402.61 x 219.77 um and two 784.48 x 336.46 um). At
52% starting utilization with a standard-cell area A:

- W x H = (A + 1.236 mm2) / 0.52, solved together with H = 713.8 um + H_s
- W at least 8 x 402.61 + 7 x 40 + 40 + 200 = 3,741 um, the SRAM strip with its
  west halo and open east end
- die width = max(W + 700 um, 640 um + 36 x 80 um), so the south pads keep more
  than 80 um each
- die height = H + 700 um

The outline is fixed at RTL freeze. Until the first synthesis the table holds
the plan's estimate, which takes a synthesized slice at these widths (about
4,850 cells and 0.065 mm2 at TAPS = 4) and scales the rest of the chip to about
48,000 cells.

====================================== ============ ========== =========== ============= ============= ==========
case                                   A (mm2)      A_slices   H_s (um)    core (mm)     die (mm)      south pad
                                                    (mm2)                                              pitch (um)
====================================== ============ ========== =========== ============= ============= ==========
plan's estimate, TAPS = 4              0.643        0.520      225         3.85 x 0.94   4.55 x 1.64   108.6
first synthesis, TAPS = 2              0.482        0.419      197         3.75 x 0.91   4.45 x 1.61   105.8
====================================== ============ ========== =========== ============= ============= ==========

The synthesized row is from commit 42964e9, with the slice area counted with
its scan flops. The SRAM strip sets the width (3,741 um against 3,656 um for
the area at 52%), so the starting utilization is 50.5%. The core height as
built is 903.6 um: the ADC band of 70 um, the channel SRAMs of 219.77 um, the
slice band of 277.4 um with its two 40 um halos, and the law SRAMs of
336.46 um. The die is 4.45 x 1.61 mm, 2.76 to 1, with 105.8 um per south pad.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 00f8233. The synthesized area there is the one in
the table above, so the outline is fixed: die_area_um2 = 7,164,500 (width
4,450 um, height 1,610 um), and the core 3,746.88 x 907.20 um, 350 um inside
each die edge. Every later RTL change needs a reason from a report, a review
or a failing test.

Clock structure
---------------

``clk_core`` enters at the north pad, whose core output allows 0.51 pF. A root
buffer beside the pad drives two edges: one down to the middle of the slice
band and one to the test input of the ADC clock mux. From the middle the trunk
is an H-tree along the band:

- the middle drives the middle of each half, 887 um to either side
- each half drives the middle of each pair of slices, 443 um away
- each pair drives the branch buffers of its two slices, 222 um away, above the
  middle of each SRAM

The law memories hang on the halves, and the output link and the control area
on the east half, by edges of about the slices' length. Every edge is a chain of
``sg13g2_buf_8`` repeaters with one net for each segment of at most 300 um,
which is what one cut carries within the electromigration limit (see below).
Edges run along the band on Metal5 and north or south on Metal4, at double
width and spacing. Every path from the root to a branch buffer then has 13
buffers, and a shorter path gets its extra repeaters on its last edge, so the
branches are balanced by their structure. The ADC mux's test input serves shift
mode only and keeps its own 10 levels, so that the ADC tree behind it starts
early enough in that mode.

Below each branch buffer the clock gates hang directly, and the branch's other
sinks hang behind one more buffer, which stands for the gate. The tree builder
makes one tree behind each gate and behind each such buffer, and every one is
brought to the level count of the deepest (six, counting the gate) by buffers
in front of it. The output link's tree has short wires beside its pads and
reads about 0.3 ns early with equal levels, so its branch buffer gets one
``sg13g2_dlygate4sd1_1`` in front.

No driver has a fanout above 8. The targets are an insertion delay of at most
3.5 ns and a skew of at most 0.6 ns at slow, SRAM clock pins included. A rough
sum at slow (pad 0.44, 13 trunk buffers at 0.11, branch buffer 0.12, six leaf
levels at 0.13 with the gate) gives about 2.8 ns.

``adc_clk`` enters at the west end of the south row, passes ``clock_mux``, and
runs east along the ADC band. It splits near the pad into the rising branch and
the inverted falling branch, balanced as in the ADC input window above. The
FIFO's ADC side sits on the rising branch.

The forwarded clock leaves the divider in ``out_link``, passes the delay line
and drives the ``out_clk`` pad. The generated clock is defined on that port, and
the link data are timed against it at the pins.

Power
-----

Peak power is the workload with both lines active, full-scale noise on all
channels and each delay stepping once per sample, so no clock gate closes. The
count below is the plan's estimate at typical (1.2 V, 25 C, 100 MHz). It rests
on the cell and flip-flop counts of the size table and on the typical SRAM
model, and only the sign-off power run can replace it.

======================== ================================================================ ==========
part                     basis                                                            mW
======================== ================================================================ ==========
clock                    5,300 flops at 0.021 pJ per cycle (the kit's typical cell           19.8
                         Liberty), clock pins, wires and tree at about four times the pin
                         load of 2.9 fF
logic                    39,000 gates, 0.4 toggles per cycle including glitches, 9 fF per    13.2
                         node
flop outputs             a quarter of the flops toggling each cycle                         2.6
channel SRAMs            per 40 ns one write (23.5 pJ) and two reads (19.6 pJ) in each of    12.5
                         eight (the kit's typical SRAM Liberty)
law SRAMs                idle while samples run                                             0
core total               40 mA at 1.2 V                                                     48
output pads (IOVDD)      550 million transitions per second at 8 pF and 3.3 V               24
======================== ================================================================ ==========

The core figure lies inside the 40 to 70 mW that the architecture expected. The
output pads draw from IOVDD through the pad ring and do not load the core grid.
The I/O Liberty adds about 10 pJ per rising and 42 pJ per falling output edge
of pad energy, which may already hold part of the load's charge. The core grid
is designed for 1.25 times peak, 50 mA per rail.

IR drop
~~~~~~~

The limit is 2% (24 mV) per rail at 1.25 times peak. Drop scales with current,
so the sign-off limit at the peak itself is 1.6% (19.2 mV). We share it out as
follows, at peak:

================================================= ============= ======================
part                                              budget (mV)   plan's estimate (mV)
================================================= ============= ======================
pads, bond and core ring                          4             below 1
TopMetal2 and TopMetal1 along the long axis       8             1.1
Metal5 straps and via stacks                      4             0.3
Metal1 rails between straps                       3             below 0.1
================================================= ============= ======================

The long-axis figure treats the TopMetal2 straps (8 um every 120 um per net) as
a sheet fed at the west, north-middle and east pads, about 1.9 mm apart.

Electromigration
~~~~~~~~~~~~~~~~

Grid segments and vias must stay at or below 60% of the LEF DC limit at
1.25 times peak. We read the tech LEF's DCCURRENTDENSITY as the LEF standard
defines it, in mA per um of width for wires and in mA per um2 of cut area for
vias. For the 0.19 um cuts of Via1 to Via4 the 0.4 mA/um2 limit is 14.4 uA per
cut, and 8.7 uA at 60%.

================= ===================== ====================== ============
element           LEF limit             one unit               at 60%
================= ===================== ====================== ============
Metal1 rail       1 mA/um               0.44 um, 0.44 mA       0.26 mA
Metal2 to Metal5  2 mA/um               0.40 um, 0.80 mA       0.48 mA
Via1 to Via4      0.4 mA/um2            0.19 um cut, 14.4 uA   8.7 uA
TopVia1           1.4 mA/um2            0.42 um cut, 0.25 mA   0.15 mA
TopMetal1         15 mA/um              6 um, 90 mA            54 mA
TopVia2           10 mA/um2             0.9 um cut, 8.1 mA     4.9 mA
TopMetal2         16 mA/um              8 um, 128 mA           77 mA
================= ===================== ====================== ============

The slice band is the densest logic, so its via stacks set the Metal5 strap
pitch there. About 80% of the logic and clock power, 24 mA at peak, falls in a
band of 3.85 mm by 225 um, which is 3.4e-5 mA/um2 at 1.25 times peak. We take
twice that for the multiplier areas. Each Metal1 rail serves one row height
(3.78 um) of cells along its length, so a stack at a rail crossing collects
j x 3.78 um x P for a strap pitch P:

- one cut per via layer allows P up to 33 um
- a 1 x 2 array allows P up to 67 um

We run the slice band's Metal5 straps north to south, 2 um wide, every 30 um
per net, with a 1 x 2 array on each via layer at a rail crossing. That
leaves a factor of two on the estimate. A stack then carries 7.8 uA and a strap
0.46 mA, which reaches TopMetal2 through 2 x 2 TopVia1 arrays at each crossing.
Because these straps cross the band north to south, Metal5 carries no
west-to-east signal inside the slice band, and the adder tree runs on Metal3
there. Over the SRAM strip and the law strip the Metal5 straps run west to east,
cross the upright Metal4 power pins of each macro and carry their current through
Via4 arrays. The SRAM current (about 1.6 mA per channel macro at 1.25 times
peak) needs far fewer cuts than those crossings hold.

As built, the Metal1 rails reach TopMetal1 by a via stack at every crossing of
a TopMetal1 strap, 6 um wide and 100 um apart for each net. A stack holds seven
cuts on each via layer (the 0.44 um rail under the 6 um strap), which is 61 uA
at 60%. It collects j x 3.78 um x 100 um = 26 uA at twice the band's density,
so it carries it at 42% of the limit. The rails end at the core edge on all four
sides and are fed by the straps alone:

- at the west and east edges the last stack collects the stub from the core
  edge to the first strap (29 um) and half a pitch, less than a stack inside
- at the south and north edges the rails run along the edge and the first and
  last rows are fed like any other
- a rail joined to the core ring at its end would carry the ring's current to
  the first strap through its end stack, which is one cut wide across the rail;
  run s3 read 134 uA there, 2.2 times the limit

The ``clk_core`` trunk is held to the same 60% on its average current, the
charge C x V that each of its nets delivers every cycle times the frequency, at
1.25 times. A trunk net of length L on the double-width, double-spacing rule
has about 0.14 fF/um (the routed extraction of run s3) and drives one
``sg13g2_buf_8`` input of 8 fF, so it draws 1.25 x (0.14 L + 8 fF) x 1.2 V x
100 MHz. One cut allows 8.7 uA, which gives L up to 355 um, and we repeat the
trunk every 300 um at most (7.5 uA, 87%). The nets at the branch points are a
few microns long and drive up to five inputs (6 uA). The width that the current
asks for is 7.5 uA / 1.2 mA/um = 0.006 um, so the double width (0.4 um) is set
by the wire's resistance, not its current, and a single cut at each layer
change is the via array that the current needs.

As built
~~~~~~~~

The layout of commit 9ba6c92 differs from this plan in a few points, and the
sign-off runs s4 and s5 judge it as built:

- The Metal5 straps do not cross the standard-cell rails, because the grid
  generator draws straps in a layer's preferred direction only. The rails
  reach TopMetal1 by via stacks at every crossing, and Metal5 straps are used
  over the SRAMs.
- The core ring is on TopMetal1 and TopMetal2, with an outer Metal5 and
  TopMetal1 ring that joins the straps to the pads, whose core supply pins
  end on TopMetal1. The rails end at the core edge and do not join the ring.
- The clock trunk is the repeated H-tree of the clock structure above, with
  single cuts at its layer changes in place of via arrays, and the ADC clock
  mux's test input has an edge of its own from the root.
- The ADC fences hold the capture registers and the FIFO storage but not the
  FIFO's read multiplexer, which the placer puts between the ADC band and the
  slices. The routed ECO buffers the long nets from the storage to it.

Test
----

Every flop is a scan flop. Eight chains run from ``adc_data[0..7]`` to
``out_data[0..7]`` and are stitched by location, west to east. They are
balanced within 5%, about 660 flops each at the plan's estimate of 5,300. The
falling-edge flops stand at the chain heads, and a lockup latch sits wherever a
chain passes from one clock tree to another. Each chain ends in the
``out_data`` pad register, so the link pins carry scan-out with no logic after
the register. Shift runs at 20 MHz from the core clock pad.

``clock_gate`` is a test-enabled latch gate. Its test enable is ``scan_en`` gated
with ``test_mode``. It gates:

- each slice's datapath while no firing runs
- the law load path
- the MBIST collars
- the register file, enabled on writes

``mbist`` runs a March C- on all ten SRAMs through their BIST ports, with one
collar per macro. It starts over SPI only when the chip is idle. The switch-over
follows the macros' rule that MEN and BIST_MEN are low in the cycle before and
after a BIST_EN change, and a wrapper assertion checks it. The law SRAMs set the
run at about 10,250 core cycles. The MBIST run is simulated on the final
netlist.

Size
----

The size is an estimate, and TAPS moves it most. TAPS is set at the first
synthesis to come nearest the planned 32,000 placed cells. The first synthesis
of the full chip at the planned TAPS = 4 gave 46,714 cells and about 50,900
after placement and repair. At TAPS = 2 the chip has 33,243 synthesized cells
and about 37,000 placed, and TAPS = 3 lies near 40,000 and 44,000, so we build
with TAPS = 2 (the record of runs r01 to r04). The table gives the synthesized
cells per unit at both sizes, all instances together, pads and SRAMs not
counted.

============================== ========= ============= ============= =============
unit                           instances TAPS = 4      TAPS = 2      flops, TAPS 2
============================== ========= ============= ============= =============
``interp``                     8         23,448        11,284        691
``apodize``                    8         5,589         5,435         260
``focal_law``                  16        5,336         5,376         928
tap windows                    16        2,611         1,259         384
rest of ``chan_slice``         8         2,691         2,691         328
channel buffer wrapper         8         951           923           128
MBIST collars of the buffers   8         357           350           168
``sample_fifo``                1         1,954         1,969         522
``spi_regs``                   1         1,150         1,123         231
``adder_tree``                 1         759           685           126
``firing_ctrl``                1         271           259           65
``law_mem``                    2         457           437           184
``mbist`` sequencer            1         197           188           43
``adc_rx``                     8         120           120           120
``out_link``                   1         98            96            31
core glue and synchronizers    -         725           700           17
total                          -         46,714        32,905        4,226
============================== ========= ============= ============= =============

The TAPS = 2 column is from commit 42964e9. The total before buffer removal
and ties is 33,243. At TAPS = 2 the interpolator is a linear filter with a
worst-case gain of 1, so the sums cannot reach the 16-bit range and the adder
tree's saturation never acts.

Release 1.1 element mask
------------------------

Release 1.1 adds ``ELEMENT_MASK`` (Olifants-RBF interface, section Registers)
as a functional ECO on the final routed database of release 1.0. The RTL
change is small and local:

- ``spi_regs`` gets the 8-bit register at 0x12 on the register file's gated
  clock, its read-back in the SPI read multiplexer, and the new ``ID``
- ``firing_ctrl`` latches the register into ``element_drop`` at the accepted
  trigger edge, beside ``LINE_PAIR`` and ``FIRE_LEN``
- ``adder_tree`` takes 0 for a dropped element at the inputs of its first level

Every other register keeps its function, so the ECO replaces the fan-in cones
of the registers whose next state changes and adds the new ones:

================================= ========= ===================== =====================
registers                         count     1.0 cone (cells)      1.1 cone (cells)
================================= ========= ===================== =====================
``element_mask``, new             8         none                  66 (both, shared)
``element_drop``, new             8         none
``adder_tree.pair`` (level 1)     68        303                   408
``spi_regs.miso_shift[7:0]``      8         218                   226
================================= ========= ===================== =====================

The cone counts are from the synthesized netlists of both releases, cut at
registers, pads, memories and clock gates. ``miso_shift`` bits 15 to 8 keep
their function and their cones. The ECO therefore adds about 700 logic cells
and 16 flops and takes out the 1.0 cones that nothing else reads, about 500
cells, before repair. The equivalence check against the synthesized 1.1 RTL
catches a register whose cone changed but was not replaced.

The register file's clock gate opens on every SPI write and during reset, so
the new register is clocked by a write to 0x12 with no change to the gate. The
16 new flops are scan flops with the core reset, like their neighbours.

The ECO finds the cells to replace by tracing back from the changed
registers' D pins in the routed database itself, since its cones also hold
the scan, repair and hold buffers of the layout flow. The new cones come from
the synthesized 1.1 netlist, whose leaves are registers, pads and memories
that keep their names, and each leaf joins the database net on that
instance's pin. The mask adds one AND level in front of the first adder level,
whose registers take their data from the apodizer registers in the same
cycle, so that path stays inside the cycle and gets no exception. Timing and
design-rule repair may buffer and size the new cells and buffer the nets that
the ECO changed, and no 1.0 cell is resized or moved.

The new cells go in free rows next to their loads: the mask read-back near
``miso_shift`` in the control area, the first level's new cones along the adder
tree in the control band (x 1,200 to 3,200 um), and ``element_drop`` between
``firing_ctrl`` and the adder tree. Every cell of release 1.0 is locked while
the new cells are legalized, so none moves, and fillers give way where new cells
land. The new flops are scan flops. Each is stitched into the chain of its
nearest rising-edge core flop, right after it, which lengthens that chain by
one and keeps every chain within one clock tree between its lockup latches.
The 16 flops take their clock from existing leaf buffers of their own clock
(the register file's gated clock for ``element_mask`` and the free core clock
for ``element_drop``) where the buffer drives fewer than eight sinks, or from
one new leaf buffer beside them at the same level, so the tree keeps its
levels and its fanout limit. The fanout is counted after the flops are added.
The ECO cells are placed first and the spare cells after them. The chain
list is written again from the database, and the scan shift check runs
through the new lengths. The new nets and those whose pins changed are
routed again incrementally, then the design rules are repaired, the fillers put
back, and the GDS and the hand-off views rebuilt.

The frozen check starts from the 1.0 final database and keeps the ports, pin
shapes and order, the outline, the placement of every 1.0 cell and the clock
tree. It lists as exceptions the 1.0 cone cells taken out, the new flops as
new clock sinks, the new leaf buffer and the spare flops. The check does not
count fillers, so those taken out where new cells land need no entry. The
table is generated from the ECO's report by ``eco/frozen_table.py``, and
``make r11-frozen-check`` fails when the committed table and a new ECO
differ.

The ECO's targets follow from these counts and are goals of release 1.1's
sign-off configuration: at most 1,500 cells added (about 700 cone cells, 16
flops, one leaf buffer, the 624 spare cells and at most 150 repair and delay
cells), at most 2,500 nets rerouted, and no cell of release 1.0 moved or
resized. The bound on the nets was set after the first trial of the ECO,
whose router changed 2,261 nets: the 1,359 that the ECO touched, the 144 tie
nets of the spares, and neighbours whose wires the router moved.

Metal fill
~~~~~~~~~~

Release 1.0 is timed without its metal fill, which only the GDS holds, and
record r25 found that fill, taken as grounded, costs up to 0.16 ns of hold at
the output link and at one read pointer synchronizer at slow. Release 1.1 puts
the fill into the timing ahead of its last repair. After the ECO, the final
stage's fillers and the GDS with its fill are built as usual. The fill of that
GDS then goes into a copy of the DEF as a ground net, which the extractor sees,
and the copy is extracted and scaled to sign-off's slow corner. On those
parasitics, in one session at the slow corner, each end that misses hold by
more than the target of 0.02 ns gets the least delay that meets it, in front of
the end: the short delay cell (about 0.2 ns) while more than 0.15 ns is
missing, otherwise a buffer of drive 1 (about 0.1 ns). What the output link
gains in hold at slow it loses in setup at fast, so no longer delay cell is
used. The mask ECO's cone cells are sized where a path through them misses
setup by more than 0.05 ns with the fill. No other cell changes, the new cells
are legalized with every other cell locked, the touched nets are routed
again, and the final views and the GDS are written from that database.
Grounded fill bounds the effect from above, so the unfilled layout that
sign-off extracts has more hold margin still, and its setup at fast is the one
that the delay takes from.

Spare cells
-----------

Release 1.0 has no spare cells, so any fix after masks exist would need new
base layers. Release 1.1 opens the base layers for its functional ECO, and we
use that to seed spare groups across the core. A later fix can then be made in
the metal layers alone by rewiring these cells.

We place 24 groups of 20 logic cells, each with its own 6 tie cells. That is
480 logic cells and 624 cells in all, 1.2% and 1.6% of the 39,818 placed cells
of release 1.0. At this size a fix of a few tens of gates finds enough cells
in any one group, and several such fixes fit before the groups run out. The
groups take 7,750 um2 and raise the utilization by 0.23 points from 54.1%,
so they fit into the free rows of release 1.0 without moving any cell.

Group contents
~~~~~~~~~~~~~~

========= ==================== ===== =========================================================
kind      cell                 count inputs
========= ==================== ===== =========================================================
``flop``  ``sg13g2_sdfrbpq_1`` 2     ``D``, ``SCD``, ``SCE`` and ``CLK`` low, ``RESET_B`` high
``nand2`` ``sg13g2_nand2_1``   4     both low
``nor2``  ``sg13g2_nor2_1``    4     both low
``inv``   ``sg13g2_inv_1``     4     low
``mux2``  ``sg13g2_mux2_1``    2     ``A0``, ``A1`` and ``S`` low
``buf``   ``sg13g2_buf_2``     4     low
tie       ``sg13g2_tielo``     5     feed the 38 low inputs
tie       ``sg13g2_tiehi``     1     feeds the 2 ``RESET_B`` pins
========= ==================== ===== =========================================================

The mix follows the fixes that a change of control logic usually needs:

- The flops are the project's scan flop, because a register cannot be built from
  gates in metal. Two per group cover a new state bit or a retimed signal.
- NAND2 and NOR2 make any function, and together with the inverters they give
  the short cones that a wrong condition or a missing term needs.
- The mux serves a new select and, fed back from a flop output, a load enable.
- The buffers, at drive 2, mend a slow or long net that a fix creates.

Cells of drive 1 keep the input load of a rewired net small, so a fix does not
upset the timing of the net it taps.

Places
~~~~~~

The groups follow the logic that a fix is most likely to touch:

=============== ====== ==========================================================
area            groups target points
=============== ====== ==========================================================
slice band      16     two over each ``chan_slice``
control area    5      along ``spi_regs`` and ``firing_ctrl`` in the law strip
output link     3      along ``out_link`` in the ADC band beside the output pads
=============== ====== ==========================================================

The target points come from the release 1.0 placement. The x span of each
unit's cells, from their 5th to their 95th percentile, is cut into equal parts,
and each group aims at the centre of its part, at the median height of the
unit's cells there. The percentiles keep a few far cells, such as the pad
registers of the link, from stretching the span.

Each group is placed into free rows around its target point, the widest cells
first, every cell at the nearest free place on the site grid. No placed cell
moves, and the halos and the channel keep-outs stay empty. A spare is kept off
every Metal1 wire and Via1 of the routed nets, with the Metal1 spacing as a
margin, so that the router moves as few old wires as it can. On release 1.0 the
farthest cell of a group lies 11 to 50 um from its target point.

Ties and names
~~~~~~~~~~~~~~

Every input of a spare is tied, so that no input floats and every output holds
a known level. Each tie cell feeds at most 8 inputs, the kit's fanout limit,
and the inputs of a group are shared out by row and then along it, so that
every tie net stays short. ``RESET_B`` is tied high, so a flop taken into use
without a reset needs no change on that pin. The flop clock is tied low and
gets no tree, so the 48 spare flops are unclocked in timing and stand outside
the scan chains. The one ``sg13g2_tiehi`` of a group has 6 loads left for a
fix, for example a NAND2 used as an inverter.

The cells are named ``spare_<group>_<kind>_<n>`` and the tie cells
``spare_<group>_tielow_<n>`` and ``spare_<group>_tiehigh_<n>``, with their nets
named after them and ending in ``_net``, since a Verilog net may not share
its name with an instance. The groups are ``slice0a`` to ``slice7b``, ``controla`` to
``controle`` and ``linka`` to ``linkc``. Every spare and tie cell, and every tie
net, is dont_touch, so that repair neither removes nor resizes them.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

The ECO stage places the groups after its own cells are placed and before the
incremental route. The fillers are removed before the groups are placed and put
back afterwards. The router then routes the 144 tie nets.

A trial on a copy of the release 1.0 database gave these figures:

=================================================== ==========
item                                                result
=================================================== ==========
spare and tie cells added                           624
old cells moved, with every old cell locked          0
spares moved by the detailed placer                  0
router DRC violations after the detailed route       0
``check_drc`` violations                             0
antenna violations                                   0
old nets whose wires the router changed              206
=================================================== ==========

The router moves some wires of neighbouring nets, clock leaf nets among them,
so the ECO database is extracted and timed again as usual.

Metal-only fixes
~~~~~~~~~~~~~~~~

A later fix takes the cells of the nearest group. For each input that it uses,
the wire to the tie net is removed and the input is wired to its new driver.
The output is wired to its loads, and the net that the fix replaces is cut.
All of this is in Metal1 to Metal5 and their vias, so the base layers stay as
they are.

A spare flop taken into use gets its clock from the nearest leaf net of its
domain, which must then be timed for skew, and ``RESET_B`` moves from the tie
to the domain's reset where the register needs one. Such a flop stays off the
scan chains unless the fix also wires ``SCD`` and ``SCE``, because a metal fix
cannot restitch a chain cheaply. The fix is then timed at both corners,
checked by the router and signed off like the ECO itself.

Release 1.2 range flag
----------------------

Release 1.2 changes how ``FLAGS.RANGE`` is set (Olifants-RBF interface,
section Range events) and reads revision 3 in ``ID``. It is the first fix made
with the spare cells of release 1.1, on its final routed database, in metal
alone. No cell is added, removed, moved or resized.

Logic
~~~~~

Each engine's ``range_error`` register in ``focal_law`` is the only per-engine
state that the range events pass through. It holds one event for one cycle,
and its output is ORed with the other engines' into the set term of the
sticky ``FLAGS.RANGE``; ``irq`` is formed from ``FLAGS`` and ``IRQ_MASK``
alone. Gating the register's input with the element's latched mask bit gives
the new flag, and the RTL change is exactly that:
``range_error <= event && !drop``, with ``drop`` taken from ``element_drop[e]``
of ``firing_ctrl``. That register changes only at an accepted trigger edge and
clears at reset, and every range event of a firing falls between that edge and
the end of its busy time, so the mask seen by the gate is always the firing's
own. The event's cycle and the flag's are those of release 1.1.

In the netlist, the event is the net on the register's ``D`` pin, and the
register is its only load. A spare ``sg13g2_mux2_1`` takes it on ``A0``, keeps
``A1`` on its tie-low net, takes the mask bit on ``S``, and its output drives
``D`` alone. That is ``event AND NOT drop`` in one cell, so each of the 16
engines needs one MUX2. The mask register also drives the first adder level
beside it, whose paths have little slack, so the mask bit reaches the two MUX2
cells of its element through the spare buffer nearest to the register
(``sg13g2_buf_2``), and the register sees only the short wire to that buffer.

``ID`` bit 4 is the only bit that differs between revisions 2 and 3. The
read-back shift register ``miso_shift`` loads ``read_value`` at the eighth
``spi_sclk`` edge of a read, so bit 4 must now load 1 in the cycle that loads a
read of address 0. The netlist of release 1.1 already holds a net that is 1 in
exactly that cycle (``u_spi_regs._0846_``, part of the decode of bit 5, which
is 1 in both revisions). A spare MUX2 selects its tie-high input with that
net, and passes the old ``D`` of ``miso_shift[4]`` otherwise. The net is found
by its function, not its name: ``flow/metal_eco.py`` simulates every net of
``spi_regs`` on all 2^17 values of the 17 registers behind the SPI frame, with
random values on every other register, over three seeds, and keeps the one
net that equals the load of address 0. It stops unless exactly one remains. It
then simulates the rewired cones on random values and checks each changed
``D`` against its planned function. The equivalence check of sign-off proves
the rewired netlist against the synthesized release 1.2 RTL.

Cells and wires
~~~~~~~~~~~~~~~

Each register takes the nearest free MUX2 and each mask register the nearest
free buffer. The slice groups hold two MUX2 each, four for each slice.

============== =========================== =================== =================
function       spare cells                 distance (um)       routed wire,
                                                               before and after
                                                               (um)
============== =========================== =================== =================
range gate, 16 ``mux2`` of groups slice0b,  26 to 179 from the event nets 470 to
engines        slice1a, slice1b, slice2b,  register            1,363, new gate
               slice3a, slice4b, slice5a,                      outputs 1,627
               slice6a, slice7a
mask bits, 8   ``buf`` of groups slice2a,   170 to 220 from    mask nets 971 to
               controla, slice5a, slice5b,  the mask register  2,408, new buffer
               slice6a                                         outputs 2,760
``ID`` bit 4   ``mux2`` of group controlc   70 from            63 to 248
                                            ``miso_shift[4]``
============== =========================== =================== =================

Of 480 spare logic cells, 25 are used and 455 are left, among them 31 MUX2.
The 25 tie nets that lose an input keep their other loads. The changed wiring
adds 6.8 mm to the 8.0 mm that the rerouted nets had, most of it in the mask
bits, which run from the first adder level at y = 950 to 990 um down to the
slice groups at y = 790 to 830 um and along the slice band.

Routing and masks
~~~~~~~~~~~~~~~~~

The 77 nets whose pins change (25 new, 16 event nets, the 8 mask bits, the
``ID`` select and ``D`` nets, 25 tie-low nets and one tie-high net) are routed
again, as the ECO of release 1.1 was, and the router may move neighbours on
Metal1 to Metal5. It never touches supply wiring. The grid uses Metal5 and
both top metals, and TopVia1, TopMetal1, TopVia2 and TopMetal2 hold nothing
but the grid and the pads, so those four layers stay as they are, and so does
every supply shape on the lower ones. Metal1 to Metal5 and Via1 to Via4
change, and the fill is redrawn on the five metals, while the fill of the
device layers and the top metals is copied from release 1.1.

We tried to hold more:

- Every other net's wire kept as fixed special wiring and the changed nets
  routed on Metal1 to Metal3 left 11 to 16 router violations at the pins of
  the rewired cells, 12 on Metal1 to Metal4, and 7 to 10 with NOR2 and
  inverter spares in place of the MUX2. From Metal2 up, the router found no
  access to some of their pins.
- Freeing the nets within 1 um of those pins as well raised the count to 33,
  and within 2 um to 85 and more.
- With Metal4 and Metal5 open to every net, keeping the old wire of the 27
  nets that only gain a pin changed nothing: the router routes a net whose pins
  change again in whole. 12 of the 77 changed nets ran partly on Metal4 in
  release 1.1, 8 of them (six mask bits, one event net and the ``ID`` select)
  also on Metal5, so Metal4, Metal5, Via3 and Via4 change in any routed
  version.

Holding Metal4 and up would need the old wires cut at the moved pins by our
own script and only short branches routed, which we have not done.

Timing
~~~~~~

The new paths are the event through the MUX2 into ``range_error``, the mask
bit through its buffer to the MUX2 select, and the ``ID`` select into
``miso_shift[4]``. All are single-cycle paths in ``clk_core``. A first route
with the mask bits taken straight from the mask registers missed setup by
0.45 ns at slow, at ``element_drop[0]`` to the first adder level, where 1.1 mm
of new wire had slowed the register's output by 0.9 ns; the buffers took most
of that away. The branch to the buffer still costs those adder paths 0.19 ns,
so func at slow has +0.161 ns at ``element_drop[1]`` against +0.349 ns in
release 1.1, and every other view is unchanged (run s7). The sign-off slack and
the slack with the grounded fill in the extraction, at every corner, are in
record r28.

Frozen table and goals
~~~~~~~~~~~~~~~~~~~~~~

The configuration of release 1.2 starts from release 1.1's final database and
keeps ports, pins, pin order, outline, placement, base layers and the clock
tree, and holds the layers TopVia1, TopMetal1, TopVia2 and TopMetal2. No entry
needs an exception: no register joins a clock tree, and the used spares keep
their places. ``make r12-frozen-check`` fails if the ECO's own comparison of
the two DEFs finds a change on a held layer or in any supply wiring. The goals
are 0 cells added, removed, moved and resized, and at most 150 nets rerouted:
the 77 changed nets and the neighbours that the router moved (35 in the
routed version, 112 nets in all), with a margin.

Olifants-RBF-512
----------------

Olifants-RBF-512 is a second tapeout with release 1.2's function and law
memories of 512 lines (the Olifants-RBF interface, sections Focal laws,
Registers and MBIST). It is laid out from its own RTL through the whole flow,
with the flow scripts of release 1.0 and its own settings
(``flow/settings_512.tcl``), in the build folder ``build/d512``. Its RTL is
release 1.2's RTL with ``derivative/rtl.patch``, and its bench release 1.2's
bench with ``derivative/bench.patch``, so that releases 1.0 to 1.2 build from
exactly the sources they were built from and the derivative's change reads as
one patch.

RTL
~~~

- Four law memories, ``u_law_west_low``, ``u_law_east_low``,
  ``u_law_west_high`` and ``u_law_east_high``, each a ``law_mem`` as before.
  The side comes from element bit 2 and the half from line bit 8.
- ``firing_ctrl`` gives one registered read enable per pair, chosen by bit 7
  of the line pair latched at the accepted edge, so a law load reads eight
  words from each of two memories in release 1.2's slots. ``law_hold`` goes to
  all four, so an SPI access waits for a running load whichever memory it
  addresses (review D4).
- ``law_word_mux`` picks each side's word from its low or high memory. Its
  select register moves at the edge that loads the memory's output register,
  so the preset path keeps release 1.2's timing.
- The MBIST sequencer runs the law engine twice, first on the low pair beside
  the buffers and then on the high pair, with release 1.2's switch-over before
  the first pass and after the second (review D2).

Outline
~~~~~~~

Release 1.0's method, with the height from the band stack and the width from
the area, would give the derivative a die of about 3.7 to 1 (review D1). Here
the die is solved for its aspect at 52% starting utilization, and the bands are
fitted into the height that results:

- core area W x H = (A + 1.764 mm2) / 0.52, with A the synthesized cell area
  and 1.764 mm2 the eight channel and four law macros
- die W + 700 um = 3 (H + 700 um), the 350 um pad ring on each side
- W at least the channel strip (3,741 um, as in release 1.0) and the law strip
  (four 784.48 um macros, the west and east halos, and the control gap that
  holds the twelve north pads from ``spi_sclk`` to ``irq``: 4,141 um)
- the slice band takes the height that the ADC band (70 um), the channel SRAMs
  (219.77 um), the law SRAMs (336.46 um) and the two 40 um halos leave

The first synthesis of the derivative's RTL at TAPS = 2 (commit 3a74953)
gives 33,728 cells and 0.494 mm2 of standard cells, and at TAPS = 3 40,112
cells, so TAPS stays at 2, as for the chip. With A = 0.494 mm2:

- core area 4.343 mm2, H = 992.2 um and W = 4,376.6 um
- the channel strip (3,741 um) and the law strip (4,141 um, of which 990 um
  are the north pads over the gap) both fit, so the area sets the width
- snapped to the rows and sites: core 4,377.12 x 997.92 um, die 5,080 x
  1,700 um (2.99 to 1), 51.7% utilization at the floorplan
- south pad pitch 123.3 um

===================== =========== =================================================================
band                  height (um) contents
===================== =========== =================================================================
ADC band              70          as in release 1.0, each channel's fence between the midpoints
                                  of its pads, drawn 15 um inside them
channel SRAM strip    219.77      eight macros from the west end, each as near its pads as the
                                  macro pitch (442.6 um against 369.6 um for three pads) allows,
                                  -197 to +318 um off its middle data pad; about 870 um open at
                                  the east end for the tree root and the way down to the output
                                  pads
halo                  40
slice band            286.0       the slices over their SRAM columns in 255.7 um at 45.9% local
                                  density, and along the north edge a 30.2 um strip in which each
                                  ``law_mem`` is fenced under its own macro
halo                  40
law strip             336.46      west low, west high, the control gap, east high, east low, pins
                                  facing south; ``spi_regs``, ``firing_ctrl`` and ``mbist`` fenced
                                  in the gap
===================== =========== =================================================================

The control gap is 1,221.4 um wide. The twelve north pads from ``spi_sclk``
to ``irq`` sit over it at an 80 um pitch, from 2,045 to 3,035 um, with a 5 um
I/O filler beside each supply pad, and the two I/O supply pads at the west end
of the north row stand over the west law memories (review D5). The other
edges keep release 1.0's pad order.

Clock tree
~~~~~~~~~~

The H-tree of release 1.0 is built for the wider core by the same script. Its
edges are longer, so the trunk takes 52 repeaters and still reaches every branch buffer in 13 levels, with each one-cut trunk net
kept near 300 um (about 303 um as placed, 7.6 uA at 1.25 times its average
current against 8.7 uA). The law memories hang on the law branches, and the
FIFO's read side and the control units, which lie among the middle slices,
hang on the control, east and law branches rather than on a slice's. Each
clock gate moves to the middle of its sinks before the leaf trees are built,
which took one leaf level off and the latest arrival from 3.51 to 3.21 ns at
the clock tree stage. The ADC clock mux moves to the middle of the ADC flops,
because by its pad at the west end the shift-mode port registers of the scan
clock spread 2.26 ns against the 1.5 ns port skew limit (0.92 ns after). The
output link's branch gets its trim buffer at a tolerance of 0.1 ns.

Run s9 gives an insertion delay of 3.002 ns and a skew of 0.383 ns at slow
(``make clock-tree``), against 3.5 ns and 0.6 ns, and the release run s12
3.015 ns and 0.379 ns.

From run d7 on, the core-side write pointer synchronizers have a branch of
their own from the west node. In run d8 the trunk's one-cut vias read 0.992 of
60% of the limit on sign-off's currents (s9: 0.931). The cause is the route of
``clk_trunk_west_0``: it leaves its Metal5 track on a staircase from 830.4 to
825.1 um, so its wire is 347 um long against 305 um and it has 12 more Via4
cuts, and its capacitance on sign-off's extraction rises from 45.6 to 49.1 fF.
The new branch loads the west node alone (4.1 to 5.4 uA). A straight segment of
300 um reads about 0.88. The repeater's output pin is a 0.69 x 0.265 um bar
beside an obstruction, which takes one cut only. Runs d9a to d9e tried two
cuts by a non-default rule (the router keeps one), trunk segments of 200 and
250 um (insertion delay 3.67 and 3.50 ns against 3.5 ns), routing the trunk
first (the same staircase) and a rule at three times the spacing (0.881 on the
flow's extraction against d8's 0.900). None reaches 0.90 at sign-off, so the
trunk's margin is a listed miss (review D6). A routed ECO that moves the
output via onto the pin's long bar and doubles the trunk's other vias is the
candidate fix.

Power grid, IR drop and MBIST current
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is release 1.0's over the wider core, fed by the same six VDD and six
VSS pads, with the four law memories under Metal5 macro grids. Peak power at
typical is 75.3 mW in run s9, 40.6 mW of it in the core. The static drop at
1.25 times peak is 0.840% on VDD and 0.362% on VSS, against 2%. The longer
axis costs about a third more drop than release 1.2's 0.629%. With the VDD pad
straps carried on to the inner ring (below), the release run s12 reads
75.5 mW, 40.8 mW in the core, and 0.398% on VDD and 0.372% on VSS.

MBIST makes one access per cycle on every memory of its pass. From the BIST
clock pins' energies in the macros' typical Liberty (110.9 pJ a write and
91.8 pJ a read for a law memory, 23.5 and 19.6 pJ for a channel buffer), the
first pass (eight buffers and two law memories) draws 34.1 mA while every
memory writes and the second pass 18.5 mA, against 42.3 mA at 1.25 times the
peak's core current. All twelve at once would draw 52.6 mA (review D2).

The power integrity check also counts the logic's current in each pass: the
clock tree, flip-flops and gates, from the activity of the MBIST simulation on
the final netlist over 256 cycles in which every memory of the pass writes,
with sign-off's typical parasitics (the power integrity notes, section
Olifants-RBF-512). With it the first pass draws 42.56 mA in run d8, 0.1% above
the limit of 42.51 mA, and the second 26.79 mA (review D7). The split of the
memories into passes is RTL, which is frozen, so this stays a listed miss. The
first pass's static drop, scaled from the peak's solve, is 0.40% against 2%.

Electromigration failed in the first pass. The west VDD pad fed the outer pad
ring's south-west corner, whose single 3 x 3 um TopVia1 array carried 1.48 mA
at 1.25 times peak, 1.108 of 60% of the limit (release 1.2: 0.754 on the whole
grid). The wider south band draws about twice release 1.0's current near that
corner. From run d8 on, the west and east VDD pad straps run past the outer
ring onto the inner ring's TopMetal1 side, the outer ring's east corners are
drawn, and the SRAMs' Metal5 straps take a 10 um pitch. The corner's TopVia1
then reads 0.484 and the whole grid 0.879, on a Via4 at the west law memory's
east supply pin. No VSS segment or via is nearer its limit than VDD's on the
same layer (run d8: Via1 0.466 against 0.503, Via4 0.478 against 0.879,
TopVia1 0.328 against 0.484).

The pad ring is two rings outside the main ring. Its VDD ring, 3 um wide, runs
from 323.8 to 326.8 um from the die edge, with Metal5 sides north and south
and TopMetal1 sides west and east. Its VSS ring starts 1 um inside the main
ring's outer VDD ring, so the ring generator draws only its north and south
Metal5 sides (328.8 to 330.8 um) and leaves out the TopMetal1 sides, which would
overlap VDD's. This holds for releases 1.0 to 1.2 and the derivative alike, and
the settings say so beside ``pad_ring_offset``.

RTL freeze
~~~~~~~~~~

The derivative's RTL is frozen at commit 3a74953 (``derivative/rtl.patch`` on
release 1.2's RTL). The first full pass, run s9, passed the bench, gate-level
simulation, equivalence, the RTL match, crossings and every timing view, and
its placed timing at slow met the period with +1.004 ns on ``clk_core`` (the
output link reads -3.86 ns with ideal clocks, as in release 1.0, and +0.80 ns
after the tree), so no report calls for an RTL change. Its misses are in the layout. The outline that
the freeze fixes is die_area_um2 = 8,636,000 (width 5,080 um, height
1,700 um), with the core 4,377.12 x 997.92 um, 350 um inside each die edge.
Every later RTL change of the derivative needs a reason from a report, a review
or a failing test.

Sign-off
--------

Each layout is signed off with a configuration of its own. All four include
the chip's shared settings (modes, I/O libraries by corner, macros, shift-mode
port timing, board loads, crossings and scan) and one locked limits file, and
each runs the chip testbench and the probe bench on its own sources:

.. list-table::
   :header-rows: 1

   * - configuration
     - signs
     - layout
     - sources and bench
     - limits and goals
   * - ``signoff/olifants.toml``
     - release 1.0
     - the final database of ``build/final``
     - the frozen RTL and testbench
     - ``signoff/olifants.limits.toml``, outline at most 7,164,500 um2
   * - ``signoff/olifants_1v1.toml``
     - release 1.1
     - the mask ECO on release 1.0's final database, in ``build/r11``
     - ``eco/rtl.patch`` and ``eco/bench.patch`` on a copy of the sources
     - release 1.0's limits, the generated frozen table of
       ``signoff/olifants_1v1_frozen.toml``, and the ECO goals of section
       Release 1.1 element mask
   * - ``signoff/olifants_1v2.toml``
     - release 1.2
     - the metal-only ECO on release 1.1's final database, in ``build/r12``
     - ``eco/rtl_1v2.patch`` and ``eco/bench_1v2.patch`` on top of release
       1.1's patches
     - release 1.0's limits, the frozen table and goals of section Frozen
       table and goals
   * - ``signoff/olifants_512.toml``
     - Olifants-RBF-512
     - its own layout from synthesis on, in ``build/d512``
     - ``derivative/rtl.patch`` and ``derivative/bench.patch`` on top of
       release 1.2's patches, and the probe bench's law access run
       (``collide``)
     - ``signoff/olifants_512.limits.toml``, outline at most 8,636,000 um2

The two limits files hold the same corners, clocks, port budgets, IR drop
limit and routing layers, and differ only in the die-area goal that each RTL
freeze fixed: 4,450 x 1,610 um for the chip and 5,080 x 1,700 um for the
derivative (the two sections RTL freeze above). Both also bound the bench
figure ``cycles_per_sum`` by 4. The ECO configurations start from the
database before them, so their frozen check compares the kept items with that
start. Release 1.0's and the derivative's configurations plant nine faults,
each in a view that one own check reads, and require that check to fail on it:
scan shift, reset, MBIST, latency, clock tree, electromigration, the floorplan
check twice and the lockstep windows. The electromigration fault, a lengthened
clock trunk, runs only in a release run.

The sign-off command measures the testbench on RTL and netlists, coverage and
mutants, equivalence with the synthesized RTL, clock-domain crossings, setup
and hold in both modes at the slow, typical and fast corners with extracted
parasitics and 5% OCV, port budgets and skew at port registers, slew,
capacitance and fanout, placement, routing, antennas, the power at the peak
workload and the static IR drop, DRC and LVS. The IR drop limit is 1.6% at the
peak workload, which is the specification's 2% at 1.25 times peak.

The project's own scripts measure the rest:

- clock insertion delay and skew against 3.5 ns and 0.6 ns at slow
- utilization, bands and keep-outs against this floorplan
- electromigration of the grid and the clock trunk at 1.25 times peak
- the static drop scaled to 1.25 times peak against 2% per rail, and on
  Olifants-RBF-512 the core current of each MBIST pass, SRAMs and logic,
  against 1.25 times the peak's core current, with the worse pass's drop
- the fixed latency, last byte at the pad within 13 cycles at slow
- the scan shift through every chain
- the four-state reset check, in which no control output is unknown after reset
- the MBIST run on the final netlist (twelve memories in two passes on
  Olifants-RBF-512)
- the lockstep sampling zones against the board windows

``make signoff`` brings the three releases and the derivative up to date
through their GDS and extraction, with the frozen checks of releases 1.1 and
1.2, and then runs the four configurations, two at a time. When all four have
ended, it runs every own check on the views of each run, whatever its verdict,
and prints one verdict line for each run and each check. The derivative's
checks read its views with its own flow settings. The target fails on a
SIGNOFF FAIL or ERROR verdict or on any failed own check, and with
``SIGNOFF_ARGS=--record`` also where a configuration has no line in the
record of sign-off figures. Only SIGNOFF PASS in all four, with every own check passing,
signs the design off.
