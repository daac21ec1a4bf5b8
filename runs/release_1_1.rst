===========
Release 1.1
===========

Release 1.1 is commit 090f5b9. The release was rebuilt twice, each time checked out into
a new folder with an empty build folder and signed off by two commands on eight threads::

   make signoff SIGNOFF_RECORD=--release
   make handoff

The first run, at 4117e6e, passed every step, but its flat timing in shift left the
registers behind the inferred gates untimed (section "Found after the first release run").
Commit a956a29 fixed that check, and the second run, at 090f5b9, repeated the release.

Both runs gave SIGNOFF PASS at both levels under the release bars, every own check in
``make signoff`` passed, and ``make handoff`` built every view and passed its 23 checks. The
first took 68 minutes for its 17 steps (engine flow 151 s and sign-off 1,250 s, top flow
349 s and sign-off 1,378 s, then the own checks); the second 81 minutes, beside a CI run on
four threads. Both reproduced all 31 figures that ``runs/signoff.csv`` holds from the
development run of 80ccc72, their GDS of both levels and the top's LEF are byte for byte
the same, and that LEF is byte for byte release 1.0's (sha256 200698033dee, as the pin
table records for 1.0's hand-off). The figures below come from either run, since they
agree; the flat timing in shift comes from the second.

Sign-off
========

The last lines of each level's sign-off under the release bars, the same in both release
runs::

   figures: ... synth_cells=21132 ... cell_area_um2=4003.8 ... power_mw=7.9717 period_ns=1.25
            setup_slack_ns=0.056501 hold_slack_ns=0.015557 ...
   SIGNOFF PASS cabac_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: ... synth_cells=10431 die_area_um2=47709 ... power_mw=35.15 period_ns=1.25
            setup_slack_ns=0.096506 hold_slack_ns=0.017581 ...
   SIGNOFF PASS wanaka_cabac: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The goals check passed 1 of 1 at the engine (``power_mw`` at most 8.77) and 4 of 4 at the
top (the die area and ``power_mw`` at most 38.7 among them); the record check passed 17 of
17 and 18 of 18 figures against ``runs/signoff.csv``. The top's power counts each engine
with the 7.972 mW of the engine's own run.

The release bars compare every figure with ``runs/signoff.csv``, which the development run
of 80ccc72 recorded (run record "Register clock gating, first layouts"), take the mutants
of the design's own bench alone, and allow nothing pending. The lock check found no lock
beside the new checkout and was not applicable (see "Not run").

Release 1.0 against 1.1
=======================

=====================================  ======================  ======================
Figure                                 Release 1.0 (6cf24ef)   Release 1.1 (090f5b9)
=====================================  ======================  ======================
power, block (goal 38.7 mW at 1.1)     48.40 mW                35.15 mW
power, engine (goal 8.77 mW at 1.1)    10.96 mW                7.97 mW
power, hub                             4.56 mW                 3.26 mW
cells at synthesis, engine             26,064                  21,132
cells at synthesis, hub                12,506                  10,431
engine setup, SS and FF                +34.3, +435.8 ps        +56.5, +452.2 ps
engine hold, SS and FF                 +50.4, +18.6 ps         +44.0, +15.6 ps
top setup, SS and FF                   +93.1, +268.0 ps        +96.5, +259.6 ps
top hold, SS and FF                    +56.0, +18.3 ps         +48.7, +17.6 ps
flat setup (SS), hold (FF)             +34.3, +17.3 ps         +56.5, +17.6 ps
worst gate enable, engine, flat        --                      setup +152.6 ps (SS),
                                                               hold +45.0 ps (FF)
worst gate enable, top, flat           --                      setup +205.0 ps (SS),
                                                               hold +32.7 ps (FF)
