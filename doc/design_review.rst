==========================
Wanaka-CABAC design review
==========================

Before design work the plan was reviewed against the requirements by working
concrete cases through it by hand, with no flow or simulation run. Rows DR1 to
DR11 come from that review and rows SR1 to SR4 from a second review. Rows DR12
to DR15 come from the review of release 1.1's register clock gating, and rows
DR16 to DR20 from the review of release 1.2's spare cells, rows DR21 to
DR26 from the review of release 1.3's drop flags, the first change made in
metal only on an earlier release's base, rows DR27 to DR30 from the review
of release 1.4's 960 MHz grade, and rows DR31 to DR35 from the review of release 1.5's
compact derivative. The fixes
are part of the specification and the interface specification, and each row
names the testbench run, sign-off check or estimate that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - The bus has one ready, so one engine with a full buffer stalls all
       four. Sending a whole 64x64 CTU (780 records) to E0 leaves E1 to E3
       idle for about 22,000 cycles, and a neighbour that holds
       ``ss1_ready`` until substream 0 reaches its row end deadlocks the
       block.
     - serious
     - The pipeline serves engines in turns of at most one TU and keeps the
       substream readies independent. The hub gives ``coef_room``.
     - one_engine (figure recorded), stalls (one substream held not ready
       while the others flow)
   * - DR2
     - The 36-cycle budget counted only a group's own bins. 4x4 TUs in NxN
       intra CUs with transform skip take about 42 cycles a group at
       ``RAW_BITS`` 32 once TU and CU bins are counted, above the 41.1 that
       2160p50 4:4:4 allows. Restarting each picture at E0 leaves 6% of the
       cycles idle.
     - serious
     - The workload counts all bins of its stream, a second run measures
       the 4x4 case, the specification derives the claim for each TU size,
       and row numbers run on across pictures.
     - workload, small_tu
   * - DR3
     - Saves carried no row. The last row of a 2160p picture leaves a save
       that nobody reads, and in the next picture an engine starting row 2
       loads it, so its substream does not decode. A producer that waited
       for its save to be read would deadlock there.
     - serious
     - Row start carries the row, the source engine and whether the row's
       save will be read. Saves are tagged, a consumer loads only the row it
       asks for, and a save that nobody will read is not written.
     - picture, against the model
   * - DR4
     - Engine set and ring changed by a register write at no fixed point in
       the stream. Going from four engines to two makes E0 read a stale save
       of E3 or wait forever, and going back loses a slice start for E2.
     - serious
     - The wavefront source comes from the row start record. An enable
       changes only while its engine is idle with nothing pending.
     - engines (four to two and back at a picture boundary, no gap in
       ``coef_valid``)
   * - DR5
     - A circular coefficient buffer frees nothing of a 32x32 TU until its
       group 0, coded last, is read, and a second scan pass reads the TU
       again. Back-to-back 32x32 TUs stall 107 to 344 cycles each, or 36.9
       to 40.6 cycles a group.
     - serious
     - Records go into free slots with a slot map. Intake notes flags,
       significance and last position as groups arrive, and scan frees each
       slot as it reads it.
     - back_to_back, within the workload figure
   * - DR6
     - The switched engines never reset at power-up. Their clock gate
       followed the enable, which is 0 through the sequence, so the
       synchronous reset saw no edge and random state reached the hub when
       isolation fell.
     - serious
     - Each engine's clock gate is open in reset, the hub holds the switched
       reset 16 cycles, and isolation stays on 22 cycles after
       ``pwr_sw_rst_n`` rises.
     - power (random state in E2 and E3, no valid before the first record,
       first rows against the model)
   * - DR7
     - The hub did not see isolation. A record for an isolated E2 was taken
       and lost, BIST read the clamped fail flags of unpowered SRAMs as a
       pass, and a ``clk`` reset with VDD_SW off restored four engines.
     - serious
     - A ``clk`` copy of ``pwr_iso_en`` makes the hub drop and count records
       for E2 and E3, skip them as sources and mark their BIST as not run.
       Every output clamps to 0, and a reset enables only powered engines.
     - power, resets (``clk`` reset alone with VDD_SW off), four-state
       isolation simulation of the final netlist
   * - DR8
     - ``pwr_sw_rst_n`` was listed on ``reg_clk`` and would have released
       ``clk`` logic at a random phase through an unlisted crossing.
     - moderate
     - It is an asynchronous input with a separate ``clk`` synchronizer, a
       maximum delay bound and a crossing entry.
     - sign-off crossing and timing checks, resets
   * - DR9
     - VDD_SW reaches each switched engine from one bump, with cells up to
       90 um away on M8 and M9 of 0.4 ohm a square. With the SRAM clock
       energy charged on each cycle an engine draws about 10 mW, which gives
       1.8% on the densest mesh and several times the 2.0% share on an
       ordinary one.
     - serious
     - SRAM clocks gated by their enable, wide VDD_SW and VSS straps over E2
       and E3, feed points over whole pads, bump rows over the switched
       load, and the share set at 2.1% for the top and 0.3% for the engine.
     - IR estimate on the first floorplan, then sign-off IR at both levels
       with maps of both rails
   * - DR10
     - The planned cell counts were read as the sign-off limit, which is 1.5
       times the locked setting.
     - not a fault
     - None. The locked settings are twice the estimates (20,000 and
       16,000), so synthesis fails only above 30,000 and 24,000.
     - size check at each level
   * - DR11
     - The platform's 10 um macro halo leaves the engine's cells at 82%
       placement density, and each SRAM input needs about five hold buffers.
     - moderate
     - 2 um halos (49% density) and a strip for hold buffers along each SRAM
       pin edge.
     - first engine placement and its density, floorplan check
   * - SR1
     - The bus can deadlock while an engine waits for a save. E1 waits for
       row 0's save and the pipeline keeps sending it records, so a record
       for E1 holds the bus while E0 still lacks the records that take row 0
       to its second CTU.
     - serious
     - The pipeline sends a record for engine k only while ``coef_room[k]``
       is high, and room falls at 4 free slots, early enough for the records
       still in flight.
     - mixed (rows waiting on saves under the room rule), stalls
   * - SR2
     - A save could be overwritten before it was read. E2 starts the next
       picture's first row early and at its second CTU end overwrites the
       save of row 30, which E3 has not yet read for row 31.
     - serious
     - At the second CTU end an engine waits until its previous save, if it
       is to be read, has been read completely.
     - picture
   * - SR3
     - The hub took records for E2 and E3 while they were in reset, and
       ``pwr_sw_rst_n`` alone in the middle of a record left the serializer
       out of step with the engine, so later beats were shifted.
     - serious
     - ``coef_ready`` is low while an enabled, unisolated engine is in
       reset, and the serializers, output stages and wavefront links of E2
       and E3 reset with the engines' extended reset.
     - resets (``pwr_sw_rst_n`` alone in mid-record), power
   * - SR4
     - With 32 raw bits a cycle, 4x4 TUs with their CU bins need about 41.9
       cycles a group, above 41.1. Counting the intra mode's bypass bins
       too, the specification gives 42.3.
     - serious
     - ``RAW_BITS`` is chosen at the first synthesis with the small-TU figure
       in view. It meets 41.1 from 39 up (38.3 at 64).
     - small_tu, which fails above 41.1 cycles a group
   * - V1
     - Found by a four-engine bench after the RTL was written. A consumer
       that asked early held its source's link grant for a save not yet
       written, while the source waited for another consumer to read its
       older save. That consumer could not get the grant, so all three
       engines hung.
     - serious
     - Engines show ``wf_out_offer`` and ``wf_out_tag``, and the link grants
       a source only to a consumer whose row equals the offered tag.
     - two_consumers (engine 0 asks engine 3 early for a later row while
       engine 1 asks it for the offered row, and engine 1 must be served
       first; the run fails if the two requests never meet)
   * - DR12
     - A least bank width of 8 left the context set ungated. Each context is
       7 registers with its own write enable, written about once in 200
       cycles, so the engine's largest idle set (about 1,400 registers) kept
       its multiplexers and the engine came to about 9.25 mW against its
       8.77 mW goal.
     - serious
     - No fixed least width. A bank is gated where its idle cycles on the
       1.0 workload save more than the gate draws, and each context gets its
       own gate where its enable meets the gate's setup time.
     - Run record "Register clock gating, measured" (idle fraction and
       expected saving of each class), run record "Release 1.1" (power by
       group before and after), the engine's sign-off power goal
   * - DR13
     - The saving counted no power of the gates, whose latch and output
       switch on every edge, and assumed the hub also saves 20% without a
       breakdown. With every engine at its goal and the hub 10% lower, the
       block draws 39.18 mW against 38.7 mW.
     - moderate
     - The hub is broken down from 1.0's power table, the gates' power is
       counted, and the goal follows from the clock power of a register
       (0.93 uW) with the contexts gated. The goal stays at 20%.
     - The same run records, per level and per group (registers, clock
       tree, gates, other logic, SRAMs), and the top's sign-off power goal
   * - DR14
     - Removing the hold multiplexers raises the SLVT share by the ratio of
       the instance counts, which would pass 35% from a 1.0 share above
       30.7%.
     - not a fault
     - None. The 1.0 share is 3.6%, so it rises to about 4%.
     - SLVT share check on the final netlists (``make slvt-share``)
   * - DR15
     - Removing the hold multiplexer makes a register's next state ``d``
       where the RTL has ``en ? d : r``, with its clock through a gate, so a
       proof that pairs registers one by one fails unless the checker takes
       a gate as an enable.
     - moderate
     - Sign-off's equivalence and RTL checks take gates as enables, and the
       project's own proof of the placed engine uses the gating hints that
       synthesis writes. It ran on the first gated engine netlist before the
       change landed.
     - CI's equivalence step on the gated engine, sign-off's equiv and rtl
       checks at both levels
   * - DR16
     - Release 1.2 uses no spare. The only step that works on a routed
       database, the post-route ECO, removes the fillers, repairs, legalizes
       and fills again, so a functional change made with it would move cells
       in the base layers, which a metal-only change must keep.
     - moderate
     - No spare is used in 1.2, and the integration notes say so. The first
       metal-only change, the next job on this base, needs a script of its own
       on the routed database that moves no cell and no filler. No trial
       change was made on a copy, because the next job is a real change on
       this base.
     - The integration notes ("Spare cells") until then, and the next job's
       sign-off with the base layers held by its ``[frozen]`` entries
   * - DR17
     - "The nearest leaf net" of a spare flop's clock is, over most of the
       engine, the output of a register clock gate (3,883 of 4,918 registers
       sit behind 591 gates). A spare flop joined there is clocked only under
       an unrelated enable, as two SRAMs were in release 1.1's first gated
       layout, where equivalence and BIST failed.
     - moderate
     - A spare flop joins the nearest ungated leaf, which reaches the clock
       port through tree buffers only, with the group's own clock gate
       allowed between. The group table names that net for each group and
       clock. At the top, where reg_clk reaches only the west end of the band,
       each group carries a clock tap of each clock, so that the tree ends
       beside every group.
     - The group table (``make spare-table``, in the hand-off) and the
       floorplan check's leaf item at both levels
   * - DR18
     - Leaving ``spare_*`` out by name alone goes on after a spare is used.
       A change that makes a spare flop a register but leaves its clock on
       the tie would be passed by flat timing, and sign-off takes a register
       with a constant clock pin as tied, so only equivalence would catch it,
       late.
     - moderate
     - A spare is left out only while it is unused: its clock pin and every
       input still on its own group's tie net.
     - Each check that leaves spares out, seen to fail once on a spare with
       one input taken off its tie
   * - DR19
     - The plan's fallback, "clock the spares if sign-off rejects an
       unclocked spare flop", could never be taken: sign-off's timing takes a
       constant clock pin as tied and drops constant pins from its
       unconstrained endpoints, and no tree exists when the groups are fixed.
     - not a fault
     - The fallback is dropped. Unused spare flops need no timing exception.
     - Sign-off's timing at both levels with the spares present
   * - DR20
     - The plan did not say how reach is measured. By straight-line distance,
       14 engine groups (0.7% of cell area) would do, below the 1% floor, and
       at a 20 um pitch removing an inner group still leaves its registers
       within reach of a neighbour, so a seeded failure that removes an inner
       group would pass.
     - not a fault
     - Reach is Manhattan distance, which a metal-only change routes: about
       27 engine groups and 16 in the hub band. The reach check's seeded
       failure removes an edge or corner group.
     - The floorplan check's reach figure and its seeded failure
   * - DR21
     - Routing the change's nets again in the ordinary way also moves their
       neighbours and the clock trunks, whatever the wire type. The nets from
       the distributor to the registers at the west end cross the band, and a
       detour of a few um on engine 3's branch would take it past the 10 ps
       bound from its -8.5 ps at 1.2. Sign-off's clock-tree keep compares
       cells, places and sinks, not wires, and no new cell may rebalance it.
     - serious
     - Only the change's nets are routed. A scratch session reads the edited
       DEF, turns every other net's wiring into special wiring, routes the
       changed nets and writes them out, and their wiring is spliced into the
       edited DEF. The rerouted nets are held at exactly the change's own
       list, and no clock net is rerouted but the leaves that gain a flop.
     - Sign-off's goal on ``nets_rerouted`` (75); ``make
       drop-flags-nets-check``, which compares every net's wiring with the
       base; the clock report and flat hold on the changed top
   * - DR22
     - "The routed 1.2 top" could be read as the routing step's output, which
       lacks the engines' balance buffers and the last repair of the
       post-route ECO stage. A change built on it would pass ``frozen``
       against itself and not sit on the released masks.
     - moderate
     - The change and its ``frozen`` table start from the final 1.2 top, the
       database after the post-route ECO stage from which the released GDS is
       streamed.
     - Sign-off's ``frozen`` against that database's DEF; the base rebuild
       check
   * - DR23
     - The own checks read the 1.2 top's files (the stitched netlist, its
       chain file and the final netlist), so scan shift would pass on the 1.2
       chains without ever shifting through the new flops, and flat timing,
       isolation and reset would judge the wrong netlist. Sign-off does not
       trace chains.
     - moderate
     - The change writes the changed top's netlist, DEF, extraction and chain
       file in a folder of its own, and every own check in ``make signoff``
       reads them from there and names them in its log.
     - Scan shift through every chain with the new lengths, which fails with
       the 1.2 chain file; each own check's log
   * - DR24
     - A clear by bits of ``CONTROL`` would force software to read and write
       ``engine_enable`` back. At power-down step 3 software writes enables
       0011, and a task that read 1111 and a drop flag before that writes
       its clear with 1111, enabling engines 2 and 3 again before
       ``pwr_iso_en`` rises.
     - moderate
     - The flags are write one to clear in ``STATUS`` itself, at 0x02, whose
       other bits stay read-only.
     - The new case: a clear during traffic with engines 2 and 3 powered down
       leaves ``CONTROL`` at 0011; sign-off's ``rtl`` and ``equiv``
   * - DR25
     - A check that the rebuilt 1.2 top gives the release's GDS has nothing
       to compare with, since no GDS is committed and only the LEF's and the
       final DEF's checksums are recorded. A check that cannot run fails, so
       ``make signoff`` could never pass.
     - moderate
     - The check compares the final DEF with the release's checksum
       (40078b280e0e) and the GDS, which the stream step writes without time
       stamps, with a checksum recorded once from a rebuild of 824796f and
       committed with the run that made it.
     - The base rebuild step of ``make signoff``, which also runs the check
       on a changed copy of each file and needs it to fail
   * - DR26
     - A separate configuration named as a variant of the top is bound to no
       locked limits file: the lock's limits item does not appear for it, and
       it passes with its include removed.
     - moderate
     - The change's limits are locked under its own name,
       ``wanaka_cabac_drop_flags.limits.toml`` (the top's, unchanged), and
       the configuration ``signoff/wanaka_cabac_drop_flags.toml`` includes
       them.
     - ``signoff run --only lock`` on that configuration, which lists the
       limits item
   * - DR27
     - The grade's plan sized only the engine's gap. Scaled to 1.0417 ns
       with the absolute port budgets and the 295.1 ps mean register
       arrival, release 1.3's figures take the top's worst path from +83.7
       to -124.6 ps, the coefficient bus inputs (view setup 272.5 ps) from
       +152.4 to -55.9 ps, the substream readies (208.4 ps) from +156.5 to
       -51.8 ps and the scan outputs in the functional modes from +116.2 to
       -8.8 ps. ``coef_valid`` enables about 650 gated flops along 127 um of
       pins, and no retiming inside reaches a pin path.
     - moderate
     - The specification's gap table holds every group at both periods, with
       the levers for the port paths (ungated banks on port enables, a
       buffer tree for the wide enable) and a named RTL fallback: pin
       registers without enable on ``coef_*`` and ``ssK_ready`` with one more
       entry behind them, which keeps the protocol.
     - The grade's placed and routed slack by path group (run record "960 MHz
       grade, first layouts"); sign-off's port budgets and slack for
       ``wanaka_cabac_960``
   * - DR28
     - The plan named the coder's range and low update as the only one-cycle
       loop. The context update, the packer's carry into outstanding bytes
       at ``RAW_BITS`` 64 and the intake's ``free_count`` (the engine's worst
       path at 1.0 and 1.1, a counter loaded every cycle) are loops too. At
       -129.6 ps no retiming helps any of them, ``RAW_BITS`` 32 misses both
       throughput bounds (38 and 45.8 cycles a group), and an engine RTL fixed
       for both grades left no fallback.
     - moderate
     - The four loops are listed with the physical levers (SLVT, sizing, each
       loop placed together). An RTL patch for either level is allowed after
       those, keeping the protocol, one bin and ``RAW_BITS`` raw bits a cycle
       and the one-cycle range and low update, with bench, mutants, coverage
       and equivalence on the patched sources.
     - The grade's placed and routed slack by loop (run record "960 MHz
       grade, first layouts"); sign-off of ``cabac_engine_960``
   * - DR29
     - Making the period a variable of shared constraint files would leave
       1.2 and 1.3 unguarded where no layout shows it. The released files
       bound the crossings and reset inputs with a literal 1,250 ps in every
       mode, shift included. Written as one period they become 10 ns in
       shift, while repair follows the functional bound, so the DEF, GDS and
       checksums stay the same and the handed-off shift constraints change
       unseen.
     - moderate
     - The grade has its own constraint files, whose crossing and reset
       bounds are one functional period (1,041.7 ps) in every mode. The
       800 MHz files stay as released.
     - ``signoff run --only lock`` on every configuration; the grade's
       ``sdc`` check; the rebuilt 1.2 top and 1.3 change against their
       recorded checksums in ``make signoff``
   * - DR30
     - The power sequence let VDD_SW go off 4 ``clk`` cycles after
       ``pwr_iso_en`` rose. Counted from the controller's edge, with 4.5 ns
       for the pin and the clamps bounded at 4.5 ns plus one period, that is
       4,167 ps against 5,542 ps at 960 MHz and 5,000 ps against 5,750 ps at
       800 MHz. In that window an unclamped output of engine 2 or 3 can make
       an always-on flop unknown. A multicycle of four cycles on the power
       inputs leaves the controller 4.47 ns at 800 MHz, not 4.5 ns.
     - moderate
     - The wait is stated from the controller's edge: at least 5 cycles at
       800 MHz and 6 at 960 MHz. The chip's multicycle on the power inputs is
       derived again for each grade from its views.
     - The interface specification's power sequence and the integration
       notes for both grades. No simulation times the wait, since the
       testbench and the isolation check are zero-delay and their clamps hold
       from the edge that raises ``pwr_iso_en``.
   * - DR31
     - The planned engine core of 57.216 um lies on neither the lane grid
       (multiples of 0.432 um) nor the site grid. The top floorplan rounds
       four such lanes up to whole sites and gets a 241.866 um die, which the
       outline check rejects, and the engine's width loop can never land on
       57.216 um.
     - serious
     - The lane is 57.024 um, 132 steps: engine core 57.024 x 139.86 um, die
       241.056 x 172.260 um, 41,524 um2 (87.0%). The next step gives
       42,150 um2. The specification's table is worked with these figures.
     - The derivative's floorplans at both levels; sign-off's
       ``die_area_um2`` goal; the floorplan check's aspect and die items
   * - DR32
     - The released engine spare grid loses its column at 38.58 um, which
       falls into the coefficient buffer's keep-out from 34.9 um in the
       narrower core, and its top row. The 18 groups left leave a register
       at (34, 138) um 24.0 um from a group, the worst site 29.7 um, and
       spares at about 0.99% of the cells.
     - serious
     - The derivative's grid is derived again under release 1.2's rule:
       12 by 20 um from (6, 12) um, 25 groups, no site farther than 18.1 um
       from a centre.
     - The floorplan check's spare reach and amount on the derivative's
       engine, placed (``make check-floorplan-compact``) and final
       (``make spare-check-compact``)
   * - DR33
     - The top's IR feed points live in one generated file that the 1.2
       top, the 1.3 change and the 1.4 grade include, and its make target
       writes that path from the current top. The derivative's VDD_SW bump
       moves to about 110 um, so generating its points would rewrite the
       released file, and the released levels' IR checks would read the
       wrong feed points with no checksum to notice.
     - moderate
     - The derivative has a feed-point file of its own, from its own placed
       DEF and bump map (``make power-sources-compact``). The released file
       is locked, and the make target refuses to write it.
     - ``signoff lock``; sign-off's ``ir`` check of every released level and
       of the derivative
   * - DR34
     - The rebuilt 1.4 grade should equal its release, but no checksums were
       recorded for it, only for the 1.2 base and the 1.3 change. The
       derivative changes scripts that the grade shares (lane rule, spares,
       floorplan check, make files), and a mistake there would go unseen.
     - moderate
     - The grade's final DEF and GDS checksums of both levels are recorded
       from a rebuild of c459dfb, before any shared script changed, and
       ``make signoff`` compares the rebuilt grade with them.
     - The grade's rebuild check in ``make signoff``, which passed on the
       rebuild of c459dfb and failed on a changed copy of each file
   * - DR35
     - With a wider lane ruled out by the area bound, three failed attempts
       would leave a derivative with routing violations, which fails
       sign-off at both levels and which no chip can take.
     - moderate
     - After three attempts the derivative falls back to the 57.456 um lane
       (42,150 um2, 88.35%), and the die-area goal stands in the pending list
       with that figure.
     - The run records of the attempts ("Compact derivative, first layouts"
       needed none beyond the first); sign-off at the fallback lane, had it
       been needed
