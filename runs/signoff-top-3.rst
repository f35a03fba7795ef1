signoff-top-3
=============

This is the sign-off of top-route-4 on the views of tile-route-5, run by groups, because a whole run of the top had not ended within a pass before (signoff-top-2).
Each group ran with ``signoff run signoff/vtb_top.toml --only GROUP`` into a folder of its own.
The timing sessions of ``func`` and ``mbist`` took about two hours each at the top, three at a time, so timing was also run on a copy of the configuration with only ``shift`` and ``capture`` as modes, to get those modes' reports within the pass.
A second copy with only ``func`` was stopped to leave memory to the CI run.
The copies are not part of the repository and signed off nothing.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Group
     - Result
     - Checks
   * - function
     - pass
     - design, bench (16 of 16), coverage, gatesim (24 of 24), mutants; goals pass with the bench's figures (256 B/cycle both ways, 8 cycles)
   * - logic
     - open
     - size (37,679 synthesized cells), structure (with the new register port entries), crossings pass; equiv open on 64 tile ``scan_in`` pins; rtl open
   * - layout
     - open
     - placement, macros, grid and power (345 mW) pass; routing open (13,134 router markers, 2,278 traced shorts); ir fails against 1.9%
   * - timing
     - open
     - shift and capture: corners and parasitics pass, slack and electrical fail; ``func`` and ``mbist``: the checks had not ended when this record was written
   * - decks
     - killed
     - the kernel stopped the run for want of memory after 45 of the GDS's 364 windows, when its trace of the GDS held 22 GB beside six timing sessions
   * - project
     - open
     - lock passes; levels open (the tile has no passing whole run); record open

The structure check first failed only because its row in ``signoff/pending`` had nothing left to hold open, and the row is removed.
So are those of macros, grid and power.

Timing
------

The worst slack of each mode and corner, from the timing sessions' ``setup.rpt`` and ``hold.rpt``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``, ``mbist``
     - −455.7
     - −201.5
     - −68.6
     - −154.6
     - −105.0
     - −91.5
   * - ``shift``, ``capture``
     - −345.4
     - −72.2
     - +9.3
     - −1,065.4
     - −786.3
     - −632.6

In ``func`` at SS, 4,467 of 27,799 endpoints miss setup (TNS −395.1 ns), which matches the flow's own figures for top-route-4.
The worst paths are the reset gates of the south pins (``u_reset_sync.reset_out_n`` to ``ld_ready[7]``) and the dispatcher's slot clock gate enables (−382.3 ps).
The first are changed in the RTL of top-place-6, the second not yet.

In ``shift`` the hold misses are of two kinds.
The reset synchronizer, on ``clk``, reaches registers of the north ports and banks that the phase clocks capture, and neighbouring flops of one chain on one phase miss hold by up to 0.9 ns (``g_entry.beat`` to ``g_entry.beat``).
The flow repairs hold in its own mode with ``clk`` alone, so it never sees the phase clocks, and the chains of the top are left unrepaired.
The shift setup misses run from the wrap entries into tile 7's ``frag_in_data``, which the tile's views time in every mode.

Drop
----

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 670 s
           fail drop/VDD: 3.4824 % (at most 1.9), 24.4 mV at g_bank[0].u_staging_bank.u_ram.u_macro (676.66, 228.624)
           fail drop/VSS: 4.9583 % (at most 1.9), 34.7 mV at g_bank[0].u_staging_bank.u_ram.u_macro (676.66, 228.24)

A first start of the ir check stopped because the bump feed points lay on no M9 wire.
The grid's straps had moved since the points were written, and ``scripts/bump_sources.tcl`` wrote them again from the top's grid.
The drop then rests on 345 mW, of which the eight tiles give 243.7 mW at their own run's 30.46 mW and the staging macros an estimate from their Liberty.
It is as high as the early estimate (ir-estimate-1, 5.1% streaming), so the mesh of M8 and M9 must be reworked before the top's floorplan is fixed.

Not run or not ended
--------------------

- The timing checks of ``func`` and ``mbist`` (clocks, sdc, constrained and exceptions among them) had not ended when this record was written.
- drc and lvs: the decks run was killed, as above.
- The shift workload at the top (``signoff/vtb_top_shift.toml``).
- ``flat_timing`` on the final databases.
