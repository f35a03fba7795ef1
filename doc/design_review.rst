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
     - ``test=backpressure`` (misaligned one- to four-field stores), ``test=fill`` (each port's ``st_ready`` and load beats held in turn, which fills both macro slots of every bank), ``test=shapes``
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
     - ``test=fill`` (masked stores with each port held in turn), ``test=backpressure`` and ``test=merge`` (masked stores under random stalls on every port). ``test=fill``, ``test=backpressure`` and ``test=recover_long`` spill into the macro of every bank and read the fragments back, as a copy of the testbench that counts each bank's spills shows.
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

Review of the folded tile order
-------------------------------

The plan was changed to place the tiles in the folded order 0, 7, 1, 6, 2, 5, 3, 4 with tiles 4 to 7 mirrored, so that every fragment link, the one from tile 0 to tile 7 included, is an ordinary bank link of one or two positions, and the wrap register and bank 0's bypass were dropped.
The changed plan was read against the requirements by a reader who had no part in it and was given only the requirements and the plan.
The reader worked through the whole plan, so several findings concern parts that did not change.
Where a row says open, the plan does not answer the case yet.
The runs ``test=sustain``, ``test=broken_chain``, ``test=idle_status`` and ``test=turns`` are directed runs of the top-level testbench beside the twelve of the sign-off bench (see the verification plan).
Their results come from ``make review-tests`` on the RTL in index order with the wrap register, whose function the folded order keeps.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - Chained one-field misaligned loads at one operation a cycle, with one port silent for four cycles. The fragments of its east neighbour fill the fragment input register and both merge lines, so the next one goes into the macro as five words, and every later fragment follows it through the macro, which takes and returns one fragment in five cycles. The credit rule spreads the loss to every port until the stream ends. The macro is also 128 words of 64 bits, where the requirement names 128 lines of 64 bytes.
     - high
     - The merge lines carry every fragment of a running stream, and while both are full the bank holds the east tile by its ready. ``frag_in_direct`` falls only while the macro holds a fragment or is about to, because the admission rule acting on full lines holds each group's last beat until the previous group's window has used its fragment, about one group in 2.5 cycles. The macro takes at most two fragments, only after the west tile has taken none for 16 cycles, and the bank takes nothing new until they are back in a line, so a drain (12 cycles) never starts a spill in the next bank. A fragment cannot fit one 64-bit word, so the macro moves one fragment in five cycles, and the plan reads the requirement's 128 lines of 64 bytes as the name of the kit's macro. Staging banks gives the rules and the recovery bound (Recovery after a silent port). The RTL has the spill, drain and handshake rules.
     - ``test=sustain`` (F = 1, 2 and 4 at offset 12, each port silent for four cycles in turn, 250 B/cycle asked over every 32-cycle window from at most 64 cycles after the port resumes) passes: 24 of 24 streams are back at 250 B/cycle, the slowest 6 cycles after the port resumes. ``test=recover_short`` (no lost port-cycle from R = 16 after a four-cycle silence of a two-field load stream) passes.
   * - 18
     - Store A (F = 1, W = 1, N = 256) at 0x1003 with ``chain`` set, then a load at 0x1003. The overlap rule holds the load, and tile 7's last beat of A waits for tile 0's head fragment of the next operation issued, which is that load, so nothing moves until ``rst_n``. If a store at 0x8003 follows instead, it is issued joined, and tile 7 writes its head bytes at 0x1103 to 0x111F, where neither store has a byte.
     - medium
     - The promise is checked in the decode stage. A broken one is answered by a close, issued ahead of the overlap hold and the store table, for which tile 0 sends an empty fragment, so the chained operation ends with its own bytes and the follower runs as not joined (Chain check, Fragments). The Interface document gives the outcome of every case, and the RTL has the close.
     - ``test=broken_chain``, with A's elements in its boundary beat inactive so that the Interface document defines every byte, passes: both cases complete with STATUS 0x18 (CHAIN_ERROR and IDLE). ``test=close_store``, ``test=close_load``, ``test=close_same_base``, ``test=close_slot`` and ``test=close_sweep`` (72 cases of both directions, m and m' of 0 and not 0, followers apart, overlapping, behind the joined pair or in its store table slot) pass, every case completing as the outcome table states.
   * - 19
     - Unchained misaligned one-field loads. Tile 7 takes two beats an operation, and an operation is issued only with a free entry on every tile, so every port runs at half rate (128 B/cycle). The requirement asks 256 B/cycle for any record shape at any alignment, and a stream of unchained operations reaches at most F/(F + 1) of it.
     - medium
     - Issuing to the tiles and the Interface document (Latency and throughput) state the limit, 256F/(F + 1) B/cycle, and that ``chain`` on every continuing operation gives the full rate. Open until the requirement is read against it.
     - ``test=unchained`` fails (row 35).
   * - 20
     - A one-field store issued in cycle c after a load stream. The hold waits for every credit, this store's own included, which is back at c + 4 at the earliest, so each port idles at least three cycles and more while tile 7 turns, not the one or two that the plan gave. The stated reason, that tile 7's extra beat waits for tile 0's fragment, contradicts Fragments, since an operation that does not chain takes no fragment.
     - low
     - Issuing to the tiles now derives the cost from the credit loop and tile 7's turn lag, and gives the reason as tile 7's lag behind tile 0 in a chained stream and the last load's extra beat.
     - ``test=turns`` passes. Every stream after a turn runs at 256 B/cycle. Each port idles 4 cycles after the first operation of the new direction in aligned streams, and 4 to 8 at offset 5, where tile 7 starts up to 4 cycles after tile 0.
   * - 21
     - The tester moves ``scan_en`` up to 1,422 ps after the phase 0 edge. The register port (phase 2, west end) sees it before the phase 2 edge and tile 4 (phase 2, position 7) after it, so one phase 2 edge shifts one and captures in the other. The tree of tiles 6 and 7 then spans the phase 3 edge. The 711 ps of Scan enable takes the tile's 60% from the edge of the pin's 40%, but the tiles run on phases 1 to 3.
     - high
     - The retiming of row 14 answers it. Every group takes its scan enable from the register of its own phase, which takes the boundary register on that phase's edge, so the register port and tile 4 change on the same phase 2 edge (Scan enable retiming). Distances gives the retimed paths for the folded order. The retiming is in the RTL, and no layout has been built with it.
     - ``tests/unit/vtb_scan_enable_tb.sv`` on the RTL in index order (5 passed). The retimed paths have not been timed on a layout.
   * - 22
     - Every tile's ``scan_in`` comes from a lockup latch that opens when the clock falls, 1,777.6 ps after the rising edge, and then crosses up to about 170 µm, against the tile's budget of 40% (1,422.08 ps).
     - medium
     - Open. The budget has not yet been derived again from the latch, and the tile's own ``scan_in`` path has not been checked against what would be left.
     - not yet run
   * - 23
     - The plan's Resets section releases the ready outputs one edge later than the Interface document's three edges, so a testbench written from the Interface document expects ``op_ready`` and ``ld_ready`` too early.
     - medium
     - Open. The Interface document, which this change does not touch, does not yet give the release edge of each output.
     - not yet run
   * - 24
     - BIST_RESULT is set one ``clk`` cycle before BIST_DONE, but its crossing is bounded only to 888.8 ps, so both can land in the same ``reg_clk`` sampling window and a read shows DONE with a stale result.
     - low
     - The status crosses as one snapshot. Every register access toggles a request to ``clk``, where BIST_BUSY, BIST_DONE, CHAIN_ERROR, IDLE and the result are loaded into held registers on one edge, and the register port reads them once the acknowledge is back, so ``reg_ack`` rises 3 or 4 ``reg_clk`` edges after ``reg_req`` (Register port). The RTL has it.
     - ``make status-cross`` (``test=status_cross`` with a synchronizer model that resolves a changing bit one cycle late at random, 24 memory tests read back to back) passes with 0 torn reads in 236.
   * - 25
     - An eight-field load with a gap in one port's beats after the operation has left the dispatcher. No operation is in the dispatcher, the credits are back and the ports and banks are empty, so STATUS shows IDLE while register writes are still to come.
     - low
     - IDLE waits for the tiles. Each tile drives an ``idle`` register, which its north port column takes into the column's idle flag (North port columns, Idle flag), and the Interface document defines IDLE as every accepted operation completed at the ports. The RTL has the flag.
     - ``test=idle_status`` passes: STATUS reads 0x00 in all six reads while port 3 still holds 8, and then 4, of its beats. ``test=idle_load`` (the cache silent for 1,000 cycles, each port silent in turn, a chained load without its successor) passes, with no read showing IDLE while a load is owed.
   * - 26
     - Without the wrap register phase 2 has fewer top flops than phase 0, although it holds the same columns and banks and the register port. The counts include 691 flops with an asynchronous reset that cannot be scanned, against the plan's 40 flops without scan, and with ``BUFFER_SETS`` = 3 the tile needs a 17th chain that the top's 16 scan pins do not serve.
     - low
     - Open. A recount needs a synthesis with the new phase mapping, which does not exist yet, and synchronous resets and a 17th chain are RTL changes. The west groups move to phase 0 (row 28).
     - The floorplan and scan check measured 25.45% on top-route-6, in index order with the wrap register. Not yet run on the folded floorplan.
   * - 27
     - The operation broadcast and the credit return use the M7 rate along the strip, but M7 runs north and south in the plan's own grid, and M6 is no faster. At 0.59 ps/µm the credit path to position 7 already takes 548 of its 550 ps, and the broadcast keeps about 26 ps once OCV is counted.
     - high
     - Open. Either fix (the issue stage in the middle of the strip, or a register stage each way with six credits) changes the dispatcher and is not designed yet. Distances now gives the figures for the outline fixed at RTL freeze: at the M7 rate the broadcast keeps 49 ps and the credit return misses its budget by 1 ps, and the text says that neither path closes as planned.
     - not yet run
   * - 28
     - The dispatcher, the memory test and the control registers at the west end take phase 1, whose multiplexer stands over position 5, so their clock runs at least 176 µm (about 139 ps) past the direct route in every mode.
     - medium
     - These groups move to phase 0 and take pair 0's multiplexer over position 1, on the way from the clock root to the west end (Scan clocking). Phase 0 then holds the 891 flops by which phase 1 was larger, and the largest share stays at 25.6% (Phase share).
     - not yet run
   * - 29
     - In index order the chip would move slice 7 six tile pitches, more than the north and south budgets allow for a wire, so the folded pin order forces the chip to fold its cache ports and register file too. The plan's 1.8 m leaves out the byte reversal over tiles 4 to 7.
     - medium
     - The slice order and the byte order over the mirrored tiles are a requirement of the block's ports, to be stated in the Interface document and the integration notes and agreed with the chip before the pins are handed over (Tile order). The plan counts the byte reversal (about 0.18 m) besides the 1.83 m of the slice order. Neither document states it yet.
     - not yet run
   * - 30
     - The tile pin plan has no pin for ``frag_in_direct``, so the ``frag_in`` group has 290 pins for 291 wires, and the north edge needs 1,278 pins.
     - low
     - Tile pins lists ``frag_in_direct`` and 1,278 north pins. On the 78.624 µm outline fixed at RTL freeze they take four of the 1,596 tracks in five, so no pin moves to a side edge.
     - The tile floorplan stage, which CI runs, places ``frag_in_direct`` and stops on any port without a pin.
   * - 31
     - The link lengths of 111 µm were taken between pin centres. From tile 1's farthest ``frag_out`` pin to the easternmost place of bank 1's merge lines the bus runs 125.8 µm along the strip, and with 40 µm of rise the ``frag_out`` margin is about 29 ps, not 41.
     - low
     - Fragment links now gives both lengths for every link on the outline fixed at RTL freeze: 128.2 µm from the farthest pin to the merge lines on the six two-position links and 101.1 µm on the other two. With 40 µm of rise the ``frag_out`` leg keeps 27 ps and the ready 17 ps of their 250 ps (Distances).
     - not yet run
   * - 32
     - At each bank channel the strip must carry two fragment buses (580 wires), about 142 jogs to the ``frag_in`` pins under the macro and about 120 control wires through the 8.64 µm passage and M6 over the macros, where global routing overflowed before (top-cts-1, top-groute-2).
     - medium
     - Open. The track count needs the folded floorplan, which is not built yet.
     - not yet run
   * - 33
     - Several figures were stale or on another outline: IR results of a floorplan before the fold, 14 mA a bump and 1.6 W/mm² where 260 mW gives 10.6 mA and 1.52 W/mm², bumps laid out for 703.296 × 254.880 µm on a die given as 689.472 × 248.4 µm, macros counted at 8.68 mW against the required 2.5 mW, and the ``scan_en`` wire, the strip and the tile each given with two or three values.
     - low
     - Every outline, row, channel, bump and distance figure now comes from the outlines fixed at RTL freeze (tile 78.624 × 192.240 µm, die 703.296 × 254.880 µm, 0.1793 mm²), on which the bump array was already laid out: 1.45 W/mm² and 10.6 mA a bump, the scan enable paths from the register of each phase, a strip of 51.84 µm. The IR results are marked as results in index order. Sign-off adds the specification's 2.5 mW to the Liberty's 6.18 mW a macro, so a drop that passes at 8.68 mW also passes at 2.5 mW.
     - not yet run (IR in both cases on the first folded database)

