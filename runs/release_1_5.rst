===========
Release 1.5
===========

Release 1.5 is commit 64d4ae7. It was checked out into a new folder with an empty build
folder and signed off on eight threads by::

   make signoff SIGNOFF_RECORD=--release

and then, from the same build folder after a fast-forward to commit e55c643, which adds the
derivative's hand-off and changes no layout script::

   make handoff
   make handoff-960
   make handoff-compact

``make signoff`` built the 800 MHz engine and the 1.2 top from the frozen sources, checked
the rebuilt 1.2 top against release 1.2's checksums, made the drop flags change on it and
checked it against release 1.3's, built both levels of the 960 MHz grade and checked them
against release 1.4's recorded checksums, and built both levels of the compact derivative
from release 1.3's patched sources. It signed off all seven levels under the release bars
and ran every own check on the changed top and on the final levels of the grade and of the
derivative. Every one of its 62 steps passed, in 132 minutes (15:30 to 17:43 UTC): the
seven sign-off runs took 82 minutes between them, the flows 15 and the own checks 27.5. The
three hand-offs then took 50, 60 and 61 seconds, since they reuse the signed-off layouts and
no layout step ran again. ``make handoff`` passed 25 of 25 checks on 33 files, ``make
handoff-960`` 24 of 24 on 29 files and ``make handoff-compact`` 24 of 24 on 29 files. The
port tables written again from the hand-offs equal the committed ones but for the commit in
their header line; ``doc/handoff_ports_compact.rst`` is the one from this run.

The derivative's final DEF and GDS are byte for byte those of the development build (engine
DEF 2b742e3ff596 and GDS a8719b557615, top DEF 0b1ccf86506d and GDS 159842d0f4b6, sha256),
so the figures of the run record "Compact derivative, first layouts" and of the development
sign-off hold for the release. The 800 MHz part and the grade are releases 1.3 and 1.4 byte
for byte, by the three rebuild checks below.

.. figure:: ../doc/images/layout_compact.png
   :width: 60%

   The derivative's final top from its GDS, M2 to M7: lanes E0, E2, E1, E3 over the hub
   band, 241.056 x 172.260 um (``make layout-picture`` with the derivative's GDS).

Sign-off
========

The last lines of the derivative's sign-off runs under the release bars::

   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_group_cycles=34 bench_small_tu_group_cycles=41 bench_one_engine_group_cycles=15
            synth_cells=21132 die_area_um2=8405.3 core_area_um2=7975.4 cell_area_um2=4059.8
            wire_length_um=1.4865e+05 power_mw=7.8613 period_ns=1.25 setup_slack_ns=0.050619
            hold_slack_ns=0.017537 timed_endpoints=21564 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS cabac_engine_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       5 of 5 items passed, 130 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_group_cycles=34 bench_small_tu_group_cycles=41 bench_one_engine_group_cycles=15
            synth_cells=10351 die_area_um2=41524 core_area_um2=4857.8 cell_area_um2=2529
            wire_length_um=1.7019e+05 power_mw=34.891 period_ns=1.25 setup_slack_ns=0.074158
            hold_slack_ns=0.018281 timed_endpoints=22774 exceptions=20 excepted_endpoints=3178
            max_delays_ns=12
   SIGNOFF PASS wanaka_cabac_compact: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The top's three goals are the die area (41,524 against at most 41,984 um2), the block's
power (34.89 against 38.7 mW) and the workload's 34 cycles a group (against 36). The five
faults are release 1.3's drop-flag faults, planted in the derivative's copy of the sources,
and the bench failed on each. The released levels passed as at 1.4, with the grade's top
now at 30 checks since its configuration carries the same five faults (5 of 5, 73 s):

======================================  ===========  ==============
Level                                   Checks       Sign-off, min
======================================  ===========  ==============
``cabac_engine``                        28           11.2
``wanaka_cabac`` (1.2 top)              29           14.2
``wanaka_cabac_drop_flags`` (1.3)       31           14.6
``cabac_engine_960``                    28           10.0
``wanaka_cabac_960``                    30           14.8
``cabac_engine_compact``                28           10.2
``wanaka_cabac_compact``                30           15.5
======================================  ===========  ==============

The record check compared every level with ``runs/signoff.csv`` and found them equal. The
lock check is not applicable in a checkout without the lock beside it. From the
repository's own folder, ``signoff run --only lock`` passes on all seven configurations, and
it fails on the grade's configuration once one feed point of the locked released file
``signoff/wanaka_cabac.power.toml`` is moved by 1 nm (``1 of 152 locked files are missing
or changed``), which is what keeps the released levels' IR checks on their own feed points
(design review DR33).

1.3 against 1.5
===============

The 1.3 column is the 800 MHz part, the drop flags change on the rebuilt 1.2 base, and the
1.5 column the compact derivative, both from this run's sign-off and own checks (1.3's
figures equal those of the run record "Release 1.4", since its layouts are the same bytes).
Setup is at SS, hold at FF unless marked. Final utilization is the floorplan check's measure
on the databases after the post-route ECO, which its placed limits do not judge.

