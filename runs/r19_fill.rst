r19: Activ, GatPoly and metal fill
==================================

The GDS build ends with a fill stage of our own after the seal ring. It
draws Activ and GatPoly filler outside every cell, and filler on Metal1 to
Metal5 and both top metals over the whole die inside the seal ring. The
stage reads only the sealed GDS, so it follows the layout when cells move.

In s3 the kit's density deck failed five rules on the release GDS::

    AFil.g   chip (0,0)-(4450,1610)        ratio_percent : 32.576
    GFil.g   chip (0,0)-(4450,1610)        ratio_percent : 11.422
    M1Fil.h  window (2400,400)-(3200,1200)  ratio_percent : 24.714
    M2Fil.h  window (1200,400)-(2000,1200)  ratio_percent : 24.928
    M5Fil.h  window (1200,400)-(2000,1200)  ratio_percent : 22.453  (one of 7)

Cause
-----

The flow ran the kit's fill script without its Activ and GatPoly step,
because that step had not ended after 27 minutes on a die of this size, so
Activ and GatPoly held only what the cells and macros draw. The kit's metal
fill draws squares of 1 um and 3.5 um, 1.5 um apart on Metal1 and Metal2
and 2 um apart above, and they seldom fit between the rails of the
standard-cell rows. In 100 x 100 um of cells at (2500,700) it placed 37
squares on Metal1 (0.4% of the area), which left the windows over the
channel SRAM strip just under 25% on Metal1 and Metal2. On Metal5 the slice
band is signal wiring with narrow gaps, and the supply straps run only over
the SRAMs.

Fix
---

``flow/fill.py`` replaces the kit's script in the GDS recipe. It takes the
free area of each layer from the drawn shapes and fills it in passes of
falling size, each polygon with its own origin, so that the fill lines up
with the gap it sits in. Every fill box is widened by half the gap between
fill boxes before it is placed, and the free area is cut back by the rule
spacing less that half, so that boxes from different passes, tiles and
polygons keep both spacings without a check of their own. The fill is placed
in units of the 5 nm grid, and the stage stops if a placement is off it.
Metal fill runs in 200 um tiles on four forked workers.

- Activ and GatPoly filler keep 1.5 um from every instance outline (AFil.i
  is the widest of their spacings) and 6 um from the seal ring (Seal.b asks
  4.9 um). Each pattern is an Activ box crossed by a GatPoly box, which
  overhangs it by 0.2 um at both ends (GFil.j asks 0.18 um).
- Metal filler keeps 0.5 um from drawn metal on Metal1 to Metal5 and 3.1 um
  on the top metals, and 1.0 um and 3.1 um between fill boxes. It keeps the
  same spacing to the shapes inside macros, pads and the seal ring, as the
  kit's fill does, and stays out of the bond pads.
- The stage stops if its input has no seal ring or already holds filler.
  Both were seen to fail.

.. list-table::
   :header-rows: 1

   * - layer
     - pass 1 (um)
     - pass 2 (um)
     - pass 3 (um)
   * - Activ / GatPoly
     - 4.6 x 4.4 / 5.0 x 2.6, pitch 6.0 x 5.4
     - 1.6 x 1.6 / 2.0 x 0.8, pitch 3.0 x 2.6
     -
   * - Metal1, Metal2
     - 3.6, pitch 5.0
     - 1.8, pitch 2.8
     - 1.2, pitch 2.2
   * - Metal3 to Metal5
     - 3.6, pitch 5.6
     - 1.8, pitch 2.8
     - 1.2, pitch 2.2
   * - TopMetal1, TopMetal2
     - 8.0, pitch 11.1
     - 5.0, pitch 8.1
     -

Results
-------

We ran the kit's density deck on the filled freeze GDS as sign-off runs it
(deep mode, one thread). It reported no marker, in 11.6 minutes. The deck
gives windows only where they fail, so the window columns come from our own
tally over the same 800 um windows at a 400 um step with the deck's top and
right backup rows. On the s3 GDS that tally gives the deck's failing windows
to within 0.01%.

