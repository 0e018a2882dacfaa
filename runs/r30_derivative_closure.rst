r30: closure of Olifants-RBF-512
================================

This record follows Olifants-RBF-512 from its first full pass (run s9, record
r29) to the layout that is handed off as release 2.0: runs d7 to d9e, the
interrupted sign-off runs s10 and s11, and the release run s12, a full
``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of 38e9b84 with an
empty build folder. Each class of miss is given with its cause, its fix and
its figures before and after.

.. image:: routed_512.png
   :width: 100%

Olifants-RBF-512 as signed off in run s12 (``make d512-picture``).

Electromigration
----------------

The project's check (``make electromigration``) holds the grid's segments and
vias and the clock trunk's one-cut vias at 1.25 times their average current
against 60% of the LEF's DC limit.

.. list-table::
   :header-rows: 1

   * - item
     - s9
     - d8
     - s12
     - goal
   * - grid, worst
     - 1.108 (TopVia1)
     - 0.879 (Via4)
     - 0.879 (Via4)
     - 0.90
   * - clock trunk, one-cut via
     - 0.931
     - 0.992
     - 0.992
     - 0.90

The grid (s9 to d8). The west VDD pad fed the outer pad ring's south-west
corner, whose single 3 x 3 um TopVia1 array carried 1.48 mA. The west and east
VDD pad straps now run past the outer ring's TopMetal1 side onto the inner
ring, the outer ring's east corners are drawn, and the SRAMs' Metal5 straps
take a 10 um pitch (commit 1aaa53e). The corner's TopVia1 fell from 1.116 to
0.484, TopVia2 from 0.636 to 0.273, Metal5 from 0.414 to 0.102, and the worst
grid item is now the Via4 array at the west law memory's east supply pin
(0.879). Per layer, no VSS segment or via is nearer its limit than VDD's (d8:
Via1 0.466 against 0.503, Via4 0.478 against 0.879, TopVia1 0.328 against
0.484).

The pad ring's VSS ring has no TopMetal1 sides in any release: it starts 1 um
inside the main ring's outer VDD ring, so the ring generator draws only its
north and south Metal5 sides (328.8 to 330.8 um from the die edge), while the
VDD ring (323.8 to 326.8 um) has Metal5 sides north and south and TopMetal1
sides west and east. The settings comment beside ``pad_ring_offset`` now says
so; releases 1.0 to 1.2 rebuilt bit for bit after that change, and again in
s12 (section Release run).

The trunk (s9 to d8). The trunk's figure rose from 0.931 to 0.992, and the
full run s12 reads 0.992 again on its own currents and parasitics, so the
partial run's reading is not the cause.
The new branch for the write pointer synchronizers loads the west node alone
(4.1 to 5.4 uA). The worst via is on ``clk_trunk_west_0``, whose route left its
Metal5 track on a staircase from y = 830.4 to 825.1 um: 347 um of wire against
305 um, and 12 more Via4 cuts. Its capacitance on sign-off's extraction rose
from 45.6 to 49.1 fF (s12: 49.1 fF of wire, 8.59 uA at 1.25 times its
average current). A straight 300 um one-cut segment reads about 0.88 on
sign-off's extraction. The repeater's output pin (``buf_8``, a 0.69 x 0.265 um
bar with an obstruction 0.11 um away) takes one cut only.

Three attempts, each judged at the tree stage or after routing:

- d9a: the trunk's non-default rule names the kit's double-cut vias. The
  router keeps its own single-cut vias, and the layout equals d8's.
- d9b and d9c: one-cut trunk segments of 200 and 250 um. The trunk grows to
  19 and 16 levels, and the latest branch arrival at the tree stage reaches
  3.67 and 3.50 ns, against the insertion delay limit of 3.5 ns.
- d9d: the trunk nets routed first. The same staircase on
  ``clk_trunk_west_0``; the layout equals d8's.
- d9e: the trunk rule at three times the spacing. 0.881 on the flow's
  extraction against d8's 0.900, which scales to about 0.97 on sign-off's by
  d8's ratio of the two.

None reaches 0.90 on sign-off's extraction, so the trunk's margin stays a
listed miss in ``signoff/pending`` with its figure (review D6). The candidate
fix, not tried, is a routed ECO that moves the repeater's output via onto the
pin's long bar and doubles the trunk's other vias. The check passes (its limit
is 1.0 of the 60% budget), so the miss is of the 10% margin that the
derivative's closure set itself.

Antennas
--------

