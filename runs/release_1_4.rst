===========
Release 1.4
===========

Release 1.4 is commit c459dfb. It was checked out into a new folder with an empty build
folder and signed off by three commands on eight threads::

   make signoff SIGNOFF_RECORD=--release
   make handoff
   make handoff-960

``make signoff`` built the 800 MHz engine and the 1.2 top from the frozen sources, checked
the rebuilt 1.2 top against release 1.2's checksums, made the drop flags change on it,
checked the rebuilt change against release 1.3's checksums, and built both levels of the
960 MHz grade from the patched copy of the sources. It signed off all five levels under the
release bars and ran every own check on the changed top and on the grade's final levels.
Every one of its 43 steps passed, in 167 minutes: the five sign-off runs took 17.0 (engine),
22.3 (1.2 top), 25.5 (change), 16.8 and 23.8 minutes (the grade's engine and top), and the
own checks 45 minutes. ``make handoff`` then built the 1.3 hand-off from the changed top and
passed 25 of 25 checks on 33 files, and ``make handoff-960`` built the grade's and passed 24
of 24 checks on 29 files, in about 3 minutes each, since both reuse the signed-off layouts.
The grade's port and exception tables in ``doc/handoff_ports_960.rst`` come from this
hand-off; ``doc/handoff_ports.rst`` made again from the 1.3 hand-off differs from the
committed file only in the commit of its header line.

The grade's final DEF and GDS are byte for byte those of the development build (engine DEF
5c92b852bd5b and GDS 56178da2542a, top DEF 48f829c2979f and GDS df97703d8cc7, sha256), so
the figures of the run record "960 MHz grade, first layouts" hold for the release. The
800 MHz part is release 1.3 byte for byte: the rebuilt 1.2 top's DEF and GDS are
40078b280e0e and 3af1d563c60e and the changed top's 496869f0f5e1 and 68404ac685d6, as
recorded. Both grades' top LEF is 1.0's (200698033dee).

Sign-off
========

The last lines of each sign-off under the release bars::

   figures: ... synth_cells=21132 ... power_mw=7.8369 period_ns=1.25 setup_slack_ns=0.078663
            hold_slack_ns=0.012528 ...
   SIGNOFF PASS cabac_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: ... synth_cells=10403 ... power_mw=34.705 period_ns=1.25 setup_slack_ns=0.083705
            hold_slack_ns=0.018008 ...
   SIGNOFF PASS wanaka_cabac: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   figures: ... synth_cells=10283 ... power_mw=34.713 period_ns=1.25 setup_slack_ns=0.083666
            hold_slack_ns=0.018185 ...
   SIGNOFF PASS wanaka_cabac_drop_flags: 31 passed; not applicable: lock, antenna, rebuilt
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_group_cycles=34 bench_small_tu_group_cycles=41 bench_one_engine_group_cycles=15
            synth_cells=21203 die_area_um2=9807.6 core_area_um2=9341.5 cell_area_um2=4127.3
            wire_length_um=1.5271e+05 power_mw=9.6239 period_ns=1.0417 setup_slack_ns=0.04334
            hold_slack_ns=0.015233 timed_endpoints=21564 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS cabac_engine_960: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_group_cycles=34 bench_small_tu_group_cycles=41 bench_one_engine_group_cycles=15
            synth_cells=10248 die_area_um2=47709 core_area_um2=5212.4 cell_area_um2=2423.5
            wire_length_um=1.6806e+05 power_mw=42.329 period_ns=1.0417 setup_slack_ns=0.048883
            hold_slack_ns=0.017549 timed_endpoints=22774 exceptions=20 excepted_endpoints=3178
            max_delays_ns=11.583
   SIGNOFF PASS wanaka_cabac_960: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The figures of every level equal the development runs' in ``runs/signoff.csv``, which the
record check compared under the release bars.

The lock check is not applicable in a checkout without the lock beside it. From the
repository's own folder, ``signoff run --only lock`` passes on every configuration, with the
limits item of each grade level's own locked file.

Own checks
==========

