Verification
============

The block is verified at its ports by the top-level testbench ``vtb_tb`` (``tb/vtb_tb.sv``), which is written from the interface specification and not from the RTL.
The testbench plays the vector cache, the register file and the descriptor source.
It keeps two memories: the cache memory, which only store beats change, and a reference memory that applies every operation in the order it was accepted.
Loads are expected from the reference memory, and at the end of each phase of a run the two memories are compared byte for byte.
The same testbench also tests the tile where it stands (``dut.u_tile_0`` and its seven copies), so the tile's sign-off runs it too.

A unit testbench checks the network and its settings unit against the reference model's vectors, two smoke benches exercise the tile and the top on their own, two more unit testbenches check the scan enable retiming and the memory test with faulty macros inside the top, and one checks the load latency of a tile built with one buffer set.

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
The twelve runs take about 19 s of simulation on RTL and about 30 s on the RTL as Yosys reads it for mutants, against the budget of 40 s.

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
     - The cache offers a load's beats no earlier than L cycles after its ``ld_start`` (L = 1 unless the run sets it), from memory as it was at that pulse, so a load that starts too early returns stale data.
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

One buffer set
--------------

``tests/unit/vtb_tile_one_set_tb.sv`` builds ``vtb_tile`` with ``BUFFER_SETS`` = 1 as tile 1 and plays its column, its register slice and its east neighbour.
The column offers each beat 2 cycles after its broadcast, the east neighbour takes its beats at the full rate, and each fragment reaches ``frag_in`` 3 cycles after the neighbour's beat.
It runs twelve cases of joined loads (W = 4, N = 64): eight one-field loads at offset 5, 240 one-field loads at offset 5 for the rate, streams of one shape for 2 to 8 fields, a mix of 1 to 8 fields, and every ordered pair of field counts at offsets 31 and 0.
Each group's first register write must come at most 8 cycles after the later of its own last beat and, for a misaligned group, the neighbour's beat that holds its last bytes.
The rate case must also take a beat in at least 48% of the cycles over the middle half of its stream.
With one set a misaligned one-field group takes its carry cycle and its fragment window, so the plan gives one group every two cycles, and the bar leaves 2 points of that for the edges of the window.
It ends on ``N passed, M failed``, and ``ci-unit`` runs it.

At the top, one target builds the testbench with every tile at one set::

    make one-set-rate

It builds into ``build/one-set-rate/`` and runs ``one_set_rate`` once and ``one_set_jitter`` once for each seed of ``ONE_SET_SEEDS`` (1 and 2), and it fails when any run fails.
``one_set_rate`` measures the joined streams of the plan's table "Rate with one set" (Buffer sets) with quiet ports.
Misaligned one-field loads must move at least 45% of the full rate, nine tenths of the plan's one group every two cycles, because the plan does not model the phase between neighbouring tiles.
``one_set_jitter`` streams joined misaligned loads of 1 to 8 fields at offsets 5 and 31, then four streams of mixed field counts (seven in ten of one field) at random offsets with a few chains left open.
Every load port leaves a cycle empty with a chance of 20% and stalls for 1 to 8 cycles with a chance of 3%, so that many groups wait for their fragment.
Like every run of the testbench, both fail when a group writes later than 8 cycles after its last beat.

.. list-table:: ``make one-set-rate`` on this RTL
   :header-rows: 1
   :widths: 26 14 60

   * - Run
     - Result
     - Figures
   * - ``one_set_rate``
     - pass
     - misaligned one-field loads at 48.1% of the full rate (bar 45%), largest latency 8 cycles, 0 groups late
   * - ``one_set_jitter`` seeds 1 and 2
     - pass
     - 664 operations each, largest latency 8 cycles, 0 groups late

Seeds 3 to 10 of ``one_set_jitter``, run outside the target, pass as well.
On the RTL of commit f0e4ce8 ``one_set_rate`` fails, with misaligned one-field loads at 17.6% of the full rate, and ``vtb_tile_one_set_tb`` fails its rate case alone (a beat in 40.0% of the cycles).

