==========================
Wanaka-CABAC specification
==========================

Wanaka-CABAC is the residual entropy coder of a 4:4:4 HEVC range-extension
encoder, built in ASAP7 for 800 MHz and, as a second grade, for 960 MHz. The
CTU pipeline, its south neighbour, sends coefficient groups, transform unit (TU)
headers, pre-binarized syntax and control records on one 320-bit bus, each
record tagged with an engine. Four
identical engines each code one wavefront row at a time into a CABAC substream
and return it as 64-bit words on separate outputs. A hub between the bus
and the engines distributes the records, returns the substreams, passes the
context state from one row to the next, and holds the register port, the
memory BIST and the power control. Engines 2 and 3 sit on VDD_SW, a rail that
the board turns off when two engines can carry the load.

Ports, records, coding rules and registers are specified in the interface
specification. Here we describe the structure behind them, the floorplan and
the budgets.

Levels and names
================

=========  ================  ===============================================
Level      Module            Contents
=========  ================  ===============================================
top        ``wanaka_cabac``  the hub and four engine instances
                             ``u_engine_0`` to ``u_engine_3``
partition  ``cabac_engine``  one engine with its three SRAMs, hardened once
                             and placed four times
=========  ================  ===============================================

The top sees the engine as a macro, so no standard cell of the top lies on
VDD_SW. The engine parameter ``RAW_BITS`` (raw bits coded per cycle) sets the
width of the aligned bypass path. It is 64, a default inside the engine that
the top does not override, and was chosen after the first synthesis (see
`Throughput`_). The bench and the flow run at 64 only.

Clocks, resets and modes
========================

===========  =======  ======================================================
Clock        Period   Use
===========  =======  ======================================================
``clk``      1.25 ns  hub, engines (through one clock gate each), SRAMs;
                      1.0417 ns in the 960 MHz grade
``reg_clk``  10 ns    register port and its half of the bridge, asynchronous
                      to ``clk``
===========  =======  ======================================================

Setup is met at the SS corner (0.63 V, 100 C) with 5% OCV and 30 ps of
uncertainty, and hold at SS and FF with 10 ps. All flops have a synchronous
reset or none, because the ASAP7 scan flops have no asynchronous reset.
``rst_n`` and ``reg_rst_n`` are asynchronous at the pins and pass through a
synchronizer in their domain. ``pwr_sw_rst_n`` has a separate ``clk``
synchronizer beside that of ``rst_n``. Engines 2 and 3 are in reset while
either synchronized reset is low, and the hub holds their reset for 16 more
cycles after both have risen. Each engine's clock gate is forced open while
that engine is in reset, so the synchronous reset always sees clock edges.

===============  ==============  ==============  ===========================
Mode             Clocks          ``pwr_iso_en``  Meaning
===============  ==============  ==============  ===========================
``func``         1.25 ns, 10 ns  0               normal operation, all rails
                                                 on
``func_sw_off``  1.25 ns, 10 ns  1               VDD_SW off, engines 2 and 3
                                                 isolated
``scan_shift``   10 ns, 10 ns    0               ``scan_en`` and
                                                 ``test_mode`` high, both
                                                 clocks at 100 MHz
===============  ==============  ==============  ===========================

The engine level has ``func`` and ``scan_shift`` only. Each mode fixes
``pwr_iso_en`` by case analysis, because the clamps take the pin directly.

The crossings are few and all pass through ``cabac_sync`` (two flops):

===========================  ===========  ==================================
Signal                       Into         Structure
===========================  ===========  ==================================
register request             ``clk``      level of the request, with address
                                          and data captured on ``reg_clk``
                                          and held while the level crosses
register acknowledge         ``reg_clk``  level of the acknowledge, with
                                          read data held stable while it is
                                          high
``rst_n``, ``pwr_sw_rst_n``  ``clk``      one synchronizer each
``reg_rst_n``                ``reg_clk``  one synchronizer
``pwr_iso_en``               ``clk``      a copy that tells the hub that
                                          engines 2 and 3 are isolated
===========================  ===========  ==================================

Paths between the two clocks are held to one ``clk`` period by maximum delay
constraints. The bridge needs ``clk`` to run at least four times as fast as
``reg_clk`` in the functional modes. After a ``reg_clk`` reset its port side
waits three cycles for the acknowledge of an old request to fall, which is
enough only at that ratio. After a ``clk`` reset its register side waits 32
cycles before it performs an access, so that an acknowledge cut short by the
reset has either reached the port or been missed. The outcomes at the port
are given in the interface specification, section Resets.

Engine
======

An engine stores a whole TU before it codes it, because residual coding runs
backward from the last significant position while the pipeline sends the
groups forward. Records arrive from the hub as three 128-bit beats and go into
free slots of the coefficient buffer. Once a TU is complete, the scan unit
replays its groups in coding order, the binarizer turns them into bins, and
the back end codes the bins and packs the bytes into substream words. The scan
of a TU begins as soon as the previous one has been read out, so a TU
boundary costs the coder no cycle when the next TU is already complete. Each
stage hands work on through valid/ready registers, so a stall on the substream
output only holds the stages before it, and the buffer then fills and the
room flag of the engine falls.

===========  ===============================================================
Unit         Job
===========  ===============================================================
intake       takes beats and writes each record into a free slot. A group
             with a coefficient keeps its slot and names the TU's previous
             kept group, while an all-zero group or a header gives its slot
             back at once. SYNTAX, CONTROL and TU entries wait for the scan
             in an order queue of 8, and a TU's entry is offered once its
             last group is in, with its last coded group and last position
scan         replays the queued records in arrival order, a TU as its
             header, its coded groups from the last significant one down,
             and group 0 even when it is all zero, and frees each slot after
             its last read
