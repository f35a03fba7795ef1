tile-route-11
=============

This is the tile built again from tile-route-10's repaired placement (``resize.odb``) with a new clock-tree stage and a new global route stage, in a build folder of its own with ``NUM_CORES=8``.
The floorplan script now fixes the outline at 78.624 x 192.240 µm instead of deriving it from the synthesized area.
Its floorplan was written again and compared with tile-route-10's as DEF (identical, 9,592,367 bytes), so floorplan, power grid, scan insertion, placement and repair are tile-route-10's, which are tile-route-9's.

Causes in tile-route-10
-----------------------

Three readings of tile-route-10 set the changes.

* Hold repair on placement estimates over-pads. Of tile-route-10's 5,095 hold buffers, 1,729 could each be taken off alone with 10 ps of hold slack left on global-route parasitics, and 2,934 on the extracted ones. On the routed database the worst setup path carried a hold buffer of 33.9 ps on the shared ``frag_in_data[126]`` trunk, while the register that it protects (``u_aligner.fir_data[126]``) kept 58.4 ps of hold slack at FF behind five hold buffers. 3,425 of the 5,095 hold buffers sit behind input ports (``vrf_rd_*`` 1,327, ``frag_in_*`` 1,260, ``ld_data`` 513, ``op_desc`` 246), and 1,670 inside.
* Setup misses come from the input ports. Of the 1,605 failing endpoints at SS, 1,293 take their worst path from an input (``frag_in_data`` 1,188), and the worst register-to-register path is at −50.4 ps.
* Raising the global-route adjustment of M2 and M3 does not help. On tile-route-10's tree, 0.4 on M2 and 0.3 on M3 (0.2 and 0.15 above) gave 87 congested grid cells (overflow 176), and 0.5 and 0.35 gave 132 (overflow 869), against 8 (overflow 9) at 0.25 on every layer. Every congested cell lies in the north-east corner and is horizontal, where the pins' nets spread sideways under the north edge.

The clock-tree stage therefore repairs setup only, and the global route stage, with routed wires, is the tile's only hold repair.
The layer adjustment stays at 0.25.

Useful skew, tried and taken out
--------------------------------

The first attempt also moved the large gated branches later where their registers missed setup on capture and had slack on launch, by ``BUFx2`` chains ahead of each gate's clock input (41 cells ahead of 12 gates, up to six for the store register's gate).
At the tree stage, setup repair then started from 667 failing endpoints where tile-route-10's started from 2,911, at an unchanged WNS (−83.4 ps, ``vrf_rd_valid`` into a register on the free tree), and ended at −62.0 ps and a TNS of −1.3 ns.
But the gated registers' capture side already missed hold before any repair (−11 to −57 ps on every one of the 12 gates), and the fragment input's short paths into the delayed registers share their trunk with the long paths into ``network_in_data``.
The global route stage's hold repair then put three buffers (97 ps) on that trunk:

.. code-block:: text

   frag_in_data[94] (in)   input250 (BUFx2)   hold17684, hold17825, hold22186 (BUFx2)
   ... 16 levels ...       network_in_data[54]$_DFF_P_/D            slack -89.3 ps

.. list-table::
   :header-rows: 1

   * - Figure (flow mode)
     - Useful skew, global route stage
   * - First route: overflow, wire length
     - 0, 594,512 µm
   * - After setup repair (estimate)
     - −72.8 ps, TNS −1.78 ns, 43 endpoints
   * - Hold endpoints to repair
     - 3,526
   * - Hold buffers in the netlist
     - 6,360 (tile-route-10: 5,095)
   * - Second route: overflow, wire length
     - 0, 628,195 µm
   * - Setup after the second route
     - −89.3 ps, TNS −84.8 ns, 2,552 endpoints
   * - Hold after the second route
     - −40.1 ps, 401 endpoints
   * - Stage time
     - 2,909 s

Skew at a gate cannot help while the hold fix for the same input sits on the shared trunk, so the step was taken out, and the clock-tree and global route stages were run again without it.

Clock tree and global route without it
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure (flow mode)
     - tile-route-10
     - tile-route-11
   * - Hold buffers after the clock-tree stage
     - 4,505
     - none (hold waits for global route)
   * - Setup after the clock-tree stage (placement estimate)
     - −65.9 ps, TNS −5.40 ns
     - −65.9 ps, TNS −3.24 ns
   * - Cell area and utilization after the clock-tree stage
     - 9,939 µm², 68%
     - 9,611 µm², 66%
   * - Clock-tree stage time
     - 2,701 s (12 threads)
     - 1,711 s (8 threads)
   * - First route: overflow, wire length
     - 11, 617,964 µm
     - 0, 595,944 µm
   * - Setup after the stage's setup repair (estimate)
     - −64.1 ps
     - −70.9 ps, TNS −2.15 ns, 110 endpoints
   * - Hold buffers after the stage
     - 5,095 at the end of the flow
     - 4,628
   * - Second route: overflow, wire length
     - 781, 631,825 µm
     - 0, 619,987 µm
   * - Setup after the second route
     - −78.1 ps
     - −69.0 ps, TNS −10.6 ns, 919 endpoints
   * - Hold after the second route
     - −12.0 ps
     - −46.0 ps on one endpoint (``u_aligner.fir_data[73]``), which the repair left because its only fix lies on a failing setup path
   * - Cell area and utilization after the stage
     - 10,002 µm², 69%
     - 9,965 µm², 69%

