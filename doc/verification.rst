Verification
============

The block is verified at its ports by the top-level testbench ``vtb_tb`` (``tb/vtb_tb.sv``), which is written from the interface specification and not from the RTL.
The testbench plays the vector cache, the register file and the descriptor source.
It keeps two memories: the cache memory, which only store beats change, and a reference memory that applies every operation in the order it was accepted.
Loads are expected from the reference memory, and at the end of each phase of a run the two memories are compared byte for byte.
The same testbench also tests the tile where it stands (``dut.u_tile_0`` and its seven copies), so the tile's sign-off runs it too.

A unit testbench checks the network and its settings unit against the reference model's vectors, two smoke benches exercise the tile and the top on their own, and two more unit testbenches check the scan enable retiming and the memory test with faulty macros inside the top.

Running the testbench
---------------------

You run all twelve runs with the sign-off command, which builds the testbench with Verilator and judges each run by its last line (``BENCH PASS`` or ``BENCH FAIL``)::

    signoff run signoff/vtb_top.toml --only bench --out build/bench-N

Each run leaves its log and a ``.cmd`` file that repeats it in ``build/bench-N/bench/``.
The testbench takes these plusargs:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Plusarg
     - Effect
   * - ``+test=NAME``
     - selects the run (``workload`` when absent)
   * - ``+seed=N``
     - seeds the random traffic (1 when absent)
   * - ``+ops=N``
     - operations of each stream in ``workload`` and of the mixed traffic in ``random``
   * - ``+max_cycles=N``
     - replaces the run's watchdog
   * - ``+trace``
     - prints every accepted descriptor and every ``ld_start``

Every run has a watchdog of about three times the cycles it needs, and each wait for traffic fails after 4,000 cycles without a transfer.
The twelve runs take about 17 s of simulation on RTL and about 30 s on the RTL as Yosys reads it for mutants, against the budget of 40 s.

Checks in every run
-------------------

