top-cts-2
=========

These runs rebuilt the top's clock tree on the placement of top-place-4,
with the views of the tile with its tree (clock tree path 314.6 to 382.1 ps
at SS). They ran ``make build/vtb_top/groute.odb NUM_CORES=4`` with ``-o`` on
the tile views and on ``place.odb``, since the placement views and the tree
views share one LEF. None of them reached global route. They decided the
structure of ``flow/top_cts.tcl`` and one fix of the SDC.

Tree of top-cts-1
-----------------

A trial on the placement of top-place-4 with the script of top-cts-1 showed
why the tree of that run clocked everything so late. Synthesis maps each
clock mux wrapper to an AO21x1 behind one AND2 that all four pairs share.
The AO21x1 gave each pair tree a root slew of 240 ps, and the tree builder
clustered each tile pin with the clock gates of the strip at the end of a
long leaf (450 ps of slew at ``u_tile_7/clk``). The latency balancer then
met the latest sink with 491 delay buffers, up to 64 BUFx12f in a row ahead
of the divider and the reset synchronizer.

.. code-block:: none

   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 491 delay buffers
     1    5.0   11.2   18.8 1127.5 ^ delaybuf_490_clk/Y (BUFx12f_ASAP7_75t_L)
                21.3    5.4 1206.9 ^ u_reset_sync.reset_out_n$_DFF_PN0_/CLK

The script now sizes up and places the pair muxes and the shared gate, gives
every tile pin a BUFx12f of its own, and hangs each macro on a BUFx8 of its
own whose input it moves to the tree net that meets the registers' mean.

.. list-table:: Arrivals of ``clk`` at SS (placement parasitics)
   :header-rows: 1

   * - Group
     - Script of top-cts-1
     - Muxes placed, tile buffers
     - Macro buffers moved
   * - Tile internal flops (pin and half the view's insertion)
     - 982 to 1,031
     - 743 to 805
     - 743 to 805
   * - Top registers
     - 1,035 to 1,209
     - 797 to 953 (mean 855)
     - 797 to 953 (mean 855)
   * - Staging macros
     - not hung
     - 901 to 974
     - 862 to 912
   * - Lockup latches
     - 1,111 to 1,202
     - 824 to 904
     - 826 to 923

The first of these trials used the old tile view with a stand-in pin for
``frag_in_direct`` in a scratch build, so its column is an estimate.

Hold repair
-----------

The first full run stopped in hold repair after it had inserted more than
8,400 buffers:

.. code-block:: none

   [INFO RSZ-0046] Found 17057 endpoints with hold violations.
   4560 | 0 | 8481 | 0 | +0.5% | -26294.816 | -1290641.000 | u_register_port.u_sync_chain_error.stage_1$_SDFF_PN0_/SE

The flow mode's multicycle on ``scan_en`` (setup 4, hold 3) also applied to
the register port's flops on ``reg_clk``, where it put the hold check 27 ns
after the launch. The SDC now limits the multicycle to captures on ``clk``
and cuts ``scan_en`` into ``reg_clk`` in the flow mode only.

The second run stopped with ``[ERROR RSZ-0060] Max buffer count reached``
after 11,744 hold buffers, with the worst hold at −120 ps on the north port
registers behind ``ld_data``. Those registers take their inputs at the mean
arrival of the top's registers, and the tree left them up to 100 ps later
than the mean. The script therefore balances the leaves of the top's
registers after the tree builder (see top-groute-3).

Setup repair after the tree, limited to the worst quarter of the failing
endpoints and five passes, took 17 minutes and moved the worst slack only
from −644.0 to −578.5 ps at ``u_tile_0/frag_out_ready``, so it was removed.

Not run or not checked
----------------------

- No global route, no figures from routed wires.
- The fast corner was loaded but its arrivals were not reported.
