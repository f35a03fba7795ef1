top-groute-3
============

This run builds the clock tree of ``flow/top_cts.tcl`` with leaf balancing
on the placement of top-place-4 and routes it globally. It ran ``make
build/vtb_top/groute.odb NUM_CORES=4`` with ``-o`` on the four tile views and
on ``place.odb``. The tile views are those of the tile with its tree and
repair (placement parasitics, clock tree path 314.6 to 382.1 ps at SS). The
clock tree stage saved ``cts.odb`` after 297 s. The global route stage was
stopped after its first route, see below, so ``groute.odb`` was not written.
The ``cts.odb`` now in the build folder is that of the later rebuild below.

Clock tree
----------

After the tree builder, every leaf driver whose registers arrive early gets
a chain of HB4xp67 and BUFx4 cells at its input, and each tile buffer the
same, until they meet the 98th percentile of the top's registers. Then the
macros are hung.

.. code-block:: none

   Leaf balance round 1: target 904.8 ps, 4048 delay cells before 1542 drivers (1 drivers feed other tree cells)
   Leaf balance round 2: target 904.8 ps, 158 delay cells before 158 drivers (1 drivers feed other tree cells)
   Hold repair stopped: RSZ-0060

.. list-table:: Arrivals of ``clk`` at SS, placement parasitics (ps)
   :header-rows: 1

   * - Group
     - top-cts-2 (no leaf balancing)
     - This run, after hold repair
   * - Tile internal flops (pin and half the view's insertion)
     - 743 to 805 (mean 772)
     - 896 to 933 (mean 913)
   * - Top registers
     - 797 to 953 (mean 855)
     - 852 to 984 (mean 920)
   * - Staging macros
     - 862 to 912 (mean 883)
     - 912 to 962 (mean 937)
   * - Lockup latches
     - 826 to 923
     - 908 to 959
   * - All sinks
     - 743 to 953
     - 852 to 984

The group means now lie within 24 ps of each other, against 111 ps before,
and the spread of all sinks fell from 211 to 132 ps. The balancing added
4,206 delay cells. Hold repair at both corners found 15,180 failing
endpoints and stopped at its cap of 5% of the instances with 3,147 buffers.

With the fast corner alone (func, placement parasitics) hold still fails
on 3,740 endpoints, worst −72.3 ps, at the north port registers behind
``ld_data``. The delay chains were sized at SS, and at FF a leaf with a chain
arrives up to 60 ps after the mean that the port budget counts from:

.. code-block:: none

   15.0  535.1 ^ clock_delay_1855/Y (BUFx4_ASAP7_75t_L)
   16.7  567.0 ^ clkbuf_leaf_0_g_column[1].u_north_port.load_clock/Y (BUFx8_ASAP7_75t_L)
  -72.3   slack (VIOLATED)   ld_data[265] to g_column[1].u_north_port.tile_ld_data[9]

A check of the saved tree then found ``test_mode`` at 1,297 ps of slew at the
moved pair muxes (2,002 ps at a clone of the shared gate), because the
placement's repair had sized those nets for the old mux places. The script
now runs ``repair_design`` after it moves the muxes. That tree was built
again (``make build/vtb_top/cts.odb``, 293 s) and not routed:

.. code-block:: none

   Leaf balance round 1: target 897.7 ps, 3776 delay cells before 1596 drivers (1 drivers feed other tree cells)
   Leaf balance round 2: target 897.7 ps, 241 delay cells before 241 drivers (1 drivers feed other tree cells)
   Clock arrivals of clk at SS, after repair
     lockup latches      128  min   882.8  mean   913.7  max   954.8
     staging macros        8  min   912.2  mean   930.1  max   949.5
     tile internal         8  min   887.6  mean   909.4  max   937.5
     top registers     13622  min   852.3  mean   912.6  max   956.6
     all sinks         13766  min   852.3  max   956.6  spread 104.2
   worst slack max -609.3
   worst slack min -104.4

Global route
------------

.. code-block:: none

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1485359        329593           22.19%             2 /  0 /  9
   M3             1823442        585474           32.11%             0 /  5 /  7
   M4             1363254        326278           23.93%             5 /  0 / 33
   M5             1333146        363843           27.29%             1 /  3 / 14
   M6             1131957        286903           25.35%             5 /  0 / 25
   M7             1084888         29402            2.71%             0 /  1 /  1
   Total          8222046       1921493           23.37%            13 /  9 / 89
   [INFO GRT-0303] Global routing runtime = 00:06:11

.. list-table::
   :header-rows: 1

   * - Figure
     - top-cts-1
     - This run
   * - Total overflow
     - 11,430
     - 89
   * - M4 overflow
     - 5,090
     - 33
   * - M6 overflow
     - 2,657
     - 25
   * - Route time
     - 3:19
     - 6:11

The overflow map (``reports/groute_overflow.png``) shows only single cells
at the lower corners of the banks, where the fragment buses leave the tiles.
The passage under the banks (top-place-4) removed the overflow on the macro
footprints.

After the first route, ``repair_design`` inserted 189 buffers in 153 nets,
and the incremental route that followed had not finished after 30 minutes,
so the run was stopped. No routed timing, hold repair after routing or
func report came out of this stage.

Timing in func at SS
--------------------

From ``cts.odb`` with placement parasitics, slow corner alone:

.. code-block:: none

   func setup wns -611.9 tns -512266.6 failing 2878

.. list-table:: Worst paths
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Distance
     - Cells
   * - ``u_wrap_register.out_valid`` (x = 378 µm) to ``u_tile_0/frag_out_ready`` (x = 11 µm)
     - −611.9
     - 367 µm across, 24 µm up
     - 8 buffers and an OR3x4, 875 ps of path
   * - ``u_wrap_register.out_valid`` to ``u_tile_7/frag_in_valid`` (x = 651 µm)
     - −307.6
     - 273 µm
     - 4 buffers, OA222 and INV, 472 ps of path
   * - ``g_bank[0].line_select[0]`` to ``u_tile_7/frag_in_data[229]``
     - −441.0
     - 52 µm
     - select fanout of 46, 67, 62, 38 and 28 through 5 buffers, then AO222

Of the 400 worst endpoints, 397 are ``frag_in_data`` pins of the tiles,
behind the banks' line select, which a repair with cloning can shorten.
The wrap register sits between tile 0 and tile 7, 640 µm apart, and needs
a register stage on each side in the RTL.

Constraints
-----------

``signoff run signoff/vtb_top.toml --early build/vtb_top/cts.odb`` first
failed ``constrained`` in func and mbist, because the false path to every
scan input also removed the bound of the chain hops between ``clk`` and
``reg_clk``:

.. code-block:: none

   fail crossings/func: clk to reg_clk: no bound on the paths to u_register_port.acknowledge$_SDFFE_PN0P_/SI, ...

The SDC now cuts only the hops inside one clock and bounds the two crossing
hops with ``set_max_delay -ignore_clock_latency`` of one core period and
``set_false_path -hold``. The early run then passed lock, placement,
exceptions, constrained and sdc (SIGNOFF PARTIAL), as did the early run on
``build/vtb_top/synth.v``. The false paths inside one clock still need the
project's proof, which signoff notes.

Not run or not checked
----------------------

- No detailed route, fill, extraction or GDS: the run did not reach a
  routed database without overflow, and timing is far from met.
- Setup was not repaired after the tree.
- Shift, capture and mbist were not timed.
