===================================
Four faults repaired, first layouts
===================================

Release 1.6 repairs four faults of function that the 800 MHz part, the 960 MHz grade and the
compact derivative all had, and lays out every level of every part again from the repaired
sources. This record covers the repairs, the bench's new checks, and the first layouts of all
six levels with their first sign-off runs, in the development build on 8 to 15 cores. The
layouts ran at commits 558410f to 7f21fbc (RTL and build), the port-buffer fix at 1e4cebf,
and the sign-off runs that found the faults below on the same layouts with the bench of
those commits.

The four faults
===============

Slice-initial contexts
   ``build_init_values`` in the model filled contexts 120 to 191 with 154, gave contexts 2 to 5
   (explicit_rdpcm) 139 at init type 0, where the standard has no value, and had the greater1
   entries of contexts 105, 107, 111 and 112 swapped between init types 1 and 2. The ROM and
   the cases are generated from that table, and the model's decoder reads it too, so the
   round trip could not show it. The table now holds the standard's values for 120 to 158,
   154 for the explicit_rdpcm contexts at init type 0 and the standard's greater1 entries.
   The ROM was generated again, and the cases generated from the corrected model equal the
   committed ones byte for byte. The model's self-test gained three rows worked out from the
   standard's values (0x7EF8, 0xC8A4, 0xE0FC), which fail on the old table.

``engine_idle`` with a word at the output
   ``STATUS`` took each engine's own idle flag, while the hub's output stage could still hold
   the row's last word and the distributor a record. The register block now reads an engine
   idle only when the distributor holds no record for it and its output stage is empty. The
   clock gates keep the engine's own flag, since the stage runs on the hub's clock.

An ignored CONTROL op before the save
   The binarizer raised its control request for every CONTROL job in phase 0, also for an
   ignored op, whose plan has no phase, and the context unit counted it as a ``CTU_END``.
   The request now needs the job's phase 0 to be present.

A record taken as ``pwr_sw_rst_n`` arrives
   A head record whose engine was in reset neither moved nor dropped, so it waited through
   the reset and entered the engine ahead of the next ``SLICE_START``. The input register now
   loses a held record (head or spare) for an enabled, unisolated engine in reset, without a
   count. A record for a disabled or isolated engine is still dropped and counted.

Tests
=====

The bench gained one check for every ``STATUS`` read and four plusargs (tb/README.rst,
"Checks by plusarg"), each run on a copy of the RTL with only its repair undone:

====================  ===============  ========================================================
Check                 Runs             On the unrepaired copy
====================  ===============  ========================================================
last words held       power, engines   "STATUS 0000000f reads engine 2 idle while the last word
                                       of its row 2 is still due on ss2"
ignored ops in the    mixed, stalls    "ss1 word 0: expected ... f2bd05be696d03d9, got ...
first two CTUs                         be321530ad7c33e3" (the reader's first word)
records taken across  resets           "ss2 probe row word 0 after a switched reset with a
a switched reset                       record for engine 2 taken at edge 3"
====================  ===============  ========================================================

On the RTL from before the repairs, with the regenerated cases, 11 of the 12 runs fail at the
first word of a substream (back_to_back codes on no corrected context). Without the new
plusargs, power, engines, resets, mixed and stalls all passed on the unrepaired copies of
faults 2 to 4, so the released bench could not see them.

Layouts
=======

Every level ran through the same scripts as its release. Slack is the flow's own, at SS for
setup and FF for hold, after the post-route ECO.

===================  ====================  ====================  ====================
Figure               800 MHz               960 MHz               compact
===================  ====================  ====================  ====================
engine placed        56.6%                 56.6%                 66.2%
top placed           50.6%                 50.6%                 58.2%
engine setup, hold   +58.7, +8.6 ps        +35.4, +15.6 ps       +21.3, +16.6 ps
top setup, hold      +149.7, +18.2 ps      +93.2, +14.7 ps       +144.1, +18.7 ps
engine ECO           nothing to fix        nothing to fix        nothing to fix
top ECO              7 cells added,        4 cells added         1 cell added (the
                     4 resized                                   engines' balance)
engines against the  -8.7 to +0.8 ps       -7.7 to +5.1 ps       -8.0 to +7.2 ps
hub, SS, flat
SLVT, all levels     1.9%                  3.1%                  1.2%
===================  ====================  ====================  ====================

Three things failed on the way, each fixed in the flow or the bench:

- The 800 MHz top's ECO stopped in the engines' clock balance (``invalid command name
  "NULL"``). The tree builder had put a root buffer between ``u_engine_2``'s clock gate and
  its clock pin, and the balance looked for the gate's ``CLK`` pin on that buffer. The chain
  now goes in front of whichever cell drives the engine's clock pin (9dbee82). No chain came
  nearer than the leads in the 800 MHz and 960 MHz tops, and the derivative's ``u_engine_2``
  got a ``BUFx12f`` of 19.3 ps against a lead of 12.1 ps. The table gives the flow's flat
  figures, with that buffer counted.
- The derivative's first top failed sign-off's ``port_buffers`` on ``pwr_sw_rst_n``.
  Placement's setup repair had replaced its port buffer with a buffer of its own, which the
  tree step's repair then removed (429 buffers removed there). Each repair step of the top now
  gives a bare port a ``BUFx4`` again and marks it dont_touch (1e4cebf). The derivative's top
  then came out with setup +144.1 ps and hold +18.7 ps, against +117.2 and +10.7 ps before.
  The 800 MHz and 960 MHz tops had no bare port, and their final DEFs are byte for byte the
  same with the fix.
- The 960 MHz engine's sign-off failed its bench in the engines run (and so coverage, mutants
  and gatesim): "no STATUS read fell between the first beats of the pairs led by engine 2".
  With the repaired idle, an engine reads busy from the cycle the bus takes its record, and
  step 9's sweep, which counted clk edges from an earlier reg_clk edge, moved the record
  against the read by 0 or 2 cycles at 960 MHz and stepped over the one cycle in which the
  pair differs. The sweep now counts from the reg_clk edge that samples the read (9b21ae9),
  and every leader is seen busy once at both periods in both simulators.

The floorplan check's corner fault also stopped failing on the new 800 MHz engine: the group
nearest the first corner served no register that another group could not reach (19.66 um).
The fault now takes, of the groups nearest the four corners, the one whose loss leaves a
register farthest away (spare_g03, 22.95 um), and fails the reach as it should.

First sign-off runs
===================

On these layouts, before the bench's last change:

- ``cabac_engine`` and ``cabac_engine_compact`` passed every check but the record, whose power
  figures moved with the repaired RTL (8.02 mW against 7.84 recorded for the 800 MHz engine).
- The 800 MHz engine's hold at FF is +0.7 ps in sign-off, on ``grp_data`` inputs into the
  coefficient buffer, against the port budget that counts the input from the tree's mean
  arrival. Flat, with the hub's serializer driving those inputs, the same paths keep 18.1 ps
  at the top.
- The tops passed every layout and timing check that ran (``--only`` without the bench and the
  levels): 800 MHz setup +129.6 ps and hold +17.6 ps, 35.36 mW; 960 MHz +99.8 and +14.3 ps.

Not checked here: gate-level runs of the new bench checks outside sign-off's ``gatesim``,
seeds other than 1 in the bench authors' own runs, and the netlists of the unrepaired copies.
