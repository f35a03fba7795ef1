tile-place-4
============

This run takes the tile with the write-path and clock-gate changes below through ``make tile-place tile-resize tile-cts NUM_CORES=4``.
The RTL of the previous landing was built through the same stages in a separate build folder.
Both databases were reported the same way: ``flow/report.tcl`` in ``func`` at SS after placement and after setup repair (placement parasitics, ideal clocks), and the same checks with propagated clocks on the database written after the clock tree and its balance step (``tree.odb``), before repair.

Cause
-----

The routed tile of tile-route-2 missed setup by 311.6 ps in ``func`` at SS (signoff-tile-1), and every one of the 971 worst endpoints was a transpose-buffer flop reached from ``store_mode``.
The same paths lead at placement.
The one mode flop drove the selects of the beat queue write, the aligner, the network input, the buffer's write and read ports and the register-side rotator, and its buffer tree took about 105 ps before the first gate.
The path then ran through the buffer's read select, the rotator that fill and drain shared, and the write-data mux back into the buffer, 25 cells deep:

.. code-block:: text

   Startpoint: store_mode$_SDFFE_PN0P_
   Endpoint: u_buffer.g_set[0].g_row[7].g_column[27].stored_byte[1]$_DFF_P_
        4   12.2   48.8   65.5   65.5 v store_mode$_SDFFE_PN0P_/QN (SDFHx4_ASAP7_75t_L)
        5    7.8   29.8   53.7  119.2 v place18540/Y (BUFx3_ASAP7_75t_L)
        5    6.0   15.9   30.1  149.2 v place18539/Y (BUFx6f_ASAP7_75t_L)
   ...
       16   11.1   64.1   69.7  977.9 ^ _80710_/Y (OA21x2_ASAP7_75t_SL)
                                -158.3   slack (VIOLATED)

Once the tree is built, every clock gate sees its clock about 190 ps ahead of the registers that launch its enable.
On the tree of the previous RTL the worst paths ended at gate enables: the store port register at −205.9 ps, the beat queue entries at −194.1 ps, the network input at −124.2 ps.
The buffer's byte gates decoded their enables from the network output and the mode through about six gates.

Change
------

* Every datapath select that depends on the direction takes its own copy of the mode flop: one a byte lane on the memory side, one a byte column at the buffer ports, and one each for the aligner's control and the network input.
  The copies carry ``keep``, and the synthesized netlist holds all 66 of them beside ``store_mode``.
* The register side has one rotator for the fill and one for the drain, so no path runs from the buffer's read port back into its write port.
  The fill rotation is looked up and negated as the transfer enters the input register, and the set control looks up the next drain row's rotation a cycle ahead.
