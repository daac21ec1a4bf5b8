===========
Release 1.2
===========

Release 1.2 is commit 824796f. It was checked out into a new folder with an empty build
folder and signed off by two commands on eight threads::

   make signoff SIGNOFF_RECORD=--release
   make handoff

Both levels gave SIGNOFF PASS under the release bars, every one of the 19 steps of ``make
signoff`` passed, own checks included, and ``make handoff`` built every view with the table
of spare groups and passed its 24 checks. The run took 73 minutes (engine flow 159 s and
sign-off 1,216 s, top flow 415 s and sign-off 1,537 s, then the own checks), beside a CI
run on four threads. It reproduced all 31 figures that ``runs/signoff.csv`` holds from the
development run of 2f59072 (run record "Spare cells, first layouts"), whose GDS of both
levels is byte for byte the release's. The top's LEF is byte for byte release 1.1's and
1.0's (sha256 200698033dee). A first release run at 0ed789c was stopped after 12 minutes, when the hand-off
of the development run showed that the extraction check failed on the spares' open
outputs; 824796f fixed that check, and the release was run again from the start.

Sign-off
========

The last lines of each level's sign-off under the release bars::

   figures: ... synth_cells=21132 ... cell_area_um2=4060.6 wire_length_um=1.5689e+05 power_mw=7.8369
            setup_slack_ns=0.078663 hold_slack_ns=0.012528 ...
   SIGNOFF PASS cabac_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: ... synth_cells=10403 die_area_um2=47709 ... cell_area_um2=2461.9 wire_length_um=1.7458e+05
            power_mw=34.705 setup_slack_ns=0.083705 hold_slack_ns=0.018008 ...
   SIGNOFF PASS wanaka_cabac: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The goals check passed 1 of 1 at the engine (``power_mw`` at most 8.77) and 4 of 4 at the
top (the die area and ``power_mw`` at most 38.7 among them), and the record check 17 of 17
and 18 of 18. Sign-off's equiv, rtl, structure, LVS, gate-level simulation and timing
checks passed with the spares in both levels, and no exception names a spare: the timer
takes an unused spare flop's constant clock as tied.

Release 1.1 against 1.2
=======================

=====================================  ======================  ======================
Figure                                 Release 1.1 (090f5b9)   Release 1.2 (824796f)
=====================================  ======================  ======================
spare groups, engine and hub           none                    27 and 16
spare cells, engine and hub            none                    432 and 256, and 32
                                                               clock taps in the hub
spare area, engine and hub             --                      60.2 and 35.7 um2
spare share of cell area (final)       --                      1.48% and 1.45%
farthest register from a group         --                      17.90 um engine,
(final, Manhattan)                                             18.44 um hub
worst clock leaf from a group          --                      6.0 um engine ``clk``;
                                                               1.1 um ``clk``, 0.5 um
                                                               ``reg_clk`` hub
cells at synthesis, engine and hub     21,132 and 10,431       21,132 and 10,403
cell area, engine and hub (final)      4,003.8 and 2,418.7     4,060.6 and 2,461.9
                                       um2                     um2
placed utilization, whole design       49.9%                   50.5%
engine setup, SS and FF                +56.5, +452.2 ps        +78.7, +468.5 ps
engine hold, SS and FF                 +44.0, +15.6 ps         +41.3, +12.5 ps
top setup, SS and FF                   +96.5, +259.6 ps        +83.7, +264.3 ps
top hold, SS and FF                    +48.7, +17.6 ps         +54.8, +18.0 ps
flat setup (SS), hold (FF)             +56.5, +17.6 ps         +78.7, +17.5 ps
engines against the hub, SS            -2.6 to +4.7 ps         -8.5 to +5.1 ps
clock spread, all registers, SS        23.8 ps                 30.4 ps
power, engine                          7.97 mW                 7.84 mW
power, hub                             3.26 mW                 3.36 mW
power, block                           35.15 mW                34.71 mW
IR drop, engine VDD, VSS               0.250%, 0.234%          0.250%, 0.199%
IR drop, top VDD, VDD_SW, VSS          0.467%, 0.464%, 0.361%  0.489%, 0.457%, 0.359%
wire length, engine and top            153,897 and 168,597 um  156,889 and 174,584 um
SLVT share                             3.0%                    3.0%
=====================================  ======================  ======================

The engine's setup grew by 22 ps, since placement and repair found other solutions around
the fixed groups; its hold at FF fell by 3.1 ps and stays positive with the 10 ps of hold
uncertainty. The top's wire grew by 3.6%, which we put down to the leaves that the tree
builder runs to the 32 clock taps along the band and to the spares' ties; it was not split
by net.

Power by group
==============

From ``scripts/power_groups.py`` on the per-instance tables of the release runs of 1.1 and
1.2 (mW, TT, workload):

=============================  =========  =========  =========  =========
Group                          Engine                Hub
-----------------------------  --------------------  --------------------
\                              1.1        1.2        1.1        1.2
=============================  =========  =========  =========  =========
registers                      1.474      1.462      1.480      1.478
inferred clock gates           0.308      0.309      0.114      0.111
clock taps                     0          0          0          0.005
clock tree                     1.866      1.739      1.339      1.432
RTL clock gates                0.002      0.002      0.024      0.023
other buffers and inverters    0.154      0.156      0.258      0.261
enable multiplexers            0.002      0.002      0.007      0.007
isolation clamps               0          0          0.009      0.008
other logic                    0.290      0.290      0.033      0.032
spare cells, unused            0          0.0001     0          0.00003
SRAMs                          3.878      3.878      0          0
total                          7.972      7.837      3.264      3.358
=============================  =========  =========  =========  =========