These checks run on every clock edge of every run.
A run stops after 20 mismatches, and each mismatch prints a line that begins with ``MISMATCH`` and gives the cycle.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Check
     - Rule
   * - Load beats
     - The cache serves a load's beats only after its ``ld_start``, from memory as it was at that pulse, so a load that starts too early returns stale data.
   * - Register writes
     - Each slice writes every field of each load once, field 0 first, with ``vrf_wr_mask`` set exactly for elements below N and the data of the reference memory under that mask.
   * - Load latency
     - The first register write of every record group comes at most 8 cycles after the group's last beat is accepted. The group includes the beat on the next port that holds its last m bytes.
   * - Store beats
     - Every beat has the expected address, mask and data, and no beat is sent twice or with an empty mask. A waiting beat stays stable until ``st_ready``.
   * - Store beat order
     - Each port sends its beats in ascending address order, operation after operation. A merged beat (a port's last beat when m ≠ 0) may leave after later beats of its port, but merged beats leave in operation order, and no beat leaves before an earlier beat that is not merged.
   * - Overlap hold
     - No beat of an operation leaves, and no ``ld_start`` pulses, while an earlier overlapping store still has beats to send.
   * - Reset
     - ``op_ready``, ``ld_ready`` and ``vrf_rd_ready`` are low during ``rst_n`` and at the first three ``clk`` edges after its release, and ``st_valid``, ``vrf_wr_valid`` and ``ld_start`` are low once the reset has reached the tiles. ``reg_ack`` is low during ``reg_rst_n``. The three edges follow from the Resets section of the plan, where the two-flop synchronizer raises its output on the second edge and ``op_ready`` is a register that leaves its synchronous reset on the third.
   * - Test mode
     - The ready outputs, ``ld_start``, ``st_valid`` and ``vrf_wr_valid`` are low while ``test_mode`` is high, and ``scan_clk_out`` stays low in functional use.

Memory written by a store reaches the cache memory only after every earlier load has started, because the cache orders a store behind an earlier load.

Runs
----

The review findings are those of the design review, by number.

.. list-table::
   :header-rows: 1
   :widths: 12 34 30 24

   * - Run
     - Drives
     - Checks beyond the common ones
     - Covers
   * - ``workload``
     - Joined eight-field byte streams on every port at offsets 0, 5 and 31, loads and then stores, 24 operations each. Then one-field groups right behind eight- and three-field groups, aligned and misaligned, alone and joined, and 16 streams of mixed load shapes.
     - Prints ``FIGURE load_bytes_per_cycle`` and ``FIGURE store_bytes_per_cycle`` (the lowest rate over the three offsets, steady state) and ``FIGURE load_latency_cycles`` (the largest over every group of the run), and fails below 250 B/cycle or above 8 cycles.
     - Throughput and load latency targets. Review 1, 5, 6.
   * - ``shapes``
     - Joined streams of all 32 shapes, aligned and misaligned, in both directions.
     - Fails a stream whose steady-state rate is below 250 B/cycle.
     - Throughput of every shape. Review 6, 9.
   * - ``random`` (seeds 1 and 2)
     - 100 operations of random direction, shape, alignment, element count, chaining and masks in a 6 KiB window, with gaps and stalls of up to 30 cycles on ``ld_valid``, ``st_ready``, ``vrf_rd_valid`` and ``op_valid``. Then a joined stream across the top of the address space.
     - Memory contents, STATUS IDLE with no CHAIN_ERROR at the end.
     - Function. Review 3.
   * - ``backpressure``
     - Long stalls on one port at a time, then on all ports. A late first beat on each port in turn. Each port in turn between two held neighbours, the west one released 20 cycles before the east one, under four joined streams of five one-field byte loads at offset 12 (four loads for port 7, which also takes the extra beat). Misaligned joined stores of one to four 8-byte fields at offset 4 with every port ready.
     - The store streams run at 250 B/cycle or more.
     - Staging bandwidth. Review 2. Head fragments that wait in the beat queue behind a beat the aligner cannot use yet, starting at each of the queue's four entries.
   * - ``fill``
     - Each port in turn holds ``st_ready`` low under a joined stream of 48 misaligned one-field stores with masked elements, until nothing moves for 100 cycles. Then it withholds its load beats under 48 loads of the same records.
     - The east neighbour stops taking transfers and is held by its ready, and after the release every store beat, every register write and the memory are right.
     - Staging full (interface, Order rules). Review 2.
   * - ``order``
     - Stores of one 4-byte field 64 bytes apart with a load between them, 30 random overlapping store-store and store-load pairs, all under ``st_ready`` stalls of up to 40 cycles on every port. Two broken chaining promises.
     - The overlap hold, CHAIN_ERROR set by a broken promise and cleared by CLEAR.
     - Overlapping stores (interface, Order rules). Review 3.
   * - ``merge``
     - Joined misaligned store streams with random shapes and masks, so that every bank merges, including bank 0 between tile 7 and tile 0 of the next store. Then loads of the merged records.
     - Merged beats and the memory they leave.
     - Two fragments on one staging line.
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic, three times. Stale load beats stay valid through the reset, and a store, its register data and a register read are offered in the first cycle after the release.
     - No stale beat is taken, STATUS reads its reset values during ``rst_n``, the traffic after the reset completes.
     - Resets (interface, Resets).
   * - ``reset_reg``
     - ``reg_rst_n`` alone in mid-traffic, cutting a register access before, during and after its acknowledge. A read of ID in the first ``reg_clk`` cycle after the release.
     - Traffic goes on, ID reads right.
     - Resets.
   * - ``bist``
     - BIST when idle, BIST requested in mid-traffic, BIST requested while a joined store waits for its promised successor (which is offered only after the request), ``rst_n`` during BIST followed by a BIST start written during ``rst_n``, and ``reg_rst_n`` during BIST.
     - No operation is accepted after the request except the promised one, the promised store's merged beat is right, BIST_DONE with no failing bank after each run, the register map.
     - Memory BIST. Review 4.
   * - ``shift``
     - ``test_mode`` and ``scan_en`` with random ``scan_in`` for 1,600 cycles, with a short capture, then both resets and traffic.
     - Quiet outputs, ``scan_clk_out`` at a quarter of ``clk`` with a 50% duty cycle.
     - Test modes.

Network unit testbench
----------------------

``tests/unit/vtb_network_tb.sv`` streams all 288 windows (every shape, window and direction) of ``tests/cases/network_windows.hex`` through the settings unit and the network, with random idle cycles, and compares the column rows, the control word and the network output of each window.
It also compares the rotation function with ``tests/cases/row_rotation.hex``.
The CI target ``ci-unit`` builds it with Verilator and reads its last line (``320 passed, 0 failed``).
A missing vector file or a changed vector fails it.

Scan enable unit testbench
--------------------------

``tests/unit/vtb_scan_enable_tb.sv`` runs the top in test mode and shifts a random pattern through a chain model of 36 flops, three in each tile and in each top segment, in the order of the real chains (top segment of phase 3, tiles 7 and 6, and so on down to tile 0).
Each segment is clocked by the RTL's clock of its tile or phase and takes the RTL's scan enable of its tile or of a top group of its phase (column 0, the dispatcher, the wrap register and bank 0).
A capture loads each flop with its inverse XOR the flop in the same place of a segment on another phase, so that a group that captures in a different cycle from the others leaves wrong bits.
The testbench drives ``scan_en`` low in six windows of one to three cycles, with each change 50 ps or 1,422.08 ps after the rising edge of ``scan_clk_out``, the two ends of the tester's window (ahead of phase 1, and between phases 1 and 2).
A reference chain steps its phases in order with the rule of the Interface document (``scan_en`` acts two cycles later), and ``scan_out`` of the model is compared with it in every cycle.
A second model on the same clocks takes the pin in every group, as the block did before the retiming, and must differ from the reference in every window at latencies of 0, 1 and 2 cycles.
The testbench ends on ``N passed, M failed``, and the CI target ``ci-unit`` builds and runs it as it does the network testbench.

Memory test unit testbench
--------------------------

``tests/unit/vtb_bist_tb.sv`` starts the memory test four times through the register port and reads STATUS and BIST_RESULT after each run.
Between the two runs with good macros, one run holds bit 17 of word 37 of bank 6's macro model at 1 and must report bank 6 alone, and one sets bit 5 of bank 0's word 127 after the last descending element has written it, so that only the final read sees it, and must report bank 0 alone.
It also checks that the result is steady on the edge before BIST_DONE rises, and ``ci-unit`` runs it too.

Results
-------

The figures below come from ``signoff run signoff/vtb_top.toml -j 2 --only design,bench,coverage,mutants --out build/mut-top``, on the RTL with the banks' command registers and the retimed scan enable.
Every run passes, and ``signoff run signoff/vtb_tile.toml -j 2 --only design,bench`` passes all 15 items of the tile.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Run
     - Result
     - Figure
   * - ``workload``
     - pass
     - 256.0 and 256.0 B/cycle, largest latency 8 cycles
   * - ``shapes``
     - pass
     - lowest stream 252.4 B/cycle (misaligned three-field stores just after a change of direction)
   * - ``random`` seeds 1 and 2
     - pass
     - largest latency 8 cycles over 376 and 496 groups
   * - ``backpressure``, ``fill``, ``order``, ``merge``
     - pass
     - largest latency 8 cycles
   * - ``reset_core``, ``reset_reg``, ``bist``, ``shift``
     - pass
     - largest latency 8 cycles

The same run catches 28 of 30 mutants in the general draw (bar 26) and 18 of 20 in the control draw (bar 14), and covers 99.92% of the lines and 99.47% of the branches.
The survivors are the load fragment mask of tile 5 and the scan clock of pair 3, both described below, a load tail condition of tile 6 that only tile 7 can reach (its tile index is a constant at the top), and an inverted comparison in the drain start of tile 7's ingress (``start_next``), which has not been analysed yet.
The network unit testbench passes all 320 checks (288 windows and 32 shapes of the rotation table).

.. list-table:: Unit testbenches of the retimed scan enable and the memory test
   :header-rows: 1
   :widths: 26 14 60

   * - Testbench
     - Result
     - Figures
   * - ``vtb_scan_enable_tb``
     - 5 passed, 0 failed
     - 0 wrong bits of 396 against the rule, with nine capture cycles; 15 and 7 wrong bits against latencies of 0 and 1 cycles. The model with the pin in every group gives 71, 73 and 80 wrong bits against latencies 0, 1 and 2, and from 3 to 21 in each of the six windows.
   * - ``vtb_bist_tb``
     - 15 passed, 0 failed
     - BIST_RESULT 0x00, 0x40 (bank 6 stuck cell) and 0x01 (bank 0 flipped before the last read), with BIST_FAIL set exactly for the faulty runs; each run takes 780 ns of register port time

Two mutants of the RTL were each run once against these testbenches, outside CI, to see them fail.
With phase 1's register taking the pin instead of the boundary register, ``vtb_scan_enable_tb`` finds 26 wrong bits against the rule and fails (4 passed, 1 failed).
With the memory test's drain at four cycles, as it was before the banks' command registers, ``vtb_bist_tb`` still reads every fault, but the result changes on the edge on which BIST_DONE rises and the check of a steady result fails (14 passed, 1 failed).

Runs outside the sign-off bench
-------------------------------

The sign-off bench takes at most twelve runs, so five runs written for the design review stand beside it in the same testbench: four for the review of the folded tile order (rows 17 to 33) and ``unchained`` for the review of the staging bank recovery (row 35).
They are written from the plan and the Interface document and reach nothing inside the block.
You run all five with one target::

    make review-tests

It builds the testbench once with Verilator, with the flags of the sign-off bench, into ``build/review-tests/``, and starts each run by name with ``+test=NAME +period_ns=0.8888`` (and ``+verilator+seed+1``, as sign-off does).
It prints each run's figures and result as it goes, writes one line a run to ``build/review-tests/summary.txt`` and keeps each log beside it.
A run passes when it ends on ``BENCH PASS``. A build failure, a crash, a run without a verdict or a run past ``REVIEW_TIMEOUT`` (600 s) fails it, and the target fails when any run fails, so it fails while the four misses below stand.
It is not part of CI.
To repeat one run, start the built testbench by name::

    build/review-tests/obj/bench +verilator+seed+1 +test=sustain +period_ns=0.8888

.. list-table::
   :header-rows: 1
   :widths: 12 34 30 24

   * - Run
     - Drives
     - Checks beyond the common ones
     - Covers
   * - ``sustain``
     - Joined load streams of one, two and four 1-byte fields at offset 12, of 320, 160 and 80 operations, offered one a cycle. After 48 cycles at full rate one port withholds its beats for four cycles, each port in turn.
     - At least 250 B/cycle over the 32 cycles before the stall, and over every 32-cycle window from at most 64 cycles after the port resumes up to the last 32 cycles' worth of beats. The run asks for 64 cycles and 250 B/cycle, looser than the plan's bound for this silence (Staging banks, Recovery after a silent port), which allows 16 cycles and then no lost port-cycle.
     - Review 17.
   * - ``broken_chain``
     - Store A of one 1-byte field (N = 256) at offset 3 with ``chain`` set, whose elements in its boundary beat are inactive. It is followed (a) by a load of A's records and (b) by a store at another base.
     - No 2,000 cycles without a transfer (after such a stop ``rst_n`` restarts the block), CHAIN_ERROR set, every active byte of every store beat inside one of the two operations, the second store's head bytes sent as its own first beat on port 0, memory.
     - Review 18. The Interface document leaves the bytes of A's boundary beat undefined, and A has no active byte there.
   * - ``idle_status``
     - An eight-field byte load at offset 5 with port 3 silent, first from the start and then after three beats.
     - STATUS, read three times from 200 cycles into the hold, does not show IDLE. IDLE and no CHAIN_ERROR after the load.
     - Review 25.
   * - ``turns``
     - Joined streams of 24 one-field 4-byte operations that alternate between loads and stores, aligned and at offset 5.
     - Every stream at 250 B/cycle or more. For each turn the run prints the idle cycles of every port between the first and second operation of the new direction (load beats or register reads) and by how much tile 7 starts after tile 0.
     - Review 20.
   * - ``unchained``
     - Contiguous one-byte records at offset 5 in operations without ``chain``, so that no operation is joined, one stream for each of F = 1, 2, 4 and 8 (72, 40, 24 and 16 operations), loads and then stores, offered one a cycle.
     - Each stream's rate in record bytes a cycle over its operations from the fifth to the second last, at the slowest port (from the first beat of each operation on every port). The run prints it against 256 and beside 256F/(F + 1), and fails a stream below 256 B/cycle. Memory, IDLE with no CHAIN_ERROR at the end.
     - Review 35. Throughput target for any record shape.

The figures below come from ``make review-tests`` on the RTL in index order with the wrap register, whose function the folded order keeps, and with the retimed scan enable and the banks' command registers.
Port 7 in ``sustain`` passes its fragments to tile 7 through the wrap register and bank 0's bypass, which the folded order drops, so its result does not carry over.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Run
     - Result
     - Figure
   * - ``sustain``
     - fail
     - 10 of 24 streams recover. After a stall on ports 0 to 6, one-field streams stay at 102.6 to 102.7 B/cycle and two-field streams at 206.1 to 206.5 B/cycle to the end of the stream. A stall on port 7 costs 11 cycles (F = 1) and none (F = 2), and every four-field stream recovers at once. 14 mismatches, 11,619 cycles, 6.6 s.
   * - ``broken_chain``
     - fail
     - (a) No transfer for 2,000 cycles, with the load held and CHAIN_ERROR clear. (b) A's boundary beat leaves with mask ``fffffff8``, the second store's 29 head bytes written outside both operations, and the second store never sends its own head beat. CHAIN_ERROR is set. 12 mismatches, 4,507 cycles, 2.4 s.
   * - ``idle_status``
     - fail
     - STATUS reads ``00000010`` (IDLE) in all six reads while port 3 still holds 8, and then 4, beats of the load. 6 mismatches, 1,065 cycles, 0.6 s.
   * - ``turns``
     - pass
     - Every stream at 256.0 B/cycle. After the first operation of the new direction every port idles 4 cycles in aligned streams. At offset 5 the ports idle 4 to 8 cycles from loads to stores, where tile 7 starts 4 cycles after tile 0, and 4 to 5 cycles from stores to loads. 502 cycles, 0.3 s.
   * - ``unchained``
     - fail
     - Loads 128.0, 170.7, 204.8 and 227.6 B/cycle for F = 1, 2, 4 and 8, each equal to 256F/(F + 1). Stores 125.2, 170.7, 204.8 and 227.6 B/cycle, so one-field stores run 2.8 B/cycle below the plan's limit. Memory right, IDLE at the end. 8 mismatches, 1,335 cycles, 1 s.

The four failing runs are misses of the design, kept as written: ``sustain``, ``broken_chain``, ``idle_status`` and ``unchained`` stay in the testbench until the design answers rows 17, 18, 25 and 35 of the design review.
Every check of the five runs was seen to fail once.
The four misses fail on this RTL.
The rate check of ``unchained`` fails on this RTL, and a copy of the testbench in which every operation of its streams but the last sets ``chain`` reads 256.0 B/cycle for all eight streams and passes, so the measure reaches the target on a stream at full rate.
The CHAIN_ERROR check of case (b), which passes, failed on a copy of the RTL whose dispatcher never sets the bit.
The rate checks of ``sustain`` (before the stall) and ``turns`` failed with their bar raised to 257 B/cycle in a copy of the testbench.
These fault runs were made on a testbench built by hand with the same flags, and were not repeated with ``make review-tests``.
The target itself was seen to fail with a Verilator that does not exist (every run ``testbench does not build``) and with ``REVIEW_TIMEOUT=2`` (``sustain`` and ``broken_chain`` timed out).
With these runs in the file, the twelve runs of the sign-off bench still pass on this RTL: ``signoff run signoff/vtb_top.toml -j 2 --only design,bench`` passes 16 of 16 items and the tile's run 15 of 15.

What is not verified
--------------------

The staging banks never fill in ``fill``.
With one port held, the east neighbour takes 16 of 48 stores before the whole block stands, because the head bytes travel around the ring of tiles and every tile can run only a few stores ahead of its east neighbour.
For loads it takes 6 of 48, and the next load is not issued (no ``ld_start``) while the silent tile holds its queued operations.
A separate simulation that read the banks' occupancy under the same holds found at most 11 of the 25 macro fragments in use, and no traffic pattern at the ports has been found that fills a bank.

The scan chains are inserted by the flow, so the RTL testbench checks only the quiet outputs and the scan clock in test modes.
The scan enable unit testbench stands in for the chains with a model on the RTL's clocks and scan enables, and no netlist run changes ``scan_en``: ``make scan_shift`` holds it high throughout, and no layout has been built with the scan enable registers yet.
``make scan_shift`` flushes every chain of the placed netlists of both levels; it has not run on final netlists, since neither level is routed.
The gate-level runs of the testbench have not been run.
A sweep of ``test=random`` over seeds 1 to 70, outside the twelve runs and not repeated in CI, passed on this RTL. Before the beat queue sent its oldest waiting fragment first, eight of seeds 1 to 40 failed (seeds 3, 10, 13, 16, 22, 25, 27 and 37).
The ports between held neighbours in ``backpressure`` now cover that case for tiles 1 to 7: a beat queue that never picks entry 1 as the sender in every tile fails there in port 1's turn.
Tile 0 is not covered, because bank 0 takes its head fragments as they come, so none waits in its beat queue in that section, and a beat queue fault in tile 0 alone passes every run.

The load head fragment's byte mask is not checked, because a tile reads a fragment's mask only for store beats, so no traffic at the ports shows it.
Neither is the scan clock of one pair in test modes, since the RTL has no scan chains.
