top-route-9
===========

This is the top built through the flow from synthesis on the mended RTL of 231cf42, on views that tile-route-13's clock-tree stage gave (``TILE_VIEW_STAGE=cts``, a folder of its own, ``build/vtb_tile_cts``), with ``NUM_CORES=4`` and one route pass.
The tiles stay in index order with the wrap register.
It was built to see the mended RTL and the new test-pin constraints in the flow, not for sign-off.
The column idle register of 9f2237d, which this run led to, is not in it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (flow's own sessions)
     - top-route-8
     - top-route-9
   * - Synthesized cells of the top's own
     - 37,339 (top-route-6)
     - 43,918
   * - Placement, ``func``: WNS, TNS
     - −72.1 ps, −0.51 ns (flow mode)
     - −161.8 ps, −48.0 ns (``u_dispatcher.decode_desc[24]`` into ``queue_blocked[17]``)
   * - Clock tree: setup, TNS
     -
     - −276.0 ps, −136.4 ns, 3,489 hold buffers
   * - ``shift`` hold after the hold stage, SS and FF
     -
     - −970.3 ps at SS, −803.9 ps at FF, 3,579 endpoints, 4,398 hold buffers
   * - ``func`` setup at global route: WNS, TNS, endpoints
     -
     - −376.8 ps, −245.0 ns, 2,620
   * - ``func`` hold at global route
     -
     - −93.2 ps (``ld_data[801]`` into column 3's port register)
   * - ``func`` hold after the global route's repair, SS and FF
     -
     - −49.7 ps and −38.5 ps, 3,859 endpoints
   * - ``shift`` hold after the global route's repair, SS and FF
     - −215.2 ps at FF, 534 endpoints
     - −126.4 ps and −396.3 ps, 865 endpoints
   * - Global-route overflow
     - 4
     - 240
   * - Router violations after one pass
     - 18,881
     - 21,589

Causes
------

The store table's 16 slots set ``func`` setup.
The worst paths run from the slot read pointer (``u_dispatcher.slot_read[1]``) to the clock gates of every slot (−376.8 ps into ``g_slot[0]``'s gate), and from the decode register through the byte length and limit into the overlap bits (−161.8 ps at placement).
The column idle flag reached the status logic from column 6's store buffer in one cycle (−322.9 ps); 9f2237d registers it in the column.

The test pins are now timed against ``scan_clk_out`` at its pin.
Its edge leaves the divider about 165 ps after ``clk``, while phase 0 reaches the boundary register of ``scan_en`` about 1.1 ns after its own edge, so the hold of ``scan_en`` into ``u_scan_enable_boundary`` and ``g_scan_enable[0]`` misses by 970.3 ps at SS after the hold stage, and still by 396.3 ps at FF after the global route's repair, where it sets the ``shift`` hold figure.
The forwarded clock must be balanced with the phases that take the test pins, or the boundary registers clocked early, before ``shift`` and ``capture`` can close.

The global route's overflow of 240 and the router's 21,589 violations after one pass were not analysed in this run.
No sign-off run was made on this database.
