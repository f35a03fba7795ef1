tile-route-10
=============

This is the tile on the frozen RTL, built again from tile-route-9's repaired placement (``resize.odb``) with a new clock-tree stage and a new global route stage, with ``NUM_CORES=12`` in a build folder of its own.
Synthesis, floorplan, power grid, scan insertion and placement are tile-route-9's, unchanged.

Clock tree and chains
---------------------

In tile-route-9 the tree builder gave each of the 512 byte clock gates a tree of three ``BUFx12f`` for its eight registers (1,536 cells, 3.7% of the cell area), and the chains, stitched on the scan stage's rough placement, hopped between registers on different branches of the tree.
Each such hop needed a hold buffer in shift, so the clock-tree stage added 11,853.
The stage now takes the trees off the gates with at most 16 registers once the tree is built (2,048 cells with the dummy loads), and orders the chains again by clock leaf before hold repair: 10,577 of the 12,166 hops now launch and capture on one clock net.

.. list-table::
   :header-rows: 1

   * - Figure (flow mode, placement estimate)
     - tile-route-9
     - tile-route-10
   * - Hold buffers of the clock-tree stage
     - 11,853
     - 4,505
   * - Setup WNS and TNS after the stage (ps, ns)
     - −70.8, −5.64
     - −65.9, −5.40
   * - Hold WNS after the stage (ps)
     - −0.5
     - +8.3
   * - Cell area and utilization after the stage
     - 10,983 µm², 76%
     - 9,939 µm², 68%
   * - Stage time
     - 5,547 s
     - 2,701 s

The registers' clock arrivals after the balance step lie between 388 and 414 ps at SS, as before, so the insertion delay and its derate are unchanged.
The chains hold 756 to 767 flops.

Global route
------------

The first global route left 11 overflows, all in one row of cells under the north-east input pins.
The stage then repaired slew (20% margin), setup and hold on global-route parasitics and routed every net again, because the end of incremental routing had stopped with GRT-0228 (an edge's usage wrapped below zero) after 1,028 resizes and 695 buffers.

.. code-block:: text

   first route    setup -68.6 ps   hold -9.8 ps    overflow 11    wire length 617,964 um
   after repair   setup -64.1 ps (TNS -1.2 ns at the repair's last estimate)
   second route   setup -78.1 ps   hold -12.0 ps   overflow 781   wire length 631,825 um

All 781 overflows of the second route lie in the corner above x = 60 µm and y = 180 µm.
That corner holds 294 of the tile's 1,865 pins on 1.3% of its area, and 733 hold buffers after the repair (695 after the clock-tree stage, 508 in tile-route-9).
The second route's timing is worse than the repair's last estimate because every net took a new route.

Detailed route
--------------

A first run with up to 64 passes left 51,811 violations after its first pass (tile-route-9: 36,782 after 49 minutes on eight threads), 11,408 after its second and 10,154 after its third, each pass taking about half an hour.
The second and third passes left mostly end-of-line keep-out and spacing on M2 and M3 (3,917 and 3,536 after the third), about a fifth of them in the north-east corner and the rest spread over the tile.
At that rate the router would not have finished in the time left, and the stage saves nothing before its last pass, so the run was stopped and the stage run again with one pass, as in tile-route-9 (2,039 s).
That database carries the first pass's 51,811 violations, more than tile-route-9's, so the lower utilization alone does not make the first pass cleaner, while the later passes clear about four fifths of them.

Routed database
---------------

The final stage, the GDS, the three timing views, the reports and the picture were made with ``make tile-all``.
The flow's extracted figures (``reports/final_*_summary.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-route-9
     - tile-route-10
   * - Setup at SS, ``func``: WNS, TNS, failing endpoints
     - −70.4 ps, −27.9 ns, 1,565
     - −103.4 ps, −34.3 ns, 1,605
   * - Hold WNS at SS and FF, ``func``
     - +12.5, −12.4 ps
     - +15.3, −1.9 ps (TNS −4.8 ps)
   * - ``shift``: hold at SS and FF
     - +27.7, +8.0 ps
     - +13.7, +7.3 ps
   * - Hold buffers in the netlist
     - 11,853
     - 5,095
   * - Utilization after routing
     - 76% (10,983 µm²)
     - 69% (10,002 µm²)
   * - Pins over the 0.32 ns slew limit at SS
     - 70
     - 19 (worst 381 ps)

The worst setup path now runs from ``frag_in_data[126]`` into the aligner's fragment output register, through a hold buffer that the port path needs (33.9 ps) and 16 levels of logic:

.. code-block:: text

   400.6  400.6   clock network delay (propagated)
   250.0  650.6 v input external delay
    33.9  756.3 v hold21720/Y (BUFx2_ASAP7_75t_R)
   345.4 1234.2   clock network delay (propagated), capture
  -103.4          slack (VIOLATED)

Launch and capture differ by 55 ps of derate on the 400 ps insertion delay, so a tree with less insertion below the clock gates is the next lever for setup, ahead of repair.
The second global route and the single router pass both lengthened the worst paths against the repair's last estimate (−64.1 ps).
