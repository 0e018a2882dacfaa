Olifants-RBF power integrity
============================

The core runs from one 1.2 V supply (VDD, VSS) fed by six pad pairs on the west,
north and east edges, and the output pads draw from IOVDD. We judge the core
grid at 1.25 times the peak workload, against the specification's 2% (24 mV)
static drop per rail and 60% of the technology LEF's DC current limit on every
grid segment, via and clock trunk net. The figures below are from the full
sign-off run s4 (layout of commit 9ba6c92, RTL 00f8233) and the project's
checks on its views, for release 1.0. Run s5 rebuilt that layout from a clean
checkout with its DEF and netlist byte for byte those of s4, so these figures
stand for release 1.0. Release 1.1's are in the last section, from run s6,
with release 1.2's from run s7 beside them.
``make signoff`` rebuilds them: the sign-off runs' power and IR reports, and
the logs ``power-integrity_1v0.log`` to ``power-integrity_1v2.log`` and
``electromigration_1v0.log`` to ``electromigration_1v2.log`` of the project's
checks in ``build/signoff/ownchecks``.

Peak workload and power
-----------------------

The peak is the bench run test=workload: both lines active, full-scale noise on
all eight channels and each delay stepping every sample, so no clock gate
closes. Sign-off's power check reads its switching activity over 46 us of the
run at the typical corner (1.2 V, 25 C).

======================== ============ =============== ================
rail                     peak (mW)    peak (mA)       1.25 x peak (mA)
======================== ============ =============== ================
VDD and VSS (core)       40.18        33.5            41.9
IOVDD (output pads)      34.70
======================== ============ =============== ================

The core figure holds 7.1 mW of clock, 14.9 mW of flip-flops, 6.0 mW of
logic and 12.2 mW of SRAMs. The SRAM power rests on the kit's typical Liberty,
and the activity comes from a run without cell delays, so glitch power is left
out. Both figures are estimates. The pad energy comes from the I/O Liberty and
is drawn from the pad ring, not the core grid.

Static IR drop
--------------

Sign-off solves the grid statically at the peak, with ideal sources at the core
supply pads' pins on TopMetal2, and reads 0.502% on VDD and 0.249% on VSS. A
static solve is linear in its currents, so the drop at 1.25 times peak is the
same solve scaled by 1.25. We did not run a separate solve at 1.25 times.

====== ============= ================== ============ ====================================
rail   peak (%)      1.25 x peak (%)    (mV)         worst point
====== ============= ================== ============ ====================================
VDD    0.502         0.627              7.5          slice band at (1880.6, 786.7)   
VSS    0.249         0.311              3.7          slice band at (2255.5, 782.8)   
====== ============= ================== ============ ====================================

Both lie far inside 2% (24 mV). The drop of the SRAMs' own grid is left out,
since the macros are abstracts.

Electromigration
----------------

The project's check takes sign-off's current on every grid segment and via at
the peak, scales it by 1.25 and holds it to 60% of the LEF's DCCURRENTDENSITY,
in mA per um of width for wires and per um2 of cut for vias. A via array is
judged on all the solver's current that lands on it, against all its cuts. The
worst on each layer in run s4 (ratio 1.0 is the limit):

============ ================= ========== ======= ==========================================
layer        limit             worst uA   ratio   where (um)
============ ================= ========== ======= ==========================================
Metal1       1 mA/um           46.9       0.301   VDD rail at (1637.6, 786.2)
Via1         0.4 mA/um2        70.0       0.577   VSS rail stack at the first strap, (377.8, 691.7)
Metal2       2 mA/um           6.3        0.018   VSS at (3275.1, 782.5)
Via2         0.4 mA/um2        70.0       0.577   same stack
Metal3       2 mA/um           2200.0     0.102   VDD pad connection at (4141.0, 945.5)
Via3         0.4 mA/um2        70.0       0.577   same stack
Metal4       2 mA/um           1933.8     0.102   VDD pad connection at (4162.1, 945.5)
Via4         0.4 mA/um2        150.6      0.724   VDD law SRAM grid at (1131.6, 937.3)
Metal5       2 mA/um           1001.8     0.278   VDD outer ring at (4028.2, 1286.2)
TopVia1      1.4 mA/um2        1001.8     0.751   VDD ring to strap at (4127.2, 1286.2)
TopMetal1    15 mA/um          3526.3     0.131   VDD ring at (325.3, 826.5)
TopVia2      10 mA/um2         3393.8     0.349   VDD strap at (2027.7, 1285.2)
TopMetal2    16 mA/um          3393.8     0.106   VDD strap at (2027.7, 1285.2)
============ ================= ========== ======= ==========================================

The core clock trunk runs from the ``clk_core`` pad to every branch buffer in
nets of at most 300 um, and each is held to its whole switched charge, C x V x
f at 1.25 times, through every wire and via. The worst is the net into the ADC
clock mux's test edge at (836.2, 788.3): 7.7 uA through one Via1 cut, 0.887 of
the limit. Its wires carry 0.032 of theirs. The plan's sections on power and
electromigration derive the strap pitch, the rail feeds at each core edge and
the trunk's segment length.

