top-place-5
===========

This run places the top with a wrap register that has a register at each
end and with a copy of each bank's line select for every byte. It ran ``make
top-place NUM_CORES=4`` with ``-o`` on the four tile views (routed tile
views of tile-route-2). The run before it is the placement of the unchanged
RTL on the same views, reported with ``flow/report.tcl`` on a copy of its
``place.odb``.

Cause
-----

Run top-groute-3 named the worst paths in ``func`` at SS. The placement of
the unchanged RTL shows the same paths, with ideal clocks:

.. code-block:: none

   -486.1  u_wrap_register.out_valid (x = 375.8 um) to u_tile_0/frag_out_ready
   -211.0  u_wrap_register.out_valid to u_tile_7/frag_in_valid
    -57.4  g_bank[0].u_staging_bank.line_select[0] to u_tile_7/frag_in_data[229]

The ready to tile 0 was one OR gate over the register's own valid bit and
bank 0's ready, so it crossed the strip from bank 0. The register sat in the
middle of the strip, 270 um from bank 0, and its valid bit reached tile 7
through the bank's bypass. Each line select drove 288 AND-OR gates through a
buffer tree.

Change
------

The wrap register now keeps a credit count for ``frag_out_ready`` and two
entries beside bank 0 that load by their own state (see the plan, Wrap
path). The fragment still reaches tile 7 one cycle after tile 0 offers it.
A second stage would have cost tile 7's chained loads a cycle of latency,
above the limit. Each bank has a copy of its output select for each byte,
kept from merging in synthesis. The netlist holds 96 select flops a bank.

A first placement of this change gave ``frag_out_ready`` −239.0 ps, because
the ready register also fed the entry logic and was placed at x = 603.7 um.
A kept copy for the pin was then added, but synthesis merged the other
register into it (the netlist holds one ``in_ready`` and no ``ready``), and
the register stood at x = 530.5 um.

Results
-------

.. list-table:: Placement, ``func`` at SS, placement parasitics, ideal clocks
   :header-rows: 1

   * - Figure
     - Unchanged RTL
     - First try
     - top-place-5
   * - WNS (ps)
     - −486.1
     - −239.0
     - −329.4
   * - TNS (ns)
     - −51.5
     - −39.0
     - −40.4
   * - Failing endpoints
     - 1,663
     - 1,283
     - 1,215
   * - ``u_tile_0/frag_out_ready``
     - −486.1
     - −239.0
     - −145.0
   * - ``u_tile_7/frag_in_valid``
     - −211.0
     - −21.8
     - −66.9
   * - ``u_tile_7/frag_in_data``
     - −57.4
     - +4.5
     - +10.5
   * - Tile 0 to the wrap entries
     - +23.9
     - −16.8
     - −28.2
   * - Cells synthesized (top's own)
     - 35,683
     - 37,524
     - 37,706
   * - Flops synthesized
     - 13,662
     - 14,706
     - 14,706
   * - Cells placed
     - 49,878
     - 51,867
     - 52,018

The worst path of top-place-5 is ``u_reset_sync.reset_out_n`` to
``vrf_rd_ready[7]`` (−329.4 ps), which this change does not touch. The
bypass paths between neighbouring tiles (``u_tile_1/frag_out_valid`` to
``u_tile_0/frag_in_valid``, −165.2 ps, and ``frag_in_data``, −129.4 ps)
are unchanged.

The testbench gives 256 B/cycle for loads and stores at offsets 0, 5 and 31
and a load latency of 8 cycles.

Not run or not checked
----------------------

- ``frag_out_ready`` still misses. The pin copy needs a form that synthesis
  does not merge, and the placer must put it beside tile 0.
- No clock tree, routing or setup repair. Shift, capture and mbist were not
  timed.
- The phase-share table of the plan was not updated.
