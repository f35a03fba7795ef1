signoff-top-2
=============

This is the first sign-off run of the routed top that got past the logic checks, ``signoff run signoff/vtb_top.toml`` on top-route-3 with ``patience = 3``.
The first attempt (signoff-top-1, on top-route-2) ended when the machine ran out of memory, because the flat timing check ran beside it.

The run was stopped after 3 hours 10 minutes, before it reported timing or any layout check.
Its timing sessions in ``mbist`` ran for over 40 minutes each, two at a time, and ``func`` had not started, so the run would not have ended within the session.
What it reported:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, coverage, mutants
     - pass
   * - bench, gatesim
     - pass, 16 of 16 and 24 of 24
   * - structure
     - 15 constant ``reg_rdata`` outputs and 30 unread ``reg_wdata`` inputs not yet listed under ``[[allow]]``; the 128 lockup latches are allowed
   * - equiv
     - 64 tile ``scan_in`` pins differ, connected by the scan stage after synthesis
   * - crossings
     - pass but for its stale row in ``signoff/pending``, which is removed
   * - rtl
     - 20 outputs, 1,393 registers and 68 macro inputs unmatched

In rtl, the even tiles' ``rst_n`` pins and the outputs gated by them are unmatched:

.. code-block:: text

   unmatched macros u_tile_6/rst_n
   unmatched macros u_tile_4/rst_n
   unmatched outputs ld_ready[0]
   unmatched outputs vrf_wr_valid[0]

Both tiles of a pair share the phase clock of their north-port columns, so synthesis merged the two tile reset registers of each pair into the odd tile's register, and the check, which starts both designs from random states, finds no partner for the even one.
The plan places a reset register beside each tile, so the registers are now kept apart in the RTL, and a synthesis of that RTL (``make top-synth``) holds eight of them.
The top has not been placed or routed on it.
The dispatcher's slot and credit registers (``u_dispatcher.g_slot``, ``credit``, ``done_count``) are unmatched too, and that cause is not analysed yet.

Not run: timing in every mode, placement, macros, grid, routing, power and IR, DRC, LVS, clocks and electrical of the routed top.
A second run with only the layout checks was started after this one and had not ended when this record was written.
