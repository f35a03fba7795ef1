signoff-tile-3
==============

This is a whole sign-off run of the tile of tile-route-5, ``signoff run signoff/vtb_tile.toml``.
A first start was killed by the kernel for want of memory while other runs shared the machine, and the second ran to the end in 20 minutes.

.. code-block:: text

   SIGNOFF FAIL vtb_tile (not signed off): 18 passed; failed: rtl, ir, clocks; open: routing, drc, lvs,
   slack, electrical, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The rtl and clocks checks fail only because their rows in ``signoff/pending`` had nothing left to hold open.
Both rows are removed, so the rtl check now passes on the packed row selects, with 5 of 35,217 compare points resting on random cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-tile-2 (tile-route-4)
     - signoff-tile-3 (tile-route-5)
   * - Setup WNS at SS, ``func`` and ``mbist``
     - −134.4 ps, 3,102 of 23,217 endpoints, TNS −100.6 ns
     - −155.2 ps, 4,605 of 23,217 endpoints, TNS −227.4 ns
   * - Hold WNS at SS, TT and FF
     - −21.1, −37.2, −50.6 ps
     - +16.7, +6.4, −0.3 ps (one endpoint)
   * - Router markers, DRC markers, traced shorts
     - 26,909, 554, 2,441
     - 26,796, 578, 2,331
   * - Clock skew and port register skew (limit 44.4 ps)
     - 82.7 ps, 45.3 ps
     - 41.1 ps, 19.0 ps
   * - Pins over the slew limit at SS
     - 43
     - 107
   * - Power and static drop, functional workload
     - 30.4 mW, 0.318%
     - 30.5 mW, 0.572% (VSS)
   * - Utilization
     - 74.7%
     - 74.0%

Bench (15 of 15), coverage (99.9% of lines, 99.2% of branches), mutants (93%, 95% in control), gate-level runs (24 of 24), equiv, rtl, structure, crossings, clocks, power and the constraint checks pass.

The static drop fails on VSS:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 796 s
           fail drop/VSS: 0.57214 % (at most 0.5), 4 mV at clkbuf_4_5__f_clk (75.546, 47.52)

The M5 straps started 0.3 um from the core's left edge, so the rails ran 4.5 um past the last pair at the right edge, where this build put a group of clock buffers.
The pairs are now centred in the core, 2.388 um from each edge, which the grid stage of the changed script shows.
The tile has not been rebuilt with that grid, so the row stays open.

The shift workload (``signoff/vtb_tile_shift.toml``) was not run on this database.
