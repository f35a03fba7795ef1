top-route-5
===========

This is the top on the RTL of top-place-6 and the views of tile-route-7, taken to GDS with ``make top-gds top-picture NUM_CORES=7`` on a new build folder.
It is the first top with the bump array that fills the die (14 by 5) and the M8 and M9 mesh of 2 µm pairs every 6.25 µm, the delayed clock gates of the tree stage, the phase balance (``flow/top_phases.tcl``) and the shift hold stage (``flow/top_hold.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-4
     - top-route-5
   * - Synthesized cells of the top's own
     - 37,679
     - 37,356
   * - Placed cells, setup WNS and TNS at placement (flow mode)
     - not recorded
     - 50,055, −52.5 ps, −2.54 ns
   * - Tree stage: clock gates delayed, leaf delay cells, hold buffers (5% cap)
     - no gate delay
     - 109 gates (325 cells), 600 cells, 3,146 buffers
   * - Pair latencies at the tiles in capture, before and after the phase balance (ps)
     - not balanced
     - 1,676.2 to 2,163.3, then 2,171.4 to 2,189.2
   * - Shift hold at placement, before and after the shift hold stage (ps)
     - not repaired
     - −882.8 (48 endpoints), +10.1 (438 buffers)
   * - Global-route overflow
     - 18
     - 10
   * - Setup at SS, ``func``, flow extraction: WNS, TNS, endpoints
     - −464.9 ps, −395.2 ns
     - −375.2 ps, −189.1 ns, 1,985
   * - Hold at SS, ``func``, flow extraction
     - −146.7 ps
     - −165.0 ps
   * - Router violations after one pass
     - 20,298
     - 19,536
   * - Utilization
     - 76.2%
     - 76%

The figures come from ``reports/*_summary.txt``, ``reports/final_func_*.rpt`` and the logs ``cts.log``, ``phases.log`` and ``hold.log`` of the top's build folder.

What it decided
---------------

The clock gates no longer lead: the dispatcher's slot gate enables, which missed by 382.3 ps in signoff-top-3, are off the worst list.
The worst paths now start at the core reset synchronizer, whose one output register drives the synchronous resets of the top's registers across the die, and at tile 0's fragment outputs into the wrap register:

.. code-block:: text

   -375.2 u_reset_sync.reset_out_n$_DFF_PN0_ u_wrap_register.in_ready$_DFF_P_
   -356.4 u_tile_0                           u_wrap_register.head_data_n[242]$_DFF_P_
   -342.9 u_reset_sync.reset_out_n$_DFF_PN0_ u_control.idle$_SDFF_PN0_

The reset needs a distribution of registered copies near its loads, released in the same cycle as the pin synchronizers, and the wrap path from tile 0 needs its register beside the tile.
Both are RTL changes and are not made.
The hold misses in ``func`` are the load and register data inputs (``ld_data`` into the north ports, −165.0 ps), whose registers run later than the port budget's reference, and the tree stage's hold repair stops at its 5% cap.

Not run: hold repair on the routed top, and detailed routing past its first pass.