The north-east corner routes without overflow in both routes of the stage.
The hold buffers still sit mostly behind the input ports (3,197 of 4,628: ``vrf_rd_*`` 1,352, ``frag_in_*`` 1,222, ``ld_data`` 302, ``op_desc`` 243), because the ports' hold budget is 0 ps at the mean clock arrival and the capturing registers see the whole insertion delay's derate.
Of the 919 failing endpoints, 599 take their worst path from an input (``frag_in_data`` 517, ``vrf_rd_valid`` 45, ``vrf_rd_field`` 34) and the worst register path is at −44.4 ps.
The worst path now runs from ``vrf_rd_valid`` (455 ps budget) across the tile from its south pin into a register of the buffer's set select logic:

.. code-block:: text

   414.7  414.7   clock network delay (propagated)
   455.0  869.7 v input external delay
    20.4  894.9 v input927/Y (BUFx12f_ASAP7_75t_SL)   18.9 fF
    69.8  964.6 v _53672_/Y (AND2x4_ASAP7_75t_SL)
   ...    1267.9 ^ _96990_/D (SDFHx1_ASAP7_75t_L)
   363.4 1252.2   clock network delay (propagated), capture
   -69.0          slack (VIOLATED)

Detailed route
--------------

The route stage ran four passes on ten threads (``TILE_ROUTE_PASSES=4``, 8,661 s in all, 23 to 26 GB).

.. list-table::
   :header-rows: 1

   * - Router violations after pass
     - 1
     - 2
     - 3
     - 4
   * - tile-route-10 (64-pass run, stopped)
     - 51,811
     - 11,408
     - 10,154
     -
   * - tile-route-11
     - 49,610 (30 min)
     - 10,019 (39 min)
     - 8,837 (38 min)
     - 1,640 (31 min)

The fourth pass left metal spacing (816), end-of-line keep-out (387) and shorts (240), mostly on M3 (645) and M2 (571).
1,151 of the 1,640 lie between y = 40 and 80 µm and 105 in the north-east corner.
The first pass is no cleaner than tile-route-10's, so the lower overflow does not set the first pass's count, but the router clears the rest far faster.

Routed database
---------------

The final stage, the GDS, the three timing views, the reports and the picture were made with ``make tile-all`` on twelve threads.
The flow's extracted figures (``reports/final_*_summary.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-route-10
     - tile-route-11
   * - Setup at SS, ``func``: WNS, TNS, failing endpoints
     - −103.4 ps, −34.3 ns, 1,605
     - −76.5 ps, −20.0 ns, 1,307
   * - Hold WNS at SS and FF, ``func``
     - +15.3, −1.9 ps
     - −38.9, −25.0 ps (TNS −29.0 ps, 5 endpoints at FF)
   * - ``shift``: hold at SS and FF
     - +13.7, +7.3 ps
     - +9.8, +3.8 ps
   * - Hold buffers in the netlist
     - 5,095
     - 4,628
   * - Utilization after routing
     - 69% (10,002 µm²)
     - 69% (9,965 µm²)
   * - Pins over the 0.32 ns slew limit at SS
     - 19
     - 0

The worst hold miss is the one register that the global route stage's repair left (``u_aligner.fir_data[73]``, −38.9 ps at SS and −25.0 ps at FF), which the ECO stage's endpoint padding is written for; four tail registers miss by 0.3 to 1.4 ps at FF.
The worst setup path is again a fragment input, now into the store register through 19 levels with no hold buffer on its trunk, and two long nets from ``BUFx12f`` and ``OA21x2`` drivers take 91 ps each:

.. code-block:: text

   402.1  402.1   clock network delay (propagated)
   250.0  652.1 v input external delay
    20.9  728.5 v place13702/Y (BUFx12f_ASAP7_75t_SL)   26.9 fF
    91.2  819.6 v _57038_/Y (AO21x1_ASAP7_75t_SL)
    52.0 1106.9 v _64124_/Y (OA21x2_ASAP7_75t_SL)        27.9 fF, 126.7 ps slew
    91.9 1198.8 v _88123_/Y (AO21x1_ASAP7_75t_SL)
   335.8 1224.6   clock network delay (propagated), capture
   -76.5          slack (VIOLATED)

Not run on this database: the ECO stage, ``make checks-final`` (scan flush and flat timing), and the top on its views.