engines against the hub, SS            -6.0 to +2.4 ps         -2.6 to +4.7 ps
clock spread, all registers, SS        26.2 ps                 23.8 ps
placed utilization, whole design       53.2%                   49.9%
SLVT share                             3.6%                    3.0%
IR drop, engine VDD, VSS               0.251%, 0.250%          0.250%, 0.234%
IR drop, top VDD, VDD_SW, VSS          0.626%, 0.638%, 0.435%  0.467%, 0.464%, 0.361%
=====================================  ======================  ======================

The worst gate enables at 1.0 are those of the RTL's SRAM and engine gates, which the flat
timing of that release did not report. Sign-off's slack covers every gate enable as an
ordinary setup and hold check of the gate cell.

Power by group
==============

From ``scripts/power_groups.py`` on the per-instance tables of the release run of 1.0 and
the first release run of 1.1 (mW, TT, workload):

=============================  =========  =========  =========  =========
Group                          Engine                Hub
-----------------------------  --------------------  --------------------
\                              1.0        1.1        1.0        1.1
=============================  =========  =========  =========  =========
registers                      4.638      1.474      2.978      1.480
inferred clock gates           0          0.308      0          0.114
clock tree                     1.910      1.866      1.239      1.339
RTL clock gates                0.002      0.002      0.023      0.024
other buffers and inverters    0.230      0.154      0.267      0.258
enable multiplexers            0.020      0.002      0.017      0.007
isolation clamps               0          0          0.010      0.009
other logic                    0.281      0.290      0.030      0.033
SRAMs                          3.879      3.878      0          0
total                          10.959     7.972      4.564      3.264
=============================  =========  =========  =========  =========

