signoff-tile-12
===============

This is the whole sign-off run of tile-route-13 on the configuration that takes the ``scan_enable`` limits from the locked limit file alone, ``signoff run signoff/vtb_tile.toml -j 4 --record --out build/signoff/tile-12``, at commit 6170a28.
The layout, the RTL and the testbench are those of signoff-tile-11.
The run wrote the tile's first row set in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL vtb_tile (not signed off): 25 passed; failed: record; open: slack, electrical;
     not applicable: frozen, macros, antenna, rebuilt, levels, faults
   FAIL  record       fail pending/*: nothing fails under the pending row vtb_tile:record: remove the row
                      note: 15 figures were written to runs/signoff.csv, not compared

The record check failed only because the pending row for the missing record still stood once the run had written it.
The row is now removed.
Every other check gives the verdict and figures of signoff-tile-11.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-tile-12
   * - Setup, ``func`` and ``mbist``
     - −74.0 ps at SS (``frag_in_data[49]`` into ``u_aligner.st_data[33]``, 1,960 of 24,911 endpoints, 38.34 ns in all); +69.1 ps at TT, +130.6 ps at FF
   * - Setup, ``scan_enable``
     - +81.4 ps at SS, +450.3 ps at TT, +629.3 ps at FF
   * - Setup, ``shift`` and ``capture``
     - +1,826.8 ps at SS
   * - Hold, every mode
     - +6.1 ps at SS, −2.1 ps at TT (6 endpoints), −10.4 ps at FF (``frag_in_data[205]`` into ``u_aligner.fir_data[205]``, 115 endpoints)
   * - Slew
     - 4 pins over 0.32 ns at SS in every mode, worst 0.3311 ns at ``_64193_/A``
   * - Clocks
     - latency 374.4 ps at SS, skew 61.6 ps, port skew 33.8 ps, clock slew 46.4 ps; clocks, sdc, constrained and exceptions audits pass in all five modes (25, 47, 40 and 3 items)
   * - Cells and area
     - 56,905 synthesized, 67,376 placed, 67.8% of the core
   * - Power and drop
     - 29.74 mW, 2.216 mV (0.317%)
   * - Function
     - bench 15 of 15, gatesim 24 of 24, coverage 99.87% of lines and 99.22% of branches, mutants 86.7% (95.0% in control)
   * - Decks
     - drc passes (17,055 markers in rules that stock blocks also break are not judged), lvs passes
   * - Run time
     - 7,811 s, most of it in the four audits of ``scan_enable``, which started last

The mode ``scan_enable`` times the scan enable pin to every scan flop and clock gate of the tile with ``scan_en`` free, at every corner, and meets setup by 81.4 ps at SS.

Later RTL
---------

The one-set admission change after this run (6ad023c) alters the load ingress only when the tile is built with one buffer set.
``signoff run signoff/vtb_tile.toml --only lock,design,bench,coverage,mutants,rtl -j 3 --out build/signoff/tile-12-rtl`` on that RTL passes all six: bench 15 of 15, coverage, mutants, and rtl, which compares the RTL with tile-route-13's final netlist.
The figures of this run therefore stand for the RTL of 6ad023c.
