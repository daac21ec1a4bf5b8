=====================================
Register clock gating, measured
=====================================

Release 1.0 spends most of its logic power clocking registers that hold. Before any gated
layout we measured where that power goes and how often each register enable is idle on
the workload, and chose the banks that get a gate from those figures.

Power of release 1.0 by group
=============================

``scripts/power_groups.py`` splits sign-off's per-instance power table (TT, workload) of
the release 1.0 run at 6cf24ef by group, using the final netlist to find the clock tree
(everything a clock port reaches through buffers, inverters and clock gates) and the hold
multiplexers (the cell on a register's D that takes the register's own output back). Its
totals equal sign-off's ``power_mw`` at both levels. The SRAMs' 2.80 mW beyond the table is
the fixed figure that the limits give each SRAM; the engines at the top count with the
engine's own ``power_mw``.

=============================  =======  =========  =======  =========
Group                          Engine              Hub
-----------------------------  ------------------  ------------------
\                              Cells    mW         Cells    mW
=============================  =======  =========  =======  =========
Registers                      4,918    4.638      3,116    2.978
Clock tree                     122      1.910      123      1.239
RTL clock gates                3        0.002      4        0.023
Other buffers and inverters    8,762    0.230      8,898    0.267
Enable multiplexers            3,878    0.020      2,372    0.017
Isolation clamps               0        0          305      0.010
Other logic                    11,165   0.281      3,011    0.030
SRAMs                          3        3.879      0        0
Engines                        0        0          4        43.834
Total                                   10.959              48.398
=============================  =======  =========  =======  =========

A register takes 0.93 uW (engine) and 0.95 uW (hub) of internal power, nearly all of it
from its clock pin. The hold multiplexers themselves draw almost nothing, so the saving
of a gate is the clock power of its idle registers, less the gate's own draw.

Idle fraction of the enables
============================

Synthesis was run with every register enable gated (``-min_bits 1``, no exceptions), which
gave 601 gates for 3,921 bits in the engine and 272 gates for 1,839 bits at the top.
``scripts/enable_activity.py`` runs the locked testbench's ``workload`` case on these
netlists (top netlist, the engine netlist in all four places, SRAM models, kit cells) and
counts, for every gate, the clock edges after both resets on which its enable is high.
The bench passed on the netlists. The window holds 20,027 ``clk`` edges (2,503 ``reg_clk``
edges for the 11 gates of the register bridge), the register checks after reset and the
memory BIST at the end. The classes follow the register names, and the saving is
registers x idle x 0.93 uW less 1.4 uW a gate (a gate's latch and output switch on every
edge, about one and a half registers' clock power).

Engine, per engine (mean over the four):

=================================  =====  =========  ========  ===========
Class                              Gates  Registers  Idle      Saving (mW)
=================================  =====  =========  ========  ===========
Contexts (one gate per context)    192    1,344      0.990     0.968
Records and beats                  149    912        0.986     0.628
Packer                             119    788        0.947     0.528
Pipeline stages                    88     575        0.490     0.139
Initialization                     27     156        0.960     0.102
Binarizer state                    9      52         0.996     0.036
Scan                               6      32         0.962     0.020
Statistics                         4      28         0.995     0.020
Coder range and low                4      18         0.689     0.006
Engine control                     3      16         0.999     0.011
All                                601    3,921      0.904     2.456
=================================  =====  =========  ========  ===========

Hub:

=================================  =====  =========  ========  ===========
Class                              Gates  Registers  Idle      Saving (mW)
=================================  =====  =========  ========  ===========
Records and beats                  93     646        0.952     0.442
Serializers                        92     644        0.920     0.422
Pipeline stages                    40     270        0.957     0.184
Register port                      17     110        0.978     0.076
BIST                               9      44         0.961     0.027
Distributor and power control      13     69         0.999     0.046
Wavefront grants                   8      56         0.000     -0.011
All                                272    1,839      0.916     1.186
=================================  =====  =========  ========  ===========

From these figures the engine would come to about 10.96 - 2.46 = 8.50 mW against its
8.77 mW goal, and the block to about 4.56 - 1.19 + 4 x 8.50 = 37.4 mW against 38.7 mW,
before any change in the clock tree. The contexts and the records are the largest idle
sets, and the pipeline stages save little since they load every other cycle.

Banks that stay ungated
=======================

=======================================  =========  =================================================
Registers                                Count      Reason
=======================================  =========  =================================================
Coder ``range`` and ``low``              18         They load on the coder's one-cycle loop, where
                                                    the gate's setup time would come out of the
                                                    loop's margin.
Wavefront ``grant_row``,                 56         Their enable is high on every edge of the
``grant_consumer`` (hub)                            workload, so a gate only adds power.
Six engine banks of one to six           20         Registers x idle below 1.5: ``u_init`` word
registers                                           count and stream flag, the binarizer's
                                                    ``tu_first`` and ``sub``, and the valid bits of
                                                    the level pipeline.
Engine registers in sets too small to    190        Synthesis gives no gate to these (single-bit
gate                                                enables: the intake's slot map, the
                                                    binarizer's ``tu_coded``); a gate for one
                                                    register cannot pay.
Hub registers whose enable is late or    306        Synthesis keeps the multiplexer where the
on an exception path                                enable passes ``pwr_iso_en``, whose path to the
                                                    record serializers of engines 2 and 3 has a
                                                    max-delay exception.
Hub registers in small sets              165        As in the engine.
=======================================  =========  =================================================

``u_intake.free_count``, the register on the engine's limiting path, loads every cycle and
has no enable. A structural count (a register whose own output reaches its D within four
cells) finds 1,233 such registers without a gate at the hub, more than synthesis's 471: the
rest are hold paths that synthesis does not take as enables, among them the output stages
and serializers of engines 2 and 3 and the wavefront consumer stages. They stay as they are.

The flow's lists ``ENGINE_UNGATED`` and ``TOP_UNGATED`` hold the first three rows. Gating the
contexts takes one gate per context (7 registers each), since each has its own write
enable and synthesis splits no set below the gate's drive of seven registers.

The script checks that the bench passes on the netlists, that each gate's output pulses
match its enabled edges, and that no enable is unknown after the resets. It fails on a
netlist whose gate over ``head_record`` is held shut (the bench fails) and on an engine
netlist without gates. The pulse check was seen to fail only on an enable driven from
``reg_clk``, through a race of the simulator.

The check of known enables was seen to fail on a copy of the engine's synthesized netlist
from commit 4117e6e in which the gate over bits 0 to 6 of ``context_word[5]`` has its enable
ORed with a register without reset, clocked by that gate with its input at 1, so that the
enable is unknown until the gate's first enabled edge (``scripts/unknown_enable_netlist.py``
writes it). The bench still passed on it, and both other checks caught it::

   check bench: PASS case workload, 20027 clk and 2503 reg_clk edges counted after both resets
   check pulses: FAIL 2624 of 2628 gates pulse as their enable allows
     u_engine_0.clockgate$_449: 39 enabled, 1825 pulses
   check known enables: FAIL 4 gates saw an unknown enable after the resets

The same netlists without the change gave 3 passed, 0 failed.

What was not measured
=====================

The gates' own power is the estimate above, not a measurement; the gated layout's
sign-off power run gives it. The enable activity comes from the synthesized netlists
without a clock tree, and the workload is the only case measured.
