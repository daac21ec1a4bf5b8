=======================
Top's first route, open
=======================

Commit 08b1c01's scripts, on a scratch build with the engine routed: clock tree 15 to 30 s,
global route 11 s, detailed route 1,500 s (stopped at its time limit), GDS merge 92 s.

The tree balances the engines by the insertion delay in their views: engine clock pins
arrive at 123 to 149 ps at SS, and with the views' 150 ps inside, the engines' registers
come level with the hub's registers at a mean latency of 294 ps. After the tree, setup was
+60 ps at SS and hold +20 ps at FF. After global routing setup was -31 ps at SS, into
``u_engine_3/grp_data[34]``, and 4,839 hold and repair buffers had been added, 1,818 nets of
them into the engines.

Global routing showed no overflow, but 6.8% of the die was over what detailed routing can
fill, worst at (120.8, 11.4) um, 130%, in the middle of the hub band where the lanes of
engines 2 and 1 meet. Detailed routing left 1,114 violations there (567 end-of-line
keep-outs, 228 end-of-line spacings, 173 shorts, 63 cut spacings), mostly on M4 beside the
band's VDD straps. A route of the same scripts before the clamps moved to the engine pins
(commit 3413780) ended at 32.

Sign-off on that open route, ``--only slack,clocks,electrical,placement,routing``:

=============  ======  ===============================================================
Check          Result  Lines
=============  ======  ===============================================================
placement      PASS    4 of 4
clocks         PASS    skew 17.5 ps, latency 299.5 ps, slew 32.7 ps, port skew 8.7 ps
slack          FAIL    func: setup +90.6 ps SS, hold +16.8 ps FF; scan_shift: -3.35 ns
                       from ``pwr_iso_en`` to ``scan_out[4..7]`` through the clamps
electrical     FAIL    43 scan enable pins at 0.3815 ns slew (limit 0.32); 34 ports
                       with no buffer, from ``reg_addr`` and ``reg_req``
routing        FAIL    172 shorts; the rules item stopped in one tile
=============  ======  ===============================================================

The scan_shift failure came from the SDC: ``pwr_iso_en`` was left free in shift mode, so its
5.75 ns bound met the scan outputs' 4 ns budget through the clamps of engines 2 and 3. Shift
mode now holds it at 0, since isolation is off while the chains shift (commit 08b1c01); not
yet re-run. The route, the scan enable tree at the top and the port buffers are the next
work. Candidate fixes for the route: a taller hub band (the hub's cells are now about
2,490 um2 against the 2,000 um2 that sized it), fewer buffers into the engines, and
global-route layer adjustments in the band.
