==========
Known gaps
==========

These are the known limits of the Wanaka-CABAC block, its flow and its checks that stay
open, with what was run and what was not.

- The new case assumes that a ``CONTROL`` and a ``STATUS`` write started on the same edge
  land in the same cycle, and that a drop is counted in the cycle that decides it. A design
  that counted a cycle later would fail the bench, not pass it. The case does not aim a
  ``STATUS`` read at the cycle a flag is set, a drop while ``pwr_sw_rst_n`` is low, or a
  drop within three cycles of ``pwr_iso_en`` rising, and the five faults are all in the flag
  register, none in the distributor's drop path.
- The bench's README does not describe ``+then``; the notes "Drop flags" beside the
  patches do.
- Dynamic voltage drop is not analysed. Sign-off's drop analysis is static, and the kit's
  decoupling cells have no Liberty view, so neither their leakage nor their capacitance
  could be counted; the fillers are plain fillers as before.
- The scan stitch stops on a used spare flop whose clock is still tied, since it cannot find
  the flop's clock; that was reasoned from the script and not run on a bad copy.
- Each tie of a group holds 40 pins (44 at the top), which repair reports and leaves alone
  (``dont_touch``); the ties' nets are constant, so nothing is timed on them.
- Hub registers whose enable passes ``pwr_iso_en`` (the record serializers and output
  stages of engines 2 and 3) keep their hold multiplexers: the enable lies on a path with a
  max-delay exception, on which synthesis puts no gate. A structural count finds 1,233 hub
  registers that hold without a gate, against 471 that synthesis reports as left out; the
  rest are hold paths that synthesis does not read as enables. They cost the hub some
  0.5 mW on the workload.
- The clock tree draws about what it did at 1.0 (1.87 against 1.91 mW an engine), since the
  tree builder puts buffers under the large gated banks. Gates nearer the root of each bank
  could save more, and were not tried, since both goals are met.
- The banks were chosen from the workload alone, and the saving counted 1.4 uW a gate; the
  gates drew 0.52 uW each in the layout.
- DR15 says that a register-by-register proof needs the gating hints. The project's proof
  runs with registers free and passed on the gated engine with and without the hints, so
  the hints were not shown to be needed there.
- Mutant 90 of the top's draw, the scan's index clear at a header, survived the runs of
  releases 1.3 and 1.4 and is equivalent by our reasoning. It leaves ``next_index`` unchanged
  for a SYNTAX or CONTROL entry and clears it at a header. The binarizer reads ``rec_index`` only for GROUP records,
  and a header takes it from ``head_fields``, so a stale index on the other kinds is never
  used. A header can start while the next register still holds a record, but ``tu_active``
  falls only once the TU's group 0 has started, so the only group that can wait there is
  group 0, whose index is already 0. Every later group sets ``next_index`` when it starts.
  Release 1.6's sign-off sets it aside by its own rule and draws another.
- The release run's draw of the 800 MHz top has one surviving control mutant: in engine 2's
  packer, the short-lead branch no longer clears ``batch_run`` (mutant 103). It is not
  equivalent: a settled batch with a run of 0xFF bytes that spills past one word then gets
  extra fill bytes. None of sign-off's twelve runs reaches that on engine 2. The case
  carry_runs does on every engine and fails on the mutant (in both simulators, on scratch
  copies), and CI runs it, but it is not among sign-off's twelve runs, so sign-off's draw
  still counts the mutant as a survivor.
- The corners case's packer seeds were chosen to leave a held byte and a 0xFF byte when the
  first aligned chunk arrives. With the regenerated cases no batch of the corners run has a
  run of 0xFF bytes, so it no longer reaches that state; carry_runs does.
- Four mutants of the engine's own draw survive, each equivalent by our reasoning, which was
  checked in scratch copies and not in the repository. The bit-0 copy of ``two_step`` in the
  code unit is 0 in both designs, since ``rice + 1`` is at least 1 either way. The second
  level select never picks a base-3 position, because the greater2 coefficient is the
  highest bit left in the remaining map whenever it has a remaining level, and the first
  pick takes it. In the packer, ``run_base`` is nonzero only while a byte is held, so its
  term in ``settle_valid`` is already covered by ``held_valid``. Lane 3 of ``lane_open``
  matters only for an unsettled entry of four whole bytes, which needs an aligned bypass
  chunk, and after one the coder always marks the entry settled.
- The intake's idle mutant, held equivalent until commit 88d413c, was not: an engine read
  idle in ``STATUS`` for about three cycles while a record entered. The engines case now
  fails it by comparing two engines given one record a cycle apart, so the same fault in all
  four engines at once would still pass.
- The bench judges ``engine_idle`` only where the ports prove an engine busy: a row whose
  ``ROW_END`` was taken more than three cycles before a read and whose last word has not come
  out, or a save between its row's last word and its reader's ``ROW_START``. It cannot see
  how long an engine holds a record, so the three-cycle fall after a record is checked only
  by the idle pairs of step 9, and that check compares two engines, so a delay that all four
  engines share still passes it. A row that has begun but whose ``ROW_END`` has not been
  taken is not judged, and an engine's return to idle only where the bench waits for it.
  That a save is written before its row's last word comes out, and that an engine reads idle
  within 16 cycles of its held last word being taken, are assumptions of the bench, not
  figures of the specification.
- Step 9 assumes that the block samples ``STATUS`` a fixed number of ``clk`` cycles after the
  ``reg_clk`` edge that samples the request. That holds for the RTL in both simulators; its
  offsets cover -14 to +9 cycles around that edge.
