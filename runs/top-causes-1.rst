top-causes-1
============

This record traces the timing items that signoff-top-6 left open on the routed top of top-route-6 to their causes.
The database (``build/vtb_top/final.odb`` with the flow's ``final.spef`` and the tile views of tile-route-9) was opened in OpenROAD one corner and one mode a session, with the committed SDC.
The sequential Liberty was read through the copy without the clock gates' ENA/SE condition, as ``scripts/flat_timing.tcl`` reads it, so that registers behind clock gates are timed in ``shift``.
Every session gave sign-off's worst figures (``func`` SS −296.0 and −67.9 ps, TT −89.9 and −68.3 ps, FF +19.1 and −65.7 ps, ``shift`` SS −411.8 and −267.5 ps, ``capture`` SS −411.8 and −70.4 ps).
The gains below come from the routed stage delays or from edits in memory on the placement estimate. Nothing was routed again or signed off, so each gain is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 18 14 34 34

   * - Item
     - Figure
     - Cause
     - Change for the next top build
   * - ``shift`` setup into bank 6's staging macro
     - −411.8 ps, 160 pins
     - ``u_bist.select`` at (153.4, 230.7) µm runs east to an inverter at x = 375, back west to an AND2 at x = 151 and east again to the macro at x = 524 (437.7 ps), behind six hold buffers on its trunk (205.6 ps) that the clock-tree stage added in the flow mode
     - place the select's first inverter and AND2 beside it before the tree, and pad hold only on the branches to banks 3 and 4, whose macros share its phase; about +190 ps by the routed delays
   * - ``shift`` hold on chain hops
     - −267.5 ps, 2,235 endpoints
     - ``clock_tree_synthesis`` cloned pair 3's clock mux (``clone_1__46542_``) and the shared clock gate (``clone_1__46538_``) in the tree stage, and column 7's ``store_done`` hangs straight off the clone; 1,981 of the endpoints are captured behind clock gates, which the hold stages never saw, because they read the platform's Liberty
     - set the four pair muxes and the shared gate FIRM before the tree (the tree builder does not clone a fixed cell), and read the stripped Liberty in ``flow/top_hold.tcl``; the rest then needs about 2,960 ``BUFx2`` at SS, above the stage's 3% cap
   * - ``func`` and ``mbist`` setup in the wrap register
     - −296.0 ps
     - ``out_valid`` at x = 621 µm and ``in_ready`` at x = 53 µm, where the RTL clocks it from pair 0 beside tile 0; one net crosses 568 µm through five buffers (518.2 ps), on clock branches that share only the root (75.1 ps of skew and 140 ps of derate)
     - rebuffering with ``BUFx12f`` every 90 µm gained 81 ps on the estimate, and clocking ``in_ready`` later is capped by the +151.4 ps of its own output path; together about −64 ps, so the path is not closed without an RTL change or a tree with less insertion below the pair muxes
   * - Input hold
     - −65.7 to −68.3 ps, 3,634 endpoints at FF
     - ``-min 0`` at the mean arrival against the capturing register's late arrival, with no common path credited (86 ps on average at FF), and the gate delay chains in ``flow/top_cts.tcl`` aim the port registers' gates at the 98th percentile; ``func`` hold was repaired once, in the tree stage, and stopped at 3,111 buffers (RSZ-0060)
     - aim the port gates at the mean, then repair ``func`` hold on global-route parasitics with ``HB4xp67`` (about 3,500 cells); 63 of the 66 ``op_desc`` endpoints have only 35 to 50 ps of setup at SS and cannot take a delay cell
   * - Output setup on ``st_data``
     - −49.1 ps
     - column 4's ``read_select[0]`` is clocked 65.5 ps after its twin
     - move its clock pin to the twin's leaf after the leaf balance; about +16 ps
   * - Port register skew, clock slew, slew
     - 551 registers, 79 pins, 266 pins
     - columns 2 and 5 and the reset synchronizers' ``clk_regs`` tree; routed wires carry 0.247 fF/µm against the estimate's 0.173; 58 of the slew pins are ``test_mode`` and phase gating nets, which ``repair_design`` skips while ``test_mode`` is under case analysis
     - lift the case analysis on ``test_mode`` around ``repair_design``, repair with a slew margin, and balance the port leaves again on global-route parasitics

Fixing the wrap register alone moves ``func`` little, because the next paths at SS are nearly as long: ``u_dispatcher.slot_read[1]`` to the slot gates (−291.4 ps, 328 endpoints), ``banks_empty`` (−289.0 ps), ``st_ready[7]`` into column 7's ``store_done`` (−283.9 ps) and tile 0's fragment outputs into the wrap register's head entry (−268.9 ps, 524 endpoints).

Not run: ``shift`` and ``capture`` at FF, ``mbist`` on its own, sign-off's own extraction, and any routed or signed-off check of the changes.