==================================  ==========================  ==========================
Figure                              800 MHz (1.3)               compact (1.5)
==================================  ==========================  ==========================
top die                             258.336 x 184.680 um,       241.056 x 172.260 um,
                                    47,709.5 um2                41,524.3 um2
top core                            254.016 x 180.36 um         236.736 x 167.94 um
engine die and core                 63.504 x 154.44 um,         59.184 x 142.02 um,
                                    61.344 x 152.28 um          57.024 x 139.86 um
placed utilization, engine and top  56.4%, 50.5%                66.0%, 58.1%
final utilization, engine and top   60.4%, 54.6%                70.7%, 63.1%
global route overflow               0 at both levels            0 at both levels
router violations                   0                           0
engine setup, hold FF, hold SS      +78.7, +12.5, +41.3 ps      +50.6, +17.5, +41.8 ps
top setup, hold FF, hold SS         +83.7, +18.2, +55.2 ps      +74.2, +18.3, +51.1 ps
flat setup, hold FF, hold SS        +78.7, +17.5, +47.3 ps      +50.6, +17.5, +41.8 ps
SLVT share, all levels              3.0%                        2.5%
cells at synthesis, engine and hub  21,132 and 10,283           21,132 and 10,351
cells final, engine and top         25,723 and 16,383           25,672 and 17,108
cell area, engine and top           4,060.7 and 2,461.9 um2     4,059.8 and 2,529.0 um2
wire, engine and top                156,889 and 175,336 um      148,651 and 170,193 um
power at TT, engine and block       7.84 and 34.71 mW           7.86 and 34.89 mW
power at TT, VDD and VDD_SW         19.04 and 15.67 mW          19.17 and 15.72 mW
IR drop, engine VDD and VSS         0.250%, 0.199% (of 0.3%)    0.229%, 0.228% (of 0.6%)
IR drop, top VDD, VDD_SW and VSS    0.489%, 0.457%, 0.360%      0.440%, 0.740%, 0.359%
                                    (of 2.1%)                   (of 1.8%)
mean clk arrival, engine and top    198.9 and 299.9 ps          184.2 and 278.0 ps
clock skew, engine and top          16.7 and 12.3 ps            17.6 and 20.0 ps
port skew, engine and top           7.6 and 6.8 ps              9.9 and 8.0 ps
engines against the hub, SS         -8.7 to +5.0 ps             -7.6 to +0.7 ps
hold buffers at SRAM inputs         3                           111
outline and pins of the LEF         1.0's, byte for byte        its own outline, 1.0's
                                                                pins in order, edge, layer
                                                                and size
==================================  ==========================  ==========================

Latency, skew and port skew are sign-off's figures at SS; the engines against the hub come
from the own clock report. VDD_SW carries engines 2 and 3 at the engine's figure, and VDD
the rest of the block's. The hold buffers at the SRAM inputs are counted by
``scripts/sram_hold_buffers.tcl`` on the final engine.

