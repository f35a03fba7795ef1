top-route-1
===========

This is the top's first pass to GDS.
It continues the clock tree database of top-groute-3 (tile views from the tile's clock-tree stage) through ``flow/top_groute.tcl`` with slew repair moved ahead of the route, a one-pass detailed route (``ROUTE_PASSES`` = 1), fill, extraction and the GDS with the routed tile's layout.
It ran in ``build/vtb_top_r1`` with ``NUM_CORES=4`` and then 3.

Global routing left 91 overflowed cells, all in the strip, against 89 in top-groute-3.
The route was started on them anyway, so that the top reaches GDS in this pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Global-route overflow
     - 91
   * - Router violations after one pass
     - 21,849
   * - Antenna violations
     - 0 (the kit has no antenna rules)
   * - Setup WNS and TNS in ``func`` at SS, extracted
     - −869.4 ps, −774.5 ns, 4,048 endpoints
   * - Hold WNS in ``func``, SS and FF
     - −211.7 ps
   * - Utilization
     - 76%

The final timing of this run reads the routed tile's views, while the top was placed and its tree balanced on the views of the tile with its clock tree.
The routed tile's abstract blocks a band 0.9 um wider at each side edge than the clock-tree abstract on M1 to M6, so the top's wires may cross the final tile's obstructions.
This database is therefore not signed off, and the top is built again from its floorplan on the routed tile's views (top-route-2).
