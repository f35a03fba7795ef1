top-route-2
===========

This is the top built again from its floorplan on the routed tile's views (tile-route-2), with ``make top-gds NUM_CORES=6`` in ``build/vtb_top``.
The stages are those of top-route-1, and the tile views are now the final ones at every stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-1 (clock-tree tile views)
     - top-route-2 (routed tile views)
   * - Global-route overflow
     - 91
     - 331
   * - Router violations after one pass
     - 21,849
     - 22,006
   * - Setup WNS and TNS in ``func`` at SS, extracted (ps, ns)
     - −869.4, −774.5
     - −774.9, −490.7
   * - Failing endpoints in ``func``
     - 4,048
     - 3,344
   * - Hold WNS in ``func``
     - −211.7
     - −170.9
   * - Utilization
     - 76%
     - 76%

The routed tile's abstract blocks a band 0.9 um wider at each side edge of the tile than the clock-tree abstract, which narrows the channels and explains most of the added overflow.

Clock arrivals of ``clk`` at SS at global route (``reports/groute_summary.txt``):

.. code-block:: text

   lockup latches      128  min   944.8  mean   988.4  max  1039.1
   staging macros        8  min   973.9  mean  1007.7  max  1059.0
   tile internal         8  min   944.2  mean   985.2  max  1047.6
   top registers     13622  min   893.0  mean  1001.5  max  1127.2
   all sinks         13766  min   893.0  max  1127.2  spread 234.2

The group means lie within 23 ps of each other, but the insertion delay is about 1 ns, so the 5% OCV alone costs about 100 ps on every path between groups.
The worst paths are those named in top-groute-3: the wrap register to tiles 0 and 7 across the strip, and bank 0's line select into tile 7's fragment inputs.
The route was started with overflow and with timing far from met, so that the top reaches GDS in this pass.
