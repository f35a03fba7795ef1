tile-route-8
============

This is the tile on the RTL of tile-place-6 (lane copies of the queue head and fragment valid bits, tail queue gates opened from registered terms), routed from tile-place-6's clock-tree stage with the flow of tile-route-7.
Its first detailed-route pass was stopped by the kernel for want of memory at 80%, beside the top's sign-off sessions, and ran again alone with eight threads.
Views were not written, so the top still stands on tile-route-7, and no sign-off run was made on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-route-7
     - tile-route-8
   * - Setup WNS and TNS after the clock-tree stage (ps, ns), hold WNS (ps)
     - −46.3, −21.78, −4.8
     - −58.6, −1.49, +1.3
   * - Global route, flow mode: WNS, TNS, hold WNS (ps, ns, ps)
     - −102.4, −112.0, −1.5
     - −89.4, −42.3, −7.1
   * - Router violations after one pass, time
     - 40,857, 60 minutes
     - 39,669, 63 minutes
   * - Setup at SS, extracted, ``func``: WNS, TNS, failing endpoints
     - −107.1 ps, −133.1 ns, 3,188
     - −133.2 ps, −85.6 ns, 2,829
   * - Hold WNS at SS and FF, extracted, ``func``
     - +15.1, −7.5
     - +4.6, −20.4

The figures come from the flow's reports and logs of the tile's build folder, with the flow's own extraction.

What it decided
---------------

The copies take a third off the routed TNS, but the worst paths now start at the beat queue's read pointer, which selects the head entry in all 288 lanes through one buffer tree:

.. code-block:: text

   -133.2 u_beat_queue.read_pointer[1]$_SDFF_PN0_ u_aligner.carry_data[101]$_DFF_P_
   -111.0 u_beat_queue.read_pointer[1]$_SDFF_PN0_ u_aligner.st_data[165]$_DFFE_PP_
   -108.9 u_beat_queue.read_pointer[1]$_SDFF_PN0_ network_in_data[101]$_DFF_P_

Lane copies of the read pointer took these paths to +41 to +45 ps on the tree in tile-place-6's second step, which was dropped only because of the read set selects measured with it.
The read pointer copies alone are the next RTL change.
Hold at FF misses by 20.4 ps, from the ingress queue's tags into the beat queue entries.