The two rebuild steps::

   PASS rebuild def: build/wanaka_cabac/final/wanaka_cabac.def sha256 40078b280e0e, as recorded for release 1.2
   PASS rebuild gds: build/wanaka_cabac/final/wanaka_cabac.gds sha256 3af1d563c60e, as recorded for release 1.2
   FAIL rebuild def: build/drop_flags/base_faults/changed.def sha256 46616b9fa9ff, release 1.2 has 40078b280e0e
   FAIL rebuild gds: build/drop_flags/base_faults/changed.gds sha256 848a914f6f34, release 1.2 has 3af1d563c60e
   PASS rebuild def: build/drop_flags/final/wanaka_cabac.def sha256 496869f0f5e1, as recorded for release 1.3
   PASS rebuild gds: build/drop_flags/final/wanaka_cabac.gds sha256 68404ac685d6, as recorded for release 1.3
   FAIL rebuild def: build/drop_flags/change_faults/changed.def sha256 4db039c90067, release 1.3 has 496869f0f5e1
   FAIL rebuild gds: build/drop_flags/change_faults/changed.gds sha256 5ea1c059b182, release 1.3 has 68404ac685d6

The FAIL lines come from the changed copies that each step makes and must fail.

The own checks on the changed top of the 800 MHz part and on the grade's final levels, from
the same run:

=======================  ==============================  ==============================
Check                    800 MHz (changed top)           960 MHz
=======================  ==============================  ==============================
changed nets, masks      75 nets, exactly the change's   not applicable
                         list; base layers the same
                         (113,177 instances), M1 and V7
                         to V9 kept
floorplan                26 of 26; engine 56.4% placed   26 of 26; engine 56.5% placed
spares, final            reach 19.17 um engine, 18.31    reach 19.17 um engine, 18.41
                         um top; 1.48% and 1.28% of      um top; 1.46% and 1.47% of
                         cell area                       cell area
scan shift, final        2 and 12 chains                 2 and 12 chains
equivalence, placed      equivalent                      equivalent
engine
SLVT share, final        3.0% (3,567 of 119,275)         5.2% (6,314 of 121,671)
isolation, reset, reset  9 of 9, 6 of 6, pass            9 of 9, 6 of 6, pass
gates
flat timing, engine      setup +78.7 ps SS, hold +12.5   setup +43.3 ps SS, hold +15.2
                         ps FF                           ps FF
flat timing, top         setup +78.7 ps SS, hold +17.5   setup +43.3 ps SS, hold +15.3
                         ps FF, every mode               ps FF, every mode
clock report, SS         engines -8.7 to +5.0 ps from    engines -8.6 to -1.1 ps from
                         the hub                         the hub
IR maps, engine          0.250% VDD, 0.199% VSS          0.289% VDD, 0.241% VSS
IR maps, top             0.489% VDD, 0.457% VDD_SW,      0.472% VDD, 0.561% VDD_SW,
                         0.360% VSS                      0.450% VSS
=======================  ==============================  ==============================

The change's paths through the used spares (``changed-paths``) keep setup +146.2 ps at SS
and hold +24.1 ps at FF, as at 1.3.

Targets and results
===================

Figures of the 960 MHz grade come from this run, with the same corners, OCV and uncertainty
as the 800 MHz part (run record "Release 1.3", section "Targets and results"). Bench figures
come from sign-off's bench check on the grade's sources, and the own checks ran on the
grade's final levels of the same run.

=====================================  ==========================  ==========================
Target                                 Bound                       Measured
=====================================  ==========================  ==========================
sign-off                               SIGNOFF PASS at both        PASS, 28 and 29 checks
                                       levels, release bars
``clk`` setup, SS, routed              1.0417 ns                   +43.3 ps engine, +48.9 ps
                                                                   top
hold, FF and SS, routed                10 ps uncertainty           engine +15.2, +46.3 ps;
                                                                   top +17.5, +46.7 ps
ports, every mode                      the 800 MHz part's          sign-off's port budgets
                                       absolute budgets            and skew pass; views
                                                                   within 2 ps of the block
throughput, workload and 4x4 TUs       36 and 41.1 cycles a group  34 and 40.87
function                               1.3's on the grade's        bench, equiv, rtl pass;
                                       sources                     coverage 99.4% and 99.2%
                                                                   (top); mutants 100% and
                                                                   95% (top), 86.7% and 100%
                                                                   (engine)
