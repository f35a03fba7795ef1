tile-place-4
============

This run takes the tile with the write-path changes below through ``make tile-place tile-resize NUM_CORES=4``, then reports ``func`` at SS with ``flow/report.tcl`` (placement parasitics, ideal clocks, 5% OCV, 30 ps setup uncertainty).
The RTL of the previous landing was built through the same stages in a separate build folder and reported the same way, so both columns come from the same flow scripts.

Cause
-----

The routed tile of tile-route-2 missed setup by 311.6 ps in ``func`` at SS (signoff-tile-1), and every one of the 971 worst endpoints was a transpose-buffer flop reached from ``store_mode``.
The same paths lead at placement.
The one mode flop drove the selects of the beat queue write, the aligner, the network input, the buffer's write and read ports and the register-side rotator, so its buffer tree took about 105 ps after repair before the first gate.
The path then ran through the buffer's read select, the rotator that fill and drain shared, and the write-data mux into the buffer, 25 cells deep:

.. code-block:: text

   Startpoint: store_mode$_SDFFE_PN0P_
   Endpoint: u_buffer.g_set[0].g_row[7].g_column[27].stored_byte[1]$_DFF_P_
        4   12.2   48.8   65.5   65.5 v store_mode$_SDFFE_PN0P_/QN (SDFHx4_ASAP7_75t_L)
        5    7.8   29.8   53.7  119.2 v place18540/Y (BUFx3_ASAP7_75t_L)
        5    6.0   15.9   30.1  149.2 v place18539/Y (BUFx6f_ASAP7_75t_L)
   ...
       16   11.1   64.1   69.7  977.9 ^ _80710_/Y (OA21x2_ASAP7_75t_SL)
                                -158.3   slack (VIOLATED)

The byte gates of the buffer also decoded their enables from the network output and the mode through about six gates, against a gate clock that arrives about 190 ps ahead of the launching registers once the tree is built.

Change
------

* Every datapath select that depends on the direction takes its own copy of the mode flop: one a byte lane on the memory side, one a byte column at the buffer ports, and one each for the aligner's control and the network input.
  The copies carry ``keep``, and the synthesized netlist holds all 66 of them beside ``store_mode``.
* The register side has one rotator for the fill and one for the drain, so no path runs from the buffer's read port back into its write port.
* The fill rotation is looked up and negated as the transfer enters the input register, and the set control looks up the next drain row's rotation a cycle ahead.
* The buffer takes its write address one cycle ahead of the data (from the register read handshake for a store, from the network's middle register for a load) and registers it as a row select and a set select in every column, so each byte gate's enable is one AND of two flops.
  The 64 set selects are a packed array, because synthesis merged them into two flops when they were declared unpacked.
* The network input register's gate opens whenever a load window can issue, from registered terms alone.

Writes land in the same cycle as before, so the latency and the cycle table of the plan are unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL of the previous landing
     - tile-place-4
   * - Synthesized cells
     - 52,969
     - 54,173
   * - Placed cells
     - 58,398
     - 57,522
   * - Setup WNS before repair (ps)
     - −158.3
     - −111.1
   * - Setup TNS before repair (ns)
     - −646.2
     - −19.0
   * - Failing endpoints before repair
     - 6,549
     - 1,038
   * - Setup WNS after repair (ps)
     - −20.0
     - −23.2
   * - Setup TNS after repair (ns)
     - −35.0
     - −0.12
   * - Failing endpoints after repair
     - 3,618
     - 15
   * - Cells on the worst path before repair
     - 25 (from ``store_mode``)
     - 14 (from ``vrf_rd_valid``)
   * - Worst path from the mode flops after repair (ps)
     - −20.0
     - +2.9
   * - Hold WNS, SS and FF, ideal clocks (ps)
     - +7.6 and −0.5
     - +7.7 and −0.5
   * - Longest scan chain
     - 687
     - 709

The worst paths now start at ``vrf_rd_valid`` (455 ps input delay) and pass the register-read handshake into the set control's fill start and the registers it loads.
On the previous RTL the paths from ``vrf_rd_valid`` read −72.1 ps before repair and −4.5 ps after it, behind the ``store_mode`` paths, and now they read −111.1 ps and −23.2 ps.
The handshake's net also feeds the early write address of the buffer, which adds 64 set selects and a clock gate to its load.
After repair 15 endpoints remain, all on this path.

.. code-block:: text

   Startpoint: vrf_rd_valid (input port clocked by clk)
   Endpoint: _92190_ (rising edge-triggered flip-flop clocked by clk)
                         455.0  455.0 v input external delay
        2    2.3   16.0   68.0  566.2 v _65723_/Y (AND2x4_ASAP7_75t_SL)
   ...
        1    0.6   17.8   34.1  858.1 v _86109_/Y (OA211x2_ASAP7_75t_SL)
                                 -23.2   slack (VIOLATED)

Not run
-------

Routing and sign-off timing of this RTL were not run, so the routed figure of signoff-tile-1 still stands in ``signoff/pending``.
The byte gates' enables gain only once the clock tree is built, which placement with ideal clocks does not show.
