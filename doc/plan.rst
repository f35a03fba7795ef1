##############################
Vector transpose buffer: plan
##############################

This specification describes how the block is built: the data layout of a tile, the tile and top pipelines, and the constraints.
The ports and registers are specified in the interface document, and the review findings in the design review.

Data layout and network settings
================================

Buffer layout
-------------

A buffer set holds 8 field rows of 32 byte columns. Byte ``s`` of field ``f`` in the tile's register slice (``s = r*W + b`` for element ``r``, byte ``b``) is held in row ``f`` at column ``(s + phi(f)) mod 32``. The rotation ``phi`` depends on the record shape (F fields of W bytes, record size ``R = F*W``) and is given in the rotation table below. The drain reads row ``f`` and rotates it back by ``phi(f)``, so register byte ``s`` comes from column ``(s + phi(f)) mod 32``. A store writes each register slice into its row with the same rotation.

The tile's region for one operation is ``32*F`` bytes long. The aligner presents it to the network as F windows of 32 bytes, aligned to the region: window ``j`` holds region bytes ``32*j`` to ``32*j + 31``. Region byte ``p`` belongs to record ``p div R``, field ``(p mod R) div W`` and byte ``p mod W``. For a load, the network moves window position ``i`` to the column of the byte it holds. For a store, it moves each column's byte back to its window position. Both permutations are fixed by the shape and the window number.

The layout is collision free when every window sends its 32 bytes to 32 different columns. Every column then receives one byte in each window, and over the F windows of an operation every column receives exactly one byte of every field.

Rotation table
--------------

