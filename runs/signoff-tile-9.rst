signoff-tile-9
==============

This is the sign-off run of tile-route-12's ECO database (``TILE_FINAL_FROM=eco``: the ECO stage's repair on the routed wires, then every net routed again from a fresh global route), ``signoff run signoff/vtb_tile.toml -j 14``.
This record was written while the run was still going: the routing check and the timing audits (clocks, sdc, constrained, exceptions) had not reported, and the run has no verdict here.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-tile-8 (routed database)
     - signoff-tile-9 (ECO database)
   * - Setup at SS, ``func``
     - −76.0 ps, 1,384 endpoints, 20 ns in all
     - −66.9 ps (``vrf_rd_valid`` into ``_96990_``), 722 endpoints, 8.09 ns in all
   * - Hold
     - met at SS and TT; −2.3 ps at FF, 3 endpoints
     - met at SS; −7.2 ps at TT (2 endpoints), −12.7 ps at FF (94 endpoints, scan hops such as ``u_aligner.lane_fir_valid[5]`` into ``u_aligner.fir_data[22]/SI``)
   * - Pins over the slew limit
     - 29 at FF
     - 76 at SS, 53 at TT, 85 at FF (worst 0.369 ns at FF)
   * - DRC and LVS
     - pass
     - pass
   * - Router violations (flow)
     - 7
     - 0

.. code-block:: text

   OPEN  slack        50 of 60 items passed, 375 s
           fail setup/func/SS: -0.066898 ns (at least 0), vrf_rd_valid to _96990_/D; 722 of 24899 endpoints miss, by 8.094 ns in all
           fail hold/func/FF: -0.012689 ns (at least 0), u_aligner.lane_fir_valid[5]$_DFF_P_/QN to u_aligner.fir_data[22]$_DFF_P_/SI; 94 of 24899 endpoints miss
   OPEN  electrical   13 of 25 items passed, 371 s
           fail slew/func/SS: 76 pins over; worst _77371_/A1 0.3546 ns (at most 0.32)

The full re-route took out the router's last violations and halved the failing setup endpoints, but the slew and hold repairs that the ECO stage made on the old wires did not hold on the new ones.
A repair made before a full re-route has to carry margins for it, as the global route stage's repair does, and the database that the final stage reads stays the routed one (``TILE_FINAL_FROM=route``) until a whole sign-off run shows the ECO database better.
Lock, size, placement, structure, design, equiv, crossings, bench, coverage, grid, lvs, drc, parasitics, corners, rtl, gatesim, mutants, power and ir had passed when this record was written.