isolation simulation, final top        passes                      9 of 9 (own check)
power at TT, workload                  10.5 mW an engine, 46.4 mW  9.62 mW, 42.33 mW
                                       the block
static IR drop                         0.6% engine, 1.8% top,      engine 0.289% VDD, 0.241%
                                       each net                    VSS; top 0.472% VDD,
                                                                   0.561% VDD_SW, 0.450% VSS
SLVT share, all levels                 35% of instances            5.2% (final netlists)
flat timing, every mode                within 5 ps of the          setup +43.3 ps, hold
                                       thinner level               +15.3 ps against +43.3 and
                                                                   +15.2 ps (engine)
engine registers against the hub's     within 10 ps at SS          -8.6 to -1.1 ps (own check)
outline and views                      LEF equal to 1.0's; die     LEF byte for byte 1.0's;
                                       area as locked; engine      47,709 um2; 56.5%
                                       placed under 60%
spares                                 every register within 20    19.17 um engine, 18.41 um
                                       um of a spare group, 1% to  hub; 1.46% and 1.47% of
                                       3% of cell area             cell area (final)
scan                                   every chain shifts          14 chains (own check)
buildability                           rebuilt 1.2 top and 1.3     40078b280e0e/3af1d563c60e
                                       change as recorded; 800     and 496869f0f5e1/
                                       MHz constraints as          68404ac685d6 (own checks);
                                       released                    the lock
=====================================  ==========================  ==========================

1.3 against 1.4
===============

The 800 MHz column is the 1.3 change on the rebuilt 1.2 base, the 960 MHz column the grade,
both from this run's sign-off and own checks, at SS for setup and FF for hold. The worst
path of each group comes from ``scripts/path_groups.tcl`` on each level's database after
the post-route ECO with the flow's own extraction, mode ``func`` at SS, which reads a few
ps below sign-off's figures (``make path-groups PATH_GROUPS_STAGE=eco``, for 1.3 with the
change's database and extraction).

==================================  ==========================  ==========================
Figure                              800 MHz (1.3)               960 MHz (1.4)
==================================  ==========================  ==========================
``clk`` in ``func``                 1.25 ns                     1.0417 ns
engine setup SS, hold FF, hold SS   +78.7, +12.5, +41.3 ps      +43.3, +15.2, +46.3 ps
top setup SS, hold FF, hold SS      +83.7, +18.2, +55.2 ps      +48.9, +17.5, +46.7 ps
flat setup SS, hold FF, hold SS     +78.7, +17.5, +47.3 ps      +43.3, +15.3, +40.0 ps
SLVT share, all levels              3.0%                        5.2%
cells at synthesis, engine and hub  21,132 and 10,283           21,203 and 10,248
cells final, engine and top         25,723 and 16,383           26,405 and 16,051
cell area, engine and top           4,060.7 and 2,461.9 um2     4,127.3 and 2,423.5 um2
placed utilization, engine and top  56.4%, 50.5%                56.5%, 50.5%
wire, engine and top                156,889 and 175,336 um      152,712 and 168,061 um
power at TT, engine and block       7.84 and 34.71 mW           9.62 and 42.33 mW
power at TT, VDD and VDD_SW         19.04 and 15.67 mW          23.08 and 19.25 mW
power goals, engine and block       8.77 and 38.7 mW            10.5 and 46.4 mW
IR drop, engine VDD and VSS         0.250%, 0.199%              0.289%, 0.241%
IR drop, top VDD, VDD_SW and VSS    0.489%, 0.457%, 0.360%      0.472%, 0.561%, 0.450%
mean clk arrival, engine and top    198.9 and 299.9 ps          187.8 and 280.4 ps
clock skew, engine and top          16.7 and 12.3 ps            14.8 and 10.2 ps
port skew, engine and top           7.6 and 6.8 ps              8.7 and 5.5 ps
engines against the hub, SS         -8.7 to +5.0 ps             -8.6 to -1.1 ps
outline, pins, LEF                  as 1.0                      as 1.0 (hand-off check)
==================================  ==========================  ==========================