Every rotation is a multiple of W, so the bytes of an element stay in adjacent columns, and ``phi(0) = 0``. The table below gives ``phi`` for all 32 shapes. It also lists the record offset of each window (the position of the window's first byte in its record, ``32*j mod R``) and the number of store windows that would route by their own destination tags (see Network settings).

=== === ========================= ======= ============== =======================
F   W   phi(0) to phi(F-1)        Windows Stores by tags Record offsets
=== === ========================= ======= ============== =======================
1   1   0                         1       1              0
1   2   0                         1       1              0
1   4   0                         1       1              0
1   8   0                         1       1              0
2   1   0 16                      2       2              0 0
2   2   0 16                      2       2              0 0
2   4   0 16                      2       2              0 0
2   8   0 16                      2       2              0 0
3   1   0 11 22                   3       3              0 2 1
3   2   0 22 12                   3       3              0 2 4
3   4   0 12 24                   3       3              0 8 4
3   8   0 24 16                   3       3              0 8 16
4   1   0 16 8 24                 4       4              0 0 0 0
4   2   0 8 16 24                 4       4              0 0 0 0
4   4   0 16 8 24                 4       4              0 0 0 0
4   8   0 8 16 24                 4       4              0 0 0 0
5   1   0 13 26 7 20              5       5              0 2 4 1 3
5   2   0 26 20 14 8              5       5              0 2 4 6 8
5   4   0 20 8 28 16              5       5              0 12 4 16 8
5   8   0 8 16 24 0               5       5              0 32 24 16 8
6   1   0 16 11 27 6 22           6       0              0 2 4 0 2 4
6   2   0 16 6 22 12 28           6       0              0 8 4 0 8 4
6   4   0 16 12 28 8 24           6       0              0 8 16 0 8 16
6   8   0 16 8 24 0 16            6       4              0 32 16 0 32 16
7   1   0 23 14 5 28 19 10        7       7              0 4 1 5 2 6 3
7   2   0 14 28 10 24 6 20        7       7              0 4 8 12 2 6 10
7   4   0 28 24 20 16 12 8        7       7              0 4 8 12 16 20 24
7   8   0 24 16 8 0 24 16         7       7              0 32 8 40 16 48 24
8   1   0 8 16 24 4 12 20 28      8       8              0 0 0 0 0 0 0 0
8   2   0 16 4 20 8 24 12 28      8       8              0 0 0 0 0 0 0 0
8   4   0 4 8 12 16 20 24 28      8       8              0 0 0 0 0 0 0 0
8   8   0 8 16 24 0 8 16 24       8       8              0 32 0 32 0 32 0 32
=== === ========================= ======= ============== =======================

For an odd field count the table is ``phi(f) = W * ((f * a) mod (32/W))``, where ``a`` is the inverse of F modulo 32 (1, 11, 13 and 23 for F = 1, 3, 5 and 7). It is the only collision-free table with rotations in multiples of W. With it, window position ``i = u*W + b`` goes to column ``W * ((u * a) mod (32/W)) + b`` in every window. This is an odd-stride map of the elements, the same for all windows of the shape.

For an even field count several tables are collision free (6 for F = 4, 4 for F = 6, and up to 5,040 for F = 8). The table keeps, among those whose load windows all route by destination tags, the first in ascending order that routes the most store windows by their own tags. The second condition does not matter to the hardware, which uses mirrored load settings for stores, but it keeps the table comparable with a tag-only network.

Proof of the layout
-------------------

The reference model checks every shape, every window and both directions exhaustively (``python3 model/vtb_model.py --check``). For each of the 144 windows of the 32 shapes it confirms the following:

* The load permutation sends the 32 window positions to 32 different columns, and the store permutation is its inverse.
* Over the F windows of an operation, every column receives every field row exactly once.
* The stored switch settings route the window in both directions, and the looping algorithm routes it independently.
* A search over every collision-free table with rotations in multiples of W gives the stored rotation table.

Network
-------

The network is a 32-port Benes network of 9 stages with 16 switches each (144 switches). It is built in place: switch ``k`` of stage ``n`` exchanges two wires whose indices differ only in bit ``d(n)``, with ``d = 4, 3, 2, 1, 0, 1, 2, 3, 4`` for stages 0 to 8. The lower wire of switch ``k`` is ``k`` with a zero inserted at bit ``d(n)``. A setting of 1 crosses the two wires. Because the sequence of bits reads the same in both directions, running the stages in reverse order with the same settings gives the inverse permutation. A register follows stage 4 (the fifth stage) and another follows stage 8, so data takes two cycles from input to output.

Network settings
----------------

The settings of every window come from its load permutation by the destination-tag rule: each byte carries its destination column, and a switch crosses when the byte on its lower wire has a one in the stage's bit. This rule routes all 144 load windows without a conflict. A store runs the inverse permutation, so it uses the same settings with the stage order reversed. Stage ``n`` of a store takes the load setting of stage ``8 - n``.

Routed by their own destination tags, 124 of the 144 store windows would pass, and the 20 that would not are all six-field windows (18 of 1, 2 or 4 bytes and 2 of 8 bytes). The mirrored load settings remove that exception. No window needs a separately computed table, and no window needs its tags carried through the network.

The settings depend only on the shape and the window number ``j``. The record offset of window ``j`` is ``32*j mod R`` and advances by ``32 mod R`` each window, with one add and one conditional subtract, but ``j`` alone (0 to F - 1) identifies the window and is cheaper to keep. The settings unit therefore counts windows instead of accumulating the record offset. The network holds the 144 window settings as a constant table indexed by F - 1, the width code and ``j``, and selects the mirrored stages for a store.

Six-field windows
~~~~~~~~~~~~~~~~~

The six-field windows are the ones that a tag-only network could not route, and they are routed by the same table as every other window. Their record offsets repeat with period 3, because 96 bytes hold a whole number of six-field records for every W. Windows ``j`` and ``j + 3`` therefore differ only by 16 columns.

=== ================= ====================================
W   Record offsets    Store windows that route by own tags
=== ================= ====================================
1   0 2 4 0 2 4       none
2   0 8 4 0 8 4       none
4   0 8 16 0 8 16     none
8   0 32 16 0 32 16   0, 1, 3 and 4
=== ================= ====================================

Settings unit
-------------

The settings unit takes one window a cycle and registers the window's column rows and network control word. Its outputs belong to the window presented in the previous cycle.

=================== ========= ===== =============================================================================================
Port                Direction Width Description
=================== ========= ===== =============================================================================================
``clk``             in        1     core clock
``rst_n``           in        1     synchronous reset, active low
``window_valid``    in        1     a window is presented
``window_first``    in        1     the window is window 0 of an operation
``store``           in        1     0 load, 1 store
``fields_m1``       in        3     F - 1
``width_code``      in        2     W = 1 << ``width_code``
``column_row``      out       96    bits ``3c+2:3c`` give the field row that column ``c`` receives (load) or is read from (store)
``network_control`` out       9     the window's control word for the network
=================== ========= ===== =============================================================================================

The window number is 0 when ``window_first`` is asserted and otherwise the count of windows since the last first window. The count advances only on ``window_valid``.

============ ================ =====================================
Bits         Field            Description
============ ================ =====================================
0            ``store``        mirrors the stage order when set
3:1          ``fields_m1``    F - 1
5:4          ``width_code``   width code
8:6          ``window``       window number ``j``
============ ================ =====================================

Network ports
-------------

================ ========= =============== ==========================================================
Port             Direction Width           Description
================ ========= =============== ==========================================================
``clk``          in        1               core clock
``rst_n``        in        1               synchronous reset, active low
``scan_en``      in        1               test enable of the clock gates
``in_valid``     in        1               a window enters
``in_data``      in        256             byte ``i`` at bits ``8i+7:8i``
``in_control``   in        9               control word from the settings unit
``in_side``      in        ``SIDE_BITS``   carried alongside, unchanged
``out_valid``    out       1               ``in_valid`` two cycles later
``out_data``     out       256             byte ``i`` of ``in_data`` at position ``pi(i)``
``out_side``     out       ``SIDE_BITS``   ``in_side`` two cycles later
``next_valid``   out       1               ``out_valid`` of the next cycle (the middle register's valid bit)
``next_side``    out       ``SIDE_BITS``   ``out_side`` of the next cycle
================ ========= =============== ==========================================================

For a load, ``pi(i)`` is the column of window position ``i``. For a store, input byte ``c`` is column ``c`` and ``pi(c)`` is that byte's window position. The data registers are clock gated by ``in_valid`` and by the middle register's valid bit. Only the two valid bits are reset.

Verification
------------

The model writes one vector for every shape, window and direction (288 in all) to ``tests/cases/network_windows.hex``, and the rotation table to ``tests/cases/row_rotation.hex``. The unit testbench streams all 288 windows through the settings unit and the network, with random idle cycles, and compares the column rows, the control word and the network output. It also compares ``row_rotation`` with the model's table.


Tile
====

Each of the eight tiles (``vtb_tile``) serves register slice *t* (``tile_index``)
of every field register and owns the memory region
[A\ :sub:`t`, A\ :sub:`t` + 32F) of every operation. The tiles are identical
hardened copies. A tile handles one direction at a time: it changes between
loads and stores only when it is empty, so operations of the two directions
never overlap inside a tile.

The direction is held in the mode flop ``store_mode``, which drives the control
of the ingress, the set control and the settings. Every datapath select that
depends on the direction takes a copy of its own, loaded with the mode flop:
one a byte lane on the memory side (aligner, beat queue write, network input),
one a byte column at the buffer ports, and one each for the aligner's control
and the network input controls. A single flop would drive several thousand
loads at the head of the write path. Synthesis merges equal registers, so the
copies carry the ``keep`` attribute.

The datapath is built from a small set of units.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - Operation queue
     - ``vtb_op_queue``
     - Four descriptors from the dispatcher's broadcast; one ``op_credit`` pulse per entry freed. Whether the operation before the head was misaligned is kept from the last pop, since operations leave in order.
   * - Load ingress
     - ``vtb_load_ingress``
     - ``ld_ready``, beat numbering, fragment hand-off
   * - Beat queue
     - ``vtb_beat_queue``
     - Four entries: load beats, or store windows leaving the network
   * - Aligner
     - ``vtb_aligner``
     - Load windows from beats, store beats from windows, fragments, store port register
   * - Settings and network
     - ``vtb_settings``, ``vtb_network``
     - Window permutation, two cycles
   * - Transpose buffer
     - ``vtb_transpose_buffer``
     - ``BUFFER_SETS`` sets of 8 rows by 32 byte columns, a store mask bit per byte
   * - Set control
     - ``vtb_set_control``
     - Set allocation, drain order, register-read acceptance, store window reads
   * - Register side
     - ``vtb_register_side``
     - Row rotation by φ(f) in both directions, register write and read ports

Ports
-----

The tile's ports are listed in the integration notes. Every output is driven by
a flop, ``scan_out`` is tied low and ``scan_in`` is unused until the flow
inserts the chains. ``rst_n`` is synchronous and active low.

Load pipeline
-------------

A load reaches port *t* as F beats at B\ :sub:`t` + 32k (k = 0 to F-1). On tile 7
an operation that does not chain (``chain`` = 0) with m ≠ 0 brings one more beat,
at B\ :sub:`7` + 32F. The aligner forms window *j* (region bytes 32j to 32j+31)
from the upper 32-m bytes of beat *j* and the lower m bytes of beat *j*\ +1. The
last window takes its lower m bytes from the fragment on ``frag_in`` (from tile
*t*\ +1, or from tile 0 of the next operation or of its close when tile 7's
operation chains), or on tile 7 without chaining from the extra beat. With
m = 0 a window is a beat and no fragments are used.

The table gives the cycle in which a group's last beat passes each stage, counted
from the pin handshake (cycle 0), for m ≠ 0 and a free drain.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - Handshake at the pins (``ld_valid`` and ``ld_ready``)
   * - 1
     - Top port register, seen by the tile on ``ld_valid`` and ``ld_data``
   * - 2
     - Beat queue head; window F-2 formed and registered
   * - 3
     - Window F-1 formed from the held beat and ``frag_in``; settings presented
   * - 4
     - Network input register; first network half
   * - 5
     - Second network half
   * - 6
     - Network output written into the buffer set
   * - 7
     - Drain reads row 0, undoes φ(0), applies the element mask
   * - 8
     - ``vrf_wr_valid`` for field 0

The first register write of a group therefore comes 8 cycles after its last own
beat when m ≠ 0 (7 cycles when m = 0). A fragment reaches ``frag_in`` in cycle
3 of the neighbour's handshake, through a merge line of its staging bank on
every tile, tile 7 included (bank 0). It is used straight from the port in that
cycle, so the write comes 8 cycles after the neighbour's beat on every tile. No
fragment link may take a second register stage, because tile 7's chained groups
would then write 9 cycles after tile 0's beat. A fragment that arrives before
its window is needed waits in the fragment input register. The drain writes
fields 0 to F-1 in consecutive cycles, one field a cycle, for every field of
every load. ``vrf_wr_mask`` marks the bytes of elements below N (so it is all
zero in a tile beyond N). Bytes with a zero mask bit carry no defined data.

Load admission
--------------

``ld_ready`` is a flop. A beat accepted at the pins reaches the tile one cycle
later and is always taken into the beat queue. The ingress works out its next
state twice, with and without an arriving beat, and ``ld_valid`` selects one,
so the port reaches no deep logic. ``ld_ready`` is raised for the next cycle
only when all of the following hold:

* the tile is in load mode and the next beat belongs to a known load operation
  (the current one or the next in the queue);
* the beat queue has room for the beat now in flight and the one offered;
* for a group's last beat, the group passes the latency check below.

The ingress keeps a model of the drain. For every group whose last beat has
been taken it holds, as counters relative to the current cycle, when the drain
is free, when the group starts to drain and when each buffer set is free. The
drain start of a new group is the latest of four times: 7 cycles after its last
beat, the end of the previous drain, the previous group's drain start plus F
(the aligner needs F cycles for the group, and one more when the group does not
follow a fragment window and either it or the previous group is misaligned, see
below) and the release of its set plus F-1. The last beat is offered only when
that start is at most 7 cycles after the handshake, counting the last beat
already on offer as taken. The counters stop while the aligner waits for a set
or a fragment, so the model never runs ahead of the pipeline.

The check is not built as the chain of maxima that defines it. A start time is
at most a limit exactly when each of its terms is, so the check becomes one
comparison of each model counter with a limit made from the field counts of the
groups involved. A group that closes in the current cycle or is on offer leaves
room for the next offered last beat only when those groups have at most two
fields (one field when both are present), so the limits need only narrow
sums. The limits are worked out for each of the three shapes the next beat can
have (the current operation, the next one, the head of the operation queue),
and the slot logic picks one at the end. The new counter values of a closing
group are built the same way, as the latest of four sums, once held and once
counted down, and the stall and ``ld_valid`` only select between the copies.

A group whose fragment has not arrived is timed by its neighbour's beat. The
next group is offered without the drain check when it has the same F and also
takes a fragment while an earlier fragment is still missing, because the
neighbour's beat for it comes at least F cycles after the beat that timed the
group before. Any other group's last beat waits until every earlier fragment is
in.

With one buffer set a group also takes its carry cycle and waits for the set,
so it starts draining at least two cycles after the group before, and 2F - 1
cycles for F of two or more. A spacing of F between the neighbour's beats does
not cover that. Such a group is therefore offered while an earlier fragment is
missing only when it has one field, only after the drain check, and only when
the neighbour's beat for it is the neighbour's single beat of its own group.
The neighbour's admission keeps that beat at least two cycles behind its beat
before, which covers the carry cycle. The beat is a single one for tiles 0 to
5, for tile 6 when the operation has ``chain`` (otherwise tile 7 adds its extra
beat), and for tile 7 when the following operation, whose beat on port 0
completes the group, is already in the tile and has one field. Every other
group's last beat waits until every earlier fragment is in. The rule holds
because every tile of the block has the same number of sets, so no neighbour
takes one-field beats closer together.

That argument holds only while fragments pass the staging bank through its
merge lines. A fragment that the bank has put into its macro comes back five
read cycles and two more later, however early the neighbour's beat was taken,
so the latency could grow by several cycles a group. The bank therefore
reports ``frag_in_direct``, a flop that is high while its macro part holds no
fragment, none is being written into it or read from it, and no spill is
about to start (see Staging banks). While it is low, a group that takes a
fragment is offered its last beat only when its fragment has already been
taken into the fragment input register. The flag is low only around a stop of
the receiving tile, so this rule costs throughput only while the bank drains.

Full merge lines leave ``frag_in_direct`` high. A fragment behind them waits
in the sending tile and enters a line in the cycle after the receiving tile
frees one, so it keeps pace with the receiving tile's windows. The rule above
must not act on full lines. It would then hold each group's last beat until
the previous group's window had used its fragment, which is about two and a
half cycles a group, the lines would stay full, and a one-field stream behind
a short stall would stay at about 40% of its rate to its end.

These rules cost no throughput in a chained stream of one shape. The aligner
keeps the rotation amount in a register. An aligned group that follows a
misaligned one clears it in the cycle of the previous group's last window, or
waits one cycle when its beat arrives later. Behind a group that takes no
fragment the beat always comes later, because that group's last window pops
its last beat, so the model counts the cycle, as it counts the carry cycle of
a misaligned group. Behind a fragment window the next group starts at once
when its first beat is waiting, and a beat that comes later is covered by the
7 cycles after the group's last beat. The cycle in which the aligner clears
the rotation also stops the counters like any other stall, so after it the
model runs one cycle behind the pipeline. That costs at most one cycle at such
a change of shape and never makes a write late.

The aligner's selects that reach every data lane come from registers loaded a
cycle ahead: the rotation amount (a copy in every lane), the choice of the
carry register for the lanes at and above m (a flop in every lane) and the
choice of the fragment for the last window of a group (a copy in every lane,
loaded from the next load state). Each lane's rotator multiplexers take the
amount from their own lane's copy. The store window select and the fragment
select also take the beat queue's head valid bit and the fragment input
register's valid bit from a copy in every lane, loaded from the next pointers
and the next valid bit. Like the mode copies, all of these copies carry
``keep``.

Fragments
---------

A fragment is a full 32-byte beat image with a byte mask, sent on ``frag_out``
(west, into staging bank *t*) and received on ``frag_in`` (east, from bank
*t*\ +1, or bank 0 for tile 7). Fragments leave and are taken in operation
order, for loads and stores alike.

West and east name neighbours in the ring of regions, not sides of the row.
The west neighbour of tile *t* is tile *t*\ -1, and that of tile 0 is tile 7
(of the previous operation). The row places the tiles in a folded order (see
Tile order), so a tile's ring neighbours can stand on either side of it.

.. list-table::
   :header-rows: 1

   * - Direction
     - Sent on ``frag_out``
     - Taken from ``frag_in``
   * - Load
     - Lower m bytes of the first beat (mask = low m bits)
     - Lower m bytes of beat B\ :sub:`t` + 32F
   * - Store
     - Upper 32-m bytes of beat B\ :sub:`t` with their store mask
     - Upper 32-m bytes of beat B\ :sub:`t` + 32F

Tile 0 sends a fragment only for an operation that is joined
(``op_joined`` = 1) and whose predecessor had m ≠ 0. Otherwise a load's lower
bytes are dropped and a store's head bytes leave as tile 0's own first beat.
Tile 7 takes a fragment only for an operation with ``chain`` = 1 and m ≠ 0.
These two rules match whenever the chaining promise holds.

When the promise is broken, the dispatcher issues a close in place of the
promised successor (see Chain check). A close is a queue entry of its own,
with bit 7 of ``op_desc`` set, the direction and base of the promised
successor and ``op_joined`` = 1, and it brings no beat, register transfer or
window. Tile 0 answers it like a joined operation: when the chained operation
had m ≠ 0, it sends one fragment with an empty mask, after every fragment of
earlier operations. A close has no beat queue entry to wait in, so tile 0
keeps it at the head of its operation queue until that fragment has been
loaded into ``frag_out``, and then pops it and returns its credit. For a load
the fragment is loaded once the ingress has taken every beat of the earlier
loads and every marked beat queue entry has sent its fragment, and for a store
once every window of the earlier stores has passed the de-aligner. Tile 7
takes the fragment as usual, so a chained store's merged beat leaves with its
own bytes alone, and a chained load writes its last m bytes with undefined
data. The other tiles, and tile 0 after an aligned chained operation, retire
a close as soon as it reaches the head of their queue and return its credit.
The close costs one issue slot.

Tile 7's last window of a chained load is timed by the close in place of a
neighbour's beat. When tile 0 holds nothing ahead of the close and bank 0 is
empty, the close's fragment is in ``frag_out`` two cycles after the broadcast
and on tile 7's ``frag_in`` one cycle later, so tile 7 writes the group's
first field 8 cycles after the close's broadcast. Otherwise the write comes
6 cycles after the fragment is offered on tile 0's ``frag_out``, plus the
cycles it waits in bank 0 or for tile 7's drain, as for the fragment of a
joined operation. The load latency bound of 8 cycles does not apply to this
group, which has no beat of its own to count from.

A load fragment is loaded into the ``frag_out`` register straight from
``ld_data`` when the register is free and no earlier fragment waits. Otherwise
its beat queue entry is marked as waiting. The aligner uses the beat without
waiting for the fragment, and the entry stays allocated until the fragment has
been sent from it, oldest first. A bank that holds the register therefore
stops the ingress through the queue room and never stalls a group that has
already been taken. A waiting fragment is sent as soon as the register is
free, even while older beats in the queue have not yet reached the aligner.
The west tile times its group by this tile's beat, so a fragment held behind a
stalled aligner would make that group late.

Incoming fragments land in the fragment input register. ``frag_in_ready`` is a
flop, raised when the register will be empty in the next cycle or the aligner
will use its fragment then. For stores it is raised only while a tail waits for
a fragment.

Store path
----------

A store fills one buffer set from the register read port and then reads it out
as F windows.

#. ``vrf_rd_ready`` rises when a set is free for the operation. Each transfer
   lands in an input register, is rotated by φ(f) and written into row *f* of
   the set with its byte mask (``vrf_rd_mask`` and the element count).
   The F transfers may come in any field order.
#. The set's windows are read one a cycle as soon as its last field is written,
   each column from the row that the settings unit names, and pass through the
   network (a one-bit copy of the network carries the mask).
#. The windows enter the beat queue. At most four windows are in flight between
   the read and the de-aligner, so a low ``st_ready`` never loses a window.
#. The de-aligner rotates each window by m. Window 0's upper 32-m bytes leave as
   the head fragment, window *j*'s lower bytes merge with window *j*\ -1's upper
   bytes into beat *j*. The last beat (k = F) waits in a three-entry tail queue
   until the fragment from ``frag_in`` completes it, and leaves with
   ``st_last`` = 1. Only the oldest tail takes a fragment. A tail whose fragment
   is in the fragment input register goes before the window's own beat. A
   fragment straight from ``frag_in`` completes its tail at once only in a
   cycle without such a beat, and otherwise waits in the input register.

Register reads are decided for both outcomes of the ``vrf_rd_valid`` handshake
before it arrives, and the handshake only selects between them. The set's
context (shape and beat address) is written one cycle after its fill starts,
from a copy of the queue head taken in the cycle of the start, so the handshake
reaches no wide write enable. The window reader needs the context two cycles
after the start at the earliest, because the first field is written in the
cycle after its transfer.

The three tail entries let each tile run up to three stores ahead of its
neighbour's head fragment. Tile 7 needs tile 0's head of the next store, so the
eight tiles form a ring, and with two entries one-field misaligned streams lose
one cycle in eleven.

The queue has four entries but holds at most three tails, so the entry at the
write pointer is always free. Each entry's clock gate opens whenever a misaligned
store's last window is offered at the write pointer, a condition made from
registers alone, because the gate sees its clock about 190 ps ahead of the
registers that launch the exact push decision. An entry loaded without a push
is not marked valid.

``st_addr`` is the beat address bits 47:5. A beat whose mask is empty is not
sent, except the store's last beat. Beats of a store may pass the last beat of
the previous store while that beat waits for its fragment. The last beats
themselves stay in operation order, and a store with m = 0 sends its last beat
only after every earlier last beat. The two stores involved never share an
address (they would not both be in the block otherwise).

Buffer sets
-----------

``BUFFER_SETS`` (2 by default, 1 to 3 allowed) sets the number of sets. Byte *s*
of field *f* is held in column (s + φ(f)) mod 32. Each byte has its own clock
gate (``scan_en`` as test enable), opened when its column selects its row.

A load group's first window is written no earlier than the cycle in which the
previous group in the same set reads its last row, so a group starts to drain
no earlier than F - 1 cycles after that set is released, which is the set term
of Load admission. With one set the set stays open until the group's last
window, so the aligner cannot start a misaligned group in the cycle of the
previous group's fragment window, and every misaligned group takes its carry
cycle. The admission model counts that cycle, and it offers no group without
its drain check while an earlier fragment is missing.

One set lowers the rate of most shapes. The table gives the share of the full
rate for joined streams of one shape with byte fields, as ``make one-set-rate``
measures it with the cache at L = 1. Stores are given for the worst of the
offsets 0, 5 and 31.

.. list-table:: Rate with one set
   :header-rows: 1

   * - Stream
     - F = 1
     - F = 2
     - F = 4
     - F = 8
   * - Loads, m = 0
     - 100%
     - 50.0%
     - 40.0%
     - 36.4%
   * - Loads, m ≠ 0
     - 48.1%
     - 62.5%
     - 44.4%
     - 38.1%
   * - Stores, any m
     - 50.2%
     - 50.3%
     - 50.6%
     - 51.2%

The buffer takes its write address (valid, set and the row of each column) one
cycle ahead of the write data and registers it decoded, as a row select of
eight bits and a set select of ``BUFFER_SETS`` bits in every column. Each byte
gate's enable is then one AND of two flops, because the gates see their clock
about 190 ps ahead of the registers that launch the enables. The tile takes the
early address of a store from the register read handshake (``transfer_set``
and ``vrf_rd_field``) and that of a load from the network's middle register
(``next_valid``, ``next_side``). A store row is still written in the cycle
after its transfer and a load window in the cycle in which it leaves the
network, so the cycle table above holds.

The register side has one rotator for the fill and one for the drain, so no
path leads from the buffer's read port back into its write port. Both
rotation amounts come from registers. The fill rotation is looked up from
``vrf_rd_field`` and negated as the transfer enters the input register, into
a copy in every byte column, and the set control looks up the rotation of the
next drain row in the cycle before the row is read (row 0 is never rotated).

Reset
-----

While ``rst_n`` is low every ready output (``ld_ready``, ``vrf_rd_ready``,
``frag_in_ready``) and every valid output (``st_valid``, ``vrf_wr_valid``,
``frag_out_valid``, ``op_credit``) is low, and all operations, beats,
fragments and windows in the tile are dropped. The first cycle after reset the
tile is empty, in load mode, and accepts a descriptor.


Top level
=========

The top level (``vtb_top``) holds the eight tiles and everything they share: the
operation dispatcher at the west end, one north port column above each tile, the
eight staging banks between the tiles, the register port with its control
registers and memory test, and the scan clock divider beside the clock root.
Every unit of the top except the register port runs on ``clk``.

Operation dispatcher
--------------------

Accepting operations
~~~~~~~~~~~~~~~~~~~~

The dispatcher takes a descriptor on the cycle where ``op_valid`` and
``op_ready`` are both high. The descriptor passes through a pin register, a
decode register (where its byte length is computed and its chain promise is
checked, see Chain check) and a two-entry issue queue. Together these hold four
operations. ``op_ready`` is a register: it is high while fewer than four
operations are held after the current cycle. A source that offers one
operation every cycle is therefore stalled only by the holds below and by a
close (see Chain check), which takes the head's issue slot, so that four
operations are held and ``op_ready`` falls for one cycle. An operation reaches
the tiles four cycles after the cycle in which it was accepted, when nothing
holds it.

Issuing to the tiles
~~~~~~~~~~~~~~~~~~~~

The head of the issue queue is issued when every tile has a free entry in its
four-entry operation queue, when it overlaps no store still in the block, and,
for a store, when the store table has room. Operations are issued in the order
in which they were accepted. Issuing drives the registered broadcast
``op_valid``, ``op_desc`` and ``op_joined`` to all eight tiles for one cycle.
``op_joined`` is high when the previously issued operation had ``chain`` set.
A close, which answers a broken promise, is issued in place of the head and
waits only for a free entry on every tile (see Chain check).

Each tile has four credits. Issuing takes one credit from every tile, and an
``op_credit`` pulse from a tile returns one. A credit used by an issue can be
used again four cycles later at the earliest, so one operation per cycle is
sustained only when a tile frees a queue entry in the cycle after the
broadcast reaches it.

A tile frees the entry of a load when its load ingress takes the load as its
next operation, and the ingress holds a next and a current load besides the
queue, so a tile holds at most six loads. A load leaves the current context
only when its last beat reaches the tile. Counting edges from the edge E that
loads the broadcast register of a one-field load, ``ld_start`` is high in the
cycle before E, the beat is accepted at the pins at edge E + L at the
earliest, the tile takes it and frees an entry at E + L + 1, the dispatcher
counts the credit at E + L + 2, and the issue decided in the next cycle uses
it. Each load therefore holds one of the six places for L + 3 cycles. In
general a stream of F-field loads keeps the full rate while L ≤ 5F - 2, that
is L ≤ 3 for one field, and a cache that answers later moves a one-field
stream at 6/(L + 3) of the full rate. A fifth credit or a third ingress
context would keep the rate as well, but would let the other tiles run one
operation further ahead of a silent tile (see Recovery after a silent port).

After an operation whose direction differs from the one issued before it,
nothing more is issued until every tile has returned every credit. A tile
turns only when it is empty, and tile 7 turns later than the others, because
it runs behind tile 0 in a chained misaligned stream. Its last group of each
load waits for tile 0's fragment of the next load, and the last load of the
stream, which does not chain, takes one more beat on port 7. Each of its last
store beats waits in the tail queue for tile 0's head fragment of the next
store, which comes only after that store has passed tile 0's store path.
Without the hold the other tiles run ahead on the operations already in their
queues, tile 7 holds more operations than they do, and the credit loop, which
has no spare credit, stalls once about ten operations into the new stream.
With the hold every tile waits for tile 7 at the turn, so the new stream
starts on all tiles together.

The hold costs the credit loop at every turn. The operation that turns is
issued alone, and the next one waits for its credit from every tile. Tile 7
returns it only once it has turned and taken the operation, and a credit comes
back four cycles after its issue at the earliest. In a one-field stream every
port therefore idles for at least three cycles after the first operation of
the new direction, and a port whose tile turned before tile 7 idles for as
many cycles more as tile 7 turned after it.

A misaligned operation (m ≠ 0) can take one beat more on one port. A load
takes F + 1 beats on port 7 when it does not chain (``chain`` = 0), because
tile 7 then reads its last m bytes from an extra beat (see Load pipeline). A
store takes F + 1 beats on port 0 when it is not joined, because tile 0 then
sends its head bytes as its own first beat (see Fragments). Every tile takes
every operation, and an operation is issued only with a free entry on every
tile, so in a stream of such operations the other seven ports wait for that
one. The stream then moves at most F/(F + 1) of 256 B/cycle,
that is 256F/(F + 1) B/cycle.

.. list-table:: Rate of a stream of misaligned operations that are not joined
   :header-rows: 1

   * - F
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - B/cycle at most
     - 128
     - 170.7
     - 192
     - 204.8
     - 213.3
     - 219.4
     - 224
     - 227.6

This is a known miss. The requirement asks for 256 B/cycle for any record
shape, and a misaligned stream without ``chain`` falls short of it by 128 B/cycle
at F = 1 and by 28.4 B/cycle at F = 8. The extra beat itself accounts for only
part of the loss. An operation needs 8F + 1 beats, so if the extra beat did not
stall the other seven ports, the stream would move 256·8F/(8F + 1) B/cycle
(227.6 at F = 1, 252.1 at F = 8). The run ``test=unchained`` measures the
stream at offset 5 for F = 1, 2, 4 and 8 and fails below 256 B/cycle. The miss
stands until the design stops the extra beat from stalling the other ports.

Aligned streams, chained or not, and joined streams move 256 B/cycle.
Requesters should set ``chain`` on every operation that the next one
continues, which gives that rate at any alignment.

``ld_start`` is high for one cycle for every load that is issued, in the
cycle in which the dispatcher decides the issue, one cycle ahead of the
broadcast. The decision is made from registers alone (the head entry, its
overlap bits, the credit, turn and store table state), so the pulse passes
only a few gates before its path to the pin. The cache must not read memory
for a load's beats before its ``ld_start``. Loads are issued in order, so the
cache can match each pulse to the next load it has seen on the descriptor bus.

Overlap hold
~~~~~~~~~~~~

An operation covers the bytes ``[base, base + N·F·W)``, with N limited to
256/W. An operation of either direction is held while it overlaps a store
that was issued before it and has not yet left the block. A store has left
when every north port has completed it. A port completes a store when the
store's last beat from its tile (``st_last``) is accepted at the pins, or is
dropped because its byte mask is empty. Stores behind loads are not held,
because the cache orders them.

Addresses are compared modulo 64 KiB. An operation that lies a multiple of
64 KiB away from a store in flight is therefore held as if it overlapped. This
costs only time. A store and the stores joined to it never alias, since they
span less than 64 KiB together.

Store table
~~~~~~~~~~~

Stores in flight are kept in a table of 16 slots. A store that is issued
joined to a store, at exactly the promised base, is added to the slot of the
store before it instead of taking a new slot, up to 15 stores a slot. A slot
is freed when every port has completed all of its stores, which happens in
issue order because each port completes stores in order. A store is not added
to a slot that is freed in the same cycle, and takes a new slot instead. Only
that rule needs the completion counts in the cycle of the issue, so the table
writes the slot at the write pointer and the last slot whenever a store
issues, and their clock gates do not wait for the counts: the slot at the
write pointer is free then, and so is a last slot that is freed in that cycle.

The table is sized from the queues. A stream of one-field stores issues one
store per cycle and keeps each store in flight for about 15 cycles (four queue
entries, the tile's store pipeline, the two-entry port buffer and the
completion count), so a stream whose stores are not joined needs about 16
slots to run at the full rate. A joined stream merges into one or two slots.
When the table is full, further stores wait. Loads do not use the table.

Chain check
~~~~~~~~~~~

An operation with ``chain`` set promises that the next one has the same
direction and the base ``base + 256·F``, modulo 2\ :sup:`48`. The promise is
checked in the decode stage, where the operation accepted before is the
promised one. The decode register holds each operation until the next one
replaces it, with the upper 40 bits of its promised base beside it, since the
low byte is the operation's own. The next descriptor is compared with these,
and the result is stored with that descriptor as its break bit. The check is
therefore a register when the operation reaches the head of the issue queue.

When the head carries its break bit and the previously issued operation had
``chain`` set, the dispatcher issues a close instead of the head, as soon as
every tile has a free queue entry (see Fragments). The close has the direction
of the chained operation, so it is not a turn, and it waits neither for the
overlap hold nor for the store table. The check must come ahead of these holds
because a follower that overlaps a chained store would wait for that store to
leave, while the store's merged beat waits for the follower's fragment, and
nothing would move until ``rst_n``. Issuing the close sets the sticky
CHAIN_ERROR bit and clears the chain state, so the head is then issued with
``op_joined`` = 0 when its own holds allow. A close takes no slot in the store
table and makes no ``ld_start`` pulse, since the cache has no descriptor to
match it with. The dispatcher drives bit 7 of the broadcast descriptor itself,
1 for a close and 0 for every operation, so a reserved bit set by the
requester never reaches the tiles as a close.

.. list-table:: Outcome of a broken promise
   :header-rows: 1

   * - Operation
     - Outcome
   * - Chained load, m ≠ 0
     - No extra beat on port 7. The register bytes that hold its last m
       memory bytes (``base + 256·F - m`` to ``base + 256·F - 1``) are written
       with undefined data under the usual element mask.
   * - Chained store, m ≠ 0
     - Its merged beat on port 7 leaves with its own active bytes alone, and
       is not sent when it has none.
   * - Chained operation, m = 0
     - No byte changes, since nothing is shared at the boundary.
   * - The follower
     - Runs as an operation that is not joined: a load ignores the lower m
       bytes of its first beat on port 0, and a store sends its head bytes as
       its own first beat on port 0.

The check takes 40 flops (the upper bits of the promised base) and a break
bit in the decode register and in each queue entry.

When a close sets CHAIN_ERROR in the cycle in which a CLEAR reaches the
``clk`` side, the set wins and the bit stays set, so that no broken promise
goes unreported.

A chain can also stay open because no further descriptor comes. The chained
operation then never completes: a store's merged beat waits in tile 7's tail
queue, a load's last group on tile 7 is never written, and IDLE stays clear.
A memory test cannot start behind it, because it waits for every store to
leave. The dispatcher therefore closes an open chain when a BIST request is
pending (see Memory test). Once the request has waited 1,024 cycles with the
dispatcher empty and the last issued operation chained, the dispatcher issues
a close as for a broken promise, sets CHAIN_ERROR and takes no more
descriptors until the test ends. The wait lets a requester that writes
BIST_START first still send the descriptor it promised, since the request
itself needs several ``reg_clk`` cycles to reach the dispatcher. The count
takes 10 flops, reset with the dispatcher.

North port columns
------------------

Each column sits above its tile and connects the tile to its load and store
ports.

Loads
~~~~~

Pin ``ld_ready[t]`` is the tile's ``ld_ready`` output, gated by the column's
reset synchronizer and ``test_mode`` (see Resets). A beat accepted at the pins is registered and handed to the
tile with ``ld_valid`` one cycle later. The tile cannot refuse it.

Stores
~~~~~~

Each column has a store buffer of two entries, which the tile fills in turn
and the pins read in turn. A beat is written into its entry straight from the
tile and never moves. ``st_valid``, ``st_data``, ``st_mask`` and ``st_addr``
come from the head entry through a two-way AND-OR select, whose one-hot select
is a register. The tile's ``st_ready`` is a register that is high while at most
one entry is used after the current cycle, so a port with ``st_ready`` held
high takes one beat per cycle. A beat written into an empty buffer reaches the
pins one cycle after the tile sent it. A beat with an empty byte mask is never
presented at the pins. It leaves the buffer one cycle after it becomes the
head and, when it carries ``st_last``, still completes its store.

The select costs one gate a bit. Moving the second entry into the first, as a
shifting buffer does, would cost a select and two inverters a bit, because the
kit's scan flops have only an inverted output.

Idle flag
~~~~~~~~~

Each tile drives ``idle``, a register that is high while the tile holds no
operation in its queue or in progress: no beat, window or buffer set in use,
no register write or read to come, no tail waiting for a fragment and nothing
in its ``frag_out`` or fragment input register. Its next state also takes
the broadcast ``op_valid``, so it falls on the edge that writes an operation
into the queue. It is low while the tile is in reset. The column registers it
beside the port logic, a short wire above the tile's control pins, and the
column's idle flag for the status logic is a register that is set while that
register is high, the store buffer is empty and no load beat waits in the port
register. The status logic at the west end registers the eight column flags
once, as it does the bank flags, so each flag crosses the strip from a
register to a register. At global route of top-route-9 the column flag without
its own register missed setup by 322.9 ps on its way to the west end. The
flag costs one pin and one flop in the tile and two flops in the column.

A load leaves the dispatcher's count when it is issued, and its credits come
back when the tiles pop it, long before its register writes. Without the
tile's flag, STATUS would show IDLE while a tile still waits for beats of a
load or drains its buffer set.

IDLE is the AND of its terms, each taken from a register. An operation must
hold at least one term low from the edge that accepts it until it has
completed at the ports, so the terms must overlap where the operation passes
from one to the next. The table counts edges from the edge E that issues an
operation (the broadcast register is loaded at E).

.. list-table:: IDLE terms for an operation issued at edge E
   :header-rows: 1

   * - Term
     - Low at the status logic
   * - Operation in the dispatcher
     - from the edge that accepts it, at least three edges before E, to E
   * - Issue hold
     - from E to E + 6
   * - Tile credits
     - from E until the last credit is counted, E + 3 at the earliest
   * - Tile ``idle`` through the column and the status register
     - from E + 4 (tile at E + 1, column at E + 2 and E + 3) until the tile is empty
   * - Store in flight
     - from E for a store until its last beat is accepted
   * - Column and bank flags
     - while a beat or fragment waits in them

The credits are counted at E + 3 at the earliest and the tile flag arrives at
E + 4, so without a further term IDLE could read 1 for a cycle with an
operation in the tiles. The issue hold closes that gap. IDLE is low while the
broadcast register holds an operation, and a three-bit counter that this
register loads with 5 keeps it low for five more cycles, from E to E + 6 in
all. Six cycles cover the tile flag's four edges with two to spare, so a
further register stage on the strip path keeps IDLE correct. IDLE itself is a register on ``clk`` and reaches ``reg_clk`` in the
status snapshot with the other status bits (see Register port).

Staging banks
-------------

Bank t (1 to 7) takes the fragments of tile t on ``frag_out`` and gives them to
tile t-1 on ``frag_in``. Bank 0 takes the fragments of tile 0 and gives them to
tile 7. The eight banks are identical, and each stands over the end of the
tile that it feeds (see Tile order and Staging macros). A fragment
reaches its west tile one cycle after the east tile offers it, when nothing
waits ahead of it, on every tile.

A bank is a first-in, first-out queue of fragments, each a 256-bit beat image
with its 32-bit byte mask. Two flop merge lines carry every fragment while both
tiles run. A fragment taken while a line is free and the macro part is empty is
written into a line and is offered to the west tile from the next cycle on.
While both lines are full, the fragment waits in the east tile, in its
``frag_out`` register and, for a load, in its beat queue entry (see
Fragments), and ``frag_out_ready`` is low except in the cycle in which a spill
takes it (see Handshake below). A freed line takes the waiting fragment within two
cycles, while the west tile takes the other line, so full lines never keep the
west tile waiting.

The macro cannot carry a running stream. The requirement gives the staging
macros as 128 lines of 64 bytes, but the kit's ``fakeregfile_128x64``, which
the architecture names and the plan keeps, holds 128 words of 64 bits (1 KiB,
an eighth of that). A fragment takes five of its words, so each port of the
macro moves one fragment in five cycles, where a one-field stream passes one
fragment a cycle through every bank. The plan takes the requirement's size as
the name of the kit's macro, and the merge lines stage every fragment of a
running stream. The macro holds fragments only for a west tile that has
stopped:

* Spill. When both lines have been full for 16 cycles in which the west tile
  took no fragment, the bank copies the fragment on offer into the macro as
  five words. In each of five cycles (s to s + 4) the bank selects one word of
  the east tile's ``frag_out`` (four data words, then the mask) into its spill
  word register, which writes it into the macro in the next cycle, so the last
  word is written in cycle s + 5, and a spill takes six cycles. The east
  tile keeps the fragment in
  ``frag_out`` until the bank takes it in cycle s + 4. A second fragment
  follows in the same way while the west tile is still stopped, from the cycle
  after the first is taken at the earliest. The macro part holds at most two
  fragments (ten words), and the east tile is then held by its ready.
* Dropped write. When a line is free in one of the cycles s + 1 to s + 3 and
  the macro part holds no other fragment, the spill stops, its words are
  dropped, and the fragment goes into the line. From cycle s + 4 on the
  fragment is committed to the macro, even when a line frees in that cycle.
* Drain. When the macro part holds a fragment, the bank reads the oldest one
  back in five cycles into a free line, and offers it from that line two
  cycles after its last word is read. A read starts only when a line is free,
  so the second read starts in the first cycle after the first read in which a
  line is free again. From the first read until the macro part is empty the
  bank begins no spill and takes no fragment from the east tile into a line,
  so later fragments wait in the east tile and keep their order. A spill
  already under way when the drain starts goes on, takes its fragment in its
  fifth cycle, and is read back after the older fragment.
* Flag. ``frag_in_direct`` falls two cycles before the first cycle of a spill,
  so that the west tile's ready has seen it before a group whose fragment is
  spilled can be offered (see Load admission). It rises when the macro part is
  empty again.

Handshake. ``frag_out_ready`` is a register, and its next state gives it one
value for each state of the bank. Ready is high in a cycle exactly when one of
these holds, and the bank then takes the fragment on offer:

.. list-table:: ``frag_out_ready`` by state of the bank
   :header-rows: 1

   * - State in the cycle
     - Ready
     - The fragment goes
   * - No spill or drain, macro part empty, a line free
     - high
     - into the line
   * - No spill or drain, both lines full
     - low
     -
   * - Spill, word counter at 0 to 3 in cycles s to s + 3, no line free
     - low
     -
   * - Spill, a line free in cycles s + 1 to s + 3, no other fragment in the
       macro part
     - high
     - into the line, and the spill is dropped
   * - Spill, fifth word (cycle s + 4), whether or not a line frees
     - high
     - into the macro, committed
   * - Drain, from its first read until the last word read back is in its
       line, no spill under way
     - low
     -
   * - Macro part full (two fragments), no drain
     - low
     -

In cycle s + 4 the commit wins over a line that frees in the same cycle, so
the ready is known a cycle ahead from the write word counter alone. A
fragment is therefore taken exactly once, either into a line or into the
macro, and the east tile loads its next fragment only after that cycle.

The threshold and the size of the macro part bound what a stop costs. A drain
holds the east tile for at most 12 + max(0, F - 6) cycles: two reads of five
cycles and two to the line, and for seven or eight fields the cycles until
the west tile's window takes the second line and frees it for the second read
(13 cycles for F = 7 and 14 for F = 8). That is fewer than the 16 after which
the east tile's own bank may spill, so a drain never starts a spill in the next
bank. With a longer drain or a shorter threshold, drains would pass from bank
to bank around the ring and a one-field stream would not return to its rate.
From F = 5 on, the macro keeps pace with the groups, which take one fragment
in F cycles, so a spill costs nothing.

.. list-table:: Registers of a bank's spill and drain
   :header-rows: 1

   * - Register
     - Flops
     - Reset
   * - Stop counter
     - 5
     - yes
   * - Drain, read and ``frag_in_direct`` flags
     - 3
     - yes
   * - Slot count of the macro part
     - 2
     - yes
   * - Write slot and read slot
     - 2
     - yes
   * - Write word counter (spill cycles s to s + 5), which also marks a
       spill under way
     - 3
     - yes, since the ready's next state reads it
   * - Read word counter
     - 3
     - no, read only while the read flag is set
   * - Spill word register
     - 64
     - no, data only

The control takes 18 flops a bank and the spill word register 64 more. No
signal of the rules crosses the strip. ``frag_out_ready`` is a register beside
the lines, whose next state takes the stop counter, the spill and drain flags,
the write word counter and the slot count, all registers of the bank, and the
west tile's ``frag_in_ready`` from under 55 µm away, so the ready's leg to the
sending tile keeps its margin (see Distances).

The spill word register stands beside the macro's write port. Its input is
the same ``frag_out`` bus that reaches the merge lines, through a five-way
select in place of the line's write select, so the path fits the same
250 ps (see Distances). From the register to the macro the write word passes
only the memory test's input select, within the bank. Without the register,
the fragment's 133 ps along the strip, the word select, the memory test's
select and the macro's setup would fall in one cycle, and that path has no
budget left behind the 27 ps that the merge line keeps.

The bank's ``empty`` flag is decoded from its state registers beside the
bank, and the top registers the eight flags once beside the memory test and the
status logic at the west end (see Memory test).

No bank has a bypass, because it would join the east tile's
``frag_out`` register to the west tile's ``frag_in`` logic within one cycle.
Each tile spends its own share of the cycle on that path (the tile budgets in
Port budgets of the tile assume a register in the bank), and at placement the
path missed setup by 165 ps into ``frag_in_valid`` and 129 ps into
``frag_in_data`` (run top-place-5). The extra cycle costs no throughput:

* A tile sends at most one fragment for each operation, and an operation
  takes at least one beat on every port, so a bank receives at most one
  fragment a cycle.
* A line written in cycle c is offered from cycle c+1 and is freed by the
  west tile's ``frag_in_ready`` in that cycle, so only one line is in use while
  the west tile keeps up. ``frag_out_ready`` is computed from the lines' next
  state, so it stays high and the bank takes one fragment a cycle.
* A load group that takes a fragment is timed by its neighbour's beat (see
  Load admission). The merge line delays every group's fragment alike, so
  the groups' windows keep their spacing of F cycles and the drain runs
  without a gap. The latency of such a group is 8 cycles (see Load
  pipeline), the same on every tile.
* A store's last beat waits a cycle more for its neighbour's head fragment,
  which the three-entry tail queue (see Store path) covers. The link from
  tile 0 to tile 7 has the same single register as every other link.

.. list-table:: Macro words of a fragment in slot s (0 or 1)
   :header-rows: 1

   * - Address
     - Content
   * - 5s + k, k = 0 to 3
     - data bits 64k + 63 to 64k
   * - 5s + 4
     - byte mask in bits 31 to 0, zero above

While the memory test owns the macros, a bank still takes fragments into its
free merge lines but begins no spill.

The merge lines hold their contents inverted. The kit's
scan flops have only an inverted output, so a line that held true data would
need an inverter on every bit before the output select. The select of the
lines is a register, so each bit of ``frag_in_data`` is one AND-OR gate over
the two lines. Each byte of the output has its own copy of the select
(two flops), which drives the nine gates of that byte. A
single select register drove all 288 gates through a buffer tree of five levels, and its path into the tile's
``frag_in_data`` pins missed setup by up to 441 ps (run top-groute-3). The
copies carry the ``keep`` attribute, because synthesis otherwise merges
registers with the same input into one.

Recovery after a silent port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When one port of a joined stream of one shape is silent for k cycles, every
port transfers a beat (or, for a store, takes a register read) in every cycle
from R cycles after the silent port's next transfer, up to the last
max(32, 5F) cycles of the stream's beats, or for register reads of its
reads. No port-cycle is lost after R, so every 32-cycle window from then on
moves 8,192 bytes.

The bound rests on how far the other tiles can run ahead. A silent tile keeps
its current operation and fills its queue of four, and the dispatcher issues
nothing once that queue is full, so every other tile runs at most five
operations ahead of it. The east neighbour sends one fragment for each of
these operations into the bank that feeds the silent tile, and five fragments
fill exactly the silent tile's fragment input register, the two merge lines
and the two fragments of the macro part. Every other tile uses its own east
neighbour's fragments for the operations that it runs, so no other bank fills,
and a silence of any length costs at most one drain in one bank. The sizes are
coupled. A deeper operation queue, a tile that frees its entry before its last
group, or a larger run-ahead for any other reason would leave a sixth fragment
in the east tile, which would then stop and let its own bank spill, and the
drains would pass from bank to bank.

R is counted from the silent port's next transfer. A wait begins at one
tile, and R is the end of the longest such wait plus the time it takes to pass
west through the ring. The terms are these:

* Refill. The silent tile frees a queue entry with its first group (F cycles),
  the credit is counted two cycles later, and the operation issued on it is in
  every queue one cycle after that and on ``ld_ready`` the next, so F + 4
  cycles, and the ports that ran dry take its first beat when the cache offers
  it (L below).
* Drain. For k ≥ 16 the bank drains once, holding the east tile for at most
  12 + max(0, F - 6) cycles from about four cycles after the port resumes. The
  east tile then refills its beat queue and admits its next group, about eight
  cycles.
* Store restart. A store tile restarts through the register read, the buffer
  fill and the window read, up to eight cycles, once before it takes
  fragments again and once for the east tile after a drain.
* Tail wait. Tile 7's last beat of a store waits for tile 0's head fragment of
  the next store, which comes only after that store has passed tile 0's store
  path, one more store restart of eight cycles.
* Passage. The tiles west of a waiting tile stand at their full lead with no
  fragment in hand, so the wait passes west from tile to tile, about F + 1
  cycles a tile (a group and the bank's register), and can reach all seven
  tiles west of the tile where it began.

The silent tile resumes with up to five operations queued and stays that far
behind to the end of the stream, so the ports' last transfers lie up to 5F
cycles apart. The bound leaves out the last max(32, 5F) cycles for that
reason.

The table adds the terms in series. Loads after a short silence take the
refill at L = 3 (F + 7). Loads after a long one take the drain with the east
tile's refill (24 + max(0, F - 6)), which ends after the refill. Stores after
a short silence take the silent tile's restart and the tail wait (16), and
after a long one also the drain and the east tile's restart
(40 + max(0, F - 6)). Each then adds the passage over seven tiles, 7(F + 1).

.. list-table:: Recovery bound R in cycles, with L ≤ 3
   :header-rows: 1

   * - Silence
     - Loads
     - Stores
   * - ``ld_valid``, ``st_ready`` or ``vrf_rd_valid`` of one port, k < 16
     - 8F + 14
     - 7F + 23
   * - ``ld_valid``, ``st_ready`` or ``vrf_rd_valid`` of one port, k ≥ 16
     - 7F + 31 + max(0, F - 6)
     - 7F + 47 + max(0, F - 6)
   * - ``op_valid`` (every tile drains its queue alike, nothing spills)
     - 8
     - 16
   * - Any port of an aligned stream (no fragments, nothing spills)
     - 16
     - 24
   * - Any port of a stream whose operations do not chain
     - as above, back to the rate of Issuing to the tiles
     - as above
   * - Two or more ports at once, or a second silence within R of the first
     - not bounded
     - not bounded

L is the number of cycles from ``ld_start`` to the cache's first beat of that
load at the port. The figures assume L ≤ 3, which offers the beat by the
first cycle in which ``ld_ready`` is high for it. Each cycle of L above 3 adds
one cycle to every load bound, and each cycle by which the register file answers
``vrf_rd_ready`` later than in the same cycle adds one cycle to every store
bound. A silence of ``vrf_rd_valid`` acts like one of ``st_ready``, because
the tile makes no windows and takes no head fragments while it waits, so its
east bank spills after 16 cycles in the same way.

With two silent ports each bank that feeds a silent tile can spill, and when
the two tiles are neighbours in the ring the drains can run in series, so the
plan states no bound for them yet. The silence sweep measures these cases.

Wrap path
~~~~~~~~~

The link from tile 0 to tile 7 closes the ring, and it is an ordinary bank
link. Tile 0 offers its fragment on ``frag_out``, bank 0 takes it into a merge
line and offers it to tile 7 from the next cycle, and tile 0's
``frag_out_ready`` is bank 0's own ready register. The link has no register
of its own, no credit count and no bypass. The row places tile 7 next to
tile 0 and bank 0 over the west end of tile 7 (see Tile order), so this link
is one of the two shortest in the ring (see Fragment links).

The load latency sets the form of every link. A fragment passes exactly one
register between the sending tile's ``frag_out`` register and the receiving
tile's aligner (see Load pipeline), and it must reach that register within
the tile's ``frag_out`` budget of 250 ps. The merge-line write (60 ps) and
setup (30 ps) leave 160 ps of wire, about 200 µm on M4 and M5. Had tile 7
stood at the far end of the row, the link would be about 664 µm long, which
takes 525 ps on M4 and M5 and at least 392 ps at the M7 rate. M6 is no faster
than M7, since its resistance times capacitance is 2.09 fs/µm² against
1.84 fs/µm². Such a link cannot close in its one cycle on any layer, and in run
top-route-5 it missed setup by 356.4 ps. A credit count at the sending end
would take the ready off the strip, but the fragment itself would still cross
the strip in one cycle.

No signal of the link passes a register on the way:

* Data, mask and valid (289 wires) run from tile 0's ``frag_out`` register
  to bank 0's merge lines. The merge line is the one register that the
  latency allows.
* ``frag_out_ready`` runs from bank 0's ready register to tile 0's pin. It is
  computed from the lines' next state, as in every bank.
* ``frag_in_valid``, ``frag_in_data``, ``frag_in_mask`` and
  ``frag_in_direct`` run from bank 0's lines and registers down to tile 7's
  pins below the bank, and ``frag_in_ready`` back up.

The handshake's round trip is one cycle, since the ready that tile 0 sees in
cycle c+1 already counts the fragment taken in cycle c. One merge line therefore
carries a fragment a cycle while tile 7 keeps up, and the second line takes up
the difference when tile 7 falls behind, with the macro only when tile 7 stops,
as in every bank. No further entries are needed.

Bank 0 has its own copy of the core reset beside it, on tile 7's pair clock,
like every bank. While it is in reset its ready is low, its lines and its
macro part count as empty, and fragments offered by tile 0 are not taken.
Tile 0 and tile 7 drop their own fragments in their reset (see Reset).

In the test modes bank 0 runs on phase 3 with tile 7, and tile 0 on phase 0.
In ``capture`` a fragment path from tile 0 is launched on phase 0 and
captured on phase 3 three core periods later, with a hold margin of one core
period, and bank 0's ready reaches tile 0 on the next phase 0 edge, one core
period after its launch. Banks 2, 4 and 6, whose sending tiles belong to the
next pair, see the same relations. In ``shift`` bank 0's flops are part of the
top segments of phase 3, like those of bank 7.

.. list-table:: Signals across the strip in one cycle
   :header-rows: 1

   * - Signal
     - From
     - To
     - Length
     - Wires
   * - ``frag_out_valid``, ``frag_out_data``, ``frag_out_mask``
     - the sending tile's ``frag_out`` register
     - the merge lines of the bank over the receiving tile's ``frag_in`` end
     - up to 128 µm along the strip (101 µm on a one-position link) and
       40 µm up, see Fragment links
     - 289 a link
   * - ``frag_out_ready``
     - the bank's ready register
     - the sending tile
     - as above
     - 1 a link
   * - ``frag_in_*`` and ``frag_in_direct``, ``frag_in_ready`` back
     - the bank
     - the receiving tile below it
     - under 55 µm
     - 291 a link
   * - ``op_valid``, ``op_desc``, ``op_joined``
     - dispatcher, west end of the strip
     - every tile
     - about 680 µm to tile 4 at position 7
     - 66
   * - ``op_credit``
     - every tile
     - dispatcher
     - about 680 µm from tile 4
     - 8
   * - ``store_done``
     - each north port column
     - dispatcher
     - about 650 µm from column 4
     - 8
   * - Column idle flags (each with its tile's ``idle``) and bank ``empty``
       flags
     - each column and bank
     - the status logic and the ``banks_empty`` register at the west end
     - about 650 µm from column 4, 610 µm from bank 5 over the west end of
       tile 4
     - 16
   * - BIST command (select, write, read, address, value, expect) and
       ``bist_mismatch``
     - memory test, west end
     - every bank
     - about 610 µm to bank 5
     - 12 out, 8 back
   * - Boundary scan enable register to the registers of phases 1 to 3
     - beside the west pins
     - over positions 5, 6 and 2
     - up to about 580 µm
     - 3
   * - Core reset
     - core synchronizer, beside the ``rst_n`` pin at the centre of the north edge
     - each registered copy (see Resets)
     - up to about 340 µm
     - 1 a copy
   * - ``ld_start``
     - dispatcher
     - its pin at the centre of the north edge
     - about 330 µm
     - 1

The fragment links are the only wide buses along the strip, at most two of
them pass any point of it, and none is longer than two tile pitches. The
operation broadcast and the credits are the longest one-cycle paths, and
their budgets are derived in Distances.


Register port
-------------

The register port runs on ``reg_clk``. An access is a four-phase handshake.
You raise ``reg_req`` with ``reg_addr``, ``reg_write`` and ``reg_wdata``
stable. The block raises ``reg_ack`` on the third ``reg_clk`` edge after the
one that takes ``reg_req``, or the fourth when a synchronizer resolves late,
with ``reg_rdata`` valid for a read. You then drop ``reg_req``, and the block drops
``reg_ack``. ``reg_rdata`` holds its value until the next access. It has no
reset, so it is undefined until the first access after power-up. Every access
is acknowledged. A read of an unlisted address returns zero and a write to one
is ignored.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ID
     - read
     - 0x56544201
   * - 0x0004
     - CONTROL
     - write
     - bit 0 BIST_START, bit 1 CLEAR, reads as zero
   * - 0x0008
     - STATUS
     - read
     - see below
   * - 0x000C
     - BIST_RESULT
     - read
     - bit b set when bank b failed its last test, zero while BIST_DONE is clear

.. list-table:: STATUS bits
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - BIST_BUSY
     - a memory test was started and has not finished
   * - 1
     - BIST_DONE
     - the last memory test finished, sticky until CLEAR or the next BIST_START
   * - 2
     - BIST_FAIL
     - BIST_DONE is set and at least one bank failed
   * - 3
     - CHAIN_ERROR
     - a chained operation was not followed by its promised successor, sticky
   * - 4
     - IDLE
     - no operation in the dispatcher, none issued in the last six cycles,
       no store in flight, every tile credit returned, every tile's ``idle``
       flag high, every port and bank empty (see Idle flag)

CLEAR clears CHAIN_ERROR, and BIST_DONE and BIST_RESULT unless a test is
running. A BIST_START while a test is running is ignored.

Each command bit crosses to ``clk`` on its own four-phase request and
acknowledge pair through two-flop synchronizers. A command written while the
previous request of the same kind is still out is sent when that request has
completed. The write is acknowledged without waiting for the command, so a
command takes effect a few cycles of each clock after its write.

The status crosses as a snapshot, so that a read never mixes two cycles of the
``clk`` side. Every access toggles a request, which a two-flop synchronizer
carries to ``clk``. On the edge after it arrives, ``u_control`` loads
BIST_BUSY, BIST_DONE, CHAIN_ERROR, IDLE and the BIST result into held
registers together and toggles its acknowledge, which crosses back through a
two-flop synchronizer. Once the acknowledge matches the request, the register
port loads ``reg_rdata`` from the held registers and raises ``reg_ack``. The
held registers change only on the edge that toggles the acknowledge, so they
are steady whenever the register port loads them. A read therefore shows every
status bit as the ``clk`` side held it on one edge after ``reg_req`` rose,
and an operation accepted before ``reg_req`` rises keeps IDLE clear in that
read. BIST_FAIL and BIST_RESULT are formed from the held BIST_DONE and result,
so both read zero while BIST_DONE is clear. The ``clk`` half of the handshake
has no reset, because accesses must still be answered while ``rst_n`` is
asserted. It follows the request within three ``clk`` cycles.

Memory test
-----------

BIST_START asks the dispatcher to stop taking operations. A descriptor that
the last accepted operation promised with ``chain`` set is still taken, so
that the chain can finish. When none comes within 1,024 cycles of an empty
dispatcher, the dispatcher closes the chain and sets CHAIN_ERROR (see Chain
check). The test begins when the dispatcher holds no
operation, no store is in flight and every bank is empty. The banks' empty
flags reach the test through a register, a cycle late. A bank that was empty
a cycle earlier holds at most a load fragment in a merge line, because an
empty bank takes a new fragment into a free line, and the test does not touch
the lines. Loads still in the tiles may go on during the test.

The test then sets the BIST select, which gives the eight macros to the test
engine, and runs March C- over all 128 words of all eight macros at once, one
address a cycle. Each read-and-write element reads and writes the same
address in one cycle, and the read returns the old word.

.. list-table:: March C- elements
   :header-rows: 1

   * - Element
     - Order
     - Operations
   * - 0
     - up
     - write 0
   * - 1
     - up
     - read 0, write 1
   * - 2
     - up
     - read 1, write 0
   * - 3
     - down
     - read 0, write 1
   * - 4
     - down
     - read 1, write 0
   * - 5
     - up
     - read 0

A bank fails when any read differs from the expected word in any bit. The test
takes 768 cycles plus five cycles to collect the last compares, after which
the select drops, BIST_DONE is set, BIST_BUSY is cleared and the dispatcher
takes operations again. The contents of the macros are then undefined, which
does not matter because the macro part of every bank is empty.

The engine sits at the west end of the strip, and the farthest bank (bank 5,
over the west end of tile 4 at position 7) stands about 610 µm away. Each bank
therefore registers the select and the command word (write and read strobes,
address, write value and expected value) beside its macro, so that a command
crosses the strip in a cycle of its own and reaches the macro from a register
a few micrometres away. The copies carry the ``keep`` attribute, because
synthesis would merge the eight banks' equal registers into one. The mismatch
flag comes back from a register in the bank, and the engine ORs it into the
result in the next cycle, so no path of the test crosses the strip between two
gates.

.. list-table:: Memory test paths
   :header-rows: 1

   * - Path
     - Distance
     - ``func`` and ``mbist``
     - ``shift`` and ``capture``
   * - Engine (phase 0) to a bank's command registers (the bank's phase)
     - up to 610 µm
     - one core period (see Distances)
     - 1 core period to banks 3 and 4 (phase 1), 2 to banks 5 and 6, 3 to banks 7 and 0, 4 to banks 1 and 2
   * - Command registers to the macro
     - within the bank
     - one core period
     - one phase period
   * - Mismatch register to the result (phase 0)
     - up to 610 µm
     - one core period
     - 1 core period from banks 7 and 0 (phase 3), 2 from banks 5 and 6, 3 from banks 3 and 4, 4 from banks 1 and 2

On a path between two phases the capturing phase's previous edge lies at least
one core period before the launch, which is the path's hold margin. The
command registers delay every command and compare of a bank by the same
cycle, so March C- runs in each macro as before and the engine's drain is one
cycle longer. The result settles one cycle before BIST_DONE is set.

The copy of the select rises one cycle after the engine's select, and three
cycles after the state from which the banks' empty flags were decoded (one
cycle in the flag register, one in the engine and one in the copy). In those
three cycles an empty bank can fill both merge lines but write nothing into
its macro, which it does only after both lines have been full for 16 cycles, so
the macro part is still empty when the copy rises. The copies fall one cycle
after the engine's select, long before an operation that the dispatcher takes
afterwards can bring a fragment to a bank.

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the register port. Each
is asserted asynchronously and released through a two-flop synchronizer on
its own clock.

At power-up both resets must be asserted together, with both clocks running,
and both must stay low together for at least two ``reg_clk`` cycles. They can
then be released in either order. After that each can be asserted alone,
``rst_n`` for at least four ``clk`` cycles and ``reg_rst_n`` for at least two
``reg_clk`` cycles. The return from test modes follows the power-up rule, with
the two ``reg_clk`` cycles counted from the fall of ``test_mode`` and
``scan_en``, because scan leaves every register in an arbitrary state.

The overlap is needed because the two domains read each other through the
command and status synchronizers. The register port's request lines
(``start_request`` and ``clear_request``) are reset synchronously, so they are
unknown until the first ``reg_clk`` edge after ``reg_rst_n`` is asserted. If
the ``clk`` side left its reset before that edge, ``u_control`` would pass the
unknown request to the memory test. The test's state, and with it BIST_BUSY,
the dispatcher's hold and ``op_ready``, would then stay unknown until the next
``rst_n``, since nothing else resets it. Two ``reg_clk`` cycles (20 ns) hold at
least one ``reg_clk`` edge at any phase of the clocks, and they cover the four
``clk`` cycles (3.6 ns) of ``rst_n``. The opposite direction needs no extra
time, because the command acknowledges on ``clk`` are reset on the first
``clk`` edge of the overlap, and the snapshot acknowledge follows the reset
request within three ``clk`` cycles.

A power-up that breaks the rule can leave the control outputs unknown. With
``rst_n`` alone, ``op_ready`` stays unknown after the release and through a
later ``reg_rst_n``. With ``reg_rst_n`` alone, the outputs on ``clk`` are
unknown until ``rst_n``. In both cases the outputs are known again once
``rst_n`` is asserted after ``reg_rst_n`` has been asserted and released.

.. list-table:: Effect of each reset alone
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
   * - ``rst_n``
     - every operation, beat and fragment in the top and the tiles, the store
       table, the credits, a running or waiting memory test and its select,
       BIST_DONE, BIST_RESULT and CHAIN_ERROR
     - the register port, which keeps answering. STATUS and BIST_RESULT read
       zero while the ``clk`` side is in reset.
   * - ``reg_rst_n``
     - the access handshake, pending commands and the synchronizers of the
       register port
     - everything on ``clk``: operations go on, a running test completes and
       its result is readable after the release

A BIST_START written while ``rst_n`` is asserted waits in the register port
and the test runs once ``rst_n`` is released. A test that ``rst_n`` aborts is
not restarted. After ``reg_rst_n`` is released the register port waits two
``reg_clk`` cycles before it takes an access, so that its acknowledge
synchronizers hold the levels of the ``clk`` side.

The reset synchronizers and the scan clock divider are the only flops of the
top with an asynchronous reset. Every other register is reset synchronously
from its domain's synchronizer, so that it can be a scan flop,
since the kit has no scan flop with an asynchronous reset. Registers that hold
only data qualified by a valid bit have no reset: the load and store beats,
the merge lines, the descriptor copies and per-slot store
counts in the dispatcher, the read word counters and spill word registers
of the banks, the memory
test's counters and command word with the banks' copies of its address and
values, and ``reg_rdata``. The scan enable registers have no reset either,
because each follows the pin within two cycles of its clock.

A synchronous reset acts on the first clock edge after the synchronizer
output falls, so the ready and acknowledge outputs do not wait for their
registers. Each is ANDed with the output of a reset synchronizer, which falls
as soon as the reset pin is asserted, and is low from that moment on. The
outputs on ``clk`` take their gate from a synchronizer of their own group,
which the placer puts beside the pins. The core synchronizer reaches every
register of the top through a buffer tree across the die, and a gate taken
from it missed setup by 329 ps at ``vrf_rd_ready[7]`` (run top-place-5).

The core synchronizer does not reset the registers of the top directly. It
drives the scan clock divider and a registered copy of itself
(``vtb_reset_copy``) beside each group of registers: each column, each bank,
the dispatcher, the memory test and the status logic. Each copy is a plain flop
on its group's clock with the ``keep`` attribute, so that the core reset
crosses the die in a cycle of its own and fans out locally in the next. Taken
straight from the synchronizer, the reset reached a ready register beside tile
0, at the west end of the strip, through ten buffers and missed setup by 375.2
ps (run top-route-5). Every copy takes the synchronizer's output on the same
edge, so all groups of the top enter and leave reset together, one ``clk`` edge
after the synchronizer. The ready outputs therefore rise one edge later than
the pin gates allow, and stay low for longer than the Interface document's
three edges after the release.

.. list-table:: Reset synchronizers and the outputs they hold low
   :header-rows: 1

   * - Synchronizer
     - Clock
     - Outputs
   * - ``u_reset_sync`` (core)
     - ``clk``
     - none (its output resets the divider and, through the copies, every
       other register on ``clk``)
   * - ``u_west_reset_sync``
     - ``clk``
     - ``op_ready``, ``ld_start``
   * - ``g_column[t].u_north_reset_sync``
     - ``clk``
     - ``ld_ready[t]``, ``st_valid[t]``
   * - ``g_column[t].u_south_reset_sync``
     - ``clk``
     - ``vrf_wr_valid[t]``, ``vrf_rd_ready[t]``
   * - ``u_register_reset_sync``
     - ``reg_clk``
     - ``reg_ack`` (its output also resets the register port)

Each synchronizer sees the release of ``rst_n`` on its own, so a gate can open
one edge before or after the core leaves its reset. Before any output of a
column can rise, its tile must hold an operation, which comes several cycles
after the release, so the columns' gates need nothing more. ``op_ready`` rises
on the first edge after the core's release, and the dispatcher therefore takes
``op_valid`` through the west gate too, so that it never accepts an operation
that the pins did not transfer. The synchronizers carry the ``keep``
attribute, because synthesis would otherwise merge them into one.

The tiles receive a synchronous reset from a register in each column, which
samples the column's copy of the core reset. A tile therefore enters its reset one
``clk`` cycle after the rest of the top and leaves it one cycle after it. The tile
holds its own ready and valid outputs low while it is in reset, and the pin
gates hold them low from the assertion of ``rst_n`` until the tile's reset has
acted. In the cycle in which the top is already in reset and the tile is not,
the tile may still offer a beat, a fragment or a credit. The top drops it, because the synchronizer holds the top in reset for
at least two edges.

While ``test_mode`` is high, ``op_ready``, ``ld_start``, ``ld_ready``,
``st_valid``, ``vrf_wr_valid`` and ``vrf_rd_ready`` are held low, so that
scan shift and capture never start a transfer with the cache or the register
file.

Scan clocking
-------------

A two-flop Johnson counter on ``clk`` beside the clock root divides the core
clock by four. Its outputs and their inverses give four 50% clocks whose
rising edges are one core period apart.

.. list-table:: Scan clocks
   :header-rows: 1

   * - Clock
     - Source pin
     - Rises after phase 0 by
   * - ``scan_clk_0``
     - ``u_scan_clock/u_invert_0/Y``
     - 0
   * - ``scan_clk_1``
     - ``u_scan_clock/u_invert_1/Y``
     - 1 core period
   * - ``scan_clk_2``
     - ``u_scan_clock/u_phase_0/QN``
     - 2 core periods
   * - ``scan_clk_3``
     - ``u_scan_clock/u_phase_1/QN``
     - 3 core periods

In test modes (``test_mode`` high) clock multiplexers give each register group
its phase instead of its functional clock. In functional modes every group
runs on ``clk`` and the register port on ``reg_clk``.

.. list-table:: Register groups
   :header-rows: 1

   * - Phase
     - Multiplexer
     - Logic
   * - 0
     - ``g_pair[0].u_clock_mux``
     - tiles 0 and 1, columns 0 and 1, banks 1 and 2, dispatcher, memory test,
       control registers, the boundary and phase 0 scan enable registers
   * - 1
     - ``g_pair[1].u_clock_mux``
     - tiles 2 and 3, columns 2 and 3, banks 3 and 4, phase 1 scan enable
       register
   * - 2
     - ``g_pair[2].u_clock_mux``, ``u_register_clock_mux``
     - tiles 4 and 5, columns 4 and 5, banks 5 and 6, register port, phase 2
       scan enable register
   * - 3
     - ``g_pair[3].u_clock_mux``
     - tiles 6 and 7, columns 6 and 7, banks 7 and 0, phase 3 scan enable register

The dispatcher, the memory test and the control registers stand at the west
end and take pair 0's multiplexer, which stands over position 1, on the way
from the clock root to the west end (see Top clock tree). Pair 1's
multiplexer stands over position 5, east of the clock root, and the
functional clock passes the same multiplexer, so their clock would run at
least 180 µm farther in every mode. That extra insertion of about 140 ps
would fall on the operation broadcast and the credit return, the tightest
paths of the top.

``scan_clk_out`` forwards ``scan_clk_0`` in test modes and is low otherwise.
Its gate stands at the divider and is shared with pair 0's multiplexer, so the
layout puts a delay chain between the shared net and the pin. The chain brings
the edge at the pin towards the arrival of phase 0 at the scan enable
registers, which take ``scan_en`` from it, as far as the hold of the
``scan_out`` bits allows, since tile 0 launches them from registers that phase 0
reaches earlier; the hold repair pads ``scan_en`` by the rest.
The divider flops, the reset synchronizers and the scan enable registers are
not scan flops. The BIST select is the flop ``select`` of ``u_bist``, and each
bank's copy of it is ``march_select``.

Chain j enters at ``scan_in[j]``, passes segment j of tile 7 down to tile 0
and leaves at ``scan_out[j]``. Between the two tiles of a pair, which share a
phase on different clock trees, it passes a lockup latch that is open while
the pair's clock is low. Between pairs it runs from a later phase to an
earlier one and needs no latch. The top's own segments are inserted by the
flow at the position of their phase. Every scan flop and clock gate takes the
scan enable of its phase (see Scan enable retiming).


Floorplan
=========

The eight tiles stand in one row along the south edge, and the top's logic and
the staging macros fill a strip between the row and the north edge. Each tile's
memory ports come down from the north edge through the strip, and its register
ports leave through the south edge directly below it, so none of the 2,048-bit
buses runs along the row. The fragment buses between ring neighbours are the
only wide buses along the row, and the tile order keeps each of them within two
tile pitches (see Tile order). The outlines were fixed at RTL freeze: the
tile at 78.624 × 192.240 µm and the die at 703.296 × 254.880 µm. The floorplan
scripts (``flow/tile_floorplan.tcl`` and ``flow/top_floorplan.tcl``) derive
every other size from them, and the figures below are for these outlines.

The routed databases built so far (top-route-6 and top-route-7) have the
earlier floorplan, with the tiles in index order from west to east, all R0,
bank b over the channel between tiles b-1 and b, and bank 0 over the east end
of tile 7, fed from tile 0 by a wrap register along the strip. They also
predate the scan enable registers and the banks' copies of the memory test
commands. The RTL, with its wrap register and bank 0's bypass, and the
floorplan scripts still have the index order. The folded order described here
is not yet built.

Tile outline
------------

The outline is the one that the synthesized cells gave at RTL freeze. Their
area, with every flop grown into its scan twin (``DFFHQNx*`` into
``SDFHx*``), was divided by the starting utilization of 60%, the core was made
2.5 times as tall as it is wide and rounded out to the placement grid
(0.432 µm across, 2.16 µm up) with a margin of 1.08 µm. The tile script now
sets this outline and prints the starting utilization of the netlist it reads,
so that a change of RTL or synthesis cannot move the top's floorplan or the
tile's pin slots. A narrow tile keeps the network's crossing wires short,
because the 32 byte lanes of a beat are spread across its width.

.. list-table:: Tile outline
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 78.624 × 192.240 µm
   * - Core
     - 76.464 × 190.080 µm (14,534 µm²)
   * - Height to width
     - 2.45 (the floorplan check asks for at least 1.5)
   * - Routed cells (tile-route-9)
     - 10,983 µm², 76% of the core

The routed figure is above 60% because placement, the clock tree and the
repair stages add port, clock, repair and hold buffers. Placement has no regions. The memory side (aligner,
network, de-aligner and settings) connects to the north pins and the register
side to the south pins, which draw them to those edges with the buffer sets
between them.

Tile pins
---------

Pins stand on routing tracks, M5 on the north and south edges and M4 on the
sides, spread evenly over their span. Buses run in bit order, and the memory
and register buses are interleaved byte by byte, so that each byte of a beat
enters the tile at the same place on every bus.

Every signal pin except the register slices is on the north edge, 1,279 pins
on one pitch. ``frag_out`` takes the west end of the edge and ``frag_in`` the
east end, so both fragment buses rise straight into the strip, and the bank
that feeds the tile stands over its ``frag_in`` pins (see Staging macros). The
control pins follow ``frag_out``, which puts them at the west end of every
tile placed R0, on the side of the dispatcher, and the load and store slices
fill the middle. In a mirrored tile (see Tile order)
these groups keep their order from the east end.

.. list-table:: Tile pins, R0 (78.624 µm outline)
   :header-rows: 1

   * - Edge
     - Pins
     - M5 tracks k
     - Span
   * - North, west end
     - 290: ``frag_out_valid``, ``frag_out_ready``, then ``frag_out_data``
       and ``frag_out_mask`` byte by byte
     - 21 to 382
     - 1.020 to 18.348 µm
   * - North
     - 105: ``rst_n``, ``tile_index``, the operation broadcast,
       ``op_credit``, ``idle``, ``scan_en``, ``scan_in``, ``scan_out``
     - 383 to 513
     - 18.396 to 24.636 µm
   * - North
     - 593: load and store slices, byte by byte (``ld_data``, ``st_data``,
       ``st_mask``), with ``clk`` in the middle
     - 514 to 1,253
     - 24.684 to 60.156 µm
   * - North, east end
     - 291: ``frag_in_valid``, ``frag_in_ready``, ``frag_in_direct``, then
       ``frag_in_data`` and ``frag_in_mask`` byte by byte
     - 1,254 to 1,616
     - 60.204 to 77.580 µm
   * - South
     - 585: register write and read slices, byte by byte
     -
     - 1.02 to 77.58 µm, 0.131 µm apart on average

The M5 tracks of the tile run at x = 0.012 + 0.048k µm. The 1 µm keep-out at
each end of the 78.624 µm edge leaves tracks k = 21 (1.020 µm) to k = 1,616
(77.580 µm), 1,596 in all. The 1,279 north pins, numbered i = 0 to 1,278 from
the west end in the order of the table, stand on tracks
k = 21 + round(1,595·i / 1,278), so the first and last pins take the end
tracks and the pins lie one or two tracks apart (0.0599 µm on average, 961
pairs on adjacent tracks). The spans in the table follow from this rule, and
the tile floorplan stage places the pins by it. The fragment pins were first placed
on the top 40 µm of the side edges, which made each 7.8 µm channel carry 580 fragment wires
against about 500 vertical tracks (run top-groute-1).

Top
---

The top script places the tiles on a 0.432 µm grid, which keeps their pins on
the top's M4 and M5 tracks, and sizes the die around them.

.. list-table:: Top outline from the 78.624 × 192.240 µm tile
   :header-rows: 1

   * - Quantity
     - Rule
     - Value
   * - Channel
     - the plan's 8 µm rounded down to the grid (18 × 0.432 µm)
     - 7.776 µm
   * - Tile pitch
     - tile width plus channel
     - 86.400 µm
   * - Row width
     - 8 tiles and 7 channels
     - 683.424 µm
   * - Position 0, west side
     - margin plus one channel
     - x = 9.936 µm
   * - South band
     - port buffers of the 4,680 ``vrf_*`` pins (0.0583 µm² each) at 50%
       density over the row width is 0.80 µm, raised to the minimum
     - 2.16 µm
   * - Tile row
     - margin, south band and two keep-outs below the row, where the rows
       are cut
     - y = 8.64 to 200.88 µm
   * - Strip
     - macro height, two keep-outs, 4.32 µm and the 8.64 µm routing passage
       under the banks (50.88 µm), or twice the top's cell area over the row
       width (2 × 6,890 / 683.4 = 20.2 µm), whichever is larger, rounded up
     - 51.84 µm
   * - Die
     - rounded up to the grid
     - 703.296 × 254.880 µm (0.1793 mm²), the outline fixed at RTL freeze
   * - Core
     - 2.16 µm margin
     - 698.976 × 250.560 µm

The tile at position p is placed at (9.936 + 86.4·p, 8.64) µm and fixed, in
the order and orientation of Tile order. The macros set the strip, since the
top's own cells (6,890 µm² in the top synthesis with the tile as a black box)
would fit in half its height.

Tile order
~~~~~~~~~~

Fragments pass from tile t to tile t-1, and from tile 0 to tile 7 of the
previous operation, so the eight fragment links form a ring. A ring laid along
a row crosses every gap between two positions at least twice, so no order makes
the links shorter in total. The order decides only how long the longest link
is. In index order the link from tile 0 to tile 7 would span the row, and such
a link cannot close in the one cycle that it has (see Wrap path). The row
therefore folds the ring. From west to east it holds tiles 0, 7, 1, 6, 2, 5, 3
and 4. Tiles 0 to 3 stand at the even positions, where fragments pass west from
tile 3 to tile 0, and tiles 7 to 4 at the odd positions, where they pass east
from tile 7 to tile 4. The links from tile 0 to tile 7 and from tile 4 to tile
3 turn at the ends of the row, and every link spans one or two positions.

Tiles 0 to 3 are placed R0 and tiles 4 to 7 MY. A mirrored tile has its
``frag_out`` pins at its east end and its ``frag_in`` pins at its west end, so
the two ends of every link are at most one tile apart. MY keeps the direction
of every layer, so one set of tile views serves both orientations, and the
tile's M6 supply pins still cross the top's M7 straps.

A mirrored tile is placed 0.024 µm east of its grid position. The tile's width
is a whole number of M5 pitches and its first M5 track lies 0.012 µm in from
its west side, so mirroring alone would put its north and south pins half a
pitch off the top's M5 tracks. The channels beside a mirrored tile are then
7.752 and 7.800 µm wide.

.. list-table:: Tile order
   :header-rows: 1

   * - Position
     - Tile
     - Orientation
     - Scan phase
     - Bank over its ``frag_in`` end
   * - 0
     - 0
     - R0
     - 0
     - 1
   * - 1
     - 7
     - MY
     - 3
     - 0
   * - 2
     - 1
     - R0
     - 0
     - 2
   * - 3
     - 6
     - MY
     - 3
     - 7
   * - 4
     - 2
     - R0
     - 1
     - 3
   * - 5
     - 5
     - MY
     - 2
     - 6
   * - 6
     - 3
     - R0
     - 1
     - 4
   * - 7
     - 4
     - MY
     - 2
     - 5

.. list-table:: Fragment links along the strip
   :header-rows: 1

   * - Bank
     - From tile (position)
     - To tile (position)
     - Between pin centres
     - Farthest ``frag_out`` pin to the merge lines
   * - 1
     - 1 (2)
     - 0 (0)
     - 113.6 µm
     - 128.2 µm
   * - 2
     - 2 (4)
     - 1 (2)
     - 113.6 µm
     - 128.2 µm
   * - 3
     - 3 (6)
     - 2 (4)
     - 113.6 µm
     - 128.2 µm
   * - 4
     - 4 (7)
     - 3 (6)
     - 86.5 µm
     - 101.1 µm
   * - 5
     - 5 (5)
     - 4 (7)
     - 113.6 µm
     - 128.2 µm
   * - 6
     - 6 (3)
     - 5 (5)
     - 113.6 µm
     - 128.2 µm
   * - 7
     - 7 (1)
     - 6 (3)
     - 113.6 µm
     - 128.2 µm
   * - 0
     - 0 (0)
     - 7 (1)
     - 86.5 µm
     - 101.1 µm

The merge lines stand beyond the macro's keep-out and the 3 µm band at its
pins, so they are at least 15.68 µm from the side of the receiving tile over
which the bank stands. The last column is the length that sets the timing of
``frag_out`` and ``frag_out_ready`` (see Distances). The budgets allow 40 µm
for the rise into the strip, where the middle of the macro's pin edge stands
29.8 µm above the tiles (macros at y = 213.84 to 247.44 µm).

Each link carries 290 wires along the strip (``frag_out_valid``,
``frag_out_data``, ``frag_out_mask`` and ``frag_out_ready``). Between pin
centres the links add up to 855 µm for each of these wires, as they would in
index order (seven links of 27 µm and one of 664 µm), and at most two links
pass any point of the strip in either order.

The order reaches the block's edges, and it is a requirement of the block's
ports. Slice t of every bus stays over or under tile t, so from west to east
the north and south pins carry slices 0, 7, 1, 6, 2, 5, 3 and 4, and over and
under tiles 4 to 7 the bytes run from east to west. The chip must place the
cache ports and the register file slices in the same order and orientation,
and the Interface document and the integration notes must state both as a
port requirement. The order must be agreed with the chip before the pins are
handed over. Against slices in index order with ascending bytes the chip
would carry the 1,176 pins of each slice over 18 tile pitches in all (about
1.83 m of wire), and would reverse the bytes of four slices (about 0.18 m
more), with every wire of those slices crossing all the others.

The two tiles of a scan pair stand two positions apart, with a tile of
another pair between them. The operation broadcast ends at position 7, at
tile 4, whose control pins follow ``frag_out`` to its east end, about 36 µm
farther from the dispatcher than in an R0 tile (see Distances).

Staging macros
~~~~~~~~~~~~~~

A ``fakeregfile_128x64`` macro is 8.36 × 33.6 µm and has all its signal pins on
its west edge (M4). Bank b stands over the ``frag_in`` end of the tile that it
feeds (tile b-1, or tile 7 for bank 0), one keep-out inside that tile's side,
and takes the tile's orientation, so that its pins face the middle of the tile,
where the bank's merge lines are placed. Banks 1 to 4 are therefore R0 over the
east ends of tiles 0 to 3, and banks 5, 6, 7 and 0 are MY over the west ends of
tiles 4 to 7. The receiving tile's ``frag_in`` pins lie under its bank. Each
channel between positions 2k and 2k+1 has a bank on either side (banks 1 and 0,
2 and 7, 3 and 6, 4 and 5). The macros stand 12.96 µm above the tile row, which
leaves a routing passage of 8.64 µm between the tiles' keep-out and the macros'
keep-out (y = 213.84 to 247.44 µm).

The tiles block M1 to M6, so every east-west wire of the top runs in the
strip, and over a macro only M6 is free. A fragment bus reaches its bank from
the channel side, so it passes under both macros beside that channel to reach
the merge lines on the far side of its own macro, and two buses pass each
macro, as many as in index order. With the macros one keep-out above the
tiles, global routing overflowed on the footprint of every bank that a
fragment bus had to pass (run top-cts-1), so the passage under the banks was
added. Soft placement blockages keep the placer out of the passage under each
macro and out of a 3 µm band beyond the keep-out at its pins, while repair and
hold buffers may still go there.

Every tile and macro has a placement blockage of 2.16 µm on each side (the
floorplan check asks for at least 2 µm). Rows are also cut within 3.99 µm
across (half a channel and 0.1 µm) and 4.32 µm up and down of every macro, so
the channels hold no cells.

Top logic
~~~~~~~~~

The north port column of each tile (load port register, store buffer and
arbiter) is placed in the strip above its tile, next to its pins. The merge
lines and the bank's copies of the memory test's commands sit beside their
macro. The dispatcher, the register port, the control registers and the memory
test sit at the west end of the strip, next to their pins, with the boundary
and phase 0 scan enable registers. The scan enable register of each other
phase sits over the tile between its pair's two tiles, midway between their
``scan_en`` pins: phase 1 over position 5, phase 2 over position 6 and phase 3
over position 2. The clock root and the scan clock generator sit at the centre
of the north edge, where ``clk`` enters. Placement has no regions at the top
either, so each unit is drawn to the pins and macros it connects to.

Top pins
~~~~~~~~

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Pins
     - Place
   * - North
     - 591 for each tile: ``ld_valid``, ``ld_ready``, ``st_valid``,
       ``st_ready``, the ``st_addr`` slice, then ``ld_data``, ``st_data`` and
       ``st_mask`` byte by byte
     - over the tile, 1 µm in from each side and clear of the bank macro over
       the tile's ``frag_in`` end, M5
   * - North
     - ``clk``, ``rst_n``, ``ld_start``
     - over the middle channel (x = 351.648 µm, the centre of the die), M5
   * - South
     - 585 for each tile: the register write and read slices, byte by byte
     - under the tile, 1 µm in from each side, M5
   * - West
     - 186: operations, register port, ``test_mode``, ``scan_en``,
       ``scan_clk_out``, ``scan_in``, ``scan_out``
     - beside the strip (y = 201.88 to 251.72 µm), M4

Each tile's top pins carry the same byte order as the tile's own pins, so the
connection from a top pin to its tile pin is a short vertical run. Over and
under a mirrored tile the bytes therefore run from east to west. No north pin
stands over a macro, whose footprint blocks the vertical layers.

Top clock tree
~~~~~~~~~~~~~~

Every clock sink of ``clk`` should be clocked at the same time: the top's
registers, the staging macros and the flops inside the tiles. A tile's view
gives the insertion delay of its own tree (about 315 to 380 ps at SS for the
tile with its tree), so a tile pin must be clocked that much before the top's
registers. ``flow/top_cts.tcl`` builds the tree in these steps:

#. Each pair's clock mux (an AO21 after synthesis, behind one AND2 that all
   pairs share) is sized up and placed over the tile between the pair's two
   tiles (tile 7 for pair 0, tile 5 for pair 1, tile 3 for pair 2 and tile 1
   for pair 3), and the shared gate under the ``clk`` pin.
