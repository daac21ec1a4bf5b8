===========
Release 1.3
===========

Release 1.3 is commit 8b685f5. It was checked out into a new folder with an empty build
folder and signed off by two commands on eight threads::

   make signoff SIGNOFF_RECORD=--release
   make handoff

``make signoff`` built the engine and the 1.2 top from the frozen sources, checked the
rebuilt 1.2 top against release 1.2's checksums, made the drop flags change on it and
signed off all three under the release bars. Every one of its 25 steps passed, own checks
included, in 98 minutes (engine sign-off 1,001 s, top 1,361 s, the change 1,539 s, the
change's own flow 40 s). ``make handoff`` then built every view from the changed top and
passed its 25 checks in about two minutes. The changed top's DEF (sha256 496869f0f5e1) and
GDS (68404ac685d6) are byte for byte those of the development build, and the LEF is byte
for byte that of 1.2, 1.1 and 1.0 (200698033dee).

Sign-off
========

The last lines of each sign-off under the release bars::

   figures: ... synth_cells=21132 ... power_mw=7.8369 setup_slack_ns=0.078663 hold_slack_ns=0.012528 ...
   SIGNOFF PASS cabac_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: ... synth_cells=10403 ... power_mw=34.705 setup_slack_ns=0.083705 hold_slack_ns=0.018008 ...
   SIGNOFF PASS wanaka_cabac: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   figures: ... synth_cells=10283 ... wire_length_um=1.7534e+05 power_mw=34.713 setup_slack_ns=0.083666
            hold_slack_ns=0.018185 ...
   SIGNOFF PASS wanaka_cabac_drop_flags: 31 passed; not applicable: lock, antenna, rebuilt

For the change::

   PASS  frozen       15 of 15 items passed, 112 s
           note: clock_tree: frozen.except allows 4 changes
           note: layer/M1: frozen.except allows 73 changes
   PASS  equiv        6 of 6 items passed, 157 s
   PASS  rtl          6 of 6 items passed, 203 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       5 of 5 items passed, 129 s
   PASS  record       18 of 18 items passed, 0 s

The lock check is not applicable in a checkout without the lock beside it, as at 1.2. From
the repository's own folder, ``signoff run signoff/wanaka_cabac_drop_flags.toml --only
lock`` passes 3 of 3 and lists the limits item, which fails when the configuration
includes the top's limits file in place of the change's (design review DR26).

Own checks
==========

The base rebuild step::

   PASS base def: build/wanaka_cabac/final/wanaka_cabac.def sha256 40078b280e0e, as recorded for release 1.2
   PASS base gds: build/wanaka_cabac/final/wanaka_cabac.gds sha256 3af1d563c60e, as recorded for release 1.2
   FAIL base def: build/drop_flags/base_faults/wanaka_cabac.def sha256 46616b9fa9ff, release 1.2 has 40078b280e0e
   FAIL base gds: build/drop_flags/base_faults/wanaka_cabac.gds sha256 848a914f6f34, release 1.2 has 3af1d563c60e

The checksums in ``doc/release_1_2_base.tsv`` were written by ``make base-record`` from the
build of release 1.2's own release run, a clean rebuild of 824796f (run record "Release
1.2"). The last two lines come from the changed copies that the step makes and must fail.

On the changed top, each naming the files it read:

=======================  ===============================================================
Check                    Result
=======================  ===============================================================
changed nets             75 nets differ from the base, exactly the change's list; the 4
                         clock nets among them are the new flops' leaves
masks                    base layers the same (113,177 instances in place); M1, V7 to V9
                         kept; V1 to M7 altered
floorplan and spares     26 of 26 and 8 of 8; 34 spares used as the change's list names;
                         every register within 18.31 um of one of 28 unused spare flops
scan shift               12 chains of the changed top, 9 and 10 with 1,012 and 1,013
                         flops; the engine's 2
flat timing              setup +78.7 ps (SS), hold +17.5 ps (FF), every mode
clock report             engines -8.7 to +5.0 ps from the hub at SS
changed paths            setup +146.2 ps at SS, hold +24.1 ps at FF through the used cells
isolation, reset         9 of 9, 6 of 6
pin order, SLVT          as the patched RTL's ports; 3.0%
=======================  ===============================================================

Hand-off
========

``manifest: 33 files, 25 checks, 0 failed``. Among the checks: release-pins against 1.0's
table, port timing within 2 ps at every corner, every extraction and SDC read back, the
power-aware netlists against the UPF, the spares on the changed database with the used
cells marked, and the masks. Against 1.2's tables, the views' port figures move by at most
5.5 ps: the latest substream output arrives 5.5 ps later at SS, the register port's outputs
3.0 ps later, and its inputs need 2.2 ps more hold. The view's setup on ``pwr_iso_en``, an
input that the views already time tighter than the block, grows by 16.8 ps, since a path
from it now passes a flag's read gate. All stay inside the unchanged budgets, against which
sign-off passed; ``doc/handoff_ports.rst`` holds the tables of this hand-off.

Commits after 8b685f5 change documents, pictures and the make targets that draw them only.

Targets and results
===================

Figures come from this release run, which release 1.4's release run reproduced byte for
byte, at the slow corner (SS, 0.63 V, 100 C) for setup and the fast one (FF) for hold, with
5% OCV and 30 ps of setup and 10 ps of hold uncertainty. The top's figures are the changed
top's, from sign-off of ``wanaka_cabac_drop_flags``. Bench figures come from sign-off's bench
check on the patched RTL, and the own checks ran on the changed top of the same run.

=====================================  ==========================  ==========================
Target                                 Bound                       Measured
=====================================  ==========================  ==========================
throughput, workload (32x32 TUs)       36 cycles a group           34
throughput, 4x4 TUs with CU bins       41.1 cycles a group         40.87 (worst engine)
engine setup, SS, routed               1.25 ns                     +78.7 ps slack
engine hold, FF and SS, routed         10 ps uncertainty           +12.5 ps, +41.3 ps
top setup, SS, routed                  1.25 ns                     +83.7 ps slack
top hold, FF and SS, routed            10 ps uncertainty           +18.2 ps, +55.2 ps
flat timing, both levels, all modes    0 ps slack, and within 5    setup +78.7 ps (SS), hold
                                       ps of the levels' own       +17.5 ps (FF), own check
engine registers against the hub's     within 10 ps at SS          -8.7 to +5.0 ps, own check
spare reach, each level                every register within 20    19.17 um engine, 18.31 um
                                       um (Manhattan) of an        hub (final, own check)
                                       unused spare flop
spare amount, each level               1% to 3% of cell area,      1.48% engine, 1.28% hub;
                                       full mix in every group     27 and 16 full groups, 34
                                                                   hub spares used as listed
spare clock leaves                     an ungated leaf of each     6.0 um (engine ``clk``),
                                       clock within 20 um          1.1 um and 0.5 um (hub)
size, engine                           10,000 cells planned,       21,132 at synthesis
                                       30,000 ceiling              (26,064 at 1.0)
size, hub                              8,000 cells planned,        10,283 at synthesis of the
                                       24,000 ceiling              patched RTL (10,403 at 1.2,
                                                                   12,506 at 1.0)
size, all levels                       about 50,000 planned        94,794 at synthesis
                                                                   (116,762 at 1.0), 12 SRAMs
SLVT share, all levels                 35% of instances            3.0% (final netlists)
starting utilization, whole design     52%                         50.5% placed in the
                                                                   outline fixed at 52%
outline                                1.4:1, wide side south,     258.336 x 184.680 um,
                                       47,709 to 47,710 um2        47,709 um2
static IR drop, engine share           0.3% each net               0.250% VDD, 0.199% VSS
static IR drop, top share              2.1% each net               0.489% VDD, 0.457% VDD_SW,
                                                                   0.360% VSS
power on the workload (TT), block      38.7 mW (release 1.1)       34.71 mW
power on the workload (TT), engine     8.77 mW (release 1.1)       7.84 mW
router and DRC violations              0                           0 at both levels and the
                                                                   change
coverage, lines and branches           90% at each level           top 99.4%, 99.2%; engine
                                                                   99.3%, 99.1%
mutants caught, top draw               85% of 30, 70% of 20        100%, 95%
mutants caught, engine draw            85% of 30, 70% of 20        86.7%, 100%
equivalence and RTL checks             proved                      proved at both levels, and
                                                                   the changed top against
                                                                   the patched RTL
metal only (release 1.3)               no cell added, removed,     0, 0, 0, 0; 75 nets, the
                                       moved or resized; exactly   change's list; M1 and V7
                                       the change's nets rerouted  to V9 masks kept
base rebuild (release 1.3)             1.2 top's DEF and GDS as    40078b280e0e, 3af1d563c60e
                                       released                    (own check)
isolation simulation, final top        passes                      9 of 9 (own check)
reset X check, final top               passes                      6 of 6 (own check)
scan shift, every chain                passes                      14 chains (own check)
pin order, south, west and east edges  the neighbour's port order  610 south, 81 west, 26
                                                                   east as doc/pin_order.txt
                                                                   gives (own check)
=====================================  ==========================  ==========================

The plan sized an engine at 10,000 cells and the hub at 8,000, counting a register as one
cell, but in ASAP7 a register takes three (the flop, which has only an inverted output, an
inverter and a hold multiplexer), so the engine's 4,900 registers alone are about 14,700
cells. The specification's section "Power, area and mix" gives the corrected plan.

The top's slack is timed by the engine's Liberty views, so flat timing of both final
netlists with each level's extraction stands beside it (``make flat-timing``, on the changed
top ``make flat-timing-drop-flags``). Its worst setup is the engine's own path, +78.7 ps, and
its worst hold, +17.5 ps at FF, lies 0.7 ps below the changed top's own. Flat timing reads
sign-off's extraction when sign-off's report holds the checksum of the final DEF.
The top's tree is built to the engine's mean register arrival (the views' clock tree path
moved from the latest register to the mean, by ``scripts/engine_cts_view.py``), which left
the engines 9 to 20 ps ahead of the hub before the ECO (13 to 20 ps at 1.1, 22 to 39 ps at
1.0); the ECO's balance of the engine branches, from flat timing of the routed levels, adds 3
buffers, and the clock report (``make clock-tree-report``) puts every engine within 8.5 ps of
the hub at SS. Flat timing also reports the worst setup and hold at every clock gate's enable
(``gating.txt``). The SRAMs have a typical view only, so every figure through them is an
estimate. The IR maps of each level and net are in ``doc/images/ir/``.