Run s10 (a release run on 07f67c5, stopped) failed sign-off's antenna check
on one net, ``net12384``, at a ratio of 204.41 against 200: the Metal3 wire
into the west low law memory's ``A_ADDR[2]``, which the router's own check
passed. The routed ECO now places an antenna diode beside each memory pin that
the settings list (``eco_antenna_pins``, none in releases 1.0 to 1.2). The
router's check found 1 violation on d8's final database and 0 after. In s12
the antenna check passes (1 of 1).

Lockstep windows
----------------

Run d7 moved the core-side write pointer synchronizers beside the FIFO's write
side on a clock branch of their own, and the Gray pointer crossing fell from
1.90 to 4.25 ns to 0.35 to 0.60 ns at slow (record r29). On s12's extraction:

.. list-table::
   :header-rows: 1

   * - input
     - slow (ns)
     - typical (ns)
     - fast (ns)
     - board window (ns)
     - margin s12 (ns)
     - margin s9 (ns)
   * - ``rst_n`` rising
     - 1.73 to 2.11
     - 1.09 to 1.33
     - 0.74 to 0.90
     - changes 3 to 9
     - 0.89
     - 0.86
   * - ``trig`` rising
     - 1.42 to 1.88
     - 0.91 to 1.19
     - 0.64 to 0.83
     - changes 3 to 9
     - 1.12
     - not recorded
   * - ``adc_clk`` rise
     - 8.20 to 9.14
     - 8.99 to 9.55
     - 9.46 to 9.81
     - rises 1 to 5
     - 1.19
     - -0.52

The Gray pointer crossing takes 0.34 to 0.52 ns at slow, and the ``adc_clk``
zone stays 1.19 ns clear, as run d8 read it (0.89 ns overall, set by
``rst_n``). The check passes on the full run's extraction.

The ``rst_n`` zone's margin is 0.89 ns, against 1.37 ns in releases 1.0 to
1.2. The zone is the first reset stage's clock arrival less the delay from
the pin, with recovery and removal. At slow, the derivative's reset path from
the pin takes 0.65 to 0.72 ns, where release 1.0's takes 1.51 to 1.67 ns
(``make lockstep-windows`` on s12's views of release 1.0), while the clock
reaches the stage at 2.66 to 2.94 ns against 2.74 to 3.02 ns. The shorter
reset path moves the zone about 0.8 ns later, so its slow end (2.11 ns) is now
nearest the window, which opens at 3 ns. In release 1.0 the zone ended
1.65 ns before the window, and its margin was set by the fast start, 1.37 ns
after the previous window had closed; in the derivative that gap is 1.74 ns.
The board window itself is unchanged and every zone stays clear of it. The
board skew that ``rst_n`` may take falls to 0.89 ns on the derivative, so a
board for all four configurations takes 0.89 ns, under the 0.95 ns that the
integration notes gave for releases 1.0 to 1.2 (their ``trig`` margin).

Timing with metal fill
----------------------

``make d512-fill-timing`` on s12's layout adds the metal fill of the final
GDS (1,352,249 boxes) to the extraction as one grounded net and times both
modes at each corner, each in a session of its own. Every margin stays
positive:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - worst setup path
     - hold (ns)
     - worst hold path
   * - func
     - slow
     - +0.721
     - ``u_out_link.out_data[7]`` to pad ``out_data[7]``
     - +0.099
     - west low law collar ``data_q`` to ``A_BIST_DIN``
   * - func
     - typical
     - +0.338
     - the same
     - +0.082
     - the same
   * - func
     - fast
     - +0.138
     - the same
     - +0.069
     - the same
   * - shift
     - slow
     - +1.318
     - ``rst_n`` to ``g_adc[7]`` ``data_fall[2]``
     - +0.099
     - west low law collar ``data_q`` to ``A_BIST_DIN``
   * - shift
     - typical
     - +3.656
     - the same
     - +0.082
     - the same
   * - shift
     - fast
     - +4.949
     - the same
     - +0.069
     - the same

The two thinnest margins of the first pass stay positive with the fill: the
output link at fast (+0.154 ns in s9 without fill, +0.138 ns now with it) and
the west low law memory's BIST inputs at fast (+0.049 ns in s9 on
``A_BIST_WEN`` without fill; +0.069 ns now with it, on ``A_BIST_DIN``). In
functional mode at slow ``clk_core`` has +0.869 ns of setup and ``adc_clk``
+1.554 ns. The reports are ``build/d512/fill/fill_timing.rpt`` and the
``setup_*`` and ``hold_*`` reports beside it.

MBIST current and IR drop
-------------------------

