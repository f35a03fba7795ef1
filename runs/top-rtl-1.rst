top-rtl-1
=========

This record settles the two registers that the rtl check of signoff-top-6 left undecided on top-route-6.
The check was run again on the same database, ``signoff run signoff/vtb_top.toml --only rtl`` with signoff 1.6d, and gave the same result with ``--seed`` 2 and 3:

.. code-block:: text

   OPEN  rtl          4 of 6 items passed, 108 s
         error registers: 2 of 15035 registers' next states are undecided, with differences elsewhere:
               u_dispatcher.g_slot[0].limit[13], u_dispatcher.g_slot[1].limit[13]
         fail macros: 64 of 8616 macro inputs differ from the RTL: u_tile_7/scan_in[0], ...

Cause
-----

A slot's limit is loaded from the head's limit when a store takes the slot, and from the merged limit when a joined store extends it.
The head's limit was a 16-bit register loaded with ``0 - length``, for a length of 1 to 2,048 bytes, so its bits 15 to 11 are always set.
Bits 15 to 12 also have the same next state (each is set for any length that is not 0), and synthesis merged them into ``head_limit[14]``, and those of ``second_limit`` likewise, with ``second_limit[0]`` merged into ``second_length[0]``.
The slot register itself is neither constant nor redundant: a slot of up to 15 joined stores holds a limit from 0x8800 to 0xFFFF, so bit 13 takes both values.
In ``synth.v`` and ``final.v`` the limit bit of all eight slots is driven by one net, computed from ``head_limit[14]`` where the RTL reads bits 12, 13 and 15.

A Yosys SAT session on that net's cone in ``final.v`` (470 cells), set against the RTL's next state, finds a difference from a free start state (``head_limit`` = 0x4000, taken by a new store) and proves bits 11 to 15 equal once ``head_limit[12]``, ``[13]`` and ``[15]`` equal ``[14]`` (with the expected base's low byte and store bit equal to the broadcast descriptor's, which synthesis also merged).
The netlist is therefore correct, but its proof rests on a relation between registers that holds only after the head's first load.
The check finds that relation and proves these registers when nothing else differs, but not while other points differ, and the 64 tile ``scan_in`` pins always differ (the equiv ``tool:`` row).
This was shown on databases read from netlists alone, with a copy of the configuration whose ``files.odb`` names them.
On top-route-6's ``synth.v`` every register is proved.
With one tile scan input of that netlist tied to 0, ``g_slot[0].limit[13]``, ``queue_blocked[6]`` and ``queue_blocked[10]`` are undecided, all of them fed by the head's limit.

Fix
---

The dispatcher now stores only the low 11 bits of the head's limit (``head_limit_low``), and the top five bits are constant.
``second_limit`` is gone, and the head's limit is made from ``second_length`` when the second entry moves up.
Every register that reads the limit sees the same value as before, because the limit is read only while its queue entry is valid, and a valid entry always holds a length of 1 to 2,048 bytes.
The ``[[retimed]]`` entry no longer lists ``head_limit`` and ``second_limit``.
The top-level bench passes on the changed RTL (``--only bench``, 16 of 16 runs, 256 B/cycle each way, load latency 8 cycles).

ORFS synthesis of the changed RTL, run alone with the settings of ``flow/vtb_top.mk`` into a scratch work folder, keeps all 11 ``head_limit_low`` bits and leaves every other dispatcher register as before, with 14 flops fewer.
The rtl check on that netlist:

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Netlist
     - RTL
     - Registers
     - Macro inputs
   * - top-route-6, ``final.v``
     - before
     - 2 of 15,035 undecided
     - 64 differ
   * - top-route-6, ``synth.v``
     - before
     - 15,034 proved
     - 8,616 proved
   * - the same, one tile scan input tied to 0
     - before
     - 3 of 15,034 undecided
     - 1 differs
   * - changed RTL, synthesis alone
     - after
     - 15,013 proved
     - 8,616 proved
   * - the same, one tile scan input tied to 0
     - after
     - 15,013 proved
     - 1 differs

Not run
-------

The top was not built on the changed RTL, so top-route-6 is now older than the RTL, and the rtl check fails on it until the next top build.
Run on top-route-6 with the changed RTL and configuration, it gives, as expected:

.. code-block:: text

   OPEN  rtl          4 of 6 items passed, 115 s
         fail registers: 61 of 15014 registers' next states differ from the RTL: u_dispatcher.g_slot[0].limit[11], ...
         note: 78 registers of the final netlist have no partner: scan_lockup_0_0, ...

The 78 are the 64 lockup latches and 14 flops of the old limits (``head_limit[11]`` and ``[14]``, and 12 bits of ``second_limit``).
The routed netlist can differ in structure from the synthesized one (timing repair, scan), so the result on the next final netlist is expected from the synthesized one and not yet shown.
On the changed RTL at the top, coverage (99.92% of lines, 99.47% of branches) and mutants (93.3%, 90.0% in control) pass with the figures of the frozen RTL, and the design check passes.
The gate-level runs were not made, since they read the netlists of top-route-6.