Latency, skew and port skew are sign-off's figures at SS; the engines against the hub come
from the own clock report. The power of each rail is derived from sign-off's figures: VDD_SW
carries engines 2 and 3, each at its engine's figure, and VDD the hub and engines 0 and 1,
the block's figure less VDD_SW's.

Path groups, worst setup slack at SS in ps:

======================================  ======================  ======================
Group                                   800 MHz (1.3)           960 MHz (1.4)
======================================  ======================  ======================
engine, worst                           +67.5                   +34.9
coder's range and low (loop)            +74.7                   +64.6
context update (loop)                   +143.4                  +94.9
packer's carry into outstanding (loop)  +249.0                  +98.5
intake's ``free_count`` (loop)          +116.3                  +51.9
from SRAM outputs                       +487.4                  +303.2
engine inputs                           +116.3                  +38.8
engine outputs                          +231.9                  +132.4
top, worst                              +75.1                   +45.7
coefficient bus inputs                  +128.7                  +100.1
coefficient bus outputs                 +496.4                  +251.4
substream readies                       +132.5                  +45.7
substream outputs                       +420.6                  +112.0
scan inputs                             +200.8                  +157.3
scan outputs, functional modes          +98.6                   +100.6
register port and power control         +105.6                  +100.6
engine outputs into hub registers       +75.1                   +100.7
hub registers into engine inputs        +112.3                  +132.9
wavefront link, E3 to E0                +525.3                  +377.5
E2's substream to its output stage      +355.1                  +344.5
======================================  ======================  ======================

At 1.3 the coefficient bus's worst path ends at a clock gate's enable (``clockgate$_195/ENA``,
+128.7 ps), as the plan expected; at 960 MHz it ends at ``u_distributor.room[1]``.

Port timing of the views at SS, from both hand-offs (``doc/handoff_ports.rst`` and
``doc/handoff_ports_960.rst``, which hold every corner):

==========================  =====================  =====================
Port group at SS            800 MHz (1.3)          960 MHz (1.4)
==========================  =====================  =====================
``coef_*`` inputs           setup 272.5, hold      setup 110.4, hold
                            196.6 ps               190.3 ps
``ss*_ready``               setup 208.4, hold      setup 104.2, hold
                            190.4 ps               171.7 ps
register port inputs        setup 117.9, hold      setup 124.5, hold
                            34.8 ps                23.0 ps
``pwr_iso_en`` (view)       setup 531.4 ps         setup 314.7 ps
``coef_*`` outputs          528.5 latest, 406.5    545.9 latest, 427.2
                            earliest               earliest
substream outputs           523.3, 392.7 ps        604.9, 375.1 ps
register port outputs       313.3, 231.1 ps        305.0, 227.4 ps
scan outputs                898.9, 437.1 ps        754.5, 499.5 ps
==========================  =====================  =====================

Outputs give the latest and earliest arrival after the clock edge at the block's pin. The
grade's latest substream word leaves 81.6 ps later than at 1.3, 324.5 ps after the
registers' mean clock arrival against 223.4 ps, which its budget allows (1,041.7 - 560 - 30
= 451.7 ps); repair does not shorten a path that meets. Sign-off's port budgets pass in
every mode at both grades.

Not run
=======

The grade's configuration at c459dfb lists no ``[[fault]]``, so the release run planted none
in the grade. Release 1.3's five flag faults were run by hand against the grade's bench
before the release (run record "960 MHz grade, first layouts"), and after it commit
d48c274 added them to ``signoff/wanaka_cabac_960.toml``. On the release's build,
``signoff run signoff/wanaka_cabac_960.toml --only faults`` at that commit gave ``PASS
faults 5 of 5 items passed, 301 s``: each fault failed the bench at 1.0417 ns, the lost set
and the wrong engine on the final ``STATUS`` of a run with drops (engines, power), and the
wrong engine, the ignored clear, the kept flag after reset and the clear that beats a set
in the drop flags case, the last by the race's own check (``a drop for engine 0 counted in
the cycle its flag was cleared left the flag clear``). DRC ran on sign-off's sample of windows, as for every
release.
