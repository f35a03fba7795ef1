##################
Integration notes
##################

``vtb_top`` is placed in the chip as one hard block for each vector core. It
contains eight ``vtb_tile`` partitions in a row along its south edge, and a
strip above them that holds the dispatcher, the north port columns, the eight
``fakeregfile_128x64`` staging macros and the scan clock divider. Memory ports
leave on the north edge above their tiles, register ports on the south edge
below them, and the operation, register and test ports on the west edge.
Signals are routed on M1 to M7. M8 and M9 carry the supply mesh over the whole
block and end in the bumps, so the chip can route nothing across the block
below the bump layer.

The block is not signed off, and the flow ends at placement. Most of the views
that you need for chip assembly are not written yet. Each such view is marked
below.

Outline and pins
================

The outline follows the synthesized tile. For the tile of run tile-place-1 the
block is 689.472 × 239.760 µm, with the tiles at y = 6.48 to 194.40 µm and the
strip above them. The Floorplan section of the plan derives these sizes, and
they change with each synthesis.

.. list-table::
   :header-rows: 1
   :widths: 14 52 12 10

   * - Edge
     - Pins
     - Count
     - Layer
   * - North
     - for each tile, over it: ``ld_valid``, ``ld_ready``, ``st_valid``,
       ``st_ready``, ``st_addr``, then ``ld_data``, ``st_data`` and
       ``st_mask`` byte by byte
     - 8 × 591
     - M5
   * - North
     - ``clk``, ``rst_n``, ``ld_start``, at the centre of the edge
       (x = 344.736 µm for tile-place-1)
     - 3
     - M5
   * - South
     - for each tile, under it: the register write and read slices, byte by
       byte
     - 8 × 585
     - M5
   * - West
     - operations, register port, ``test_mode``, ``scan_en``,
       ``scan_clk_out``, ``scan_in``, ``scan_out``, beside the strip
     - 186
     - M4

Slice t of every bus sits over or under tile t, in the tile's own byte order,
so you should place the cache ports and the register file ports in the same
order along the block. The block has 9,597 signal pins.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 18 26 14 42

   * - View
     - File
     - Target
     - State
   * - Netlist, synthesized
     - ``build/vtb_top/synth.v``
     - ``make top-synth``
     - Built. ``vtb_tile`` is a black box in it, and scan is not inserted.
   * - Netlist, final
     - none
     - none
     - Not written. The flow ends at placement.
   * - GDS
     - ``build/vtb_top/final.gds`` (the name that sign-off reads)
     - none
     - Not written. Nothing is routed.
   * - LEF abstract
     - none
     - none
     - Not written for ``vtb_top``.
   * - Liberty, slow, typical and fast
     - none
     - none
     - Not written for ``vtb_top``.
   * - SPEF
     - none
     - none
     - Not written. Nothing is routed.
   * - SDC, by mode
     - ``flow/sdc/vtb_top.sdc``
     - source file
     - Written. One file serves the five modes.
   * - Bump list
     - ``build/vtb_top/reports/bumps.csv``
     - ``make top-pdn``
     - Built with the power grid. See Power.
   * - IR reports
     - none
     - none
     - Not run at either level.

The tile's views show the intended form of the top's abstract and timing
views. ``make tile-abstract`` writes ``build/vtb_tile/vtb_tile.lef`` with
``write_abstract_lef -bloat_occupied_layers`` and ``build/vtb_tile/vtb_tile.lib``
with ``write_timing_model``, both from the placed tile with placement
parasitics. The tile's Liberty is the slow corner only (library
``vtb_tile_slow``). Its typical and fast views, which the top's sign-off
configuration names, are not written. The top flow reads the tile as these two
views and places it as a fixed block.

Constraints by mode
-------------------

