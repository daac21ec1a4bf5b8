==========================================
First synthesis and the choice of RAW_BITS
==========================================

The first synthesis of the engine (commit ee01a54, slow corner, all three Vt flavours,
registers kept under their RTL names) gave 29,904 cells at ``RAW_BITS`` 32, three times the
planned 10,000 and just under the sign-off ceiling of 30,000 (1.5 times the locked 20,000).
A trial at 64 gave 32,734 cells, 3,009 more, and 6,036 um2 against 5,606.

The bench then measured both widths on the RTL:

==========================  ======  ======  ======
Run                         32      64      bound
==========================  ======  ======  ======
workload, cycles a group    38-39   34      36
small_tu, cycles a group    45.8    41.49   41.1
==========================  ======  ======  ======

At 32 the workload misses the locked 36-cycle goal, so 32 was not an option. We set
``RAW_BITS`` to 64 (commit 623b86d) and reduced the engine's area instead (see the record
of the area reduction). Kept apart by module, the 64-bit engine spent its cells as follows:

========================  ======
Module                    cells
========================  ======
context set               6,526
packer                    4,894
binarizer (own logic)     4,059
level unit                3,694
intake                    2,917
scan                      2,366
coder                     2,308
code units (two)          2,352
init and its ROM          1,618
========================  ======

Every register costs three cells here: the flop, an enable multiplexer, and an inverter,
because the ASAP7 flops give QN only. The engine holds about 5,800 registers, so 17,000 of
its cells are registers. Clock gating by synthesis (16 bits or more a gate) brought the
64-bit engine to 28,930 cells with 273 clock gates, but cost 40 ps at the synthesis estimate
and would put 273 gated branches into the tree, so we reduced the RTL instead.