#. Every tile clock pin gets a BUFx12f of its own just north of the pin, so
   that the pin is the only load of its net.
#. The clock pins of the staging macros are cut from their nets.
#. The tree builder runs with the tiles as sinks that carry their view's
   insertion delay, and balances the register trees against them. A view
   written before the tile has its tree (a clock pin of over 100 fF) carries
   the delay of one unbuffered net, so the builder then ignores it.
#. Every leaf driver (a clock buffer or clock gate that drives registers
   only) whose registers arrive early gets a chain of HB4xp67 and BUFx4
   cells at its input, and each tile buffer the same, until they meet the
   98th percentile of the top's registers. The tree builder alone left the
   top's registers spread over about 150 ps, and hold repair of the port
   registers then ran out of buffers.
#. Each macro gets a BUFx8 of its own beside its pins, whose input is hung
   on the net of its bank's register tree that brings the macro nearest the
   mean arrival of its own bank's registers.
#. The BIST select's clock pin is moved to a tree net about 270 ps ahead of
   its own leaf, because the select drives the read address of all eight
   macros across the die.
#. The constraints are read again before hold repair, so that the port
   budgets count from the balanced tree, and the input port buffers that
   miss hold with over 200 ps of setup slack are swapped to HB4xp67 delay
   cells in their place.