- The switched-reset series (``+switched_takes``) drives ``coef_valid`` and ``pwr_sw_rst_n``
  at the falling ``clk`` edge, so that a record is taken at a chosen edge. That is fine in
  the zero-delay runs, on the RTL and in sign-off's gate-level runs, but later than the input
  budget allows, so it would not hold in a timed simulation. Its probe row needs a case that
  opens with engine 0 on ``SLICE_START`` and a row without a save.
- two_consumers finds the collision of two wavefront requests from the ports. It assumes a
  slice start and a row load take under 2,000 cycles, a figure of the bench and not of the
  specification; the case leaves 6,526 cycles of margin.
- The SRAM fault of the power run is a stuck bit in each named SRAM's top word, which no
  record or save uses, so only BIST sees it. Address and write-enable faults are not
  modelled.
- The bench cannot give engines 2 and 3 a random state before power-up. The four-state
  isolation simulation drives every output of engines 2 and 3 unknown on the final netlist
  and passes; the bench itself still starts them from reset.
- Sign-off's DRC runs its deck on a drawn sample of windows: 36 of the engine's 112 and 99
  of the top's 494, with the SRAMs as black boxes by their LEF. Other windows were not
  checked. The top's IR check counts each engine by its own sign-off run's power (7.97 mW
  at 1.1).
- The 800 MHz engine keeps only +0.7 ps of hold at FF in its own sign-off, on the
  ``grp_data`` inputs into the coefficient buffer, where the port budget counts the input
  from the tree's mean arrival with no delay. The flow's repair, on its own extraction, saw
  +8.6 ps there. At the top the hub's serializer drives those inputs, and flat timing gives
  the same paths 18.1 ps. The other engines keep +12.1 ps (960 MHz) and +17.6 ps (compact).
- The post-route ECO balances the engines' clock branches in one pass, by flat timing of the
  routed levels on the flow's own extraction, and times each change at the engine's clock pin
  before any wire is routed again. The rerouted nets then move every branch that shares them:
  in the compact derivative the registers of ``u_engine_3``, whose branch the ECO left as it
  was, came out 11.1 ps later than before the ECO, and the hub's 4.0 ps later. Sign-off's extraction also reads the engines about
  2 ps further ahead of the hub than the flow's. The final clock reports stand within the
  specification's 10 ps, the derivative's with the least room (-7.3 to +4.1 ps); no second
  pass checks the ECO's result before sign-off.
- The top's Liberty views cannot carry path exceptions. They give the asynchronous resets no
  arc, which is what the block asks of the chip, but time ``pwr_iso_en`` and
  ``pwr_sw_rst_n`` as ordinary ``clk`` inputs, which is tighter than the block's bounds
  (5.75 ns and 5.0 ns at 800 MHz, 5.54 ns and 5.0 ns at 960 MHz). The views ask 0.39 ns
  (800 MHz), 0.35 ns (960 MHz) and 0.47 ns (compact) before the edge at SS. The integration notes tell the chip to time them with a
  multicycle of five cycles at either grade. Every other port of the views matches the
  block within 2 ps.
- No simulation times the power sequence's wait before VDD_SW goes off: the testbench and
  the isolation check are zero-delay, and their clamps hold from the edge that raises
  ``pwr_iso_en``. The wait of 5 or 6 cycles rests on the constraints' bound.
- The grade's plan estimated every group from release 1.3's slack, and the first placement
  met them all, so the plan's levers (loop placement, own trees for the wide enables,
  ungated port banks) and its RTL fallbacks were not tried. The grade's worst paths keep
  43 ps (engine) and 49 ps (top) at SS.
- The grade's SRAM power is the 800 MHz figures scaled by the clock, as the limits state;
  their views are the same typical-only stand-ins.
- The release run of 1.4 (c459dfb) ran no ``[[fault]]`` on the grade. Release 1.3's five
  faults of the flags were added to the grade's configuration after it (d48c274), and
  ``signoff run signoff/wanaka_cabac_960.toml --only faults`` there caught all five by the
  bench at 1.0417 ns; the next full run of the grade's sign-off carries them.
- The grade's bench patch counts the drop flags races from the reg_clk edge that samples
  the request. That the block samples it on the edge after the one that raises ``reg_req``
  is an assumption of the bench, as the same-cycle assumptions above are.
- After reset, 2,807 of the top's 3,152 flops stay unknown until data reaches them: they
  have no reset by design, and the reset check holds only the control outputs known.
- The initValue table and the context rules are typed in from the standard. The model's own
  decoder reads the same table, so it cannot catch a wrong entry; the model's self-test holds
  three rows worked out by hand from the standard's values, one each for contexts 122, 105
  and 3. Nothing here was compared with another decoder or with conformance streams.
- The equivalence proof holds with the reference's x values as don't care (array reads
  past their end); a register-by-register proof with x free ended with no answer.
- The ECO's repair path has run only on deliberately broken copies of the engine and the
  top. On the design itself it found nothing to fix at the engines; at the tops, where it
  runs for the engines' clock branches, its repair steps added 7, 6 and 1 cells (800 MHz,
  960 MHz, compact) with no miss to mend.
- The compact derivative's congestion picture is drawn from OpenROAD's own global route of
  the engine after the tree, which spreads its wires over the layers differently from the
  flow's router. The flow's router reports only its usage by layer and the tightest tile.
- The count of hold buffers in front of the derivative's SRAM inputs follows only unbroken
  chains of hold buffers from each input; a hold buffer that also drives other loads further
  up is not counted.
- The derivative's VDD_SW drop (0.740% in the development sign-off) is the highest of any
  part, since the bump over E2 now stands near the lane's east edge. It is under the top's
  1.8%, and dynamic drop is not analysed (above).
- The floorplan check's area bound never fails alone on a bad copy, because the outline rule
  gives the largest die within the bound, so a die above the bound is also off the outline.
  The aspect item likewise fails only with the die item.
