tile-route-6
============

This is the tile on the RTL of tile-place-5 (copies of the rotation amounts in every lane, a registered fragment select), with its M5 straps centred in the core, taken to GDS and views with ``make tile-all NUM_CORES=8`` on a new build folder.
It also frees the RVT delay cells ``HB1xp67`` to ``HB4xp67`` for the hold repair of the clock-tree stage (``flow/cts.tcl``), which tile-route-5 made with buffers alone.
The views were written with ``make -j4 tile-abstract NUM_CORES=2``, one session a corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-route-5
     - tile-route-6
   * - Synthesized cells
     - 55,404
     - 55,173
   * - Placed cells before the tree
     - 58,353
     - 60,217
   * - Setup WNS after the tree, before and after setup repair (ps)
     - −98.8, −81.8
     - −174.5, −39.9
   * - Setup WNS and TNS after hold repair (ps, ns)
     - −84.9, −4.83
     - −100.2, −34.4
   * - Hold WNS after hold repair (ps)
     - +3.3
     - +4.7
   * - Hold repair: cells, area added, utilization after the stage
     - 10,869 buffers, 74%
     - 8,219 delay cells in the final netlist, +8.5%, 76%
   * - Setup WNS and TNS at global route, flow mode (ps, ns)
     - −104.9, −108.8
     - −128.8, −130.3
   * - Router violations after one pass
     - 40,795 (33 minutes)
     - 38,315 (60 minutes)
   * - Setup WNS, TNS and failing endpoints at SS, extracted, ``func``
     - −155.2 ps, −222.6 ns, 4,523
     - −170.2 ps, −157.5 ns, 3,252
   * - Hold WNS at SS and FF, extracted, ``func``
     - +7.5, −2.8
     - +12.7, +2.2
   * - Hold WNS at SS and FF, extracted, ``shift``
     - not recorded
     - −4.2, −0.1

The figures come from ``reports/synth_stat.txt``, ``reports/place_summary.txt``, ``reports/grt_summary.txt``, ``reports/final_*_summary.txt`` and the logs ``cts.log``, ``route.log`` and ``final.log`` of the tile's build folder.

What it decided
---------------

The delay cells do not pay.
Hold repair met hold at the stage (+4.7 ps, where the buffers left −4.8 ps on the same RTL in tile-place-5), but it added as much area (76% after the stage in both) and it cost setup 60 ps: −39.9 ps after setup repair became −100.2 ps after hold repair, where the buffers cost 6 ps.
Each delay cell is slow at SS, and the repair put them on the fragment input register's data paths (``u_aligner.fir_data``), which also carry setup-critical logic.
The repair stage should go back to buffers, or free the delay cells only for the scan inputs.

The worst path at SS is ``buffer_lane_mode[0]`` to ``u_register_side.vrf_wr_data[67]`` (−170.2 ps), with its capture clock 80 ps earlier than its launch clock at global route (374 against 453 ps).
That is skew of the tree, not logic depth: the path has 19 cells.
The tile-place-5 RTL left the aligner's outputs and the tail queue's clock gate enables as the next RTL changes, and they are not made.

In ``shift`` one endpoint misses hold by 4.2 ps at SS, from the input ``vrf_rd_valid`` into ``u_register_side.busy``.

Not run: the hold repair stage on the routed database (``make tile-eco``) and detailed routing past its first pass.

A whole ``signoff`` run on this tile was started and was cut off when its machine was shut down, after the checks ``lock``, ``placement``, ``size``, ``structure``, ``design``, ``grid``, ``crossings``, ``equiv``, ``bench`` and ``coverage`` had passed; its report was lost with the build folder, so it is not recorded as a sign-off run.
