tile-route-12
=============

This is the tile built again from tile-route-11's repaired placement (``resize.odb``, itself tile-route-9's) with a new clock-tree stage, a new global route stage and six route passes, in a build folder of its own with ``NUM_CORES=10``.

Cause in tile-route-11
----------------------

The router's violations follow the byte clock nets.
986 of the 1,640 violations left after tile-route-11's fourth pass name a net ``u_buffer.g_set[*].g_row[*].g_column[*].byte_clk`` (754 of the 1,151 between y = 40 and 80 µm), and so did 3,122 of the 10,019 after the first pass.
The tree builder gives every gated net a tree, and each byte gate's output, as the root of its tree, takes the tree's non-default rule (``CTS_NDR_*``: double spacing on M1 to M3 and double width and spacing above).
The clock-tree stage then takes the three ``BUFx12f`` of each byte off and connects the byte's eight registers to the gate (``collapse_small_gated_trees``), so 512 nets with the double-spacing rule ran to 4,096 clock pins among the transpose buffer's dense cells.
The same step left 1,536 empty tree nets behind, because a tree net was tested for loads before the buffers below it were removed.

Changes
-------

* ``flow/clock_balance.tcl``: ``collapse_small_gated_trees`` clears the non-default rule of each collapsed gate's output and removes the tree's nets once every buffer is gone (``collapse: 2048 tree buffers and 1536 nets taken off 512 clock gates with at most 16 registers, 512 non-default rules cleared``).
* ``flow/global_route.tcl``: after the hold repair, the misses that it leaves are listed on global-route parasitics and padded at the register's own data pin on placement parasitics (``hold_miss_pins`` and ``pad_hold_endpoints`` in ``flow/hold_prune.tcl``). Here that was ``u_aligner.fir_data[42]``, four ``BUFx2``, hold slack −51.3 to +13.5 ps.
* ``TILE_ROUTE_PASSES`` is 6.

Clock tree and global route
---------------------------

The clock-tree stage gives the figures of tile-route-11 (setup −65.9 ps and TNS −3.24 ns on placement parasitics, 66% utilization, 1,612 s).

.. list-table::
   :header-rows: 1

   * - Figure (flow mode)
     - tile-route-11
     - tile-route-12
   * - First route: overflow, wire length
     - 0, 595,944 µm
     - 0, 592,271 µm
   * - Setup after the second route
     - −69.0 ps, TNS −10.6 ns
     - −67.3 ps, TNS −10.0 ns
   * - Hold after the second route
     - −46.0 ps on ``u_aligner.fir_data[73]``
     - −4.4 ps, TNS −13.7 ps
   * - Second route: overflow, wire length
     - 0, 619,987 µm
     - 9, 618,435 µm
   * - Hold buffers in the netlist
     - 4,628
     - 4,494 and 4 padding cells
   * - Stage time
     - 2,531 s
     - 2,443 s

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Router violations after pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - tile-route-11
     - 49,610 (30 min)
     - 10,019 (39 min)
     - 8,837 (38 min)
     - 1,640 (31 min)
     -
     -
   * - tile-route-12
     - 32,707 (13 min)
     - 4,705
     - 3,882
     - 283
     - 53
     - 7

The six passes took 3,542 s in all, against 8,661 s for tile-route-11's four.
Two of the seven violations left are M5 spacing between the ``clk`` pin at the north edge and the pins on the tracks beside it (``st_mask[15]``, ``ld_data[128]``): the port's net keeps the tree's double-spacing rule up to the pin.
Four are end-of-line rules between ``frag_in_data[139]`` and ``frag_in_data[131]`` on M3 under the north-east pins, and one is M3 spacing to VDD at (19.9, 187.1) µm.

Routed database
---------------

The final stage read the routed database directly (``TILE_FINAL_FROM=route``), with the flow's extraction: setup −72.1 ps at SS with a TNS of −16.7 ns, hold −2.3 ps (TNS −3.4 ps), utilization 68% (9,954 µm²), 71,236 placed cells without fillers.

ECO stage
---------

The ECO stage (``flow/eco.tcl``) was first tried on tile-route-11's routed database outside ``make``, and changed on what it showed:

* ``remove_buffers`` inside incremental global routing stopped with GRT-0703 (no segment at the pin position), so the hold buffers on failing setup paths are now taken off ahead of it, and the nets that they merged are marked for routing by connecting their loads again and routed before the repairs (RSZ-0074 otherwise).
* ``repair_timing -hold`` circled for over an hour on ``u_aligner.fir_data[73]``, at about 40 s an iteration with incremental routing, so the stage pads its hold misses at the register's own data or scan input instead.
* Ending the incremental route ran over half an hour in the maze router, so its overflow passes are bounded at 10.
* The router's DRT-1231 (tile-eco-1) is caught, and every signal net is then routed again on the kept global routes.

On tile-route-12 the stage took setup from −72.1 to −16.2 ps in the flow's figures (TNS −16.7 to −1.03 ns, 40 endpoints; 665 cells resized, 414 of them to a faster Vt) and padded three hold misses (4 cells).
Its incremental route then failed.
The ring of neighbours around the 594 changed cells took in every cell on a net of a changed cell, the scan enable and reset nets among them, so 44,196 of about 70,000 nets were unrouted while the others kept their wires.
The router's first pass ended with 666,152 violations and the stage stopped with a segmentation fault after ``checkConnectivity break, net vrf_rd_data[214]``.

The stage was started again from its saved placement with every net routed from a fresh global route (``ECO_START=placed ECO_ROUTE=full``, ten threads, 4,122 s), as the route stage does, and that is now the stage's default.
The global route had no overflow (626,634 µm), and the six router passes left 29,012, 4,629, 3,741, 220, 8 and then no violation, in 55 minutes.
The new wires undid most of the repair's setup gain, which rested on the old wires' parasitics:

.. list-table::
   :header-rows: 1

   * - Figure (flow extraction)
     - Route stage
     - ECO repair on the routed wires
     - ECO stage, routed again
   * - Setup at SS: WNS, TNS
     - −72.1 ps, −16.7 ns
     - −16.2 ps, −1.03 ns (40 endpoints)
     - −70.6 ps, −10.6 ns
   * - Hold: WNS, TNS
     - −2.3 ps, −3.4 ps
     - padded
     - −12.7 ps, −169 ps
   * - Router violations
     - 7
     -
     - 0
   * - Utilization
     - 68%
     -
     - 69% (9,961 µm²)

A repair on the routed wires therefore holds only if the wires around it stay, and the incremental route that would keep them failed here.
The sign-off run of this database, signoff-tile-8, is of the routed database without the ECO stage.
The ECO stage's database (``TILE_FINAL_FROM=eco``) had not been signed off when this record was written.
