==============================
Wanaka-CABAC integration notes
==============================

Wanaka-CABAC is handed over as one hard block, ``wanaka_cabac``, which holds four placed
copies of the hardened engine ``cabac_engine``. The chip sees a die of 258.336 x 184.680 um
(47,709 um2), fixed at RTL freeze, with its signal pins on the south, west and east edges,
20 bumps on a 50 um grid over the whole die, and two supplies, VDD and VDD_SW, over a common
VSS. The ports, records, registers and sequences are specified in the interface
specification, and the floorplan and budgets in the specification. This note tells the chip
team how to use the block and what comes with it.

Release 1.6 replaces the current release of each part as a drop-in: release 1.3 at 800 MHz,
release 1.4 at 960 MHz and release 1.5, the compact derivative. It repairs four faults of
function that all three had: contexts 120 to 158, contexts 2 to 5 at init type 0 and four
greater1 contexts at init types 1 and 2 started from the wrong initValue;
``STATUS.engine_idle`` read an engine idle while the last word of its row still waited at
its substream output, so the power-down sequence could lose it; a CONTROL record with an
ignored op made an engine write its wavefront save a CTU early; and a record taken as
``pwr_sw_rst_n`` arrived reached the engine after its reset. Each part is laid out again at
both levels with the scripts, outline, pins, bumps, grid, UPF, constraints and port budgets
of its release, so for the chip its netlists, extraction, GDS and timing and power views
change, and the hand-off checks each LEF against 1.0's pin table again (the derivative's in
all but position). The views' port timing of
each part is in its hand-off tables below. In the 800 MHz part the drop flags are now
ordinary logic in the hub's base layers, as they already were in the other two parts, so
none of its spares is used and its hand-off has no ``eco/`` or ``masks/`` folder.

Release 1.3 added a sticky drop flag for each engine to ``STATUS`` (bits 14 to 11, write one
to clear; interface specification, "Registers"), made at first in the metal layers alone on
the final 1.2 top.

Release 1.2 replaces release 1.1 as a drop-in. It adds groups of spare cells to the base
layers of both levels, so that a later change of function can be made in the metal layers
alone (section "Spare cells"). For the chip only the timing and power views change, with
the netlists, extraction and GDS behind them; the outline, bumps, power grid, pins, pin
order, UPF, constraints and port budgets are those of 1.1, and the hand-off checks the LEF
against 1.0's pin table again. The views' port timing of 1.2 is in the hand-off tables
below.

Release 1.1 replaces release 1.0 as a drop-in. It gates the register clocks inside both
levels, which takes the block's workload power from 48.40 to 35.15 mW at TT. For the chip
only the timing and power views change, with the netlists, extraction and GDS behind them.
The outline, bumps, power grid, every pin's name, layer, shape and position, the pin order,
the UPF, the constraints and the port budgets are those of 1.0, and the hand-off checks the
LEF against 1.0's pin table (``doc/release_1_0_pins.tsv``); the LEF of 1.1 is byte for byte
the LEF of 1.0. The scan chains keep their order and length; ``scan_en`` now also opens the
register clock gates, so shift needs nothing new from the tester.

The views' port timing changes within the same budgets, since the registers behind the
clock gates are clocked later than their neighbours and the registers' mean clock arrival,
which the arcs include, moves from 288.9 to 295.1 ps after the ``clk`` pin at SS. At SS,
from the hand-off tables of both releases (ps; an input's setup and hold are the times
before and after the edge at the block's clock pin for which it must be stable, an output's
figures its latest and earliest arrival after the edge):

==========================  ===============  ===============  ===============  ===============
Port group                  Setup or latest  Setup or latest  Hold or          Hold or
                            1.0              1.1              earliest 1.0     earliest 1.1
