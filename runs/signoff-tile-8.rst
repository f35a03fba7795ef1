signoff-tile-8
==============

This is the whole sign-off run of tile-route-12's routed database without the ECO stage (``TILE_FINAL_FROM=route``), ``signoff run signoff/vtb_tile.toml -j 4``.
It took 4,832 s, most of it in the timing audits, with the ECO stage and a top build running beside it.

.. code-block:: text

   SIGNOFF FAIL vtb_tile (not signed off): 22 passed; failed: drc, lvs, electrical; open: routing, slack, record

DRC and LVS fail only on the check's own rule for pending rows that no longer match anything: the decks find no marker in the rules that stock blocks do not break, and the trace finds no short, so the rows ``vtb_tile:drc`` and ``vtb_tile:lvs`` were removed after the run.
Electrical fails on slew at FF, which was not yet in the pending list.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-tile-7 (tile-route-11)
     - signoff-tile-8 (tile-route-12)
   * - Setup at SS, ``func``
     - −69.6 ps, 1,088 endpoints, 14.46 ns in all
     - −76.0 ps, 1,384 endpoints, 20 ns in all
   * - Hold
     - −45.3 ps at SS, −34.1 ps at TT, −31.8 ps at FF (``u_aligner.fir_data[73]``)
     - met at SS and TT; −2.3 ps at FF, 3 endpoints (``tile_index[0]`` into ``tile_number[0]``)
   * - Pins over the slew limit
     - none
     - 29 at FF in every mode, none at SS or TT
   * - Violations counted by the routing check
     - 892 in 26 rule items, and 205 shorts
     - 5 in 3 rule items
   * - DRC markers in rules that stock blocks do not break, traced shorts
     - 38, 112
     - none, none
   * - Power, static drop
     - 30.8 mW
     - 30.7 mW, 0.33%
   * - Utilization, placed cells
     - 69%
     - 68.5%, 68,769

.. code-block:: text

   OPEN  slack        54 of 60 items passed, 1552 s
           fail setup/func/SS: -0.075968 ns (at least 0), frag_in_data[75] to u_aligner.frag_out_data[179]$_DFF_P_/D; 1384 of 24899 endpoints miss, by 20 ns in all
           fail hold/func/FF: -0.002346 ns (at least 0), tile_index[0] to tile_number[0]$_DFF_P_/D; 3 of 24899 endpoints miss, by 0.003432 ns in all
   FAIL  electrical   21 of 25 items passed, 1548 s
           fail slew/func/FF: 29 pins over; worst _78621_/C 0.3366 ns (at most 0.32), _78013_/A1 0.3366 ns (at most 0.32)
   OPEN  routing      5 of 8 items passed, 1598 s
           fail rules/Lef58EolKeepOut/M3: 3 in .../routing/violations.txt: frag_in_data[131] and frag_in_data[139] at 69.516 187.767 um, ...
           fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VDD and net15219 at 19.907 187.110 um

The 29 slow pins are all loads of ``net14366``, which one ``BUFx10`` (``place14382``) drives to 112 loads; the router also warned about the net's size.
The five routing violations lie under the north edge's pins.
The router's two other violations, M5 spacing between the ``clk`` pin and the pins on the tracks beside it, are not counted, because the check holds nets with a non-default rule to the LEF's spacing.
The hold misses come from a tile strap input into its register, and are 2.3 ps at most.

The ECO stage is written for all three: its repair on tile-route-12's extracted wires took setup to −16.2 ps in the flow's figures and padded the hold misses, and it takes the tree's rule off the ``clk`` net.
Its incremental route failed (``runs/tile-route-12.rst``), and the run that routes every net again had not finished when this record was written.
Lock, placement, size, structure, design, grid, equiv, bench, crossings, power, coverage, parasitics, corners, ir, rtl, gatesim, mutants, exceptions, clocks, constrained, sdc and goals pass.