The registers' clock power fell by 68% in the engine and 50% in the hub, where the
serializers and output stages of engines 2 and 3 keep their multiplexers ("Known
gaps"). The gates draw 0.52 uW (engine) and 0.43 uW (hub) each. The clock tree did not
shrink, since the tree builder now drives the large gated banks through buffers of their
own.

Own checks
==========

Every own check of ``make signoff`` ran on the final layout of each run
(``build/signoff_run.tsv``, all 17 steps with exit status 0 in both). The table gives the
second run's; the first differs only in flat timing and the clock report in shift:

=====================  ====================================================================
Check                  Result
=====================  ====================================================================
floorplan              18 passed, 0 failed; placed utilization 49.9%, -2.1 points against
                       52%; 591 engine and 264 hub gates with their test enable on
                       ``scan_en``, the RTL's 3 and 4 gates on ``test_mode``
pin order              610 south, 81 west, 26 east, as ``doc/pin_order.txt`` gives
scan shift             2 engine chains and 12 top chains pass
equivalence, engine    the project's proof of the placed engine passes
SLVT share             3.0% (engine 814 of 25,299 cells, top 213 of 16,228)
isolation              9 passed, 0 failed (final netlists, engines 2 and 3 driving X)
reset                  6 passed, 0 failed
reset gates            236 gates over registers with a synchronous reset, 236 with rst_n
                       in their enable
flat timing, engine    4 passed, every register timed: func SS setup +56.5, hold +44.0;
                       FF hold +15.5 ps; scan_shift SS hold +44.0, FF hold +17.8 ps
flat timing, top       6 passed, every register timed (one reset synchronizer's first stage
                       excused in the functional modes): func SS setup +56.5 ps; func FF
                       hold +17.6 ps; func_sw_off the same; scan_shift SS setup +95.2, hold
                       +44.0, FF hold +17.6 ps
gate enables, flat     engine setup +152.6 ps (SS, at the coefficient SRAM's RTL gate), hold
                       +45.0 ps (FF); top setup +205.0 ps (SS), hold +32.7 ps (FF)
clock report           engines -2.6 to +4.7 ps from the hub's mean at SS in every mode
                       (within 10); spread of all registers 285.2 to 309.0 ps, 23.8 ps
IR maps                engine VDD 0.250%, VSS 0.234%; top VDD 0.467%, VDD_SW 0.464%,
                       VSS 0.361%
=====================  ====================================================================

``make handoff`` then passed its 23 checks in both runs, among them the comparison of the
top's LEF with release 1.0's pin table::

   release pins: 720 pins in the table, 720 pins and 18663 shapes in the LEF
   release pins: outline and every pin shape, direction and use as doc/release_1_0_pins.tsv gives

On copies of the first run's LEF with ``coef_data[0]`` moved by one M5 track, and with it
renamed, the same check failed (exit status 1)::

   FAIL pin coef_data[0] port 1: M5 RECT 39.12 0 39.144 0.24 moved by 0.144 0 to M5 RECT 39.264 0 39.288 0.24
   release pins: 1 difference from doc/release_1_0_pins.tsv
   FAIL pin coef_data[0] missing, its shapes are those of the new pin coef_datx[0]
   FAIL pin coef_datx[0] extra, not in the release
   release pins: 2 differences from doc/release_1_0_pins.tsv

The hand-off also compared the views' port arcs with the block's own timing (0 differences
beyond 2 ps; the tables are in the integration notes, ``doc/handoff_ports.rst``,
regenerated from the second run, and equal to the first run's). The layout picture (``make layout-picture``) and the IR
maps drawn from the first run are byte for byte those committed from the development run of
80ccc72.

Found after the first release run: flat timing in shift
========================================================

The first release run's flat timing in ``scan_shift`` timed only the registers outside the
inferred gates. The constraints hold ``scan_en`` at 1 in shift, ``scan_en`` is the test
enable of every inferred gate, and the timer passes no clock edge through a gate whose test
enable is held at 1, so 3,895 of each engine's 4,918 registers had no check there. Sign-off
times them and passed; the own check did not see it, since it reported slack without
counting what it timed. Commit a956a29 leaves ``scan_en`` free in shift, as ``test_mode``
already was, and makes every mode and corner count the registers with a setup or hold check
at D or SI and fail if any is untimed (synchronizer first stages excused). With the old
handling of ``scan_en`` the new count fails on the first run's engine::

   registers timed: 1023 of 4918, 0 synchronizer first stages excused, 3895 untimed
   FAIL scan_shift SS setup 8823.9 ps (TNS 0.0, 0 failing) hold 47.9 ps (TNS 0.0, 0 failing), 3895 of 4918 registers untimed

With a956a29, on the first run's final netlists and extraction (``make flat-timing`` and
``make clock-tree-report`` with ``BUILD`` and ``SIGNOFF_OUT`` on that build), and again in
the second release run, which gave the same figures:

==========================  =================  =======================================
Run                         First run          a956a29
==========================  =================  =======================================
engine scan_shift SS        +8823.9, +47.9 ps  +8806.5, +44.0 ps, 4,918 of 4,918 timed
engine scan_shift FF hold   +18.8 ps           +17.8 ps
top scan_shift SS           +95.2, +47.9 ps    +95.2, +44.0 ps, 22,788 of 22,788 timed
top scan_shift FF hold      +19.1 ps           +17.6 ps
func and func_sw_off        as in the table    unchanged; 22,787 timed, 1 excused
clock report, scan_shift    -0.8 to +6.5 ps    -2.6 to +4.7 ps (as in func)
==========================  =================  =======================================

Every run passes, and the shift figures lie within 5 ps of each level's own sign-off figures
(hold +15.6 ps in the engine and +17.6 ps at the top at FF). The excused register in the
functional modes is a reset synchronizer's first stage, whose input is a constant.

Not run
=======

- Sign-off's lock check found no lock beside the clean checkout and was not applicable.
  Run alone (``--only lock``) on the project's own checkout, with the same ``tb/``,
  ``tests/cases/`` and limits as 090f5b9, it passed 3 of 3 at both levels.
- The DRC deck ran on 36 of the engine's 112 windows and 99 of the top's 494.
- The enable measurement (``make enable-activity``) is not part of ``make signoff``; it ran
  on the synthesized netlists of b0fb395, and again on those of 4117e6e when its check of
  known enables was seen to fail (run record "Register clock gating, measured").
