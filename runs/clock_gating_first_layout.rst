=====================================
Register clock gating, first layouts
=====================================

The banks chosen in the run record "Register clock gating, measured" went through
synthesis and layout of both levels at commits b316aab to 80ccc72. Three attempts were
needed before the engine signed off. The figures below are from the development run
``make signoff`` at 80ccc72 (``build/signoff_run.tsv``), whose figures ``runs/signoff.csv``
now holds.

Synthesis
=========

With the flow's ungated lists, synthesis put 591 gates on 3,883 register bits in the
engine and 264 gates on 1,783 bits in the hub. Every gate drives its registers directly,
seven at most, and each context of the context set has its own.

========================  ==============  ==============
Figure                    Release 1.0     Gated
========================  ==============  ==============
engine cells              26,064          21,132
engine cell area          5,040 um2       4,711 um2
engine gates              3 (RTL)         3 + 591
hub cells                 12,506          10,480
hub gates                 4 (RTL)         4 + 264
========================  ==============  ==============

The cell counts are sign-off's ``synth_cells`` for the engine and synthesis's own count for
the hub; the areas are synthesis's estimates.

The project's proof of the placed engine (``make equiv-engine``) passed on the first gated
engine netlist before anything landed, in 23 s. It also passed with ``clock_gates:
as_enables`` taken out of the job, because the proof runs with the registers free rather
than paired one by one, so the hint is not what makes it succeed here.

First attempt: the outline moved
================================

The engine's floorplan sizes its lane from its cell area by the 52% rule, and the gated
netlist's 3,543 um2 of cells (3,872 at 1.0) gave a lane of 61.776 um where 1.0 had 63.504.
The top's floorplan then stopped, since its rule gave a die of 251.424 x 179.820 um against
the frozen 258.336 x 184.680 um. Fix: the lane is never narrower than at the freeze
(``frozen_engine_width`` in ``flow/sizes.tcl``), so the outline, lanes, bumps and grid stay
exactly as in 1.0, and the utilization falls. Placed, the whole design holds 49.9% of the
top's core (53.2% at 1.0), and the engine's own core 55.9%.

Second attempt: an SRAM clocked behind a register gate
=======================================================

The engine routed with +42.2 ps of setup at SS and +14.3 ps of hold at FF by the router's
own timing, but sign-off failed it:

::

   FAIL  equiv  fail registers: 2 of 4923 registers' next states differ from the
                synthesised netlist: u_save_ram.u_clock_gate.gate_cell, u_store_ram.u_clock_gate.gate_cell
   ERROR power  the workload test=workload fails on the final netlist: BENCH FAIL ...
                BIST_RESULT at end of run: register 03 reads 00000db6, expected 00000000

The tree step takes each SRAM's clock gate off the root and hangs it on the leaf net whose
arrival best matches the registers' mean. With register gates in the tree, two of the
leaves it chose (``_05580_``, ``_05578_``) were behind inferred gates, so the context store
and the wavefront save were clocked only when those registers loaded, and their arrival
stood 62 ps after the mean. Fix: a leaf counts only if it reaches the clock port through
tree buffers alone. The SRAMs then hang on tree nets 13 to 16 ps before the mean, as at 1.0.

Third attempt: the engine signs off
===================================

The engine passed sign-off with every check at 80ccc72 (28 passed). Its power falls from
10.96 to 7.97 mW, under the 8.77 mW goal. ``scripts/power_groups.py`` splits it:

=============================  ==============  ==============
Group (mW, TT, workload)       Release 1.0     Gated
=============================  ==============  ==============
registers                      4.638           1.474
inferred clock gates           0               0.308
clock tree                     1.910           1.866
RTL clock gates                0.002           0.002
other buffers and inverters    0.230           0.154
enable multiplexers            0.020           0.002
other logic                    0.281           0.290
SRAMs                          3.879           3.878
total                          10.959          7.972
=============================  ==============  ==============

The registers' clock power went from 0.93 to 0.29 uW a register. The 591 gates draw 0.52 uW
each, less than the 1.4 uW assumed in the measurement, and the clock tree draws about what
it did, since the tree builder now puts buffers under the large gated banks (644 tree
cells against 122).

Top
===

The top's tree was built against copies of the engine's views whose clock tree path is the
engine's mean register arrival rather than the latest (``scripts/engine_cts_view.py``): at
SS the mean is 166.1 ps and the latest 185.5 ps, so the path moves by 19.4 ps. Before the
ECO, flat timing put the engines' registers 13.4 to 20.3 ps ahead of the hub's at SS,
against 21.7 to 38.8 ps at 1.0, and the ECO's balance added 4 buffers (6 at 1.0). The
clock report then put them -2.6 to +4.7 ps from the hub's mean.

The top passed sign-off with every check (29 passed), the goal on the die area and both
power goals among them. The hub draws 3.26 mW (4.56 at 1.0) and the block 35.15 mW. The
own checks all passed: floorplan 18 of 18 (placed utilization 49.9%, every inferred gate's
test enable on ``scan_en``), scan shift through all 14 chains, the engine's equivalence,
SLVT share 3.0%, isolation 9 of 9 and reset 6 of 6 on the final netlists, flat timing of
both levels (setup +56.5 ps, hold +17.6 ps) and the clock report.

The floorplan check's new test of the gate test enables was seen to fail on a copy of the
placed engine with one gate's ``SE`` moved to ``test_mode``::

   FAIL engine clock gate test enables: 1 gates: clockgate$_1/SE comes from port test_mode, not port scan_en

The same run first failed the top utilization check at 49.9% against 52% within two points.
The outline is fixed and the design smaller, so the check now fails only above 54% and
reports the distance from 52%.
