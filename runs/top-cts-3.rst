top-cts-3
=========

This is the top taken to its clock tree on views written from the tree stage of tile-route-7 (before the tile's timing repair), in a build folder of its own, to find why ``shift`` missed hold by 1,065 ps in signoff-top-3.
The stages after the tree were then run on it by hand, one at a time, with the constraints as they were changed.
Its figures are placement estimates at SS and FF from ``reports/hold_shift_*.rpt`` and from ``report_checks`` sessions on each database.

Cause
-----

In ``shift`` every register of the top except the divider and the reset synchronizers runs on a scan phase, and the phases leave the divider, which the tree clocks as a leaf of ``clk``.
The phase registers therefore run a whole tree later than the ``rst_n`` synchronizers, and their synchronous resets missed hold by up to 1,315.8 ps (1,756 endpoints):

.. code-block:: text

   -1315.8 u_reset_sync.reset_out_n$_DFF_PN0_ g_column[4].u_north_port.tile_reset_n$_DFF_P_
   -1302.5 u_reset_sync.reset_out_n$_DFF_PN0_ g_column[4].u_north_port.store_done$_SDFF_PN0_

The kit's scan flops keep an unconditional hold check on D, so ``shift`` also timed every functional path between phases, and the clock gate enables and outputs behind them.
Hold repair in the flow mode never sees the phases, and the register port's tree, built for ``reg_clk``, put its registers 875 ps ahead of the pair registers of the same phase, so the chain hops between them missed hold by 755.8 ps.
The phases themselves reached their tiles between 1,607.5 ps (pair 0) and 2,042.6 ps (pair 2) behind their edges, because each runs over its own net from the divider.

Fix
---

The top's constraints now cut, in ``shift``, the scan flops' D pins, the tiles' functional inputs, the clock gate enables and the functional outputs; in ``capture``, the chain hops; and in both, ``clk`` against the phases.
Each cut is listed with its reason in the plan's Exceptions table.
A stage after the tree (``flow/top_phases.tcl``) puts delay chains at the phase inputs of the pair muxes and of the register port's mux, and a stage after it (``flow/top_hold.tcl``) repairs hold in ``shift``.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - With the new cuts
     - After the phase balance
     - After shift hold repair
   * - Shift setup WNS (ps)
     - −798.2
     - −382.4
     - −682.0
     - −682.0
   * - Shift hold WNS (ps), failing endpoints
     - −1,315.8, 1,756
     - −755.8, 59
     - −873.4, 66
     - +10.0, 0
   * - Capture setup WNS (ps)
     - −799.9
     - −798.9
     - −761.5
     - −761.5
   * - Capture hold WNS (ps)
     - −717.1
     - −592.5
     - −463.7
     - −465.9
   * - Spread of the pair latencies at the tiles (ps)
     - 435.1
     -
     - 15.4
     -

The shift setup misses that remain (161 endpoints) end at the staging macros, whose clocks hang on their banks' trees about 700 ps ahead of the banks' registers, so a path from the previous phase loses that gap.
It grew after the phase balance, because phases 0, 1 and 3 now launch later.
A capture hold pass was also tried, and it spent its 1,995 buffers (the 3% cap) on the load and register input ports, which miss hold in ``func`` too, for 68 ps, so it is not part of the flow.

Not run
-------

Global and detailed routing of this folder, and ``func`` hold repair beyond the tree stage's 5% cap (−141.5 ps at the register inputs remain, as in ``func`` before).
