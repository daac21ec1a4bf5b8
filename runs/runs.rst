====
Runs
====

Each row is a run that decided something, with the commit it ran on. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps of setup uncertainty, at global placement
with ideal clocks unless the stage says otherwise. Overflow and DRC columns stay empty until
a run reaches global and detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 18 10 14 9 9 9 8 8 15

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - first synthesis: engine, RAW_BITS 32
     - ee01a54
     - synthesis
     -
     -
     -
     -
     -
     - 29,904 cells
   * - first synthesis: engine, RAW_BITS 64
     - 623b86d
     - synthesis
     -
     -
     -
     -
     -
     - 33,084 cells
   * - first placement: engine
     - 623b86d
     - global placement
     - +101
     - 0
     - -7.8
     -
     -
     - die 71.7 x 184.4 um
   * - first placement: top
     - 623b86d
     - global placement
     - +58
     - 0
     - +18.5
     -
     -
     - die 291.2 x 208.2 um
   * - area reduction: engine
     - 4dc0274
     - global placement
     - +82
     - 0
     - -6.2
     -
     -
     - 26,205 cells, die 63.9 x 162.3 um
   * - area reduction: top
     - 4dc0274
     - global placement
     - -16
     - -47
     - +18.1
     -
     -
     - die 260.1 x 185.8 um
   * - both levels placed: engine
     - 10220e9
     - global placement
     - +95.1
     - 0
     - -7.5
     -
     -
     - 26,092 cells, die 63.5 x 160.7 um
   * - both levels placed: top
     - 10220e9
     - global placement
     - +63.9
     - 0
     - +18.0
     -
     -
     - 12,433 hub cells, die 258.3 x 184.7 um
   * - engine sign-off
     - 0128df5
     - SIGNOFF PASS
     - +36.6
     - 0
     - +17.5
     - 0
     - 0
     - 26,062 cells, 4,137 um2
   * - top's first route
     - 08b1c01
     - detailed route, open
     - -31 (global route)
     - -48
     - +12 (FF)
     - 0
     - 1,114
     - die 258.3 x 184.7 um
   * - top routed, 21.6 um band
     - 3e2efc3
     - detailed route, extracted
     - +95.1
     - 0
     - +57.4
     - 0
     - 0
     - 258.3 x 184.7 um, band 21.6 um
   * - engine sign-off, shorter lane
     - ebd4055
     - SIGNOFF PASS
     - +34.3
     - 0
     - +18.6
     - 0
     - 0
     - 26,064 cells, 63.5 x 154.4 um
   * - top sign-off
     - e994074
     - SIGNOFF PASS
     - +97.2
     - 0
     - +18.3
     - 0
     - 0
     - 12,506 hub cells, 116,750 in all
   * - both levels signed off again, GDS without timestamps
     - d40e8a3
     - SIGNOFF PASS
     - +34.3, +97.2
     - 0
     - +18.6, +18.3
     - 0
     - 0
     - engine, then top
   * - flat timing and clock report before the balance
     - d40e8a3
     - own checks
     - +51.9 flat
     - 0
     - +3.1 flat
     -
     -
     - engines 21.7 to 38.8 ps ahead of the hub, check fails
   * - ECO with the engines' clock balance, scratch build
     - 930a5f3
     - detailed route, extracted
     - +41.5 flat
     - 0
     - +19.1 flat
     - 0
     - 0
     - engines -4.2 to +4.4 ps from the hub (flow extraction)
   * - one clean make signoff
     - 88d413c
     - SIGNOFF PASS
     - +34.3, +93.1
     - 0
     - +18.6, +18.3
     - 0
     - 0
     - outline goal met; flat +34.3 / +17.3; engines within 6.0 ps
   * - release 1.0: make signoff under the release bars, make handoff
     - 6cf24ef
     - SIGNOFF PASS
     - +34.3, +93.1
     - 0
     - +18.6, +18.3
     - 0
     - 0
     - same GDS as 88d413c; 22 of 22 hand-off checks
   * - register clock gating measured: every enable gated, workload on the netlists
     - b0fb395
     - synthesis
     -
     -
     -
     -
     -
     - 601 and 272 gates; 21,180 and 10,387 cells
   * - first gated layout: the lane rule shrank the outline
     - d0b1c49
     - top floorplan
     -
     -
     -
     -
     -
     - die 251.4 x 179.8 um against the frozen 258.3 x 184.7
   * - gated engine: SRAM clocks hung behind register gates
     - d0b1c49
     - engine sign-off, FAIL
     - +42.2
     - 0
     - +14.3
     - 0
     - 0
     - equiv and the bench on the final netlist fail
   * - gated design: make signoff, recorded
     - 80ccc72
     - SIGNOFF PASS
     - +56.5, +96.5
     - 0
     - +15.6, +17.6
     - 0
     - 0
     - 7.97 and 35.15 mW; 21,132 and 10,431 cells
   * - release 1.1, first run: make signoff under the release bars, make handoff
     - 4117e6e
     - SIGNOFF PASS
     - +56.5, +96.5
     - 0
     - +15.6, +17.6
     - 0
     - 0
     - 35.15 mW; hand-off 23 of 23 checks, LEF as 1.0
   * - flat timing in shift counts its registers, on the release's layout
     - a956a29
     - flat timing
     - +56.5, +95.2
     - 0
     - +15.5, +17.6
     - 0
     -
     - all registers timed; 3,895 of 4,918 engine registers untimed before
   * - release 1.1: make signoff under the release bars, make handoff
     - 090f5b9
     - SIGNOFF PASS
     - +56.5, +96.5
     - 0
     - +15.6, +17.6
     - 0
     - 0
     - same GDS and figures as 4117e6e; every register timed flat; hand-off 23 of 23
   * - spare groups, first layouts: both levels signed off but the top's wire length against 1.1's record
     - c6216bd
     - SIGNOFF PASS (engine), FAIL (top, record)
     - +78.7, +84.6
     - 0
     - +12.5, +18.6
     - 0
     - 0
     - 7.84 and 34.58 mW; 27 and 15 groups
   * - spare groups step past taps, 16 in the hub band
     - 3fea568
     - route and ECO
     - +67.5, +75.1
     - 0
     - +18.0, +18.5
     - 0
     -
     - reach 17.90 and 18.44 um; 1.48% and 1.45% of cell area
   * - development run of 1.2's layouts: make signoff, figures recorded
     - 2f59072
     - SIGNOFF PASS
     - +78.7, +83.7
     - 0
     - +12.5, +18.0
     - 0
     - 0
     - 7.84 and 34.71 mW; runs/signoff.csv recorded
   * - release 1.2, first run: stopped when the hand-off's extraction check failed on open spare outputs
     - 0ed789c
     - flow
     -
     -
     -
     -
     -
     - stopped after 12 minutes; fixed in 824796f
   * - release 1.2: make signoff under the release bars, make handoff
     - 824796f
     - SIGNOFF PASS
     - +78.7, +83.7
     - 0
     - +12.5, +18.0
     - 0
     - 0
     - 34.71 mW; spares 17.90 and 18.44 um reach; hand-off 24 of 24
   * - drop flags, first routed change: equiv and rtl pass; frozen cannot read the start
       database; new shift hop 3.8 ps of hold at FF
     - 1dfc2ef
     - sign-off, own extraction
     - +83.7
     - 0
     - +3.8
     - 0
     - 0
     - 32 spares, 73 nets rerouted
   * - drop flags, hops buffered: frozen fails M1 on 73 new V1 vias; M1 mask unchanged
     - 2f3b653
     - sign-off
     - +83.7
     - 0
     - +18.2
     - 0
     - 0
     - 34 spares, 75 nets rerouted
   * - drop flags, development sign-off with --record
     - 938d10f
     - SIGNOFF PASS
     - +83.7
     - 0
     - +18.2
     - 0
     - 0
     - 34.71 mW; 31 checks; flat +78.7, +17.5 ps
   * - release 1.3: make signoff under the release bars (engine, 1.2 top, change), make handoff
     - 8b685f5
     - SIGNOFF PASS
     - +78.7, +83.7
     - 0
     - +12.5, +18.2
     - 0
     - 0
     - 34.71 mW; 25 of 25 steps; hand-off 25 of 25
   * - 960 MHz grade, first placement of both levels (ideal clocks, setup repair at
       placement)
     - 85befc2
     - global placement
     - +39.6, +99.3
     - 0
     - -8.5, -8.4
     -
     -
     - engine 56.5% placed; SLVT 5.7%
   * - 960 MHz grade, routed and after the ECO (flow's extraction)
     - 85befc2
     - post-route ECO
     - +34.9, +48.3
     - 0
     - +16.5, +17.8
     - 0
     - 0
     - engine 2 10.7 ps ahead of the hub before the balance
   * - 960 MHz grade, first sign-off: engine passes but record; top fails the drop flags
       case's races (bench, coverage, gatesim, mutants) and levels
     - 85befc2
     - sign-off
     - +43.3, +48.9
     - 0
     - +15.2, +17.5
     - 0
     - 0
     - block 3.83 mW (hub alone, engine run not found)
   * - 960 MHz grade, development sign-off with --record (bench patch, macro report)
     - 0b571c4
     - SIGNOFF PASS
     - +43.3, +48.9
     - 0
     - +15.2, +17.5
     - 0
     - 0
     - 9.62 and 42.33 mW; flat +43.3, +15.3 ps; engines -8.6 to -1.1 ps
   * - release 1.4: make signoff under the release bars (800 MHz engine, 1.2 top, change, and
       both grade levels), make handoff and make handoff-960
     - c459dfb
     - SIGNOFF PASS
     - +43.3, +48.9
     - 0
     - +15.2, +17.5
     - 0
     - 0
     - 9.62 and 42.33 mW; 43 of 43 steps; hand-offs 25 of 25 and 24 of 24
   * - compact derivative, first layouts: both levels from synthesis to GDS at the 57.024 um
       lane (die 241.056 x 172.260 um)
     - e865017
     - post-route ECO
     - +38.5, +73.9
     - 0
     - +18.3, +18.7
     - 0
     - 0
     - 66.0% and 58.1% placed; 41,524 um2
   * - compact derivative, development sign-off with --record
     - 64d4ae7
     - SIGNOFF PASS
     - +50.6, +74.2
     - 0
     - +17.5, +18.3
     - 0
     - 0
     - 7.86 and 34.89 mW; flat +50.6, +17.5 ps; engines -7.6 to +0.7 ps
   * - release 1.5: make signoff under the release bars (800 MHz engine, 1.2 top, change,
       both grade levels and both derivative levels), make handoff, handoff-960 and
       handoff-compact
     - 64d4ae7
     - SIGNOFF PASS
     - +50.6, +74.2
     - 0
     - +17.5, +18.3
     - 0
     - 0
     - 7.86 and 34.89 mW; 41,524 um2; 62 of 62 steps in 132 minutes; hand-offs 25, 24 and 24
       of as many checks
   * - four faults repaired, first layouts: all six levels from synthesis to GDS on the
       repaired sources (800 MHz, 960 MHz, compact)
     - 7f21fbc
     - post-route ECO
     - +58.7, +149.7; +35.4, +93.2; +21.3, +117.2
     - 0
     - +8.6, +18.2; +15.6, +14.7; +16.6, +10.7
     - 0
     - 0
     - the 800 MHz top's ECO stopped in the clock balance (root buffer in front of an engine),
       fixed at 9dbee82; the derivative's top lost pwr_sw_rst_n's port buffer
   * - derivative's top again with the port buffers kept through repair
     - 1e4cebf
     - post-route ECO
     - +21.3, +144.1
     - 0
     - +16.6, +18.7
     - 0
     - 0
     - the 800 MHz and 960 MHz tops byte for byte as before
   * - first sign-off runs of the new layouts (engines whole, tops without bench and levels)
     - 1e4cebf
     - SIGNOFF FAIL
     - +72.2, +129.6; +42.7, +99.8; +30.4, --
     - 0
     - +0.7, +17.6; +12.1, +14.3; +17.6, --
     - 0
     - 0
     - record only at the 800 MHz and compact engines; the 960 MHz engine's bench failed in
       step 9 at 1.0417 ns, fixed at 9b21ae9
   * - release 1.6, development sign-off with --record of all six levels, and own checks
     - 3e55926
     - SIGNOFF PASS
     - +72.2, +129.6; +42.7, +99.8; +30.4, +140.2
     - 0
     - +0.7, +17.6; +12.1, +14.3; +17.6, +17.2
     - 0
     - 0
     - 35.35, 41.53 and 34.69 mW; the clock report fails in the 800 MHz part (u_engine_2
       10.8 ps ahead) and the derivative (u_engine_0 10.1 ps ahead)
   * - release 1.6: make signoff under the release bars from a clean checkout, stopped after
       the 800 MHz levels and finished by a script with the same commands
     - 3e55926
     - SIGNOFF PASS
     - as the development sign-off
     - 0
     - as the development sign-off
     - 0
     - 0
     - all six levels byte for byte the development build's; make handoff 24 of 24
   * - tops again with the engines' clock branches balanced by the drivers' masters;
       development sign-off with --record of the three tops
     - 05de147
     - SIGNOFF PASS
     - +130.0; +98.6; +137.5
     - 0
     - +17.6; +13.5; +17.2
     - 0
     - 0
     - engines against the hub -2.5 to +3.0, -1.8 to +6.1 and -7.3 to +4.1 ps at SS; clock
       report passes in every part
   * - release 1.6, balanced tops: the steps of make signoff under the release bars from a
       clean checkout, the three parts side by side
     - 4b5a0de
     - SIGNOFF PASS
     - as the development sign-off
     - 0
     - as the development sign-off
     - 0
     - 0
     - all six levels byte for byte the development build's

The records in this folder tell the cause and fix behind each group of rows: "First
synthesis and the choice of RAW_BITS", "First placement of both levels and drop estimate",
"Engine area reduction", "Both levels placed at full size", "Engine partition signed
off", "Top's first route, open", "Top routed and signed off", "Hold margin at the
boundary and the ECO", "Release 1.0", "Register clock gating, measured", "Register clock
gating, first layouts", "Release 1.1", "Spare cells, first layouts", "Release 1.2", "Drop flags, first routed change",
"Release 1.3", "960 MHz grade, first layouts", "Release 1.4", "Compact derivative, first layouts", "Release 1.5", "Four faults repaired, first layouts"
"Release 1.6" and "Release 1.6, balanced tops". ``signoff.csv`` holds the figures of the last recorded sign-off run of each level.