The flow prints the arrival of every group (tile flops, top registers,
macros, lockup latches) after each step, and you should compare the groups'
means and spreads before you accept a tree.

The tree is built for ``clk`` alone, and two stages after it set up the
scan phases. ``flow/top_phases.tcl`` times the top in ``capture`` and puts a
delay chain at the phase input of each pair mux but the latest, so that every
pair's tiles see their phase at the same latency, and one at the register
port's mux, whose tree was built for ``reg_clk``, so that its registers meet
the pair registers of phase 2. ``flow/top_hold.tcl`` then repairs hold in
``shift``, where the chain hops between those trees are timed.

Global routing keeps the clock nets on M4 to M7, the layers that the tree
was balanced on. Left to the router, three quarters of the clock wire went
to M2 and M3, and the top's registers arrived about 90 ps later and 100 ps
wider than at the tree. ``flow/top_hold.tcl`` then runs once more in
``shift`` on the global-route parasitics and routes the changed nets
incrementally, because hold at the chain hops was met at placement and lost
on the routed tree (−147.2 ps in signoff-top-4).


Power grid
==========

Both levels use the same rails and lower straps. The tile takes its supply at
its M6 straps, and the top feeds those straps from M7 and brings the current
down from the bump array over an M8 and M9 mesh that carries nothing else.