binarizer    makes the sig, greater-1, greater-2 and sign bins and the
             remaining level codes, with Rice parameters from the persistent
             statistics and extended-precision escapes, packs aligned bypass
             bits into chunks of up to ``RAW_BITS``, and passes syntax and
             control records on
context      holds the working set, 48 words of four 7-bit contexts, and
             the four Rice statistics in flops. One word read serves the
             coder and the init unit's read-out
coder        one item a cycle, either a regular bin, a bypass bin, an
             aligned chunk of up to ``RAW_BITS`` bits or a terminate bin,
             and the row-end flush
packer       merges the bits leaving ``low`` with the pending carry into
             outstanding bytes through a buffer of six entries and fills
             64-bit words
init         computes slice-initial states and writes each word into the
             context store and the working set at once, loads the working
             set from the store or from a wavefront save, and writes and
             streams out the wavefront save
BIST collar  applies the hub's BIST commands to the three SRAMs and compares
             read data locally
===========  ===============================================================

The binarizer feeds the back end (context, coder and packer) through an item
stream. An item is a regular bin with its context index, a bypass item of 1 to
``RAW_BITS`` bits, a terminate bin of 0, or a flush (terminate bin 1,
EncodeFlush, zero bits to the byte boundary and the last word). A bypass item
of more than one bit is allowed only when its align flag sets the range to 256
first or the range is 256 already. The back end takes one item a cycle,
including regular bins back to back on one context. A control record (slice
start, row start, CTU end) waits in the binarizer until the back end is empty,
and the init unit then does its work on the working set while the binarizer
holds. Every ``CTU_END`` goes to the init unit, which counts them and saves
the working set after the row's second when the row has ``save_read``. A
``ROW_START`` without ``from_save`` skips its load from the context store
while the working set still holds the slice-initial states, that is, when no
item has entered the back end and no wavefront load has come since the slice
init.

The coder takes an item into its item register. In the next cycle it reads the
item's context from the working set, computes the next state and writes it
back, so the following bin on the same context reads the new state from the
flops and needs no forwarding. The same cycle looks up the LPS ranges of all
four range quarters. In the cycle after that the quarter is chosen by
``range[7:6]`` and range and low are updated, and the bits leaving ``low`` go
to the packer one cycle later. A context update writes back the whole 28-bit
word, with its other three states as read. While the coder holds an item, the
word read follows the coder, and otherwise it serves the init unit. The
context update, the range and low update, and the packer's carry into
outstanding bytes at ``RAW_BITS`` a cycle are the engine's one-cycle loops.
Everything else is pipelined for 1.25 ns.

All engine ports sit on its south edge:

