Runs
====

``signoff.csv`` holds the main figures of the last sign-off run of each level made with ``signoff run --record``, and is written by that command.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
   * - tile-place-1
     - ``vtb_tile``
     - placement
     - −283.0
     - −509.0
     - not timed
     - not routed
     - not checked
     - 60,033 placed
   * - tile-place-3
     - ``vtb_tile``
     - placement with setup repair
     - −3.6
     - −0.01
     - +7.5 SS, −0.4 FF (ideal clocks)
     - not routed
     - not checked
     - 58,356 placed
   * - tile-place-4
     - ``vtb_tile``
     - placement with setup repair (clock tree with setup and hold repair: −53.8 ps, −2.80 ns, hold −0.8 ps)
     - −8.0
     - −0.01
     - +7.9 SS, −0.5 FF (ideal clocks)
     - not routed
     - not checked
     - 59,398 placed
   * - tile-place-2
     - ``vtb_tile``
     - placement with setup repair
     - +0.1
     - 0.0
     - +7.2 SS, −0.5 FF (ideal clocks)
     - not routed
     - not checked
     - 58,363 placed
   * - tile-route-1
     - ``vtb_tile``
     - global route (detailed route stopped in its first pass)
     - −215.7
     - −667.8
     - 6.4 ps (SS and FF)
     - 0
     - 19,974 at 60% of the first pass
     - 69,535 placed, 74% utilization
   * - top-place-1
     - ``vtb_top``
     - placement
     - −1,720.9
     - −6,685.2
     - not timed
     - not routed
     - not checked
     - 67,569 placed
   * - top-place-2
     - ``vtb_top``
     - placement
     - −1,768.2
     - −6,203.4
     - not timed
     - not routed
     - not checked
     - 67,441 placed
   * - top-groute-1
     - ``vtb_top``
     - global route, no clock tree
     - −2,061.6 (flow mode)
     - −6,464.0 (flow mode)
     - not timed
     - 66,368
     - not checked
     - 67,441 placed
   * - top-place-3
     - ``vtb_top``
     - placement, tile pins on the north edge, tile views with a clock tree
     - −535.0
     - −12.1
     - not timed
     - not routed
     - not checked
     - 47,456 placed
   * - top-groute-2
     - ``vtb_top``
     - global route, no clock tree
     - −871.6 (flow mode)
     - −68.8 (flow mode)
     - not timed
     - 8,579
     - not checked
     - 47,456 placed
   * - top-cts-1
     - ``vtb_top``
     - clock tree, setup repair at SS, global route
     - −1,011.2
     - −333.5
     - not timed
     - 11,430
     - not checked
     - 51,893 legalized, taps included

   * - tile-route-2
     - ``vtb_tile``
     - GDS and views, one detailed-route pass
     - −311.6 (extracted)
     - −1,167.9
     - −17.7 SS, −32.2 FF
     - 0
     - 50,880 router, 948 in the GDS
     - 74,453 placed, 77%
   * - top-groute-3
     - ``vtb_top``
     - balanced clock tree, first global route
     - −609.3 (flow mode)
     - not recorded
     - −104.4
     - 89
     - not checked
     - not recorded
   * - top-route-1
     - ``vtb_top``
     - GDS, one detailed-route pass, on the clock-tree tile views
     - −869.4 (extracted)
     - −774.5
     - −211.7
     - 91
     - 21,849 router
     - 76%
   * - top-place-5
     - ``vtb_top``
     - placement, wrap register with a register at each end, per-byte bank selects
     - −329.4
     - −40.4
     - −52.5 FF (ideal clocks)
     - not routed
     - not checked
     - 52,018 placed
   * - tile-route-3
     - ``vtb_tile``
     - GDS and views, one detailed-route pass, eight threads
     - −367.0 (extracted)
     - −1,200.7
     - −11.3 SS, −26.7 FF
     - 0
     - 51,176 router
     - 77%
   * - top-route-3
     - ``vtb_top``
     - GDS on the views of tile-route-3
     - −868.5 (flow extraction)
     - −589.5
     - −208.2
     - 384
     - 22,311 router
     - 76%
   * - tile-route-4
     - ``vtb_tile``
     - GDS and views on the RTL of tile-place-4 (signoff-tile-2)
     - −134.4 (signoff)
     - −100.6
     - −21.1 SS, −50.6 FF
     - 0
     - 26,909 router, 554 in the GDS
     - 74,780 placed, 74.7%
   * - tile-route-5
     - ``vtb_tile``
     - GDS and views on the RTL with packed row selects (signoff-tile-3)
     - −155.2 (signoff)
     - −227.4
     - +16.7 SS, −0.3 FF
     - 0
     - 26,796 router, 578 in the GDS
     - 73,921 placed, 74.0%
   * - top-route-4
     - ``vtb_top``
     - GDS on the views of tile-route-5 (signoff-top-3)
     - −464.9 (flow extraction)
     - −395.2
     - −146.7
     - 18
     - 20,298 router
     - 62,219 placed, 76.2%
   * - top-place-6
     - ``vtb_top``
     - placement on the views of tile-route-5, pin reset synchronizers, no bank bypass between tiles, ready copy beside tile 0
     - −49.9
     - −0.11
     - −68.3 FF (ideal clocks)
     - not routed
     - not checked
     - 49,773 placed
   * - tile-place-5
     - ``vtb_tile``
     - placement with setup repair, lane copies of the fill and aligner selects (clock tree with setup and hold repair: −46.3 ps, −21.78 ns, hold −4.8 ps)
     - −0.1
     - −0.0001
     - +7.8 SS, −0.5 FF (ideal clocks)
     - not routed
     - not checked
     - 60,217 placed
   * - tile-route-6
     - ``vtb_tile``
     - GDS and views on the RTL of tile-place-5, hold repair with delay cells
     - −170.2 (flow extraction)
     - −157.5
     - +12.7 SS, +2.2 FF; ``shift`` −4.2 SS
     - not recorded
     - 38,315 router
     - 60,217 placed before the tree, 76% after hold repair
   * - tile-route-7
     - ``vtb_tile``
     - GDS and views on the RTL of tile-place-5, hold repair with buffers (signoff-tile-4)
     - −92.8 (signoff)
     - −103.2
     - +10.2 SS, −7.5 FF
     - 0
     - 27,656 router, 677 in the GDS
     - 76,683 placed, 76.3%
   * - top-cts-3
     - ``vtb_top``
     - clock tree on the tree-stage views of tile-route-7, then the new phase balance and shift hold stages
     - −761.5 ``capture``, −682.0 ``shift`` (placement estimates)
     - not recorded
     - +10.0 ``shift``, −465.9 ``capture``
     - not routed
     - not checked
     - not recorded
   * - tile-route-8
     - ``vtb_tile``
     - routed on the RTL of tile-place-6, no views (flow extraction)
     - −133.2
     - −85.6
     - +4.6 SS, −20.4 FF
     - not recorded
     - 39,669 router
     - 76,798 placed
   * - top-route-5
     - ``vtb_top``
     - GDS on the views of tile-route-7, phase balance and shift hold stages (signoff-top-4)
     - −375.2 (flow extraction)
     - −189.1
     - −165.0 ``func``, −147.2 ``shift`` (signoff)
     - 10
     - 19,536 router, 11,554 in sign-off
     - 50,055 placed before the tree, 76%
   * - tile-place-6
     - ``vtb_tile``
     - placement with setup repair, lane copies of the queue head and fragment valid bits, tail queue gates opened from registered terms (clock tree with setup and hold repair: −58.6 ps, −1.49 ns, hold +1.3 ps)
     - −25.6
     - −0.13
     - +7.7 SS, −0.5 FF (ideal clocks)
     - not routed
     - not checked
     - 60,114 placed
   * - tile-route-9
     - ``vtb_tile``
     - GDS and views on the frozen RTL (signoff-tile-5)
     - −73.9
     - −27.9 (flow extraction)
     - +12.6 SS, −12.4 FF
     - 0
     - 23,931 router, 575 DRC
     - 78,385 placed, 75.6%
   * - tile-eco-1
     - ``vtb_tile``
     - ECO repair on tile-route-9's routed database; routing stopped (DRT-1231, GRT-0232, a detailed-router crash, 2,965 overflows on a fresh global route)
     - −24.0 (flow, before routing)
     - −0.15 (endpoints)
     - +10.0 with a 10 ps margin (flow, before routing)
     - not reached
     - not reached
     - 82,523 placed, +1.1% area
   * - tile-route-10
     - ``vtb_tile``
     - GDS and views on the frozen RTL, byte gate trees taken off and chains ordered by clock leaf (signoff-tile-6)
     - −99.9
     - −34.3 (flow extraction)
     - +15.3 SS, −1.9 FF
     - 781 (second route, north-east corner)
     - 29,817 router
     - 69%
   * - tile-route-11
     - ``vtb_tile``
     - GDS and views from tile-route-10's placement, hold repaired once at global route, four route passes
     - −76.5 (flow extraction)
     - −20.0 (flow extraction)
     - −38.9 SS, −25.0 FF (one register the repair left)
     - 0 (both routes)
     - 1,640 router
     - 69%
   * - tile-route-12
     - ``vtb_tile``
     - GDS and views from tile-route-11's placement, the byte clock nets without the tree's double-spacing rule, six route passes; the ECO stage routed again in full leaves no router violation at −70.6 ps and −12.7 ps hold (flow extraction), not signed off
     - −72.1 (flow extraction); −76.0 (signoff-tile-8)
     - −16.7 (flow extraction); −20 (signoff-tile-8)
     - −2.3 FF (3 endpoints), met at SS and TT
     - 0 first route, 9 second route
     - 7 router; DRC and LVS pass (signoff-tile-8)
     - 68%
   * - tile-route-13
     - ``vtb_tile``
     - GDS and views from synthesis on the mended RTL of directed-1, scan reorder through shared output buffers, six route passes
     - −66.2 (flow extraction)
     - −27.4 (flow extraction)
     - −12.4 FF (flow extraction)
     - 0 (both routes)
     - 1 router
     - 68%
   * - top-route-6
     - ``vtb_top``
     - GDS on the views of tile-route-9, frozen RTL (signoff-top-6)
     - −296.0
     - −144 (signoff-top-6), −144.7 (flow extraction)
     - −67.9 SS, −65.7 FF ``func``; −267.5 ``shift``
     - 4
     - 11,430 router; 2,227 DRC markers and 1,317 shorts in the decks (signoff-top-6)
     - 61,781 placed, 76.3%
   * - top-route-7
     - ``vtb_top``
     - final stage on the views of tile-route-10, clock network kept out of repair, hold in ``func`` and ``shift`` at global route; no GDS, not signed off
     - −292.3 (session at SS)
     - −107.3 (session at SS)
     - −73.0 SS, −61.3 FF ``func``; −124.1 SS, −168.3 FF ``shift``
     - 2
     - 21,178 router
     - 77%
   * - top-route-8
     - ``vtb_top``
     - final stage on the views of tile-route-11, RTL with the banks' BIST command registers, ``scan_en`` retimed into each phase and the dispatcher's 11-bit head limit; no GDS signed off
     - −314.3 (session at SS)
     - −123.3 (session at SS)
     - −130.2 SS ``func``; −215.2 FF ``shift`` at global route
     - 4
     - 18,881 router
     - 77%
   * - top-route-9
     - ``vtb_top``
     - final stage on the clock-tree views of tile-route-13, mended RTL with 16 store slots and the test pins against ``scan_clk_out``; no GDS, not signed off
     - −376.8 (``func`` at global route)
     - −245.0 (``func`` at global route)
     - −49.7 SS, −38.5 FF ``func``; −126.4 SS, −396.3 FF ``shift``, after the global route's repair
     - 240
     - 21,589 router
     - 77%
   * - top-route-10
     - ``vtb_top``
     - GDS on the final views of tile-route-13, mended RTL, six route passes (signoff-top-7)
     - −397.5 (``func`` SS, signoff-top-7)
     - −301.4 (signoff-top-7)
     - −141.8 SS, −158.7 TT, −167.4 FF ``func``; −83.5 SS, −95.6 FF ``shift`` (signoff-top-7)
     - 171
     - 9 router markers after six passes; decks not run
     - 83,599 placed, 77%

