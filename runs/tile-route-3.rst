tile-route-3
============

This is the tile of tile-route-2 built again from a clean build folder on a new machine, with ``make tile-all NUM_CORES=8`` on the RTL and scripts of that run.
It gives the views on which the top of top-route-3 is built.

Synthesis, placement and the clock tree came out as in tile-route-2, to the cell.
The balance step again took eight rounds and 371 cells, and hold repair again found 8,572 endpoints and inserted 11,128 buffers.
Detailed routing on eight threads in place of six took a different course, and the final timing differs from tile-route-2 by 55 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-route-2 (six threads)
     - tile-route-3 (eight threads)
   * - Global-route overflow
     - 0
     - 0
   * - Setup WNS at global route, ``func`` at SS (ps)
     - not recorded
     - −325.0 (TNS −868.9 ns)
   * - Router violations after one pass
     - 50,880
     - 51,176 (41 minutes)
   * - Setup WNS at SS, extracted, ``func`` (ps)
     - −311.6
     - −367.0 (TNS −1,200.7 ns, 7,661 endpoints)
   * - Setup WNS, ``shift`` and ``capture`` (ps)
     - +2,476.6 and +1,830.7
     - +2,449.6 and +1,834.2
   * - Hold WNS at SS and FF, ``func`` and ``capture`` (ps)
     - −17.7 and −32.2
     - −11.3 and −26.7
   * - Hold WNS at SS and FF, ``shift`` (ps)
     - +27.7 and +6.4
     - +25.6 and +3.1
   * - Utilization after routing
     - 77%
     - 77%

The worst paths are those of tile-route-2, from ``store_mode`` into the transpose buffer:

.. code-block:: text

   Startpoint: store_mode$_SDFFE_PN0P_
   Endpoint: u_buffer.g_set[1].g_row[1].g_column[14].stored_byte[6]$_DFF_P_
                               -367.0   slack (VIOLATED)

The figures come from ``reports/final_*_summary.txt`` and ``logs/route.log`` of ``build/vtb_tile``.
No signoff run was made on this database, because the RTL change of tile-place-4 replaces it (tile-route-4).
The thread count is now part of what a run must state, since the router's result depends on it.
