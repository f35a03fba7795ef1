directed-1
==========

This run compares the directed testbench runs on the RTL at 162e34c with the RTL at 231cf42, which mends the broken chain promise, the memory test behind an open chain, STATUS.IDLE during loads, the rate after a silent port, the rate at a cache latency of 3, the store table's size, the load admission's drain model and the status crossing.
Both columns use the testbench of 231cf42 (``make review-tests``, Verilator, seed 1), so every test ran on both RTL versions.
The twelve sign-off runs, the unit benches and ``make status-cross`` ran on 231cf42 as well.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - 162e34c
     - 231cf42
   * - ``broken_chain``, ``close_store``, ``close_load``, ``close_same_base``, ``close_slot``
     - fail: port 7's boundary beat leaves with mask ``0x3fffffff`` instead of ``0x0000007f``, beat B0 is never sent, or nothing moves for 2,000 cycles with CHAIN_ERROR clear
     - pass
   * - ``close_sweep`` (both directions, m and m' of 0 and not 0, followers apart, in the chained operation, in the operation joined before it, or in its slot only)
     - fail: stops after 37 of 72 cases
     - pass, 72 cases, 20,547 cycles
   * - ``bist_open_chain``
     - fail: STATUS stays 0x11, no BIST_DONE
     - pass
   * - ``idle_status``, ``idle_load``
     - fail: STATUS reads 0x10 while loads wait for beats
     - pass
   * - ``sustain``
     - fail: 10 of 24 streams back at the full rate
     - pass, 24 of 24
   * - ``recover_short``
     - fail: 240 port-cycles lost on loads, 5,647 on stores
     - pass
   * - ``recover_long``
     - fail: 21 of 24 streams miss
     - fail: 8 of 24 streams miss by 1 to 6 port-cycles
   * - ``rate_latency3``
     - fail: 220.1 B/cycle at L = 3, lowest port 86.0%
     - pass, 256.0 B/cycle for one and two fields
   * - ``store_unchained_aligned``
     - fail: 158.1 B/cycle
     - pass, 256.0 B/cycle
   * - ``latency_mixed``
     - fail: tile 7 writes the fourth load 9 edges after its group's last beat
     - pass, at most 8 edges
   * - ``unchained``
     - fail: 125.2 to 227.6 B/cycle
     - fail, unchanged (known miss)
   * - ``turns``
     - pass
     - pass
   * - ``make status-cross`` (synchronizer model, ``+sync_skew=50``)
     - fail: 10 torn reads in 372
     - pass, 0 in 236
   * - ``tests/unit/vtb_tile_one_set_tb.sv``
     - fail: 7 of 11 cases pass, writes 9 to 13 cycles after the group's last beat
     - pass, 11 of 11
   * - The twelve sign-off runs (``design.json``)
     - pass
     - pass

On 231cf42, ``signoff run --only lock,design,bench,coverage,mutants`` passes at both levels (top: bench 16 of 16, mutants in 689 s; tile: bench 15 of 15, mutants in 228 s).
The top leaves four surviving mutants and the tile four, listed in the run's notes; they are not analysed here.

Open
----

``recover_long`` still misses the plan's recovery bound on 8 of 24 streams.
At each lost cycle the bank that feeds the tile is empty, with ``frag_out_ready`` and ``frag_in_direct`` high, so the staging banks are not the cause.
``unchained`` is the known miss of unchained misaligned streams.

No layout, gate-level simulation or timing run was made on 231cf42 in this record.
