==========================
Spare cells, first layouts
==========================

Release 1.2 adds groups of spare cells to the base layers of both levels. The groups were
placed in the layout of release 1.1's netlists (the RTL, synthesis and floorplan are
unchanged). A first try, before any commit, could not be read by sign-off; commit c6216bd
fixed that and was signed off at both levels, and 3fea568 fixed the grid of the hub band
(section "Two faults"). The figures are from the development flow of 3fea568 in a build of
its own, with 4 threads, unless they name c6216bd.

The mix
=======

``scripts/spare_mix.py`` counts the functions of release 1.1's final netlists, drive
strength and Vt aside, with the engine counted four times:

==========  =======  =======  ========  =======
Function    Engine   Hub      Block     Share
==========  =======  =======  ========  =======
SDFH        4,918    3,110    22,782    19.4%
BUF         3,824    5,803    21,099    18.0%
INV         3,565    2,601    16,861    14.4%
AO32        2,676    1,346    12,050    10.3%
AND2        1,581    446      6,770     5.8%
OA332       1,256    169      5,193     4.4%
AO21        936      185      3,929     3.3%
NOR2        592      338      2,706     2.3%
ICG         594      268      2,644     2.3%
OR2         540      275      2,435     2.1%
==========  =======  =======  ========  =======

