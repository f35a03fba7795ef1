tile-route-2
============

This is the tile of the current RTL (``BUFFER_SETS`` = 2, ``st_last`` with its reset) taken past placement with ``make tile-all NUM_CORES=6`` in ``build/vtb_tile``.
Its placement is that of tile-place-3 with the reset flop added, and the stages after it are those of tile-route-1 with three changes: a latency balance step after the clock tree, a bound on setup repair, and hold repair moved from global routing to a repair stage on the routed database.

Clock tree
----------

The tree builder balances the clock gates' input pins with the free registers and then pads the free branch.
In this tile it put nine ``BUFx12f`` delay buffers (180 ps) at the root of the free register tree, so the clock reaches the registers at about 400 ps at SS.
The registers behind small gates still came out up to 65 ps early.
``flow/clock_balance.tcl`` walks the built tree from the clock port, finds each branch whose latest register is at least 15 ps ahead of the latest register in the tile, and puts a chain of ``BUFx2`` cells in front of the branch's driver.
It took eight rounds and 371 cells.

.. code-block:: text

   balance clk round 1: latest 403.6 ps against 403.6, 55 early branches
   balance clk round 8: latest 417.0 ps against 403.6, 0 early branches
   balance clk: 371 delay cells

Two costs remain from the tree's depth, and both are in the worst paths.
The clock gates' enable checks see their gate's input pin at about 215 ps against 400 ps at the launching register, so every enable path loses about 190 ps.
The free and gated trees part at the clock port, so the 5% OCV applies to the whole 400 ps on both sides of each path without any reconvergence credit.

Setup repair after the tree ran to 800 passes and stopped at −77.5 ps.
Hold repair at SS and FF with a 10 ps margin then found 8,572 endpoints and inserted 11,128 buffers, and utilization rose from 64% to 77%.
On the balanced tree before repair, two thirds of the hold misses (2,091 of 3,153, worst −60.3 ps, median −9.3 ps) were on scan inputs, whose chains are stitched by location across branches of the tree.

Global route
------------

Global routing ended without overflow:

.. code-block:: text

   M2              315138        186526           59.19%             0 /  0 /  0
   M3              484488        347299           71.68%             0 /  0 /  0
   M4              368902        176731           47.91%             0 /  0 /  0
   M5              357480        207609           58.08%             0 /  0 /  0
   M6              226566         47280           20.87%             0 /  0 /  0
   Total          1752574        965445           55.09%             0 /  0 /  0

With global-route parasitics the setup WNS in flow mode read −240.6 ps and hold −33.1 ps on 2,152 endpoints, mostly scan inputs of the beat queue.
Hold repair with incremental global routing then brought hold to −13.0 ps with 2,174 buffers, but stopped making progress at its last endpoint for over twenty minutes and was stopped.
Global routing was run again without hold repair, and hold moved to a repair stage on the routed database (``flow/eco.tcl``).

Detailed route
--------------

The first unbounded detailed route (8 threads) took 38 minutes for its first pass and left 31,245 violations.
Its second pass reached 20% in 14 minutes with 50,880 violations in its regions, so the whole route would not have ended within the session, and it was stopped.
The route is now bounded by ``ROUTE_PASSES`` (default 1), and the run was repeated with one pass on 11 threads, so that the tile reaches fill, GDS and its views with the router's violations left in, for sign-off to count.
The cause is the utilization after the hold buffers (77%) with M3 at 72% of its tracks in global routing.

The one-pass route took 41 minutes and left 50,880 router violations, with no antenna violation (the kit has no antenna rules).
Fill placed 116,211 filler cells, and the final stage wrote the database, DEF, netlists and SPEF, then the GDS and the four views (LEF and one Liberty file a corner, each in a session of its own).

Final timing
------------

From ``make tile-report`` on the final database with the extracted parasitics (``reports/final_*_summary.txt``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS at SS (ps)
     - Setup TNS (ns)
     - Failing endpoints
     - Hold WNS, SS and FF (ps)
   * - ``func``
     - −311.6
     - −1,167.9
     - 7,681
     - −17.7 and −32.2
   * - ``shift``
     - +2,476.6
     - 0
     - 0
     - +27.7 and +6.4
   * - ``capture``
     - +1,830.7
     - 0
     - 0
     - −17.7 and −32.2

The worst func paths all start at ``store_mode`` and end in the transpose buffer (971 endpoints down to −311.6 ps).
The flop selects between the load data and the network output at the head of the write path, so its fanout tree (105 ps at placement) and the whole write logic lie on one path, and the clock tree adds about 65 ps of skew and OCV against it.
Next come the store data and register write data (−250 ps), the network input (−240 ps) and the clock gate enables.
This calls for an RTL change before the next pass: the write path must not start at a mode flop with thousands of loads.

Not run here: the hold repair stage on the routed database (``make tile-eco``), because setup is far from met; detailed routing past its first pass.
