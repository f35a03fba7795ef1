signoff-tile-7
==============

This is the whole sign-off run of tile-route-11, ``signoff run signoff/vtb_tile.toml -j 12``, on the database with four detailed-route passes.
It took about 2,040 s, most of it in the timing audits.

.. code-block:: text

   SIGNOFF FAIL vtb_tile (not signed off): 22 passed; failed: electrical; open: routing, drc, lvs, slack, record

The one failure is the electrical check's own rule for a pending row that no longer matches anything: every pin now meets the slew limit, so the row ``vtb_tile:electrical`` was removed after the run.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-tile-6
     - signoff-tile-7
   * - Setup at SS, ``func``
     - −99.9 ps, 1,482 endpoints, 30.4 ns in all
     - −69.6 ps, 1,088 endpoints, 14.46 ns in all
   * - Hold, ``func``
     - −1.9 ps at FF, 4 endpoints
     - −45.3 ps at SS, −34.1 ps at TT, −31.8 ps at FF, at ``u_aligner.fir_data[73]`` (5 endpoints at FF)
   * - Pins over the slew limit at SS
     - 19
     - 0
   * - Router violations, traced shorts
     - 29,817, 1,872
     - 1,640, 112
   * - DRC markers in rules that stock blocks do not break
     - mostly under the north-east input pins (M4.S.2 310, M4.AUX.3 128, M4.S.1 96, V4.S.1-2-3 85, M5.S.2 48)
     - 38 in 7 rules, on 36 of 160 windows
   * - Power
     - 30.9 mW
     - 30.8 mW

.. code-block:: text

   OPEN  slack        46 of 60 items passed, 391 s
           fail setup/func/SS: -0.06956 ns (at least 0), frag_in_data[12] to u_aligner.st_data[84]$_DFFE_PP_/D; 1088 of 24899 endpoints miss, by 14.46 ns in all
           fail hold/func/SS: -0.045304 ns (at least 0), frag_in_data[73] to u_aligner.fir_data[73]$_DFF_P_/D; 1 of 24899 endpoints miss, by 0.0453 ns in all
   OPEN  lvs          6 of 7 items passed, 180 s
           fail shorts: 112 shorts: frag_in_mask[17] to frag_in_mask[18] to net59, frag_in_data[170] to frag_in_mask[15] to net21015, ...
   OPEN  drc          3 of 10 items passed, 464 s
           fail rule/M4.S.2: 14 of 'Min. horizontal spacing between M4 : 40nm' at (36.10, 60.68) in vtb_tile, ...

Many of the remaining router and deck markers sit on the byte clock nets of the transpose buffer (``u_buffer.g_set[*].g_row[*].g_column[*].byte_clk``) between y = 40 and 80 µm, where each byte gate drives its eight registers without a tree.
The hold miss is the register that the global route stage's repair left, and the ECO stage's endpoint padding, not run on this database, is meant for it.
Lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, grid, power, ir, corners, parasitics, clocks, sdc, constrained, exceptions and goals pass.
