top-route-7
===========

This is the top on the frozen RTL and the views of tile-route-10, built in a folder of its own (``build/vtb_top_r7``) with the flow changes that top-causes-1 called for.
Synthesis was taken from top-route-6, and the stages from the floorplan to the final views ran with ``make TOP_BUILD=build/vtb_top_r7 TILE_BUILD=build/vtb_tile10 NUM_CORES=5``, target by target up to ``top-final``, with one detailed-route pass.
The tile's views were named to make with ``-o``, because ``build/vtb_tile10`` holds them without the stamps of the tile's stages, and make would otherwise start the tile's synthesis.
No GDS and no sign-off were made from it.
Its tile views are not those of top-route-6 (tile-route-9), so part of every difference below is the tile's.
With the new views the tree builder clocked the top registers 120.9 ps later on average (1,070.7 ps against 949.8 ps at SS), which makes every derate on the tree larger.

Changes
-------

The tree builder clones a clock gating cell whose sinks lie far apart unless the cell is fixed.
In top-route-6 it cloned pair 3's clock mux (``clone_1__46542_``) and the AND2 ahead of the muxes (``clone_1__46538_``), whose input then ran at 3.666 ns of slew.
The tree stage now sets the four pair muxes and that AND2 FIRM before the tree.
From the tree on, every net of the clock network is dont_touch, so that no later repair buffers it or resizes its driver.
The network is found by a walk from ``clk``, ``reg_clk`` and the divider's outputs through every cell up to the registers, latches, tiles and macros, and the phase stage releases it for its delay chains and sets it again.
The cells themselves stay free, because odb refuses to reconnect a pin of a dont_touch cell (ODB-0369), and the resizer reconnects the muxes' ``test_mode`` pins whenever it buffers that net.

The hold stages read run-time copies of the platform's sequential Liberty without the clock gates' condition on ENA and SE, so that the registers behind clock gates are timed in ``shift``.
Their cap rises from 3% to 6% of the instances, since top-causes-1 estimated about 2,960 buffers for them.