Tile grid
---------

.. list-table:: Tile grid (``flow/tile_pdn.tcl``)
   :header-rows: 1

   * - Layer
     - Direction
     - Width (µm)
     - VDD to VSS spacing (µm)
     - Pitch (µm)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     -
     - 0.54
     - rails on the cell rows
   * - M5
     - vertical
     - 0.120
     - 0.072
     - 5.4
     - straps feeding the rails
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - straps, the tile's supply pins

The rails connect to M5 through a via stack, and M5 to M6. No cell is more
than 2.7 µm from an M5 strap of each net.

Top grid
--------

The top repeats the tile's M1, M2, M5 and M6 layers in the strip and the
bands, and adds three layers over the whole die.

.. list-table:: Top grid above M6 (``flow/top_pdn.tcl``)
   :header-rows: 1

   * - Layer
     - Direction
     - Width (µm)
     - VDD to VSS spacing (µm)
     - Pitch (µm)
     - Use
   * - M7
     - vertical
     - 0.544
     - 0.608
     - 10.8
     - straps over the tiles, joined to their M6 pins
   * - M8
     - horizontal
     - 2.0
     - 1.0
     - 6.25
     - mesh, a pair centred under every bump row
   * - M9
     - vertical
     - 2.0
     - 1.0
     - 6.25
     - mesh, a pair centred under every bump column