RVT makes up 85.7% of the instances, so every spare is RVT. A group holds two ``SDFHx1``
(the design's own flop), one ``ICGx1``, two ``INVx1``, a ``BUFx4`` for a long net, the
2-input NAND and NOR, an AOI21 and an OAI21, an XOR2 and an AO22 as the multiplexer, and
from the top of the list the AND2, AO21 and AO32. That is 15 cells and a tie-low, 8.26 um
of row, about 2.2 um2. OA332 and OR2 are left out, since the NOR,
OAI21 and inverters of a group make either.

The grid
========

The engine's groups sit on a grid of 15 um in x and 20 um in y, from (7.5, 3.33) um above
the core's lower left corner. Points that fall within 6.5 um west of an SRAM or 3.5 um of
its other edges (its 2 um halo, the 3 um hold-buffer room on the pin edge and a margin) are
dropped, which leaves 27 groups. Over every legal site of the engine, the farthest from a
group's centre lies 18.7 um away, at the east core edge under the wavefront save. A grid of
4 by 7 would have kept 23 groups but left a site 19.9 um away at the same corner.

The hub band is 21.6 um tall, so one row of groups along its middle leaves 10.7 um in y for
the farthest register and 9.3 um in x, which needs at least 14 groups. The top has 16, at
a pitch of 15.876 um, so that no site is farther than 18.8 um.

Clock leaves at the top
=======================

In release 1.1's final top, every sink of ``reg_clk`` (19 registers and gates) lies within
12 um of the west end of the 254 um band, and the hub's ``clk`` registers stop at x = 226 um.
A group elsewhere would have had no leaf of ``reg_clk`` within 20 um, and the east ones none
of ``clk``. Each top group therefore carries a clock tap of each clock (``clktap_gNN_clk``,
``clktap_gNN_reg_clk``), an ``ICGx1`` with both enables on the group's tie and its output
open. The tree builder takes the tap's clock pin as a sink, so the tree ends in a balanced
leaf beside every group: after the clock tree, the nearest leaf of ``reg_clk`` is 0.5 um
from the worst group and that of ``clk`` 1.1 um. The engine needs no taps: its 591 gates and
1,035 ungated registers put a leaf of ``clk`` within 6.0 um of every group.

Two faults
==========

The first try routed at both levels, but sign-off's rtl, structure and equiv checks could
not read the engine's final netlist:

::

   error run: yosys exited with 1: final.v:110282: ERROR: Cannot add cell `\spare_g00_tie'
   because a signal with the same name was already created at final.v:26068.7-26068.20!

The tie net had the tie cell's name, which a Verilog netlist cannot hold. The net is now
``spare_gNN_tielo``, and the rule that excuses an unused spare finds it from the tie cell's
output rather than by name.

With that fixed (c6216bd), both levels passed every sign-off check, the engine at 7.84 mW
with +78.7 ps of setup at SS and +12.5 ps of hold at FF, and the top at 34.58 mW with +84.6
and +18.6 ps. The top's record check alone failed, since the taps' leaves and the ties made
its wire 3.8% longer than release 1.1's recorded figure, which a recording run renews.

At the top, a tap column inside a group's span pushed the whole group up to 2.2 um off its
grid point (``spare_g01`` to x = 29.78 um against 27.56), which left a site of the band
20.2 um from the nearest centre, with 15 groups. Each row now steps its next cell past a
fixed one, and the band takes 16 groups (3fea568).

Results
=======

==============================  ==============  ==============
Figure (floorplan check)        Engine          Top
==============================  ==============  ==============
groups                          27              16
spare cells, area               432, 60.2 um2   256, 35.7 um2
share of cell area, placed      1.63%           1.75%
share of cell area, final       1.48%           1.45%
farthest register, placed       17.85 um        18.49 um
farthest register, final        17.90 um        18.44 um
worst clock leaf, final         6.0 um          1.1 (clk), 0.5 um (reg_clk)
==============================  ==============  ==============

The top's count includes the 32 taps in its area. The placed design grows by 52 um2 in the
engine (5,264 to 5,316 um2 with the SRAMs). By the router's own timing after the ECO, the
engine has +67.5 ps of setup at SS and +18.0 ps of hold at FF (1.1: +42.2 and +14.3), and
the top +75.1 and +18.5 ps (its ECO added 3 clock buffers in front of the engines' gates,
from 8.7 to 19.9 ps early before it). The project's proof of the placed engine passed with
the spares in 36 s, and scan shift passed through all 14 chains, with 54 spare flops in the
engine and 32 at the top left out of them.

The floorplan check's spare items were seen to fail on bad copies of the placed databases
(``make check-floorplan-faults``)::

   FAIL engine spare reach: 23.52 um from sts_rows\[4\]$_SDFFE_PP0P_ to the centre of spare_g01, ...
   PASS engine spare reach: 17.85 um ... (inner group spare_g13 removed)
   FAIL engine spare mix: spare_g10 has no xor2
   FAIL engine spare mix: spare_g05_nand2 is used
   FAIL engine scan chains: 1 scan flops on no chain          (spare_g07_dff0/D off its tie)
   FAIL engine spare amount: 0.85% (224 unused spare cells of 31.2 um2 in 3663 um2 of cells)
   FAIL top spare clock leaves: 14 farther than 20.0 um: spare_g02 reg_clk 34.41 um ...

The first is the removal of the corner group ``spare_g00``. Removing the inner group
``spare_g13`` leaves the reach within 20 um, as expected at this pitch, so an inner group is
not a test of the reach.

Checks that leave spares out
============================

Each script that stitches, counts or times registers leaves a spare out only while every
input, its clock included, is on its own group's tie. ``scripts/spare_fault_netlist.py``
moves one input of one spare onto a design net, and ``scripts/spare_faults.tcl`` does the
same in a copy of a placed database. On such copies of the layouts of c6216bd:

==========================  ===========================================================
Check                       On a spare with one input off its tie
==========================  ===========================================================
flat timing, engine         ``FAIL func SS ... 1 of 4919 registers untimed``
                            (``spare_g00_dff0/D`` moved)
flat timing, top            ``FAIL func SS ... 1 of 22789 registers untimed``
                            (``spare_g03_dff1/D`` moved)
clock report                ``FAIL func: 1 registers reached by no clock,
                            spare_g00_dff0 the first``
power groups                fails on ``spare_g01_icg/ENA`` moved, a clock gate on no
                            clock; a moved flop or gate joins its own group
floorplan check             ``spare_g05_nand2 is used`` (mix), ``1 scan flops on no chain``
unconstrained endpoints     ``Warning: There is 1 unconstrained endpoint. spare_g07_dff0/D``,
(flow's placement step)     and the step stops; the timer itself
                            drops the constant pins of unused spares, so the step leaves
                            nothing out
==========================  ===========================================================

On the good layouts the same checks pass: flat timing times 4,918 of 4,918 engine
registers and 22,788 of 22,788 flat, with 54 and 248 unused spare flops left out. The scan
shift, reset, isolation, reset-gate, enable and SLVT scripts count no spare and needed no
change. The scan stitch leaves unused spare flops out by the same rule; on a used flop whose
clock is still on its tie it would stop, since it finds no clock, but that was not run.
