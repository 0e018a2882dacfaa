r28: the range flag as a metal-only ECO on release 1.1
======================================================

Release 1.2 stops a dropped element's range events from setting
``FLAGS.RANGE`` and reads revision 3 in ``ID`` (Olifants-RBF interface,
section Range events). It is made with release 1.1's spare cells on release
1.1's final routed database, by ``make r12-eco`` (``flow/metal_eco.py`` plans
the rewiring, ``flow/metal_eco.tcl`` applies and routes it). The plan is in the
Olifants-RBF implementation plan, section Release 1.2 range flag. The figures
are those of the stage as built in the session's build folder, runs e4, e5 and
t3; run s7 rebuilt the stage from a clean checkout with the same DEF, and its
sign-off figures are given where they are newer.

Rewiring
--------

============================================ ====================================
item                                         result
============================================ ====================================
spare cells used                             25: 17 ``mux2`` (16 range gates,
                                             ``ID`` bit 4), 8 ``buf``
spare logic cells left                       455 of 480 (31 ``mux2``, 88 ``buf``)
nets cut                                     16 event nets and the ``D`` net of
                                             ``miso_shift[4]`` leave their
                                             register; 43 spare inputs leave 25
                                             tie-low nets
nets added                                   25: 16 gate outputs, 8 buffered mask
                                             bits, ``eco_id_4``
nets that gain a pin                         8 mask bits (a buffer each), the
                                             16 event nets and the ``ID`` data
                                             net (a MUX2 ``A0`` each), the ``ID``
                                             select (``u_spi_regs._0846_``) and
                                             one tie-high net
nets routed again, pins changed              77
nets whose wiring changed, with neighbours   112 (35 neighbours; no clock net,
                                             one branch of the scan enable)
cells added, removed, moved or resized       0
router DRC violations, antenna violations    0, 0
============================================ ====================================

Before the database was touched, the planner found exactly one net of
``spi_regs`` equal to the load of a read of address 0 over all 2^17 values of
the 17 registers of the SPI frame, in each of three seeds, and after rewiring
its simulation found each changed ``D`` equal to its planned function on 4,096
random words. The sign-off equivalence check then proved the netlist against
the synthesized release 1.2 RTL.

Layers and fill
---------------

``flow/layer_diff.py`` compares the two final DEFs net by net
(``build/r12/final/layers.rpt``):

====== ================ ============== ====== ================ ==============
layer  elements removed elements added layer  elements removed elements added
====== ================ ============== ====== ================ ==============
Metal1 210              227            Via1   112              151
Metal2 429              674            Via2   144              245
Metal3 233              463            Via3   62               158
Metal4 104              266            Via4   36               94
Metal5 29               75
====== ================ ============== ====== ================ ==============

The supply wiring is unchanged, and TopVia1, TopMetal1, TopVia2 and TopMetal2
have no change, which ``make r12-frozen-check`` checks against the
configuration's held layers. The fill is drawn again on Metal1 to Metal5
(210,931, 224,788, 134,153, 231,958 and 232,463 patterns, against 210,917,
224,816, 134,364, 232,011 and 232,534 in release 1.1), and the 97,949 patterns
of Activ and GatPoly, TopMetal1 and TopMetal2 are copied from release 1.1's
GDS.

Slack
-----

Sign-off's slack check without fill (run s7, 5% derates), worst of each view:

====== ======= =============== =============== =============== ===============
mode   corner  setup 1.1 (ns)  setup 1.2 (ns)  hold 1.1 (ns)   hold 1.2 (ns)
====== ======= =============== =============== =============== ===============
func   slow    +0.349          +0.161          +0.196          +0.196
func   typical +0.423          +0.423          +0.124          +0.124
func   fast    +0.156          +0.156          +0.065          +0.065
shift  slow    +1.265          +1.265          +0.196          +0.196
shift  typical +4.280          +4.280          +0.124          +0.124
shift  fast    +5.250          +5.250          +0.065          +0.065
====== ======= =============== =============== =============== ===============

The one view that moves is func at slow: its worst path is now
``element_drop[1]`` to ``u_adder_tree.pair[0][16]`` (+0.161 ns), where the
buffer's 200 um branch adds load to the mask register; in release 1.1 the worst
path there ran from an apodizer of slice 7 (+0.349 ns). The gated range
registers and ``miso_shift[4]`` are not among the worst paths of any view.

With the grounded fill of each release's own GDS in the extraction, timed by
``make fill-timing`` at every corner in sign-off's capacitance unit (run t3):

====== ======= =============== =============== =============== ===============
mode   corner  setup 1.1 (ns)  setup 1.2 (ns)  hold 1.1 (ns)   hold 1.2 (ns)
====== ======= =============== =============== =============== ===============
func   slow    +0.038          +0.038          +0.087          +0.087
func   typical +0.474          +0.474          +0.138          +0.138
func   fast    +0.188          +0.188          +0.073          +0.073
shift  slow    +0.977          +0.977          +0.015          +0.016
shift  typical +4.258          +4.258          +0.038          +0.039
shift  fast    +5.245          +5.245          +0.063          +0.063
====== ======= =============== =============== =============== ===============

With the grounded fill the worst paths of both releases are the same, and
every margin stays positive. The typical corner of release 1.1 with fill,
which record r25 left out, has +0.038 ns of hold at least (shift).

What went wrong on the way
--------------------------

- e4, the first route, took the mask bits straight from the mask registers to
  the MUX2 selects. Sign-off's slack check failed setup at slow by 0.453 ns,
  at ``element_drop[0]`` to ``u_adder_tree.pair[0][16]``: the register drove
  222 fF with a 1.40 ns slew, against its release 1.1 load of the first adder
  level alone. A spare buffer beside each mask register now carries the bit
  to the slices (e5).
- The equivalence check of e4 compared the layout with a netlist synthesized
  from an earlier draft of the patch: the synthesis stamp hashed
  ``design.json`` and not the patched RTL. The stamp of release 1.2 now takes
  the patched sources' stamp. Release 1.1's stamp has the same gap and is left
  as it is, since its scripts are frozen.

Trials that held more layers
----------------------------

Each kept every other net's wire as fixed special wiring for the router's
session (or not, where said) and routed the changed nets of e4 (61 nets):

====== ============================================== =========================
trial  setting                                        result
====== ============================================== =========================
t12a   held wiring, Metal1 to Metal3                  13 to 16 violations at the
                                                      rewired pins after 64
                                                      iterations
t12b   held wiring, Metal2 to Metal3                  stopped: no access point
                                                      for 27 pins
t12c   held wiring, Metal1 to Metal4                  15
t12d   held wiring, Metal1 to Metal3, nets within 1   33 (1 um), 85 and rising
       um or 2 um of the pins freed                   (2 um, stopped)
t12e   held wiring, NOR2 and inverter spares,         7 to 10 (Metal1 to Metal3),
       Metal1 to Metal3 and to Metal5                 12 (to Metal5), stopped
t12f   no held wiring, every net limited to Metal1 to over 100,000, stopped: the
       Metal3                                         old wires above Metal3
t12g   no held wiring, Metal1 to Metal5, the 27 nets  the same 102 rerouted nets
       that only gain a pin keep their wire           as e4: the router routes
                                                      them again in whole
====== ============================================== =========================

``make r12-frozen-check-fault`` shows the layer check failing on a supply
segment moved by one unit and on a Metal5 signal segment drawn on TopMetal1.

Not checked
-----------

- Crosstalk on the long mask nets is not analysed.
- The old wires of the changed nets are not cut by a script of our own, which
  would let Metal4, Metal5, Via3 and Via4 stay as they are.