The reader also confirmed by calculation that the links span one or two positions with at most two past any point, that each pair's multiplexer stands between its two tiles, that the banks on the receiving tile's phase and the chain joints keep three core periods of setup and one of hold, that the load latency stays at 8 cycles, and that the pin counts, channels and phase shares fit. Several of those figures were taken on the outline of tile-place-1 and are now given for the outlines fixed at RTL freeze.

Review of the staging bank recovery, the chain close and the idle flag
----------------------------------------------------------------------

The plan was changed to answer rows 17, 18, 19 and 25: the staging banks' rules after a port falls silent, the close that the dispatcher issues for a broken promise, the IDLE flag with the tile's ``idle`` pin, and the stated rate of misaligned streams whose operations do not chain.
The changed plan was read against the requirements by a reader who had no part in it and was given only the requirements and the plan.
Where a row says open, the plan does not answer the case yet.
The runs named below are directed runs of the top-level testbench beside the sign-off bench, and their results come from ``make review-tests`` on the RTL in index order with the wrap register.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 34
     - Port 2 is silent and bank 3's lines hold tile 3's fragments of groups 10 and 11. After 16 cycles the spill writes word 0 of fragment 12 in cycle s, where no rule holds ``frag_out_ready`` low, so tile 3 counts 12 as sent and loads 13. Words 1 to 4 come from 13, which is taken again at s + 4, so the slot mixes two fragments and one is lost. A spill under way when a drain starts commits without a handshake, and its fragment is delivered twice. A line that frees in the fifth-word cycle both commits and drops the write.
     - high
     - One handshake rule, given as a table of ``frag_out_ready`` by state of the bank (Staging banks, Handshake). During a spill the ready is high only in the fifth-word cycle or in the cycle in which the write is dropped into a freed line, and a spill under way during a drain still takes its fragment in its fifth cycle. In the fifth-word cycle the commit wins. The write word counter is part of the ready's next state. The RTL has it.
     - ``test=fill``, ``test=backpressure`` and ``test=recover_long`` each start 2 to 24 spills in every bank, some of which are dropped into a line that frees in time, and memory stays right (spills counted in a copy of the testbench). A bank unit testbench against a first-in, first-out reference, with stops of 16 to 40 cycles, the line freeing at each word and drains overlapping a spill, is not yet run.
   * - 35
     - Misaligned one-field loads without ``chain``: port 7 takes two beats an operation and every tile waits for it, so the stream moves 128 B/cycle, and 227.6 B/cycle at F = 8. Such an operation needs 8F + 1 beats, which over eight ports would allow 227.6 B/cycle at F = 1. The plan also accepted its own reading of a requirement that is never relaxed.
     - high
     - Open. The plan states the shortfall as a known miss with its figures (128 to 227.6 B/cycle for F = 1 to 8, against 256 and against 256·8F/(8F + 1) without the stall of the other ports) and tells requesters to set ``chain`` (Issuing to the tiles). The design does not yet stop the extra beat from stalling the other seven ports.
     - ``test=unchained`` fails. Loads and stores at offset 5 run at 128.0, 170.7, 204.8 and 227.6 B/cycle for F = 1, 2, 4 and 8, equal to 256F/(F + 1).
   * - 36
     - A load issued at edge E0 is written into the tile queues at E1 and its credit is counted at E3. The tile's ``idle`` register falls at E2, the column's at E3 and the status logic's copy at E4, so in the cycle after E3 every term of IDLE is high and IDLE reads 1 with a load pending.
     - medium
     - The tile's ``idle`` next state takes the broadcast ``op_valid``, the plan gives the edge at which each term falls, and an issue hold keeps IDLE low for six cycles after every issue, three more than the tile flag needs (North port columns, Idle flag). The RTL has the hold.
     - not yet run (an assertion that the ``clk``-side IDLE register is 1 only while the reference model holds no operation, with isolated loads, stores and closes at random spacing)
   * - 37
     - Store A with ``chain`` set (F = 1, m = 8), then silence and BIST_START. Tile 7's last beat of A waits for good, so the test never starts, a second BIST_START is ignored and IDLE stays 0 until ``rst_n``. A chained load's last group on tile 7 is never written.
     - medium
     - A pending BIST request closes an open chain once the dispatcher has been empty for 1,024 cycles, with CHAIN_ERROR set, and the dispatcher then takes no descriptor until the test ends (Chain check, Memory test). The Interface document states it (Order rules), and the RTL has it.
     - ``test=bist_open_chain`` (a chained load at m = 0 and m = 5 and a chained store at m = 9, each followed by silence and BIST_START) passes: BIST_DONE and CHAIN_ERROR are read 1,811, 1,811 and 1,890 cycles after the write, within the 2,024 that the run allows, and the follower held back until then runs unjoined.
   * - 38
     - The spill's words come straight from the sending tile's ``frag_out`` register, 128.2 µm along the strip and 40 µm up (133 ps), through a 64-bit five-way select and the memory test's input select into the macro's setup, a path with no row in the budgets. The merge-line path on the same wires keeps only 27 ps of its 250 ps.
     - medium
     - A spill word register beside the macro takes the selected word and writes it a cycle later, so a spill takes six cycles. Its input leg has the merge line's budget and keeps the same 27 ps, and the register to the macro is a path within the bank (Staging banks, Distances). The macro's setup rests on a typical-only model and is an estimate. The RTL has the register.
     - not yet run (top timing in ``func``, ``mbist`` and ``capture`` on the folded floorplan, reporting the paths into the macros by name)
   * - 39
     - The recovery bound asked for 250 B/cycle in each 32-cycle window, 8,000 of 8,192 bytes, so a stream that loses six beats in every 32 cycles for good would pass.
     - medium
     - From R cycles after the port's next transfer no port-cycle may be lost up to the last max(32, 5F) cycles of the stream's beats, or for register reads of its reads, so every window moves 8,192 bytes (Recovery after a silent port).
     - ``test=recover_short`` and ``test=recover_long`` count every port-cycle without a transfer from R to the last max(32, 5F) cycles, and both pass. ``test=sustain`` still asks only 250 B/cycle a window.
   * - 40
     - The plan said that a long silence leaves two fragments in the macro of every bank. Then the drains would run in series, about 112 cycles, against R = 32 for loads and 48 for stores, and the plan gave no reason why loads allow one drain and stores two.
     - medium
     - The credit loop lets every other tile run at most five operations ahead of the silent one, and five fragments fill the silent tile's input register, both lines and the two macro slots of the one bank that feeds it, so one bank drains once. R adds the refill, the drain, for stores the restart of the store path and the tail wait, and the passage of the wait west through the ring, and the plan states how the bound depends on the queue depth.
     - not yet run (silence runs recording which banks spilled and when each drained, with two and three ports silent together)
   * - 41
     - Stores of six to eight fields had no bound. ``vrf_rd_valid[3]`` low for 20 cycles in a store stream spills bank 4 like a silent ``st_ready``, outside the table. Silences of ``op_valid``, of two ports at once and repeated silences, and unchained and aligned streams, were not covered, and the restart assumed a cache latency that no document gives.
     - medium
     - The table covers every port kind, F = 1 to 8 in both directions, ``op_valid``, aligned and unchained streams, with R written for a cache latency L of at most 3 cycles from ``ld_start`` and one more cycle for each cycle beyond it. Two silent ports and repeated silences are open, with no bound.
     - ``test=recover_long`` (F = 1 to 8, one port silent for 16 + 4(F − 1) cycles on ``ld_valid`` of a load stream and on ``st_ready`` and ``vrf_rd_valid`` of a store stream, L = 2) passes, with every port-cycle kept from R on in 24 of 24 streams. Silences of ``op_valid``, of 1 to 200 cycles and with L = 3 are not yet run.
   * - 42
     - F = 8, the port resumes at r. Line A frees at r + 4 and the first read fills it by r + 8, but line B holds its fragment until r + 11. The second read was to start at r + 9 with no free line, so it either overwrites that fragment or holds the east tile 13 cycles, beyond the stated 12.
     - low
     - A read starts only into a free line, and the drain holds the east tile for at most 12 + max(0, F - 6) cycles, 13 for F = 7 and 14 for F = 8, still below the 16 of the spill threshold.
     - not yet run (bank unit testbench of row 34 with F = 7 and 8)
   * - 43
     - 1,279 north pins at four tracks in five need 362 + 131 + 741 + 363 = 1,597 of the 1,596 M5 tracks, and at the stated 0.060 µm pitch they span 76.68 µm of the 76.56 µm between the keep-outs.
     - low
     - Pin i stands on track k = 21 + round(1,595·i / 1,278) of the tracks at 0.012 + 0.048k µm, which is the rule of the tile floorplan stage. The table gives each group's tracks (21 to 382, 383 to 513, 514 to 1,253 and 1,254 to 1,616), and the four-in-five rule and the 0.060 µm pitch are gone (Tile pins).
     - not yet run (the tile floorplan stage with the ``idle`` pin, which stops on any port without a pin, and the floorplan check in CI)
   * - 44
     - The bank's 12 flops left out the write word counter, which the spill and the ready's fifth-word timing need, and the read word counter, so a bank needs at least 18.
     - low
     - A table lists the bank's spill and drain registers, 18 control flops and the 64-bit spill word register, with the reset of each. The read word counter and the spill word register have no reset (Staging banks, Resets).
     - not yet run (flop report of each bank from synthesis)
   * - 45
     - At a close: (a) tile 0 has no beat queue entry for the close's fragment, (b) tile 7's last write has no neighbour's beat to count from, (c) a CHAIN_ERROR set and a CLEAR in the same cycle have no order, and (d) the head waits for the close's slot, four operations are held and ``op_ready`` falls, against the claim that the dispatcher never stalls a source by itself.
     - low
     - (a) Tile 0 keeps the close at the head of its queue until its fragment is in ``frag_out``. (b) Tile 7 writes 8 cycles after the close's broadcast when tile 0 and bank 0 are otherwise empty, and 6 cycles after the fragment is offered in general. (c) The set wins. (d) Accepting operations now says that a close costs ``op_ready`` one cycle (Fragments, Chain check). The RTL has (a) and (c).
     - ``test=close_sweep`` offers each follower right behind the chained operation and passes. A close with bank 0 full and a close in the same cycle as CLEAR are not yet run.
   * - 46
     - Issuing gave port 7's extra beat to a load that is not joined, but the load pipeline ties it to ``chain`` = 0. Loads alternating ``chain`` = 1 and 0 in pairs: the first of a pair is not joined and takes F beats on port 7, the second is joined and takes F + 1.
     - low
     - A load's extra beat follows ``chain`` = 0 and a store's follows ``op_joined`` = 0 (Issuing to the tiles). The same sentence of the Interface document (Latency and throughput) is corrected.
     - not yet run (a cache model counting each port's beats against the rule, with mixed ``chain`` bits). The bench's cache already serves the extra beat for ``chain`` = 0.
   * - 47
     - scan_cuts called ``op_desc[7]`` unloaded, though it now carries the close. The chain room was 1,905 flops (17%) from tile-place-1, where chains of 756 to 767 flops leave at most 704 (5.5%), and three buffer sets at that size, about 14,400 flops, need 18 chains, not 17.
     - low
     - The tile chain table gives the chains of tile-route-10 and tile-route-11, which share one scan insertion: at most 704 flops of room, and 18 chains for three buffer sets, two more than the top's scan pins serve. The scan_cuts figures are marked as results before the close (Tile chains, Exceptions).
     - not yet run (``make scan_cuts`` and the scan stage on the next build of both levels)

The reader also confirmed by calculation the pin counts of the control (105), ``frag_in`` (291) and load and store (593) groups, the strip links of 289, 290 and 291 wires, the rate table of unchained streams (256F/(F + 1)), the chain check's 50 flops, the ``frag_out`` leg (about 170 µm, 133 ps, 27 ps left), the bank ready (233 of 250 ps), ``frag_in`` and ``frag_in_direct`` (143 of 250 ps), the tile's ``idle`` to its column (about 79 of 300 ps) and the column flags to the west end (about 637 ps within one core period), that ``frag_in_direct`` keeps the load latency at 8 cycles, that a memory test cannot meet a spill, that a close bypasses the overlap hold and the store table and cannot be forged by the requester, and that the tile chains of 767 flops stay within 800.
