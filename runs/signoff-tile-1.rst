signoff-tile-1
==============

This is the first whole sign-off run of the tile, ``signoff run signoff/vtb_tile.toml`` on the database, GDS and views of tile-route-2, followed by ``--only gatesim`` after the testbench change below and by ``signoff run signoff/vtb_tile_shift.toml --only power,ir`` for the shift workload.
The run took 25 minutes.

.. code-block:: text

   SIGNOFF FAIL vtb_tile (not signed off): 6 passed; failed: equiv, rtl, crossings, placement, macros, grid,
   antenna, power, ir, corners, parasitics, sdc, constrained, exceptions; open: gatesim, structure, routing,
   drc, lvs, slack, clocks, electrical, record

Every check under "failed" passed all its other items and failed only on its open row in ``signoff/pending``, which still said that no routed database existed and which signoff rejects once nothing fails under it.
Those rows are removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Functional workload (``test=workload``)
     - Shift workload (``test=shift``)
   * - Power
     - 30.3 mW (clock 7.8 mW, leakage 0.17 mW at TT)
     - 29.0 mW (clock 7.4 mW)
   * - Static drop
     - 0.337% (2.36 mV)
     - 0.454% (3.18 mV)
   * - Limit of the tile's share
     - 0.5%
     - 0.5%

Both drops are fed over the tile's 34 M6 pin shapes of each net, as signoff does for a block.
The early estimate (ir-estimate-1) had read 0.78% streaming from a vectorless 71.7 mW.

Open after this run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup −311.6 ps at SS in ``func`` and ``mbist`` (``store_mode`` to the transpose buffer, 7,684 of 22,512 endpoints), −44.9 ps at TT, +92.2 ps at FF; hold −17.7 ps SS, −26.2 ps TT, −32.2 ps FF in every mode
   * - routing
     - 35,703 router markers after one pass
   * - drc
     - 948 markers in the GDS
   * - lvs
     - 2,730 shorts traced in the GDS
   * - clocks
     - port register skew 48.8 ps against 44.4 ps, one clock pin at 78.1 ps slew at TT
   * - electrical
     - 47 pins over the 0.32 ns slew limit at SS
   * - record
     - no run with ``--record`` yet

The gate-level runs first failed at the first ``clk`` edge of power-up: the simulator starts with ``rst_n`` low and sees no falling edge, so the asynchronous reset of the reset synchronizer acts only at that edge, while the testbench already judged the readies there.
The testbench now starts judging at the second edge, and ``--only gatesim`` then passed every run on the synthesized and the final netlist (24 of 24).
The structure check's one open item, the unread reserved descriptor bit ``op_desc[7]``, is allowed in ``signoff/vtb_tile.toml``.