``make power-integrity`` with the derivative's passes now counts the logic's
current in each MBIST pass (the power integrity notes, section
Olifants-RBF-512): the MBIST testbench runs on the final netlist once for each
pass, dumps 256 cycles in which every memory of the pass writes, and power
analysis reads each dump with the typical Liberty, sign-off's typical
parasitics and the core clock at 100 MHz. On s12's views:

.. list-table::
   :header-rows: 1

   * - pass
     - SRAM (mA)
     - logic (mA)
     - core (mA)
     - limit (mA)
     - static drop (%)
   * - 1: eight buffers and the low law pair
     - 34.84
     - 7.71
     - 42.56
     - 42.51
     - 0.399 (VDD), 0.372 (VSS)
   * - 2: the high law pair
     - 19.38
     - 7.41
     - 26.79
     - 42.51
     - 

The first pass draws 0.1% more than 1.25 times the peak's core current, so
the check fails:

    FAIL power integrity: 1 MBIST passes over 1.25 times the peak's core
    current and 0 rails over 2.0% in MBIST, MBIST core 42.56 mA against
    42.51 mA and its static drop 0.399%

The drop of that pass, sign-off's static solve at the peak scaled by the
ratio of currents, is 0.399% against the specification's 2%, so the grid
carries it; what fails is the current budget that the grid was sized for.
The split of the memories into passes is RTL, which is frozen, so this is a
listed miss (design review D7, ``signoff/pending``). Moving one law memory
from the first pass to the second would take about 9 mA (its BIST write
energy at 100 MHz) from the first pass and give it to the second, about 33 and
36 mA, both under the limit, in the same two passes. That is an estimate, and
it is left for a later RTL change. At
the peak workload the static drop at 1.25 times peak is 0.398% on VDD and
0.372% on VSS, against 0.840% and 0.362% in s9.

``make power-integrity-fault``, which triples the first pass's clock tree
power, fails on the same views with 49.34 mA. Since the clean check already
fails, this fault shows only that the check reads the raised report.

Sign-off run s12
----------------

Run s12 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
38e9b84 inside the workspace, so that the lock check has the lock to compare,
with an empty build folder on a new machine. It started at 14:38. It built
releases 1.0 to 1.2 and the derivative to their sealed, filled GDS and
extraction in 44 minutes, and at 15:22 started the four configurations two at
a time, the derivative first. Its DRC is the longest check: 9,674 s of the
derivative's run and 7,495 s of release 1.0's.

The derivative's sign-off ended at 18:05 with::

    SIGNOFF OPEN olifants_512 (not signed off): 29 passed; open: routing;
    not applicable: frozen, rebuilt, levels, record

Every check but ``routing`` passed, DRC (3 of 3), LVS (27 of 27), antennas,
slack (42 of 42), clocks, crossings, IR, power, bench (16 of 16), gate-level
simulation (24 of 24), mutants (29 of 30 and 19 of 20, survivors 13 and 99),
coverage and faults (8 of 8, ``long_trig_wire`` among them) included. The
``routing`` check's only open item is ``top_layer``, the tool row of all four
configurations, tried again in this run with signoff 1.6d and unchanged::

    fail top_layer: 46 nets above Metal5: adc_clk on TopMetal2 at 381.000
    105.000 um, adc_data[0] on TopMetal2 at 628.000 105.000 um, ...

