tile-place-5
============

This run takes the tile with the lane copies below through ``make tile-resize NUM_CORES=4`` and ``make tile-cts NUM_CORES=4``.
The unchanged RTL is the tile of tile-route-5, whose placement, repair and clock-tree databases were reported the same way.
Both were reported with ``flow/report.tcl`` in ``func`` at SS (placement parasitics, ideal clocks), and the worst register-to-register path into each group of endpoints was taken from the same databases with ``report_checks -from [all_registers -clock_pins]``.

Cause
-----

The routed tile of tile-route-5 misses setup at SS in ``func`` by 155.2 ps (TNS −222.6 ns, 4,523 endpoints, ``reports/final_func_summary.txt``).
Its worst paths start at the fill rotation register and end in the transpose buffer:

.. code-block:: text

   Startpoint: u_register_side.fill_amount[0]$_DFF_P_
   Endpoint: u_buffer.g_set[0].g_row[6].g_column[0].stored_byte[3]$_DFF_P_
       18   28.9  109.1   84.5  490.2 ^ u_register_side.fill_amount[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
       60   60.2  108.5   71.2  561.4 v _78597_/Y (INVx8_ASAP7_75t_L)
       30   25.4   58.2  123.4  684.8 v place13550/Y (BUFx5_ASAP7_75t_L)
        1    0.6   27.6   32.7  717.5 ^ _78822_/Y (NAND2x1_ASAP7_75t_R)
   ...
       16   11.4  176.7  126.9 1305.4 ^ _81052_/Y (AO21x1_ASAP7_75t_R)
                               -155.2   slack (VIOLATED)

Each of the five rotation bits selects 288 lanes of the fill rotators, and its buffer tree takes 280 ps from the clock edge to the first rotator gate.
The same path, placed and repaired, has 31.4 ps of slack, so the tree only fails once the clock skew and the routed wires add to it.

The store aligner's outputs (``st_data`` −136.0 ps, ``frag_out_data`` −133.6 ps, ``carry_data`` −119.5 ps on the routed tile) all start at the window index, which is compared with the field count to decide whether the last window of a load group takes its fragment.
That decision then selects the load byte in all 256 data lanes, through a tree that ends 465 ps after the clock edge:

.. code-block:: text

   Startpoint: u_aligner.window_index[1]$_SDFF_PN0_
   Endpoint: u_aligner.st_data[31]$_DFFE_PP_
        2    1.3   17.9   59.0  521.8 v _53445_/Y (XNOR2x2_ASAP7_75t_R)
        1    3.3   30.3   34.3  556.1 v _53447_/Y (AND5x1_ASAP7_75t_SL)
   ...
       13   14.6   37.9  160.8  846.8 v place13431/Y (BUFx6f_ASAP7_75t_SL)
   ...
                               -136.0   slack (VIOLATED)

The same start leads at placement before repair, at −98.2 ps to ``st_data`` and −106.7 ps to ``frag_out_data``.
The carry select (``offset`` against each lane) and the aligner's own rotation register feed the same lanes through trees of their own.

Change
------

* The fill rotation is loaded into 32 copies, one a byte column, and each lane of the fill and mask rotators takes its select from its own column's copy.
  The rotator module takes its amount once a lane for this, and the drain rotator is given its one amount in every lane.
* The aligner's rotation is copied into every lane in the same way.
* The choice of the fragment for the last load window is registered from the next load state, in a control flop and a copy in every lane, and the carry select of each lane is registered from the next offset.
* All copies carry ``keep`` and are packed.
  The synthesized netlist holds the 160 fill copies, the 160 aligner copies, the 32 fragment copies beside the control flop and the 32 carry selects.
  In a first build the control flop had been merged into one of its copies, so it now carries ``keep`` as well.

Every select keeps its cycle, so the latency and the plan's cycle table are unchanged.

A further step looked up the fill rotation of all eight fields from the registered shape, so that ``vrf_rd_field`` would only pick one.
Yosys moved the shape register into the rotation table's read port, which put the table lookup behind ``vrf_rd_valid`` and left −41.5 ps after repair at placement, so that step was dropped.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-route-5 RTL
     - tile-place-5
   * - Synthesized cells
     - 55,404
     - 55,173
   * - Placed cells, utilization after repair
     - 58,353, 62%
     - 60,217, 64%
   * - Longest scan chain
     - 709
     - 733
   * - Setup WNS before repair (ps)
     - −158.2 (``vrf_rd_valid``)
     - −146.7 (``frag_in_data``)
   * - Setup TNS before repair (ns)
     - −47.8
     - −118.6
   * - Failing endpoints before repair
     - 1,703
     - 2,636
   * - Worst register path into the buffer (ps)
     - +31.4 (``fill_amount[0]``)
     - +110.1 (``fill_amount[30]``)
   * - Worst register path into ``st_data`` before repair (ps)
     - −98.2 (``window_index[1]``)
     - −75.5 (``fir_valid``)
   * - Worst register path into ``frag_out_data`` before repair (ps)
     - −106.7 (``window_index[1]``)
     - −73.0 (beat queue ``write_pointer[1]``)
   * - Worst register path into ``carry_data`` before repair (ps)
     - −83.7 (``window_index[1]``)
     - −66.0 (``fir_valid``)
   * - Worst register path into ``network_in_data`` before repair (ps)
     - −85.3 (``window_index[1]``)
     - −80.5 (beat queue ``write_pointer[1]``)
   * - Worst path from ``frag_in_data`` before repair (ps)
     - −107.7
     - −146.7
   * - Setup WNS after repair (ps)
     - −26.2
     - −0.1
   * - Setup TNS after repair (ps)
     - −446.3
     - −0.1
   * - Failing endpoints after repair
     - 31
     - 1
   * - Hold WNS, SS and FF, ideal clocks (ps)
     - +7.6 and −0.4
     - +7.8 and −0.5

The fill path gains 79 ps at placement and the aligner's register paths 5 to 34 ps, since the trees are gone from their heads.
The aligner now leads with other selects of the same data lanes: the queue head's valid bit (``read_pointer != write_pointer``) and the fragment input register's valid bit, each through a buffer tree of about 190 ps.

TNS before repair is worse, because the inputs from ``frag_in_data`` (250 ps budget) pass the unchanged merge and rotator logic to the aligner's outputs and read 39 ps worse in this placement.
A first build of the lane copies, without ``keep`` on the fragment control flop, read −101.3 ps there and −79.0 ns in all, so this figure moves by tens of picoseconds from one placement to the next.
Repair fixes these paths.
After repair the one failing endpoint is on ``frag_in_data``, and the ``vrf_rd_valid`` paths that led the unchanged RTL are met.

The read path into ``vrf_wr_data``, whose logic is unchanged, reads −83.1 ps before repair against −49.1 ps (from the drain row and the read set through the buffer's read select and the drain rotator), and is met after repair in both.
The new copies take their next value from ``vrf_rd_field`` (455 ps budget) through the rotation table and a fanout of 32, at −78.7 ps before repair and met after it.

On the clock tree the two builds were compared on the stage's own lines in ``logs/cts.log`` (flow mode, ``scan_en`` free, propagated clocks), from the database after the tree and its balance step and after the stage's setup and hold repair.

.. list-table::
   :header-rows: 1

   * - Figure on the clock tree
     - tile-route-5 RTL
     - tile-place-5
   * - Setup WNS before repair (ps)
     - −98.8
     - −174.5
   * - Setup TNS before repair (ns)
     - −87.2
     - −116.5
   * - Failing endpoints before repair
     - 2,605
     - 3,034
   * - Setup WNS and TNS after setup repair (ps, ns)
     - −81.8 and −2.67 (109 endpoints)
     - −39.9 and −21.5 (1,496 endpoints)
   * - Setup WNS and TNS after hold repair (ps, ns), hold WNS (ps)
     - −84.9 and −4.83, +3.3
     - −46.3 and −21.78, −4.8
   * - Hold buffers, utilization after the clock-tree stage
     - 10,869, 74%
     - 11,720, 76%

Hold repair on this tree stops at −4.4 ps in its own table and leaves −4.8 ps, on the fragment input register (``u_aligner.fir_data``).

Both trees lead at the same endpoint, the enable of the third tail queue entry's clock gate (``u_aligner.g_tail[2].u_gate``), which decodes the store sequencing against a gate clock about 200 ps early.
That logic is unchanged, and it reads 76 ps worse on this tree.
The first ten repair moves take it to −111.7 ps, after which the aligner's outputs lead.
Setup repair then ends 42 ps better in WNS than on the unchanged RTL but leaves a far larger TNS, because its passes end while 1,496 endpoints still fail. Through the repair the worst endpoints are the aligner's outputs (``st_data``, ``carry_data``, ``network_in_data``), behind the queue head and fragment input selects above.
So the lane copies shorten the paths they were made for, but on the tree the tile is not yet better in TNS.
The next changes are registered copies of the queue head's valid bit and of the fragment input register's valid bit in every lane, and an earlier enable for the tail queue gates.

Not run
-------

Global and detailed routing and sign-off timing of this RTL were not run, so the routed figure of signoff-tile-2 still stands in ``signoff/pending``.
The ``shift`` and ``capture`` modes were not reported, and nor were the rtl and equivalence checks of signoff.
The register read path into ``vrf_wr_data`` (−116.2 ps routed, from the read set through the buffer's read select) was not changed.
The bench, the mutants and the unit benches pass on this RTL (``signoff run --only lock,design,bench,mutants`` at both levels, ``make ci-unit``).
The tile's mutant run lists one survivor in the new logic, ``!store_mode`` stuck at 1 in the next fragment wait.
No test can catch it, because the term only acts while ``store_mode`` is set, when the load state is held idle and the fragment select feeds no output, and the beat queue is empty in the cycle before the tile changes to load mode, so the register is clear by then.
