signoff-tile-10
===============

This is the whole sign-off run of tile-route-13, the tile of the mended RTL, ``signoff run signoff/vtb_tile.toml -j 10``, with the tile's views and reports and a CI run beside it for part of the time.
It is the first sign-off run with the ``scan_enable`` mode.

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 34 s
         fail listed: 1 [[allow]] names that match no finding: unread_input op_desc[7]
   OPEN  electrical   26 of 31 items passed, 717 s
         fail slew/func/SS: 4 pins over; worst _64193_/A 0.3311 ns (at most 0.32), u_aligner.frag_out_data[181]$_DFF_P_/SI 0.3255 ns (at most 0.32)
   OPEN  slack        63 of 75 items passed, 725 s
         fail setup/func/SS: -0.074004 ns (at least 0), frag_in_data[49] to u_aligner.st_data[33]$_DFFE_PP_/D; 1960 of 24911 endpoints miss, by 38.34 ns in all
         fail hold/func/TT: -0.002056 ns (at least 0), u_aligner.g_tail[0].stored_data[42]$_DFF_P_/QN to u_aligner.frag_out_data[128]$_DFF_P_/SI; 6 of 24911 endpoints miss
         fail hold/func/FF: -0.010356 ns (at least 0), frag_in_data[205] to u_aligner.fir_data[205]$_DFF_P_/D; 115 of 24911 endpoints miss, by 0.514 ns in all
   FAIL  routing      6 of 7 items passed, 828 s
         fail pending/*: nothing fails under the pending row vtb_tile:routing: remove the row

Structure failed on one entry of the configuration that matched nothing: the tile now reads ``op_desc[7]`` as the close bit, so its allowance as an unread input was removed after the run, and ``signoff run --only structure`` then passed (6 of 6).
Routing failed only on the rule for a pending row that no longer matches anything: the routing check counts no violation of tile-route-13, whose router left one after six passes, so the row ``vtb_tile:routing`` was removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-tile-8 (tile-route-12)
     - signoff-tile-10 (tile-route-13)
   * - Setup at SS, ``func`` and ``mbist``
     - −76.0 ps, 1,384 endpoints, 20 ns in all
     - −74.0 ps (``frag_in_data[49]`` into ``u_aligner.st_data[33]``), 1,960 of 24,911 endpoints, 38.34 ns in all
   * - Hold
     - met at SS and TT; −2.3 ps at FF, 3 endpoints
     - met at SS; −2.1 ps at TT (6 scan hops from the tail store into ``frag_out_data``); −10.4 ps at FF (``frag_in_data[205]`` into ``u_aligner.fir_data[205]``), 115 endpoints, 0.514 ns in all
   * - Pins over the slew limit
     - 29 at FF on one net
     - 4 at SS in every mode, worst 0.331 ns
   * - Violations counted by the routing check
     - 5
     - none
   * - ``scan_enable`` mode
     -
     - setup met; hold as in the other modes

The setup and the hold at FF both rest on the fragment input paths (``frag_in_data`` into the aligner), whose 250 ps budget the tile's logic does not meet at SS and whose hold the repair at global route did not cover at FF.

Lock, placement, size, design, grid, crossings, equiv, LVS, coverage, bench, parasitics, corners, DRC, rtl, gatesim (24 of 24), power, mutants and IR pass.
The mutant run leaves four survivors of the tile (``fragment_wait_next``, ``arrival_plan``, ``last_read``, ``set_ok_now``); the directed runs and unit benches that catch two of them, and the reasons why the others cannot reach a port, are in the verification plan.
The timing audits behind clocks, sdc, constrained and exceptions were still running, about 37 minutes into the run, when this record was written, so the run has no verdict here; signoff-tile-8 passed all four on tile-route-12.
