Interface
=========

The vector transpose buffer sits between a 32-lane vector core and its vector cache and performs segmented loads and stores.
A load reads array-of-structures records from memory and writes each field into its own vector register.
A store reads the field registers and writes the records back.
This document gives everything that can be seen at the block's ports and registers, so that the block can be verified from it.

Records and registers
---------------------

A record holds F fields of W bytes, with F from 1 to 8 and W of 1, 2, 4 or 8 bytes, so a record has R = F × W bytes.
It may start at any byte address.
A vector register is 2,048 bits (256 bytes) and its element width is the field width, so it holds 256/W elements.
An operation covers N records (1 ≤ N ≤ 256/W) starting at the base address.
Element r of field register f holds field f of record r, with byte b of the field at register byte r × W + b (little endian).

The register file is sliced by tile.
Tile t (0 to 7) owns register bytes 32t to 32t + 31 of every field register, which are elements 32t/W to 32(t + 1)/W − 1.
In memory these elements are the region of 32F bytes that starts at A\ :sub:`t` = base + 32F·t.
Slice t of every bus belongs to tile t, for example ``ld_data[256t+255:256t]``, ``st_mask[32t+31:32t]``, ``st_addr[43t+42:43t]`` and ``vrf_wr_field[3t+2:3t]``.
Byte i of a 256-bit slice is bits 8i + 7 to 8i, and mask bit i covers byte i.

Ports
-----

All ports are synchronous to ``clk`` except the register port, which is synchronous to ``reg_clk``.
The two clocks are asynchronous to each other.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 1.125 GHz (0.8888 ns)
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously, released through a synchronizer
   * - ``ld_valid``, ``ld_ready``
     - in, out
     - 8, 8
     - Load beat handshake, one pair for each port
   * - ``ld_data``
     - in
     - 2,048
     - Load beats, 32 bytes a port
   * - ``ld_start``
     - out
     - 1
     - Pulses for one cycle when a load is issued to the tiles
   * - ``st_valid``, ``st_ready``
     - out, in
     - 8, 8
     - Store beat handshake
   * - ``st_data``, ``st_mask``
     - out
     - 2,048, 256
     - Store beats with a byte mask
   * - ``st_addr``
     - out
     - 344
     - Store beat address, bits 47 to 5, 43 bits a port
   * - ``vrf_wr_valid``
     - out
     - 8
     - Register write strobe, one for each slice
   * - ``vrf_wr_field``
     - out
     - 24
     - Field (register) index, 3 bits a slice
   * - ``vrf_wr_mask``, ``vrf_wr_data``
     - out
     - 256, 2,048
     - Byte write mask and data
   * - ``vrf_rd_valid``, ``vrf_rd_ready``
     - in, out
     - 8, 8
     - Register read handshake, one pair for each slice
   * - ``vrf_rd_field``
     - in
     - 24
     - Field index of the read data, 3 bits a slice
   * - ``vrf_rd_mask``, ``vrf_rd_data``
     - in
     - 256, 2,048
     - Byte mask of active elements, and data
   * - ``op_valid``, ``op_ready``
     - in, out
     - 1, 1
     - Operation handshake
   * - ``op_desc``
     - in
     - 64
     - Operation descriptor
   * - ``reg_clk``
     - in
     - 1
     - Register port clock, 100 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - Register port reset, active low, asserted asynchronously
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - Four-phase request and acknowledge
   * - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 16, 32
     - Access direction, byte address and write data
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - Test controls, both low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - Scan chains
   * - ``scan_clk_out``
     - out
     - 1
     - Scan phase 0 in test modes, low otherwise

Every valid and ready pair transfers in a cycle where both are high.
A valid and its data stay stable until they are taken, and a valid never waits for its ready.
Every ready and acknowledge output is low while the logic behind it is in reset, and the ready outputs and ``ld_start``, ``st_valid`` and ``vrf_wr_valid`` are low while ``test_mode`` is high.

Operation descriptor
--------------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``store``
     - 0 for a load, 1 for a store
   * - 3:1
     - ``fields_m1``
     - F − 1
   * - 5:4
     - ``width_code``
     - W = 2\ :sup:`width_code` bytes
   * - 6
     - ``chain``
     - The next operation continues this one
   * - 7
     - reserved
     - Must be 0. The block ignores it.
   * - 15:8
     - ``count_m1``
     - N − 1. A value above 256/W − 1 is taken as 256/W − 1.
   * - 63:16
     - ``base``
     - Byte address of record 0

A descriptor is accepted when ``op_valid`` and ``op_ready`` are both high.
Operations are executed in the order in which they are accepted, and the cache must receive the same descriptors in the same order.

