==============================
Wanaka-CABAC integration notes
==============================

Wanaka-CABAC is handed over as one hard block, ``wanaka_cabac``, which holds
four placed copies of the hardened engine ``cabac_engine``. The chip sees a
die of 258.336 x 184.680 um, fixed at RTL freeze, with its pins on the south, west and
east edges, four rows of five bumps on a 50 um grid over the whole die, and
two supplies, VDD and VDD_SW, over a common VSS. The ports, records,
registers and sequences are specified in the interface specification, and the
floorplan and budgets in the specification.

Views
=====

Both levels are routed and signed off. The Makefile builds every view below from a clean
checkout (``make final-engine views-engine final-top views-top``); the SDC, UPF and pin
order are kept in the repository.

================  =========================================================================
View              Contents
================  =========================================================================
netlists          synthesized, placed and final Verilog of both levels
databases         floorplan, placement, tree and route of both levels, with a DEF beside
                  each
GDS               ``wanaka_cabac.gds``, the top's layout with each engine's own layout in
                  it, streamed without timestamps
LEF and Liberty   ``wanaka_cabac.lef`` and Liberty at SS, TT and FF for the chip, and the
                  same for the engine, which the top is timed against; each corner is
                  written in a session of its own from an SDC without the driving cell
SPEF              the flow's extraction of each level, and sign-off's at each corner
SDC               constraints for ``func``, ``func_sw_off`` and ``scan_shift``
UPF               ``upf/wanaka_cabac.upf``, domains ``PD_AON`` and ``PD_SW``, supplies,
                  isolation and the two states of VDD_SW
pin order         ``doc/pin_order.txt``, every pin's edge and place in the order, generated
                  from the port list
bump map          the bumps of the top's floorplan and the feed points that sign-off takes
                  from them
IR maps           ``doc/images/ir/``, static drop of each supply net of each level at the
                  workload's power, from sign-off
================  =========================================================================

The top's Liberty views leave out path exceptions with -through or -to, as the writer
warns; the top's own exceptions are asynchronous inputs and the register port's crossing,
so those views may be tighter than the block there. The SRAM macros have a typical view
only, so every arc that passes through an SRAM is an estimate, derated by 10% at the other
corners.

The IR maps are drawn by ``scripts/ir_maps.py`` (``make ir-maps LEVEL=NAME``) from the
sign-off runs of commit d40e8a3 (engine and top). In the engine the worst drop
is 1.75 mV (0.251%) on VDD at the context store and 1.75 mV on VSS. At the top, with each
engine at its own run's 10.96 mW, it is 4.37 mV (0.625%) on VDD at the east end of the hub
band, 4.47 mV (0.638%) on VDD_SW at engine 2's pins, and 3.04 mV (0.435%) on VSS.

Besides sign-off, the project runs its own checks. An equivalence proof shows the placed
engine netlist equal to its RTL, with scan held off and the reference's x values taken as
don't care. A floorplan check holds utilization, the SRAM keep-outs, the aspect ratio, the
lanes, the pin sides and order, the routing layers and the scan chains to their targets. A
script counts the SLVT share over all levels, a scan shift check passes patterns through
every chain, a four-state simulation of the final netlists checks isolation with engines 2
and 3 unknown, another checks the control outputs after reset from an all-unknown start,
flat timing times both final netlists with each level's extraction in every mode and
corner, and a clock report measures register arrival across the levels. Their targets are
``equiv-engine``, ``check-floorplan``, ``slvt-share``, ``scan-check-engine``,
``scan-check-top``, ``isolation-check``, ``reset-check``, ``flat-timing`` and
``clock-tree-report``, and ``tools/README.rst`` names the tools behind them.

Clocks and resets
=================

===================  =========================================================
Input                What the chip provides
===================  =========================================================
``clk``              800 MHz in operation, where it must be at least four
                     times ``reg_clk``, and 100 MHz in scan shift
``reg_clk``          100 MHz, asynchronous to ``clk``, also in scan shift
``rst_n``            asynchronous, low for at least 8 ``clk`` cycles with
                     ``clk`` running
``reg_rst_n``        asynchronous, low for at least 4 ``reg_clk`` cycles with
                     ``reg_clk`` running
``pwr_iso_en``       from the power controller, active without a clock
``pwr_sw_rst_n``     from the power controller, low for at least 8 ``clk``
                     cycles
===================  =========================================================

The resets are synchronized inside the block and may be released in any
order. ``clk`` must keep running while VDD_SW is off, because the hub and
engines 0 and 1 stay in use.

Power controller
================

The board regulator switches VDD_SW, and the chip's power controller drives
``pwr_iso_en`` and ``pwr_sw_rst_n``. It follows the steps and least times of
the interface specification, section Power sequence. In short, isolation
rises only after software has seen engines 2 and 3 idle and disabled them,
and after power-up it stays on for at least 22 ``clk`` cycles once
``pwr_sw_rst_n`` has risen. The isolation clamps sit in the always-on hub and
take ``pwr_iso_en`` without a flop, so no level shifters or retention cells
are needed.

Bus rules
=========

The CTU pipeline must keep the order rules of the interface specification,
section Order rules for the pipeline. It sends each engine's records in
coding order, serves the engines in turns of at most one TU, offers a record
for engine k only while ``coef_room[k]`` is high, and does not make one
substream's ready wait on another. The coefficient bus is timed with 500 ps of
input and output delay, the substreams with 560 ps, and the register port and
power inputs with 4.5 ns, each with a BUFx4 driver and a 5 fF load at the
neighbour. All outputs but ``scan_out`` leave straight from a register.

Scan
====

Scan flops are swapped in at the floorplan and the chains stitched after the
first global placement, so the RTL ties ``scan_out`` to 0. In ``scan_shift``
both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` high and
``pwr_iso_en`` low. The tester gets 40% of the shift period at each end of a
chain, and the other ports keep their functional budgets in that mode.

==========  ================================================================
Chains      Flops
==========  ================================================================
0 to 7      engine k on chains 2k and 2k + 1
8 to 10     top level in the ``clk`` domain
11          top level in the ``reg_clk`` domain
==========  ================================================================

Status of the figures
=====================

Every figure of the block comes from sign-off runs of the routed levels (engine
and top at commit d40e8a3) or from the own checks on the same final layout; the run
record "Top routed and signed off" lists them. Timing at the top is by the engine's
Liberty views, with flat timing beside it. The SRAM figures rest on the macros' typical
view and are estimates.