The M8 and M9 pitch is an eighth of the bump pitch, so eight pairs cross every
50 µm and the straps take 64% of each layer. Both layers carry nothing else,
and 2 µm is the widest strap their rules allow. With a pair every 12.5 µm the
top dropped 3.48% on VDD and 4.96% on VSS (signoff-top-3). Over each macro the top adds M5
straps every 2.7 µm that reach the macro's M4 supply pins. The vias from M6 to
M7 and from M8 to M9 are given explicit cut pitches (0.078 and 0.114 µm),
because the default via arrays of ``pdngen`` break the cut spacing of those
layers.

Bumps
-----

The bumps stand on a 50 µm grid centred on the die, VDD where the sum of the
row and column numbers is even and VSS where it is odd. The array holds every
row and column whose 16 µm pad fits on the die, so that the end columns stand
as close to the short edges as the pads allow. For the current outline
(703.296 × 254.880 µm) that is 14 columns by 5 rows (35 bumps of each net),
the first at (26.648, 27.440) µm. The grid script writes the bump list, and
``scripts/bump_sources.tcl`` turns it into the feed points of sign-off. Each
bump is taken as a 16 µm pad that feeds the M9 strap of its net below it at
three points 6 µm apart, because one point on a 2 µm strap would overstate the
drop. ``make top-gds`` and the top's sign-off targets write the feed points
again from the grid whenever it is rebuilt, since points that miss every strap
stop the drop analysis.

Bumps of one net are 70.7 µm apart on the diagonal, so no point inside the
array is more than 50 µm from a bump of each net. Each corner of the die is
38 µm from its nearest bump and 81 µm from the nearest bump of the other net.

IR budget
---------

The requirement allows a static drop of 3% on each rail at 1.25 times the
greater of two workloads: streaming eight-field byte records (the greater of
loads and stores) and scan shift with random fill. Static drop is proportional
to current, so this is 2.4% at the workload's own power, which is the power
that sign-off analyses. The drop from a bump to a tile's cell is the sum of
the top's drop and the tile's, so each level is given a share and signed off
alone, the tile fed at its M6 pins and the top at the bump points.

.. list-table:: IR budget per rail
   :header-rows: 1

   * - Share
     - Limit
     - At 0.7 V
   * - Requirement, at 1.25 times workload power
     - 3.0%
     - 21.0 mV
   * - Same drop at workload power (3.0 / 1.25)
     - 2.4%
     - 16.8 mV
   * - Top, from the bumps to the tile pins and the top's cells
     - 1.9%
     - 13.3 mV
   * - Tile, from its M6 pins to its cells
     - 0.5%
     - 3.5 mV

The top takes most of the budget because it carries the current of the whole
die up to 50 µm (81 µm at the corners) to a bump. The tile's current travels
at most 5.4 µm along M6 to an M7 strap of the top, and 2.7 µm along the rails
to an M5 strap. The plan's estimate of 25 mW a tile and 60 mW for the top
(2.5 mW for each staging macro included) gives 260 mW, which is 1.45 W/mm²
over the die (0.1793 mm²) and 10.6 mA for each of the 35 bumps of a net at
0.7 V. Both levels synthesized at about twice their planned cell counts, so
the IR runs use the power measured on the final databases, not this estimate.
Both IR cases have been run on top-route-6 (signoff-top-6 and its shift
workload), and the early estimate at placement is ir-estimate-1. Both are of
the floorplan in index order, and no IR run of the folded floorplan exists
yet.

The specification's 2.5 mW for each staging macro at full rate is set as
``power.macro_mw`` in the top's limits, and sign-off adds it to the power
that the macro's Liberty gives rather than replacing it. The kit's
``fakeregfile_128x64`` Liberty charges 1.345 pJ on every edge of ``rclk``
and ``wclk``, which both run on ``clk``, so each macro draws 6.05 mW at the
core clock whether it is accessed or not, and 0.13 mW of leakage. Each macro
therefore counts 8.68 mW in the IR analysis of top-route-6 (signoff-top-6),
and the eight count 49.4 mW more than the specification gives. The drop is
pessimistic for that reason, and a drop that passes with 8.68 mW a macro
also passes with the specification's 2.5 mW. It is also an estimate, because the macro's Liberty is
a typical-only model.


Scan architecture
=================

The block has full scan. Every flop is a scan flop except 45 flops in the
top: the two flops of the scan clock divider, the two flops of each of the
19 reset synchronizers (the core, the register port, the west pins and the
north and south pins of each column) and the five scan enable registers. The
divider must keep running to make the shift clocks. The core and register port
synchronizers drive the reset of every register and of the divider, so a bit
shifted through them would reset the block in the middle of a shift. The scan
enable registers drive every scan enable, so a bit shifted through them would
switch the block between shift and capture. The pin synchronizers only gate
outputs that ``test_mode`` holds low in the test modes. The flow names these
flops in its exclusion list, and the floorplan check allows no other flop
without scan.

The chains are inserted by ``flow/scan.tcl`` after the power grid. It swaps
each ``DFFHQNx`` flop for the ``SDFHx`` flop of the same drive and threshold
voltage. In the tile it connects every scan enable and the test enable of every
clock gate to ``scan_en``. In the top it connects them to the scan enable
register of the flop's or the gate's phase, whose net the RTL already takes to
the tiles of that phase (see Scan enable retiming). Synthesis is kept from
flops with a Q output, because every ``SDFH`` flop has only QN. The library's
scan flop has neither set nor reset, so every register that joins a chain must
use a synchronous reset. Note that the top's registers with an asynchronous
reset (691 flops in the current top synthesis) map to ``DFFASRHQNx1`` and
cannot join the chains until their resets are made synchronous. The tile stage
fails when any tile flop has no scan twin.

Tile chains
-----------

Each tile has 16 chains, from ``scan_in[j]`` to ``scan_out[j]``. The scan
stage stitches them on a rough placement: the flops are sorted from west to
east and cut into 16 vertical stripes of equal count, and each chain runs down
the west half of its stripe and back up the east half, so both of its ends are
near the scan pins on the north edge.

Once the clock tree is built, the chains are ordered again by clock leaf
(``flow/scan_reorder.tcl``). The flops are grouped by the clock net at their
``CLK`` pin, the groups are dealt to 16 stripes by their centre, and each chain
runs down and back up its stripe as before, one group after another. A hop
inside one group launches and captures on the same leaf, so it sees only that
leaf's wire skew and needs no hold buffer. The ends of each chain stay on its
own ports. Chain lengths then differ by up to one group (756 to 767 flops in
tile-route-10).