Path groups, worst setup slack at SS in ps, from ``scripts/path_groups.tcl`` on each level's
database after the post-route ECO with the flow's own extraction, which reads a few ps below
sign-off:

======================================  ======================  ======================
Group                                   800 MHz (1.3)           compact (1.5)
======================================  ======================  ======================
engine, worst                           +67.5                   +38.5
coder's range and low (loop)            +74.7                   +222.5
context update (loop)                   +143.4                  +201.5
packer's carry into outstanding (loop)  +249.0                  +268.3
intake's ``free_count`` (loop)          +116.3                  +110.5
into SRAM inputs                        +154.2                  +104.2
from SRAM outputs                       +487.4                  +508.0
engine inputs                           +116.3                  +104.2
engine outputs                          +231.9                  +315.9
top, worst                              +75.1                   +67.9
coefficient bus inputs                  +128.7                  +141.2
coefficient bus outputs                 +496.4                  +460.3
substream readies                       +132.5                  +67.9
substream outputs                       +420.6                  +412.2
scan inputs                             +200.8                  +197.7
scan outputs, functional modes          +98.6                   +145.4
register port and power control         +105.6                  +114.2
engine outputs into hub registers       +75.1                   +128.5
hub registers into engine inputs        +112.3                  +152.5
wavefront link, E3 to E0                +525.3                  +554.8
E2's substream to its output stage      +355.1                  +441.4
======================================  ======================  ======================

Port timing of the views at SS, from the hand-offs (``doc/handoff_ports.rst`` and
``doc/handoff_ports_compact.rst``, which hold every corner):

==========================  =====================  =====================
Port group at SS            800 MHz (1.3)          compact (1.5)
==========================  =====================  =====================
``coef_*`` inputs           setup 272.5, hold      setup 279.0, hold
                            196.6 ps               176.2 ps
``ss*_ready``               setup 208.4, hold      setup 292.7, hold
                            190.4 ps               155.7 ps
register port inputs        setup 117.9, hold      setup 150.6, hold
                            34.8 ps                23.7 ps
``pwr_iso_en`` (view)       setup 531.4 ps         setup 523.4 ps
``coef_*`` outputs          528.5 latest, 406.5    525.5 latest, 395.0
                            earliest               earliest
substream outputs           523.3, 392.7 ps        511.6, 368.6 ps
register port outputs       313.3, 231.1 ps        300.0, 226.1 ps
scan outputs                898.9, 437.1 ps        804.8, 421.9 ps
==========================  =====================  =====================

Every port stays inside its budget in every mode at both parts. The substream readies ask
84 ps more of the chip than at 1.3, the largest change, within the same 560 ps budget.

Own checks
==========

The three rebuild steps, each followed by its changed copies, which failed as they must::

   PASS rebuild def: build/wanaka_cabac/final/wanaka_cabac.def sha256 40078b280e0e, as recorded for release 1.2
   PASS rebuild gds: build/wanaka_cabac/final/wanaka_cabac.gds sha256 3af1d563c60e, as recorded for release 1.2
   PASS rebuild def: build/drop_flags/final/wanaka_cabac.def sha256 496869f0f5e1, as recorded for release 1.3
   PASS rebuild gds: build/drop_flags/final/wanaka_cabac.gds sha256 68404ac685d6, as recorded for release 1.3
   PASS rebuild engine_def: build/cabac_engine_960/final/cabac_engine.def sha256 5c92b852bd5b, as recorded for release 1.4
   PASS rebuild engine_gds: build/cabac_engine_960/final/cabac_engine.gds sha256 56178da2542a, as recorded for release 1.4
   PASS rebuild top_def: build/wanaka_cabac_960/final/wanaka_cabac.def sha256 48f829c2979f, as recorded for release 1.4
   PASS rebuild top_gds: build/wanaka_cabac_960/final/wanaka_cabac.gds sha256 df97703d8cc7, as recorded for release 1.4

The checks on the changed top and the grade gave what they gave at 1.4 (run record
"Release 1.4"), the floorplan checks with the new "top die" item, 27 of 27 at each. On the
derivative's final levels:

