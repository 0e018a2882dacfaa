r29: the first full pass of Olifants-RBF-512
============================================

Olifants-RBF-512 was taken from its RTL (``derivative/rtl.patch`` at
3a74953) through the whole flow in ``build/d512``, runs d0 to d6, and signed
off in full by run s9 (``signoff run signoff/olifants_512.toml`` on the build
of 5e5e890, then ``make own-checks RELEASE=512`` on its views). The pass is
not signed off: s9 reads SIGNOFF FAIL, and two own checks fail. Every miss is
in ``signoff/pending``.

.. image:: routed_512.png
   :width: 100%

Outline
-------

The die is solved for 3 to 1 at 52% starting utilization from the first
synthesis (0.494 mm2 of cells and 1.764 mm2 of macros, core area 4.343 mm2),
with the 350 um ring on each side, and the bands are fitted into the core
height (the Olifants-RBF plan, section Olifants-RBF-512). Release 1.0's method
would have given 3.7 to 1 (review D1).

================================ ======================================
item                             value
================================ ======================================
die                              5,080 x 1,700 um, 8,636,000 um2, 2.99:1
core                             4,377.12 x 997.92 um
width bounds                     channel strip 3,741 um, law strip 4,141 um
slice band between halos         286.0 um (255.7 um at 45.9% for slices)
south pad pitch                  123.3 um
control gap under the north pads 1,221.4 um, pads from 2,045 to 3,035 um
utilization                      51.7% floorplan, 52.8% global, 55.2% final
cells                            33,728 synthesized (TAPS 2), 42,417 placed
================================ ======================================

The macro pitch (442.6 um) is wider than three south pads (369.6 um), so the
channel SRAMs stand from -197 to +318 um off their middle data pads and about
870 um stay open at the east end.

Runs
----

The first layout (d1) met timing after the tree (+0.134 ns), with 0 router
violations. The later runs changed the clock structure only:

- d2: the FIFO's read side and the control units hang on the control, east and
  law branches, which took 290 sinks off slice 5's tree, and each clock gate
  moves to the middle of its sinks, which took one leaf level off. The latest
  arrival fell from 3.51 to 3.21 ns at the tree stage.
- d3: a trim buffer on the output link's branch (tolerance 0.1 ns), which
  brought its port registers from 0.36 to 0.25 ns off the clock's mean.
- d4: a delay cell on each read pointer synchronizer, because its shift hold
  at slow with the grounded fill read -0.33 ns.
- d5: sign-off's clocks check failed the shift-mode port skew of the scan
  clock (2.26 ns against 1.5 ns), since the ADC clock mux stood by its pad at
  the west end. The mux moved to the middle of the ADC flops (0.92 ns).
- d6: with the mux among its flops the synchronizers' shift hold with fill is
  1.3 to 1.9 ns without the delay cells, so they came out again.

Timing
------

Run s9, sign-off's extraction, 5% derates and the specification's
uncertainties, worst setup and hold in ns:

============ ======= ====== ============================================================
view         setup   hold   worst path
============ ======= ====== ============================================================
func slow    +0.843  +0.148 setup: ``out_data[1]`` at the pad; core +1.093,
                            ``element_drop[0]`` to ``adder_tree.pair[0][16]``
func typ     +0.389  +0.105 ``out_data[1]`` at the pad
func fast    +0.154  +0.049 setup ``out_data[1]``; hold west low law collar to
                            ``A_BIST_WEN``
shift slow   +1.694  +0.148 ``out_clk`` divider to the pad
shift typ    +3.885  +0.105
shift fast   +5.030  +0.049
============ ======= ====== ============================================================

With the metal fill in the extraction as a grounded net (``make
d512-fill-timing``) the worst figures are setup +0.162 ns and hold +0.057 ns
(func fast); func slow reads +0.867 and +0.152 ns. The placed design met the
period at slow with +1.004 ns on ``clk_core`` before routing.

Congestion
----------

At global route every gcell edge over the adjusted capacity still has free
tracks, so the overflow is 0. Of 322 edges over the adjusted capacity, 28 lie
in the north strip (at most 114%), 6 in the control gap and none on the tree's
way east. The rest lie in the slice band and the channels between the SRAMs.