Results
-------

The figures below come from ``signoff run signoff/vtb_top.toml -j 2 --only design,bench,coverage,mutants`` and ``signoff run signoff/vtb_tile.toml -j 2 --only design,bench`` on the RTL with the chain close, the staging banks' spill and drain rules, the tile's ``idle`` flag and the status snapshot.
Every run passes, the bench check passes 16 of 16 items at the top and 15 of 15 at the tile, and the design check 14 of 14 at each level.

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
     - lowest stream 252.4 B/cycle (misaligned three-field stores at offset 25)
   * - ``random`` seeds 1 and 2
     - pass
     - largest latency 8 cycles over 432 and 448 groups
   * - ``backpressure``, ``fill``, ``order``, ``merge``
     - pass
     - largest latency 8 cycles
   * - ``reset_core``, ``reset_reg``, ``bist``, ``shift``
     - pass
     - largest latency 8 cycles

The same top-level run, on the RTL of 9739f28, catches 28 of 30 mutants in the general draw (bar 26) and 18 of 20 in the control draw (bar 14), and covers 99.61% of the lines and 99.18% of the branches.
The survivors are the load fragment mask of tile 5 and the scan clock of pair 3, both described below, a load tail condition of tile 6 that only tile 7 can reach (its tile index is a constant at the top), and an inverted comparison in the drain start of tile 7's ingress (``start_next``).
The draw on the RTL of 231cf42 also left bit 9 of slot 10's start in the store table's overlap decode (``decode_hits``); the directed run ``store_table`` catches it, applied to the RTL by hand.
The directed run ``short_after_long`` catches tile 7's ``start_next``, which under-counts the drain start of a short group behind a long one in a chained misaligned stream and makes slice 7 write 9 cycles after the group's last beat.
Of the tile's survivors, ``late_fragment`` catches the owed fragment of a closing group (``arrival_plan``) and ``vtb_power_up_load_tb`` a buffer-set count without its reset (``last_read``), while the store-mode fragment wait (``fragment_wait_next``) cannot reach a port, because the flag is read only in load mode and a tile changes direction only when its beat queue is empty.
The tile's ``set_ok_now`` survivor cannot reach a port with two buffer sets, because the admission already holds an aligned group's last beat until the set's last read is at most 3 cycles ahead. With one set ``vtb_tile_one_set_tb`` catches the same change (11 passed, 1 failed, with 139 register writes of wrong bytes). The reset value of the mask network's ``middle_valid``, a survivor of one sign-off draw, only opens the clock gate of an output that every store window loads again, and no run has shown it at a port.

.. list-table:: Unit testbenches, built and run by ``make ci-unit CI_CORES=2``
   :header-rows: 1
   :widths: 26 14 60

   * - Testbench
     - Result
     - Figures
   * - ``vtb_network_tb``
     - 320 passed, 0 failed
     - 288 windows and 32 shapes of the rotation table
   * - ``vtb_scan_enable_tb``
     - 5 passed, 0 failed
     - 0 wrong bits of 396 against the rule, with nine capture cycles; 15 and 7 wrong bits against latencies of 0 and 1 cycles. The model with the pin in every group gives 71, 73 and 80 wrong bits against latencies 0, 1 and 2, and from 3 to 21 in each of the six windows.
   * - ``vtb_bist_tb``
     - 15 passed, 0 failed
     - BIST_RESULT 0x00, 0x40 (bank 6 stuck cell) and 0x01 (bank 0 flipped before the last read), with BIST_FAIL set exactly for the faulty runs; each run takes 800 ns of register port time
   * - ``vtb_tile_one_set_tb``
     - 12 passed, 0 failed
     - largest latency 8 cycles in every case, 0 groups late; the 240 one-field loads take a beat in 50.0% of the cycles (bar 48%)
   * - ``vtb_tile_smoke_tb``, ``vtb_top_smoke_tb``
     - 41 and 11 passed, 0 failed
     -
   * - ``vtb_power_up_load_tb``
     - 4 passed, 0 failed
     - four aligned one-field loads right after both resets, with every flop at 1 at power-up, each written within 8 edges of its beat

