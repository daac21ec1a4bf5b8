==========================
Wanaka-CABAC specification
==========================

Wanaka-CABAC is the residual entropy coder of a 4:4:4 HEVC range-extension
encoder, built in ASAP7 for 800 MHz. The CTU pipeline, its south neighbour,
sends coefficient groups, transform unit (TU) headers, pre-binarized syntax and
control records on one 320-bit bus, each record tagged with an engine. Four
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
VDD_SW. The engine parameter ``RAW_BITS`` (raw bits coded per cycle, legal
16 to 64, default 32) sets the width of the aligned bypass path. It is a
default inside the engine, not overridden at the top, and is fixed at the
first synthesis (see `Throughput`_).

Clocks, resets and modes
========================

===========  =======  ======================================================
Clock        Period   Use
===========  =======  ======================================================
``clk``      1.25 ns  hub, engines (through one clock gate each), SRAMs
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
                                          and data held stable by the
                                          four-phase handshake
register acknowledge         ``reg_clk``  level of the acknowledge, with
                                          read data held stable while it is
                                          high
``rst_n``, ``pwr_sw_rst_n``  ``clk``      one synchronizer each
``reg_rst_n``                ``reg_clk``  one synchronizer
``pwr_iso_en``               ``clk``      a copy that tells the hub that
                                          engines 2 and 3 are isolated
===========================  ===========  ==================================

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
intake       takes beats, writes each record into a free slot, and records
             per group its slot, coded sub-block flag and significance, and
             per TU the last position, as the groups arrive
scan         replays a complete TU in coding order from the slot map in one
             pass, and frees each slot as soon as it has been read
binarizer    makes the sig, greater-1, greater-2 and sign bins and the
             remaining level codes, with Rice parameters from the persistent
             statistics and extended-precision escapes, packs aligned bypass
             bits into chunks of up to ``RAW_BITS``, and passes syntax and
             control records on
context      holds the working set of 192 contexts of 7 bits and the four
             Rice statistics in flops, selects a context a cycle ahead and
             forwards the state that the current bin writes
coder        one item a cycle, either a regular bin, a bypass bin, an
             aligned chunk of up to ``RAW_BITS`` bits or a terminate bin,
             and the row-end flush
packer       merges the bits leaving ``low`` with the pending carry into
             outstanding bytes and fills 64-bit words
init         computes slice-initial states into the context store, loads the
             working set from the store or from a wavefront save, and writes
             and streams out the wavefront save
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
holds.

The range and low update of the coder is the one-cycle loop of the engine (LPS
table, subtract, renormalizing shift and low update), and the packer's carry
into outstanding bytes at ``RAW_BITS`` a cycle is the second. Everything else
is pipelined for 1.25 ns.

All engine ports sit on its south edge:

