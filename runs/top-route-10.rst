top-route-10
============

This is the top built from synthesis on the mended RTL, with the store table's writes freed from the retire decision (9739f28), on the final views of tile-route-13, with ``make top-gds NUM_CORES=8`` and six route passes.
It is the first top of the mended RTL with a GDS.
The tiles stay in index order with the wrap register.

The first build stopped being used after its sign-off runs had started: the pin buffer that the phases stage gave ``scan_clk_out`` took over a net that kept the port's name, so that the Verilog netlist joined the two, with two drivers on ``scan_clk_out`` and a loop through its delay chain (structure, equiv and rtl failed on it).
The stage now renames the shared net, and the build was made again from the phases stage; every figure below is the second build's, and the flow's figures of the stages that both builds ran are equal.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (flow's own sessions)
     - top-route-9
     - top-route-10
   * - Synthesized cells of the top's own
     - 43,918
     - 45,415
   * - Placement, flow mode: WNS, TNS
     -
     - −114.6 ps, −3.1 ns; 58,616 cells, density 0.474
   * - Clock tree: worst setup after the tree's repair, hold buffers
     - −276.0 ps, 3,489
     - −293.9 ps, 3,581
   * - ``scan_clk_out`` at its driver, slow corner
     - about 165 ps after ``clk`` at the divider
     - 1,467.9 ps before the chain, 2,344.1 ps after it; phase 0 at 2,469.0 ps at the scan enable registers; scan_out hold slack 33.2 ps
   * - ``func`` setup at global route: WNS, TNS, endpoints
     - −376.8 ps, −245.0 ns, 2,620
     - −356.8 ps, −259.5 ns, 3,235
   * - Hold buffers, hold stage (``shift``), global route ``func`` and ``shift``
     - 4,398 in the hold stage
     - 4,512, 6,379 and 5,167
   * - ``func`` hold after the global route's repair, SS and FF
     - −49.7 ps and −38.5 ps
     - −106.9 ps and −133.3 ps (``st_ready[6]`` into column 6's port register), 4,640 endpoints
   * - Global-route overflow
     - 240
     - 171
   * - Router violations after each pass
     - 21,589 after one
     - 22,666, 3,235, 2,232, 40, 10 and 9
   * - Final: flow-mode WNS, ``func`` TNS, hold, utilization
     - 
     - −397.5 ps, −302.1 ns, −168.1 ps; 77%

``scan_clk_out``
----------------

The phases stage now delays the pin of ``scan_clk_out`` by a chain between the gate that synthesis shares with pair 0's multiplexer and the pin.
The delay is the smaller of two amounts, read at the slow corner alone: what brings the edge to phase 0 at the scan enable registers (2,469.0 ps), and the hold slack of the ``scan_out`` pins less 30 ps.
tile 0 launches every ``scan_out`` bit from its own phase 0 registers, whose data reached the pins 909.4 ps after the undelayed edge, so the outputs bound the chain: the edge moved from 1,467.9 to 2,344.1 ps, with 33.2 ps of ``scan_out`` hold slack, and ``scan_en`` is left 125 ps short of the registers, which the hold stages pad.
In signoff-top-7 no miss of ``shift``, ``capture`` or ``scan_enable`` starts or ends at a test pin.

With both corners loaded, the flow's own ``shift`` hold sessions still read the ``scan_out`` pins at −1,134.9 ps at FF, since the fast corner takes the slow latency up to the divider; the ``shift`` repairs therefore could not finish, and part of their 4,512 and 5,167 hold buffers were bought against figures that sign-off, one corner at a time, does not give. In signoff-top-7 the 68 paths at the test pins meet hold by at least 29.9 ps at FF.

Causes left
-----------

* ``func`` setup: the wrap register across the strip (−397.5 ps at SS in signoff-top-7), which the plan's folded tile order removes; the dispatcher's issue decision into its clock gates and queue bits (−313.6 ps), the broadcast into the tiles (−232.2 ps), the banks' merge lines behind the tiles' ``frag_out_valid`` (−223.4 ps) and ``ld_start`` (−181.6 ps).
* ``func`` hold at the input ports (``vrf_rd_data``, ``ld_data``, up to −55.2 ps at FF, −167.4 ps at ``st_ready[6]``), which the global route's repair left (−133.3 ps in its own figures) after 6,379 buffers.
* 259 pins over the slew limit at SS, among them scan-enable fan-out of the banks, which the repair before global route leaves.