Two mutants of the RTL were each run once against the scan enable and memory test testbenches, outside CI, to see them fail.
With phase 1's register taking the pin instead of the boundary register, ``vtb_scan_enable_tb`` finds 26 wrong bits against the rule and fails (4 passed, 1 failed).
With the memory test's drain at four cycles, ``vtb_bist_tb`` still reads every fault, but the result changes on the edge on which BIST_DONE rises and the check of a steady result fails (14 passed, 1 failed).
On the RTL of commit 162e34c ``vtb_tile_one_set_tb`` fails 4 of its eleven latency cases (the one- and two-field streams, the mix and the pairs at offset 31), with groups written 9 to 13 cycles after their last beat.

Directed runs
-------------

The sign-off bench takes at most twelve runs, so seventeen directed runs stand beside it in the same testbench.
Five come from the design review (rows 17 to 35), and twelve check the broken promise outcomes, a memory test behind an open chain, IDLE while loads are owed, the recovery bounds, the rate at a cache latency of 3 cycles, unchained aligned stores and the load latency of mixed groups.
They are written from the plan and the Interface document and reach nothing inside the block.
You run all seventeen with one target::

    make review-tests

It builds the testbench once with Verilator, with the flags of the sign-off bench, into ``build/review-tests/``, and starts each run by name with ``+test=NAME +period_ns=0.8888`` (and ``+verilator+seed+1``, as sign-off does).
It prints each run's figures and result as it goes, writes one line a run to ``build/review-tests/summary.txt`` and keeps each log beside it.
A run passes when it ends on ``BENCH PASS``. A build failure, a crash, a run without a verdict or a run past ``REVIEW_TIMEOUT`` (600 s) fails it.
A failing run whose name is listed in ``signoff/pending`` as ``review.NAME`` is reported as ``OPEN``, and the target fails when any other run fails.
CI runs the target as ``ci-review-tests``.
To repeat one run, start the built testbench by name::

    build/review-tests/obj/bench +verilator+seed+1 +test=recover_long +period_ns=0.8888

The status crossing run needs a synchronizer that can resolve late, so it has a target of its own, which CI runs as ``ci-status-cross``::

    make status-cross

It builds the testbench into ``build/status-cross/`` with ``tb/vtb_sync_skew.sv`` in place of ``rtl/vtb_sync.sv`` and runs ``+test=status_cross +sync_skew=50``.
When its input changes, the model keeps a synchronizer's old value one more cycle with a chance of 50%, so that bits that change on one ``clk`` edge can reach ``reg_clk`` a cycle apart.
The run fails without ``+sync_skew``.

The recovery runs judge the plan's bound R (Staging banks, Recovery after a silent port).
A port-cycle is lost when a port makes no transfer in it, and no port-cycle may be lost from R cycles after the silent port's next transfer up to the last max(32, 5F) cycles of the stream's beats, or for register reads of its reads.
A store stream is judged on its store beats and on its register reads.