=========  ===============================================================
Group      Ports and use
=========  ===============================================================
clock      ``clk`` (gated in the hub) and ``rst_n`` (synchronized in the hub)
records    ``grp_valid``, ``grp_ready``, ``grp_data[127:0]``. Beat 0 is
           ``data[127:0]``, beat 1 ``data[255:128]`` and beat 2
           ``{62'b0, kind[1:0], data[319:256]}``. The intake counts beats.
room       ``grp_room``, registered. It is high after a cycle that ends
           with ``cfg_enable`` high, at least 4 slots free and fewer than 4
           entries in the intake's order queue. A slot given back in that
           cycle counts only from the next, and the last beat of any record
           counts as a queue entry for that cycle
substream  ``ss_valid``, ``ss_ready``, ``ss_data[63:0]``, ``ss_last``,
           ``ss_bytes[2:0]``, in the format of the top ports
save in    ``wf_in_req``, ``wf_in_row[11:0]`` (own row - 1, modulo 4096) and
           ``wf_in_src[1:0]`` ask for a save, and ``wf_in_valid``,
           ``wf_in_ready``, ``wf_in_data[27:0]``, ``wf_in_last`` bring it
save out   ``wf_out_offer`` (registered, a save waits to be read) and
           ``wf_out_tag[11:0]`` (its row) offer the save to the hub,
           ``wf_out_req`` and ``wf_out_row[11:0]`` (the granted consumer's
           row) come from the hub, and ``wf_out_valid``, ``wf_out_ready``,
           ``wf_out_data[27:0]``, ``wf_out_last`` take the save to it. The
           engine streams the save only to a request for its tag
status     ``cfg_enable`` (static while busy), ``sts_idle`` (nothing
           buffered, back end empty, no save waiting to be read) and
           ``sts_rows[15:0]`` (rows completed, wrapping)
BIST       ``bist_valid``, ``bist_op[1:0]`` (0 clear flags, 1 write, 2 read
           and compare), ``bist_sram[1:0]`` (0 coefficient buffer, 1 context
           store, 2 save), ``bist_addr[7:0]``, ``bist_data`` (background
           bit) and ``bist_fail[2:0]`` (sticky, one per SRAM)
scan       ``scan_en``, ``test_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
=========  ===============================================================

A BIST read returns its data one cycle after the command, and a mismatch with
the background replicated over the word sets the fail flag of that SRAM.

The partition is timed alone with budgets at its ports, each with a BUFx4
driver and a 5 fF load. Every input comes from a hub register at the engine's
south edge (a serializer, a link stage, the registers or the BIST sequencer)
and arrives 0.35 ns after the clock. ``ss_ready`` comes from an output stage
up to three lanes away and ``wf_out_ready`` from the consumer's link stage, so
both arrive 0.5 ns after the clock. Every output passes a clamp or crosses the
hub band before its first hub register, so the engine must deliver each
output 0.5 ns before the next clock edge.

Memories
========

The coefficient buffer is a ``fakeram_256x128`` (16.72 x 84.00 um), and the
context store and wavefront save are ``fakeram7_64x28`` (14.63 x 6.00 um).

==================  ======================================================
Memory              Use
==================  ======================================================
coefficient buffer  85 record slots of three words (slot s at words 3s to
                    3s+2), enough for a 32x32 TU (a header and 64 groups)
                    and 20 records of the next
context store       slice-initial contexts in words 0 to 47 and the Rice
                    statistics in word 48
wavefront save      the working set after the second CTU of a row, in the
                    same 49 words, with its row tag in flops
==================  ======================================================

The SRAMs are single-port with a read latency of one cycle. Where requests
meet on a port, BIST comes first, then a write (intake, or init into the store
or save), then a read (scan, init load, or save read-out). BIST runs only while
the engines are idle and disabled, so in normal operation only the intake
write and the scan read meet, and the scan read then waits a cycle.

Each SRAM wrapper gates the macro's clock with its access enable through
``cabac_clock_gate``. We do this because the macros' Liberty charges 2.7 pJ on
each clock cycle whether or not the macro is enabled, which is 2.15 mW at
800 MHz, and sign-off adds that to the 2.0 mW and 0.4 mW that the requirements
count per 256x128 and 64x28. Ungated, the three SRAMs of an engine would draw
6.5 mW of clock energy alone. The context store and the save are used for a
few hundred cycles in a row of more than a million, so gated they cost almost
nothing, and the coefficient buffer pays only for the cycles it is used.

The macros have a typical timing view only, so figures that rest on them
are estimates, and sign-off derates them by 10%. We write simulation
models of both macros. The kit ships only a port stub for ``fakeram7_64x28``,
and its model of ``fakeram_256x128`` ORs a write into the old word. Our models
write ``wd_in`` on a rising edge with ``ce_in`` and ``we_in`` high, load
``rd_out`` on a rising edge with ``ce_in`` high and ``we_in`` low, and
otherwise hold ``rd_out``.

Hub
===

===============  ===========================================================
Unit             Job
===============  ===========================================================
distributor      a two-entry input register at the bus pins, a three-beat
                 serializer for each engine, which shifts its record a beat
                 at a time so that the engine's pins come straight from
                 flops, ``coef_room``, dropping and counting of records
                 for a disabled or isolated engine, and ``coef_ready`` low
                 while an enabled, unisolated engine is in reset
output stages    one register stage per substream, in front of its pins
wavefront links  route each consumer's request to the engine its row start
                 names, grant a source only to a consumer that asks for the
                 row of the save it offers (``wf_out_tag`` while
                 ``wf_out_offer`` is high), the lowest such engine first,
                 and carry the save words through a register stage in front
                 of each consumer. A disabled, isolated or resetting engine
                 is not a source
register bridge  the four-phase port on ``reg_clk``, the crossing, and the
                 registers in ``clk``
memory BIST      a March C- sequencer for all twelve SRAMs, broadcast to the
                 four engines, started from a register
power control    ``cabac_clamp`` on all outputs of engines 2 and 3, the
                 ``clk`` copy of ``pwr_iso_en``, the switched reset with its
                 16-cycle hold, and the four engine clock gates
===============  ===========================================================

An engine's clock gate is open while the engine is in reset and in
``test_mode``. Otherwise it is open while the engine is not isolated and is
enabled, not idle, or under BIST.

``coef_room[k]`` is registered in the distributor. It is high after a cycle in
which engine k's ``grp_room`` was high, the engine was enabled, unisolated and
out of reset, and the hub held no record for it, counting a record taken from
the bus in that cycle. The hub therefore holds at most one record for each
engine. When the engine takes every beat at once, a record taken from the bus
in cycle t passes its beats to the engine in cycles t + 2 to t + 4, and the
next record for that engine can be taken in cycle t + 6.

Power domains and isolation
===========================

==========  ===================  ========================================
Domain      Supply               Contents
==========  ===================  ========================================
``PD_AON``  ``VDD``, ``VSS``     the hub, ``u_engine_0`` and ``u_engine_1``,
                                 always on
``PD_SW``   ``VDD_SW``, ``VSS``  ``u_engine_2`` and ``u_engine_3`` with
                                 their six SRAMs, on or off
==========  ===================  ========================================

Engines 2 and 3 connect their ``VDD`` pin to ``VDD_SW``. Both rails run at the
same voltage, so no level shifters are needed, and nothing is retained, because
an engine restarts from a slice start. The clamps are kit AND gates in the hub,
which synthesis keeps as the RTL instantiates them, and all outputs of a
switched engine clamp to 0. The flow keeps repair off the nets from the engine
pins to the clamps and places each clamp against its pin, so that no switched
wire runs through the band; the isolation check counts the buffers between an
engine pin and its clamp, and finds none in the final netlist. ``pwr_iso_en`` drives them directly through always-on gates, without a
flop, so isolation holds whether or not a clock runs. The clock tree inside
engines 2 and 3 belongs to the engine and runs on VDD_SW. The UPF gives both
domains, the three nets and the two states of VDD_SW.

Floorplan
=========

The floorplan is sized by rule from the synthesized netlists, in the engine's
floorplan script, and the figures here are those of commit 3e2efc3, whose
floorplan both levels were routed and signed off on (run record "Top routed
and signed off"). The rule is applied at every synthesis until RTL freeze, and the
outline is then fixed.

At synthesis the engine has 26,064 cells. The floorplan measures it after the
scan flops have been swapped in, when its cells take 3,872 um2, and counts the
SRAMs by their outlines, 16.72 x 84.00 + 2 x 14.63 x 6.00 = 1,580 um2, so an
engine holds 5,452 um2. The hub is taken as 2,000 um2 of cells, a setting of
the flow above the 1,680 um2 of its first netlist. The whole design is then
4 x 5,452 + 2,000 = 23,808 um2.

The top's core is four engine lanes side by side, with a channel of 4.32 um
above them for the VDD_SW join and the hub band below them, inside a margin of
2.16 um. Each lane is an engine's die, its core and a margin of 1.08 um. The
die is 1.4 times as wide as it is tall, wide side south. The script widens the
engine core from 30 um in steps of 0.432 um, a multiple of both the 0.054 um
site and the 0.048 um M5 pitch, so that every engine copy lands on both grids.
For each width the top's height follows from the ratio in whole rows of
0.27 um, and the band gets the taller of two heights: what 2,000 um2 of cells
need at 52% across the four lanes, and 21.6 um for the wires that cross it
(below). The engine takes the whole rows that remain. The lane is the
narrowest at which the top's core holds the whole design at 52%:

=========================  ===================================  ===========
Figure                     Derivation                           Value
=========================  ===================================  ===========
engine core width          first step that fits                 61.344 um
engine die width           61.344 + 2 x 1.08                    63.504 um
top die width              4 x 63.504 + 2 x 2.16                258.336 um
top die height             258.336 / 1.4 = 184.53, whole rows   184.680 um
top core at 52%            0.52 x 254.016 x 180.360 um          23,823 um2
band for the hub's cells   2,000 / (0.52 x 254.016)             15.1 um
band for the crossings     at least                             21.6 um
engine die height          180.36 - 4.32 - 21.6, whole rows     154.440 um
hub band as placed         180.36 - 4.32 - 154.44               21.60 um
engine core utilization    5,452 / (61.344 x 152.28)            58.4%
=========================  ===================================  ===========

The top's floorplan takes the lane size from the engine's view, measures the
hub's own cells (1,973 um2 in this run) and fails if the band is lower than
they need at 52% (14.9 um). The engine's core runs denser than 52% because the
top's core also counts the band, the margins and the channel, which hold fewer
cells or none. Placement adds the scan enable tree and the buffers of repair,
and brings the top to 53.2% and the engine to 59.4% of its core, under the
60% that the floorplan check allows an engine.

The band was first sized by its cells alone, 15.4 um tall. The top then
placed and built its tree, but global routing met 130% of what detailed
routing can fill in the band's middle, and detailed routing left 1,114
violations there (run record "Top's first route, open"). The cause is the
wires that cross the band lengthwise, counted below. At 21.6 um the same
wires take about 93% of the horizontal tracks at the middle, and the top
routes with no violation; 23 and 27 um routed as well, but made the engine
core 60.2% and 61.6%.

The 256x128 SRAM is 84 um tall, has its pins on its west edge in M4 and is not
turned by 90 degrees. Two engines one above the other would need 168 um, so
the core is cut into four lanes, one engine to a lane, in the order E0, E2,
E1, E3 from west to east. Switched and always-on lanes alternate, so that each
switched lane stands under a VDD_SW bump of the north row. Every engine
reaches the north channel and faces the hub band, where the engine pins meet
it.

Inside an engine the three SRAMs stand along the east edge of the core with
their pins facing the logic to the west. The coefficient buffer takes the
north end, the context store comes next, beside the context and coder logic,
and the wavefront save sits lowest, nearest the ``wf_`` pins. With 2 um
halos the macros block 18.72 x 86 + 16.63 x 20 = 1,943 um2 of the 9,341 um2
core, and the 3,872 um2 of cells fill 52% of the rest. We expect each SRAM
input to need about five hold buffers. For the 139 inputs of the coefficient
buffer that is about 700 HB1xp67 cells of 0.058 um2, or 40 um2, so a soft
blockage keeps global placement 3 um clear of each pin edge beyond the halo
and leaves those sites to hold repair.

The engine's 348 pins lie on its south edge in M5, 0.144 um apart (three
tracks). From west to east they are configuration and status, BIST, test,
reset and clock, the substream, the group beats, and the wavefront ports under
the wavefront save. The top has 610 pins on its south edge, 0.384 um apart,
and 81 on the west and 26 on the east edge, within the band. South pins run
west to east as ``ss0_*``, ``coef_*`` from ``coef_data[0]``, ``ss1_*``,
``ss2_*``, ``ss3_*``. Spread evenly, ``ss0_*`` lands under E0, ``coef_*``
from E0 to E1, ``ss1_*`` under E1, and ``ss2_*`` and ``ss3_*`` under E3, so
the substream of E2 runs about 120 um east through the band, under the whole
of E1.

The band carries the record from the input register to the four serializers
(322 wires across most of the width), the substream of E2 (70) and the
wavefront words between the lanes (29 for each link), about 450 wires at the
band's middle. In 21.6 um, M4 and M6 offer about 450 and 340 horizontal
tracks, less the power stripes and the vias down to the cells' rails. The wavefront link from E3 back to
E0 spans about 180 um. The hub's cells are placed in the band by their
connections, without regions. Signals are routed on M2 to M7 and clocks
on M4 to M7 at both levels, and M8 and M9 carry power only.

Bumps cover the whole die on the 50 um grid, with pads of 16 um. The south row
sits in the middle of the hub band, and rows step north while a whole pad fits
on the die, which gives four rows and puts the north row over the coefficient
buffers, the largest load of the switched lanes. VDD_SW bumps of the north row
stand 100 um apart, and the columns are shifted so that one lies over each
switched lane with the most room to its edges. Positions are bump centres in
um from the die's south-west corner.

=========  =======  ==========  =======  =======  =======
Row        14.6     64.6        114.6    164.6    214.6
=========  =======  ==========  =======  =======  =======
over       E0       E0 and E2   E2       E1       E3
163.0      VDD_SW   VSS         VDD_SW   VSS      VDD_SW
113.0      VSS      VDD         VSS      VDD      VSS
63.0       VDD      VSS         VDD      VSS      VDD
13.0       VSS      VDD         VSS      VDD      VSS
=========  =======  ==========  =======  =======  =======

The north row alternates VDD_SW and VSS and the rows below it VDD and VSS,
each net alternating along a row and from row to row. The VDD_SW bump over E0
has no VDD_SW metal below it and feeds nothing.

Over the hub and over E0 and E1 the top's M9 carries VDD and VSS straps of
2 um on a 6 um pair pitch, and the engines bring their own M8 straps of 1.6 um
on 6 um. Each switched lane is fed with VDD_SW from one bump, and its current
flows up to about 140 um south from it. Over E2 and E3 the M9 therefore
carries VDD_SW and VSS straps of 4 um on a 10 um pair pitch, the widest that
M9's 1 um spacing allows at that pitch, which gives each net 40% of the width
against 33% at 2 um on 6 um. The straps of each switched lane are offset so
that the most VDD_SW strap width lies under its bump. An M9 strap of 2 um
across the north channel joins the VDD_SW straps of both lanes, and M9 bars
below the lanes join their VSS straps to the always-on grid. The drop that
this grid gives is in `Power, area and mix`_.

Release 1.2 adds spare cells to the base layers, so that a later change of function can
be made in metal alone. A group is a cluster on two rows of two ``SDFHx1`` flops, one
``ICGx1``, twelve gates (two inverters, NAND2, NOR2, AND2, AOI21, OAI21, AO21, AO22, AO32,
XOR2 and a ``BUFx4``) and a tie-low, all RVT, about 2.2 um2; every input is tied and every
output is open. A change routes in Manhattan distance, in which the farthest point of a
grid of pitch px by py lies (px + py) / 2 from a centre, so every register must lie within
20 um of one. The engine's grid is 15 by 20 um, from (7.5, 3.33) um above its core's corner, and drops the points near an SRAM,
its halo and its hold-buffer room; that keeps 27 groups and leaves no site farther than
18.7 um. The hub band is 21.6 um tall, so a single row along its middle leaves 9.3 um in x
for the farthest register, and 16 groups at a pitch of 15.876 um leave no site farther than
18.8 um. The groups are 1.5% of the engine's cell area and 1.5% of the hub's after the
tree and repair. Each hub group also carries a clock gate whose clock pin is a sink of
``clk`` and one of ``reg_clk``, with its enables tied, so that both trees reach every group.
The integration notes say how a change uses them.

Release 1.3 added the drop flags of ``STATUS`` in metal alone, from 34 spares of the hub's
groups 0 to 3 (run record "Drop flags, first routed change"). From release 1.6 every part
takes the flags as ordinary logic from the patches of ``eco/`` and lays them out in its base
layers, so every spare group is unused.

RTL freeze
----------

RTL freeze was declared at commit bcc9726, with the RTL, SRAM models and UPF of commit
fef7bc2, their last change. The outline was then fixed at what the rule above gives for 52%
starting utilization, from the 23,808 um2 of commit 3e2efc3. The narrowest lane on the site
and M5 grids, 63.504 um, gives the top a core of 254.016 x 180.360 um (45,814 um2, 51.97%)
inside a margin of 2.16 um:

- die 258.336 um wide (south side) by 184.680 um tall, 1.3988:1;
- die area 47,709.5 um2.

``flow/sizes.tcl`` holds this outline and the lane width, and the top's floorplan stops if
the rule no longer gives it. The lane never comes out narrower than at the freeze, so
release 1.1's gated netlist, with fewer cells, keeps the outline. After placement the
floorplan check measures 53.2% at 1.0 and 49.9% at 1.1 (placed cells of all levels and the
SRAMs over the top's core), and fails above 54%. Since the freeze an RTL change needs a
reason from a report, a review or a failing test, and CI runs coverage with the bench
(``make ci``).

Budgets
=======

Throughput
----------

A picture of 2160p50 4:4:4 holds 3840 x 2160 x 3 / 16 = 1,555,200 groups, so
50 pictures a second are 77.76 M groups/s. Four engines at 800 MHz give
3.2 G cycles/s, or 41.1 cycles a group, with all TU and CU bins included.

The worst group has 16 significant coefficients, each with a remaining-level
code of 16 bits, and no hidden sign. Its regular bins are 16 sig flags (15 in
the TU's last sub-block), 8 greater-1 flags, 1 greater-2 flag and a coded
sub-block flag where one is sent. Its 16 signs and 256 code bits are 272
aligned bypass bits, which the binarizer packs across code boundaries into
ceil(272 / ``RAW_BITS``) chunks of one cycle each, 9 at 32 and 5 at 64. A TU
adds a transform-skip flag (counted at all sizes, since the range extension
allows it up to 32x32), the two last-position prefixes (2 x log2 size - 1
regular bins each) and their suffixes (one bypass bin a cycle). The figures
assume ``cabac_bypass_alignment_enabled``. Without it each bypass bin takes a
cycle, and this group needs about 300.

=====  ======  =======  =========  =====  =====  =====  ========  ======
TU     Groups  Regular  TU bypass  CU     At 32  At 64  Measured  Budget
=====  ======  =======  =========  =====  =====  =====  ========  ======
4x4    1       31.0     0          2.25   42.3   38.3   40.87     41.1
8x8    4       28.0     0.5        0.75   38.3   34.3             41.1
16x16  16      26.75    0.25       0.2    36.2   32.2             41.1
32x32  64      26.25    0.09       0.05   35.4   31.4   34        36
=====  ======  =======  =========  =====  =====  =====  ========  ======

The columns are per group. Regular holds the group's regular bins and its
share of the TU's, TU bypass the share of the last-position suffixes, and CU
the share of the CU syntax. At 32 and At 64 are the derived cycles a group at
``RAW_BITS`` 32 and 64, Measured is the bench's figure at 64 on its slowest
engine, and Budget is the bound.

The CU column counts the CU syntax of intra CUs that carry the TUs. The 4x4
case is an 8x8 CU split NxN into four luma and eight chroma TUs (12 groups).
Its regular bins are part_mode (1), prev_intra_luma_pred_flag (4),
intra_chroma_pred_mode (4), cbf_cb and cbf_cr at the CU (2) and at each 4x4
(8), and cbf_luma (4), 23 in all, with at least four mpm_idx bypass bins, so
27 cycles for 12 groups. The regular bins alone give 41.9 at 32. The larger
sizes have one prediction unit and a few flags per CU. Cross-component
prediction, when used, adds one to five bins per chroma TU (0.7 to 3.3 a group
for 4x4), and QP deltas are left out.

By this count 4x4 TUs at ``RAW_BITS`` 32 miss 41.1, while all sizes meet it at
64. The bench measures two of the sizes. The small_tu run (4x4) gives 40.87
cycles a group at commit 8e6fc87 (run record "Engine area reduction") and
fails above 41.1. The workload run (32x32) gives 34 (run record "First
synthesis and the choice of RAW_BITS") against its bound of 36. The 8x8 and
16x16 figures are derived only. The measured figures exceed the derived ones
by the pipeline's losses, the gaps between TUs and the slice init and row load
before the first bin. In the small_tu case these took about 250 cycles, 1.3
cycles a group, until a row start right behind a slice start left out its load
from the store, which brought the figure from 41.14 to 40.87. At 32 the bench
measured 45.8 for small_tu and 38 to 39 for the workload, so 32 misses both
bounds. ``RAW_BITS`` is therefore 64, which cost about 3,000 cells at the
first synthesis, and the engine's area was reduced to make up for them.

Other costs are small. A row of 2160p 4:4:4 has 60 CTUs and 46,080 groups, so
the 100 cycles of a context load and a save come to 0.002 cycles a group. The
bus takes one record a cycle. 4x4 TUs need about 2.2 records a group (the
group, its header and a share of syntax records), 171 M records/s or 21% of
the bus. The hub passes at most one record to an engine in 6 cycles (see
`Hub`_), against one in 19 that the engine needs.

Rows must also be balanced. A 2160p picture has 34 CTU rows (33 of 64 lines
and one of 48). If each picture started at E0, E0 and E1 would code 9 rows
and E2 and E3 8, and the picture would take 9 row times for 8.4 rows of work,
so 6% of the cycles would be idle. Row numbers therefore run on across
pictures, and the next picture's first rows start on the engines that finish
first.

Power, area and mix
-------------------

The static IR drop limit is 3% at 1.25 times the workload's power, which is
2.4% at that power. The levels' drops add, so we give 0.3% to the engine and
2.1% to the top, for each net. Before routing, the project's drop estimate
computed the top's share on each floorplan's M8 and M9 grid from estimated
currents, 10 mW an engine (4.15 mW of it over the coefficient buffer) and
6 mW for the hub, at 1.25 times that power and 0.70 V, with each bump's whole
pad held at supply (run record "First placement of both levels and drop
estimate"). Sign-off now measures the drop of both routed levels at the
workload's power.

Release 1.1 gates the register clocks. Synthesis turns every register enable into the
kit's latch-based clock gate (``ICGx1``), one gate for at most seven registers, and the
registers lose their hold multiplexers. A gate's latch and output switch on every clock
edge, so a bank earns its gate only where its idle cycles save more clock power than the
gate draws; on the 1.0 workload that held for all but six small engine banks and the
wavefront grants, which stay ungated with the coder's ``range`` and ``low`` on the coder's
one-cycle loop (run record "Register clock gating, measured"). Each context of the
context set (7 registers, written about once in 200 cycles) has its own gate. The test
enable of every inferred gate is ``scan_en``, so shift clocks every chain, and capture uses
the functional enables; the RTL's own engine and SRAM gates keep ``test_mode``. The engine
has 591 inferred gates and the hub 264. The outline stays as fixed at RTL freeze, and the
whole design fills 49.9% of the top's core after placement, against 53.2% at 1.0.

Release 1.1's own goals are 20% below 1.0's workload power at TT: at most 8.77 mW an
engine and 38.7 mW for the block. They stand in the project's sign-off configurations.

Figures are from the release run of release 1.2, run record "Release 1.2", unless another
run is named; release 1.1's are beside them.

=======================  =========  ======================  =================  =================
Result                   Budget     Run or check            Release 1.1        Release 1.2
=======================  =========  ======================  =================  =================
group cycles, workload   36         workload run            34                 34
group cycles, small_tu   41.1       small_tu run            40.87              40.87
cells, engine            20,000     synthesis size check    21,132             21,132
                         (30,000)
cells, hub               16,000     synthesis size check    10,431             10,403
                         (24,000)
setup slack at SS        0 ps       sign-off timing         +56.5 ps engine,   +78.7 ps engine,
                                                            +96.5 ps top       +83.7 ps top
hold slack at FF         0 ps       sign-off timing         +15.6 ps engine,   +12.5 ps engine,
                                                            +17.6 ps top       +18.0 ps top
IR drop, engine          0.3%       sign-off, each net      0.250%             0.250%
IR drop, top             2.1%       sign-off, each net      0.467% (VDD)       0.489% (VDD)
SLVT share               35%        project script          3.0%               3.0%
utilization              52%        project script          49.9% placed       50.5% placed
spare reach              20 um      project script          --                 17.90 um engine,
                                                                               18.44 um hub
spare share of cells     1% to 3%   project script          --                 1.48% engine,
                                                                               1.45% hub
power, engine            8.77 mW    sign-off power          7.97 mW            7.84 mW
power, block             38.7 mW    sign-off power          35.15 mW           34.71 mW
=======================  =========  ======================  =================  =================

The plan sized the block at 10,000 cells an engine and 8,000 in the hub,
about 50,000 instances in all, counting a register as one cell. In ASAP7 a
register takes three cells: the flop, which has only an inverted output, an
inverter behind it, and a hold multiplexer, since no ASAP7 flop has an enable.
The engine's 4,900 registers therefore come to about 14,700 cells and the hub's
3,100 to about 9,300, and the corrected planned size is 26,000 cells an engine,
12,500 in the hub and about 117,000 in all. The cell budgets are the locked
settings, twice the first estimates, and sign-off fails synthesis above 1.5
times the setting, the ceiling in parentheses. The engine stays under its
ceiling only after the area reduction of commit 4dc0274. At 1.0 the levels held
116,762 cells at synthesis (four engines of 26,064 and a hub of 12,506) and 12
SRAMs; the clock gates of 1.1 take most hold multiplexers out, for 94,959 (four
engines of 21,132 and a hub of 10,431), and 1.2 for 94,931, since the hub's synthesis reads the
engine's views, which the spares changed (10,403). Slack is a floor, and the other budgets
are ceilings. The estimate, on the placed floorplan's grid with currents placed
by our own rule, had given 1.76% on VDD and 1.81% on VDD_SW at 1.0's workload
power; sign-off, which counts each engine by its own run's power, measured
0.626% and 0.638% at 1.0. The difference has not been traced. The die is fixed
at RTL freeze.

The 960 MHz grade
=================

Release 1.4 adds a faster grade of the same block for 2160p60 4:4:4. At 60 pictures a
second each engine takes 1,555,200 / 4 x 60 = 23.328 M groups/s, which at 960 MHz leaves
41.15 cycles a group, what 800 MHz leaves at 2160p50, so the throughput bounds of 36 and
41.1 cycles a group stand as they are. The grade has release 1.3's function, drop flags
included, its outline, pins, bumps, grid and UPF, so its LEF is 1.0's and a chip can take
either grade. Only ``clk`` changes, to 1.0417 ns in ``func`` and ``func_sw_off``;
``reg_clk`` and scan shift stay at 100 MHz.

The levels are ``cabac_engine_960`` and ``wanaka_cabac_960``. Their RTL and bench are a
copy of the sources with the patches of ``eco/`` applied, the drop flags as ordinary
logic and not as spares. The grade has constraint files of its own, in which every bound
taken from the period follows 1.0417 ns: the crossing and reset bounds are 1,041.7 ps in
every mode, the bound on ``pwr_iso_en`` is 5,541.7 ps, and the scan ports keep 40% of the
period. The port budgets are absolute, so the block keeps 541.7 ps of a cycle after the
coefficient bus's 500 ps and 481.7 ps before the substreams' 560 ps, less uncertainty. The
800 MHz part's constraint files stay as released, because a shared file with the period as
a variable would move bounds, such as the crossings in scan shift, that no layout of 1.2 or
1.3 shows (design review DR29).

The flow builds the grade with the same scripts (``make NAME-960``). Synthesis reads the
grade's constraints and so maps for its period, placement repairs setup before the tree
with every Vt free, and the top's clock balance may choose stronger buffers than BUFx2,
since at 960 MHz the engines lead the hub by less than one BUFx2 delays. The floorplans,
spare grids, scan, tree, routing and post-route ECO are those of the 800 MHz part. The
plan's estimate, release 1.3's slack moved by the shorter period, had the engine 129.6 ps
short and the coefficient bus inputs 55.9 ps short; the first placement met every group
(run record "960 MHz grade, first layouts"), so none of the plan's physical levers or RTL
fallbacks was used.

Dynamic power follows the clock, so the grade's goals keep release 1.1's energy a cycle:
10.5 mW an engine and 46.4 mW for the block at TT, with the SRAMs counted at 2.4 mW for the
256x128 and 0.48 mW for a 64x28. The engine's share of the IR limit would be at its 0.3%
limit, so the grade gives 0.6% to the engine and 1.8% to the top, each net.

The power sequence counts ``clk`` cycles, and the controller's 4.5 ns is more than four
periods at 960 MHz. VDD_SW may go off only once the clamps hold, which the constraints bound
at 4.5 ns plus one period after the controller's edge (5.75 ns at 800 MHz, 5.54 ns at
960 MHz), so the interface specification counts that wait from the controller's edge: at
least 5 cycles at 800 MHz and 6 at 960 MHz (design review DR30).

The compact derivative
======================

Release 1.5 is release 1.3's block at 800 MHz in a smaller die, for a chip with less room.
The outline of the 800 MHz part was fixed at RTL freeze from a 52% starting utilization,
and its top core is only 50.5% full once placed. The derivative keeps function, sources,
bench, clocks, modes, UPF, constraint files, pin order and every margin of the floorplan
rule, and takes the widest lane whose 1.4:1 die is at most 88% of 47,709.5 um2, that is
41,984 um2. Its levels are ``cabac_engine_compact`` and ``wanaka_cabac_compact``, built
from a copy of the sources with the drop flags patches (``make NAME-compact``).

The lane rule is the 800 MHz part's: engine cores on multiples of 0.432 um, the engine
margin of 1.08 um on each side, four lanes across the top core, the top margin of 2.16 um,
and a die height of whole rows at 1.4:1. With core width *w* the die is
4 (*w* + 2.16) + 4.32 um wide. At *w* = 57.024 um (132 steps) that is 241.056 um, and the
height rounds up to 638 rows, 172.260 um, so the die is 41,524 um2 (87.0%). The next step,
57.456 um, gives 242.784 x 173.610 um, 42,150 um2, over the bound. The engine's height
follows as before: the top core (167.94 um) less the north channel (4.32 um) and the hub
band (21.6 um) is 142.02 um, 526 rows, which leaves an engine core of 57.024 x 139.86 um.

=====================================  =========================  =========================
Figure                                 800 MHz part               compact derivative
=====================================  =========================  =========================
engine core                            61.344 x 152.28 um         57.024 x 139.86 um
                                       (9,341 um2)                (7,975 um2)
lane; top die                          63.504 um; 258.336 x       59.184 um; 241.056 x
                                       184.680 um (47,709.5 um2)  172.260 um (41,524 um2)
top core                               254.016 x 180.36 um        236.736 x 167.94 um
                                       (45,814 um2)               (39,757 um2)
engine placed, cells and SRAMs         56.4% (3,692 + 1,580 um2)  66.1% expected, 66.0%
                                                                  placed
top placed, whole design               50.5%                      58.2% expected, 58.1%
                                                                  placed
engine pins (348) at three M5 tracks   50.1 um of 59.3 um         50.1 um of 55.0 um
top south pins (610) at 0.384 um       234.2 um of 252.0 um       234.2 um of 234.7 um
bumps, 50 um grid                      5 columns, 4 rows          5 columns, 4 rows, the
                                                                  north VDD_SW pads at
                                                                  110.262 and 210.262 um
engine spare grid                      15 x 20 um from            12 x 20 um from (6, 12) um,
                                       (7.5, 3.33) um, 27 groups  25 groups
=====================================  =========================  =========================

The expected figures put release 1.3's placed cells into the new cores. The floorplan check
holds the derivative's engine to at most 68% and its top to at most 2 points above 58%,
which keeps the 2 points of headroom that the 800 MHz part's top has over its 52%, and
checks that the die is the outline that this rule gives and within the bound.

The released spare grid does not fit the narrower core. Its column at x = 38.58 um falls
into the coefficient buffer's keep-out, which now begins 6.5 um west of the SRAM at
34.9 um from the die's edge, and its top row lies above the shorter core, so only 18
groups would remain, with a register up to 29.7 um from a group and spares under 1% of the
cells (design review DR32). The derivative's grid follows release 1.2's rule: groups on a
regular grid over the standard-cell area, clear of the SRAM keep-outs and 3 um from the core
edges, every site within 20 um (Manhattan) of a group's centre, and spares 1% to 3% of the
cell area. A pitch of 12 um across and 20 um up, from (6, 12) um, keeps 25 points and leaves
no site farther than 18.1 um from a centre, against 18.7 um for the released grid in its
own core. Its 25 groups are 1.52% of the cells once placed. Wider pitches leave the strip
beside the SRAM column out of reach, and a 10 um pitch costs 32 groups for no need.

The VDD_SW bumps follow the lanes: the north row's switched column stands at 110.262 um
over E2 (61.344 to 120.528 um) and at 210.262 um over E3. The top's IR feed points are
generated from the derivative's own placed DEF and bump map into a file of its own, since
the 800 MHz part's file, which releases 1.2 to 1.4 use, is locked (design review DR33). The
block draws what release 1.3 draws, so release 1.1's power goals stand: 8.77 mW an engine
and 38.7 mW for the block at TT. The denser engine brings its drop near the 0.3% that the
800 MHz part gives it, so the derivative shares the 2.4% as the 960 MHz grade does, 0.6% to
the engine and 1.8% to the top, each net.

The plan allowed three attempts at 57.024 um, each changed from the congestion map and the
placed paths (placement density and padding, pin access, the SRAMs' arrangement and the
hold-buffer room), before falling back to the 57.456 um lane and listing the die-area goal
as missed (design review DR35). The first layout routed without overflow and met every
path group (run record "Compact derivative, first layouts"), so no attempt beyond it was
needed.

Risks
=====

The coder's loops must meet 1.25 ns at SS with OCV and 30 ps of uncertainty
while SLVT is capped. VDD_SW reaches each switched engine from one bump whose
farthest cells are about 140 um away, which makes its drop the main risk of
the floorplan; sign-off measures 0.64% (1.0) and 0.46% (1.1) against the top's 2.1%. The hub band
carries the record, the substream of E2 and the wavefront words; at 21.6 um it
routes clean, with 117% of what detailed routing can fill at its tightest spot
after global routing. The substream of E2 runs under the whole of E1, the wavefront link from E3 to E0
spans the die, and the SRAM pins all lie on one long edge and need hold
buffers. Small TUs keep a margin of only 0.23 cycles a group below the bound
of 41.1.

Verification
============

The testbench is written from this specification and the interface
specification and checks each substream word against the reference model.
Its runs are:

============  ==============================================================
Run           What it does
============  ==============================================================
workload      all-significant intra CUs in 32x32 TUs with their syntax, on
              all four engines without gaps, and prints the group cycle
              figure. Its activity gives the power
small_tu      4x4 TUs in NxN intra CUs with transform skip, prints its
              figure and fails above 41.1
back_to_back  back-to-back 32x32 TUs on all four engines
one_engine    a CTU-sized run to one engine, with its figure recorded
picture       rows across picture boundaries with unread saves and early
              next rows
engines       four to two engines and back at picture boundaries, without a
              gap in ``coef_valid``
power         VDD_SW off and on with random state in E2 and E3, records for
              E2 and E3 while isolated, and BIST with VDD_SW off
resets        each reset alone in mid-traffic, an access in the first cycle
              after each, and a ``clk`` reset alone with VDD_SW off
mixed         all record kinds, TU sizes, scans and slice flags on four
              engines under the room rule
stalls        gaps on the bus and substream stalls, with one substream held
              not ready while the others keep flowing
============  ==============================================================

Besides these runs, a four-state simulation of the final netlist with every
net of the switched domain unknown checks that isolation holds while engines 0
and 1 code correctly, a short four-state simulation checks that no control
output is unknown after reset, and a scan shift simulation passes patterns
through all twelve chains.
