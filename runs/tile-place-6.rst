tile-place-6
============

This run takes the tile with the lane copies and the tail queue change below through ``make tile-resize-report tile-cts NUM_CORES=3``, and compares it with tile-place-5.
Placement was reported with ``flow/report.tcl`` in ``func`` at SS (placement parasitics, ideal clocks), and the worst register-to-register path into each group of endpoints was taken from the placed database with ``report_checks -from [all_registers -clock_pins]``.
The clock tree figures are the stage's own lines in ``logs/cts.log`` (flow mode, ``scan_en`` free, propagated clocks), and its worst paths were reported the same way from ``tree.odb`` and ``cts.odb``.

Cause
-----

On the clock tree of tile-place-5 the worst endpoint before repair was the enable of the third tail queue entry's clock gate (``u_aligner.g_tail[2].u_gate``), at −174.5 ps.
The enable was the exact push decision, which passes the store sequencing, the port and fragment handshakes and the write pointer, while the gate sees its clock about 200 ps ahead of the registers that launch it.
Through the rest of the repair the aligner's outputs (``st_data``, ``carry_data``, ``network_in_data``) led.
Each of their 288 data lanes was selected by the beat queue's head valid bit (``read_pointer != write_pointer``) and by the fragment input register's valid bit, each through a buffer tree of about 190 ps.
At placement the worst register path into ``st_data`` started at ``fir_valid`` (−75.5 ps before repair).

Change
------

* The beat queue keeps a copy of its head valid bit in every byte lane, loaded from the next read and write pointers, and the aligner's store window select of each lane takes its own copy.
  The compare itself still drives the aligner's control and the window tag select.
* The aligner keeps a copy of the fragment input register's valid bit in every lane, loaded from the same next value, and each lane of the fragment select takes its own copy.
  All copies carry ``keep``, and so does the control flop ``fir_valid``, to keep it apart from its copies.
  The synthesized netlist holds ``fir_valid`` and 32 copies of each valid bit.
* The tail queue has a fourth entry and still holds at most three tails, so the entry at the write pointer is always free.
  Its gate opens whenever a misaligned store's last window is offered (``store_mode``, the window's valid bit, offset and last flag, and the write pointer), and the exact push now only sets the entry's valid bit and moves the pointer.
  An entry loaded without a push holds nothing that is read.

Every select keeps its cycle, and the tail queue admits a push under the same condition as before, so the ports see the same cycles.
The bench gives 256 B/cycle for loads and stores and a load latency of 8 cycles, as before.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure at placement
     - tile-place-5
     - tile-place-6
   * - Synthesized cells
     - 55,173
     - 56,444
   * - Placed cells, utilization after repair
     - 60,217, 64%
     - 60,114, 63%
   * - Longest scan chain
     - 733
     - 758
   * - Setup WNS before repair (ps)
     - −146.7 (``frag_in_data``)
     - −111.7 (``vrf_rd_field`` into ``fill_amount``)
   * - Setup TNS before repair (ns)
     - −118.6
     - −38.6
   * - Failing endpoints before repair
     - 2,636
     - 1,304
   * - Worst register path into the buffer (ps)
     - +110.1
     - +141.8
   * - Worst register path into ``st_data`` before repair (ps)
     - −75.5 (``fir_valid``)
     - −39.7 (beat queue ``read_pointer[1]``)
   * - Worst register path into ``frag_out_data`` before repair (ps)
     - −73.0 (beat queue ``write_pointer[1]``)
     - −50.6 (beat queue ``read_pointer[1]``)
   * - Worst register path into ``carry_data`` before repair (ps)
     - −66.0 (``fir_valid``)
     - −39.2 (beat queue ``read_pointer[1]``)
   * - Worst register path into ``network_in_data`` before repair (ps)
     - −80.5 (beat queue ``write_pointer[1]``)
     - −40.0 (beat queue ``read_pointer[1]``)
   * - Worst path from ``frag_in_data`` before repair (ps)
     - −146.7
     - −74.0
   * - Setup WNS after repair (ps)
     - −0.1
     - −25.6
   * - Setup TNS after repair (ps)
     - −0.1
     - −127.1
   * - Failing endpoints after repair
     - 1
     - 16
   * - Hold WNS, SS and FF, ideal clocks (ps)
     - +7.8 and −0.5
     - +7.7 and −0.5

.. list-table::
   :header-rows: 1

   * - Figure on the clock tree
     - tile-place-5
     - tile-place-6
   * - Setup WNS before repair (ps)
     - −174.5 (``g_tail[2].u_gate``)
     - −115.6 (``lane_fir_valid[3]``)
   * - Setup TNS before repair (ns)
     - −116.5
     - −87.1
   * - Failing endpoints before repair
     - 3,034
     - 2,636
   * - Worst tail queue gate enable before repair (ps)
     - −174.5
     - +58.0
   * - Setup WNS and TNS after setup repair (ps, ns)
     - −39.9 and −21.5 (1,496 endpoints)
     - −59.4 and −1.19 (42 endpoints)
   * - Setup WNS and TNS after hold repair (ps, ns), hold WNS (ps)
     - −46.3 and −21.78, −4.8
     - −58.6 and −1.49, +1.3
   * - Hold buffers, utilization after the clock-tree stage
     - 11,720, 76%
     - 11,729, 75%

