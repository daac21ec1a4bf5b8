==============================
Wanaka-CABAC integration notes
==============================

Wanaka-CABAC is handed over as one hard block, ``wanaka_cabac``, which holds
four placed copies of the hardened engine ``cabac_engine``. The chip sees a
die of 258.3 x 184.7 um (commit 10220e9) with its pins on the south, west and
east edges, four rows of five bumps on a 50 um grid over the whole die, and
two supplies, VDD and VDD_SW, over a common VSS. The outline follows the
design's area until RTL freeze and is then fixed. The ports, records,
registers and sequences are specified in the interface specification, and the
floorplan and budgets in the specification.

Views
=====

The block is placed but not yet routed, so some views exist now and the rest
come with routing and sign-off. The Makefile builds the netlists, databases,
early views and bump map from a clean checkout, and the SDC, UPF and pin order
are kept in the repository.

================  ===================================================  =======
View              Contents                                             State
================  ===================================================  =======
netlists          synthesized and placed Verilog of both levels        now
placed databases  floorplan and placement of both levels, with a DEF   now
                  beside each database
early views       abstract LEF and Liberty at the slow, typical and    now
                  fast corners of the placed engine, which the top is
                  placed against
SDC               constraints for ``func``, ``func_sw_off`` and        now
                  ``scan_shift``
UPF               ``upf/wanaka_cabac.upf``, domains ``PD_AON`` and     now
                  ``PD_SW``, supplies, isolation and the two states
                  of VDD_SW
pin order         ``doc/pin_order.txt``, every pin's edge and place    now
                  in the order, generated from the port list
bump map          the bumps of the top's floorplan and the feed        now
                  points that sign-off takes from them
GDS               the engine's routed layout; the top merged with it   engine
LEF and Liberty   the routed engine's abstract and timing models at    engine
                  SS, TT and FF
SPEF              parasitics at each corner                            engine
IR maps           static drop of each supply net at the workload's     engine
                  power, from sign-off
================  ===================================================  =======

The views marked "engine" exist for the signed-off engine partition and come for the top
once it routes clean. ``make final-engine views-engine`` builds them. The engine's IR maps
in ``doc/images/ir/`` are drawn by ``scripts/ir_maps.py`` (``make ir-maps
LEVEL=cabac_engine``) from the sign-off run of commit 0128df5: the worst drop is 1.70 mV
(0.243%) on VDD and 1.44 mV on VSS, both beside the context store.

The SRAM macros have a typical view only, so every arc that passes through an
SRAM is an estimate, derated by 10% at the other corners.

Besides sign-off, the project runs its own checks on the placed levels. An
equivalence proof shows the placed engine netlist equal to its RTL, with scan
held off and the reference's x values taken as don't care. A floorplan check
holds utilization, the SRAM keep-outs, the aspect ratio, the lanes, the pin
sides and order, the routing layers and the scan chains to their targets. A
script counts the SLVT share over all levels, a scan shift check passes
patterns through every chain, and a drop estimate computes the top's static IR
drop on its grid from estimated currents. Their targets are ``equiv-engine``,
``check-floorplan``, ``slvt-share``, ``scan-check-engine``,
``scan-check-top`` and ``ir-estimate``, and ``tools/README.rst`` names the
tools behind them.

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

Both levels are synthesized at full size and globally placed on their
floorplans. Cell counts, the floorplan sizes, setup slack at placement with
ideal clocks, utilization, the SLVT share, scan chains and the bench's group
cycle figures are measured, and the runs under ``runs/`` record them. The
static IR drop is our estimate from estimated currents, not the sign-off
check, and the SRAM figures rest on the macros' typical view. Clock trees,
hold repair, routing, parasitics, the GDS and the full sign-off have not been
run, so timing with real clocks, hold, power and the IR drop of both levels
are not yet measured.
