==========================================
Hold margin at the boundary and the ECO
==========================================

Both levels signed off at commit d40e8a3 with about 18 ps of hold at FF, but flat timing
of the two final netlists gave +3.1 ps, from ``coef_data`` into
``u_distributor.spare_record[176]``, and the clock report put the engines' registers
21.7 to 38.8 ps ahead of the hub's at SS. The chip times the block flat, so this margin was
lost at the hierarchy boundary. This record covers the diagnosis, the post-route ECO stage
that now ends each level's flow, and the balance of the engine clock branches that the
top's ECO makes.

Diagnosis
=========

The port budgets of the top's SDC count from the mean clock arrival of the registers
(``at_mean_arrival`` takes the register nearest that mean as the reference pin). At the top
alone the mean is the hub's, 290.8 ps at SS and 177.6 ps at FF. Flat, the engines' 19,672
registers join the 3,035 of the hub, and because they were early the mean fell to 264.7 ps
at SS and 160.7 ps at FF. Every input budget moved 17 ps earlier at FF, and the hold of
``coef_data`` into the distributor went from +18.3 to +3.1 ps. The cause is the engines'
lead, and the budgets only pass it on.

The lead comes from what the top's tree builder reads of the engine. The engine's views
give its clock pin 10.6 fF, which is the 8.3 fF wire from the pin to the engine's root
buffer as one lumped load, and clock tree paths of 118 to 157 ps (earliest register) and
151 to 194 ps (latest register) at SS. The builder balanced each engine's pin so that the
view's latest register met the hub's registers, which puts the mean register early by
the engines' internal spread. The lumped load then made the gate in front of each engine
look 10 ps slower in the top's own timing than flat (GCLK at 138.9 ps late against
129.6 ps), and the tree's branches to the four gates differed by 14 ps (lanes E1 and E3
are further east). Flat timing of the routed levels with the flow's own extraction gave
the same leads within 1 ps of sign-off's extraction (34.7, 22.6, 37.1 and 20.3 ps for
E0 to E3), so the flow can measure them itself.

========================================  =======  ======  ======  ======  ======
Mean register arrival at SS, flat (ps)    hub      E0      E1      E2      E3
========================================  =======  ======  ======  ======  ======
d40e8a3, sign-off extraction              290.8    255.3   266.4   252.0   269.2
d40e8a3, flow extraction                  286.8    252.1   264.2   249.7   266.5
========================================  =======  ======  ======  ======  ======

Fix
===

We left the tree builder as it is and balance the branches after routing, where flat
timing can see the engines' real registers. The top's ECO stage reads a flat timing run of
the routed top and the final engine (``make`` runs it as ``clock_arrival.tsv``), and for
each engine more than 4 ps ahead it times every chain of one to three buffers
(``BUFx2`` in SLVT, LVT and RVT) in front of the engine's clock gate and keeps the nearest.
The buffers go on the gate's input, an ordinary cell pin, so the delay timed for them in the
top's session is the delay flat timing sees. The stage then repairs hold and setup in every
mode at SS and FF, routes incrementally and fills. No budget or uncertainty changed.

The ECO stage itself is new at both levels. It reads the routed database with the
extraction at SS and FF, times func, func_sw_off and scan_shift together (the router holds
several modes in one session), and repairs setup, hold, slew and capacitance. Where nothing
misses it copies the routed files unchanged and says so in ``eco_summary.txt``. On a
deliberately broken engine (120 hold buffers removed and 13 cells of the worst path swapped
to RVT) it took setup at SS from -156.5 to +5.3 ps and hold at FF from -6.7 to +7.7 ps with
61 buffers and 20 resized cells, routed with 0 violations, and a second run on its own
output found nothing to fix.

Results
=======

The figures below come from one ``make signoff`` of commit 88d413c from a clean checkout
with an empty build folder, on eight threads, with sign-off's extraction. The engine's ECO
found nothing to fix and copied its routed files. The top's ECO chose two SLVT buffers for
E0 (35.1 ps against a lead of 34.7 ps), one SLVT buffer for E1 (21.2 against 22.6), SLVT
and LVT for E2 (37.7 against 37.1) and one SLVT buffer for E3 (21.2 against 20.3), and
repaired nothing else. In its own timing the top's setup at SS fell from +95.1 to +63.2 ps,
since the engines now launch later into the hub, and hold stayed at +19.2 ps at FF;
sign-off measured +93.1 and +18.3 ps.

========================================  =======  ======  ======  ======  ======
Mean register arrival at SS, flat (ps)    hub      E0      E1      E2      E3
========================================  =======  ======  ======  ======  ======
d40e8a3                                   290.8    255.3   266.4   252.0   269.2
88d413c, after the ECO                    288.9    285.9   282.9   288.3   291.3
========================================  =======  ======  ======  ======  ======

Every engine is within 6.0 ps of the hub, against the aim of 10 ps, and the spread over all
registers fell from 51.7 to 26.2 ps.

======================================  ===========  ===========  ==========================
Worst slack (ps)                        d40e8a3      88d413c      thinner level's own at
                                                                  88d413c
======================================  ===========  ===========  ==========================
flat setup at SS, every mode            +51.9        +34.3        +34.3 (engine)
flat hold at FF, every mode             +3.1         +17.3        +18.3 (top)
flat hold at SS, every mode             +34.0        +50.4        +50.4 (engine)
======================================  ===========  ===========  ==========================

Flat timing now stays within 1.0 ps of the thinner level everywhere, against the aim of
5 ps. The worst flat hold is still ``coef_data[176]`` into
``u_distributor.spare_record[176]``, 1.0 ps below the top's own figure for the same path,
because the flat mean arrival is 288.9 ps where the hub's alone was 290.8 ps in the top's
timing. The worst flat setup is the engine's own path into ``u_intake.free_count``.

The clean run's flat timing of the top in scan_shift timed no register behind the engines'
clock gates: with ``test_mode`` held at 1 by case analysis, the timer passes no clock edge
through a gate, so the check saw only the hub's registers there. The flat scripts now leave
``test_mode`` free in shift, and the clock report fails when a block's registers are not
reached. On the same layout, shift then shows the engines within 6.0 ps of the hub, as in
func, and flat timing in scan_shift gives +108.6 ps of setup at SS and +18.3 ps of hold at
FF, with the engines' own paths now in it (hold at SS went from +56.0 to +50.4 ps).

One clean run
=============

===================  ========  ==========================================================
Step                 Seconds   Result
===================  ========  ==========================================================
flow, engine         124       ECO: nothing to fix
sign-off, engine     1,076     SIGNOFF PASS, 26 checks passed
flow, top            381       of which 222 s flat timing for the balance, 45 s the ECO
sign-off, top        1,647     SIGNOFF PASS, 28 checks passed, outline goal 47,709 um2
floorplan check      1         16 of 16
pin order file       0         matches the RTL's ports
scan shift           5         2 engine chains, 12 top chains
equivalence, engine  14        proved
SLVT share           1         3.6%
isolation            5         9 of 9
reset                4         6 of 6
flat timing, engine  85        4 of 4 modes and corners
flat timing, top     624       6 of 6 modes and corners
clock report         394       every engine within 10 ps of the hub at SS
IR maps              10        both levels
===================  ========  ==========================================================

The run took 73 minutes in all. Sign-off's lock check found nothing to compare in that
checkout and passed as not applicable; CI runs it.