Clock tree, IR drop and electromigration
----------------------------------------

==================================== ================== =====================
check (``make own-checks``)          Olifants-RBF-512   release 1.2 (s7)
==================================== ================== =====================
insertion delay, skew at slow        3.002, 0.383 ns    3.140, 0.477 ns
trunk repeaters, levels              52, 13             13 levels
static drop at 1.25 times peak       0.840% VDD,        0.629% VDD
                                     0.362% VSS
MBIST SRAM current, pass 1 and 2     34.1, 18.5 mA      (one pass)
                                     (limit 42.3 mA)
grid electromigration                **1.108**          0.754
clock trunk electromigration         0.931              0.890
latency                              128.53 ns          128.82 ns
scan shift                           8 chains, 1,155    1,115 cycles
                                     cycles
lockstep margin                      **-0.52 ns**       0.95 ns
==================================== ================== =====================

Reset, MBIST (twelve memories in two passes, at most ten enabled in a cycle)
and the floorplan check pass.

What failed
-----------

- Sign-off s9: SIGNOFF FAIL with 28 checks passed. ``routing`` failed on the
  ``top_layer`` item (the bond pads' TopMetal2 pins, a tool row committed after
  s9 started); ``faults`` failed because ``long_trig_wire``'s command already
  fails on the clean copy, through the lockstep miss; ``record`` failed
  because s9 ran without ``--record``.
- Electromigration: the west VDD pad feeds the outer pad ring's south-west
  corner, and its single 3 x 3 um TopVia1 array carries 1.48 mA at 1.25 times
  peak (1.108). Release 1.0's corner carried half that current. A trial that
  closed the outer ring's open east corners (the grid generator leaves them out
  at the derivative's 30.08 um east margin) brought it only to 1.098. A second
  array from the inner ring's TopMetal1 side is the next fix.
- Lockstep: the adc_clk zone (4.48 to 9.26 ns) reaches 0.52 ns into its
  window. The Gray pointer crossing spreads over 1.90 to 4.25 ns at slow, and
  the adc_clk insertion grew when the mux moved away from the pad (d5). The
  layout of d3, with the mux by its pad and no delay cells, cleared the window
  by about 1.2 ns.

After s9
--------

Run d7 (commit 88ea2b4, built outside ``build/``) cleared the lockstep miss.
The core-side synchronizers of the Gray write pointer had been placed 1.9 to
3.3 mm east of the pointer registers, which sit by the ADC write side at about
0.5 mm. They are now fenced with the FIFO's write side and clocked by a branch
of their own from the west node of the tree, so the crossing takes 0.36 to
0.53 ns at slow:

======= ============== ==============
corner  s9 zone (ns)   d7 zone (ns)
======= ============== ==============
slow    4.48 to 7.52   8.38 to 9.30
typical 6.75 to 8.64   9.12 to 9.66
fast    8.04 to 9.26   9.56 to 9.90
margin  -0.52          1.10
======= ============== ==============

The first try broke the output link's hold at slow with grounded fill
(-0.056 ns), because the router took the divider's scan wire the long way
round channel 7's SRAM. That load now hangs on a buffer beside the divider,
and the link keeps one delay cell a pad. In d7, sign-off's slack and clocks
checks pass (setup +0.150 ns, hold +0.063 ns, shift port skew 1.03 ns), and
with grounded fill the worst figures are setup +0.130 ns and hold +0.070 ns
(func fast). The ``rst_n`` zone's margin fell from 0.86 to 0.75 ns. d7 has no
full sign-off run, DRC, LVS or electromigration run yet.

Three trials on the grid followed (not committed). Carrying the west and east
VDD pad straps past the outer ring's TopMetal1 side onto the inner ring took
TopVia1 from 1.116 to 0.577 and the static drop at peak from 0.66% to 0.34%,
but the west low law memory's eastmost Via4 array, 4 um from a TopVia1 of its
TopMetal1 strap, then read 1.014, and wider SRAM straps made it 1.164.

Not run in this pass: the timing views of the hand-off (``make views``) and a
release run.