=======================  ==================================================================
Check                    Compact derivative
=======================  ==================================================================
floorplan, placed        27 of 27; engine 66.0% (at most 68%), top 58.1% (58% + 2 points),
                         die 241.056 x 172.260 um, 41,524.3 um2 (at most 41,984)
spares, final            8 of 8; reach 17.12 um engine, 17.60 um top; 1.37% and 1.41% of
                         cell area
pin order                as the ports of the derivative's sources give
scan shift, final        2 and 12 chains
equivalence, placed      equivalent
engine
SLVT share, final        2.5% (3,033 of 119,796)
isolation, reset, reset  9 of 9, 6 of 6, 236 of 236 gates
gates
flat timing, engine      setup +50.6 ps SS, hold +17.5 ps FF, both modes
flat timing, top         setup +50.6 ps SS, hold +17.5 ps FF, hold +41.8 ps SS, every mode
clock report, SS         engines -7.6 to +0.7 ps from the hub
IR maps, engine          0.229% VDD, 0.228% VSS
IR maps, top             0.440% VDD, 0.740% VDD_SW, 0.359% VSS
=======================  ==================================================================

Each log names the netlist, extraction and chain file that it read: the flat checks read
sign-off's own netlists and extraction, since its report holds the final DEF's checksum.

Targets of release 1.5
======================

=====================================  ==========================  ==========================
Target                                 Bound                       Measured
=====================================  ==========================  ==========================
sign-off                               SIGNOFF PASS at both        PASS, 28 and 30 checks,
                                       derivative levels and       and every released level
                                       every released level        as before
outline                                1.4:1, wide side south, at  241.056 x 172.260 um,
                                       most 41,984 um2, pins in    1.3994:1, 41,524 um2; LEF
                                       the released order          pins as 1.0's in order,
                                                                   edge, layer and size
clock, ports, modes                    1.25 ns at SS, 5% OCV, 30   setup +50.6 and +74.2 ps,
                                       and 10 ps uncertainty,      hold +17.5 and +18.3 ps;
                                       hold at FF; port budgets    port budgets pass in every
                                                                   mode
function                               1.3's                       bench, equiv, rtl,
                                                                   mutants, coverage and 5 of
                                                                   5 faults pass; isolation
                                                                   9 of 9 on the final netlist
throughput                             36 and 41.1 cycles a group  34 and 40.87
power at TT, workload                  8.77 mW engine, 38.7 mW     7.86 and 34.89 mW
                                       block
IR drop                                0.6% engine, 1.8% top,      0.229% engine, 0.740% top
                                       each net                    (VDD_SW)
SLVT                                   at most 35%                 2.5%
flat and clocks                        flat within 5 ps of the     flat +50.6 / +17.5 ps
                                       thinner level; engines      against +50.6 / +17.5 ps;
                                       within 10 ps of the hub     engines -7.6 to +0.7 ps
spares and scan                        within 20 um, 1% to 3%;     17.12 and 17.60 um, 1.37%
                                       every chain shifts          and 1.41%; 14 chains shift
buildability                           rebuilt 1.2, 1.3 and 1.4    all three equal; the 800
                                       equal to their checksums    MHz constraint files are
                                                                   the released ones
=====================================  ==========================  ==========================

CI
==

CI (``make ci``) ran at 64d4ae7 in a clean clone with an empty HOME on eight threads, while
this release run was going on beside it: 28 of 28 steps passed in 966 seconds (16 minutes).
The derivative's steps (its sources, ``--only lock,design`` on both configurations, its flow
through global placement, the floorplan check and its bad copies, and ``--early`` on both
levels) took 215 seconds of that. Commit e55c643 adds the derivative's spare faults as one
more step, of a few seconds.

Not run
=======

DRC ran on sign-off's sample of windows, as for every release (36 of the derivative's
engine's 90 windows and 90 of its top's 450). The derivative's SRAM views, power and layout
are the same typical-only stand-ins as the 800 MHz part's. No attempt beyond the first layout
was made, since it routed clean and met every group (run record "Compact derivative, first
layouts"), so the fallback lane was not built.
