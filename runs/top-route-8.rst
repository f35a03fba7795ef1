top-route-8
===========

This is the top built through the flow on the RTL with three changes: the BIST select and command word registered beside each staging bank, ``scan_en`` retimed into one register a phase (``rtl/vtb_scan_enable.sv``, connected by ``flow/top_scan.tcl``), and the dispatcher's head limit cut to its 11 variable bits.
It stands on tile-route-11's views (a folder of hard links, ``build/vtb_tile11``), in index order with the wrap register, with ``NUM_CORES=4`` and one route pass.
It was built to try the new RTL and scan stage in the flow, not for sign-off: no signoff run was made on it beyond the rtl and equiv checks.

Results
-------

The scan stage moved 119 clock gates and 14,584 scan flops to the enable of their phase (``Clock gates on the phase scan enables: 119, scan flops: 14584``).
Looking up each instance's phase took 450 s of the stage's 500 s.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own sessions)
     - top-route-7
     - top-route-8
   * - Placement, flow mode: WNS, TNS
     - −164.1 ps, −31.4 ns
     - −72.1 ps, −0.51 ns
   * - ``shift`` setup at SS at global route
     - −934.8 ps
     - −524.8 ps
   * - ``shift`` hold at FF after the global route's repair
     - −204.1 ps, 1,081 endpoints
     - −215.2 ps, 534 endpoints
   * - ``func`` setup at SS, routed: WNS, TNS, endpoints
     - −292.3 ps, −107.3 ns, 1,884
     - −314.3 ps, −123.3 ns, 2,103
   * - ``func`` hold at SS, routed
     - −73.3 ps
     - −130.2 ps (``vrf_rd_valid[2]`` into tile 2)
   * - Router violations after one pass
     - 21,178
     - 18,881
   * - Utilization after routing
     - 77%
     - 77%

The worst ``func`` setup paths are still those of the wrap register across the strip (``spare_valid`` to ``in_ready``, −314.3 ps; ``out_valid`` to the status logic's ``idle``, −263.2 ps; tile 0's fragment into the head entry, −256.7 ps), which the plan's folded tile order removes.
The BIST select no longer sets the ``shift`` setup figure (−411.8 ps into bank 6's macro in signoff-top-6); the path that now does was not reported by the flow.

The rtl and equiv checks on this database (``signoff run signoff/vtb_top.toml --only rtl,equiv`` in a scratch checkout whose ``build/vtb_top`` is top-route-8):

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 77 s
         fail macros: 64 of 8616 macro inputs differ from the synthesised netlist: u_tile_7/scan_in[0], ...
   OPEN  rtl          4 of 6 items passed, 120 s
         error registers: 1 of 15119 registers' next states are undecided, with differences elsewhere:
               u_dispatcher.queue_blocked[8]
         fail macros: 64 of 8616 macro inputs differ from the RTL: u_tile_7/scan_in[0], ...

The two slot limits of top-rtl-1 are proved, but one register that reads the head limit, ``queue_blocked[8]``, is now undecided while the 64 tile scan inputs differ, as top-rtl-1 saw for ``queue_blocked[6]`` and ``[10]`` with a tile scan input tied to 0.
The equiv result is the known ``tool:`` row.

Not run: sign-off of any other group, the decks, flat timing and the shift simulation on these netlists.