The lane copies take the head valid and fragment valid trees off the aligner's outputs, which gain 22 to 41 ps at placement.
The worst of these paths now start at the beat queue's read pointer, whose two low bits select the head entry in all 288 lanes through a tree of about 190 ps (``place13739`` to ``place13727``, 36, 7 and 61 loads):

.. code-block:: text

   Startpoint: u_beat_queue.read_pointer[1]$_SDFF_PN0_
   Endpoint: u_aligner.st_data[150]$_DFFE_PP_
        4   58.7   58.7 ^ u_beat_queue.read_pointer[1]$_SDFF_PN0_/QN (SDFHx4_ASAP7_75t_L)
       36   50.3  109.0 ^ place13739/Y (BUFx10_ASAP7_75t_L)
        7   81.4  190.4 ^ place13731/Y (BUFx6f_ASAP7_75t_L)
       61   56.6  246.9 ^ place13727/Y (BUFx6f_ASAP7_75t_L)
   ...
                               -39.7   slack (VIOLATED)

The tail queue gate enables meet on the tree with 58.0 ps before repair and 82.6 ps after the stage, with the gate's clock 190 ps ahead of the read pointer that launches them.
On the tree the TNS after repair falls from −21.78 to −1.49 ns, and hold repair now meets hold at the stage, where tile-place-5 left −4.8 ps.

WNS after repair is worse, at placement (−25.6 against −0.1 ps) and on the tree (−58.6 against −46.3 ps), and both are set by logic this run did not change.
The worst endpoints at both stages are unnamed registers that synthesis built inside the fill rotation lookup, whose outputs feed the ``fill_amount`` copies and whose next value passes the register read handshake:

.. code-block:: text

   Startpoint: vrf_rd_valid (input port clocked by clk)
   Endpoint: _95949_ (rising edge-triggered flip-flop clocked by clk)
        389.0  389.0   clock network delay (propagated)
        455.0  844.0 v input external delay
   ...
        332.8 1221.6   clock network delay (propagated)
   ...
                               -61.1   slack (VIOLATED)

Its capture clock arrives 56 ps earlier than the clock against which the input is budgeted.
Behind it on the tree (``cts.odb``, flow mode, placement parasitics) are ``vrf_rd_valid`` into ``u_op_queue.count`` (−29.9 ps), ``frag_in_data`` into ``st_data`` (−17.0 ps) and the register read path into ``u_register_side.vrf_wr_data``, now from the store window's row setting ``u_settings.column_row`` through the buffer's read select and the drain rotator (−16.5 ps).
The aligner's register paths read −0.3 ps into ``st_data`` and are met into ``frag_out_data``, ``carry_data`` and ``network_in_data``.

The copies of the fragment valid bit take their next value from ``st_ready`` (300 ps budget) through the store sequencing, and on the tree before repair their fanout made them the worst endpoint (−114.1 ps, against +22.2 ps into ``fir_valid`` itself).
Repair resolves them.

A further step was built in a second build folder and dropped.
It copied the beat queue's read pointer into every byte lane for the head data select, and gave the buffer a read set select in every column, registered from the next mode and the next store and drain sets, for the register read path into ``vrf_wr_data``.
The read pointer copies did what they were made for: on the tree after the stage the aligner's register paths into ``frag_out_data``, ``carry_data`` and ``network_in_data`` read +41.1 to +45.4 ps, against +3.1 to +6.5 ps above.
The read set copies did not: the path into ``vrf_wr_data`` only moved its start to ``u_set_control.drain_row[2]`` (−19.5 ps against −16.5 ps), because the row select, the 16-way read select and the drain rotator remain.
The tile as a whole read worse on the tree, with −77.5 ps, −106.6 ns and 3,238 endpoints before repair, −68.5 ps and −5.66 ns (448 endpoints) after setup repair and −67.3 ps and −5.49 ns after hold repair (hold +3.3 ps, 11,945 hold buffers, 74%).
Most of the added TNS is on the next-value paths of lane copies, which start at input ports: ``fill_amount`` from ``vrf_rd_field`` (−40.0 ps), the aligner's ``amount`` from ``frag_in_valid`` (−14.5 ps) and the new ``read_set_select`` from ``ld_valid`` (−16.5 ps).
The read pointer copies alone are the next change to measure, and the register read path into ``vrf_wr_data`` still needs a change to its row select or drain rotator.
The bench, the mutants and the unit benches passed on that RTL as well.

Not run
-------

Global and detailed routing and sign-off timing of this RTL were not run, nor were the rtl and equivalence checks of signoff.
At placement after repair ``shift`` and ``capture`` meet setup (+2,053.7 and +1,935.2 ps), and hold at FF with ideal clocks reads +0.2 and −0.5 ps. Neither mode was reported on the clock tree.
The bench, the mutants and the unit benches pass on this RTL (``signoff run --only lock,design,bench,mutants`` at both levels, ``make ci-unit``), and ``lock`` had no locked copy to compare with from this checkout.
The tile's mutant draw put one mutant into the new logic, the write pointer compare of the fourth entry's push, and the bench caught it. No mutant survived in the new logic at either level.
The one survivor of the aligner is still ``!store_mode`` stuck at 1 in the next fragment wait, which tile-place-5 explains.