* The buffer takes its write address one cycle ahead of the data (from the register read handshake for a store, from the network's middle register for a load) and registers it as a row select and a set select in every column, so each byte gate's enable is one AND of two flops.
  The 64 set selects are a packed array, because synthesis merged them into two flops when they were declared unpacked.
* The gates of the network input, the beat queue entries, the store port register and the buffer's row selects open on a wider condition made from flops alone.
  The store port register loads on its exact condition behind its gate.

The RTL without the store port, beat queue and row-select gate changes was placed and given a tree first.
It read −111.1 ps and −19.0 ns before repair and −23.2 ps and −0.12 ns after it at placement.
Its tree read −203.3 ps at the store port gate, −153.3 ps at the beat queue gates and −95.1 ps at the new row-select gate, which led to the last change.
That change puts the store port register's exact load condition onto its data inputs, so TNS before repair at placement rises to −56.3 ns, while the repaired and tree figures improve.
Writes land in the same cycle as before, so the latency and the plan's cycle table are unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL of the previous landing
     - tile-place-4
   * - Synthesized cells
     - 52,969
     - 55,098
   * - Placed cells
     - 58,398
     - 59,398
   * - Setup WNS before repair (ps)
     - −158.3
     - −111.9
   * - Setup TNS before repair (ns)
     - −646.2
     - −56.3
   * - Failing endpoints before repair
     - 6,549
     - 1,946
   * - Cells on the worst path before repair
     - 25 (from ``store_mode``)
     - 18 (from ``frag_in_data``)
   * - Setup WNS after repair (ps)
     - −20.0
     - −8.0
   * - Setup TNS after repair (ns)
     - −35.0
     - −0.01
   * - Failing endpoints after repair
     - 3,618
     - 6
   * - Cells on the worst path after repair
     - 27 (from ``store_mode``)
     - 13 (from ``vrf_rd_valid``)
   * - Worst path from the mode flops after repair (ps)
     - −20.0
     - +2.2
   * - Hold WNS, SS and FF, ideal clocks (ps)
     - +7.6 and −0.5
     - +7.9 and −0.5
   * - Balance delay cells after the tree
     - 371
     - 206
   * - Setup WNS on the tree before repair (ps)
     - −205.9
     - −93.2
   * - Setup TNS on the tree before repair (ns)
     - −496.5
     - −82.8
   * - Failing endpoints on the tree before repair
     - 6,962
     - 2,488
   * - Worst clock-gate enable on the tree (ps)
     - −205.9 (store port)
     - −80.9 (tail queue)
   * - Setup WNS after the tree's setup repair (ps)
     - −77.5
     - −55.7
   * - Setup TNS after the tree's setup repair (ns)
     - −263.4
     - −1.14
   * - Failing endpoints after the tree's setup repair
     - 6,360
     - 63
   * - Setup WNS and TNS after hold repair (ps, ns)
     - −90.8 and −298.2
     - −53.8 and −2.80
   * - Hold WNS after hold repair (ps)
     - +3.4
     - −0.8
   * - Hold buffers, utilization after the clock-tree stage
     - 11,128, 77%
     - 10,899, 75%
   * - Longest scan chain
     - 687
     - 709

After repair at placement the six failing endpoints all sit behind the register read handshake (``vrf_rd_valid``, 455 ps input delay), which reaches the set control's fill start and the registers it loads:

.. code-block:: text

   Startpoint: vrf_rd_valid (input port clocked by clk)
   Endpoint: _94063_ (rising edge-triggered flip-flop clocked by clk)
                         455.0  455.0 ^ input external delay
        2    2.4   16.1   56.7  538.6 ^ _63820_/Y (AND2x4_ASAP7_75t_SL)
   ...
        1    0.9   13.1   21.5  843.9 v _88327_/Y (AO21x1_ASAP7_75t_SL)
                                  -8.0   slack (VIOLATED)

On the tree the worst path still starts at ``store_mode``, which selects the buffer's read set for the drain, and runs through the read select and the drain rotator into ``vrf_wr_data`` (18 cells).
The register write port's gated branch takes its clock 57 ps ahead of the launching flop.

.. code-block:: text

   Startpoint: store_mode$_SDFFE_PN0P_
   Endpoint: u_register_side.vrf_wr_data[79]$_DFF_P_
                         384.1  384.1   clock network delay (propagated)
        4    4.2   26.7   61.8  445.9 ^ store_mode$_SDFFE_PN0P_/QN (SDFHx4_ASAP7_75t_L)
   ...
        1    4.9   39.4   62.1 1255.7 v _93517_/Y (OA21x2_ASAP7_75t_R)
                         326.9 1215.7   clock network delay (propagated)
                                 -93.2   slack (VIOLATED)

The figures after the tree's setup and hold repair are the stage's own lines in ``logs/cts.log`` (flow mode, ``scan_en`` free).
There the previous RTL still ends in the buffer's data flops, and this RTL ends at the register read handshake path above.

.. code-block:: text

   previous RTL  final |  0 | 2396 |  95 | 24 | 113 | +0.2% | -77.466 | -14993.5 | -263402.2 | 6360 | u_buffer...stored_byte[6]$_DFF_P_/D
   tile-place-4  final | 37 | 2114 | 120 |  4 | 185 | +0.2% | -55.708 |   -990.0 |   -1143.8 |   63 | _94063_/D

The next changes are a copy of the mode for the read set select, an earlier enable for the tail queue gates, and a shorter register read handshake into the set control.

Not run
-------

Routing and sign-off timing of this RTL were not run, so the routed figure of signoff-tile-1 still stands in ``signoff/pending``.
The clock-tree database was not reported with ``flow/report.tcl`` in ``func`` after its repair, and the ``shift`` and ``capture`` modes were not reported at any stage of this run.