An operation with ``chain`` set promises that the next operation has the same direction and starts at base + 256F (modulo 2\ :sup:`48`), the end of this operation's full range.
The next operation is then said to be joined, and the boundary beat between the two is transferred once.
The promise holds whatever N is, since the ports always cover the full range of a load.
The requester must keep the promise.
If the next operation breaks it, the STATUS bit CHAIN_ERROR is set, the block finishes both operations as in the table below, and no transfer waits for the broken promise.

.. list-table:: Outcome of a broken promise (m = base mod 32 of the chained operation)
   :header-rows: 1
   :widths: 28 72

   * - Operation
     - Outcome
   * - Chained load, m ≠ 0
     - Port 7 takes no extra beat. The register bytes that hold the load's last m memory bytes (base + 256F − m to base + 256F − 1) are written with undefined data under the usual element mask. Every other byte is written as usual.
   * - Chained store, m ≠ 0
     - Its boundary beat on port 7 (address base + 256F − m) carries the store's own active bytes alone, and is not sent when it has none.
   * - Chained operation, m = 0
     - Nothing changes, since no beat is shared at the boundary.
   * - The next operation
     - Runs as an operation that is not joined (see Port beats). It is held by the order rules as usual, also when it overlaps the chained store.

A chained operation with m ≠ 0 completes only after the next descriptor has been accepted, whether or not that operation keeps the promise, or after a BIST request has ended its chain (see Order rules).

Port beats
----------

Let m = base mod 32.
Tile t's region starts at A\ :sub:`t` and its first beat at B\ :sub:`t` = A\ :sub:`t` − m.
Beats are 32-byte aligned, and each port carries its beats in ascending address order, operation after operation.
The one exception is a store's merged beat (see below), which can leave after later beats of its port, those of later operations included, because it waits for the bytes of the tile to its east.
Merged beats of one port still leave in operation order, and no beat leaves twice.

A load uses these beats on port t:

- B\ :sub:`t` + 32k for k = 0 to F − 1, whatever N is;
- on port 7 only, the extra beat B\ :sub:`7` + 32F when m ≠ 0 and ``chain`` is clear.

The lower m bytes of a port's first beat belong to the tile to its west, which is tile 7 of the previous operation for port 0.
Port 0's lower m bytes are ignored when the operation is not joined.
A tile waits for the beat that holds its last m bytes, so ``ld_ready`` of one port can stay low until the next port's beat has been taken.
The cache must therefore serve every port without waiting for another port.

A store sends these beats on port t, each with ``st_addr`` = address bits 47 to 5:

- with m = 0, B\ :sub:`t` + 32k for k = 0 to F − 1;
- with m ≠ 0, B\ :sub:`t` + 32k for k = 1 to F, where the last beat (the merged beat) holds tile t's last m bytes and the first 32 − m bytes of tile t + 1;
- on port 0, when m ≠ 0 and the operation is not joined, first the beat B\ :sub:`0` with tile 0's first 32 − m bytes.

For port 7, the upper 32 − m bytes of its last beat belong to the next operation's tile 0 when ``chain`` is set and the next operation keeps the promise, and are masked off otherwise.
A byte's mask bit is set exactly when the byte belongs to an active element (see below) of the operation that owns it.
A beat whose mask is empty is not sent.

Register writes
---------------

For each load, each tile writes every field once, field 0 first, on its own slice of the register write port.
``vrf_wr_field`` gives the field and ``vrf_wr_mask`` has bit i set when element (32t + i)/W is below N.
A tile beyond the element count still writes, with an empty mask.
The register file has a dedicated write port, so there is no ready.

Register reads
--------------

For each store, each slice takes exactly F transfers on ``vrf_rd_valid`` and ``vrf_rd_ready``, one for each field, in any order.
``vrf_rd_field`` names the field of the transfer.
``vrf_rd_mask`` has a bit set for each byte of an active element, so the element mask of the vector instruction can be applied.
Bytes of elements at or above N are never stored, whatever the mask says.

Order rules
-----------

