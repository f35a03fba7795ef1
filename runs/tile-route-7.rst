tile-route-7
============

This is the tile on the RTL of tile-place-5, with hold repair by buffers again (``flow/cts.tcl``), taken to GDS and views with ``make tile-all NUM_CORES=8`` on a new build folder.
It is the tile under top-route-5 and the tile of signoff-tile-4.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-route-6
     - tile-route-7
   * - Synthesized cells
     - 55,173
     - 55,173
   * - Setup WNS after the tree, before and after setup repair (ps)
     - −174.5, −39.9
     - −174.5, −39.9
   * - Setup WNS and TNS after hold repair (ps, ns), hold WNS (ps)
     - −100.2, −34.4, +4.7
     - −46.3, −21.78, −4.8
   * - Hold repair cells, utilization after the stage
     - 8,219 delay cells, 76%
     - 11,720 buffers, 76%
   * - Clock-tree stage time (s)
     - 4,805
     - 2,906
   * - Global route, flow mode: WNS, TNS, hold WNS (ps, ns, ps)
     - −128.8, −130.3, −4.5
     - −102.4, −112.0, −1.5
   * - Global-route overflow
     - not recorded
     - 0 (M3 at 67.7%, M2 and M5 at 56%)
   * - Router violations after one pass, time
     - 38,315, 60 minutes
     - 40,857, 60 minutes
   * - Setup at SS, extracted, ``func``: WNS, TNS, failing endpoints
     - −170.2 ps, −157.5 ns, 3,252
     - −107.1 ps, −133.1 ns, 3,188
   * - Hold WNS at SS and FF, extracted, ``func``
     - +12.7, +2.2
     - +15.1, −7.5
   * - Hold WNS at SS and FF, extracted, ``shift``
     - −4.2, −0.1
     - −0.5, +3.4

The figures come from ``reports/synth_stat.txt``, ``reports/grt_summary.txt``, ``reports/final_*_summary.txt`` and the logs ``cts.log``, ``grt.log`` and ``route.log`` of the tile's build folder.

What it decided
---------------

Buffers lose far less setup in hold repair than the delay cells did (6 ps against 60 ps), and the tile routes 63 ps better than tile-route-6 and 48 ps better than tile-route-5.
The worst paths now start at the input ``frag_in_data`` and end at the aligner's outputs, which the lane copies of tile-place-6 shorten:

.. code-block:: text

   -107.1 frag_in_data[161] u_aligner.st_data[33]$_DFFE_PP_
   -100.9 frag_in_data[56]  u_aligner.carry_data[56]$_DFF_P_
    -97.1 frag_in_data[231] u_aligner.frag_out_data[31]$_DFF_P_

At FF hold misses by 7.5 ps on 101 chain hops inside the network (``u_settings.column_row`` to ``u_network.next_side`` SI pins), which the hold repair stage on the routed database (``make tile-eco``) is meant for; it was not run, because the top was built on these views.

signoff-tile-4 reads −92.8 ps at SS in ``func`` on the same database, with its own extraction and 2,897 of 23,968 endpoints failing.

Not run: ``make tile-eco`` and detailed routing past its first pass.