.. list-table::
   :header-rows: 1

   * - layer
     - global limits (%)
     - window limits (%)
     - s3 global (%)
     - s3 windows (%)
     - r19 global (%)
     - r19 windows (%)
   * - Activ
     - 35 to 55
     - 25 to 65
     - 32.58
     - 28.8 to 34.9
     - 41.19
     - 34.4 to 45.2
   * - GatPoly
     - 15 or more
     -
     - 11.42
     - 6.7 to 24.8
     - 16.95
     - 13.9 to 25.9
   * - Metal1
     - 35 to 60
     - 25 to 75
     - 41.70
     - 24.7 to 49.0
     - 46.95
     - 38.3 to 51.0
   * - Metal2
     - 35 to 60
     - 25 to 75
     - 38.76
     - 24.9 to 44.5
     - 44.14
     - 34.1 to 48.9
   * - Metal3
     - 35 to 60
     - 25 to 75
     - 47.07
     - 26.3 to 54.4
     - 50.91
     - 32.7 to 57.7
   * - Metal4
     - 35 to 60
     - 25 to 75
     - 47.78
     - 26.5 to 56.1
     - 55.46
     - 40.0 to 63.6
   * - Metal5
     - 35 to 60
     - 25 to 75
     - 44.50
     - 22.5 to 53.5
     - 52.40
     - 34.2 to 59.3
   * - TopMetal1
     - 25 to 70
     -
     - 51.02
     - 39.8 to 56.1
     - 55.56
     - 46.2 to 60.4
   * - TopMetal2
     - 25 to 70
     -
     - 44.99
     - 36.3 to 49.0
     - 53.92
     - 50.4 to 56.6

The windows that failed in s3 now read 38.95% on Metal1 at (2400,400),
34.08% on Metal2 and 34.20% on Metal5 at (1200,400). Our fill covers 12% of
the same 100 x 100 um of cells on Metal1. Metal4 comes closest to a limit,
4.5% under its global maximum.

The stage took 93 s on four workers (5 minutes of processor time, under
0.6 GB each). The GDS grows from 117 to 125 MB, because runs of fill boxes
are written as arrays.

To see that the fill breaks no other rule, we clipped four pieces from the
sealed and the filled GDS and ran the kit's full rule set with its extra
rules on each (four parts of one thread for the unfilled pieces, three for
the filled ones). Clipping cuts shapes at the piece's edge, so both versions
carry markers there. We compared the markers of both versions, taken to top
coordinates, that lie more than 0.5 um inside the edge.

.. list-table::
   :header-rows: 1

   * - piece
     - box (um)
     - markers unfilled / filled
     - new inside
     - time unfilled / filled (s)
   * - standard cells
     - (2500,800) to (2650,950)
     - 862 / 945
     - none
     - 123 / 203
   * - SRAM corner, blockage strip
     - (2040,590) to (2190,740)
     - 729 / 788
     - none
     - 115 / 233
   * - south pads, bond pads, seal ring
     - (1500,0) to (1700,380)
     - 216 / 256
     - none
     - 41 / 89
   * - south-west corner with core
     - (0,0) to (420,420)
     - 361 / 407
     - none
     - 84 / 149

Every added marker is a width rule (MxFil.a1, TMxFil.a, AFil.a1, GFil.b)
or the end cap (GFil.j) on a fill box cut by the piece's edge. A first
version placed some fill off the 5 nm grid (the OffGrid rules of the
filler layers, 1,932 markers in the corner piece), which the grid placement
and its check above removed.

Not checked
-----------

- The full rule set on the whole filled chip, and sign-off's own runs, which
  read ``density.gds`` with a prBoundary. Our density run took the chip
  area from the seal ring's boundary layer, which gives the same area
  (7,164,500 um2) and window origin.
- LVS with the fill. The Activ and GatPoly filler stays out of every cell
  outline but lies inside the outline of the seal ring's cell, which covers
  the die.
- The fill's load on timing. Sign-off extracts parasitics from the DEF,
  which holds no fill, and the metal fill adds coupling to the signal wires
  at 0.5 um.
- Rules outside the kit's decks, such as fill inside the IO cells, which the
  kit's fill also draws.
