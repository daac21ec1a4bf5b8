============================
960 MHz grade, first layouts
============================

Release 1.4 lays the block out again for ``clk`` at 960 MHz (1.0417 ns), from the 1.2
sources with the drop flags patches, on the released floorplans. This record covers the
first synthesis and placement of both grade levels, the whole flow that followed, and the
first sign-off runs. The flow's scripts are those of commit 85befc2, run with 8 threads in
the development build; the path tables come from ``make path-groups-960`` on each stage's
database (``scripts/path_groups.tcl``, mode ``func`` at SS, the stage's own parasitics).

What changed for the grade
==========================

Only settings. Synthesis reads the grade's constraints, so it maps for 1.0417 ns, and the
placement step of the grade runs setup repair after electrical repair, with every Vt free
to it. The floorplans, spare grid, scan stitching, tree, routing and the post-route ECO
stage are the 800 MHz part's. The top's clock balance needed one more setting, described
below. No RTL patch was made, and none of the physical levers of the plan (loop placement,
own buffer trees for the wide enables, ungated port banks, skew) was needed, since no group
missed at placement.

Slack by group
==============

The plan's estimate scaled release 1.3's final figures to the new period. Measured worst
setup slack at SS in ps; placement is timed with ideal clocks, the later stages with the
built tree:

======================================  ==========  ===========  ======  ======  ======  ======
Group                                   1.3, 1.25   plan, 1.042  placed  tree    routed  ECO
======================================  ==========  ===========  ======  ======  ======  ======
engine, worst                           +78.7       -129.6       +39.6   +3.0    +34.9   +34.9
coder's range and low (loop)            --          --           +151.1  +56.7   +64.6   +64.6
context update (loop)                   --          --           +131.1  +84.5   +94.9   +94.9
packer's carry into outstanding (loop)  --          --           +125.6  +102.7  +98.5   +98.5
intake's ``free_count`` (loop)          --          --           +80.6   +3.0    +51.9   +51.9
from SRAM outputs                       --          --           +324.6  +276.8  +303.2  +303.2
engine inputs                           --          --           +80.6   +3.0    +38.8   +38.8
engine outputs                          --          --           +214.2  +141.3  +132.4  +132.4
top, worst                              +83.7       -124.6       +99.3   +32.5   +45.6   +45.7
coefficient bus inputs                  +152.4      -55.9        +183.7  +110.0  +100.1  +100.1
coefficient bus outputs                 --          --           +315.8  +252.6  +251.4  +251.4
substream readies                       +156.5      -51.8        +175.3  +32.5   +45.6   +45.7
substream outputs                       --          --           +167.8  +77.5   +112.0  +112.0
scan outputs, functional modes          +116.2      -8.8         +99.3   +57.8   +100.7  +100.6
scan inputs                             +317        +109         +207.0  +88.4   +146.4  +157.3
engine outputs into hub registers       --          --           +99.3   +88.4   +100.7  +100.7
hub registers into engine inputs        --          --           +178.9  +88.4   +133.0  +132.9
wavefront link, E3 to E0                --          --           +388.6  +319.2  +377.4  +377.5
E2's substream to its output stage      --          --           +378.1  +359.0  +356.8  +344.5
======================================  ==========  ===========  ======  ======  ======  ======

The plan's estimate was too pessimistic because release 1.3's slack was what repair left
at 1.25 ns, not what the logic needs: synthesis maps only as fast as its clock asks, and the
800 MHz flow repairs no setup before the tree. At 1.0417 ns synthesis chose faster
structures (SLVT 3.8% of the engine's cells against 2.4% at 1.25 ns, for 0.3% more cells),
and repair at placement took every group to a positive slack before the tree.

The worst engine paths after the tree are the intake's ``free_count`` and an input
(``grp_data[14]`` into ``free_count[5]``, +3.0 ps), and the repair on global routes took
them to +51.9 ps. The engine's worst path after routing runs from ``u_scan.rec_sig[14]`` to
``u_binarizer.phase[2]``, in none of the four loops. The coefficient bus inputs, which the
plan feared would end at a clock gate's latch, end worst at ``u_distributor.room[1]``
(+100.1 ps), and every path from the bus, the clock gates' enables among them, meets by at
least that.
The top's worst path is ``ss2_ready`` into the skid buffer of output stage 2 (+45.7 ps).

Vt mix and utilization
======================

Instances by the project's own count (``scripts/slvt_share.py``), each engine counted four
times in the block:

============  ================  ================  ================
Stage         Engine SLVT       Top SLVT          Block SLVT
============  ================  ================  ================
synthesis     805 of 21,203     93 of 10,248      3.5%
placement     1,414 of 22,549   183 of 12,238     5.7%
routing       1,423 of 26,405   621 of 16,049     5.2%
final         1,423 of 26,405   622 of 16,051     5.2%
============  ================  ================  ================

The cap is 35%. Release 1.3's block had 3.0%. The engine's placed utilization is 56.5% of its
core (3,695 um2 of cells and 1,580 um2 of SRAMs in 9,341 um2) against the floorplan check's
60%, and the top's whole design fills 50.5% of its core, as at 1.3.

Clock balance at the top
========================

Flat timing of the routed levels put the engines' registers 2.0 to 10.7 ps ahead of the
hub's at SS (engine 2 the most), against 13 to 20 ps at 1.1. The ECO's balance buffers
come from a list of BUFx2 cells, the shortest of which delays the clock by about 20 ps, so
it left every engine as it was, and engine 2 stood 10.7 ps from the hub's registers, over
the 10 ps that the clock report allows. The grade's balance may also choose BUFx4, BUFx6f
and BUFx12f (``BALANCE_MASTERS``); it then put a BUFx12f in front of engine 2's clock gate,
19.3 ps at SS by the ECO's own estimate of the new wire. On sign-off's extraction the own
clock report puts the engines 1.1 to 8.6 ps ahead of the hub's registers, engine 2 at
-1.1 ps, so the buffer adds 9.6 ps there. The 800 MHz part keeps the BUFx2 list, and its
rebuilt 1.2 top and 1.3 change still match their recorded checksums.

First sign-off runs
===================

The engine, ``cabac_engine_960``, passed every check but ``record``, which needs a first
run with ``--record``: setup +43.3 ps at SS, hold +15.2 ps at FF, 9.62 mW at TT against the
grade's 10.5 mW. The four engine mutants that survive at 800 MHz (4, 8, 30 and 32) survive
here too, as the mutants check's notes list.

The top, ``wanaka_cabac_960``, failed six checks:

- ``bench``, ``coverage``, ``gatesim`` and ``mutants`` on the run ``+test=resets
  +then=drop_flags``::

     engine 0: 24 records raced against an enable write show no single step from dropped to kept

  The drop flags case races a record against a register write over 24 clk offsets. At
  960 MHz a reg_clk period holds nine clk edges or ten, so the take cycles of successive
  offsets skipped cycle 12 at the step (11 dropped, 13 kept), and once that was mended the
  clear race of engine 2 landed one cycle off the enables race. Fix: ``eco/grade_960_tb.patch``
  counts the take cycle from the reg_clk edge that samples the request and moves each
  record by its race's clk edges up to that edge (``eco/README.rst``). The case then passed
  at 1.0417 ns and at 1.25 ns on the grade's sources, in the simulator. Each of release
  1.3's five faults of the flags (``eco/faults/``), applied by hand to a copy of the grade's
  sources, still failed the run at 1.0417 ns, the clear that beats a set by the race's own
  check (``a drop for engine 0 counted in the cycle its flag was cleared left the flag
  clear``). The grade's configuration lists no ``[[fault]]``, so sign-off did not run them.
- ``levels``: the engine's run is under its own level's name, which the top found only with
  the macro's ``report`` key, now in ``signoff/wanaka_cabac_960.toml``. Without it the
  block's power also counted the hub alone (3.83 mW).
- ``record``: no row yet.

Everything else passed, among it slack in every mode (setup +48.9 ps at SS, hold +17.5 ps
at FF), port budgets and skew, clocks, the grid and IR drop, DRC and LVS.

Second sign-off runs and own checks
===================================

With the bench patch and the macro's report, both levels passed sign-off with
``--record``, which wrote their rows to ``runs/signoff.csv`` (commits 16101c1 and 5361350)::

   SIGNOFF PASS cabac_engine_960: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wanaka_cabac_960: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The block's power is 42.33 mW at TT against 46.4 mW, the engine's 9.62 mW against 10.5 mW.
The own checks on the grade's final levels, each naming the netlists and extraction it read:

=====================  ================================================================
Check                  Result
=====================  ================================================================
flat timing, engine    setup +43.3 ps at SS, hold +15.2 ps at FF, both modes
flat timing, top       setup +43.3 ps at SS, hold +15.3 ps at FF, every mode; the
                       levels alone give +43.3 / +15.2 (engine) and +48.9 / +17.5 (top)
clock report           engines -8.6 to -1.1 ps from the hub's registers at SS
scan shift             the engine's 2 chains and the top's 12
isolation, reset       9 of 9, 6 of 6 on the final netlists
floorplan, spares      26 of 26 placed, 8 of 8 final; farthest register 19.17 um (engine)
                       and 18.41 um (hub) from an unused spare flop
SLVT share             5.2% over all levels
equivalence            the placed engine equal to the grade's RTL, 15 s
=====================  ================================================================

``make handoff-960`` built the grade's views: its LEF is byte for byte 1.0's (sha256
200698033dee), the static drop is 0.289% (engine VDD) and 0.472%, 0.561% and 0.450% (top
VDD, VDD_SW and VSS), and 23 of its 24 checks passed. The port check failed every corner on
the clock period alone, since a Liberty view keeps 1,041.7 ps as 1,041.699951; commit
b3343d0 compares periods within 0.01 ps, and the comparison of the same tables then passed
with every port within 2 ps of the block (the release's hand-off ran the whole check again). The views ask the coefficient bus inputs to settle 110.4 ps before the
edge at SS (272.5 ps at 1.3), the substream readies 104.2 ps (208.4 ps) and ``pwr_iso_en``
314.7 ps (531.4 ps).
