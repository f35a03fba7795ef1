top-place-6
===========

This run places the top with its handshake pins gated by reset
synchronizers of their own, without the bank bypass between neighbouring
tiles, and with a new ready for the wrap path. It ran ``make top-place
NUM_CORES=4`` with ``-o`` on the four tile views (the routed tile of
tile-route-5). The run it is compared with is the placement of the unchanged
RTL on the same views, reported with ``flow/report.tcl`` on a copy of its
``place.odb``. All figures are ``func`` at SS with placement parasitics and
ideal clocks, from ``reports/place_func_summary.txt`` and
``reports/place_func_setup_ends.rpt``.

Cause
-----

The placement of the unchanged RTL misses setup at 460 endpoints:

.. code-block:: none

   vrf_rd_ready[7] (output)              503.80  941.76 -437.96 (VIOLATED)
   ld_ready[7] (output)                  458.80  816.28 -357.48 (VIOLATED)
   u_tile_0/frag_out_ready (vtb_tile)    276.12  506.58 -230.46 (VIOLATED)
   ld_start (output)                     458.80  588.17 -129.37 (VIOLATED)
   u_tile_0/frag_in_valid (vtb_tile)     308.53  412.64 -104.11 (VIOLATED)
   u_tile_5/frag_in_data[226] (vtb_tile)  325.29  378.62  -53.33 (VIOLATED)

Every handshake output was ANDed with the core reset synchronizer's output,
which reaches the pins only through its buffer tree across the die. The
ready of the wrap path stood 520 µm from tile 0 (see top-place-5). Each bank
passed an arriving fragment straight to its west tile, so a path ran from one
tile's ``frag_out`` register to the next tile's ``frag_in`` logic in one
cycle, while the budgets of both tiles assume a register in the bank.

The rtl check of signoff-top-2 found no partner for the dispatcher's done
counts and credits. Synthesis had regrouped the bits of the two unpacked
arrays into words of its own (``done_count[0..1][0..27]``,
``credit[0..1][0..11]``), so their names matched nothing in the RTL, and the
slot, queue and credit registers fed by them could not be proved either.

Change
------

- Each group of handshake pins (west, and north and south of every column)
  has its own reset synchronizer, kept apart in synthesis. The placer puts
  the south ones in the band below the tiles. The dispatcher takes
  ``op_valid`` through the west gate, so that a gate released an edge late
  never lets it accept an operation unseen at the pins.
- Banks 1 to 7 put every fragment into a merge line. Bank 0 keeps its bypass,
  because its input is already the wrap register. A fragment now reaches
  every tile one cycle after it is offered, as on tile 7 before (see the
  plan, Staging banks, for why this keeps the rate).
- The wrap path's ready has two copies with the same next state, made beside
  bank 0: one for the entries and one for tile 0's pin, on tile 0's clock.
  The pin's copy stands at x = 61.6 µm.
- Each bank's empty flag is decoded from its state, and the top registers
  the eight flags once beside the memory test.
- ``ld_ready`` is the tile's ready ANDed with the column's gate alone.
- The dispatcher's done counts and credits are packed arrays. The synthesized
  netlist names them ``done_count[0]`` to ``done_count[55]`` and
  ``credit[0]`` to ``credit[23]``.

Three placements of intermediate forms showed what the last three changes
are for. With a credit count beside tile 0, the count and the ready were
placed beside bank 0 (``frag_out_ready`` −230.2 ps), and the bank's own
empty register, which had no load left in the bank, was drawn west
(−74.8 ps). With the ready selected by ``frag_out_valid`` on the entries'
clock phase, the scan stage stitched it next to tile 6 (−193.4 ps), and the
empty decode fed ``u_bist.select`` across the die (−352.5 ps). On tile 0's
clock the same ready met its pin but synthesis folded the select into the
entries' logic, so ``frag_out_valid`` crossed the strip and came back
(−308.0 ps into the ready).

Results
-------

.. list-table:: Placement, ``func`` at SS
   :header-rows: 1

   * - Figure
     - Unchanged RTL
     - top-place-6
   * - WNS (ps)
     - −438.0
     - −49.9
   * - TNS (ns)
     - −13.51
     - −0.11
   * - Failing endpoints
     - 460
     - 8
   * - ``vrf_rd_ready[7]``
     - −438.0
     - +145.7
   * - ``ld_ready[7]``, worst ``ld_ready``
     - −357.5, −357.5
     - +12.8, −3.0 (``ld_ready[6]``)
   * - ``ld_start``, ``op_ready``
     - −129.4, −90.6
     - +47.0, +108.9
   * - ``u_tile_0/frag_out_ready``
     - −230.5
     - +96.1
   * - ``u_tile_0/frag_in_valid``
     - −104.1
     - +107.8
   * - ``u_tile_7/frag_in_valid``
     - +55.4
     - +76.6
   * - Worst ``frag_in_data``, tiles 0 to 6
     - −53.3 (tile 5)
     - +61.5 (tile 0)
   * - Dispatcher registers failing, worst
     - 244, −59.3
     - 2, −8.5
   * - Hold WNS at FF (ps)
     - −68.3
     - −68.3
   * - Cells synthesized (top's own)
     - 37,695
     - 37,228
   * - Flops synthesized
     - 14,716
     - 14,505
   * - Area synthesized (µm²)
     - 8,947.8
     - 8,794.4
   * - Cells placed
     - 50,942
     - 49,773

The flop count falls by 224 select flops in banks 1 to 7 and rises by 34
for the pin synchronizers. The worst path is now the memory test's compare
in bank 6:

.. code-block:: none

   g_bank[6].u_staging_bank.bist_mismatch$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  830.47  880.38  -49.91 (VIOLATED)
   g_bank[5].u_staging_bank.bist_mismatch$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  829.91  858.96  -29.06 (VIOLATED)
   u_wrap_register.head_data_n[133]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  822.04  836.60  -14.56 (VIOLATED)

The testbench gives 256 B/cycle for loads and stores at offsets 0, 5 and 31,
a load latency of 8 cycles and at least 252.4 B/cycle for every shape, as the
unchanged RTL does. ``signoff run --only lock,design,bench,mutants`` passes at
both levels, with mutant 91 of the top's draw (a maximum in tile 7's
drain-start model) a survivor that signoff-top-2 caught, and
``make ci-unit`` passes.

Not run or not checked
----------------------

- No clock tree, routing or setup repair, and shift, capture and mbist were
  not timed.
- The rtl check was not run, so the dispatcher's registers are not yet shown
  to match. The netlist names were checked by hand.
- The memory test's compare in banks 5 and 6 misses by up to 49.9 ps and was
  not analysed.
