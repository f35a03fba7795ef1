tile-route-13
=============

This is the tile built from synthesis with the mended RTL of 231cf42 (the close of a broken chain promise, the idle pin, the load admission's drain model), ``make tile-all NUM_CORES=10`` on an empty build folder.
The flow is tile-route-12's, with one change.

Change
------

The clock-tree stage's scan reorder stopped on the new netlist (``scan reorder: chain 2 does not end on scan_out[2]``).
Chain 2's last flop drives ``scan_out[2]`` through one buffer that also feeds an inverter of the functional logic, and the trace followed only buffers with a single load.
``flow/scan_reorder.tcl`` now looks for the pin from which buffers lead to the port alone (here the output buffer ``output1230``), so that the functional load stays on its flop.

Stages
------

.. list-table::
   :header-rows: 1

   * - Figure (flow mode)
     - tile-route-12
     - tile-route-13
   * - Synthesized cells
     - 56,994
     - 56,905
   * - Placed cells, utilization after setup repair
     -
     - 60,480, 63% (setup met at placement on estimated wires)
   * - Clock tree: setup, TNS
     - −65.9 ps, −3.24 ns
     - −36.7 ps, −0.62 ns
   * - Clock tree: insertion at the flops
     -
     - 192.5 to 416.0 ps (219.1 ps of skew, fall)
   * - Scan hops within one clock net
     -
     - 10,529 of 12,188 flops
   * - Global route: setup, TNS after the second route
     - −67.3 ps, −10.0 ns
     - −61.3 ps, −23.6 ns
   * - Global route: hold after the second route
     - −4.4 ps
     - −6.8 ps, TNS −0.23 ns
   * - Hold buffers of the global route stage's repair, padding cells
     -
     - 105 and 35
   * - Overflow, wire length after the second route
     - 9, 618,435 µm
     - 0, 643,785 µm
   * - Utilization after the global route stage
     - 68%
     - 68%
   * - Clock tree and global route stage times
     - 1,612 s and 2,443 s
     - 1,786 s and 3,273 s

Detailed route and final stage
------------------------------

.. list-table::
   :header-rows: 1

   * - Router violations after pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - tile-route-12
     - 32,707
     - 4,705
     - 3,882
     - 283
     - 53
     - 7
   * - tile-route-13
     - 35,990
     - 5,665
     - 4,528
     - 130
     - 2
     - 1

The six passes took 4,479 s, with a CI run and the top's flow beside them for part of the time (tile-route-12: 3,542 s).
On the extracted wires the final stage reads setup −66.2 ps with TNS −27.4 ns, and hold −12.4 ps, in the flow's figures.
Utilization is 68%.

Not checked here: the sign-off run of this database is recorded in its own file if it finished.
