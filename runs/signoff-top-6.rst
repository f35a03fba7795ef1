signoff-top-6
=============

This is the sign-off of top-route-6, the top on the frozen RTL and the views of tile-route-9, run by groups, each with ``signoff run`` into a folder of its own.
Timing was run on three copies of ``signoff/vtb_top.toml`` that differ only in their modes (``func``; ``mbist``; ``shift`` and ``capture``), side by side with ``--only timing -j 4``.
Every other group ran on the committed configuration: layout, logic, gatesim, power and ir, and the function and project checks.
The copies are not part of the repository and signed off nothing.
The decks (drc and lvs) were started and stopped by the kernel for memory (see below).

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Group
     - Result
     - Checks
   * - timing, ``func``
     - fail
     - corners, parasitics and exceptions pass; slack, clocks and electrical fail; sdc and constrained fail only on items that the one-mode copy causes (see below); 12,743 s
   * - timing, ``mbist``
     - fail
     - as ``func``, the same paths; 12,822 s
   * - timing, ``shift`` and ``capture``
     - fail
     - corners, parasitics, exceptions and constrained pass; slack, clocks and electrical fail; sdc fails only on the unmatched limits of the absent modes; 6,913 s
   * - layout
     - open
     - placement, macros, grid and power (359.2 mW) pass; routing open (37 rule items, 11,430 router markers in the run's figures, no open net of 72,757)
   * - power and ir
     - open
     - drop 2.23% on VDD (at most 1.9%), 15.6 mV at bank 0's staging macro; VSS 1.87% passes
   * - logic
     - open
     - size, structure and crossings pass; equiv open on the 64 tile ``scan_in`` pins (the tool row); rtl open on 565 of 14,401 registers and 71 macro inputs
   * - gatesim
     - pass
     - 24 of 24 runs on the synthesized and the final netlists
   * - function and project
     - open
     - lock, design, bench (16 of 16), coverage (99.92% of lines, 99.47% of branches), mutants (93.3%, 90.0% in control) and goals (256 B/cycle each way, load latency 8 cycles) pass; levels open on signoff-tile-5; record open (no run with ``--record``)
   * - decks
     - not judged
     - the run's own process grew to 39 GB and the kernel stopped it 28 minutes in, beside two 2 GB timing sessions and a power run
   * - shift workload
     - pass
     - ``make signoff-top-shift``: power 322.3 mW, drop 1.36% VDD and 1.14% VSS

Timing
------

.. code-block:: text

   mode     corner  setup ps   hold ps
   func     SS        -296.0     -67.9
   func     TT         -89.9     -68.3
   func     FF          19.1     -65.7
   mbist    SS        -296.0     -67.9
   shift    SS        -411.8    -267.5
   shift    FF           6.7    -136.1
   capture  SS        -411.8     -70.4
   capture  FF           6.7     -56.5

The worst paths of every mode and corner are in ``runs/paths/vtb_top.txt`` (``make worst-paths``).

- ``func`` and ``mbist`` setup at SS: −296.0 ps inside the wrap register, from its head's valid bit beside bank 0 to its ready beside tile 0, five buffers across the strip (2,142 of 22,566 endpoints, TNS −144 ns in ``func``). The flow's own extraction gave the same figure (top-route-6).
- Output setup at SS: −49.1 ps on 26 ``st_data`` outputs from the north ports' read select.
- Hold in every mode at every corner: −65.7 to −68.3 ps on the data inputs (``op_desc`` into the dispatcher, ``ld_data`` into the north ports), 1,626 endpoints at SS and 3,634 at FF in ``func``.
- ``shift``: setup −411.8 ps from the BIST select into bank 6's staging macro (160 endpoints), whose clock runs ahead of its bank's registers; hold −267.5 ps on 2,235 chain hops between the north ports of columns 7 and 6. Column 7's ``store_done`` is clocked straight from ``clone_1__46542_``, a copy that timing repair made of a gate in the phase clock's path, about 580 ps ahead of the tree that clocks its neighbours.
- ``capture``: setup as ``shift`` (603 endpoints); hold −70.4 ps from ``vrf_rd_valid`` into tile 1.
- clocks: ``clk`` reaches 551 of 7,509 port registers off the mean by up to 116.3 ps (at most 44.4), worst at the north ports' reset synchronizers; 79 clock pins in bank 5 reach 193 ps of slew at TT (at most 60); in the test modes, ``store_done`` of column 7 on ``scan_clk_3`` stands 480 ps off its phase's mean.
- electrical: 266 pins over the 0.32 ns slew limit at SS, worst 3.666 ns at the input of a clone of a shared clock gate; ``scan_clk_out`` meets logic with no buffer.

The ``func`` and ``mbist`` copies fail sdc on "tighter limits bind nothing" (the limits of the modes that each copy leaves out) and constrained on the scan inputs being cut and ``scan_en`` being held in every mode of the copy.
The copy with ``shift`` and ``capture`` passes constrained and fails sdc only on the unmatched limits of ``func`` and ``mbist``.
A run of the whole configuration, which would judge sdc and constrained across all four modes, was not made: timing alone took three and a half hours a mode.

Flat timing
-----------

``make flat_timing`` on the final netlists and SPEF of both levels (each tile's SPEF read by instance), two sessions at a time:

.. code-block:: text

   mode     corner  setup WNS    setup TNS   hold WNS     hold TNS unannotated  clocks    verdict
   func     slow       -309.4    -974150.6      -61.7     -12029.1           0  propagated FAIL
   mbist    slow       -309.4    -999871.1      -61.7     -11811.3           0  propagated FAIL
   shift    slow       -411.8    -138817.5      -78.0       -299.2           0  propagated FAIL
   capture  slow       -411.8    -527832.9      -68.1      -4941.9           0  propagated FAIL
   func     fast         -8.2         -8.2      -60.6     -65959.1           0  propagated FAIL
   mbist    fast         -8.2         -8.2      -60.6     -64495.1           0  propagated FAIL
   shift    fast          6.7          0.0      -35.0       -121.8           0  propagated FAIL
   capture  fast          6.7          0.0      -56.5     -13074.0           0  propagated FAIL

Slack and TNS in ps. Every driver with a load has parasitics in every session; the 13,215 without are the open outputs of the clock tree's dummy loads and 30 unread ``reg_wdata`` inputs.
The sessions took 806 to 2,014 s each and up to 22 GB.

Flat timing reads the tiles' own netlists and parasitics in place of their timing views.
It finds paths that the views hide: ``st_ready[7]`` into column 7's ``store_done`` misses by −309.4 ps at SS (the view-based run gives −89.9 ps at TT for it), and the dispatcher's ``tile_op_desc`` into tile 7's operation queue by −279.8 ps.
In ``shift`` it gives a hold of −78.0 ps (``vrf_rd_valid`` into tile 1), where sign-off gives −267.5 ps on the chain hops from column 7's ``store_done``; the cause of that difference was not found.

Drop
----

The feed points were first those of an earlier outline, and the ir check stopped with "lies on no wire".
They are now written from the grid by the build (``signoff/vtb_top.bumps.toml``), and the figures above are from the rewritten points.
The staging macros carry most of the power (326.6 of 359.2 mW, from their Liberty and an estimate) and set the drop, which is an estimate for that reason.

Not run
-------

- drc and lvs (see above). A decks run alone on the machine was started after these groups; its result is not part of this record.
- A run of the whole configuration in one folder; the groups above together cover every check but the decks.
