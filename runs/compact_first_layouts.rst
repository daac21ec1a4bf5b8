==================================
Compact derivative, first layouts
==================================

Release 1.5 lays release 1.3's block out again at 800 MHz in a die of at most 88% of the
800 MHz part's: the lane is 57.024 um (engine core 57.024 x 139.86 um) and the top's die
241.056 x 172.260 um, 41,524 um2. This record covers the first synthesis and placement of both
derivative levels and the whole flow that followed, run on commit e865017 with 8 threads in
the development build. Release 1.3's figures beside them come from a rebuild of the released
levels in the same build, whose top DEF and GDS equal release 1.2's recorded checksums. Path
tables come from ``make path-groups-compact`` and ``make path-groups`` on each stage's
database (mode ``func`` at SS, the stage's own parasitics).

What changed for the derivative
===============================

Only the outline and the engine's spare grid. The floorplan rule's margins, channel, band,
halos, hold-buffer room, pin order, bump pitch and grid style are the 800 MHz part's, and the
scripts find everything else from the new core. The spare grid is 12 by 20 um from (6, 12) um
(25 groups), derived in the specification's section on the derivative. The placement step
runs setup repair after electrical repair, as the 960 MHz grade's does, while the 800 MHz part
keeps its released layouts without it, so the placed columns differ in that step too.

Utilization and routing
=======================

==================================  ======================  ======================
Figure                              1.3 (800 MHz)           compact
==================================  ======================  ======================
engine placed, cells and SRAMs      56.4%                   66.0% (limit 68%)
top placed, whole design            50.5%                   58.1% (58% + 2 points)
engine cells, placed (check)        3,692 um2               3,681 um2
hub cells, placed (check)           2,036 um2               2,054 um2
engine global route, M2 to M7       10.9, 23.0, 19.5,       12.7, 25.5, 22.9,
                                    16.2, 9.1, 13.9%        17.9, 11.4, 14.1%
engine overflow                     0 on every layer        0 on every layer
engine tightest tile                96%                     112% (26.2, 88.9 um), 0.2% of the
                                                            die above 100%
top global route, M2 to M7          22.5, 12.4, 33.7,       23.5, 12.9, 35.3,
                                    7.5, 30.7, 2.7%         8.1, 32.1, 3.2%
top overflow                        0 on every layer        0 on every layer
hold buffers in front of SRAM       1 after the tree,       31 after the tree,
inputs                              3 final                 111 final (at most 2 on one input)
hold buffers in the engine          2,409 final             2,427 final
SLVT share, placed, all levels      5.5%                    4.3%
detailed route                      clean                   clean at the first pass
==================================  ======================  ======================

Utilization is the floorplan check's (cells and SRAMs over the core, spares counted, taps not).
The global route columns are the router's own final report of the routing step (usage by
layer). The hold-buffer counts walk back from each SRAM input through the chain of hold
repair's buffers (``scripts/sram_hold_buffers.tcl``). All 111 stand in front of the coefficient
buffer, whose inputs now lie 3.3 um from the logic column's densest part; the 3 um strip kept
for them took every one.

.. figure:: ../doc/images/compact_engine_congestion.png
   :width: 30%

   Engine of the derivative after the clock tree: congestion of a global route on M2 to M7
   (blue empty, green 60%, yellow 80%, red 100%). The SRAM column is solid because routing
   over it is blocked. Drawn by ``make congestion-map-compact``; that global route is OpenROAD's
   own and spreads its wires differently from the flow's router (M2 and M3 carry more), so
   the layer figures above are the flow's.

The map shows no hot spot at the SRAM pin edges or at the south pins. The warmest region sits
in the logic west of the SRAM column around (27, 90) um, where the context update and the
binarizer meet, and stays under 100% in the flow's global route but for a 2.3 um tile.

Slack by group
==============

Worst setup slack at SS in ps, 1.3 beside the derivative at each stage; placement is timed
with ideal clocks, the later stages with the built tree:

======================================  ==============  ==============  ==============  ==============
Group                                   placed          tree            routed          ECO
======================================  ==============  ==============  ==============  ==============
engine, worst                           +134.6, +140.9  +28.8, +47.1    +67.5, +38.5    +67.5, +38.5
coder's range and low (loop)            +302.4, +239.7  +91.4, +219.3   +74.7, +222.5   +74.7, +222.5
context update (loop)                   +298.8, +211.6  +28.8, +221.4   +143.4, +201.5  +143.4, +201.5
packer's carry into outstanding (loop)  +309.5, +320.2  +254.2, +276.6  +249.0, +268.3  +249.0, +268.3
intake's ``free_count`` (loop)          +170.2, +205.3  +41.1, +137.9   +116.3, +110.5  +116.3, +110.5
into SRAM inputs                        +224.9, +233.1  +130.5, +145.8  +154.2, +104.2  +154.2, +104.2
from SRAM outputs                       +501.1, +499.0  +499.9, +500.8  +487.4, +508.0  +487.4, +508.0
engine inputs (coefficient records)     +170.2, +205.3  +41.1, +137.9   +116.3, +104.2  +116.3, +104.2
engine outputs                          +175.3, +400.8  +245.4, +299.3  +231.9, +315.9  +231.9, +315.9
top, worst                              +18.9, +250.6   +56.6, +110.0   +98.3, +67.9    +75.1, +67.9
coefficient bus inputs                  +334.0, +420.5  +232.1, +308.4  +127.1, +141.2  +128.6, +141.2
substream readies                       +322.2, +379.7  +150.1, +221.6  +131.0, +67.9   +132.5, +67.9
hub registers into engine inputs        +150.5, +261.5  +85.3, +184.5   +109.9, +152.5  +112.9, +152.5
engine outputs into hub registers       +87.0, +250.6   +71.1, +164.9   +98.3, +128.5   +75.1, +128.5
wavefront link E3 to E0                 +603.0, +572.6  +556.3, +585.1  +526.2, +554.8  +525.3, +554.8
E2's substream to its output stage      +477.4, +574.7  +448.0, +568.0  +379.6, +441.4  +355.1, +441.4
======================================  ==============  ==============  ==============  ==============

The engine's worst path after routing runs from the scan unit's ``rec_sig`` to the
binarizer's ``phase`` register (+38.5 ps, sign-off +50.6 ps), in no group of its own. It
appears only after the tree, where the path meets with room, so it was not traced further. The top's
worst path is substream 2's ready into its output stage's skid buffer (+67.9 ps against
+132.5 ps at 1.3), under the same port budget; the cause in the narrower band was not traced
further, since the path meets with room.

Levers
======

None was used. The plan lists the engine's placement density and padding, pin access, the
SRAMs' arrangement within the lane and the hold-buffer room as the first changes for a
derivative that does not route. Global route met no overflow on any layer at either level,
detailed routing finished clean on its first pass, and every group kept positive slack at
every stage, so neither the map nor the paths justified a change. The three-attempt rule of
the plan and the 57.456 um fallback lane were therefore not needed.

Not run or not judged here
==========================

- The congestion picture's global route is OpenROAD's, not the flow's router's. The flow's
  router reports per layer and the tightest tile only.
- The hold-buffer walk counts only buffers that drive an SRAM input through an unbroken chain
  of hold buffers; a hold buffer shared with other loads further up is not counted.