The unused spares draw their leakage alone, 0.1 uW an engine at TT, since their clocks and
inputs are tied. The taps add 4.9 uW, and the hub's tree 93 uW for its longer leaves. The
engine's tree came out 127 uW lower, from a different tree around the fixed groups, not
from any change to the tree's settings.

Own checks
==========

Every own check of ``make signoff`` ran on the final layout (``build/signoff_run.tsv``, all
19 steps with exit status 0):

=====================  ====================================================================
Check                  Result
=====================  ====================================================================
floorplan              26 passed, 0 failed; placed utilization 50.5%, -1.5 points against
                       52%; engine core 56.4%; 54 engine and 32 hub spare flops on no chain
spares, final layout   8 passed, 0 failed: reach 17.90 um engine, 18.44 um hub; share 1.48%
                       and 1.45%; 27 and 16 groups with the full mix, all unused; worst
                       leaf 5.96 um (engine ``clk``), 1.13 um (``clk``) and 0.48 um
                       (``reg_clk``) at the top
pin order              610 south, 81 west, 26 east, as ``doc/pin_order.txt`` gives
scan shift             2 engine chains and 12 top chains pass
equivalence, engine    the project's proof of the placed engine passes, spares present
SLVT share             3.0%
isolation              9 passed, 0 failed (final netlists, engines 2 and 3 driving X)
reset                  6 passed, 0 failed
reset gates            236 of 236 gates over registers with a synchronous reset read rst_n
flat timing            engine 4 passed and top 6 passed, every register timed with the
                       unused spare flops left out (54 in the engine, 248 flat)
clock report           every register clocked; engines -7.1 to +6.1 ps from the hub's mean
                       at SS in every mode (within 10)
IR maps                drawn from sign-off's results of both levels (``doc/images/ir``)
=====================  ====================================================================

The release run's flat timing and clock report used the flow's own extraction and netlist
rather than sign-off's. They take sign-off's when sign-off's copy of the final DEF equals
the flow's, and with the spares the two differ in how they list the supply pins of the
``dont_touch`` spares, so every step passed but on the router's extraction: the engine's
flat setup was +67.6 ps at SS and its hold +13.8 ps at FF. Commit 1ff3a35 compares the DEF's
checksum with the one in sign-off's report instead, and flat timing and the clock report
were run again on the release's build with it:

==========================  ===========================  ===========================
Figure                      Release run (flow's          Rerun, 1ff3a35 (sign-off's
                            extraction)                  extraction)
==========================  ===========================  ===========================
engine flat, func SS        +67.6, +44.4 ps              +78.7, +43.4 ps
engine flat, func FF hold   +13.8 ps                     +12.5 ps
engine flat, shift hold     +47.0 (SS), +17.7 ps (FF)    +45.4 (SS), +16.3 ps (FF)
top flat, func SS           +67.6, +48.3 ps              +78.7, +47.3 ps
top flat, func FF hold      +18.0 ps                     +17.5 ps
top flat, shift SS setup    +108.1 ps                    +96.9 ps
registers timed             4,918 of 4,918; 22,788 of    the same
                            22,788 (one synchronizer
                            excused in func)
engines against the hub     -7.1 to +6.1 ps              -8.5 to +5.1 ps
spread of all registers     29.8 ps                      30.4 ps
==========================  ===========================  ===========================

With sign-off's extraction, flat setup equals the engine's own +78.7 ps, the engine's flat
hold its own +12.5 ps, and the top's flat hold lies 0.5 ps below the top's own +18.0 ps, all
within the 5 ps of the target. Every engine lies within 10 ps of the hub's registers. The
spread grew from 23.8 to 30.4 ps, since engine 3 sits 8.5 ps early after the ECO's balance,
which adds whole buffers.

``make handoff`` then passed its 24 checks, among them the comparison of the top's LEF with
release 1.0's pin table and the spare items on the final databases::

   release pins: 720 pins in the table, 720 pins and 18663 shapes in the LEF
   release pins: outline and every pin shape, direction and use as doc/release_1_0_pins.tsv gives
   spare table: 27 engine groups in 4 copies and 16 top groups, 124 rows

The extraction check of the hand-off counts a driver on no net as without wire, so the
spares' open outputs pass it (409 in the engine and 272 at the top). The views' port arcs
were compared with the block's own timing (0 differences beyond 2 ps; the tables are in
``doc/handoff_ports.rst``, regenerated from this run). The layout picture and the IR maps
were drawn again from this run.

Not run
=======

- Sign-off's lock check found no lock beside the clean checkout and was not applicable.
  Run alone (``--only lock``) on the project's own checkout, with the same limits, it
  passed 3 of 3 at both levels.
- The DRC deck ran on a sample of windows, as in earlier releases.
- No spare was used, so no metal-only change was made or signed off on this base
  (design review DR16).
- Dynamic voltage drop was not analysed ("Known gaps").
