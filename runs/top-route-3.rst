top-route-3
===========

This is the top of top-route-2 built again on a new machine with ``make top-gds top-picture NUM_CORES=6``, on the views of tile-route-3.
It took 50 minutes from the floorplan to GDS.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-2
     - top-route-3
   * - Global-route overflow
     - 331
     - 384
   * - Router markers after one pass
     - 22,006
     - 22,311
   * - Setup WNS and TNS in ``func`` at SS, flow extraction
     - −774.9 ps, −490.7 ns
     - −868.5 ps, −589.5 ns
   * - Failing endpoints in ``func``
     - 3,344
     - 4,306
   * - Hold WNS in ``func``
     - −170.9 ps
     - −208.2 ps

Clock arrivals of ``clk`` at SS at global route (``reports/groute_summary.txt``):

.. code-block:: text

   lockup latches      128  min   956.0  mean  1031.5  max  1141.3
   staging macros        8  min   975.5  mean  1039.7  max  1082.5
   tile internal         8  min   959.3  mean  1017.7  max  1138.0
   top registers     13622  min   949.6  mean  1032.3  max  1170.2
   all sinks         13766  min   949.6  max  1170.2  spread 220.6

The worst paths are still those of top-groute-3, the wrap register across the strip and the banks' line selects, which top-place-5 changes in the RTL.
This top was not rebuilt on tile-route-4 or on the RTL of top-place-5.