Release 1.3 against 1.2
=======================

Both columns come from sign-off of the top and the own checks on the final layout, in the
release run of 824796f (run record "Release 1.2") and in this one; the development run of
the change gave the same figures and the same GDS (run record "Drop flags, first routed
change").

==================================  ======================  ======================
Figure                              Release 1.2             Release 1.3
==================================  ======================  ======================
function                            --                      ``STATUS[14:11]``, drop
                                                            flags, write one to clear
spares used, hub                    none                    34 of 256 in groups 0 to 3
cells added, removed, moved,        --                      0 (sign-off's frozen and
resized                                                     goals)
nets rerouted                       --                      75, of which four clock
                                                            leaves
masks changed                       --                      V1 to M7; base layers, M1
                                                            and V7 to V9 kept
wire                                174,584 um              175,336 um (+752 um)
top setup SS, hold FF               +83.7, +18.0 ps         +83.7, +18.2 ps
flat setup SS, hold FF              +78.7, +17.5 ps         +78.7, +17.5 ps
worst path through the change       --                      setup +146.2 ps at SS,
                                                            hold +24.1 ps at FF (flat)
engines against the hub, SS         -8.5 to +5.1 ps         -8.7 to +5.0 ps
power, whole block (goal 38.7 mW)   34.71 mW                34.71 mW (+8 uW)
static IR drop, top                 0.489% VDD              0.489% VDD
scan chains 9 and 10                1,010 and 1,011 flops   1,012 and 1,013 flops
unused spare flop reach, hub        18.44 um to a group     18.31 um to an unused
                                                            spare flop
outline, pins, LEF                  as 1.0                  as 1.0 (hand-off check)
==================================  ======================  ======================

.. image:: ../doc/images/drop_flags_change.png
   :width: 760
   :alt: The west end of the hub band around groups 0 to 3, M2 to M7 and V1 to V6

The picture shows the wiring of M2 to M7 around the used spares (yellow, with the window)
at the west end of the hub band: the change's new wires and vias in red, the wires it took
away in blue (the groups' ties and the old routes of the rewired nets), and the rest in
grey (``make change-picture``).
