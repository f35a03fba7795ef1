signoff-tile-4
==============

This is a whole sign-off run of the tile of tile-route-7, ``signoff run signoff/vtb_tile.toml``, which ran to the end in 37 minutes beside the top's flow.

.. code-block:: text

   SIGNOFF FAIL vtb_tile (not signed off): 20 passed; failed: ir; open: routing, drc, lvs, slack,
   electrical, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The ir check fails only because its row in ``signoff/pending`` had nothing left to hold open: the centred M5 straps take the drop from 0.572% to 0.317%.
The row is removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-tile-3 (tile-route-5)
     - signoff-tile-4 (tile-route-7)
   * - Setup WNS at SS, ``func`` and ``mbist``
     - −155.2 ps, 4,605 of 23,217 endpoints, TNS −227.4 ns
     - −92.8 ps, 2,897 of 23,968 endpoints, TNS −103.2 ns
   * - Setup WNS at TT and FF
     - not recorded
     - +75.3 ps, +136.9 ps
   * - Hold WNS at SS, TT and FF, every mode
     - +16.7, +6.4, −0.3 ps (one endpoint)
     - +10.2, +2.2, −7.5 ps (101 endpoints)
   * - Setup WNS in ``shift`` and ``capture`` at SS
     - not recorded
     - +1,855.7 ps
   * - Router markers, DRC markers, traced shorts
     - 26,796, 578, 2,331
     - 27,656, 677, 2,502
   * - Clock skew and port register skew
     - 41.1 ps, 19.0 ps
     - 48.6 ps, 14.8 ps (clocks check passes)
   * - Pins over the slew limit at SS and FF
     - 107, 104
     - 13, 18
   * - Power and static drop, functional workload
     - 30.5 mW, 0.572% (VSS)
     - 32.2 mW, 0.317% (2.2 mV)
   * - Utilization, placed cells
     - 74.0%, 73,921
     - 76.3%, 76,683
   * - Coverage, lines and branches; mutants caught (control)
     - reached
     - 99.86%, 99.18%; 86.7% (95.0%)

The figures come from the run's ``report.json`` and its log.
The worst setup path starts at the input ``frag_in_data[161]`` and ends at ``u_aligner.st_data[33]``, and the hold misses at FF are chain hops inside the network.
The DRC deck ran on 36 of the GDS's 160 windows.

The RTL has changed since tile-route-7 (tile-place-6), so the top's views of this tile are one RTL change behind the sources.

Shift workload
--------------

The second power workload, scan shift with random fill (``make signoff-tile-shift``), passes power and ir on the same database:

.. code-block:: text

   PASS  power        3 of 3 items passed, 738 s
   PASS  ir           2 of 2 items passed, 854 s
   figures: power_mw=29.641
   VDD  Worstcase IR drop: 1.79e-03 V  Percentage drop  : 0.26 %
   VSS  Worstcase IR drop: 1.94e-03 V  Percentage drop  : 0.28 %

The functional workload gives the greater drop (0.317% at 32.2 mW), which the ir check holds to 0.5%.
