==============================
Wanaka-CABAC integration notes
==============================

Wanaka-CABAC is handed over as one hard block, ``wanaka_cabac``, which holds
four placed copies of the hardened engine ``cabac_engine``. The chip sees a
core of 196 x 140 um with its pins on the south, west and east edges, three
rows of bumps on a 50 um grid, and two supplies, VDD and VDD_SW, over a common
VSS. The ports, records, registers and sequences are specified in the
interface specification, and the floorplan and budgets in the specification.

Views
=====

The Makefile builds these views for both levels from a clean checkout.

================  ============================================================
View              Contents
================  ============================================================
GDS               final layout, the engine merged into the top
LEF               abstract with pins, blockages on M1 to M7, and the power
                  pins of VDD, VDD_SW and VSS
Liberty           timing models at the slow, typical and fast corners
netlist           routed Verilog
SPEF              parasitics at each corner
SDC               constraints for ``func``, ``func_sw_off`` and ``scan_shift``
UPF               domains ``PD_AON`` and ``PD_SW``, supplies, isolation and
                  the two states of VDD_SW
pin order         south edge order from the neighbour's port list, and the
                  west and east edges
IR maps           static drop of VDD and VDD_SW at 1.25 times the workload's
                  power
================  ============================================================

The SRAM macros have a typical view only, so arcs that pass through an
SRAM is an estimate, derated by 10% at the other corners.

Clocks and resets
=================

===================  =========================================================
Input                What the chip provides
===================  =========================================================
``clk``              800 MHz in operation, 100 MHz in scan shift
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

Scan is inserted after placement, so the RTL ties ``scan_out`` to 0. In
``scan_shift`` both clocks run at 100 MHz with ``scan_en`` and ``test_mode``
high and ``pwr_iso_en`` low.

==========  ================================================================
Chains      Flops
==========  ================================================================
0 to 7      engine k on chains 2k and 2k + 1
8 to 10     top level in the ``clk`` domain
11          top level in the ``reg_clk`` domain
==========  ================================================================

Status of the figures
=====================

Nothing in these documents has been measured yet. The floorplan sizes and the
throughput figures are derived by hand in the specification, and the SRAM
figures rest on estimates. Cell counts, timing, power, IR drop, SLVT share,
scan chain lengths and the group cycle figures will come from the runs
recorded under runs/, and the README's table of targets and results is filled
from them.
