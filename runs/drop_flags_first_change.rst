=================================
Drop flags, first routed change
=================================

Release 1.3 adds a sticky drop flag for each engine to ``STATUS``, made in the metal layers
alone on the final 1.2 top. This record covers the first routed change and the attempts
that shaped the scripts, up to the development sign-off run on the layout of commit
938d10f (SIGNOFF PASS, 31 checks, figures recorded in ``runs/signoff.csv``).
The release run is in run record "Release 1.3".

The change
==========

The RTL patch adds ``drop_counted[3:0]`` from the distributor, the flags and their clear in
``cabac_registers`` and the flags in the read data of ``STATUS``. Synthesized by the top's
own script it gives 10,283 cells, against 10,403 for the 1.2 RTL; sign-off's ``equiv``
compares the changed layout with that netlist and ``rtl`` with the patched RTL, and both
passed on the first routed change.

The layout change is a netlist edit on the final 1.2 top in 34 spares of hub groups 0 to 3
(integration notes, "Drop flags in metal only"), found by register, pin and port names. The
only signal that the base has no net for is the write to ``STATUS``, so the address decode
of 0x02 is built from the bridge's address registers in three AO32s, an AND2 and an
inverter. Each flag uses the counter's clock gate enable, which is the drop of that engine
or the clk reset, and the reset itself, so a flag sets on exactly the counted drops:

========================  ============================================================
Net on a spare's input    Found as
========================  ============================================================
address, write, data      the inverted outputs of ``u_register_bridge.hold_addr[*]``,
                          ``hold_write`` and ``hold_wdata[14:11]``
access strobe             the enable of the clock gate of ``u_registers.read_data[11]``
drop of engine k          the enable of the clock gate of
                          ``u_distributor.gen_engine[k].dropped[0]``
clk reset                 the nearest buffered copy of
                          ``u_power_control.u_reset_sync.second_stage``'s output
old read data             the D pin of ``u_registers.read_data[11 + k]``, which moves to
                          the group's AO21
scan enable               the nearest buffered copy of port ``scan_en``
clock                     the group table's ungated ``clk`` leaf
scan hop                  the hub ``clk`` chain hop that the flop lengthens least
========================  ============================================================

The 75 changed nets (34 new, 41 that gained or lost pins, the four groups' ties and four
clock leaves among them) were routed in a scratch session with every other net held as
special wiring: 17,069 nets and 356,152 shapes held, 2 s of global and detailed routing, no
violation. The wiring of the 75 nets was spliced into the edited DEF.

Attempts
========

1. First routed change, commit 1dfc2ef. The change met timing at SS and FF on its own
   extraction, and sign-off's ``equiv``, ``rtl``, ``structure`` and ``crossings`` passed.
   Two faults: ``frozen`` could not read the start database (sign-off's router reads an
   older schema than the flow writes), and the new shift hop of group 3 had 3.8 ps of hold
   at FF, group 2's 12.8 ps, against the 1.2 top's worst of 18.0 ps::

      Startpoint: u_distributor.gen_engine[0].record[263]$_DFFE_PP_
      Endpoint: spare_g03_dff0 (rising edge-triggered flip-flop clocked by clk)
                                              0.0038   slack (MET)

   Fix: ``frozen`` starts from the DEF written with the final 1.2 database, and the hops
   of groups 2 and 3 pass the group's ``BUFx4`` (two more spares, 75 nets).
2. ``frozen`` then failed M1 with 73 changes, each a V1 via (``VIA12 new at ...``) on a
   cell pin. Every connection to a cell pin in this kit lands a V1 via on the pin's M1, and
   the via has an 18 by 22 nm M1 rectangle, which sign-off counts as an M1 change. The own
   mask comparison (``scripts/mask_compare.py``) flattens each layer with the cells in
   windows around every difference: the M1 mask is unchanged (XOR 0 um2), while 379 V1 cuts
   are new. The frozen table's except list names the nets whose V1 vias moved, with that
   reason, and is written from the layouts by ``scripts/frozen_except.py``. The first list
   named all 75 nets, and sign-off failed the two whose vias stayed in place (a via kept in
   place counts as no change even when its net changes), so the list is computed from the
   via geometry of both DEFs.
3. The DEF written again from a database read from the spliced DEF lost the regular entry
   of VSS, which lists the spares' supply pins, so 76 nets differed from the base. The
   spliced DEF is now the final DEF, and the database is only read from it. The floorplan
   check on that database also lacked the base's core area and routing layers, which a DEF
   does not carry, and its layer item had never met a routed database; the edit now writes
   both for the finishing session, and the layer item walks wire shapes.

Development sign-off
====================

The last lines of sign-off of the change::

   figures: bench_group_cycles=34 ... synth_cells=10283 die_area_um2=47709 ... cell_area_um2=2461.9
            wire_length_um=1.7534e+05 power_mw=34.713 ... setup_slack_ns=0.083666 hold_slack_ns=0.018185
   SIGNOFF PASS wanaka_cabac_drop_flags: 31 passed; not applicable: antenna, rebuilt, record

``frozen`` passed 15 of 15 (clock tree with the four flops excepted, M1 with the 73 nets),
the goals 10 of 10 (cells added, removed, moved and resized 0, rerouted nets 75, power
34.71 mW), and the five faults each failed the new case.

1.2 against 1.3
===============

Both columns from sign-off of the top (the 1.2 release run of 824796f and this run) and the
own checks on the changed top, run on this build with sign-off's extraction of the change.

====================================  ======================  ======================
Figure                                Release 1.2             Drop flags change
====================================  ======================  ======================
spares used, hub                      none                    34 in groups 0 to 3:
                                                              4 SDFH, 4 AO32, 4 AO22,
                                                              4 AOI21, 4 AO21,
                                                              4 NAND2, 6 INV, 2 AND2,
                                                              2 BUFx4
spares used by group                  --                      9 in group 0, 9 in 1, 8 in
                                                              2, 8 in 3 (each: SDFH,
                                                              NAND2, AOI21, AO22, AO21,
                                                              INV, AO32; groups 0 and 1
                                                              also AND2 and INV, groups 2
                                                              and 3 BUFx4)
nets rerouted                         --                      75, four clock leaves
wire                                  174,584 um              175,336 um (+752: M2 +81,
                                                              M3 +80, M4 +428, M5 +57,
                                                              M6 +113, M7 -5)
top setup, SS and FF                  +83.7, +264.3 ps        +83.7, +264.0 ps
top hold, SS and FF                   +54.8, +18.0 ps         +55.2, +18.2 ps
flat setup, SS and FF                 +78.7 ps, not recorded  +78.7, +261.6 ps
flat hold, SS and FF                  +47.3, +17.5 ps         +47.3, +17.5 ps
engines against the hub, SS           -8.5 to +5.1 ps         -8.7 to +5.0 ps
worst path through the change, flat   --                      setup +146.2 ps at SS
                                                              (``pwr_iso_en`` to
                                                              ``read_data[13]``), hold
                                                              +24.1 ps at FF (the hop
                                                              out of ``spare_g01_dff0``)
power, block (TT, workload)           34.705 mW               34.713 mW
static IR drop, top VDD               0.489%                  0.489%
chains 9 and 10                       1,010 and 1,011 flops   1,012 and 1,013 flops
unused spare flops, hub               32                      28, every register within
                                                              18.31 um of one
====================================  ======================  ======================
