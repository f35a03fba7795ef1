Design review
=============

The plan was reviewed before design work by readers who had no part in it and were given only the requirements and the plan.
Each fault below was shown with a concrete failing case.
The table keeps the case, its severity, the fix now in the specification and the run that covers it.
Runs named ``test=...`` are runs of the top-level testbench, and the others are flow stages or the project's own checks.
A run named here can still fail, and every open failure stands in the sign-off pending list.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Eight one-byte fields at base mod 32 = 5. Each tile region spans nine beats, and every boundary beat was fetched by both tiles, so 2,048 bytes took 9 cycles (228 B/cycle, 128 B/cycle for one-field records).
     - high
     - Each port carries exactly F beats an operation. A load port carries the beats that end in its tile's region and passes the lower bytes of its first beat west through the staging bank. Joined operations pass tile 0's bytes to tile 7 over the wrap path.
     - ``test=workload`` (offsets 0, 5 and 31, lowest rate printed), ``test=shapes``
   * - 2
     - One 8-byte field at base mod 32 = 4. Merging every fragment through the 64-bit macro ports limits the block to 51 B/cycle.
     - high
     - Two flop merge lines a bank carry the normal case. The macro holds fragments only when a neighbour falls behind.
     - ``test=backpressure`` (misaligned one- to four-field stores), ``test=fill`` (each port's ``st_ready`` and load beats held in turn; no port traffic found so far fills a bank), ``test=shapes``
   * - 3
     - Store A (F = 1, W = 4) at 0x2000 and store B at 0x2040. Beat 0x2040 leaves on port 2 for A and on port 0 for B, so with ``st_ready[2]`` low B's data is overwritten by A's.
     - high
     - The dispatcher holds an operation whose byte range overlaps a store still in the block.
     - ``test=order``
   * - 4
     - Bank 0 holds tile 7's bytes for the next store when BIST starts and writes zero to every word, so the merged beat leaves with wrong bytes. The select also crossed clock domains unsynchronized, and ``rst_n`` alone left it set.
     - high
     - A BIST start is a request to the dispatcher, which stops taking operations until every store has left and every bank is empty. Only then does the select, held on ``clk``, switch the banks. ``rst_n`` clears the select.
     - ``test=bist`` (BIST in mid-traffic, a chained store waiting for its promised successor, each reset during BIST with an access in the first cycle after), ``test=reset_core`` and ``test=reset_reg`` (each reset alone in mid-traffic)
   * - 5
     - An aligned eight-field load drains in cycles 14 to 21, and a one-field load accepted at cycle 8 writes its register at cycle 22, 14 cycles after its beat.
     - medium
     - ``ld_ready`` admits a group's last beat only when the drain will be free within seven cycles.
     - ``test=workload`` (largest latency over every group, mixed shapes included)
   * - 6
     - With a one-cycle ready look-ahead, the next group's first beat is taken four cycles late, and sixteen beats take twenty cycles (205 B/cycle).
     - medium
     - ``ld_ready`` opens for a group's first beat when the set will be free as the beat reaches it, five cycles after acceptance.
     - ``test=workload``, ``test=shapes``
   * - 7
     - With three buffer sets a tile has about 8,350 flops, 1,044 a chain with eight chains, over the limit of 800.
     - medium
     - Sixteen chains a tile. Top chain j passes segment j of every tile from tile 7 to tile 0, with a lockup latch inside each pair. The synthesized tile is larger than planned: two sets give 681 flops a chain, and three sets (13,070 flops) would give 817 and need 17 chains.
     - Floorplan and scan check on the placed tile in CI (16 chains of at most 800 flops). Its phase share check runs on the placed top, which does not exist yet. The netlist shift simulation through every chain is not written yet.
   * - 8
     - A drop of 1.3% at 1.6 W/mm² with bumps 50 µm apart on each rail scales to about 2.1% at the plan's 2.6 W/mm², and alternating bumps are 71 µm apart on each rail. The top was given 1.8%.
     - high
     - The drop is split 1.9% for the top and 0.5% for the tile. M8 and M9 carry only power with wide straps, and each bump is a feed point on M9. An early IR estimate at placement with the real bumps confirms the split.
     - ``make ir-estimate`` (run ir-estimate-1, placed databases, typical corner, vectorless activity, bumps as feed points): top 1.83% in shift and 1.88% streaming at the planned 25 mW a tile, but 5.1% with the placed tile's estimated 71.7 mW; tile 0.78% streaming against 0.5%. The estimate does not yet confirm the split, so the tile's power and the M8 and M9 mesh stay open. Sign-off IR of each level in both workloads has not run, since neither level is routed.
   * - 9
     - The workload figures came from eight-field byte streams only, so a slow shape (one misaligned 8-byte field at 128 B/cycle) or a latency of 9 behind a three-field group would pass unseen.
     - medium
     - A run streams every one of the 32 shapes, aligned and misaligned, in both directions and fails below 250 B/cycle. The latency figure covers mixed shapes.
     - ``test=shapes``, ``test=workload``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 10
     - Eight-field byte load at offset 5. Port 0 delivers its beats in cycles 0 to 7, and a miss delays port 1's first beat to cycle 20. Tile 0's last window needs five bytes of that beat, but both ready rules admitted the last beat and the pipeline could not stall.
     - high
     - The aligner holds a tile's last window until the beat with its tail has been taken, and beats taken meanwhile wait in a small input FIFO that ``ld_ready`` accounts for.
     - ``test=backpressure`` (a miss on one port delays its western neighbour)
   * - 11
     - Store to 0x1000, then a load from 0x1000. The dispatcher held the load, but the cache had already read memory from its copy of the descriptor and returned old data.
     - high
     - ``ld_start`` pulses when the dispatcher issues a load, and the cache reads memory for that load only afterwards.
     - ``test=order`` (the bench's cache reads memory at ``ld_start``)
   * - 12
     - One load at offset 5 with nothing after it. Tile 7's last bytes come either from the next operation or from an extra beat, which depends on a descriptor that does not exist yet, so tile 7 and the cache wait. BIST then never starts.
     - high
     - The descriptor's ``chain`` bit promises a continuing successor. Without it the operation carries its own boundary beat. BIST still accepts a promised successor.
     - ``test=random`` (isolated misaligned operations), ``test=bist``
   * - 13
     - Masked stores at offset 5 with ``st_ready[0]`` held low. Bank 1 overflows into the macro, which had no room for the fragment's mask, so inactive bytes were written back with stale data.
     - high
     - A fragment takes five macro words, the fifth holding its 32-bit mask, so a bank's macro holds 25 fragments.
     - ``test=fill`` (masked stores with each port held in turn), ``test=backpressure`` and ``test=merge`` (masked stores under random stalls on every port). The macro path itself is reached only when a bank's flop merge lines are full, which no run forces.
   * - 14
     - The tester sees no scan clock, so it cannot know the divider's state, and a change of ``scan_en`` between two phases shifts some groups once more than others. Sign-off never times the change because ``scan_en`` is constant in both test modes.
     - high
     - ``scan_clk_out`` gives phase 0 at the boundary, and the test pins are timed against it. ``scan_en`` is registered on phase 0 beside the west pins and retimed into one register a phase, which drives every scan enable and clock gate of its phase, so every group changes from the same shift cycle on, two ``scan_clk_out`` cycles after the tester's change. The paths from the pin and between the phases are timed in ``shift`` and ``capture``.
     - ``test=shift`` (400 cycles of ``scan_clk_out`` in 1,600 ``clk`` cycles). ``tests/unit/vtb_scan_enable_tb.sv``: a chain model on the RTL's phase clocks and scan enables, with ``scan_en`` changed just after the edge of ``scan_clk_out`` and at 40% of its period, keeps the pattern through nine capture cycles, and the same model with the pin in every group breaks it in all six cases (unit run, 5 passed). No layout has been built with the retiming, so its paths are not yet timed, and it stays listed in ``signoff/pending``.
   * - 15
     - Store 37 one-byte records at address 0, then a full store at 37. A rule that joins operations whose address ranges merely continue sends the second store's head bytes to tile 7 of the first, which writes them near address 229.
     - high
     - An operation is joined only through ``chain``, which promises a successor at base + 256F, the end of the full range. A partial operation followed at base + N·R is not joined and carries its own boundary beats.
     - ``test=random`` and ``test=order`` (unjoined partial operations at random bases, broken promises). No run places an operation at exactly base + N·R after a partial one, so the failing case itself is not in the bench.

Changes after review
--------------------

This change to the port rules was made after the RTL was written, and is kept in the same form as the findings above.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - Joined stores of two 8-byte fields at base mod 32 = 4. Port 3's last beat of the first store (the merged beat) needs the first 28 bytes of tile 4, which wait behind a gap on ``vrf_rd_valid[4]``. Tile 3 already holds the first beat of the next store. A port held to ascending address order must stop there, and because the tail of tile 7 waits for tile 0 of the next store, one slow register slice stalls the ports one after another.
     - medium
     - The merged beat of a store may leave after later beats of its port, those of later stores included. Merged beats of one port stay in operation order, no beat leaves twice, and a store's last beats complete it in order as before. A merged beat never shares an active byte with a later beat of its port, because the dispatcher holds an overlapping operation until the store has left (row 3).
     - The bench's store port check in every run that stores (``test=merge``, ``test=backpressure``, ``test=shapes``, ``test=random``, ``test=order``). It must let a merged beat leave after later beats and hold every other beat to address order. Memory contents are compared after every run.