Release 1.1
-----------

Release 1.1 adds the element mask as an ECO with 1,412 cells, 624 of them
spare cells whose inputs are tied and which draw leakage only. Its figures come
from run s6 (``make signoff`` on a clean checkout, configuration
``olifants_1v1``) and the project's checks on its views. The grid is that of
release 1.0: the ECO keeps its cells in the free rows and adds no strap.

=================================================== ============== ============== ==============
figure                                              release 1.0    release 1.1    release 1.2
=================================================== ============== ============== ==============
core power at the peak, typical (mW)                40.18          40.30          40.31
output pad power (mW)                               34.70          34.70          34.70
VDD static drop at peak, at 1.25 x peak (%)         0.502, 0.627   0.503, 0.629   0.503, 0.629
VSS static drop at peak, at 1.25 x peak (%)         0.249, 0.311   0.250, 0.312   0.250, 0.312
worst grid electromigration ratio (TopVia1)         0.751          0.754          0.754
worst clock trunk ratio (one Via1 cut)              0.887          0.887          0.890
=================================================== ============== ============== ==============

The worst points of drop and current sit where they were in release 1.0.

Release 1.2 rewires 25 spare cells in metal and adds no cell, and its router
changes no supply wire, so its grid is that of release 1.1 (record r28). Its
nets that were routed again add capacitance to the ADC test clock trunk, whose
single via cut carries 7.71 uA against 7.69 in release 1.1.

Olifants-RBF-512
----------------

The derivative's release run s12 and the project's checks on its views give
these figures, beside those of its first full pass, run s9. The grid is
release 1.0's over a core 17% wider, fed by the same pads, with the west and
east VDD pad straps carried on to the inner ring (the Olifants-RBF plan,
section Olifants-RBF-512).

=================================================== ============== ============== ==============
figure                                              s12            s9             release 1.2
=================================================== ============== ============== ==============
core power at the peak, typical (mW)                40.81          40.60          40.31
output pad power (mW)                               34.70          34.70          34.70
VDD static drop at peak, at 1.25 x peak (%)         0.319, 0.398   0.672, 0.840   0.503, 0.629
VSS static drop at peak, at 1.25 x peak (%)         0.298, 0.372   0.290, 0.362   0.250, 0.312
worst grid electromigration ratio                   0.879 (Via4)   1.108          0.754
                                                                   (TopVia1)      (TopVia1)
worst clock trunk ratio (one cut, Via1 to Via4)     0.992          0.931          0.890
=================================================== ============== ============== ==============

The static drop and electromigration pass. In s9 the outer pad ring's
south-west corner failed, since a single 3 x 3 um TopVia1 array between the
ring's TopMetal1 and Metal5 sides carried the west VDD pad's 1.48 mA at 1.25
times peak; with the straps on to the inner ring it reads 0.484. The grid's
worst item is now the Via4 array at the west law memory's east supply pin, and
on every layer the worst item is VDD's, not VSS's. The trunk passes without
the 10% margin that the derivative's closure asked for, a listed miss (record
r30).

MBIST runs in two passes on the derivative, and each pass is held with its
whole core current, SRAMs and logic, against 1.25 times the peak's core
current. ``make power-integrity`` with the derivative's passes runs the MBIST
testbench on the final netlist once for each pass (``+activity=FILE
+activity_pass=N``). The March C- writes every word in its first element, so a
pass draws most while all its memories write. Each run dumps 256 cycles of that
element, from the 32nd cycle in which every memory of the pass writes, and ends
there. Power analysis reads each dump with the typical Liberty
(typ_1p20V_25C, SRAM views included), sign-off's typical parasitics and the
core clock at 100 MHz, as the constraints give it. The pads are left out, since
their energy is drawn from IOVDD. The SRAMs count with the larger of two
figures: the power of their activity, which also holds the clock pins of their
idle ports, and the BIST write energy of the macros' Liberty. The two must lie
within 10% of each other.

The figures below are from the final netlist of release run s12
(``d512/final/olifants.v``) and the views of its sign-off run
(``parasitics/typ_1p20V_25C.spef``); run d8 gave the same to the last digit.
The peak core power is 40.81 mW, so the limit is 42.51 mA.

=================================== ========== ========== ========== ========== ==========
pass                                SRAM (mA)  logic (mA) core (mA)  limit (mA) drop (%)
=================================== ========== ========== ========== ========== ==========
1: buffers and low law pair (10)    34.84      7.71       42.56      42.51      0.399
2: high law pair (2)                19.38      7.41       26.79      42.51
=================================== ========== ========== ========== ========== ==========

The first pass draws 0.05 mA (0.1%) more than the limit, so the check fails on
these views, a listed miss (design review D7). Its logic draws 9.25 mW: 4.07 mW in the clock tree, 3.54 mW in
flip-flops and 1.64 mW in gates. The testbench keeps the ADC link running
during the test, as the instrument does. The SRAMs' activity gives 41.81 mW
against 40.96 mW from the BIST write energy. A window from the 200th writing
cycle gave 42.52 mA. The simulation has no cell delays, so glitch power is left
out, and the SRAM figures rest on typical-only models. All of these figures
are estimates. Only the first March element was measured.

