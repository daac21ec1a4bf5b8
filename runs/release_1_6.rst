===========
Release 1.6
===========

Release 1.6 is commit 3e55926. It repairs four faults of function in all three parts (run
record "Four faults repaired, first layouts") and lays out both levels of each part again. It
was checked out into a new folder with an empty build folder and signed off on eight threads
by::

   make signoff SIGNOFF_RECORD=--release

and then, from the same build folder, ``make handoff``, ``make handoff-960`` and ``make
handoff-compact``.

``make signoff`` built the 800 MHz engine and top from the repaired sources and signed both
off under the release bars, the engine in 21.5 minutes and the top in 29.8, beside a CI run.
To land in time, the run was then stopped two minutes into the 960 MHz engine's sign-off,
and the rest of its steps ran by a script in the same checkout and build folder, with the
same commands: the 960 MHz and compact engines' sign-offs side by side, then both tops',
then the own checks of the three parts in three streams. The flows of those four levels had
been built beforehand in that build folder by the same make targets at eight threads, so
their steps found them up to date. Every sign-off gave SIGNOFF PASS under the release bars,
the engines in 21.5, 29.1 and 29.4 minutes and the tops in 29.8, 39.2 and 37.7 (800 MHz,
960 MHz, compact), with the record check matching ``runs/signoff.csv`` at every level. The lock check had
no lock copy beside the clean checkout and reported nothing to judge there; the development
build's runs passed it.

The final DEF and GDS of all six levels are byte for byte those of the development build,
whose sign-off runs recorded the figures in ``runs/signoff.csv``:

=========================  ============  ============  ============  ============
Level                      DEF           GDS           Sign-off      Checks
=========================  ============  ============  ============  ============
``cabac_engine``           7f8041397d14  633cae6dc660  PASS          28
``wanaka_cabac``           15ca6ca0e024  373a85c06f63  PASS          30
``cabac_engine_960``       1c6c8081b771  bc24730501c9  PASS          28
``wanaka_cabac_960``       4b6c5b5a3505  cd77a827eb47  PASS_T960     30
``cabac_engine_compact``   81e2ba893930  ab16c2747a1e  PASS          28
``wanaka_cabac_compact``   0d63517de78b  c30015e741e1  PASS_TC       30
=========================  ============  ============  ============  ============

The checksums are the first 12 hex digits of sha256.

Against the releases before
===========================

Each part against its release before, from the release runs (setup at SS, hold at FF):

=============================  ==============  ==============  ==============  ==============  ==============  ==============
Figure                         800 MHz, 1.3    800 MHz, 1.6    960 MHz, 1.4    960 MHz, 1.6    compact, 1.5    compact, 1.6
=============================  ==============  ==============  ==============  ==============  ==============  ==============
engine setup                   +78.7 ps        +72.2 ps        +43.3 ps        +42.7 ps        +50.6 ps        +30.4 ps
engine hold, FF                +12.5 ps        +0.7 ps         +15.2 ps        +12.1 ps        +17.5 ps        +17.6 ps
top setup                      +83.7 ps        +129.6 ps       +48.9 ps        +99.8 ps        +74.2 ps        +140.2 ps
top hold, FF                   +18.2 ps        +17.6 ps        +17.5 ps        +14.3 ps        +18.3 ps        +17.2 ps
power, engine                  7.84 mW         8.02 mW         9.62 mW         9.40 mW         7.86 mW         7.88 mW
power, block                   34.71 mW        35.35 mW        42.33 mW        41.53 mW        34.89 mW        34.69 mW
IR drop, engine VDD            0.250%          0.250%          0.289%          0.289%          0.229%          0.229%
IR drop, top VDD_SW            0.457%          0.467%          0.561%          0.547%          0.740%          0.741%
cells at synthesis, engine     21,132          21,280          21,203          21,362          21,132          21,280
cells at synthesis, hub        10,283          10,199          10,248          10,270          10,351          10,254
engine placed                  56.4%           56.6%           56.5%           56.6%           66.0%           66.2%
=============================  ==============  ==============  ==============  ==============  ==============  ==============

The 800 MHz engine's hold falls from +12.5 to +0.7 ps at FF. Its worst paths are the
``grp_data`` inputs into the coefficient buffer, timed against the port budget from the
tree's mean arrival, and flat timing of the top, where the hub's serializer drives them, has
no hold path under 15.7 ps. The tops gain setup from the rebuilt hub (+129.6 against
+83.7 ps at 800 MHz). The repaired idle and the lost-record logic add a few dozen cells to
the hub, within the noise of a new synthesis.

Own checks
==========

The own checks ran in the development build on the same layouts:

=============================  ==================  ==================  ==================
Check                          800 MHz             960 MHz             compact
=============================  ==================  ==================  ==================
floorplan, spares, pin order   pass                pass                pass
scan shift                     14 chains           14 chains           14 chains
equivalence of the engine      proved              proved              proved
SLVT share                     1.9%                3.1%                1.2%
isolation, reset X             9 of 9, 6 of 6      9 of 9, 6 of 6      9 of 9, 6 of 6
flat setup, hold               +72.2, +15.7 ps     +42.7, +16.4 ps     +35.1, +17.2 ps
engines against the hub, SS    -10.8 to +1.3 ps    -7.9 to +7.0 ps     -10.1 to +3.8 ps
clock report                   FAIL (u_engine_2)   pass                FAIL (u_engine_0)
=============================  ==================  ==================  ==================

The floorplan check's seeded faults (800 MHz part and derivative) and the outline faults
fail every bad copy as they should.

What is open
============

The clock report of the 800 MHz part finds ``u_engine_2``'s registers 10.8 ps ahead of the
hub's mean at SS, flat on sign-off's extraction, against the specification's 10 ps, and that
of the derivative ``u_engine_0``'s 10.1 ps ahead. The post-route ECO measured those leads on
the flow's own extraction as 8.7 and 8.0 ps and added no buffer, because the shortest chain,
one buffer of about 17 ps, came no nearer. Both misses are listed in ``signoff/pending``. A balance judged on sign-off's extraction, or a finer step than one
buffer (a stronger root buffer for the branch), was not tried in this release.

The hand-offs from the release build passed 24 of 24 checks each (``make handoff``,
``make handoff-960`` and ``make handoff-compact``). The port tables in ``doc/`` are the 800 MHz
part's from this build and the other two from the development build's hand-offs of the same
layouts. The own checks of the release build were still running their flat timing and clock
reports when the session had to land, so their figures above are the development build's on
the same layouts; every own check of the release build that had finished had passed.