==========================  ===============  ===============  ===============  ===============
coefficient bus inputs      320.3            206.4            184.8            188.0
substream ready             201.9            173.9            172.9            168.7
register port inputs        346.4            166.9            -26.6            11.4
scan inputs on ``clk``      168.3            187.0            144.6            204.7
scan input on ``reg_clk``   251.9            260.4            -160.3           -154.0
coefficient bus outputs     521.8            509.2            400.9            402.5
substream outputs           544.0            515.3            397.0            384.3
register port outputs       260.5            302.6            182.6            210.5
scan outputs                914.1            876.9            435.4            439.1
==========================  ===============  ===============  ===============  ===============

Inputs need less setup and outputs arrive earlier, except the scan inputs (19 ps more
setup on ``clk``, 8.5 ps on ``reg_clk``) and the register port's outputs (42 ps later). The
hold requirements rise for the register port inputs (38 ps), the scan inputs (60 ps on
``clk``, 6.3 ps on ``reg_clk``) and the coefficient bus (3.2 ps), and the substream outputs'
earliest arrival comes 12.7 ps sooner. All stay inside the port
budgets below, against which both releases are signed off, so a chip that meets the budgets
needs no change; a chip timed against 1.0's views with less margin than the budgets gives
should time again with 1.1's.

Clocks and budgets
==================

===================  ==========================================================================
Input                What the chip provides
===================  ==========================================================================
``clk``              800 MHz (1.25 ns) in operation, or 960 MHz (1.0417 ns) in that grade, and
                     100 MHz in scan shift
``reg_clk``          at most 100 MHz and at most a quarter of ``clk``, asynchronous to ``clk``
                     (interface specification, "Ports"), and 100 MHz in scan shift
``rst_n``            asynchronous, low for at least 8 ``clk`` cycles with ``clk`` running
``reg_rst_n``        asynchronous, low for at least 4 ``reg_clk`` cycles with ``reg_clk``
                     running
``pwr_iso_en``       from the power controller, within 4.5 ns of a ``clk`` edge
``pwr_sw_rst_n``     from the power controller, within 4.5 ns of a ``clk`` edge, low for at
                     least 8 ``clk`` cycles
===================  ==========================================================================

The block was signed off with 30 ps of setup and 10 ps of hold uncertainty on both clocks,
5% OCV on cells and wires, a BUFx4 driver and a 5 fF load at every port. Its port budgets
count from the mean clock arrival of its registers, 302.2 ps after the ``clk`` pin at SS in
the 800 MHz part (282.0 ps in the 960 MHz grade, 287.3 ps in the compact derivative), and the
views' arcs include that latency. A
chip tree that balances the block's ``clk`` pin with its own registers therefore clocks the
block's registers that much late, and should tap the block's clock about that much earlier.

======================================  ===========  ============  ==========================
Ports                                   Clock        Input delay   Output delay
======================================  ===========  ============  ==========================
``coef_*``                              ``clk``      500 ps        500 ps
``ss*_ready``, ``ss*_valid``, data      ``clk``      560 ps        560 ps
register port                           ``reg_clk``  4.5 ns        4.5 ns
``pwr_iso_en``, ``pwr_sw_rst_n``        ``clk``      4.5 ns        --
``scan_in``, ``scan_out``               own chain    40% of the    40% of the period
                                                     period
======================================  ===========  ============  ==========================