Where two requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Load after an overlapping store
     - The load is held in the block until every beat of the store has been accepted at the store ports, and ``ld_start`` pulses only then. The cache must not read memory for a load before its ``ld_start``, so the load returns the stored data.
   * - Store after a load
     - The cache must apply a store's memory writes after the memory reads of every earlier load. The block does not hold the store.
   * - Overlapping stores
     - An operation whose byte range [base, base + N·R) overlaps a store still in the block is held until that store has left. Memory ends with the later store's data.
   * - Merged beat
     - The boundary beat of two tiles, and of two joined stores, is sent once, on the western tile's port, with the bytes of both. No other beat of the same address is sent by those operations. The order of a merged store beat against later beats of its port is free, since the two never share an address.
   * - Broken promise on an overlapping address
     - A chained store followed by an operation that breaks the promise and overlaps the store: the store completes with its own bytes (see Operation descriptor), and the next operation is then held until the store has left, as for overlapping stores. Nothing waits for the broken promise.
   * - Staging full
     - A tile whose staging bank is full is held by its ready (``ld_ready`` or ``vrf_rd_ready``). No data is lost.
   * - BIST during traffic
     - ``op_ready`` falls once BIST is requested, except that an operation promised by ``chain`` is still accepted. If it has not come within 1,024 cycles after every accepted operation has been issued, the block ends the chain as for a broken promise, sets CHAIN_ERROR and accepts nothing more until BIST is done. BIST starts when no accepted operation waits to be issued, no store is in flight and every staging bank is empty. Loads already issued complete during the test. Operations resume when BIST is done.
   * - Register access during ``rst_n``
     - The register port works normally. STATUS shows the core side's reset values. A BIST start written during ``rst_n`` waits and runs once ``rst_n`` is released.
   * - Register access during ``reg_rst_n``
     - ``reg_ack`` stays low and the request is ignored until ``reg_rst_n`` is released. A request must then start from ``reg_req`` low.

Latency and throughput
----------------------

A tile's record group is the set of beats that hold its region for one load: its own F beats and, when m ≠ 0, the beat that holds its last m bytes (the first beat of the next port, of port 0 of the next operation for a joined tile 7, or port 7's extra beat).
The first register write of the group comes at most 8 cycles after the last of these beats is accepted, counted from the clock edge that accepts the beat to the edge that samples ``vrf_wr_valid`` high.
The bound does not apply to tile 7's group of a chained load whose promise is broken, which has no beat for its last m bytes.

In steady state every port transfers a beat each cycle, for joined streams of any shape at any alignment, provided that the cache offers each port's first beat of a load at most 3 cycles after the load's ``ld_start`` and the register file answers ``vrf_rd_ready`` with a read in the same cycle.
The block then moves 256 bytes a cycle in each direction.
After one port of such a stream has been silent, the stream returns to that rate within the recovery bound of the plan (Staging banks, Recovery after a silent port).

When m ≠ 0, a load without ``chain`` costs one extra beat on port 7, and a store that is not joined to the previous one costs one extra beat on port 0.
Every operation passes every tile, so in a stream of such operations the other ports wait for that port, and the stream moves at most 256F/(F + 1) bytes a cycle, F/(F + 1) of the full rate.
Aligned streams, chained or not, move 256 bytes a cycle.

.. list-table:: Rate of a stream of misaligned operations that are not joined
   :header-rows: 1
   :widths: 28 9 9 9 9 9 9 9 9

   * - F
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Bytes a cycle, at most
     - 128
     - 170.7
     - 192
     - 204.8
     - 213.3
     - 219.4
     - 224
     - 227.6

To stream misaligned records at the full rate, set ``chain`` on every operation that the next one continues.

Register map
------------

Registers are 32 bits wide, at byte addresses.
Every access is acknowledged.
Other addresses read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 62

   * - Address
     - Register
     - Access
     - Contents
   * - 0x0000
     - ID
     - read
     - 0x56544201
   * - 0x0004
     - CONTROL
     - write
     - Bit 0 BIST_START requests a BIST run. Bit 1 CLEAR clears BIST_DONE, BIST_FAIL, CHAIN_ERROR and BIST_RESULT. A write with both bits clears the status and starts one run. Reads as 0.
   * - 0x0008
     - STATUS
     - read
     - Bit 0 BIST_BUSY, bit 1 BIST_DONE, bit 2 BIST_FAIL, bit 3 CHAIN_ERROR, bit 4 IDLE (see below)
   * - 0x000C
     - BIST_RESULT
     - read
     - Bits 7:0 set for each staging bank that failed

CHAIN_ERROR is set when an operation with ``chain`` set is followed by one that breaks the promise (see Operation descriptor), or when a BIST request ends a chain that no operation has followed (see Order rules).
IDLE is set when every accepted operation has completed at the ports: each load has made all of its register writes, each store has had all of its beats accepted, and no operation waits to be issued.

IDLE therefore stays clear while a port still owes beats of an accepted load, and while a chained operation with m ≠ 0 waits for the next descriptor.

A transfer starts with ``reg_req`` rising while ``reg_addr``, ``reg_write`` and ``reg_wdata`` are stable.
The block raises ``reg_ack``, with ``reg_rdata`` valid for a read, on the third or fourth ``reg_clk`` edge after the first edge that samples ``reg_req`` high, and up to four edges later for the first transfer after ``reg_rst_n``.
The requester then lowers ``reg_req`` and the block lowers ``reg_ack``.
The next transfer starts after ``reg_ack`` is low.

Every transfer takes a snapshot of the status from the core clock, so ``clk`` must run for any transfer to complete, a read of ID included.
A read of STATUS or BIST_RESULT shows the bits as the core held them together on one ``clk`` edge after ``reg_req`` rose.
BIST_BUSY, BIST_DONE, BIST_FAIL, CHAIN_ERROR, IDLE and BIST_RESULT in one read therefore always belong to the same cycle, and an operation accepted before ``reg_req`` rises keeps IDLE clear in that read.