The record check wrote 16 figures to ``runs/signoff.csv``: setup slack
+0.162 ns (func fast, ``out_data[7]``), hold +0.051 ns (fast, both modes,
``fifo_sample[81]`` to channel 6's buffer ``A_DIN[9]``), 33,696 synthesized
cells, 645,291 um2 of cells, 75.51 mW at the peak, die 8,636,000 um2. The
worst margins at each corner without fill:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
   * - func, slow
     - +0.795 (``out_data[7]``); core +1.080
     - +0.110 (west low law collar to ``A_BIST_DIN[60]``)
   * - func, typical
     - +0.383 (``out_data[7]``)
     - +0.087 (the same)
   * - func, fast
     - +0.162 (``out_data[7]``)
     - +0.051 (``fifo_sample[81]`` to ``A_DIN[9]``)
   * - shift, slow, typical, fast
     - +1.465, +3.739, +4.988
     - +0.110, +0.087, +0.051

Sign-off and the flow's timing engine read the same layout a little apart: the
flow's report (``make d512-timing``) gives hold +0.072 ns at fast without fill
and +0.069 ns with it, and setup +0.167 and +0.138 ns. With the flow's loss
from the fill applied to sign-off's figures, hold at fast is about +0.048 ns
and setup about +0.133 ns; that is an estimate, since sign-off reads no fill.

The project's own checks on the derivative's views, ``make own-checks
RELEASE=512`` run as soon as its sign-off had ended (``make signoff`` runs
them again once all four have ended):

::

    PASS scan shift: 8 chains, 1155 cycles, no reset during shift
    PASS reset check: no control output unknown after reset (random start)
    PASS MBIST: twelve memories in two passes, MBIST_RESULT 0000
    PASS latency: 128.31 ns against 130.0 ns (12.83 of 13 cycles)
    PASS clock tree: insertion 3.015 ns against 3.5 ns, skew 0.379 ns against 0.6 ns over 3953 register and memory clock pins
    PASS electromigration: worst ratio 0.992 of 60% of the LEF limit
    FAIL power integrity: 1 MBIST passes over 1.25 times the peak's core current and 0 rails over 2.0% in MBIST, MBIST core 42.56 mA against 42.51 mA and its static drop 0.399%
    PASS every check of the floorplan
    PASS lockstep windows: every zone clear of its board window by 0.89 ns or more

Release 1.0's sign-off ended at 17:28 with the same verdict as in s7::

    SIGNOFF OPEN olifants (not signed off): 29 passed; open: routing;
    not applicable: frozen, rebuilt, levels, record

and its recorded figures did not change. Its mutants left survivors 11 and
100, as before. Its own checks, run by ``make own-checks RELEASE=1v0`` on
s12's views as soon as its sign-off had ended, give s7's lines again: scan
shift 8 chains in 1,099 cycles, reset, MBIST ``0000``, latency 128.70 ns,
clock tree 3.138 and 0.476 ns, electromigration 0.887, power integrity
0.627%, the floorplan check and the lockstep windows (0.99 ns clear), all
PASS.

Release 1.1's sign-off ended at 19:48 with::

    SIGNOFF OPEN olifants_1v1 (not signed off): 29 passed; open: routing;
    not applicable: rebuilt, levels, faults, record

Its bench is release 1.2's changed bench patch (exact-cycle and every-cycle
checks); mutants 29 of 30 and 19 of 20, with survivors 12 and 100, the
survivors of release 1.0 in its numbering, so no new survivor; coverage
99.33% of lines and 99.20% of branches; frozen 7 of 7 and goals 6 of 6 (1,412
cells added, 2,286 nets rerouted, none moved or resized); recorded figures
unchanged.

Release 1.2's sign-off was in its DRC when the machine's stop ended s12,
so ``make signoff`` printed no verdict table and ran no own checks on all
four (run s13, record r31, gives both); the derivative's and release 1.0's own checks above were
run by ``make own-checks`` on the same views, and so were release 1.1's,
which give s7's lines again: scan shift 8 chains in 1,115 cycles, reset,
MBIST ``0000``, latency 128.82 ns, clock tree 3.140 and 0.477 ns,
electromigration 0.887, power integrity 0.629%, the floorplan check and the
lockstep windows (0.95 ns clear), all PASS.

Releases 1.0 to 1.2 rebuild bit for bit. A second build of commit 265b21c,
release 1.2's commit, made beside s12 in its own folder, has the same
synthesized netlists (release 1.0's and release 1.2's patched RTL), final
databases, DEFs and netlists of all three releases, byte for byte. Their GDS
files differ only in the dates of the library and structure records (494 of
them), and their SPEF files only in the ``*DATE`` line.

Hand-off of release 2.0, on s12's build:

- ``make d512-views``: GDS, LEF, both netlists, SPEF at slow, typical and
  fast, ``func.sdc`` and ``shift.sdc``, and Liberty for each mode and corner
  (``olifants_func_slow.lib`` to ``olifants_shift_fast.lib``), each written
  in a session of its own; the fast views hold fast delays (a clock-to-output
  arc of 2.84 ns against 6.75 ns at slow).
- ``make d512-pad-list-check``: ``PASS pad list: doc/pad_list_512.rst
  matches the final database``.
- ``make mbist-every`` on the final netlist with the derivative's bench:
  ``PASS MBIST: twelve memories in two passes, MBIST_RESULT 0fff``, a stuck
  read data bit in every memory, and its fault, memory 8 left fault-free:
  ``FAIL MBIST: 1 errors, MBIST_RESULT 0eff``.
- ``make d512-fill-timing``: section Timing with metal fill.

The derivative's release run, v3, is ``signoff run
signoff/olifants_512.toml --release`` on the same build, which adds the
electromigration fault (a lengthened trunk) and allows nothing open. It was
started at 18:45 and ended by the machine's stop before its verdict; it was
run again as v4 (record r31).