.. list-table::
   :header-rows: 1
   :widths: 12 34 30 24

   * - Run
     - Drives
     - Checks beyond the common ones
     - Covers
   * - ``sustain``
     - Joined load streams of one, two and four 1-byte fields at offset 12, of 320, 160 and 80 operations, offered one a cycle. After 48 cycles at full rate one port withholds its beats for four cycles, each port in turn.
     - At least 250 B/cycle over the 32 cycles before the stall, and over every 32-cycle window from at most 64 cycles after the port resumes up to the last 32 cycles' worth of beats. This is looser than the plan's bound for this silence, which ``recover_short`` checks.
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
   * - ``close_store``
     - A chained store (F = 2, W = 2, offset 7) followed by a load elsewhere.
     - The store's boundary beat carries its own seven bytes alone (mask ``0000007f``), every active byte of every store beat inside one of the operations, STATUS 0x18 (CHAIN_ERROR and IDLE) once both complete, CHAIN_ERROR clear after CLEAR.
     - Interface, Operation descriptor (outcome of a broken promise). Review 18.
   * - ``close_load``
     - A chained load (F = 2, W = 2, offset 7) followed by a store at offset 30, then a chained load at offset 25 followed by a load at offset 26.
     - The store's first beat on port 0 carries its first two bytes, memory, STATUS 0x18 after each pair.
     - As ``close_store``.
   * - ``close_same_base``
     - A chained store at offset 12 followed by a store at the same base, then by a load at the same base.
     - Each follower waits for the chained store to leave and runs unjoined, every active byte inside one of the operations, memory, STATUS 0x18.
     - As ``close_store``, with the overlap hold.
   * - ``close_slot``
     - Three joined stores of which the last promises a fourth, followed by a one-field store that meets only the first. Then three chained stores with ``st_ready[6]`` low for 240 cycles and, 30 cycles later, a store that meets none of their bytes but lies inside their store table slot.
     - Every operation completes, memory, STATUS 0x18.
     - Store table and Chain check of the plan. Review 45.
   * - ``close_sweep``
     - 72 cases. A joined pair (F = 2, W = 2) at offset 0 or 13 whose second operation promises a third, followed by a one-field operation (W = 4, N = 16) at offset 0 or 22 in either direction. The follower lies apart or meets the chained operation, and after stores it also meets only the first operation of the pair or lies inside its full range beyond its records. Each follower that can meet a store is offered right behind the pair and again 30 cycles later.
     - Every case completes with STATUS 0x18 and memory right. The run prints how many cases complete as the outcome table states.
     - Every row of the outcome table. Review 18 and 45.
   * - ``bist_open_chain``
     - A chained load at offset 0 and at offset 5 and a chained store at offset 9 (F = 4, W = 1), each followed by silence and, 200 cycles after its acceptance, BIST_START. A follower that breaks the promise is held back until BIST_DONE.
     - BIST_DONE with CHAIN_ERROR, no BIST_FAIL and BIST_RESULT 0 within 2,024 cycles of the write (1,024 to the close and about 800 for the test and the crossings), then the follower completes with STATUS 0x1A.
     - Interface, Order rules (BIST during traffic). Review 37.
   * - ``idle_load``
     - A four-field load (W = 4) at offset 5 while every port withholds its beats for 1,000 cycles, the same load with one port silent, each port in turn, and a chained one-field load at offset 5 whose successor is held back.
     - STATUS, read three times from 200 cycles after the acceptance (300 for the chained load), does not show IDLE. IDLE after each load.
     - Interface, Register map (IDLE). Review 25 and 36.
   * - ``recover_short``
     - 160 joined loads (F = 2, W = 4, offset 29) with ``ld_valid[6]`` low for 4 cycles half way, then 320 joined stores (F = 1, W = 4, offset 28) with ``st_ready[4]`` low for 16 cycles half way. The cache answers at L = 2.
     - No lost port-cycle from R = 30 for the loads and R = 54 for the stores.
     - Review 17 and 39.
   * - ``recover_long``
     - Joined streams of 1-byte records (W = 1) of F = 1 to 8 fields, 480/F operations at offset 29 for loads and 28 for stores, L = 2. One port is silent for 16 + 4(F − 1) cycles half way, on ``ld_valid`` in a load stream and on ``st_ready`` or ``vrf_rd_valid`` in a store stream, 24 streams in all.
     - No lost port-cycle from R = 7F + 31 + max(0, F − 6) for loads and 7F + 47 + max(0, F − 6) for stores.
     - Review 39 to 41.
   * - ``rate_latency3``
     - 200 joined loads of one field and 100 of two (W = 4, N = 64, offset 5), offered one a cycle, with the cache offering each port's beat of a load exactly 3 cycles after its ``ld_start``.
     - Every port transfers a beat in every cycle from the ninth operation to the ninth from last.
     - Interface, Latency and throughput (L ≤ 3).
   * - ``store_unchained_aligned``
     - 200 aligned one-field stores (W = 4, N = 64) 256 bytes apart with ``chain`` clear, offered one a cycle.
     - Every port transfers a beat in every cycle from the ninth operation to the ninth from last.
     - Interface, Latency and throughput (aligned streams, chained or not). Plan, Store table.
   * - ``latency_mixed``
     - Four one-field loads (W = 1, N = 256) without ``chain`` at offsets 30, 0, 5 and 0, accepted on consecutive cycles, L = 2.
     - The loads are accepted on consecutive edges, every slice writes each load once, and each first write comes at most 8 edges after its group's last beat. The run prints the edges of port 7 and slice 7.
     - Load latency target. Plan, Load admission.
   * - ``store_table``
     - 16 rounds, one for each store table slot, each holding a 256-byte store at port 7 and sending a one-byte load of its last byte.
     - No load starts while a store that it overlaps is held.
     - Plan, Overlap hold and Store table.
   * - ``short_after_long``
     - Chained misaligned loads of 1, 8 and 1 fields, 4, 8 and 1, and 3, 7 and 1, at offsets 5 and 31, with every port ready.
     - Every first write at most 8 edges after its group's last beat.
     - Load latency target on tile 7 behind tile 0's fragments. Plan, Load admission.
   * - ``late_fragment``
     - Each of ports 1 to 7 in turn withholds its beats for 40 cycles, under a misaligned load followed by an aligned one- or two-field load.
     - Every first write at most 8 edges after its group's last beat.
     - Load latency target. Plan, Load admission.
   * - ``status_cross``
     - 24 memory tests back to back in an idle block, with STATUS read without pause. Only with ``make status-cross``.
     - No read shows BIST_BUSY and BIST_DONE both set, or both clear after the first start. Every read shows IDLE without BIST_FAIL or CHAIN_ERROR, and BIST_RESULT reads 0 after each test.
     - Interface, Register map (status snapshot). Review 24.

