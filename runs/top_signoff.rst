============================
Top routed and signed off
============================

The top's first route (run record "Top's first route, open") left 1,114 violations in the
middle of a hub band 15.4 um tall. This record covers the runs that took the top from there
to SIGNOFF PASS, and the engine's new sign-off on its shorter lane.

Diagnosis
=========

A density map of the placed band (10 um bins, commit 08b1c01's scratch build) showed the
cells at 41% to 53% of the sites in the middle of the band, where the violations were, and
at 73% to 84% at both ends. The violations therefore came from wires, not from crowded
cells: the coefficient bus's 320 bits run from the input register at the coefficient pins
to the serializers under all four lanes, so every bit crosses the band's middle, together
with substream 2's output and the wavefront words, about 450 wires. In 15.4 um, M4 and M6
offer about 320 and 240 horizontal tracks, less the vias from M2 to the M5 straps, and
global routing put the middle at 130% of what detailed routing can fill. Three further
faults showed on that open route: the top had no port buffers (34 ports met logic
directly), the scan enable tree was left unrepaired because the layout steps held scan_en
at 0 by case analysis (43 SE pins at 0.38 ns slew against 0.32), and in scan_shift the
5.75 ns bound on ``pwr_iso_en`` counted the tester's 4 ns at ``scan_out`` into it
(-3.35 ns).

Fixes
=====

================  =========================================================================
Commit            Change
================  =========================================================================
3e2efc3           The band is the taller of what its cells need at 52% and 21.6 um for its
                  crossing wires; the die stays at 52%, so the engine is 63.504 x 154.440
                  um (was 160.650 um tall). 27 um and 23 um routed as well, but the engine's
                  placed core reached 61.6% and 60.2%, over the 60% that the floorplan
                  check allows it.
9b6686b           The VDD_SW join no longer walks its own boxes, which left empty M9 boxes
                  and stopped extraction once the top routed.
85df613           Port buffers at the top's tree step; scan_en and test_mode free in the
                  layout steps, so repair sees the scan enable tree and the shift paths.
642e281           The ``pwr_iso_en`` bound stands only outside scan_shift.
feec838, 7cd3954  The top's crossings listed with their schemes (1,950 crossings, none listed
                  before), the feed points regenerated for the shorter lanes, and scan held
                  off when sign-off compares netlists.
================  =========================================================================

Layout
======

On eight threads: engine synthesis to views about 2 minutes; top synthesis 3 s,
floorplan 3 s, placement 9 s, tree 10 s, routing 18 s, GDS 16 s. Global routing of the
top found no overflow, with its tightest spot at (136.8, 16.0) um at 117% of what detailed
routing can fill and 2.8% of the die above 100%; detailed routing then ended with 0
violations. The tree step added 702 port buffers and 1,084 hold buffers, and repair on the
global routes 1,567 buffers in 1,495 nets and 562 hold buffers. The flow's own timing of
the routed top, extracted, was +95.1 ps setup at SS (into
``u_distributor.head_record[7]``) and +57.4 ps hold.

Sign-off
========

A first full run of the top (scratch folder, commit 642e281 plus the crossing entries)
failed only where the configuration lagged: the pending rows of checks that now passed,
equiv and rtl without the ``[[inserted]]`` entry for scan, and levels, which read the
engine's report while the engine's recorded run was emptying its folder. Its ir check saw
no engine current for that reason (0.62% on VDD with 0 mW on VDD_SW).

The engine's run at commit ebd4055 (``--record``) and the top's at commit e994074
(``--record``) then ended in the lines below. Both levels were signed off again at commit
d40e8a3, after the GDS of each level was made to stream without timestamps: a rebuild of
the same engine had given new GDS bytes, and a top run at commit e170f0f then failed
levels because no engine run had judged that GDS (and counted no engine power). At
d40e8a3 both runs repeat every figure below::

   SIGNOFF PASS cabac_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels,
   goals, faults, record
   SIGNOFF PASS wanaka_cabac: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
   record

================================  ========================  ==========================
Figure                            cabac_engine              wanaka_cabac
================================  ========================  ==========================
cells at synthesis                26,064 (ceiling 30,000)   12,506 (ceiling 24,000)
die                               63.504 x 154.440 um       258.336 x 184.680 um
setup slack, SS / TT / FF         +34.3 / +295.9 / +435.8   +97.2 / +210.0 / +266.0 ps
hold slack, SS / TT / FF          +50.4 / +31.8 / +18.6     +56.0 / +34.0 / +18.3 ps
worst setup path                  inside the binarizer      ``coef_valid`` to
                                                            ``u_distributor.head_record``
clock latency, skew, slew (TT)    166 ps, 19.2 ps, 28.0 ps  291 ps, 6.3 ps, 31.5 ps
port skew                         9.4 ps                    3.4 ps
power on the workload (TT)        10.96 mW                  48.39 mW, engines included
static IR drop                    0.251% (limit 0.3%)       0.625% VDD, 0.638% VDD_SW,
                                                            0.435% VSS (limit 2.1%)
router and DRC violations         0 and 0 (36 of 112         0 and 0 (99 of 494 windows)
                                  windows)
coverage, lines and branches      99.3%, 99.1%              99.4%, 99.2%
mutants, all and control          86.7%, 100%               93.3%, 95%
================================  ========================  ==========================

The top's slack is timed against the engine's Liberty views, and its clock figures count
its own registers only. The SRAMs have a typical view only, so every arc through them is an
estimate derated by 10%.

Own checks on the final layout
==============================

- Flat timing (``make flat-timing``, both levels' final netlists and sign-off's
  extractions, each copy of the engine under its path): every mode and corner passes. The
  worst setup is +51.9 ps at SS inside each engine's binarizer, and the worst hold +3.1 ps
  at FF, from ``coef_data`` into ``u_distributor.spare_record[176]``; paths into and out
  of the engines keep +89.1 ps setup and +27.4 ps hold or more. The engine alone gives
  +34.3 ps and +18.6 ps, as its sign-off does.
- Clock report across the levels (``make clock-tree-report``): at SS the hub's registers
  arrive at 290.8 ps on average, the engines' at 252.0 to 269.2 ps, so the registers of
  the whole design spread over 51.7 ps (39.8 ps at FF). The top's tree balances each
  engine's clock pin by the insertion delay in the engine's views, which leaves the
  engines' registers 12 to 39 ps ahead of the hub's.
- Four-state isolation simulation of the final netlists: 9 of 9 checks pass; reset check:
  6 of 6; scan shift through all 12 top chains and both engine chains: pass.
- Floorplan check: 16 of 16, with the top at 53.2% and the engine core at 59.4%. SLVT share
  over all levels on the final netlists: 3.6%.
