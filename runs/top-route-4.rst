top-route-4
===========

This is the top on the RTL of top-place-5 with each tile's reset register kept apart, built with ``make top-gds top-picture NUM_CORES=6`` on the views of tile-route-5.
It took 53 minutes from synthesis to GDS.
The RTL changes of top-place-6 came later and are not in this build.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-3
     - top-route-4
   * - Synthesized cells of the top's own
     - 35,505
     - 37,695
   * - Placed cells
     - 49,878
     - 50,942
   * - Hold buffers after the tree
     - not recorded
     - 3,326 (the repair stopped short of its margin)
   * - Global-route overflow
     - 384
     - 18
   * - Setup WNS in ``func`` at SS at global route
     - −774.9 ps (top-route-2)
     - −579.5 ps, TNS −428.7 ns, 4,351 endpoints
   * - Router markers after one pass
     - 22,311
     - 20,298 (9 minutes)
   * - Setup WNS and TNS in ``func`` at SS, flow extraction
     - −868.5 ps, −589.5 ns
     - −464.9 ps, −395.2 ns
   * - Failing endpoints in ``func``
     - 4,306
     - 4,464
   * - Hold WNS in ``func``
     - −208.2 ps
     - −146.7 ps
   * - Utilization
     - 76%
     - 76%

Clock arrivals of ``clk`` at SS at global route (``reports/groute_summary.txt``):

.. code-block:: text

   lockup latches      128  min   939.5  mean   984.8  max  1038.5
   staging macros        8  min   973.4  mean   997.0  max  1024.5
   tile internal         8  min   955.9  mean   970.2  max   982.2
   top registers     14670  min   933.6  mean   984.8  max  1060.5
   all sinks         14814  min   933.6  max  1060.5  spread 126.9

The wrap register and the per-byte bank selects of top-place-5 took the strip's overflow from 384 to 18 and the worst setup from −868.5 to −464.9 ps.
The worst paths of ``reports/final_func_setup.rpt`` are those that top-place-6 changes in the RTL, and one group that it does not:

.. code-block:: text

   -464.9  u_reset_sync.reset_out_n             to ld_ready[7]
   -382.3  u_dispatcher.slot_read[1]            to u_dispatcher.g_slot[7].u_slot_gate.u_icg
   -348.1  u_reset_sync.reset_out_n             to vrf_wr_valid[7]
   -344.5  u_wrap_register.in_ready             to u_tile_0 (frag_out_ready)

The dispatcher's slot clock gates take their enable from the read pointer through a decoder, and the gate's clock arrives about 100 ps before the registers' clock, so the enable misses after the tree where it met at placement.
The enable must be registered one cycle earlier, as was done in the tile.

The hold misses are the load data inputs into the north ports (−146.7 ps at ``ld_data[519]``).
The inputs count from the mean arrival of ``clk``, and the north ports' registers are clocked up to 176 ps after it, so the repair ran out of margin.
