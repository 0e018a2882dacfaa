r27: spare cells in release 1.1
===============================

Release 1.0 has no spare cells. Release 1.1 opens the base layers for its
functional ECO (record r26), and its ECO stage seeds 24 spare groups so that a
later fix can be made in metal alone. The number, contents and places are
derived in the Olifants-RBF implementation plan, section Spare cells; the
script is ``flow/spare_cells.tcl``, which ``flow/mask_eco.tcl`` runs after the
ECO's own cells are legalized and before the incremental route. Figures are
those of the ECO stage as rebuilt by run s6.

Result
------

======================================================= ======================
item                                                    result
======================================================= ======================
groups                                                  24: 16 in the slice
                                                        band, 5 in the control
                                                        area, 3 beside the
                                                        output link
cells                                                   624: 480 logic cells
                                                        (48 scan flops, 96
                                                        NAND2, 96 NOR2, 96
                                                        inverters, 48 MUX2,
                                                        96 buffers) and 144
                                                        tie cells
share of release 1.0's 39,818 placed cells              1.2% (logic), 1.6%
                                                        (all)
farthest cell from its group's target point             11.4 to 50.2 um
release 1.0 cells moved                                 0
router DRC violations after the incremental route       0 (with the ECO's
                                                        cells, record r26)
tie nets routed                                         144
======================================================= ======================

=========== ===================== ============ =========== ===================== ============
group       target point (um)     farthest     group       target point (um)     farthest
=========== ===================== ============ =========== ===================== ============
slice0a     473.2, 791.9          46.6 um      slice6a     3112.7, 825.9         36.4 um
slice0b     659.6, 788.1          32.3 um      slice6b     3298.7, 799.5         27.2 um
slice1a     902.3, 784.4          50.2 um      slice7a     3556.1, 788.1         21.0 um
slice1b     1097.4, 791.9         24.5 um      slice7b     3750.7, 788.1         18.7 um
slice2a     1356.8, 818.4         42.7 um      controla    1793.6, 1018.7        29.2 um
slice2b     1537.1, 822.1         26.2 um      controlb    1862.4, 1018.7        26.8 um
slice3a     1784.9, 818.4         20.9 um      controlc    1931.2, 1014.9        34.9 um
slice3b     1966.5, 825.9         32.3 um      controld    1999.9, 1041.4        20.8 um
slice4a     2256.5, 814.6         23.5 um      controle    2068.7, 1003.6        22.7 um
slice4b     2430.7, 788.1         34.3 um      linka       3183.6, 406.4         17.0 um
slice5a     2672.5, 825.9         18.8 um      linkb       3368.3, 372.3         12.5 um
slice5b     2864.8, 810.8         33.1 um      linkc       3553.0, 387.4         11.4 um
=========== ===================== ============ =========== ===================== ============

Every input is tied (``RESET_B`` high, all others low), every spare, tie cell
and tie net is dont_touch, and outputs are left open. The spare flops have
their clock tied low, get no clock tree and stay outside the scan chains; the
frozen table lists them as clock tree exceptions (``spare_*_flop_*``). The
layout picture of release 1.1 (``runs/routed_1v1.png``) marks the groups.

What went wrong on the way
--------------------------

The first sign-off trial of the ECO's database failed in the frozen check
before it compared anything: each tie net had the name of its tie cell, and
the netlist that sign-off writes cannot hold a net and an instance of one name.
The tie nets now end in ``_net``.

Not checked
-----------

- No fix has been made with the spares, so their use in metal alone is
  planned (Olifants-RBF implementation plan, section Metal-only fixes) and not
  tried.
- The spare flops' clock pins are tied, so the sign-off timing does not time
  them; a flop taken into use needs its clock, skew and hold timed then.