The figures below come from ``make review-tests REVIEW_CORES=2`` and ``make status-cross`` on the RTL in index order with the wrap register, whose function the folded order keeps.
Port 7 in ``sustain`` and in the recovery runs passes its fragments to tile 7 through the wrap register and bank 0's bypass, which the folded order drops, so its results do not carry over.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Run
     - Result
     - Figure
   * - ``sustain``
     - pass
     - 24 of 24 streams back at 250 B/cycle, the slowest 6 cycles after the port resumes. 8,373 cycles, 4 s.
   * - ``broken_chain``
     - pass
     - Both cases complete with STATUS ``00000018``. 671 cycles.
   * - ``idle_status``
     - pass
     - STATUS reads ``00000000`` in all six reads while port 3 still holds 8, and then 4, beats of the load. 1,368 cycles.
   * - ``turns``
     - pass
     - Every stream at 256.0 B/cycle. After the first operation of the new direction every port idles 4 cycles in aligned streams. At offset 5 the ports idle 4 to 8 cycles from loads to stores, where tile 7 starts 4 cycles after tile 0, and 4 to 5 cycles from stores to loads. 570 cycles.
   * - ``unchained``
     - fail
     - Loads and stores 128.0, 170.7, 204.8 and 227.6 B/cycle for F = 1, 2, 4 and 8, each equal to 256F/(F + 1). Memory right, IDLE at the end. 8 mismatches, 1,402 cycles.
   * - ``close_store``
     - pass
     - Completes in 37 cycles, boundary beat with mask ``0000007f``. 570 cycles.
   * - ``close_load``
     - pass
     - The pairs complete in 34 and 30 cycles, and the store's first beat on port 0 leaves with mask ``c0000000``. 1,008 cycles.
   * - ``close_same_base``
     - pass
     - The pairs complete in 40 and 39 cycles. 1,020 cycles.
   * - ``close_slot``
     - pass
     - The two cases complete in 44 and 235 cycles. 1,245 cycles.
   * - ``close_sweep``
     - pass
     - 72 of 72 cases complete as the outcome table states, each in 18 to 43 cycles. 20,547 cycles, 9 s.
   * - ``bist_open_chain``
     - pass
     - BIST_DONE with CHAIN_ERROR read 1,811, 1,811 and 1,890 cycles after the write, STATUS ``0000001a`` once the follower has run. 7,746 cycles, 4 s.
   * - ``idle_load``
     - pass
     - STATUS reads ``00000000`` in all 30 reads while a load is owed. 6,936 cycles, 3 s.
   * - ``recover_short``
     - pass
     - No port-cycle lost after R. From the resume to the end, 250.6 B/cycle of load beats and 239.4 B/cycle of store beats. 822 cycles.
   * - ``recover_long``
     - pass
     - 24 of 24 streams keep every port-cycle from R up to the last max(32, 5F) cycles. From the resume to the end, 220.3 to 244.5 B/cycle of load beats, 216.6 to 245.1 B/cycle of store beats and 215.1 to 251.3 B/cycle of register reads. Memory right (61,392 beats). 12,904 cycles, 8 s.
   * - ``rate_latency3``
     - pass
     - 256.0 B/cycle, every port transferring in every cycle, for F = 1 and F = 2 at L = 3. 562 cycles.
   * - ``store_unchained_aligned``
     - pass
     - 256.0 B/cycle, every port transferring in every cycle. 341 cycles.
   * - ``latency_mixed``
     - pass
     - Slice 7 writes the four loads 7, 8, 8 and 8 edges after their groups' last beats, and no slice writes later than 8. 150 cycles.
   * - ``status_cross``
     - pass
     - 0 torn reads in 236 over 24 memory tests. 24,124 cycles.