The resets are synchronized inside the block, may be released in any order and need no
timing from the chip, so the Liberty views give ``rst_n`` and ``reg_rst_n`` no arc. The
block bounds ``pwr_iso_en`` and ``pwr_sw_rst_n`` with path exceptions (5.75 ns and 5.0 ns
from a ``clk`` edge, which hold the controller's 4.5 ns), and a Liberty view cannot carry
those. The views therefore time them as ordinary ``clk`` inputs, which is tighter than the
block (they ask ``pwr_iso_en`` to settle 0.53 ns before the next edge at SS, where the block
allows 3.7 ns after it). The chip should time the controller into these two pins with a
multicycle of N ``clk`` cycles, where N periods less the view's setup leave the controller
its 4.5 ns, or accept the tighter arcs. At 800 MHz four cycles leave 5.0 - 0.53 = 4.47 ns,
so N is 5 (6.25 - 0.53 = 5.72 ns). Section "The 960 MHz grade" gives N for the faster
grade.

Pins
====

``doc/pin_order.txt`` gives every signal pin's edge and place, generated from the port list
in the neighbour's order. The coefficient bus and the substreams (610 pins) are on the south
edge, the register port, power inputs, clocks and resets (81) on the west edge, and the scan
ports (26) on the east edge. South pins are on M5 and west and east pins on M4, and no
signal of the block runs above M7.

Bumps and rails
===============

The block carries its own bump array: 20 pads of 16 um on a 50 um grid, 7 on VDD, 10 on VSS
and 3 on VDD_SW, every other pad of the north row, two of them over the lanes of engines 2
and 3. The M8 and M9
grid runs VDD and VSS over the hub and engines 0 and 1, and VDD_SW over engines 2 and 3. The
top's LEF gives the M9 straps of all three nets as pins. Sign-off measured the static drop
at the workload's power with the bumps as feed points. The maps in ``doc/images/ir/`` are
drawn by ``scripts/ir_maps.py`` (``make ir-maps LEVEL=NAME``) from the sign-off runs of the
release 1.1, and each engine counts at its own run's 7.97 mW at the top:

=======  =====================  ================  =============
Net      Engine (share 0.3%)    Top (share 2.1%)  Worst place
=======  =====================  ================  =============
VDD      0.250%                 0.467%            east end of the hub band
VDD_SW   --                     0.464%            engine 2
VSS      0.234%                 0.361%            hub band, under lane E2
=======  =====================  ================  =============

Power sequence and clamps
=========================

The board regulator switches VDD_SW, and the chip's power controller drives ``pwr_iso_en``
and ``pwr_sw_rst_n`` in the steps of the interface specification, section "Power sequence".
To power down, software waits until engines 2 and 3 are idle and disables them, the
controller raises ``pwr_iso_en`` and then lowers ``pwr_sw_rst_n``, and VDD_SW may go off once
the clamps hold. The block bounds that at 4.5 ns plus one ``clk`` period after the
controller's edge that raises ``pwr_iso_en``, so the controller waits at least 5 ``clk``
cycles from that edge at 800 MHz (6.25 ns against 5.75 ns) and 6 at 960 MHz (6.25 ns
against 5.54 ns). The first releases' notes counted 4 cycles from the pin's rise, which is
short of the bound when counted from the edge (design review DR30). To power up, VDD_SW comes on with isolation on and the switched reset
low, ``pwr_sw_rst_n`` rises 8 ``clk`` cycles after the rail is stable, and ``pwr_iso_en``
falls at least 22 cycles after that.

Every output of engines 2 and 3 (304 nets) passes an AND clamp in the always-on hub, enabled
by the inverse of ``pwr_iso_en``, so it reads 0 while isolation is on. The clamps take
``pwr_iso_en`` without a flop, and the block needs no level shifters or retention cells. A
``clk`` copy of ``pwr_iso_en`` makes the hub drop and count records for engines 2 and 3,
skip them as wavefront sources and mark their BIST as not run. ``clk`` must keep running
while VDD_SW is off, because the hub and engines 0 and 1 stay in use. A four-state
simulation of the final netlist with every output of engines 2 and 3 unknown shows no
always-on flop or output unknown, and engines 0 and 1 giving the model's substreams.

Bus rules
=========

The CTU pipeline must keep the order rules of the interface specification, section "Order
rules for the pipeline". It sends each engine's records in coding order, serves the engines
in turns of at most one TU, offers a record for engine k only while ``coef_room[k]`` is
high, and does not make one substream's ready wait on another. All outputs but
``scan_out`` leave straight from a register.

Scan
====

Scan flops are swapped in at the floorplan and the chains stitched by location after the
first global placement, so the RTL ties ``scan_out`` to 0. In ``scan_shift`` both clocks run
at 100 MHz with ``scan_en`` and ``test_mode`` high and ``pwr_iso_en`` low. Every chain stays
within one clock, so no chain has a lockup latch. ASAP7's scan flop has only an inverted
output, so a chain inverts where it passes an odd number of them.

==========  ===========  ==========  =======  =========================================
Chain       Clock        Flops       Inverts  Where
==========  ===========  ==========  =======  =========================================
0 to 7      ``clk``      2,459 each  yes      engine k on chains 2k and 2k + 1
8           ``clk``      1,011       yes      hub
9           ``clk``      1,012       no       hub
10          ``clk``      1,012       no       hub
11          ``reg_clk``  79          yes      hub, register port side
==========  ===========  ==========  =======  =========================================

The table is the 800 MHz part's. Each part stitches its hub's chains by location from its
own layout, so their lengths and inversions differ a little between the parts, and each
hand-off's chain file gives them.

Hand-off files
==============

``make handoff`` builds every file below from the final databases and sign-off outputs of
the last run in the build folder into ``build/handoff``, and writes ``manifest.rst`` there
with each file's step, commit, checksum and checks. The generated views are not kept in the
repository.

==================================  ========================================================
File                                Contents
==================================  ========================================================
``gds/wanaka_cabac.gds``            the top's layout with each engine's own layout in it,
                                    streamed without timestamps; the SRAMs are empty cells
``lef/wanaka_cabac.lef``            abstract with every pin on its edge and the M8 and M9
                                    shapes of VDD, VDD_SW and VSS; VDD_SW's M8 straps lie
                                    inside the engines, so its pin gives the M9 straps and
                                    their vias' landings on M8
``lib/wanaka_cabac_*.lib``          Liberty at SS, TT and FF (slow, typical, fast), each
                                    written in a session of its own from an SDC without the
                                    driving cell
``verilog/*.v``, ``*.pg.v``         final netlist of each level, and a power-aware one with
                                    the supply connections
``spef/*_{SS,TT,FF}.spef``          sign-off's extraction of each level at each corner (one
                                    set of RC rules serves all three)
``sdc/*_{mode}.sdc``                each mode's constraints of each level, resolved on the
                                    final layout
``upf/wanaka_cabac.upf``            ``PD_AON`` and ``PD_SW``, supplies, isolation and the two
                                    states of VDD_SW
``pin_order.txt``                   every pin's edge and place
``ir/*.png``                        static drop maps of each level and net
``spares/spare_groups.tsv``         every spare group of both levels, each engine copy's
                                    groups included, with its centre, rail, cells (a used
                                    cell with its function) and the nearest ungated leaf
                                    net of each clock
==================================  ========================================================

The hand-off checks each view as the chip will use it. The LEF's pins are compared with the
pin order file, side and order, and with release 1.0's pin table: the macro's size, and for
every pin its direction, use and each port shape (a rectangle by layer and corners, a via
by its definition and place), exactly. Any difference fails the check and is listed in
``checks/release_pins.txt``; obstructions are not compared. The Liberty's arcs at each corner are compared with the
block's own timing at its ports within 2 ps, and each path exception that the views leave
out is listed with its effect. Each extraction is read back with every net of its netlist
annotated, each SDC is read back alone, and the power-aware netlists are read with the UPF
(by the router, whose reader takes the whole file), which checks both domains, every
instance's supplies and the clamps on every output of the switched domain. The tables of
the last hand-off follow.

.. include:: handoff_ports.rst

Spare cells
===========

Release 1.2 puts groups of spare cells in the base layers of both levels, so that a later
change of function can be made in the metal layers alone. A group is a fixed cluster of
cells on two rows: two of the design's scan flops (``SDFHx1``), one clock gate (``ICGx1``),
and the gates that the released netlists use most (two inverters, NAND2, NOR2, AND2, AOI21,
OAI21, AO21, AO22, AO32, XOR2 and a ``BUFx4`` for a long net), all RVT, with a tie-low cell
of its own. Every instance is named ``spare_gNN_<cell>`` (for example ``spare_g07_dff1``), and
its tie is ``spare_gNN_tie`` on net ``spare_gNN_tielo``. Every input of every spare, the
flops' clocks included, is on that net, and every output is open. A spare flop joins no scan
chain.

The engine carries 27 groups on a 15 by 20 um grid over its standard-cell area, clear of the
SRAMs, so every engine copy has the same spares on its own rail (VDD in ``u_engine_0`` and
``u_engine_1``, VDD_SW in ``u_engine_2`` and ``u_engine_3``). The hub band carries 16 groups
in one row on VDD. Every register of each level lies within 20 um of a group's centre,
counted as the Manhattan distance that a change routes. ``build/handoff/spares/spare_groups.tsv``
lists every group, each engine copy's groups included, with its centre, rail, cells and the
nearest ungated leaf net of each clock; ``make spare-table`` writes it from the final
databases.

No spare of any part is used in release 1.6. A metal-only change on this base must:

- touch only the signal routing layers M2 to M7 and the vias V1 to V6, where V1 lands on the
  cells' M1 pins. Every layer below V1 (the cells, their M1 pins and the M1 rails), the M2
  rails and the power grid on M5 to M9 stay as they are.
- move no cell, filler, tap or spare, and resize none. The post-route ECO stage of this
  flow removes and reinserts fillers and legalizes repaired cells, so it cannot make such a
  change. The first change needs a script of its own on the routed database that cuts the
  ties of the spares it takes, routes their new connections and leaves every other wire in
  place.
- join a spare flop's clock pin to the ungated leaf net that the table names for its group
  and clock (``clk``, and at the top ``reg_clk``), directly or through the group's own clock
  gate. That net reaches the clock port through tree buffers only. Most leaf nets of the
  engine are outputs of register clock gates and would clock the flop only under an
  unrelated enable. At the top, each group holds a clock tap of each clock
  (``clktap_gNN_clk``, ``clktap_gNN_reg_clk``), a clock gate held off whose clock pin keeps a
  leaf of that clock's tree beside the group. A spare clock gate that is used takes
  ``scan_en`` at its test enable, as every inferred gate does, and a used spare flop that
  stays out of the chains is listed as unscanned.
- be signed off again at both levels with the base layers held, and pass the project's own
  checks, which count a spare as a register or gate like any other once any input has left
  its tie.

The 960 MHz grade
=================

Release 1.4 adds a grade of the block for ``clk`` at 960 MHz (1.0417 ns), for 2160p60. It has
release 1.3's function, and the outline, bumps, grid, pins, pin order and UPF of 1.0, so its
LEF is byte for byte 1.0's and the chip can take either grade into the same place. The grade
is laid out anew at both levels, with its own netlists, timing and power views, extraction
and GDS, and ``make handoff-960`` builds its files, the same set as above, into
``build/handoff_960``. Both grades hold spare groups under the
same rule, and none of the grade's spares is used.

For the chip the grade differs in these points:

==========================================  =====================  =====================
Item                                        800 MHz (1.6)          960 MHz (1.6)
==========================================  =====================  =====================
``clk`` in operation                        1.25 ns                1.0417 ns
mean clock arrival at the top's registers,  302.2 ps               282.0 ps
SS (sign-off)
wait from the controller's edge that        5 cycles               6 cycles
raises ``pwr_iso_en`` to VDD_SW off
multicycle on ``pwr_iso_en`` and            5 cycles               5 cycles
``pwr_sw_rst_n``
views' setup of ``pwr_iso_en``, SS          386.2 ps               350.4 ps
power on the workload, TT (goal)            35.36 mW (38.7)        41.54 mW (46.4)
==========================================  =====================  =====================

The port budgets are the same in picoseconds, so the grade's views ask less of the chip
wherever the block's own paths are faster: its coefficient bus inputs must settle 105.2 ps
before the edge at SS, against 214.9 ps at 800 MHz, and the substream readies 56.9 ps, against
124.7 ps. With the multicycle of five cycles the controller keeps 5 x 1,041.7 - 350.4 =
4,858.1 ps for its 4.5 ns, where four cycles would leave it 3,816.4 ps. The grade's port
tables follow.

.. include:: handoff_ports_960.rst

The compact derivative
======================

Release 1.5 is release 1.3's block at 800 MHz in a smaller die, for a chip with less room.
Function, registers, clocks, port budgets, UPF, pin order, pin edges and layers, bump pitch
and rails are those of the 800 MHz part. The levels are laid out anew as ``cabac_engine_compact`` and
``wanaka_cabac_compact``, and ``make handoff-compact`` builds the same set of files as the
800 MHz part's hand-off into ``build/handoff_compact``. None
of its spares is used.

A chip that takes the derivative in place of the 800 MHz part changes these points:

==========================================  =====================  =====================
Item                                        800 MHz (1.6)          compact (1.6)
==========================================  =====================  =====================
die, width x height                         258.336 x 184.680 um   241.056 x 172.260 um
die area                                    47,709.5 um2           41,524.3 um2
south pins, first and last pin centre       12.252 to 246.108 um   3.612 to 237.468 um
west and east pins, lowest and highest      3.372 to 22.572 um     3.372 to 22.572 um
bump columns from                           14.582 um              10.262 um
bump rows from                              12.960 um              12.960 um
VDD_SW pads over E2 and E3                  114.582, 214.582 um    110.262, 210.262 um
mean clock arrival at the top's registers,  302.2 ps               287.3 ps
SS
views' setup of ``pwr_iso_en``, SS          386.2 ps               474.8 ps
power on the workload, TT (goal)            35.36 mW (38.7)        34.70 mW (38.7)
==========================================  =====================  =====================

The south pins keep their 0.384 um pitch and order and move 8.64 um west with the die's
centre, so the neighbour's buses land where they did relative to the middle of the block.
The west and east pins stay in the hub band at the same heights, since the band keeps its
21.6 um. The bump array is still five columns by four rows of 16 um pads on a 50 um grid,
with the same net in each place, and the columns move with the switched lanes: the north
row's VDD_SW pads stand over E2 and E3 at 110.262 and 210.262 um. Everything else the chip
does for the 800 MHz part stands, including the multicycle of 5 ``clk`` cycles on
``pwr_iso_en`` and ``pwr_sw_rst_n`` (6.25 - 0.47 = 5.78 ns for the controller's 4.5 ns) and
the wait of 5 cycles from the controller's edge to VDD_SW off.

The port budgets are the 800 MHz part's, and the block meets them with less room on the
substream readies. The views ask the coefficient bus inputs to settle 198.4 ps before the
edge at SS, against 214.9 ps, and the substream readies 190.5 ps, against 124.7 ps, since the
block's worst path from a ready into its output stage is longer in the narrower band. The derivative's port tables follow.

.. include:: handoff_ports_compact.rst

SRAMs
=====

The SRAM macros have a typical view only. Every arc that passes through an SRAM, in the
block's sign-off, in the engine's views and so in the top's views, is an estimate, derated
by 10% at the other corners. Their power and drop are what their Liberty gives, and their
layout is an empty cell in the GDS, so DRC and LVS treat them as black boxes by their LEF.

Open items
==========

- The SRAMs' views, power and layout are stand-ins, as above.
- Sign-off's DRC deck ran on a sample of windows (36 of the engine's 112, 99 of the top's
  494); the rest were not checked.
- The views' arcs on ``pwr_iso_en`` and ``pwr_sw_rst_n`` are tighter than the block, as
  above, at both grades.
- No simulation times the wait before VDD_SW goes off, since the testbench and the isolation
  check are zero-delay; the 5 and 6 cycles rest on the constraints' bound.
- No spare of any part is used.
- Voltage drop is analysed statically only. The kit's decoupling cells have no Liberty
  view, so the block is filled with plain fillers.
- The document "Known gaps" lists the rest, among them the equivalent mutants and the bench's
  limits.
