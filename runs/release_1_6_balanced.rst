=============================
Release 1.6, balanced tops
=============================

The first release run of 1.6 (run record "Release 1.6", commit 3e55926) left two parts with
an engine clocked more than 10 ps ahead of the hub's registers at SS: ``u_engine_2`` by
10.8 ps at 800 MHz and ``u_engine_0`` by 10.1 ps in the compact derivative. The post-route
ECO had measured those leads on the flow's own extraction as 8.7 and 8.0 ps, and its only
means, chains of buffers of about 17 ps or more, came no nearer.

The change
==========

Commit 05de147 lets the ECO's balance give the cell that drives an engine's clock pin (the
engine's clock gate, or the root buffer that the tree builder put after it) another
equivalent master, which moves the pin's arrival in steps of 1 to 5 ps, as long as the pin's
slew at SS grows by no more than a fifth. Chains stay as the choice for larger leads. Every
change is now timed at the engine's clock pin, and the ECO's summary lists what each engine
got. The engine levels are unchanged; the three tops were laid out again from placement on.

=========  ==========================================================================
Part       What the ECO gave each engine beyond its 4 ps window (lead on the flow's
           extraction)
=========  ==========================================================================
800 MHz    u_engine_0 BUFx24_L for BUFx12f_L (4.9 ps), u_engine_1 BUFx12_L (4.7 ps),
           u_engine_2 BUFx16f_R (8.7 ps)
960 MHz    u_engine_2 clock gate ICGx4DC_R for ICGx4_L (7.7 ps), u_engine_3 ICGx4DC_L
           (5.1 ps behind the hub)
compact    u_engine_0 and u_engine_1 ICGx4DC_R (8.0 and 5.4 ps), u_engine_2 a BUFx12f_SL
           in front of its gate (12.1 ps)
=========  ==========================================================================

The release run
===============

Commit 4b5a0de (05de147 with the development build's records of the new tops) was checked
out into a new folder with an empty build folder, and the steps of ``make signoff`` ran under
the release bars by a script with the same commands, the three parts side by side at four
threads each. Before the 960 MHz top's sign-off the checkout was fast-forwarded to aa9547c,
which adds that top's record and changes only documents besides. Every level gave SIGNOFF
PASS, with the record check matching ``runs/signoff.csv``; the lock check had no lock copy
beside the clean checkout. The final DEF and GDS of all six levels are byte for byte the
development build's:

=========================  ============  ============  ============  ============
Level                      DEF           GDS           Sign-off      Checks
=========================  ============  ============  ============  ============
``cabac_engine``           7f8041397d14  633cae6dc660  PASS          28
``wanaka_cabac``           44b044ef832a  eb6c5329ec48  PASS          30
``cabac_engine_960``       1c6c8081b771  bc24730501c9  PASS          28
``wanaka_cabac_960``       6a9d82850b1a  de82f1b46b32  PASS          30
``cabac_engine_compact``   81e2ba893930  ab16c2747a1e  PASS          28
``wanaka_cabac_compact``   060f8c3802b6  6a097c6e8fb7  PASS          30
=========================  ============  ============  ============  ============

The checksums are the first 12 hex digits of sha256. The engines' sign-offs took 45 to 47
minutes and the tops' 67 to 74 under that load.

Figures
=======

From the development build's sign-off runs and own checks of the same layouts (setup at SS,
hold at FF):

=============================  ==================  ==================  ==================
Figure                         800 MHz             960 MHz             compact
=============================  ==================  ==================  ==================
top setup, hold                +130.0, +17.6 ps    +98.6, +13.5 ps     +137.5, +17.2 ps
power, block                   35.36 mW            41.54 mW            34.70 mW
IR drop, top VDD_SW            0.467%              0.547%              0.741%
mean clock arrival, SS         302.2 ps            282.0 ps            287.3 ps
flat setup, hold               +72.2, +15.7 ps     +42.7, +16.4 ps     +35.1, +17.2 ps
engines against the hub, SS    -2.5 to +3.0 ps     -1.8 to +6.1 ps     -7.3 to +4.1 ps
clock report                   pass                pass                pass
floorplan, spares, pin order   pass                pass                pass
scan shift                     14 chains           14 chains           14 chains
SLVT share                     1.9%                3.1%                1.2%
isolation, reset X             9 of 9, 6 of 6      9 of 9, 6 of 6      9 of 9, 6 of 6
=============================  ==================  ==================  ==================

The engines' figures and own checks are release 1.6's first run's, since their layouts are
unchanged. The hand-offs of the development build passed (``make handoff``, ``make
handoff-960``, ``make handoff-compact``), and the port tables in ``doc/`` come from them. The
own checks and hand-offs were not run again in the release build.

What is open
============

The balance runs in one pass and times each change before the wires are routed again. The
rerouted nets moved branches that the ECO left alone (the derivative's ``u_engine_3`` came out
11.1 ps later than before the ECO, the hub's registers 4.0 ps later), and sign-off's
extraction reads the engines about 2 ps further ahead than the flow's. The derivative keeps
the least room, 7.3 ps against 10.
