signoff-tile-2
==============

This is a whole sign-off run of the tile of tile-route-4, ``signoff run signoff/vtb_tile.toml``, started alone after a first start was stopped to leave memory to the top's run.
It took 25 minutes.

.. code-block:: text

   SIGNOFF FAIL vtb_tile (not signed off): 19 passed; failed: rtl; open: routing, drc, lvs, slack, clocks,
   electrical, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-tile-1 (tile-route-2)
     - signoff-tile-2 (tile-route-4)
   * - Setup WNS at SS, ``func`` and ``mbist``
     - −311.6 ps, 7,684 endpoints
     - −134.4 ps, 3,102 of 23,217 endpoints, TNS −100.6 ns
   * - Hold WNS at SS, TT and FF
     - −17.7, −26.2, −32.2 ps
     - −21.1, −37.2, −50.6 ps
   * - Router markers, DRC markers, traced shorts
     - 35,703, 948, 2,730
     - 26,909, 554, 2,441
   * - Port register skew (limit 44.4 ps)
     - 48.8 ps
     - 45.3 ps
   * - Pins over the slew limit at SS
     - 47
     - 43
   * - Power and static drop, functional workload
     - 30.3 mW, 0.337%
     - 30.4 mW, 0.318%
   * - Utilization
     - 77%
     - 74.7%

Bench, coverage, mutants, gate-level runs (24 of 24), equiv, structure, crossings, power, IR and the constraint checks pass.
The shift workload (``signoff/vtb_tile_shift.toml``) was not run on this database.

The rtl check fails, which it did not on the earlier RTL:

.. code-block:: text

   FAIL  rtl          4 of 5 items passed, 669 s
           fail registers: 4683 of 11102 registers' next states differ from the RTL: u_buffer.row_select[1][0], ...

The new row selects of the buffer were declared as an unpacked array of 32 bytes.
Synthesis named their 256 registers ``row_select[0][0..127]`` and ``row_select[1][0..127]``, so the check paired the netlist's ``row_select[1][k]`` with the RTL's column 1 and found 8 of them different, and the registers behind them could not be proved.
The selects are now packed, as the set selects already were, so each register keeps one flat name.
The tile has not been rebuilt on that RTL, so the row stays open.