=========  ===============================================================
Group      Ports and use
=========  ===============================================================
clock      ``clk`` (gated in the hub) and ``rst_n`` (synchronized in the hub)
records    ``grp_valid``, ``grp_ready``, ``grp_data[127:0]``, ``grp_last``.
           Beat 0 is ``data[127:0]``, beat 1 ``data[255:128]`` and beat 2
           ``{62'b0, kind[1:0], data[319:256]}`` with ``grp_last``
room       ``grp_room``, registered, high while at least 4 slots are free
substream  ``ss_valid``, ``ss_ready``, ``ss_data[63:0]``, ``ss_last``,
           ``ss_bytes[2:0]``, in the format of the top ports
save in    ``wf_in_req``, ``wf_in_row[11:0]`` (own row - 1, modulo 4096) and
           ``wf_in_src[1:0]`` ask for a save, and ``wf_in_valid``,
           ``wf_in_ready``, ``wf_in_data[27:0]``, ``wf_in_last`` bring it
save out   ``wf_out_offer`` (registered, a save waits to be read) and
           ``wf_out_tag[11:0]`` (its row) offer the save to the hub,
           ``wf_out_req`` and ``wf_out_row[11:0]`` come from the granted
           consumer, and ``wf_out_valid``, ``wf_out_ready``,
           ``wf_out_data[27:0]``, ``wf_out_last`` take the save to it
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
distributor      input register at the bus pins, a three-beat serializer for
                 each engine placed under that engine, ``coef_room``,
                 dropping and counting of records for a disabled or isolated
                 engine, and ``coef_ready`` low while an enabled, unisolated
                 engine is in reset
output stages    one register stage per substream, at its pins
wavefront links  route each consumer's request to the engine its row start
                 names, grant a source to the lowest engine that asks for
                 the row it offers, and carry the save words with a register
                 stage on the long links. A disabled or isolated engine is
                 not a source
register bridge  the four-phase port on ``reg_clk``, the crossing, and the
                 registers in ``clk``
memory BIST      a March C- sequencer for all twelve SRAMs, broadcast to the
                 four engines, started from a register
power control    ``cabac_clamp`` on all outputs of engines 2 and 3, the
                 ``clk`` copy of ``pwr_iso_en``, the switched reset with its
                 16-cycle hold, and the four engine clock gates
===============  ===========================================================

An engine's clock gate is open while the engine is enabled and not isolated,
while it is in reset, while BIST runs, and in ``test_mode``.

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
same voltage, so no level shifters are needed, and nothing is retained,
because an engine restarts from a slice start. The clamps are AND gates in the
hub, placed against the engine pins with no buffer between pin and clamp, and
all outputs of a switched engine clamp to 0. ``pwr_iso_en`` drives them
directly through always-on gates, without a flop, so isolation holds whether
or not a clock runs. The clock tree inside engines 2 and 3 belongs to the
engine and runs on VDD_SW. The UPF gives both domains, the three nets and the
two states of VDD_SW.

Floorplan
=========

We size the core from the cells and SRAMs. The three SRAMs of an engine take
16.72 x 84.00 + 2 x 14.63 x 6.00 = 1,580 um2, and its 10,000 cells about
1,720 um2 (0.17 um2 on average, between an INVx1 at 0.04 and a DFFHQNx1 at
0.29), so an engine is about 3,300 um2. With 1,200 um2 of hub cells the
contents are 4 x 3,300 + 1,200 = 14,400 um2, and at 52% the core needs
27,700 um2. A 1.4:1 rectangle of that area is 197 x 141 um, and we take a core
of 196 x 140 um (27,440 um2, 52.5%), wide side south.

The 256x128 SRAM is 84 um tall, has its pins on its west edge in M4 and is not
turned by 90 degrees. Two engines one above the other would need 168 um, so
the core is cut into four lanes of 49 um, one engine to a lane, in the order
E0, E2, E1, E3 from west to east. Each engine reaches the north edge, and the
hub is a band of about 30 um along the south edge, where the engine pins meet
it. An engine is then about 49 x 110 um (5,390 um2), and its contents fill 61%
of it.

Inside an engine the coefficient buffer sits against the north and east edges
with its pins facing the logic to its west, and the two small SRAMs stand
below it against the east edge. With 2 um halos the macros block
18.72 x 86 + 16.63 x 16 = 1,876 um2, which leaves 3,514 um2 for 1,720 um2 of
cells (49%). The platform's 10 um halos would block 3,300 um2 and leave the
cells at 82%, so we use 2 um. Each SRAM input needs about five hold buffers.
For the 139 inputs of the coefficient buffer that is about 700 HB1xp67 cells
of 0.058 um2, or 40 um2, which fits in a 2 um strip along its 84 um pin edge.

The 335 engine pins on a 49 um edge are 0.15 um apart, three M5 tracks. The
top has 610 pins on its 196 um south edge (0.32 um apart), 81 on the west edge
and 26 on the east edge. South pins run west to east as ``ss0_*``, ``coef_*``
from ``coef_data[0]``, ``ss1_*``, ``ss2_*``, ``ss3_*``. Spread evenly,
``ss2_*`` lands under the lane of E3, so the substream of E2 crosses about 80
um of the band east of E1.

The band carries the record from the input register to the four serializers
(322 wires across most of the width), the substream of E2 (70) and the
wavefront words between the lanes (about 30 for each source). These 600 or so
wires take a little over half of the 625 tracks of M4 and 470 of M6 in 30 um,
and the rest is left for the hub's local wiring. The wavefront link from E3
back to E0 spans about 150 um and has a register stage. In the band the input
register sits at the bus pins, each serializer under its engine, the clamps
against the pins of E2 and E3, the output stages at their pins, and the
register port and power control at the west edge. Signals use M1 to M7 at both
levels, and M8 and M9 carry power only.

Bumps are on a 50 um grid, three rows of four centred on the die, at about
23, 73, 123 and 173 um from the west edge (within 1.5 um of the lane centres)
and 20, 70 and 120 um from the south edge.

======  =======  =======  =======  =========================================
Row     over E0  over E2  over E1  over E3
======  =======  =======  =======  =========================================
north   VSS      VDD_SW   VSS      VDD_SW
middle  VDD      VSS      VDD      VSS
south   VSS      VDD      VSS      VDD
======  =======  =======  =======  =========================================

Each engine has one bump of its supply rail at the height of its coefficient
buffer, the largest load, and the north row lies over the switched engines
rather than at the die edge. The farthest cell of E2 or E3 is still about 90
um from its VDD_SW bump, and M8 and M9 are 0.4 ohm a square in sign-off. Over
E2 and E3 they therefore carry wide VDD_SW and VSS straps (about 2 um on a 6
um pair pitch), and the bumps are modelled as feed points over each whole pad.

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

=====  ======  =======  =========  =====  =====  =====  ======
TU     Groups  Regular  TU bypass  CU     At 32  At 64  Budget
=====  ======  =======  =========  =====  =====  =====  ======
4x4    1       31.0     0          2.25   42.3   38.3   41.1
8x8    4       28.0     0.5        0.75   38.3   34.3   41.1
16x16  16      26.75    0.25       0.2    36.2   32.2   41.1
32x32  64      26.25    0.09       0.05   35.4   31.4   36
=====  ======  =======  =========  =====  =====  =====  ======

The columns are per group. Regular holds the group's regular bins and its
share of the TU's, TU bypass the share of the last-position suffixes, and CU
the share of the CU syntax. The last three columns are cycles a group at
``RAW_BITS`` 32 and 64, and the budget.

The CU column counts the CU syntax of intra CUs that carry the TUs. The 4x4
case is an 8x8 CU split NxN into four luma and eight chroma TUs (12 groups).
Its regular bins are part_mode (1), prev_intra_luma_pred_flag (4),
intra_chroma_pred_mode (4), cbf_cb and cbf_cr at the CU (2) and at each 4x4
(8), and cbf_luma (4), 23 in all, with at least four mpm_idx bypass bins, so
27 cycles for 12 groups. The regular bins alone give 41.9 at 32. The larger
sizes have one prediction unit and a few flags per CU. Cross-component
prediction, when used, adds one to five bins per chroma TU (0.7 to 3.3 a group
for 4x4), and QP deltas are left out.

So 4x4 TUs at ``RAW_BITS`` 32 miss 41.1, while all sizes meet it at 64. The
4x4 case meets 41.1 from ``RAW_BITS`` 39 up (7 chunks). ``RAW_BITS`` is chosen
at the first synthesis with this figure and the engine area in view, and the
small_tu run fails above 41.1 whatever the choice. The workload run (32x32)
is held to 36 cycles a group, which leaves 0.6 cycles a group at 32 for
pipeline losses between TUs.

Other costs are small. A row of 2160p 4:4:4 has 60 CTUs and 46,080 groups, so
the 100 cycles of a context load and a save come to 0.002 cycles a group. The
bus takes one record a cycle. 4x4 TUs need about 2.2 records a group (the
group, its header and a share of syntax records), 171 M records/s or 21% of
the bus, and the serializer of each engine passes one record in 3 cycles
against one in 19 that it needs.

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
2.1% to the top, for each net. The drop is estimated on the first floorplan's
grid, from the engines' estimated currents, before RTL freeze, and sign-off
measures it at both levels.

=======================  =========  ======================  ================
Result                   Budget     Run or check            Measured
=======================  =========  ======================  ================
group cycles, workload   36         workload run            not yet measured
group cycles, small_tu   41.1       small_tu run            not yet measured
cells, engine            20,000     synthesis size check    not yet measured
cells, hub               16,000     synthesis size check    not yet measured
setup slack at SS        0 ps       sign-off timing         not yet measured
IR drop, engine          0.3%       sign-off, each net      not yet measured
IR drop, top             2.1%       IR estimate, sign-off   not yet measured
SLVT share               35%        project script              not yet measured
utilization              52%        project script              not yet measured
=======================  =========  ======================  ================

The cell budgets are the locked settings, twice the estimates of 10,000 for
an engine and 8,000 for the hub, and sign-off fails synthesis above 1.5 times
the setting (30,000 and 24,000). Together the levels hold about 48,000 cells
and 12 SRAMs. Slack is a floor, and the other budgets are ceilings. The die is
fixed at RTL freeze.

Risks
=====

The coder loop must meet 1.25 ns at SS with OCV and 30 ps of uncertainty while
SLVT is capped. VDD_SW reaches each switched engine from one bump whose
farthest cells are about 90 um away, which makes its drop the main risk of the
floorplan. Small TUs are the main risk to throughput. The substream of E2
crosses the band east of E1, the wavefront link from E3 to E0 spans the die,
and the SRAM pins all lie on one long edge and need hold buffers.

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
