===========
Release 1.0
===========

Release 1.0 is commit 6cf24ef. It was checked out into a new folder with an empty build
folder, and rebuilt and signed off by two commands on eight threads::

   make signoff SIGNOFF_RECORD=--release
   make handoff

Both gave exit status 0. The figures are the same as those of the clean run of commit
88d413c (run record "Hold margin at the boundary and the ECO"): the commits between them
changed the own checks, the constraints that the chip's views are written from, and the
hand-off, but not the layout, whose GDS came out byte for byte the same.

Sign-off
========

The last lines of the two sign-off runs under the release bars::

   SIGNOFF PASS cabac_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS wanaka_cabac: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The release bars compare every figure with ``runs/signoff.csv`` (all within 2%), take the
mutants of the design's own bench alone, and allow nothing pending. The lock check found
nothing to compare in that checkout, outside the project's workspace, and passed as not
applicable; CI runs it on the project's own checkout.

================================  ======================  ======================
Figure                            cabac_engine            wanaka_cabac
================================  ======================  ======================
setup at SS / TT / FF             +34.3 / +295.9 /        +93.1 / +212.2 /
                                  +435.8 ps               +268.0 ps
hold at SS / TT / FF              +50.4 / +31.8 /         +56.0 / +34.0 /
                                  +18.6 ps                +18.3 ps
cells at synthesis                26,064                  12,506
die area                          9,807.6 um2             47,709 um2 (goal 47,709
                                                          to 47,710)
static IR drop                    0.251% VDD, 0.250% VSS  0.626% VDD, 0.638%
                                                          VDD_SW, 0.435% VSS
power on the workload, TT         10.96 mW                48.40 mW
mutants, all and control          86.7%, 100%             100%, 95%
================================  ======================  ======================

Own checks
==========

===================  ========  ==========================================================
Step                 Seconds   Result
===================  ========  ==========================================================
flow, engine         125       ECO: nothing to fix
sign-off, engine     1,050     SIGNOFF PASS under the release bars
flow, top            521       with the flat timing for the balance, the ECO and the
                               views for the chip
sign-off, top        1,569     SIGNOFF PASS under the release bars
floorplan check      1         16 of 16
pin order file       0         matches the RTL's ports
scan shift           4         2 engine chains, 12 top chains
equivalence, engine  14        proved
SLVT share           1         3.6%
isolation            10        9 of 9: with every output of engines 2 and 3 unknown and
                               isolation on, no always-on flop or output is unknown and
                               engines 0 and 1 give the model's substreams
reset                4         6 of 6
flat timing, engine  83        4 of 4 modes and corners, setup +34.3 ps, hold +18.6 ps
flat timing, top     635       6 of 6 modes and corners, setup +51.9 ps, hold +17.3 ps
clock report         365       every engine within 6.0 ps of the hub at SS, every mode
IR maps              8         both levels
hand-off             137       22 of 22 checks
===================  ========  ==========================================================

``make signoff`` took 73 minutes and ``make handoff`` a little over two.

Not run
=======

Sign-off's DRC deck ran on a drawn sample of windows (36 of the engine's 112, 99 of the
top's 494). The SRAMs have no layout and a typical view only, so DRC and LVS treat them as
black boxes and every figure through them is an estimate. The bench ran on the RTL in
sign-off's bench check and on the gate-level netlists in its gate-level check; the own
four-state simulations ran the isolation and reset cases on the final netlists only.