The drop is given for the worse pass alone. It is sign-off's static solve at
the peak scaled by the ratio of currents, 42.56 / 34.01 mA = 1.251, since a
static solve is linear in its currents. This assumes that the pass's current
is spread over the grid like the peak's. In MBIST the SRAMs draw about 80% of
the core current against 30% at the peak, so the drop near the SRAM strips
may be higher than the scaled figure. All twelve memories in one pass would
draw 52.6 mA from the SRAMs alone, and for that reason the law memories are
tested in two passes.

``make power-integrity-fault`` triples the first pass's clock tree power in
the power report and must fail. On the views above it gives 49.34 mA against
42.51 mA.

MBIST passes in their own solves
--------------------------------

MBIST runs at power-up and again only when the host requests it. One run
takes 20,497 cycles of the 100 MHz core clock, 0.205 ms, so its currents last
about 0.2 ms at a time. Electromigration is therefore judged on the
functional workload at 1.25 times the peak, and each pass's grid figures are
printed for information.

From release 2.1 on, each MBIST pass gets a static solve of its own on the
routed database (``make power-integrity``). Every cell is loaded with its power
in the pass's writing window at the typical corner, and the pads are idle,
since they draw from IOVDD. Both rails are fed at their pins on the bond pads
of the six VDD and six VSS core supply pads. The drop is held to 2% per rail
at the pass's own current, and the pass's core current to 1.25 times the
peak's, as before. Scaling the peak's solve by the ratio of currents is
dropped, because MBIST puts its current in the law strip and the buffers,
where the peak spreads it over the slice band. The pass currents now come from
the same timer as sign-off's peak figure. The router's power analysis, which
gave 42.56 mA for release 2.0's first pass, reads 2.2 mW less flip-flop
internal power on the same activity, from the flops' state-dependent clock pin
power. We have not found which of the two reads the Liberty file as meant.
Release 2.0's passes in the new method (its final netlist and the views of
run s13):

=================================== ======= ======= ======= ======= ======= ========= =========
pass                                SRAM    logic   core    solve   limit   VDD drop  VSS drop
                                    (mA)    (mA)    (mA)    (mA)    (mA)    (%)       (%)
=================================== ======= ======= ======= ======= ======= ========= =========
1: buffers and low law pair (10)    34.84   9.57    44.41   44.42   42.51   0.352     0.299
2: high law pair (2)                19.38   9.33    28.71   28.75   42.51   0.265     0.241
=================================== ======= ======= ======= ======= ======= ========= =========

Each law macro draws 9.25 mA, with 2.6 to 3.4 mV at its VDD pins. The solve
takes the pad cells' inner path and the package as ideal, and each metal
layer's resistance as the technology LEF's single value.

Release 2.1
-----------

Release 2.1 tests ``law_east_low`` in the second MBIST pass. Its grid and its
peak workload are release 2.0's, since only signal and clock wiring changed.
Its passes in their own solves, from run s16's views and the project's check
on its final netlist:

=================================== ======= ======= ======= ======= ======= ========= =========
pass                                SRAM    logic   core    solve   limit   VDD drop  VSS drop
                                    (mA)    (mA)    (mA)    (mA)    (mA)    (%)       (%)
=================================== ======= ======= ======= ======= ======= ========= =========
1: buffers and ``law_west_low`` (9)  25.64   9.57    35.21   35.25   42.51   0.297     0.268
2: the other three law memories      28.58   9.33    37.92   37.92   42.51   0.343     0.297
=================================== ======= ======= ======= ======= ======= ========= =========

Both passes lie under 1.25 times the peak's core current, and the worst drop,
0.343% on VDD in the second pass at the east law branch's clock buffer, is a
sixth of the 2% limit. The second pass loads the east half of the law strip,
and each of its law macros sees 3.1 to 4.1 mV at its VDD pins.

The electromigration check of release 2.1 on s16's views reads the grid as
release 2.0 (0.879 at the west law memory's Via4 array), the trunk at 0.992
and 76 other clock net vias over the limit, against 266 in release 2.0. The
trunk's worst is the repeater's output via of ``clk_trunk_west_0``, for which
no array fits on the pin, and the worst other via is the free control
branch's driver stack at 3.698. Both stay listed (record r32). Run s17,
``make signoff`` from an empty build folder, read the same figures for both
passes, the grid and the clock vias on its own views (record r33).

Via ratings
-----------

We read the technology LEF's via limit (DCCURRENTDENSITY 0.4) as the LEF
standard defines it, in mA per um2 of cut, which gives 14.4 uA for one
0.19 um cut of Via1 to Via4 and 8.66 uA at our 60%. The kit's SG13G2 Process
Specification, section 2.15 Maximum Current Densities, rates these vias at
0.4 mA per via for 11 years at 105 C, 27.7 times more. Our reading is the
specification's limit and stays the sign-off model, and every via figure in
these notes is a ratio to it. Against 60% of the process rating, release
2.0's worst clock via (3.698, 32.0 uA) would read 0.134, and its trunk (0.992)
0.036.