Every directed run was seen to fail once.
The RTL of commit 162e34c lacks the chain close, the banks' spill and drain rules, the load admission of this RTL, the 16 store table slots, the tile's ``idle`` flag and the status snapshot, and each run below fails on it with the same testbench.

.. list-table:: Directed runs on the RTL of commit 162e34c
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Figure
   * - ``sustain``
     - 10 of 24 streams recover. 14 mismatches.
   * - ``broken_chain``
     - (a) No transfer for 2,000 cycles with CHAIN_ERROR clear. (b) A's boundary beat leaves with mask ``fffffff8``. 12 mismatches.
   * - ``idle_status``
     - STATUS reads ``00000010`` (IDLE) in all six reads. 6 mismatches.
   * - ``close_store``
     - The boundary beat leaves with mask ``3fffffff`` and writes bytes outside both operations. 3 mismatches.
   * - ``close_load``, ``close_same_base``, ``close_slot``
     - The block stops with no transfer for 2,000 cycles (with CHAIN_ERROR clear in ``close_same_base`` and ``close_slot``). 5, 8 and 10 mismatches.
   * - ``close_sweep``
     - 7 cases stop before the run ends at 20 mismatches.
   * - ``bist_open_chain``
     - No BIST_DONE within 2,024 cycles in any case (STATUS ``00000011``, ``00000011`` and ``00000001``). 3 mismatches.
   * - ``idle_load``
     - STATUS reads ``00000010`` in all 30 reads while a load is owed. 10 mismatches.
   * - ``recover_short``
     - 0 of 2 streams recover, 221 load port-cycles lost after R, and 5,607 beat and 5,225 read port-cycles of the stores.
   * - ``recover_long``
     - 9 of 24 streams recover. 26 mismatches.
   * - ``rate_latency3``
     - F = 1 at 220.1 B/cycle, the slowest port transferring in 86.0% of the cycles. 1 mismatch.
   * - ``store_unchained_aligned``
     - 158.1 B/cycle, the slowest port transferring in 61.7% of the cycles. 1 mismatch.
   * - ``latency_mixed``
     - Slice 7 writes the fourth load 9 edges after its group's last beat. 3 mismatches.
   * - ``status_cross``
     - 10 torn reads in 372, each showing BIST_BUSY and BIST_DONE both set or both clear.

