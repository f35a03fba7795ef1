tile-eco-1
==========

This is the first run of the tile's ECO stage (``flow/eco.tcl``) on the routed database of tile-route-9, made in a copy of the tile's build folder with eight threads, so that tile-route-9 and the top built on its views stay as they are.
The stage repairs slew, setup and hold on the routed database with the flow's own extraction, legalizes only the new and resized cells, saves the repaired placement (``eco_placed.odb``) with the list of changed cells, and routes again.
Every figure here is the flow's own; the stage did not reach a routed database, so nothing here was signed off.

Repair
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (route.odb, extracted)
     - After repair, before routing
   * - Setup WNS at SS, flow mode
     - −70.4 ps
     - −24.0 ps (15 endpoints)
   * - Setup TNS at SS
     - −27.9 ns
     - −0.15 ns at the endpoints
   * - Hold WNS (both corners)
     - −12.4 ps
     - +10.0 ps against a 10 ps margin
   * - Cells changed
     -
     - 1,076 resized (367 up, 709 to a faster Vt), 273 pin swaps, 4 clones, 331 hold buffers, 3 other buffers; area +1.1%

The setup repair took about 20 minutes and the whole repair 26 minutes (1,555 s to ``eco_placed.odb``).
The slew repair found only 2 violations, where the flow's extracted report of tile-route-9 lists 70 pins over 0.32 ns at SS: after ``global_route -start_incremental`` the resizer estimates wires by wire-load models (EST-0027) and does not see the extracted wires.

Routing
-------

The stage did not reach a routed database. Tries 1 and 2 repaired in the same session, with the same figures; tries 3 to 5 started from the placement that try 2 saved (``ECO_START=placed``):

.. list-table::
   :header-rows: 1

   * - Try
     - Nets unrouted
     - Outcome
   * - 1
     - 4,161, those of the changed cells
     - detailed routing stopped about ten minutes into its first pass with DRT-1231 (a pin without access point) on the D and SI pins of 7 untouched scan flops
   * - 2
     - all 77,858 signal nets
     - incremental global routing stopped with GRT-0232 (congestion too high) after 40 minutes
   * - 3
     - 15,491, those of the changed cells and of the cells that abut them in their row (0.5 µm)
     - DRT-1231 again on 5 of the same flops, which lie 0.7 to 7 µm from the nearest changed cell in their row
   * - 4
     - 72,528: as try 3, and the nets of the cells beside every cell on an unrouted net, which reaches nearly every net
     - global routing passed; the first run of it was ended with its session; run again from the saved placement, the detailed router crashed (exit status 139, a segmentation fault) 68 minutes into its first pass, with its log unwritten past pin access
   * - 5
     - every signal net, with a fresh global route as in the route stages (``ECO_ROUTE=full``)
     - global routing ended with 2,965 overflows (GRT-0116), where tile-route-9's global route had none; all 316 congested cells of the grid lie in the tile's north-east corner (x above 60 µm, y above 180 µm), and the wire length rose from 656,498 to 706,167 µm

Even with a few thousand nets unrouted, the router's first pass takes its track assignment over the whole tile (about 620,000 wires), so an ECO round costs as much as the route stage's own pass (49 minutes in tile-route-9).

The cause of try 5's overflow is the hold repair: 251 of the 331 hold buffers stand in that corner, where the input ports enter, and they take its cell count from 1,346 to 1,597.
The hold margin of 10 ps is applied to every path, and the port paths are where it bought most buffers.
A sixth try kept the margin off the port paths by a session-only ``set_false_path -hold -from`` the inputs and removed it again with ``unset_path_exceptions`` before a hold repair without margin.
The removal also took away the SDC's own multicycle hold on ``scan_en``, so that the last repair saw 12,918 hold misses on the scan enables (−2.63 ns) and added 209 buffers against them; that try was stopped in detailed routing and the change was withdrawn from the stage.
The first step of that try also showed that, with the port paths cut, the internal paths alone took 810 hold buffers for 713 endpoints.

What it decided
---------------

The repair itself reaches what the tile needs in the flow's figures: hold met with its margin at both corners and setup from −70.4 to −24.0 ps at SS, without new buffers on the setup paths.
Routing the repaired placement is what remains open: the incremental routes stop in the detailed router, and a fresh global route overflows where the hold buffers crowd the input ports.
The next round needs a hold repair that leaves room at the ports (hold buffers spread along the port nets, or the margin set by path group), judged at global route before detailed routing starts.