.. list-table:: Tile chains of runs tile-route-10 and tile-route-11
   :header-rows: 1

   * - Item
     - Value
   * - Chain length
     - 756 to 767 flops
   * - Scan flops
     - 12,096 to 12,272 (16 chains), about 12,180 from the 12,166 hops
       between scan cells
   * - Limit
     - 800 a chain, 12,800 a tile
   * - Room
     - at most 704 flops (5.5%), about 620 at the hop count

tile-route-11 keeps tile-route-10's scan insertion, so both runs have the
same chains. The scan stage stops when a chain exceeds 800 flops. A third
buffer set added 2,175 flops at tile-place-1 (10,895 with two sets, 13,070
with three), so the tile of tile-route-10 would hold about 14,400 flops with
``BUFFER_SETS`` = 3, and 16 chains would hold about 900 each. It would need
18 chains, two more than the top's 16 scan pins serve. The next tile build
must show the room again, because the ``idle`` register and the close's
handling add flops to the tile.

Top chains
----------

The top has 16 chains. Chain j passes segment j of every tile from tile 7 down
to tile 0, so it crosses the phase groups in descending order. The top's own
flops of each phase are sorted from west to east, cut into 16 segments and
inserted ahead of the first tile of their pair (tile 2p + 1). Each of these segments ends
in a lockup latch (``DLLx1_ASAP7_75t_L``) on the pair's clock, because the
segment and the tile after it are on different trees of the same phase. The
latch between the two tiles of a pair is in the RTL (``vtb_lockup``).

.. list-table:: Order of chain j
   :header-rows: 1

   * - Step
     - Element
     - Phase
   * - 1
     - ``scan_in[j]``, top segment of phase 3, latch
     - 3
   * - 2
     - tile 7, latch, tile 6
     - 3
   * - 3
     - top segment of phase 2, latch
     - 2
   * - 4
     - tile 5, latch, tile 4
     - 2
   * - 5
     - top segment of phase 1, latch
     - 1
   * - 6
     - tile 3, latch, tile 2
     - 1
   * - 7
     - top segment of phase 0, latch
     - 0
   * - 8
     - tile 1, latch, tile 0, ``scan_out[j]``
     - 0

Joints
------

The four scan phases are 281.25 MHz clocks (3,555.2 ps) with a 50% duty
cycle. Phase p rises on ``clk`` edge 2p + 1, one core period after phase p-1
(see Scan clocking). ``scan_clk_out`` forwards phase 0, and the test pins are
timed at 40% of the scan period (1,422.08 ps) against it.

.. list-table:: Chain joints
   :header-rows: 1

   * - Joint
     - Capture edge
     - Setup window
     - Hold margin
   * - From phase p + 1 to phase p
     - phase p, one core period before the launch edge
     - 3 core periods (2,666.4 ps)
     - 1 core period (888.8 ps)
   * - Through a lockup latch, within one phase
     - the next rising edge, the latch passing the bit while the clock is low
     - half a scan period to the latch
     - half a scan period (1,777.6 ps)

A joint from a lower phase to a higher one would capture the bit launched in
the same shift cycle and lose one bit. Static timing does not see this, so the
shift simulation on the netlist (``make scan_shift``) flushes every chain.

Scan enable retiming
--------------------

The tester changes ``scan_en`` against ``scan_clk_out``, which carries phase 0,
while the groups are clocked on four phases one core period apart. A shift
cycle is one edge of each phase, phase 0 first. Taken straight from the pin, a
change between two phase edges would reach the groups whose edge follows it in
the same shift cycle and the others one cycle later, so some groups would
shift once more than the rest or capture in another cycle. The top therefore
registers ``scan_en`` at the boundary and retimes it into each phase:

* The boundary register (``u_scan_enable_boundary``) and the register of phase
  0 (``g_scan_enable[0]``) stand beside the west pins and take the pin on
  phase 0.
* The register of phase p (``g_scan_enable[p]``, p = 1 to 3) takes the boundary
  register on phase p, one, two and three core periods after it.
* Each phase register drives the scan enable of every scan flop and the test
  enable of every clock gate of its phase, in the tiles of its pair and in the
  top's groups.

A value that phase 0 takes at the start of shift cycle n is seen by every
group from shift cycle n + 1 on, so the tester sees ``scan_en`` act two
cycles of ``scan_clk_out`` after the cycle in which it changes (the Interface
document gives the rule). Phase 0 has a register of its own beside the
boundary register, because a phase 0 group fed from the boundary register
would change a cycle before the others. Both take the pin on the same edge,
and their ``keep`` attribute stops synthesis from merging them.

.. list-table:: Scan enable paths in ``shift`` and ``capture``
   :header-rows: 1

   * - Path
     - Launch
     - Capture
     - Setup window
     - Hold margin
   * - Pin to the boundary and phase 0 registers
     - the tester, up to 1,422.08 ps after ``scan_clk_out`` rises
     - phase 0, next edge
     - 2,133.1 ps
     - the pin's own, as every test input
   * - Boundary register to the phase 1 register
     - phase 0
     - phase 1
     - 888.8 ps
     - 3 core periods
   * - Boundary register to the phase 2 register
     - phase 0
     - phase 2
     - 1,777.6 ps
     - 2 core periods
   * - Boundary register to the phase 3 register
     - phase 0
     - phase 3
     - 2,666.4 ps
     - 1 core period
   * - Phase register to the scan enables and clock gates of its phase
     - phase p
     - phase p, next edge
     - 3,555.2 ps
     - as any path inside one clock

Each path from the boundary register is captured by a later phase of the
same shift cycle, so its setup window is the time between the two edges. The
capturing phase's previous edge lies 4 − p core periods before the launch,
which is the hold margin, and no new path runs from a later phase to an
earlier one. In ``func`` and ``mbist`` the five registers run on ``clk`` and
the paths from the boundary register have one core period, which the phase 1
register has in the test modes too.

In ``func``, ``mbist``, ``shift`` and ``capture`` the SDC holds the outputs
of the four phase registers at the mode's value, 1 in ``shift`` and 0
otherwise, so that the chains are timed in ``shift`` alone and the proof of
the scan cuts finds the scan enables constant. In the test modes the pin and
the boundary register are left free, so the first four rows of the table are
timed as ordinary paths against ``scan_clk_out`` and between the phases. The
last row is timed in the sign-off mode ``scan_enable``, which leaves the phase
registers free (see Modes), and the flow mode times it over four core
periods.

Phase share
-----------

In capture each phase clocks its tile pair and its top groups. The table
counts the tiles of run tile-place-1 and the top flops of each clock net in
the top synthesis (tile as a black box), the 691 flops with an asynchronous
reset included. It is an estimate. The floorplan check measures the share on
the placed top in ``capture``, and it has not run because the top is not
placed yet.

.. list-table:: Scan flops by phase (estimate)
   :header-rows: 1

   * - Phase
     - Tiles
     - Top flops
     - Scan flops
     - Share
   * - 0
     - 0, 1
     - 3,988
     - 25,778
     - 25.6%
   * - 1
     - 2, 3
     - 3,097
     - 24,887
     - 24.7%
   * - 2
     - 4, 5
     - 3,430
     - 25,220
     - 25.0%
   * - 3
     - 6, 7
     - 3,097
     - 24,887
     - 24.7%

The total is 100,772 scan flops and the limit is 30% a phase. Phase 0 is the
largest because it also clocks the dispatcher (681 flops), the memory test and
the control registers, and phase 2 clocks the register port. The synthesis
counted these groups on phase 1, and the table moves them to phase 0 with the
891 flops by which phase 1 exceeded phase 0 there. The synthesis counted here still had a two-entry register
of 576 flops in phase 2 on the link from tile 0 to tile 7, which the design no
longer has. Without it phase 2 holds 24,644 scan flops, 24.6% of 100,196.


Sizes and margins
=================

The port budgets of the tile (see Port budgets of the tile) were set from the
plan's distances. This section measures the distances in the floorplan of the
scripts for the outlines fixed at RTL freeze and the folded tile order, and
derives the wire delay, the channel width, the utilization and the ``scan_en``
margin. No database of the folded floorplan exists yet, so nothing here has
been checked against one.

Wire delay
----------

A repeated wire is costed at the slow corner with ``BUFx4_ASAP7_75t_L``
repeaters and the flow's layer RC (``setRC.tcl`` of the platform). The buffer
delays come from OpenSTA on the SS Liberty with a 40 ps input slew, and the
wire delay is half its resistance times its capacitance.

.. list-table:: Repeated wire at SS
   :header-rows: 1

   * - Layer
     - R (Ω/µm)
     - C (fF/µm)
     - Repeater every
     - Buffer (ps)
     - Wire (ps)
     - With 5% derate
   * - M4, M5
     - 19.3 to 20.3
     - 0.17 to 0.19
     - 100 µm
     - 57 (17 fF)
     - 17
     - 0.79 ps/µm
   * - M7
     - 12.5
     - 0.147
     - 200 µm
     - 75 (29 fF)
     - 37
     - 0.59 ps/µm

M7 is therefore about three quarters of the M4 and M5 rate, not the half that
the port budgets assume.

Distances
---------

.. list-table:: Paths across the top
   :header-rows: 1

   * - Path
     - Distance
     - Delay (ps)
     - Budget (ps)
   * - Dispatcher (west end of the strip) to the operation pins of tile 4 at
       position 7 (x = 668.8 to 675.0 µm, y = 200.88 µm)
     - about 680 µm
     - 100 + 680 × 0.59 = 501 at the M7 rate, 100 + 680 × 0.79 = 637 on M4
       and M5
     - 550 in
   * - ``op_credit`` of tile 4 back to the dispatcher
     - about 680 µm
     - 401 at the M7 rate and 150 of credit logic, 551
     - 550 out
   * - Boundary scan enable register (west pins) to the phase 1 register
       over position 5, midway between tiles 2 and 3
     - about 460 µm
     - 100 + 460 × 0.79 = 463 on M4 and M5
     - 858.8 (one core period less the setup uncertainty)
   * - Boundary scan enable register to the phase 2 register over position 6,
       midway between tiles 5 and 4
     - about 580 µm
     - 100 + 580 × 0.79 = 558 on M4 and M5
     - 1,747.6 (two core periods less the setup uncertainty)
   * - Boundary scan enable register to the phase 3 register over position 2,
       midway between tiles 7 and 6
     - about 235 µm
     - 100 + 235 × 0.79 = 286 on M4 and M5
     - 2,636.4 (three core periods less the setup uncertainty)
   * - A phase's scan enable register to the ``scan_en`` pins of its two
       tiles
     - at most about 225 µm (phase 0's register at the west pins to tile 1
       at position 2), about 110 µm for the other phases
     - 100 + 225 × 0.79 = 278 on M4 and M5
     - 2,133.1 (60% at the tile)
   * - Phase 2 scan enable register to the register port at the west end
     - about 565 µm
     - 100 + 565 × 0.79 = 546 on M4 and M5
     - 3,525.2 (one phase period less the setup uncertainty)
   * - Memory test (west end) to the command registers of bank 5, over the
       west end of tile 4 at position 7
     - about 610 µm
     - 100 + 610 × 0.79 = 582 on M4 and M5
     - 858.8 (one core period, the shortest window of any bank in any mode)
   * - Load port register in the strip to the tile's pins below it
     - at most 60 µm (strip 51.84 µm)
     - 100 + 47 = 147
     - 300 in
   * - Sending tile's ``frag_out`` pins to the merge lines of the bank over
       the receiving tile (up to 128.2 µm along the strip and 40 µm up)
     - at most 170 µm
     - 133, and 60 to write the merge line
     - 250
   * - Sending tile's ``frag_out`` pins to the spill word register beside
       the same bank's macro
     - at most 170 µm
     - 133, and 60 for the five-way word select
     - 250
   * - Spill word register through the memory test's input select to the
       macro's write port
     - within the bank
     - 100 for the select and the wire, and the macro's setup
     - 858.8 (one core period)
   * - The bank's ready register to the sending tile's ``frag_out_ready``
     - at most 170 µm
     - 100 + 133 = 233
     - 250
   * - The bank's merge lines to the receiving tile's ``frag_in`` pins below
       them (up to 14.6 µm along the strip and 40 µm up)
     - at most 55 µm
     - 100 + 43 = 143
     - 250
   * - Tile register pins to the top's south pins
     - 8.64 µm
     - one port buffer
     - 100 (455 at the tile less 355 at the pin)

At the M7 rate the operation broadcast leaves 49 ps of its budget, and the
credit return misses its budget by 1 ps before the setup of the credit
register. The tile at position 7 is mirrored, so its control pins stand
about 36 µm farther east than an R0 tile's would, which costs each of the
two paths about 21 ps. The M7 rate is a lower bound for both, since M7 runs
north and south in the top's grid (see Top grid) and M6, the fastest layer
that runs east and west in the strip, is no faster. Neither path closes as
planned, and this is open (see the design review). The load path is far
shorter than the 100 µm that its budget allows. The fragment budgets were
first set for 230 µm (350 ps). The floorplan keeps every bank within 170 µm of
its sending tile's ``frag_out`` pins and 55 µm of its receiving tile's
``frag_in`` pins, so they are set to 250 ps, which gives the tile's fragment
logic the 100 ps it needs behind ``frag_in_data`` and ``frag_in_valid``. The
longest leg leaves 27 ps of the ``frag_out`` budget and 17 ps of the
``frag_out_ready`` budget. The spill word register takes the same leg with a
select that costs no more than the merge line's write select, so it keeps the
same 27 ps. The macro's setup comes from a typical-only model, so the write
into the macro is an estimate until it is timed on the folded floorplan.

The scan enable and memory test paths cross the strip on M4 and M5. Of the
paths from the boundary register, the one to phase 1's register has the
shortest window in ``shift`` and ``capture`` and keeps 396 ps of it. The flow
mode gives every path from the boundary register one core period (see Modes),
and the longest of them, to phase 2's register, still keeps 301 ps. The memory
test reaches bank 5 with 277 ps to spare. In the test modes the banks of phase
1 also have one core period, and bank 4, the farther of them at about 570 µm,
keeps 309 ps. The mismatch flags come back over the same distances, with one
core period in the test modes only from banks 7 and 0 (about 265 µm at most).
Placement has no regions, so the register places are the expected ones, but
every scan enable path of the table fits its window wherever its register
stands in the strip, since no wire along it is longer than about 700 µm
(653 ps).

Channel width
-------------

A channel must be no wider than 10 µm and at least two keep-outs (4.32 µm)
wide. The plan's 8 µm rounded down to the 0.432 µm grid gives 7.776 µm, and
7.752 or 7.800 µm beside a mirrored tile (see Tile order). The fragment pins
stand at the ends of each tile's north edge and the fragment buses run in the
strip, so the channels carry no fragment wires. With the fragment pins on the
side edges (run top-groute-1) each channel carried 580 fragment wires against
499 vertical tracks and global routing overflowed; with the pins on the north
edge (top-groute-2) the overflow moved into the strip around the banks.

Utilization
-----------

The tile starts at 60% of its core with the scan twins counted, and the
floorplan check holds the scan database to 57% to 63%. The routed tile of
tile-route-9 uses 76% of its core. The top has no utilization target. Its rows
in the strip, the south band and beside the row hold about 30,700 µm², and
its cells with their scan twins take about 7,900 µm² (26%).

Scan enable
-----------

The top's pin budget gives ``scan_en`` 40% of the scan period (1,422.1 ps),
which leaves 2,133.1 ps less the setup uncertainty to the boundary and phase 0
registers beside the west pins. The boundary register reaches the registers of
phases 1 to 3 with at least 396 ps of each window to spare, and with 301 ps of
the one core period that the flow mode gives the farthest of them (see
Distances).

The tile's input budget gives ``scan_en`` 60% of its clock (2,133.1 ps in the
test modes), so the tile keeps 1,392 ps (3,555.2 − 2,133.1 − 30) for its own
buffer tree to about 11,400 scan enables and clock gates. The phase register
launches on the tile's own phase. The two tiles of a pair stand two positions
apart, and each register of phases 1 to 3 stands midway between them, about
110 µm from either tile's ``scan_en`` pin. Phase 0's register stands at the
west pins, and its leg to tile 1 at position 2 is the longest, about 225 µm
(278 ps). Phase 2's register also feeds the register port at the west end,
about 565 µm away (546 ps), which is still well inside the phase period. The
flow mode times these fan-outs over four core periods, and sign-off times them
over one phase period in ``scan_enable`` (see Modes).


Timing constraints
==================

The block is constrained at two levels. ``flow/sdc/vtb_tile.sdc`` constrains one tile as a hardened partition, and ``flow/sdc/vtb_top.sdc`` constrains the top with the tiles as placed blocks.
Each file serves every mode. The environment variable ``SIGNOFF_MODE`` selects the mode (``func``, ``mbist``, ``shift``, ``capture`` or ``scan_enable``), and ``func`` applies when it is unset.
Times are in picoseconds and loads in femtofarads, the units of the ASAP7 libraries.
Both files source the sign-off helper ``/opt/signoff/sdc.tcl``, so that every port budget counts from the mean clock arrival at the registers once the clock tree is built.
The flow reads the same file again after clock tree synthesis to move the budgets onto the built tree.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 28 14 18 24

   * - Clock
     - Source
     - Period (ps)
     - Modes
     - Notes
   * - ``clk``
     - port ``clk``
     - 888.8
     - all
     - In test modes it clocks only the scan clock divider.
   * - ``reg_clk``
     - port ``reg_clk``
     - 10,000
     - all
     - Asynchronous to ``clk``. In test modes it reaches no register.
   * - ``scan_clk_0`` to ``scan_clk_3``
     - divider outputs in ``u_scan_clock``
     - 3,555.2
     - test modes
     - Phase p rises on ``clk`` edge 2p + 1 (``-edges``), one core period after phase p − 1.
   * - ``scan_clk_out``
     - port ``scan_clk_out``
     - 3,555.2
     - test modes
     - Phase 0 forwarded to the tester, with the latency from ``clk`` through the divider and ``u_scan_clock_out_mux`` to the pin. It is low in functional modes.
   * - ``clk`` (tile)
     - tile port ``clk``
     - 888.8 or 3,555.2
     - all
     - The tile pin carries its pair's scan phase in the test modes.