``turns`` and ``unchained`` were not run on that RTL.
The rate checks of ``sustain`` (before the stall) and ``turns`` failed with their bar raised to 257 B/cycle in a copy of the testbench, and the rate check of ``unchained`` passes on a copy in which every operation of its streams but the last sets ``chain`` (256.0 B/cycle for all eight streams), so the measure reaches the target on a stream at full rate.
The CHAIN_ERROR check of ``broken_chain`` case (b) failed on a copy of the RTL whose dispatcher never sets the bit.
The bound checks of ``recover_long`` and ``recover_short`` failed in a copy of the testbench with R lowered by 16 cycles (the seven-field store stream after a silence of ``st_ready[1]``) and by 26 cycles (the load stream).
These fault runs were made on a testbench built by hand with the same flags, and so were the runs on the RTL of commit 162e34c.
The target itself was seen to fail with a Verilator that does not exist (every run ``testbench does not build``) and with ``REVIEW_TIMEOUT=2``.

What is not verified
--------------------

No run reads the staging banks, so the testbench alone does not show which runs reach the macro.
A copy of the testbench that counts each bank's spills, kept outside the repository, finds spills into every bank in ``fill`` (6 to 9 a bank), ``backpressure`` (9 to 24) and ``recover_long`` (2 to 6), with both macro slots in use, and none in ``sustain`` or ``recover_short``.

The recovery runs check the bound on 26 streams with one silent port and offset each, so a slower case can go unseen.
The bound is derived in the plan and not read off these runs.
Silences of ``op_valid``, two silent ports at once, a second silence within R of the first and the recovery runs at L = 3 have no run.
No run reads STATUS in the cycles just after an issue, so the issue hold that keeps IDLE clear there is not checked at the ports.
A close with bank 0 full and a close in the same cycle as CLEAR have no run.

The scan chains are inserted by the flow, so the RTL testbench checks only the quiet outputs and the scan clock in test modes.
The scan enable unit testbench stands in for the chains with a model on the RTL's clocks and scan enables, and no netlist run changes ``scan_en``: ``make scan_shift`` holds it high throughout.
``make scan_shift`` flushes every chain of the placed netlists of both levels; it has not run on final netlists.
Sign-off timing has a fifth mode, ``scan_enable``, in which ``scan_en`` and the four phase registers are free, so that each phase register is timed to the scan enables, clock gates and tile ``scan_en`` pins of its phase at every corner, and in ``shift`` and ``capture`` the test pins are timed against ``scan_clk_out`` at its pin.
No layout has been built of this RTL, so neither has been timed.
The gate-level runs of the testbench have not been run.

A sweep of ``test=random`` over seeds 1 to 70, outside the twelve runs and not repeated in CI, passes on this RTL.
The ports between held neighbours in ``backpressure`` cover a beat queue that sends its oldest waiting fragment first for tiles 1 to 7: a beat queue that never picks entry 1 as the sender in every tile fails there in port 1's turn.
Tile 0 is not covered, because bank 0 takes its head fragments as they come, so none waits in its beat queue in that section, and a beat queue fault in tile 0 alone passes every run.

With one set, a misaligned group of two or more fields, a one-field group of tile 6 in an operation without ``chain`` and a one-field group of tile 7 whose following operation is not yet in the tile or has more fields wait for every earlier fragment, so joined two-field loads move 62.5% of the full rate.
The one-set rule relies on each neighbour being a one-set tile of the same block, whose own admission keeps its one-field beats two cycles apart.
A neighbour that takes one-field beats closer together, after a late fragment, could make a group write later than 8 cycles after the neighbour's beat.
The unit testbench's east neighbour takes its beats at the full rate, but at fixed times after each broadcast, so no run shows that case.

The load head fragment's byte mask is not checked, because a tile reads a fragment's mask only for store beats, so no traffic at the ports shows it.
Neither is the scan clock of one pair in test modes, since the RTL has no scan chains.
