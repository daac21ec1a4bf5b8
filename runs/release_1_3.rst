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
