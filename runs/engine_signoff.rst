============================
Engine partition signed off
============================

Commit 0128df5, from a clean build: ``make final-engine views-engine`` (synthesis 8 s,
floorplan 1 s, placement 8 s, clock tree 18 s, routing 18 s, GDS 8 s, views 31 s on eight
threads), then ``signoff run signoff/cabac_engine.toml -j 8 --record``, which ended in::

   SIGNOFF PASS cabac_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels,
   goals, faults, record

================================  =================================
Figure                            Value
================================  =================================
logic cells                       26,062 (ceiling 30,000)
die, core utilization             63.5 x 160.7 um, 59.3%
setup slack, SS / TT / FF         +36.6 / +323.3 / +453.8 ps
hold slack, SS / TT / FF          +48.7 / +30.2 / +17.5 ps
clock latency, skew, slew         170 ps, 18.4 ps, 28.2 ps (TT)
port skew                         11.0 ps
power on the workload             10.93 mW (3.88 mW in the SRAMs)
static IR drop                    0.243% (limit 0.3%)
router and DRC violations         0 and 0 (42,581 stock markers)
coverage, lines and branches      99.3%, 99.1%
mutants, all and control          86.7%, 100%
================================  =================================

Two runs before this one failed. The first full run (commit 45a101e) failed structure on
two unread inputs, ``grp_last`` and ``test_mode``; the first was never needed and is gone,
and the SRAM clock gates now take ``test_mode`` as their test enable (commit fef7bc2). It
also failed coverage (74.2% of lines) and mutants (63.3%), because the engine's bench ran
only the workload; it now runs all eleven cases (commit 0128df5). The next build stopped at
the floorplan, where the flow's log gate caught the SDC still naming ``grp_last``.

The SRAMs have a typical-only view, so every path through them is an estimate with a 10%
derate, and they have no layout: drc and lvs take them as black boxes by their LEF.
