signoff-top-7
=============

This is the sign-off of top-route-10, the top of the mended RTL on the final views of tile-route-13, run by groups, each with ``signoff run`` into a folder of its own, beside one another on the machine.

* Layout, logic and the project checks: ``signoff run signoff/vtb_top.toml --only lock,design,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,gatesim,rebuilt,levels,goals,faults,record -j 4``, on the committed configuration.
* Timing: ``--only timing`` on two copies of ``signoff/vtb_top.toml`` that differ only in their modes, one with ``func`` alone (``-j 6``) and one with ``shift``, ``capture`` and ``scan_enable`` (``-j 3``). The copies are not part of the repository and signed off nothing. A third copy with ``mbist`` alone was run later with ``--only corners,parasitics,slack,electrical -j 3``.
* Bench, coverage and mutants: ``signoff run signoff/vtb_top.toml --only lock,design,bench,coverage,mutants -j 2`` on the RTL of top-route-10 (9739f28), run while the layout was built.

The decks (drc and lvs) were not run: alone they held about 44 GB and swap in signoff-top-6, and did not fit beside the timing runs.
The clocks, sdc, constrained and exceptions audits of the two timing copies had not finished when this record was written, so they have no result here.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Group
     - Result
     - Checks
   * - timing, ``func``
     - fail
     - corners and parasitics pass; slack and electrical fail with the figures below (229 s)
   * - timing, ``mbist``
     - fail
     - corners and parasitics pass; slack and electrical fail on the paths and figures of ``func`` (231 s)
   * - timing, ``shift``, ``capture`` and ``scan_enable``
     - fail
     - corners and parasitics pass; slack and electrical fail with the figures below (544 s)
   * - layout and logic
     - open
     - lock, size, design, structure (7 of 7), crossings, placement, grid, macros, power (342.7 mW) and gatesim (24 of 24) pass; equiv, rtl, routing, ir and levels are open, and record too (no run with ``--record``); goals stopped with an error, because the bench that measures its figures ran in the function group (1,071 s in all)
   * - function
     - pass
     - lock, design, bench (16 of 16), coverage and mutants pass (1,828 s); the survivors are those that the verification plan lists

Timing
------

.. code-block:: text

   mode         corner  setup ps   hold ps   endpoints missing setup / hold
   func         SS       -397.5    -141.8    3,580 / 1,721 of 23,437
   func         TT       -132.6    -158.7      127 / 2,884
   func         FF         met     -167.4        0 / 4,634
   shift        SS         met      -83.5        0 /   214 of 16,291
   shift        TT         met      -86.4        0 /   365
   shift        FF         met      -95.6        0 / 1,551
   capture      SS       -335.7     -91.0    1,194 /   242 of 23,414
   capture      TT       -132.5     -71.9       10 /   521
   capture      FF        -16.9     -96.2        1 / 1,248
   scan_enable  SS       -335.7       met    1,194 of 54,556 / 0
   scan_enable  TT, FF     met        met
   mbist        SS       -397.5    -141.8    3,577 / 1,721 of 23,477
   mbist        TT       -132.6    -158.7      127 / 2,881
   mbist        FF         met     -167.4        0 / 4,605

Output setup misses by 181.6 ps at SS in ``func`` (``ld_start``, 34 outputs) and by 37.3 ps in ``capture`` and ``scan_enable`` (25 ``st_data`` outputs).

The ``func`` setup misses at SS fall in these groups (failing endpoints by register group, from the run's own endpoint table):

.. list-table::
   :header-rows: 1

   * - Group
     - Worst
     - Endpoints
   * - The wrap register, from tile 0's ``frag_out`` at the west end
     - −397.5 ps
     - about 580
   * - The dispatcher's issue decision: the queue's overlap bits, the head, second, decode and incoming clock gates, the slot count and credits, from ``slot_count``, ``head_store`` and ``head_break``
     - −313.6 ps
     - about 70
   * - The broadcast to the tiles' ``op_desc`` pins
     - −232.2 ps
     - 184
   * - The staging banks' merge lines, from the tiles' ``frag_out_valid``
     - −223.4 ps
     - about 1,900
   * - ``ld_start``, now a few gates after the issue registers
     - −181.6 ps
     - 1

The wrap register is the link that the plan's folded tile order removes (plan, Wrap path); the tiles here stand in index order.
The hold misses of ``func`` at FF are mostly input ports: ``vrf_rd_data`` into the tiles (1,745 endpoints, −55.2 ps), ``ld_data`` into the north ports (1,276, −49.0 ps), ``vrf_rd_mask`` and ``op_desc``.
The flow repaired hold with both corners in one session, in which the fast corner takes the slow clock latency up to the divider and the flow's figures differ from these.

The test pins meet their timing against ``scan_clk_out``: no miss of ``shift``, ``capture`` or ``scan_enable`` starts or ends at ``scan_en``, ``scan_in`` or ``scan_out``, and ``scan_enable`` meets hold at every corner.
The ``shift`` hold misses are chain hops (north port beats into the register port's read data, bank 0's merge line into its bypass select).

Slew is over 0.32 ns on 259 pins at SS, 86 at TT and 108 at FF in every mode, worst 0.4369 ns at the input of ``output4520`` (an output buffer) and 0.3852 ns at bank 4's merge-line data.

Logic
-----

* equiv: 5 of 6 items pass; the 64 tile ``scan_in`` pins that the scan stage rewires differ, as on every earlier top (the tool row in ``signoff/pending``, tried again here with signoff 1.6d as configured).
* rtl: 4 of 6 items pass; besides the same 64 pins, the next states of ``u_dispatcher.queue_blocked[19]`` and ``queue_blocked[31]`` are undecided.
* structure passes 7 of 7 in the final netlist of the second build (the first build's netlist had two drivers on ``scan_clk_out``; see top-route-10).

Layout
------

* routing: 4 of 12 items pass. Six route passes left 9 router markers in 8 rule items, all where tile 1 meets bank 1 (x 95.9 to 96.5 µm): three M4 shorts against bank 1's staging macro, M3, M4 and M6 spacing, an M6 end-of-line rule and a V5 cut spacing.
* ir: static drop 2.2301% on VDD against 1.9%, 15.6 mV at bank 0's staging macro, as in signoff-top-6; VSS passes. The macros' 307.3 mW (the tiles at signoff-tile-11's 29.74 mW each, the staging macros at their estimate) make it an estimate.
* power: 342.7 mW, of which the top's own cells take 35.3 mW.
* levels: the tile's whole run, signoff-tile-11, is OPEN.