Every clock has a setup uncertainty of 30 ps and a hold uncertainty of 8 ps.
Cells and nets are derated by 5% early and late.
The staging macros have a typical timing view only, so their cell delays are derated by 10%.
Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives 10 fF.
The clock ports get the same driver.
The flow writes the tile's timing view with ideal inputs, because ``write_timing_model`` would otherwise add the clock driver's delay to every arc of the view.

The divider flops are a Johnson counter, so their outputs and the inverses are four 50% clocks one core period apart.
Phases 0 and 1 are defined on the inverters ``u_invert_0`` and ``u_invert_1`` and phases 2 and 3 on the flop outputs ``u_phase_0/QN`` and ``u_phase_1/QN``.
Phases 2 and 3 would otherwise also pass through those inverters into the domains of phases 0 and 1, so their propagation is stopped there.

Tile clock tree
---------------

The tile's tree is built from the ``clk`` pin with ``BUFx12f`` at the root and ``BUFx4`` to ``BUFx12f`` below, estimated on M5.
The tree builder treats each clock gate as a sink and balances its input pin with the free registers, then pads the free branch to the gated registers' latency.
It also gives every gated net a tree of its own, a ``BUFx12f`` root and two ``BUFx12f`` branch buffers even for the eight registers of a byte column.
Those trees are taken off again after the build, so each of the 512 byte gates drives its eight registers alone (``collapse_small_gated_trees`` in ``flow/clock_balance.tcl``, for gates with at most 16 registers).
In tile-route-9 they held 1,536 ``BUFx12f`` and 3.7% of the tile's cell area.
The gate's output keeps no non-default rule, because as the root of its own tree it took the tree's double spacing, and on the 4,096 clock pins among the buffer's dense cells that rule left 986 of tile-route-11's 1,640 router violations (tile-route-12: 7 after six passes).
The registers behind the smaller gates still arrive up to 65 ps early, so a balance step follows.
It walks the tree from the pin, and each branch whose latest register is at least 15 ps ahead of the latest register in the tile gets a chain of ``BUFx2`` cells ahead of its driver, sized at 30 ps a cell and repeated for up to eight rounds.
The chain feeds only the driver's input, so the tree's own buffer still drives the branch.

The insertion delay is about 400 ps at SS, which costs every path about 40 ps of OCV, because the free and gated trees part at the pin.
Hold is repaired once, at the global route stage, on the routed wires' delay.
A miss that the repair leaves, because its only fix lies on a failing setup path, is padded at the register's own data pin.
Repaired after the tree on placement estimates, it left a third of tile-route-10's hold buffers with 10 ps or more to spare, many of them on input trunks that the long paths share.
Moving whole gated branches later for setup was tried in tile-route-11 and taken out, because the registers behind them already missed hold from the same inputs.
Each clock gate sees its input pin about 190 ps ahead of the registers that launch its enable, so enable logic must be shallow.
Where the exact load condition is deeper, the gate opens on a wider condition made from flops alone.
This holds for the network input register, the beat queue entries, the store port register and the buffer's row selects.
The store port register then loads on its exact condition behind the gate, and the others hold nothing that is read without its valid bit.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 14 50

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - BIST select
     - Timed
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk`` and ``reg_clk``, with the crossings between them bounded
   * - ``mbist``
     - 0
     - 0
     - 1
     - as ``func``, with the March engine driving the staging macros
   * - ``shift``
     - 1
     - 1
     - free
     - the four scan phases, the divider on ``clk``
   * - ``capture``
     - 1
     - 0
     - free
     - the four scan phases, the divider on ``clk``
   * - ``scan_enable``
     - 1
     - free
     - free
     - as ``shift`` and ``capture`` together, with every scan enable switching

``shift``, ``capture`` and ``scan_enable`` are the test modes.
``test_mode`` selects every clock mux, so it is held by case analysis in each mode.
In ``func``, ``mbist``, ``shift`` and ``capture`` the scan enables are held by case analysis on the outputs of the four phase registers (``g_scan_enable[p]``), so the chains are timed in ``shift`` alone.
The pin ``scan_en`` is held low as well in ``func`` and ``mbist``, and is left free in the test modes, where its paths into the boundary and phase registers are timed (see Scan enable retiming).

``scan_enable`` is no operating mode of the chip but the scan clocking with every scan enable free, as it is in the cycles in which the tester switches between shift and capture.
It times each phase register to the scan enables and clock gates of its phase in the top and to the ``scan_en`` pins of its tiles, over one phase period for setup and at the launch edge for hold, and it has none of the scan cuts of the other modes, so it also times every path that ``shift`` or ``capture`` times.
The tile's ``scan_enable`` leaves ``scan_en`` free against its 60% budget, so the tile's own fan-out to its scan enables and clock gates is timed at the tile level too.
The locked limits name the four modes of the specification, so ``signoff/vtb_top.toml`` and ``signoff/vtb_tile.toml`` give ``scan_enable`` the clock and port limits of ``shift`` and ``capture``.
The BIST select is held by case analysis on the output of its register (``u_bist`` ``select``) and on each bank's copy (``march_select``).
These flops have only an inverted output, so their ``QN`` pins are held at the inverse of the value, and the SDC stops when it does not find exactly the expected number of each.
In the test modes the select is left free, and both inputs of every bank's macro multiplexer are timed.
The tile has no BIST logic, so its ``mbist`` mode is its functional set.

A sixth value, ``flow``, is used by the physical flow only.
It is ``func`` with ``scan_en`` and the scan enable registers left free, so that placement, the clock tree and hold repair see the shift paths on the same tree.
The pin and each phase register are then given four core periods, the rate of the scan phases, and the paths from the boundary register keep one core period.
The register port runs on ``reg_clk`` in ``flow``, so phase 2's register is bounded to it by one phase period with no hold check, and ``scan_enable`` times both checks on phase 2.

In the test modes the tile pairs, the north port columns over them and the banks take the phase of their pair.
The dispatcher, the control registers and the BIST engine take phase 0, and the register port takes phase 2.

Port budgets of the top
-----------------------

The budgets are the specification's.
In ``func`` and ``mbist`` they count from ``clk``, except the register port, which counts from ``reg_clk``.
In the test modes the load, store, register file and operation ports count from scan phase 0, the phase that ``scan_clk_out`` gives the tester, and the register port counts from its own phase 2.
A port on the core clock then reaches a register of phase p after p core periods (four for phase 0), which is never less than in functional use.
The test pins count from the edge of ``scan_clk_out`` at its pin, where the tester sees it.
Their budgets therefore also hold the difference between the latency of ``scan_clk_out``, from ``clk`` through the divider and ``u_scan_clock_out_mux`` to the pin, and that of each phase at the registers that the test pins reach.

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - Ports
     - Edge
     - Input (ps)
     - Output (ps)
     - Modes
   * - ``ld_*``, ``st_*``
     - north
     - 400
     - 400
     - all
   * - ``vrf_*``
     - south
     - 355
     - 355
     - all
   * - ``op_*``
     - west
     - 445
     - 445
     - all
   * - ``reg_*``
     - west
     - 5,000 (of ``reg_clk``)
     - 5,000
     - ``func``, ``mbist``
   * - ``reg_*``, ``scan_*``, ``test_mode``
     - west
     - 1,422.08 (40% of 3,555.2)
     - 1,422.08
     - test modes
   * - ``scan_*``, ``test_mode``
     - west
     - 355.52 (40% of 888.8)
     - 355.52
     - ``func``, ``mbist``

Every minimum delay is 0.
``rst_n`` has no budget, because it is asserted asynchronously (see Exceptions).
``scan_clk_out`` carries a generated clock in the test modes and has no output delay there.

Port budgets of the tile
------------------------

The tile's ports connect to top registers a short wire away, except the register ports and ``ld_ready``, which go straight to the top's pins through buffers.
The budgets follow from the floorplan: eight tiles in one row with channels of at most 10 µm, a top strip of 51.84 µm above them holding the north port columns and the staging banks, and the dispatcher at the west end of the strip.
They were first derived for the plan's tile of 54 × 138 µm. The outlines fixed at RTL freeze are 78.624 × 192.240 µm for the tile and 703.296 × 254.880 µm for the die, and the figures below are for them and the folded tile order.
At the slow corner a flop's clock-to-output delay with its load is about 100 ps. A repeated wire takes about 0.79 ps/µm on M4 or M5 and 0.59 ps/µm at the M7 rate (see Wire delay).
The setup uncertainty of 30 ps comes off every path.

.. list-table::
   :header-rows: 1
   :widths: 26 30 12 12 20

   * - Ports
     - Far end
     - Input (ps)
     - Output (ps)
     - Derivation
   * - ``ld_valid``, ``ld_data``
     - load port register, north edge above the tile, about 100 µm
     - 300
     -
     - 100 + 80 wire, 120 to spare
   * - ``ld_ready``
     - pin ``ld_ready``, about 50 µm, and the port register's enable
     -
     - 500
     - the pin's 400 plus 100 for the strip
   * - ``st_*`` out, ``st_ready`` in
     - store port buffer, about 100 µm
     - 300
     - 300
     - 80 wire, 60 buffer write, 30 setup
   * - ``idle`` out
     - the column's idle register, about 100 µm
     -
     - 300
     - as the store port
   * - ``vrf_rd_*`` in, ``vrf_wr_*`` and ``vrf_rd_ready`` out
     - pins below the tile, through two rows of port buffers
     - 455
     - 455
     - the pins' 355 plus 100
   * - ``op_valid``, ``op_desc``, ``op_joined`` in, ``op_credit`` out
     - dispatcher, up to 680 µm west (tile 4 at position 7)
     - 550
     - 550
     - 100 + 401 wire at the M7 rate; credit logic 150 on the way back (see Distances)
   * - ``rst_n``, ``tile_index``
     - a reset register for each tile; constants
     - 300
     -
     -
   * - ``frag_out_*`` out, ``frag_out_ready`` in
     - the bank over the receiving tile's ``frag_in`` end, at most 170 µm from
       the pin
     - 250
     - 250
     - 133 wire, 60 merge-line write, 30 setup, 27 margin; the ready: flop
       100, 133 wire, 17 margin
   * - ``frag_in_*`` in, ``frag_in_ready`` out
     - the bank over the tile's own ``frag_in`` end, at most 55 µm from the pin
     - 250
     - 250
     - merge-line flop 100, 43 wire, 107 margin
   * - ``scan_in``, ``scan_out``
     - the next tile of the chain, up to two positions away, or a lockup latch
     - 40%
     - 40%
     - of the tile clock
   * - ``scan_en``
     - scan enable register of the tile's phase, up to about 225 µm away
       (phase 0's register at the west pins to tile 1)
     - 60%
     -
     - set when the pin drove the tiles directly (the pin's 40% and about
       550 ps of wire); the register launches on the tile's own phase and
       takes about 280 ps

The test-mode budgets keep the same picosecond values, since a path between two phases one core period apart has no more time than in functional use.
Every minimum delay is 0, which leaves the hold of every input to the tile.
The operation broadcast is the tightest budget: at 0.8 ps/µm on M4 and M5 it would take about 640 ps to reach tile 4 at the east end of the row, so it must run on M6 or M7 or gain a register stage on the way.

Exceptions
----------

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Exception
     - Modes
     - Reason
   * - ``set_case_analysis`` on ``test_mode``
     - all
     - selects ``clk`` and ``reg_clk`` (0) or the scan phases (1) at every clock mux
   * - ``set_case_analysis`` on ``scan_en``
     - ``func``, ``mbist``
     - the chip ties it low in functional use
   * - ``set_case_analysis`` on the four phase scan enable registers (``QN``)
     - ``func``, ``mbist``, ``shift``, ``capture``
     - times the chains in ``shift`` alone; the pin and the boundary register stay free in the test modes, so the paths into the phase registers are timed, and ``scan_enable`` leaves the phase registers free, so their fan-out is timed
   * - ``set_case_analysis`` on the BIST select and each bank's ``march_select`` (``QN``)
     - ``func``, ``mbist``
     - connects the staging macros to the banks (0) or the March engine (1)
   * - ``set_sense -stop_propagation`` of phases 2 and 3 at ``u_invert_0/Y`` and ``u_invert_1/Y``
     - test modes
     - those inverters make phases 0 and 1 from the same flop outputs
   * - ``set_max_delay -ignore_clock_latency 888.8`` and ``set_false_path -hold`` from ``rst_n``
     - all
     - asserted asynchronously, released through the reset synchronizers
   * - ``set_max_delay -ignore_clock_latency 888.8`` and ``set_false_path -hold`` from ``reg_clk`` to the first stages of the synchronizers in ``u_control``
     - ``func``, ``mbist``
     - the BIST start and clear requests and the snapshot request are levels, each held until acknowledged
   * - ``set_max_delay -ignore_clock_latency 888.8`` and ``set_false_path -hold`` from ``clk`` to the first stages of the synchronizers in ``u_register_port``
     - ``func``, ``mbist``
     - acknowledge levels, each held until the next request
   * - ``set_max_delay -ignore_clock_latency 888.8`` and ``set_false_path -hold`` from the held status registers in ``u_control`` to ``reg_clk``
     - ``func``, ``mbist``
     - the held bits change only with the snapshot acknowledge and are read two ``reg_clk`` edges after it passes its synchronizer, and the bound makes them settle no later than the acknowledge
   * - ``set_multicycle_path -setup 4 -hold 3`` from ``scan_en`` and from the four phase scan enable registers
     - ``flow``
     - the scan enable changes only between shift and capture, and in the test modes the pin and each phase register have a whole phase period to their loads
   * - ``set_max_delay -ignore_clock_latency 3,555.2`` and ``set_false_path -hold`` from the phase scan enable registers to ``reg_clk``
     - ``flow``
     - the register port's flops take phase 2's enable, which changes only in the test modes, where they run on phase 2 too and ``scan_enable`` times both checks
   * - ``set_false_path`` to the scan inputs of flops, tiles and lockup latches, from ``scan_in`` and to ``scan_out``
     - ``func``, ``mbist``, ``capture``
     - with ``scan_en`` held low every scan flop takes its D pin, so the chain hops carry no data that is captured; in ``func`` and ``mbist`` the cuts name the scan inputs that flops of one clock reach, with ``-to`` alone, since an exception from a clock that lists thousands of pins makes every query of that clock's arrival slow
   * - ``set_max_delay -ignore_clock_latency 888.8`` and ``set_false_path -hold`` on the chain hops between the register port's segment and the core
     - ``func``, ``mbist``
     - the register port's flops lie among core flops in the chains and run on ``reg_clk`` in these modes; the hops carry no data, and the bound keeps the crossings timed
   * - ``set_false_path`` to the D pins of the top's scan flops, the tiles' functional inputs, the staging macros' inputs, the clock gate enables and the functional outputs
     - ``shift``
     - with ``scan_en`` held high every scan flop takes its SI pin and every clock gate passes its clock, no chain passes through a macro, and the chip ignores the functional outputs in test mode
   * - ``set_false_path`` between ``clk`` and the four scan phases
     - test modes
     - ``clk`` then clocks only the divider and the ``rst_n`` synchronizers; ``rst_n`` must stay high in test mode, and the phases launch no data into the divider

Each cut inside one phase rests on the scan flop's function: its next state is SI while SE is high and D while SE is low (the cell's Liberty function). The scan stage drives every SE pin and every clock gate's test enable from the scan enable register of its phase (from ``scan_en`` in the tile), which the SDC holds at the mode's value, and the scan shift simulation of the final netlists flushes every chain through them.
The cuts inside ``clk`` are proved on the final netlists by ``make scan_cuts``. For every pin that such a cut names, the check shows from the cell's Liberty function that the flop, clock gate or latch ignores the pin while the mode's case analysis holds ``scan_en``, and it follows tile inputs and lockup latches through the tile netlist to the flops they reach. It fails on any pin it cannot decide, and ``make scan_cuts_selftest`` shows it failing on a netlist with wrong cuts (``tests/cases/scan_cuts_bad.v``).
On top-route-6 and tile-route-9 it passes in all four modes: 14,682 scan inputs in ``func`` and ``mbist``, 14,754 in ``capture``, and in ``shift`` 14,498 flop D pins, 119 clock gate enables and 7,304 tile inputs, of which 24 are the tiles' supply pins and unloaded ``op_desc[7]`` pins and no timing endpoints.
Those databases were built before the close, and ``op_desc[7]`` now carries it into every tile, so these pins become loaded inputs that the check must decide on the next build of both levels, and the counts above will change.
No clock groups are used.
In the test modes the register port and the core logic run on scan phases of one clock, so the paths between them are timed as ordinary paths.


