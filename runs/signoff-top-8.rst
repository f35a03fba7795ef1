signoff-top-8
=============

This is the first whole sign-off run of top-route-10, the top of the mended RTL on the final views of tile-route-13, ``signoff run signoff/vtb_top.toml -j 12 --record --out build/signoff/top-8``, at commit 6170a28, on the committed configuration.
It ran beside signoff-tile-12 and, later, beside the project's checks and a local CI run.

.. code-block:: text

   SIGNOFF FAIL vtb_top (not signed off): 19 passed; failed: drc, record;
     open: equiv, rtl, routing, ir, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults
   FAIL  drc          fail pending/*: nothing fails under the pending row vtb_top:drc: remove the row
   FAIL  record       fail pending/*: nothing fails under the pending row vtb_top:record: remove the row
                      note: 16 figures were written to runs/signoff.csv, not compared
   OPEN  levels       fail vtb_tile: build/signoff/tile-11/report.json says OPEN, but changed since:
                      rtl/vtb_load_ingress.sv, rtl/vtb_tile.sv

Two checks fail only on pending rows that nothing fails under any more: drc, whose markers all lie in rules that stock blocks break too, and record, which this run wrote.
Both rows are now removed.
Every other check that does not pass is open on its row in ``signoff/pending``, with the figures below.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Group
     - Result
     - Checks
   * - project and function
     - pass
     - lock, design, bench (16 of 16), coverage (99.61% of lines, 99.18% of branches), mutants (93.3%, 90.0% in control), gatesim (24 of 24) and goals pass
   * - logic
     - open
     - size, structure (7 of 7) and crossings (12 of 12) pass; equiv (5 of 6) and rtl (4 of 6) are open on the 64 tile ``scan_in`` pins, rtl also on two undecided overlap bits, as in signoff-top-7
   * - layout
     - open
     - placement, macros, grid and power (342.7 mW) pass; routing 4 of 12, ir 1 of 2
   * - decks
     - open
     - drc finds no marker in a rule that stock blocks do not break, on 370 of the die's 1,846 windows (350,403 markers lie in 19 rules that stock blocks break too); lvs 6 of 7, with one short
   * - timing
     - open
     - corners and parasitics pass; slack (89 of 120) and electrical (16 of 31) are open; sdc (48 of 48), constrained (40 of 40) and exceptions (3 of 3) pass; clocks is open (44 of 55); 15,493 s in all, most of it in the five single-threaded audits

Timing
------

The slack and slew figures equal signoff-top-7's, which timed the same database by configuration copies.

.. code-block:: text

   mode         corner  setup ps   hold ps   endpoints missing setup / hold
   func         SS       -397.5    -141.8    3,580 / 1,721 of 23,437
   func         TT       -132.6    -158.7      127 / 2,884
   func         FF         met     -167.4        0 / 4,634
   mbist        SS       -397.5    -141.8    3,577 / 1,721 of 23,477
   mbist        TT       -132.6    -158.7      127 / 2,881
   mbist        FF         met     -167.4        0 / 4,605
   shift        SS      +156.3      -83.5        0 /   214 of 16,291
   shift        TT      +373.6      -86.4        0 /   365
   shift        FF      +493.5      -95.6        0 / 1,551
   capture      SS       -335.6     -91.0    1,194 /   242 of 23,414
   capture      TT       -132.5     -71.9       10 /   521
   capture      FF        -16.9     -96.2        1 / 1,248
   scan_enable  SS       -335.6     -91.0    1,194 /   463 of 54,556
   scan_enable  TT       -132.5     -86.4       10 /   888
   scan_enable  FF        -16.9     -96.2        1 / 2,787

Slew is over 0.32 ns on 259 pins at SS, 86 at TT and 108 at FF in every mode, worst 0.4369 ns at the input of ``output4520``.

Output setup misses by 181.6 ps at SS in ``func`` and ``mbist`` (``ld_start``, 34 outputs) and by 37.3 ps in ``capture`` and ``scan_enable`` (25 ``st_data`` outputs).
The ``func`` setup misses are those that signoff-top-7 sorted by group: the wrap register across the strip, the dispatcher's issue decision (−313.6 ps), the broadcast to the tiles (−232.2 ps), the banks behind ``frag_out_valid`` (−223.4 ps) and ``ld_start``.
The hold misses of ``func`` are mostly at the inputs ``vrf_rd_data``, ``ld_data`` and ``st_ready``.
``scan_enable`` frees ``scan_en`` and the phase registers, so it holds the chain hops of ``shift`` and the input paths of ``capture`` together, and misses hold on both; signoff-top-7, which timed it in a configuration copy, gave it met.
No miss of ``shift``, ``capture`` or ``scan_enable`` starts or ends at a test pin.

Clocks
------

The top's clocks, sdc, constrained and exceptions audits reached a result on top-route-10 for the first time.
sdc, constrained and exceptions pass.
The exceptions audit names the multicycle and false paths inside ``clk`` that it cannot prove itself (the scan cuts of ``flow/sdc/vtb_top.sdc``), which ``make scan_cuts`` proves on the final netlists.
clocks is open on two items:

* Port skew. ``clk`` reaches the port registers up to 159.5 ps from their mean at SS, against 44.4 ps (2,323 of 7,540 registers over at SS, 1,148 at TT and 796 at FF); the worst are column 3's north reset synchronizer, early, and column 6's ``tile_st_ready`` register, late.
* Clock slew. 91 clock pins reach up to 231.4 ps at TT, against 60 ps, the worst at the phase 2 scan enable register, in every mode.

Decks and routing
-----------------

The decks ran for the first time on top-route-10, inside the whole run and beside the timing audits, in 3,475 s; memory stayed within the machine.
DRC passes every rule that it judges.
LVS traces one short, ``frag_in_mask[254]`` to ``net20408`` on M6 at (95.940, 218.064) µm, where tile 1 meets bank 1; the ports, wells and every other net pass.
The short is one of the router's nine markers that the routing check lists, 4 of 12 items passing:

.. code-block:: text

   Short/M4                  3  bank 1's staging macro against net20045, net21190 and a third net, x 96.5 um
   Short/M6                  1  frag_in_mask[254] and net20408 at (95.940, 218.064)
   Lef58CutSpacingTable/V5   1  the same two nets
   Metal_Spacing/M4          1  _12319_ against tile 1 at (96.405, 199.596)
   Metal_Spacing/M6          1  g_bank[1].in_data[36] against tile 1 at (96.433, 200.400)
   Lef58SpacingEndOfLine/M6  1  the same
   Metal_Spacing/M3          1  VDD and net20403 at (645.298, 223.290)

Eight of the nine lie where tile 1's east edge meets bank 1's macro, and one M3 spacing marker lies beside a VDD strap above tile 6.

Drop and power
--------------

Static drop is 2.2301% on VDD against 1.9%, 15.6 mV at bank 0's staging macro, and VSS passes.
The run counts each tile at the 29.74 mW of its own run and the staging macros at their estimate, so the drop is an estimate.

Flat timing
-----------

``make flat_timing CHECKS_CORES=1`` on the final netlists and SPEF of tile-route-13 and top-route-10 (each tile's SPEF read by instance), one session at a time after the run, 11 to 25 minutes a session:

.. code-block:: text

   mode         corner  setup WNS    setup TNS   hold WNS     hold TNS  verdict
   func         slow       -381.0   -1800097.5     -127.4     -42495.6  FAIL
   mbist        slow       -381.0   -1799893.1     -127.4     -42495.6  FAIL
   shift        slow       -391.5   -1039308.4      -83.5      -7343.5  FAIL
   capture      slow       -391.5   -1116278.3      -77.6      -1817.9  FAIL
   scan_enable  slow       -391.5   -1116278.3      -83.5      -7822.7  FAIL
   func         fast        -13.3        -13.3     -156.8    -133846.9  FAIL
   mbist        fast        -13.3        -13.3     -156.8    -133649.3  FAIL
   shift        fast        126.6          0.0      -95.6     -42466.2  FAIL
   capture      fast        -50.8        -50.8      -96.2     -27976.5  FAIL
   scan_enable  fast        -50.8        -50.8      -96.2     -44570.4  FAIL

Slack and TNS in ps. Every driver with a load has parasitics in every session.
The worst ``func`` setup path runs from the dispatcher's ``broadcast_shape`` into tile 7's operation queue, and the worst in the test modes from the wrap register into tile 7's aligner, both paths that the tile views time only to the tile's pins.
The worst hold paths are those of sign-off: ``st_ready[6]`` into column 6's port register, the chain hops of ``shift`` and the input paths of ``capture``.

Later RTL
---------

The one-set admission change after this run (6ad023c) alters the tiles only when they are built with one buffer set.
``signoff run signoff/vtb_top.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/top-8-rtl`` on that RTL passes all five, and the tile's rtl check on it against tile-route-13's final netlist passes (signoff-tile-12).
