r26: the element mask as an ECO on release 1.0
==============================================

Release 1.1 adds ``ELEMENT_MASK`` (Olifants-RBF interface, section Registers)
as a scripted ECO on the final routed database of release 1.0. The plan is in
the Olifants-RBF implementation plan, section Release 1.1 element mask. This
record gives the figures of the ECO stage (``make r11-eco``) and of the
fill-aware repair that follows it (``make r11-final``), both as rebuilt by run
s6 from a clean checkout, and the sign-off figures of s6 before (configuration
``olifants``) and after (configuration ``olifants_1v1``).

Patched netlist
---------------

``eco.mk`` copies the RTL, the bench and ``design.json`` under
``build/r11/src``, applies ``eco/rtl.patch`` and ``eco/bench.patch``, and
synthesizes the patched RTL with the script and settings of release 1.0 into
32,983 cells, 4,242 flops among them (release 1.0: 32,905 and 4,226). Every
register of release 1.0 keeps its name.

``flow/mask_eco.py`` compares the next-state function of every register in
the two synthesized netlists on 24 rounds of 4,096 random words, with biased
leaf words so that wide address decoders are hit. It found 76 registers whose
function changed: the 68 first-level registers of the adder tree (``pair``)
and ``miso_shift[7:0]`` of the SPI registers, exactly the registers on the
ECO's list, and no register dropped. Equal words are no proof; the
equivalence check of sign-off is.

ECO stage
---------

The cones of the 76 changed and 16 new registers come from the patched
netlist, cut at registers, pads, memories, clock gates and ties: 689 cells and
308 leaves, 292 of which are pins of the routed database. The old cones are
swept in the database from the changed registers' D pins. ``make r11-eco``
(``flow/mask_eco.tcl``) reported:

=================================================== ===========================
item                                                result
=================================================== ===========================
cone cells added                                    689
new flops (``element_mask``, ``element_drop``)      16 scan flops
new leaf buffer                                     1 (``eco_mask_clock_0``,
                                                    ``sg13g2_buf_8``)
spare and tie cells                                 624 (record r27)
repair cells (design rules and hold)                67
release 1.0 cells taken out                         422 (303 adder tree, 117
                                                    SPI registers, 2 buffers)
nets rerouted, as the ECO counts them               1,359
release 1.0 cells moved or resized                  0
fillers taken out, and new ones in the gaps         1,618 of 105,818; 1,252
chain lengths                                       529 529 533 537 529 531
                                                    531 528 (release 1.0: 527
                                                    each)
router DRC violations after the detailed route      0
antenna violations                                  0
largest fanout on a net of a new cell               8 (limit 8)
=================================================== ===========================

Clock and reset: nine of the 16 flops joined existing leaf nets of their own
clock that had room. The ``element_mask`` flops sit on the register file's
gated clock, whose leaf net beside them was full after the first, so the other
seven take one new leaf buffer of the same cell on the same parent net. All 16
joined nets of their neighbours' reset tree.

Scan: each new flop follows its nearest rising-edge core flop, at 0 to 9.5 um:
``element_mask[7:0]`` after ``miso_shift[7:0]`` in chain 3, the ``element_drop``
flops after adder tree and FIFO synchronizer flops in chains 2, 5 and 6. The
chain list is written again from the database, and the scan shift check runs
through the new lengths.

The ECO stage estimated, on global routes, setup WNS +0.187 ns (the link,
``out_data[5]``) and hold WNS +0.096 ns over both modes and corners, against
+0.222 and +0.078 ns on release 1.0's extraction in the same session.

Fill-aware repair
-----------------

Record r25 measured that release 1.0 loses up to 0.16 ns of hold at slow with
its metal fill taken as grounded. Release 1.1 therefore builds its GDS with
fill once (``build/r11/finish``), copies that fill into the DEF as a ground
net, extracts it, scales it to sign-off's slow corner, and repairs on those
parasitics (``flow/fill_hold.tcl``):

=========================================================== ============ ==================== ==========================
end                                                         before (ns)  after (ns, estimate) cells
=========================================================== ============ ==================== ==========================
``out_data[0]``                                             -0.161       +0.022               one 0.2 ns delay cell
``out_data[2]``                                             -0.152       +0.028               one 0.2 ns delay cell
``out_data[1]``                                             -0.138       +0.042               one 0.2 ns delay cell
``out_data[4]``                                             -0.128       +0.102               three buffers
``out_data[3]``                                             -0.119       +0.022               two buffers
``out_frame``                                               -0.103       +0.044               two buffers
``out_data[6]``, ``out_data[5]``, ``out_data[7]``           +0.006 to    +0.064 to +0.076     one buffer each
                                                            +0.014
read pointer synchronizer 2, first stage                    -0.112       +0.034               two buffers
=========================================================== ============ ==================== ==========================

The worst setup with the fill was -0.024 ns, on a new path of the adder cone
(``out_sample[0]`` of slice 7 into ``pair[3][15]``, a ripple chain of
drive-1 cells). One cone cell (``eco_mask_257``, NOR2 from drive 1 to 2) took
it to +0.071 ns. The 15 delay cells and the resized cell were legalized with
every other cell locked, and the 28 touched nets routed again with no router
violation and no antenna.

A first version placed each delay cell beside the driver of the end's net. At
the synchronizer that put a drive-1 buffer at the far end of a long wire, and
the first ``make signoff`` of that build (run t2, stopped) failed sign-off's
electrical check there: 308.1 fF against the cell's 300 fF at slow. The cells
now go beside the end (beside the net's driver only ahead of a pad, which
stands outside the rows), and the synchronizer takes two buffers next to its
flop; sign-off's electrical and slack checks then passed on the rebuilt layout
(a trial with ``--only electrical,slack``) and in s6. The "after" figures are estimates, since the new
nets have no extracted parasitics in that session.

Re-extracted with the fill of the final GDS (``make fill-effect
FILL_BUILD=build/r11`` on the rebuilt layout of e3, the flow's unscaled basis),
release 1.1 keeps every margin. The worst shift hold with fill is the read
pointer synchronizer again, at +0.075 ns:

=================================== ========== =========== ========
figure (ns)                         unfilled   grounded    change
                                               fill
=================================== ========== =========== ========
func slow, setup worst              +0.852     +0.621      -0.231
func slow, link hold (``out_clk``)  +0.327     +0.194      -0.133
func slow, hold worst               +0.176     +0.194      +0.018
func fast, link setup (worst)       +0.184     +0.219      +0.035
func fast, hold worst               +0.078     +0.077      -0.001
shift slow, setup worst             +1.415     +1.157      -0.258
shift slow, hold worst              +0.176     +0.075      -0.101
shift fast, hold worst              +0.078     +0.052      -0.026
core clock insertion, slow          3.059      3.170       +0.111
=================================== ========== =========== ========

The link's setup at fast, the one figure that the delay takes from, falls from
+0.242 to +0.184 ns on the unfilled layout.

Frozen items
------------

Configuration ``olifants_1v1`` holds a frozen table whose start is release
1.0's final database. It keeps ports, pin shapes, pin order, outline, the
placement of every release 1.0 cell and the clock tree. Its exceptions, with
the reason, are the 422 cells taken out (placement) and the 16 new flops, the
new leaf buffer and the 48 spare flops (clock tree). The table is generated
from the ECO report by ``eco/frozen_table.py``.

Sign-off
--------

See the run table for s6. The frozen and goals figures of s6 on release 1.1
are written in the README's targets table.