The SDC reads the environment variable ``SIGNOFF_MODE`` and applies one mode.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - ``SIGNOFF_MODE``
     - ``test_mode``
     - ``scan_en``
     - Timed
   * - ``func`` or unset
     - 0
     - 0
     - ``clk`` and ``reg_clk``
   * - ``mbist``
     - 0
     - 0
     - as ``func``, with the BIST select held at 1
   * - ``shift``
     - 1
     - 1
     - ``scan_clk_0`` to ``scan_clk_3`` and the divider on ``clk``
   * - ``capture``
     - 1
     - 0
     - as ``shift``
   * - ``scan_enable``
     - 1
     - free
     - as ``shift`` and ``capture`` together, with every scan enable switching

``scan_enable`` is no operating mode but times the scan enables as they switch
between shift and capture. A sixth value, ``flow``, is for placement and
repair only, and any other value
stops the SDC with an error. Set the variable before you read the file, for
example ``SIGNOFF_MODE=shift``. The file sources ``/opt/signoff/sdc.tcl`` for
the procedure ``at_mean_arrival``, so your timing session must be able to read
that file. It also names pins inside the block (the divider, the BIST select
flop and its copy in each bank, the scan enable registers and the
synchronizers), so it applies to the block's own netlist. In every mode but
``scan_enable`` the outputs of the four scan enable registers are held at the
table's value of ``scan_en``, and the pin itself only in ``func`` and
``mbist``, so that its paths into the registers are timed in the test modes. At the
chip level you will time the block through its Liberty view and the port
budgets below.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 10 16 56

   * - Clock
     - Dir
     - Period (ps)
     - Use
   * - ``clk``
     - in
     - 888.8
     - Core clock (1.125 GHz) in every mode. In ``shift`` and ``capture`` it
       drives only the scan clock divider and the reset synchronizers of
       ``rst_n``, so it must run at full rate there too.
   * - ``reg_clk``
     - in
     - 10,000
     - Register port (100 MHz), asynchronous to ``clk``. It reaches no
       register in ``shift`` and ``capture``.
   * - ``scan_clk_out``
     - out
     - 3,555.2
     - Scan phase 0 in ``shift`` and ``capture``, low otherwise.

The four scan clocks are made inside the block by a Johnson counter on
``clk``, so the chip supplies no scan clock. Phase p rises one core period
after phase p − 1 and clocks tile pair p and a quarter of the top's
registers. ``scan_clk_out`` forwards phase 0, and the test pins are timed
against it. Its edge is delayed inside the block towards the arrival of phase 0 at
the registers that take ``scan_en``, as far as the hold of ``scan_out`` allows. The block's clock insertion delay is not known until its clock
tree is built, and its Liberty view will carry it.

The register port is a four-phase handshake on ``reg_clk``. ``reg_ack`` rises
on the third or fourth ``reg_clk`` edge after the first edge that samples
``reg_req`` high, and up to four edges later for the first transfer after
``reg_rst_n``, because every transfer takes a snapshot of the status on
``clk``. The ``clk`` side answers every access, an ID read included, so
``clk`` must run for any register transfer to complete. Your bus bridge must
wait for ``reg_ack`` rather than count cycles. The Register map section of
the Interface document gives the handshake.

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer on their own clock (``clk`` for ``rst_n``, and
``reg_clk`` or scan phase 2 for ``reg_rst_n``). The effect of each reset alone
is given in the Resets section of the Interface document. Note that the
tiles reset synchronously from a register in each north port column, so
``clk`` must run while ``rst_n`` is low. The SDC bounds the paths from
``rst_n`` to its synchronizers to one core period and has no hold check on them.
``reg_rst_n`` is timed with the other register port inputs.

The test pins are ``test_mode``, ``scan_en``, ``scan_in[15:0]``,
``scan_out[15:0]`` and ``scan_clk_out``. In functional use you must tie
``test_mode`` and ``scan_en`` low. While ``test_mode`` is high you must hold
``rst_n`` high, because the constraints of shift and capture take the outputs
of its synchronizers as constant. While ``test_mode`` is high the block holds
``op_ready``, ``ld_start``, ``ld_ready``, ``st_valid``, ``vrf_wr_valid`` and
``vrf_rd_ready`` low, so scan never starts a transfer with the cache or the
register file. Chain j runs from ``scan_in[j]`` to ``scan_out[j]`` through
segment j of every tile from tile 7 to tile 0, with the top's own segments at
the position of their phase. The plan's phase share estimate gives about
100,800 scan flops, or about 6,300 a chain. The top's registers with an
asynchronous reset cannot join the chains yet.

