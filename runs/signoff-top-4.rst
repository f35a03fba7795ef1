signoff-top-4
=============

This is the sign-off of top-route-5 on the views of tile-route-7, run by groups, each with ``signoff run signoff/vtb_top.toml --only GROUP`` into a folder of its own.
Timing was run on a copy of the configuration with only ``shift`` and ``capture`` as modes, and equiv on a copy whose ``[[inserted]]`` ports also name the tiles' scan inputs, to try the tool's row again.
The copies are not part of the repository and signed off nothing.
The sign-off timing of ``func`` and ``mbist`` and the decks were not run: they took about two hours a mode in signoff-top-3, and the decks need about 22 GB.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Group
     - Result
     - Checks
   * - layout
     - open
     - placement, macros, grid and power (360.8 mW) pass; ir open (2.07% VDD, 1.95% VSS against 1.9%); routing open (11,554 router markers)
   * - logic
     - open
     - size (37,340 synthesized cells), structure and crossings pass; rtl open (566 registers that synthesis regrouped, 71 macro inputs)
   * - equiv
     - open
     - the copy with ``u_tile_*/scan_in*`` among the ports stops with "matches no port of the final netlist", so the row stays a tool row
   * - timing, ``shift`` and ``capture``
     - open
     - corners and parasitics pass; slack and electrical fail; clocks had not ended after 75 minutes when this record was written
   * - function
     - pass
     - gatesim 24 of 24 on the final netlists; the bench, coverage and mutants ran on the current RTL in CI and ``--only coverage``
   * - shift workload
     - pass
     - ``signoff/vtb_top_shift.toml``: power (323.3 mW) and ir (1.25% VDD, 1.24% VSS) pass

The crossings check first failed with 7,801 capture crossings between ``clk`` and the phases, because the test-mode cuts then named the two clocks, so that the check took them as unrelated.
The cuts now name the ``rst_n`` synchronizers and the divider instead, and the check passes.

Timing in the test modes
------------------------

.. code-block:: text

   fail setup/shift/SS: -0.31293 ns, u_bist.select$_SDFFE_PN0P_/QN to g_bank[6].u_staging_bank.u_ram.u_macro/raddr_in[2];
        159 of 15388 endpoints miss
   fail hold/shift/SS: -0.14723 ns, g_column[5].u_north_port.g_entry[1].beat[66]$_DFF_P_/QN to
        g_bank[6].u_staging_bank.g_lines.g_out_byte[5].out_select[1]$_DFF_P_/SI; 2499 of 15388 endpoints miss
   fail hold/capture/SS: -0.17458 ns, ld_data[8] to g_column[0].u_north_port.tile_ld_data[8]$_DFF_P_/D;
        1014 of 22499 endpoints miss

Against signoff-top-3 shift hold goes from −1,065.4 to −147.2 ps and shift setup from −345.4 to −312.9 ps.
The shift hold stage met hold at placement (+10.1 ps), so the routed tree and wires add about 150 ps on the hops between the north ports and the banks, which a hold repair on the routed top would take.
The setup misses end at the staging macros, which are clocked about 700 ps ahead of their banks' registers.

Drop
----

.. code-block:: text

   OPEN  ir  0 of 2 items passed, 592 s
     fail drop/VDD: 2.0666 % (at most 1.9), 14.5 mV at g_bank[0].u_staging_bank.u_ram.u_macro (676.66, 228.624)
     fail drop/VSS: 1.9473 % (at most 1.9), 13.6 mV at g_bank[6].u_staging_bank.u_ram.u_macro (516.676, 228.24)

The wider mesh and the bump array that fills the die took the drop from 3.48% and 4.96% (signoff-top-3), and it still sits at the staging macros.
The power rests on each tile's own run and on an estimate for the macros.
The shift workload (scan shift with random fill) draws 323.3 mW and drops 1.25%, so streaming is the case that sets the grid.

Not run
-------

- The sign-off timing of ``func`` and ``mbist`` (clocks, sdc, constrained and exceptions among them); the flow's own extraction gives ``func`` setup −375.2 ps and hold −165.0 ps at SS (top-route-5).
- drc and lvs.
- ``flat_timing`` on the final databases.
