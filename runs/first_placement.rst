================================================
First placement of both levels and drop estimate
================================================

Commit 623b86d with ``RAW_BITS`` 64 took both levels from synthesis through global
placement in 49 s on eight threads, with the scan flops swapped after the floorplan and the
chains stitched after the first global placement.

==========  ===================  ==========  =========  ==========
Level       Die (um)             WNS (ps)    TNS (ps)   Hold (ps)
==========  ===================  ==========  =========  ==========
engine      71.7 x 184.4         +101        0          -7.8
top         291.2 x 208.2        +58         0          +18.5
==========  ===================  ==========  =========  ==========

The engine was three times its planned area, so the lanes were 72 um wide instead of 49 and
the die far larger than the plan's 196 x 140 um. Hold is before any repair; the engine's
miss is from ``scan_in[0]`` to the first flop of its chain.

Drop estimate
=============

The estimate rasterizes the top's M8 and M9 straps and V8 arrays (6.3 ohm a cut) at 0.4 um,
takes M8 and M9 at 0.4 ohm a square, holds each bump's 16 um pad at supply, and loads each
engine with 10 mW (4.15 mW over the coefficient buffer) and the hub with 6 mW, all at 1.25
times that power and 0.70 V. The engine's own drop below M8 is its 0.3% share and is not in
these figures. The top's share is 2.1% at the workload's power: 3% at 1.25 times the power
is 2.4% at the power itself, of which the engine takes 0.3%. Figures at 1.25 times the
power are therefore held to 2.1 x 1.25 = 2.63%, and the table also gives them divided back
to the workload's power.

At 1.25 times the workload's power:

=================================================  ======  ======
Floorplan                                          VDD     VDD_SW
=================================================  ======  ======
planned size, 3 x 4 bumps, 2 um M9 on 6 um pitch   1.61%   1.85%
first real floorplan, same bumps and straps        3.57%   1.58%
full bump array, 2 um on 6 um                      1.83%   2.13%
full bump array, 4 um on 10 um over E2 and E3      1.83%   1.76%
area-reduced engine, 267 x 191 um die              1.23%   1.98%
placed floorplan, 258 x 185 um die (10220e9)       2.20%   2.26%
=================================================  ======  ======

At the workload's power the placed floorplan of 10220e9 gives 1.76% on VDD and 1.81% on VDD_SW,
against the top's 2.1%.

The plan's 3 x 4 array only fits the planned die; on the real one VDD missed even the
2.63% bound. The bumps now
cover the whole die on the 50 um grid as the requirements state, the north row alternating
VDD_SW and VSS and the others VDD and VSS, with one VDD_SW bump over each switched lane.
VDD_SW then reaches each switched lane from one bump and flows about 140 um south, so we
widened its straps from 2 um, the widest that a 6 um pair pitch allows with M9's 1 um
spacing, to 4 um on a 10 um pitch. The figures move by a few tenths as the die changes,
since the bump columns shift against the lanes. The
sign-off ir check, which reads the real power of the workload, replaces this estimate once
the levels are routed.
