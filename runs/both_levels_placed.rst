===============================
Both levels placed at full size
===============================

Commit 10220e9 from a clean build folder, eight threads: synthesis, floorplan with the scan
swap, global placement with scan stitching and electrical repair, for the engine and then
the top against the engine's early views, took about a minute.

============================  ====================  ====================
Figure                        engine                top
============================  ====================  ====================
cells at synthesis            26,092                12,433 (hub)
cell area at synthesis        5,040 um2 with SRAMs  2,162 um2 placed
die                           63.5 x 160.7 um       258.3 x 184.7 um
utilization                   57.1% of its core     53.2% of the core
WNS, SS, ideal clocks         +95.1 ps              +63.9 ps
TNS                           0                     0
worst hold, before repair     -7.5 ps               +18.0 ps
scan chains                   2 of 2,459 flops      12 (8 through engines)
============================  ====================  ====================

The top's utilization counts its own cells, four times the engine's cells and all twelve
SRAMs over its core, and the lanes are sized for 52% at the floorplan; repair and the scan
enable tree bring it to 53.2%. The engine's worst hold is from ``scan_in[0]`` to the first
flop of its chain, before any hold repair. SLVT is 4.2% of all instances over both levels.

Own checks on this build: ``check_floorplan`` 16 passed, 0 failed; the scan shift check
passed all 2 engine chains and all 12 top chains; the placed engine netlist is proved equal
to its RTL in 12 s with scan held off and x of the reference as don't care; ``signoff run
--early`` passes lock, placement (taps), sdc, constrained and exceptions at both levels.

The drop estimate on this floorplan is 2.20% on VDD and 2.26% on VDD_SW at 1.25 times the
workload's power, 1.76% and 1.81% at the power itself, against the top's 2.1%.

Not run yet: clock trees, hold repair, routing, parasitics, GDS, and the full sign-off.