The block takes ``scan_en`` only at the rising edge of ``scan_clk_out``, in a
register beside the west pins, and retimes it into one register for each
phase. You can therefore change ``scan_en`` anywhere from the rising edge of
``scan_clk_out`` to 1,422.08 ps after it, whichever phase edges fall in that
window (phase 1 rises 888.8 ps and phase 2 1,777.6 ps after phase 0), and must
hold it until the next rising edge, as ``scan_in``. Every group sees the
change in the same scan cycle, two cycles of ``scan_clk_out`` after the one in
which you drive it, so the pattern generator must treat ``scan_en`` as a
pipelined scan enable of two stages on ``scan_clk_out``. The Test modes section
of the Interface document gives the rule cycle by cycle.

Power
=====

The block has two supply nets, ``VDD`` and ``VSS``. Its supply pins are the
M9 straps of its grid, which run in pairs of 2 µm straps 1 µm apart, one pair
every 6.25 µm, on M8 across and M9 up. The grid expects a bump array at
50 µm pitch centred on the block, with ``VDD`` where the sum of the row and
column numbers is even and ``VSS`` where it is odd. The array holds every row
and column whose 16 µm pad fits on the die, and each bump row and column has
an M8 or M9 pair centred under it.

For the current outline (703.296 × 254.880 µm) the array is 14 columns by 5
rows, 35 bumps of each net, with the first ``VDD`` bump at (26.648, 27.440) µm
from the lower left corner. ``make top-pdn`` writes the positions of the current outline to
``build/vtb_top/reports/bumps.csv``. You must place the block so that these
positions fall on the chip's bump array with the same net at each. If the
chip's array is offset from the block's, the grid must be rebuilt with the
offset, because the straps would otherwise miss the bumps. Run
``scripts/bump_sources.tcl`` again after every change of the outline or the
grid. It turns the bump list into the feed points of the IR analysis.

The static drop limit is 3% on each rail at 1.25 times the greater of full
streaming of eight-field byte records and scan shift with random fill. That is
2.4% at the workload's own power, which is what sign-off analyses, and it is
shared between the levels.

.. list-table::
   :header-rows: 1
   :widths: 50 14 14

   * - Share
     - Limit
     - At 0.7 V
   * - Top, from the bumps to the tile pins and the top's cells
     - 1.9%
     - 13.3 mV
   * - Tile, from its M6 pins to its cells
     - 0.5%
     - 3.5 mV