The repairs of placement, of the tree stage before the tree and of the global-route stage run with ``test_mode`` free of its case analysis, and with a slew and capacitance margin of 30% (routed wires of 0.247 fF/µm against the estimate's 0.173 fF/µm).

The leaf drivers whose registers mostly take a data input port are aimed at the mean of the tree builder's arrivals instead of its 98th percentile, unless one of those registers has under 100 ps of setup slack.
The chains reached 265 leaf drivers, and the 2,179 port registers ended 57.9 ps ahead of the mean of the top registers at SS.
A new stage after global route (``groute_func``) repairs ``func`` hold on the global-route parasitics before the ``shift`` repair, capped at 8% of the instances and kept 20 ps clear of setup failures.

A north port's read select that arrives over 20 ps after its twin now moves to its twin's leaf.
In this tree only column 5's first select moved (25.0 ps), and every other pair was within 20 ps or lay over 30 µm apart.

Results
-------

The tree-stage figures are the flow's own, from both corners in one session.
The others come from OpenROAD sessions of one mode and one corner each, on ``groute.odb`` with the global-route estimate and on ``final.odb`` with the flow's ``final.spef``, with the committed SDC and the sequential Liberty without the clock gates' condition.
The same sessions were run on top-route-6's databases with the views of tile-route-9.
On top-route-6's final database they give exactly signoff-top-6's ``shift`` figures (−411.8 and −267.5 ps at SS, −136.1 ps at FF) and its 266 slew pins.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - top-route-6
     - top-route-7
   * - Tree stage, flow mode: setup WNS, TNS
     - −230.4 ps, −109.5 ns
     - −224.6 ps, −93.5 ns
   * - Tree stage, flow mode: hold WNS
     - −68.2 ps
     - −127.3 ps
   * - Tree stage: hold buffers (cap 5%), port buffers made delay cells
     - 3,111, 3,419
     - 3,152, 1,221
   * - Hold stage, ``shift``: buffers, failing endpoints after
     - 333, 0 (registers behind clock gates not timed)
     - 3,973 (cap 6%), 3,836
   * - Global route, ``func`` SS: setup WNS, TNS, endpoints
     - −346.9 ps, −124.5 ns, 1,914
     - −308.2 ps, −111.3 ns, 1,886
   * - Global route, ``func`` hold: SS, FF
     - −84.7 ps (1,676), −64.7 ps (2,834, TNS −55.2 ns)
     - −68.7 ps (30), −75.6 ps (1,508, TNS −13.1 ns)
   * - Global route, ``shift`` SS: setup, hold
     - −520.6 ps (160), −277.8 ps (2,248)
     - −362.8 ps (160), −170.3 ps (19)
   * - Global route, ``shift`` FF: hold
     - −140.6 ps (3,917, TNS −50.5 ns)
     - −204.1 ps (1,080, TNS −5.0 ns)
   * - Hold buffers at global route: ``func``, ``shift``
     - none, 155
     - 9,472, 4,779 (both at their cap)
   * - Clock-path cells cloned, buffered or resized after the tree
     - 2 clones, 2 buffers (``wire30357``, ``wire30358``)
     - none
   * - Slew pins at SS, global route (worst)
     - 223 (6,162.6 ps)
     - 319 (490.8 ps)
   * - Global-route overflow
     - 4
     - 2
   * - Utilization
     - 76% (133,608 µm²)
     - 77% (134,731 µm²)
   * - Routed, ``func`` SS: setup WNS, TNS, endpoints
     - −296.0 ps, −144.7 ns, 2,171
     - −292.3 ps, −107.3 ns, 1,884
   * - Routed, ``func`` hold: SS, FF
     - −67.9 ps (1,626), −65.7 ps (3,634)
     - −73.0 ps (37), −61.3 ps (2,066)
   * - Routed, ``shift`` SS: setup, hold
     - −411.8 ps (160), −267.5 ps (2,235)
     - −398.0 ps (160), −124.1 ps (26)
   * - Routed, ``shift`` FF: hold
     - −136.1 ps (4,166)
     - −168.3 ps (1,241)
   * - Routed slew pins at SS (worst)
     - 266 (3,666 ps)
     - 229 (404.8 ps)
   * - Router violations after one pass
     - 18,398
     - 21,178

Failing endpoints are in parentheses.
Top-route-6's routed ``func`` hold figures are signoff-top-6's.
On the routed database ``capture`` gives −398.0 ps of setup and −83.1 ps of hold at SS (``vrf_rd_valid`` into tiles 0 and 1) and −39.6 ps of hold at FF, against signoff-top-6's −411.8, −70.4 and −56.5 ps.
``mbist`` at SS gives −292.3 and −73.0 ps, as ``func`` does.
The clock-path row compares a listing of the clock network in each database after the tree with the final one.
In top-route-7 the only cells added after the tree stage are the 43 delay cells of the phase stage, no cell was removed or resized, and there is no clone.

.. code-block:: text

   Port registers: 2179, aimed at the mean 1070.7 ps through 265 leaf drivers, the rest at 1140.6 ps
   Port registers: 2179, mean clock arrival 1095.9 ps
   Set 3670 clock nets dont_touch (5199 cells in the clock network)
   [INFO RSZ-0032] Inserted 5616 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   Hold repair in func added 9472 cells

Stage times were 913 s for placement, 825 s for the tree, 137 s for the phases, 188 s for the ``shift`` hold stage, 387 s for global route, 1,091 s for the ``func`` hold repair, 402 s for the ``shift`` repair on the route, 1,270 s for detailed routing and 448 s for the final stage.

Open items
----------

Every hold repair after the tree stopped at its cap, and the routed database still misses hold in ``shift`` at FF on 1,241 endpoints.
The worst is the chain hop from the register port's ``u_sync_busy`` into bank 5's ``bist_mismatch`` (−204.1 ps at global route), which is launched at 1,333.0 ps and captured at 1,688.0 ps at FF, because the phase stage balances the register port's phase at SS only.
The repairs also run both corners in one session, where the phase clocks mix the corners' latencies, and the flow's own ``shift`` setup figure at global route (−934.6 ps at SS) is that mix rather than the −362.8 ps of a session at SS alone.

On the routed database the data inputs miss ``func`` hold at FF on 1,874 endpoints, at worst by 52.6 ps (``st_ready[5]`` into column 5's ``read_entry``), and at SS on 35.
``func`` hold at FF is otherwise set by bank 0's staging macro, whose write data from the wrap register misses by 61.3 ps on the routed database, and at SS by ``vrf_rd_valid`` into the tiles (−73.0 ps), where tile-route-10's view asks for 272 ps of hold at the pin.
At the tree stage the same inputs and a chain hop into a lockup latch (``scan_lockup_1_9``) were already the worst hold paths.
The ``func`` repair reported 5,616 hold buffers, but it placed 9,472 cells, every one a ``hold`` buffer by name, and the difference was not traced.

The slew pins at global route rose from 223 to 319 while the worst fell from 6.2 ns to 491 ps.
They sit on placement buffers of high-fanout nets and on single long wires, whose global-route parasitics exceed the 30% margin of the repair, which still runs on the placement estimate.
Routed, 229 pins remain, at most 404.8 ps.

The BIST select's gates were not moved, so its path into bank 6's macro still sets ``shift`` setup at SS (−398.0 ps, 160 endpoints).
In this placement the select at x = 151.9 µm drives four placement buffers east to its first inverter (``_25073_``, INVx4 at x = 411.4 µm), whose output runs back west through ``place21820`` at x = 337.6 µm.
The wrap register path (−292.3 ps in ``func``) was left for an RTL change.

Not run: ``mbist`` at FF, the typical corner, GDS, sign-off, flat timing and the scan shift simulation.
The first tree run was stopped when the port registers matched no leaf driver (their names were compared in two different forms), and the phase stage failed once on repair buffers between a phase gate and its mux; both were fixed before the runs above.
