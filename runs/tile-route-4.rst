tile-route-4
============

This is the tile of tile-place-4 (mode copies, early buffer write address, separate fill and drain rotators, clock gates opened from flops) taken to GDS and views.
The stages up to the clock tree ran with ``NUM_CORES=4`` (tile-place-4), and global routing, the one detailed-route pass, fill, GDS, views and reports with ``make tile-all NUM_CORES=6``.
The scripts are those of tile-route-3.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-route-3 (previous RTL)
     - tile-route-4
   * - Synthesized cells
     - 52,969
     - 55,098
   * - Placed cells before the tree
     - 58,398
     - 59,398
   * - Balance cells and hold buffers after the tree
     - 371 and 11,128
     - 206 and 10,899
   * - Utilization after routing
     - 77%
     - 75%
   * - Global-route overflow
     - 0
     - 0
   * - Setup WNS at global route, ``func`` at SS (ps)
     - −325.0
     - −90.5 (TNS −52.2 ns)
   * - Router violations after one pass
     - 51,176
     - 41,173 (46 minutes)
   * - Setup WNS at SS, extracted, ``func`` (ps)
     - −367.0
     - −134.4
   * - Setup TNS and failing endpoints, ``func``
     - −1,200.7 ns, 7,661
     - −87.0 ns, 2,848
   * - Hold WNS at SS and FF, ``func`` and ``capture`` (ps)
     - −11.3 and −26.7
     - −26.9 and −50.6
   * - Setup and hold at FF, ``shift`` (ps)
     - +2,449.6, +3.1
     - +1,872.3, −6.1

The write path no longer starts at the mode flop.
The worst paths now start at the fill rotation register and end in the transpose buffer:

.. code-block:: text

   Startpoint: u_register_side.fill_amount[0]$_DFF_P_
   Endpoint: u_buffer.g_set[0].g_row[6].g_column[8].stored_byte[4]$_DFF_P_
       14   25.3   97.5   80.0  471.0 ^ u_register_side.fill_amount[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
       41   41.3   87.7   68.3  539.2 v _77576_/Y (INVx8_ASAP7_75t_L)
       45   40.8   53.7   84.4  623.7 v place15268/Y (BUFx10_ASAP7_75t_L)
   ...
        2   19.4  310.2  137.3 1011.3 ^ _78961_/Y (AO21x1_ASAP7_75t_R)
        1    3.7   46.5  140.1 1151.5 ^ _80468_/Y (OA211x2_ASAP7_75t_R)
       16   13.7  213.6  119.1 1270.5 ^ _80469_/Y (AO21x1_ASAP7_75t_R)
                               -134.4   slack (VIOLATED)

Two causes remain on it.
The five rotation bits select the fill rotator's 256 data lanes through a buffer tree of about 150 ps, which copies of the register per byte group would remove, as the mode copies did.
The last three cells are small gates that drive routed wires with slews of 200 to 310 ps, which the flow does not repair after detailed routing, and they cost about 45 ps against global route.
The launching register's clock also arrives 67 ps after the buffer byte's gated clock.

Hold got worse, from −26.7 to −50.6 ps at FF, on the beat queue's tag and data entries.
Their gated clock arrives 100 ps after the ingress registers that launch them:

.. code-block:: text

   Startpoint: u_ingress.queue_tag[7]$_DFFE_PP_
   Endpoint: u_beat_queue.g_entry[0].stored_tag[7]$_DFF_P_
   Corner: fast
                         184.6  184.6   clock network delay (propagated)
                         285.2  285.2   clock network delay (propagated)
                                -50.6   slack (VIOLATED)

The figures come from ``reports/grt_summary.txt``, ``reports/final_*_summary.txt``, ``reports/final_func_setup.rpt``, ``reports/final_func_hold.rpt`` and ``logs/route.log`` of the tile's build folder.
Not run: the hold repair stage on the routed database (``make tile-eco``) and detailed routing past its first pass.
