tile-route-5
============

This is the tile on the RTL with packed row selects, taken to GDS and views with ``make tile-all NUM_CORES=8``.
The RTL differs from that of tile-route-4 only in how the buffer's row selects are declared, so the figures show how much the same design moves from one build to the next.
The scripts are those of tile-route-4.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-route-4
     - tile-route-5
   * - Synthesized cells
     - 55,098
     - 55,404
   * - Placed cells before the tree
     - 59,398
     - 58,353
   * - Hold buffers after the tree
     - 10,899
     - 10,869
   * - Utilization after routing
     - 75%
     - 74%
   * - Global-route overflow
     - 0
     - 0
   * - Setup WNS at global route, ``func`` at SS (ps)
     - −90.5 (TNS −52.2 ns)
     - −104.9 (TNS −108.8 ns)
   * - Router violations after one pass
     - 41,173 (46 minutes)
     - 40,795 (33 minutes)
   * - Setup WNS at SS, extracted, ``func`` (ps)
     - −134.4
     - −155.2
   * - Setup TNS and failing endpoints, ``func``
     - −87.0 ns, 2,848
     - −222.6 ns, 4,523
   * - Hold WNS at SS and FF, ``func`` and ``capture`` (ps)
     - −26.9 and −50.6
     - +7.5 and −2.8

The worst path is the same as in tile-route-4, from the fill rotation register ``u_register_side.fill_amount[0]`` to byte 3 of column 0 of every buffer row (−155.2 ps).
The store aligner's inputs follow at −120 to −136 ps (``u_aligner.st_data[31]``, ``u_aligner.frag_out_data[31]``, ``u_aligner.carry_data[31]``).
Setup TNS doubled on an unchanged design, because more of the buffer's entries lie on the fill rotation path in this placement.
Both figures need the RTL change named in tile-route-4, copies of the rotation register per byte group.

Hold came out close to met at every corner, where tile-route-4 missed by 50.6 ps at FF on the beat queue's entries.
Neither the scripts nor that part of the RTL changed, so the difference lies in where the tree builder put the gated branches.

The figures come from ``reports/synth_stat.txt``, ``reports/place_summary.txt``, ``reports/grt_summary.txt``, ``reports/final_*_summary.txt``, ``logs/cts.log`` and ``logs/route.log`` of the tile's build folder.
Not run: the hold repair stage on the routed database (``make tile-eco``) and detailed routing past its first pass.
