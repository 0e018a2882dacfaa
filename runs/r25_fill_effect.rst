r25: metal fill in the extraction
=================================

Release 1.0 is timed on parasitics that OpenROAD extracts from the final DEF,
and the DEF holds no fill. The fill stage (record r19) draws 1,094,802 metal
fill boxes into the GDS alone, from Metal1 to TopMetal2, at 0.5 um from drawn
metal on Metal1 to Metal5 and 3.1 um on the top metals. The output link had
the least margin at sign-off (hold +0.057 ns at slow, setup +0.220 ns at fast),
so we measured what the fill does to timing and to the clock tree.

Method
------

``flow/fill_to_db.py`` reads every filler shape (datatype 22) of the filled GDS
in top-cell coordinates and writes a copy of the final DEF with them in. The
GDS and the DEF share the origin and the 1 nm unit, so the boxes go in exactly
as drawn. ``make fill-effect`` (``fill_effect.mk``) then builds the database
from that DEF, extracts it with ``flow/extract.tcl``, times both modes at slow
and fast with ``flow/timing_report.tcl``, one corner a session, and runs the
clock tree check on the unfilled and the filled parasitics.

The extractor does not see DEF fill. With the boxes written as the DEF's own
fill, OpenROAD read all 1,094,802 of them, yet the extraction still took 428,289
wires and wrote a SPEF equal to the release SPEF in every line but the date.
The fill therefore goes in as a ground net (``metal_fill``) of 1,094,802 fill
wires, which the extractor takes as neighbours of every signal wire::

    unfilled  Extract 40277 nets, 280783 rsegs, 280783 caps, 427800 ccs  (428289 wires)
    filled    Extract 40278 nets, 280783 rsegs, 280783 caps, 407587 ccs  (1523091 wires)

Grounded fill takes more charge than the floating fill on the wafer, so the
figures below bound the effect from above. The unfilled figures bound it from
below. Total wire capacitance in the unscaled SPEF rises from 514.0 to
550.6 pF (7.1%), and on the nets named for clocks from 14.8 to 16.7 pF (13%).

Sign-off extracts the same way with the same rules, then scales capacitance by
1.12 at slow and 0.88 at fast. We scaled our SPEF in the same way and timed it
with the flow's script. On the unfilled DEF this gives sign-off's release
figures to the picosecond (link hold +0.057 ns at slow, link setup +0.220 ns at
fast, shift hold +0.078 ns at slow, clock insertion 3.138 ns and skew
0.476 ns), so the table gives that basis. ``make fill-effect`` itself times the
unscaled SPEF, as the flow's timing report always has. Its figures are in the
last column.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - unfilled
     - grounded fill
     - change
     - change, unscaled
   * - func slow, setup worst (``clock_divider``)
     - +0.804
     - +0.763
     - -0.041
     - -0.037
   * - func slow, link setup (``out_data[7]``)
     - +1.058
     - +1.149
     - +0.091
     - +0.080
   * - func slow, link hold (``out_data[0]``)
     - +0.057
     - **-0.102**
     - -0.159
     - -0.142
   * - func fast, setup worst = link setup (``out_data[7]``)
     - +0.220
     - +0.248
     - +0.028
     - +0.031
   * - func fast, link hold (``out_data[0]``)
     - +1.577
     - +1.528
     - -0.049
     - -0.054
   * - func fast, hold worst (channel SRAM ``A_DIN[3]``)
     - +0.067
     - +0.075
     - +0.008
     - +0.002
   * - shift slow, setup worst (``out_clk``)
     - +1.266
     - +0.979
     - -0.287
     - -0.256
   * - shift slow, hold worst (read pointer synchronizer)
     - +0.078
     - **-0.103**
     - -0.181
     - -0.157
   * - shift fast, setup worst
     - +5.251
     - +5.252
     - +0.001
     - +0.000
   * - shift fast, hold worst (read pointer synchronizer)
     - +0.063
     - +0.020
     - -0.043
     - -0.041
   * - core clock insertion delay, slow
     - 3.138
     - 3.272
     - +0.134
     - +0.110
   * - core clock skew, slow
     - 0.476
     - 0.507
     - +0.031
     - +0.017

