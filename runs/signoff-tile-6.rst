signoff-tile-6
==============

This is the whole sign-off run of tile-route-10, ``signoff run signoff/vtb_tile.toml -j 12``, on the database with one detailed-route pass.
It took 2,493 s, most of it in the timing audits.

.. code-block:: text

   SIGNOFF OPEN vtb_tile (not signed off): 22 passed; open: routing, drc, lvs, slack, electrical, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-tile-5
     - signoff-tile-6
   * - Setup at SS, ``func``
     - −73.9 ps, 2,047 endpoints
     - −99.9 ps, 1,482 endpoints
   * - Hold at FF
     - −12.4 ps, 143 endpoints
     - −1.9 ps, 4 endpoints
   * - Pins over the slew limit at SS
     - 70
     - 19
   * - Router markers, traced shorts
     - 23,931, 2,415
     - 29,817, 1,872
   * - Placed cells' utilization
     - 75.6%
     - 69%
   * - Power
     - 32.1 mW
     - 30.9 mW

lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, grid, power, ir, corners, parasitics, clocks, sdc, constrained, exceptions and goals pass.
routing, drc, lvs, slack and electrical are open, with the figures in ``signoff/pending``.
The run took the locked limits' new die-area goals, which both outlines meet (tile 15,114.6 µm² against 15,115).

Judged DRC markers lie mostly under the north-east input pins (M4.S.2 310, M4.AUX.3 128, M4.S.1 96, V4.S.1-2-3 85, M5.S.2 48), where the global route overflowed.
One of the traced shorts joins VDD and VSS through two signal nets, as in signoff-tile-5.
Hold misses by 1.9 ps on four scan hops into ``memory_lane_mode``, and setup by 99.9 ps on port paths from ``frag_in_data`` that carry a hold buffer (see ``runs/tile-route-10.rst``).