The sign-off runs (signoff-tile-1 and later) are summed up in the README and listed in ``signoff/pending``.
The top's runs and the early IR estimate (ir-estimate-1) each have a record of their own under the run's name.
Up to top-groute-1 the top's slack rests on the placed tile's view, which has no clock tree. From top-place-3 on, it rests on the view of a placed tile with its tree, without routing or timing repair, and is still an estimate.

tile-place-1
------------

The tile was synthesized with ORFS at the slow corner (LVT, RVT and SLVT, ``BUFFER_SETS`` = 2), then floorplanned, given its power grid, scan-inserted and placed by the project's own stages.
The outline is 76.896 × 187.920 um at 60% utilization, and the placed design holds 60,033 cells (8,730 um²).

Setup at SS in ``func`` with placement parasitics and no timing repair gave a WNS of −283 ps.
Register-to-register paths miss by at most 19 ps.
The worst paths start at the inputs ``frag_in_valid`` (2,411 endpoints) and ``vrf_rd_valid``, which feed deep logic behind their input budgets.
These inputs must be registered in the tile before the next placement.

Cell counts of the first syntheses
----------------------------------

.. list-table::
   :header-rows: 1

   * - ``BUFFER_SETS``
     - Cells
     - Area (um²)
     - Flops
   * - 1
     - 50,368
     - 6,506
     - 8,292
   * - 2
     - 56,573
     - 7,725
     - 10,683
   * - 3
     - 64,945
     - 9,102
     - 13,070

No setting comes near the planned 28,000 cells.
One set comes nearest but halves the rate of eight-field records, below the required 32 bytes a tile a cycle, so the tile keeps two sets.
The top synthesized to about 40,000 cells of its own with the tile as a black box.

On the RTL of tile-place-3 the tile synthesizes to 53,784 cells (``BUFFER_SETS`` = 2) and the top to 35,505 cells of its own, after the top's store buffer, bank select and inverted merge lines were reworked (45,361 cells before).
