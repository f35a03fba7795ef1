signoff-tile-11
===============

This is the whole sign-off run of tile-route-13, the tile of the mended RTL, ``signoff run signoff/vtb_tile.toml -j 6 --out build/signoff/tile-11``, on the configuration after signoff-tile-10 (the ``op_desc[7]`` allowance and the ``vtb_tile:routing`` pending row removed).
It ran beside the top's flow and a top function run for part of the time.
The tile's RTL and layout are those of signoff-tile-10; the run was made to reach a verdict, which signoff-tile-10 did not (its audits had not finished when it was written).

.. code-block:: text

   SIGNOFF OPEN vtb_tile (not signed off): 25 passed; open: slack, electrical, record;
     not applicable: frozen, macros, antenna, rebuilt, levels, faults
   OPEN  slack        setup/func/SS and setup/mbist/SS: -0.074004 ns, frag_in_data[49] to u_aligner.st_data[33]
                      hold at FF in every mode: -0.010356 ns; hold at TT in every mode: -0.002056 ns
   OPEN  electrical   slew at SS in func, mbist, shift, capture and scan_enable: 4 pins over,
                      worst _64193_/A 0.3311 ns (at most 0.32)
   OPEN  record       runs/signoff.csv has no row

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-tile-11
   * - Setup at SS, ``func`` and ``mbist``
     - −74.0 ps; TT +69.1 ps, FF +130.6 ps
   * - Setup in ``scan_enable``
     - +81.4 ps at SS
   * - Setup in ``shift`` and ``capture``
     - +1,826.8 ps at SS
   * - Hold, every mode
     - +6.1 ps at SS, −2.1 ps at TT, −10.4 ps at FF
   * - Slew
     - 4 pins over 0.32 ns at SS, worst 0.3311 ns; met at TT (0.3003 ns) and FF (0.3136 ns)
   * - Clock
     - latency 374.4 ps at SS, skew 61.6 ps, port skew 33.8 ps, clock slew 46.4 ps
   * - Cells
     - 56,905 synthesized, 53,292 logic cells, 67,376 placed, utilization 67.8%
   * - Power and drop
     - 29.74 mW, 2.216 mV (0.317%)
   * - Coverage and mutants
     - 99.87% of lines, 99.22% of branches; mutants 86.7%, 95.0% in control

The slack and electrical items fail on the figures that their pending rows give, so they stand as open.
Clocks, sdc, constrained and exceptions pass; their audits took about 94 minutes (5,658 s), against about 22 minutes for each other check of the timing group.
Lock, design, bench, coverage, mutants, gatesim (24 of 24), size, equiv, rtl, structure, crossings, placement, grid, routing, power, ir, drc, lvs, corners, parasitics and goals pass.