Memory BIST
-----------

Writing BIST_START sets BIST_BUSY and clears BIST_DONE, BIST_FAIL and BIST_RESULT.
The block stops taking operations as described under Order rules, then runs March C− over all eight staging memories at once (w0; ascending r0 w1; ascending r1 w0; descending r0 w1; descending r1 w0; r0).
At the end BIST_BUSY clears, BIST_DONE sets, BIST_RESULT shows the failing banks and BIST_FAIL is set if any bank failed.
In an idle block a run takes 776 core cycles, and the crossings of the command and the status add a few ``reg_clk`` cycles.
The staging memories hold no operation data when BIST starts, so a run never changes the result of an operation.

Resets
------

The block has one reset for each clock.
Each is asserted asynchronously and acts on the registers at the following edges of its own clock, so each clock must run while its reset is low.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Reset
     - Shortest assertion
     - Effect
   * - ``rst_n`` and ``reg_rst_n`` together, at power-up
     - both low together for two ``reg_clk`` cycles
     - Every valid, ready and acknowledge output and ``ld_start`` are low from the assertion on. The two resets can be released in either order.
   * - ``rst_n``
     - four ``clk`` cycles
     - Everything on ``clk`` returns to its idle state: accepted operations, beats, staged fragments, the BIST run and the BIST select are dropped, and the sticky status bits clear. The ready outputs are low from assertion until the third ``clk`` edge after release, inclusive. The register port keeps working.
   * - ``reg_rst_n``
     - two ``reg_clk`` cycles
     - Only the register port and its crossing logic return to idle. Operations continue, and a running BIST completes with its result readable.

At power-up you must assert ``rst_n`` and ``reg_rst_n`` together and keep both low until ``reg_clk`` has run two cycles, which also covers the four ``clk`` cycles of ``rst_n``.
You can then release them in either order.
After that, either reset can be asserted alone at any time.
The same rule applies when ``test_mode`` falls, because scan leaves every register in an arbitrary state.
Both resets must then be low together for two ``reg_clk`` cycles after ``test_mode`` and ``scan_en`` are low.
The overlap is needed because each side samples the other side's command and status lines as soon as it leaves its reset, and those lines are unknown until their own reset has acted.

If the power-up rule is broken, for example by asserting ``rst_n`` alone, the control outputs may stay unknown, also after a later ``reg_rst_n``.
They are known again once ``rst_n`` is asserted after ``reg_rst_n`` has been asserted and released.

After ``rst_n`` is released, the cache and the register file must treat every operation that was accepted before the reset as lost.

Test modes
----------

With ``test_mode`` low and ``scan_en`` low the block is in functional use.
With ``test_mode`` high the clocks of tile pair p (tiles 2p and 2p + 1) and of a quarter of the top's registers are replaced by scan phase p, a 281.25 MHz clock divided from ``clk``, and ``scan_en`` selects shift or capture.
Phase p rises one core period after phase p − 1, and ``scan_clk_out`` gives phase 0 for timing the test pins.
Each chain j runs from ``scan_in[j]`` to ``scan_out[j]`` through the top and every tile from tile 7 to tile 0.

A scan cycle is one period of ``scan_clk_out``, and scan cycle n starts at its rising edge n.
In scan cycle n every scan flop is clocked once, those of phase 0 at edge n and those of phases 1 to 3 one, two and three core periods later, and every chain either shifts by one flop or captures.

.. list-table:: Test pins in scan cycle n
   :header-rows: 1
   :widths: 18 40 42

   * - Pin
     - Timing
     - Effect
   * - ``scan_in[j]``
     - driven after edge n, settled 1,422.08 ps (40% of the scan period) after it, held until edge n + 1
     - enters chain j in cycle n, unless cycle n captures
   * - ``scan_en``
     - as ``scan_in``
     - 1 makes cycle n + 2 a shift cycle and 0 a capture cycle, in every group alike
   * - ``scan_out[j]``
     - valid from 2,133.12 ps (60% of the scan period) after edge n until edge n + 1
     - the last flop of chain j after cycle n

You may change ``scan_en`` anywhere in its window, whichever phase edges fall in it, because the block takes it only at the rising edge of ``scan_clk_out`` and passes it on to each phase itself.
For one capture cycle c, drive ``scan_en`` low in cycle c − 2 and high again in cycle c − 1.
The ``scan_in`` bits driven in a capture cycle are not taken.
Set ``scan_en`` at least two ``clk`` cycles before ``test_mode`` rises, so that the two scan cycles that start at the first two rising edges of ``scan_clk_out`` follow that value.