The budget starts at the bumps, so any drop in the package and the bumps
themselves is the chip's. The plan estimates 25 mW a tile and 60 mW for the
top, with 2.5 mW for each staging macro, which is 260 mW in all and about
14 mA a ``VDD`` bump. Both levels synthesized at about twice their planned
cell counts, so this is an estimate. Sign-off of top-route-6 (signoff-top-6)
measured 359.2 mW streaming: 257.1 mW in the eight tiles (32.14 mW each,
from the tile's own run signoff-tile-5), an estimated 69.4 mW in the eight
staging macros and 32.6 mW in the top's own cells.

Each staging macro counts 8.68 mW in that analysis, not the specification's
2.5 mW at full rate. Sign-off adds the 2.5 mW (``power.macro_mw`` in the
top's limits) to the power that the kit's ``fakeregfile_128x64`` Liberty
gives, and that Liberty charges 1.345 pJ on every edge of both macro clocks,
which is 6.05 mW at 1.125 GHz whether or not the macro is accessed, plus
0.13 mW of leakage. The block's IR figures therefore carry 49.4 mW more at
the staging macros than the specification gives, so they are pessimistic.
They are also estimates, because the macro's Liberty is a typical-only model.

Port timing at the boundary
===========================

Each budget is the part of the clock period that the chip uses outside the
block, counted from the mean clock arrival at the block's registers. An input
must reach its pin no later than its budget after that edge. An output is
valid at its pin early enough to leave the chip side its budget before the
next edge. Every minimum delay is
0. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives
10 fF, so a weaker driver or a larger load at the chip level is not covered.

.. list-table::
   :header-rows: 1
   :widths: 40 10 14 12 12

   * - Ports
     - Edge
     - Clock
     - Input (ps)
     - Output (ps)
   * - ``ld_valid``, ``ld_data`` in, ``ld_ready``, ``ld_start`` out
     - north
     - ``clk``
     - 400
     - 400
   * - ``st_ready`` in, ``st_valid``, ``st_data``, ``st_mask``, ``st_addr``
       out
     - north
     - ``clk``
     - 400
     - 400
   * - ``vrf_rd_valid``, ``vrf_rd_field``, ``vrf_rd_mask``, ``vrf_rd_data``
       in, ``vrf_wr_*`` and ``vrf_rd_ready`` out
     - south
     - ``clk``
     - 355
     - 355
   * - ``op_valid``, ``op_desc`` in, ``op_ready`` out
     - west
     - ``clk``
     - 445
     - 445
   * - ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr``,
       ``reg_wdata`` in, ``reg_ack``, ``reg_rdata`` out
     - west
     - ``reg_clk``
     - 5,000
     - 5,000
   * - ``test_mode``, ``scan_en``, ``scan_in`` in, ``scan_out`` and
       ``scan_clk_out`` out
     - west
     - ``clk``
     - 355.52
     - 355.52

In ``shift``, ``capture`` and ``scan_enable`` the memory, register and
operation ports keep their budgets and count from scan phase 0, the phase on
``scan_clk_out``. The
test pins count from the edge of ``scan_clk_out`` at its pin at 40% of the scan
period (1,422.08 ps), and the register port at the same 1,422.08 ps from scan
phase 2.
``scan_clk_out`` carries a generated clock there and has no output delay.
``rst_n`` has no budget (see Clocks and resets).

Tile ports
==========

The top connects to each ``vtb_tile`` through the ports below. Every port is
timed on the tile's ``clk``, which carries ``clk`` in ``func`` and ``mbist``
(888.8 ps) and the scan phase of the tile's pair in ``shift``, ``capture`` and
``scan_enable`` (3,555.2 ps). A budget is an input delay for an input and an
output delay for an output, as at the top, and each comes from the tile's SDC.
Every minimum delay is 0, every input is driven by ``BUFx4_ASAP7_75t_L`` and
every output drives 10 fF. The Port budgets of the tile section of the plan
derives each value from the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 8 12 46

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (ps)
     - Function
   * - ``clk``
     - in
     - 1
     -
     -
     - Tile clock from the pair's clock mux
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - 300
     - Synchronous reset, active low, from the register in the north port
       column
   * - ``tile_index``
     - in
     - 3
     - ``clk``
     - 300
     - Tile number t, tied in the top
   * - ``op_valid``
     - in
     - 1
     - ``clk``
     - 550
     - Operation broadcast from the dispatcher, one cycle an operation
   * - ``op_desc``
     - in
     - 64
     - ``clk``
     - 550
     - Descriptor of the broadcast operation
   * - ``op_joined``
     - in
     - 1
     - ``clk``
     - 550
     - The operation issued before this one had ``chain`` set
   * - ``op_credit``
     - out
     - 1
     - ``clk``
     - 550
     - One pulse for each operation queue entry freed
   * - ``idle``
     - out
     - 1
     - ``clk``
     - 300
     - The tile holds no operation, to the column's idle register. It falls on
       the edge that queues an operation and is low during reset.
   * - ``ld_valid``
     - in
     - 1
     - ``clk``
     - 300
     - Load beat from the column's port register, never refused
   * - ``ld_data``
     - in
     - 256
     - ``clk``
     - 300
     - Load beat data
   * - ``ld_ready``
     - out
     - 1
     - ``clk``
     - 500
     - Load admission, gated by the tile reset to pin ``ld_ready[t]``
   * - ``st_valid``
     - out
     - 1
     - ``clk``
     - 300
     - Store beat to the column's store buffer
   * - ``st_ready``
     - in
     - 1
     - ``clk``
     - 300
     - Store buffer has room (a register in the column)
   * - ``st_data``
     - out
     - 256
     - ``clk``
     - 300
     - Store beat data
   * - ``st_mask``
     - out
     - 32
     - ``clk``
     - 300
     - Store byte mask
   * - ``st_addr``
     - out
     - 43
     - ``clk``
     - 300
     - Beat address bits 47 to 5
   * - ``st_last``
     - out
     - 1
     - ``clk``
     - 300
     - Last beat of a store on this port, which completes the store
   * - ``vrf_wr_valid``
     - out
     - 1
     - ``clk``
     - 455
     - Register write strobe of slice t
   * - ``vrf_wr_field``
     - out
     - 3
     - ``clk``
     - 455
     - Field (register) index of the write
   * - ``vrf_wr_mask``
     - out
     - 32
     - ``clk``
     - 455
     - Byte write mask
   * - ``vrf_wr_data``
     - out
     - 256
     - ``clk``
     - 455
     - Register write data
   * - ``vrf_rd_valid``
     - in
     - 1
     - ``clk``
     - 455
     - Register read data of slice t is offered
   * - ``vrf_rd_ready``
     - out
     - 1
     - ``clk``
     - 455
     - Register read is taken
   * - ``vrf_rd_field``
     - in
     - 3
     - ``clk``
     - 455
     - Field index of the read data
   * - ``vrf_rd_mask``
     - in
     - 32
     - ``clk``
     - 455
     - Byte mask of active elements
   * - ``vrf_rd_data``
     - in
     - 256
     - ``clk``
     - 455
     - Register read data
   * - ``frag_out_valid``
     - out
     - 1
     - ``clk``
     - 250
     - Head fragment to staging bank t
   * - ``frag_out_ready``
     - in
     - 1
     - ``clk``
     - 250
     - Bank t takes the fragment
   * - ``frag_out_data``
     - out
     - 256
     - ``clk``
     - 250
     - Fragment as a full beat image
   * - ``frag_out_mask``
     - out
     - 32
     - ``clk``
     - 250
     - Fragment byte mask
   * - ``frag_in_valid``
     - in
     - 1
     - ``clk``
     - 250
     - Fragment from bank t + 1 (bank 0 for tile 7)
   * - ``frag_in_direct``
     - in
     - 1
     - ``clk``
     - 250
     - The east bank passes a new fragment straight to a merge line, so none waits in its macro
   * - ``frag_in_ready``
     - out
     - 1
     - ``clk``
     - 250
     - The tile takes the fragment
   * - ``frag_in_data``
     - in
     - 256
     - ``clk``
     - 250
     - Fragment as a full beat image
   * - ``frag_in_mask``
     - in
     - 32
     - ``clk``
     - 250
     - Fragment byte mask
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 60%
     - Scan enable and clock gate test enable, from the scan enable register
       of the tile's phase
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - 40%
     - Chain inputs, from the tile to the east, its lockup latch or a top
       segment
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - 40%
     - Chain outputs, to the next element of the chain (a lockup latch, a
       top segment, the tile to the west or the pin ``scan_out``)

The percentages are of the tile clock period. ``scan_en`` is held constant in
every sign-off mode but ``scan_enable``, where its 60% is 2,133.12 ps, and the
chain ends have 355.52 ps in ``func`` and 1,422.08 ps in ``shift``.

The tile has 1,864 pins. ``frag_out`` takes the west end of the north edge and
``frag_in`` the east end, the control pins (``rst_n``, ``tile_index``, the
operation broadcast, ``op_credit``, ``idle`` and the scan pins) follow
``frag_out``, the load and store slices fill the middle of the north edge with
``clk`` among them, and the register slices sit on the south edge.
