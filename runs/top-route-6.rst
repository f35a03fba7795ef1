top-route-6
===========

This is the top on the frozen RTL (512be9a) and the views of tile-route-9, taken to GDS with ``make top-gds top-picture NUM_CORES=8``.
It is the first top with the registered copies of the core reset, the tree steps that aim each staging macro at its own bank and clock the BIST select early, the clock nets kept on M4 to M7 in global routing, and the shift hold stage on the global-route parasitics.
Every figure here is the flow's own; its sign-off run, made in a later session, is signoff-top-6.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-5
     - top-route-6
   * - Setup at SS, ``func``, flow extraction: WNS, TNS, endpoints
     - −375.2 ps, −189.1 ns, 1,985
     - −296.0 ps, −144.7 ns, 2,171
   * - Hold at SS, ``func``, flow extraction
     - −165.0 ps
     - −71.9 ps
   * - Global-route overflow
     - 10
     - 4
   * - Router violations after one pass
     - 19,536
     - 18,398
   * - Utilization
     - 76%
     - 76% (133,608 µm²)

The figures come from ``reports/final_summary.txt``, ``reports/final_func_*.rpt`` and the logs of the top's build folder.

What it decided
---------------

The reset copies took the core reset off the worst list, and the input hold miss at the data pins fell from −165.0 to −71.9 ps (``op_desc`` into the dispatcher).
The worst setup path now runs inside the wrap register, from its head's valid bit beside bank 0 to the ready beside tile 0, which crosses the strip between two registers:

.. code-block:: text

   -296.0 u_wrap_register.out_valid$_SDFF_PN0_ u_wrap_register.in_ready$_SDFF_PN0_

The fragment path from tile 0 into the wrap register stays open, because a register beside tile 0 breaks the load latency limit (see the RTL freeze in the README).

The flow reports only ``func`` here; signoff-top-6 has the sign-off of all four modes and the project's checks on this top.