The link hold miss comes from the forwarded clock. At slow on the unscaled
basis, the clock divider's output net grows from 132.9 to 156.9 fF, and
``out_clk`` reaches its pad 0.256 ns later, against 0.106 ns for
``out_data[0]``. Setup on the link gains for
the same reason. Six of the nine link ports miss hold at slow, and the three
that meet it keep at most +0.073 ns:

.. list-table::
   :header-rows: 1

   * - port
     - unfilled
     - grounded fill
   * - ``out_data[0]``
     - +0.057
     - -0.102
   * - ``out_data[2]``
     - +0.059
     - -0.093
   * - ``out_data[1]``
     - +0.071
     - -0.080
   * - ``out_data[4]``
     - +0.078
     - -0.069
   * - ``out_data[3]``
     - +0.086
     - -0.060
   * - ``out_frame``
     - +0.115
     - -0.044
   * - ``out_data[6]``
     - +0.205
     - +0.066
   * - ``out_data[5]``
     - +0.206
     - +0.072
   * - ``out_data[7]``
     - +0.208
     - +0.073

The shift hold miss is a single end,
``u_sample_fifo.g_read_pointer_sync[2].u_sync.first_stage/D``, launched from
``read_gray[2]`` on the core tree. Its capture clock, which runs through the
ADC tree in shift mode, arrives 0.355 ns later with the fill (unscaled basis)
against 0.090 ns for the launch. The next hold ends in shift at slow are the
channel SRAM inputs and scan inputs at +0.218 ns or more, and none of them
lost more than 0.03 ns. At fast, every one of the ten worst hold ends in both
modes stays within 0.012 ns of its unfilled slack, apart from the synchronizer
above. At the typical corner, timed the same way on the unscaled SPEF, the
release's worst hold, the same synchronizer in shift, falls from +0.052 to -0.034 ns, and
link hold from +0.974 to +0.886 ns, while setup stays above +0.50 ns.

Margins
-------

With grounded fill, two hold targets are missed: the output link at slow
(-0.102 ns) and the read pointer synchronizer in shift mode at slow and typical
(-0.103 and -0.034 ns). Setup, the link's setup at fast and the clock tree
limits (3.5 and 0.6 ns) keep their margins. Since this is a bound from above,
it does not show that the floating fill misses, but it cannot clear the two
hold targets either. Release 1.1 should extract with the fill in before its
hold repair, or add hold margin on those two paths.

Not modeled or not checked
--------------------------

- Floating fill. OpenROAD's extractor has no floating conductor, and we have
  no field solver to take it from below the grounded figure.
- Activ and GatPoly fill (42,520 patterns). The extraction rules cover the
  seven metal layers alone.
- The sign-off command on the filled database. It extracts its own parasitics
  from the DEF, so the sign-off basis above is our timing of its scaling.
- Electromigration and static IR drop, which the fill leaves alone as it
  carries no current.
- Crosstalk, as in every run, since no timing here uses coupling.

Release 1.1
-----------

Release 1.1 puts the fill into its timing ahead of its last repair (the
Olifants-RBF implementation plan, section Metal fill, and record r26). Its
final stage times the ECO layout at slow on parasitics extracted with the fill
of its own GDS as a ground net, adds the least delay at the ends that miss
hold (15 cells: the nine link ports and the read pointer synchronizer) and
sizes one new cone cell for setup. ``make fill-effect FILL_BUILD=build/r11``
on the final layout of release 1.1 then gives, on the unscaled basis, link
hold at slow +0.327 ns unfilled and +0.194 ns with grounded fill, shift hold at
slow +0.176 and +0.075 ns, the link's setup at fast +0.184 and +0.219 ns, and a
clock insertion of 3.059 and 3.170 ns. Every margin stays positive with
the fill's bound from above.

Release 1.0 keeps its layout, and with it the two hold misses above under
grounded fill: it is signed off without fill in the extraction, as before.

The typical corner was not timed with the fill on release 1.1. Its worst hold
without fill is +0.124 ns (sign-off, both modes), and at slow the fill took
0.101 ns from the synchronizer's shift hold on the unscaled basis.
