top-place-4
===========

This run places the top again with a routing passage under the staging
banks and the first views of the tile with the ``frag_in_direct`` port. It
ran ``make build/vtb_top/place.odb NUM_CORES=4`` with ``-o`` on the four tile
views, because make would otherwise try to rebuild the tile from its routed
database.

Cause
-----

The overflow of top-cts-1, drawn as a map from its congestion report, lies
on the footprint of every bank that has a tile to its east, and at the tile
corners just below it. Bank 0, at the east end of tile 7, has none. The
tiles block M1 to M6, so every east-west wire of the top runs in the strip,
and over a macro only M6 is free. The fragment bus of tile t leaves the tile
at the west end of its north edge, east of bank t, and must pass the macro
to reach its pins on the west side.

.. list-table:: Overflow of top-cts-1 by distance from the nearest bank's centre
   :header-rows: 1

   * - Distance (µm)
     - −12 to −8
     - −8 to −4
     - −4 to 0
     - 0 to 4
     - 4 to 8
     - 8 to 12
   * - Overflow
     - 97
     - 1,958
     - 3,877
     - 4,196
     - 1,217
     - 85

Fix
---

``flow/top_floorplan.tcl`` raises the banks by a passage of 8.64 µm above
the tiles' keep-out and puts soft placement blockages in the passage under
each macro and in a 3 µm band at its west pins. The strip grows from 43.20
to 51.84 µm and the die to 679.104 × 248.400 µm.

.. code-block:: none

   Die 679.104 x 248.400 um: south band 2.16 um, strip 51.84 um, channels 7.776 um
   Placement density 0.442 (lowest feasible 0.290)

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-3
     - top-place-4
   * - Cells placed (no taps or macros)
     - 47,456
     - 47,198 (8,340.9 µm²)
   * - Placement density
     - 0.490
     - 0.442
   * - Flow-mode WNS at SS, ideal clocks
     - −535.0 ps (func)
     - −249.3 ps
   * - Flow-mode TNS
     - −12.1 ns (func)
     - −6,866.3 ns

The tile views of this run came from the tile's repaired placement without
a clock tree (a clock pin of 1,638.6 fF and a clock tree path of 965 to
6,182 ps), so the slack figures are not comparable with top-place-3 and
serve only as a record. Views of the tile with its tree arrived during the
run, with the same LEF, so the placement was kept for the clock tree.

Not run or not checked
----------------------

- The place report (``reports/place_func_summary.txt``) and the floorplan
  check were not run.
- ``scripts/bump_sources.tcl`` was not run for the taller die, so
  ``signoff/vtb_top.bumps.toml`` still holds the bumps of the old outline.
