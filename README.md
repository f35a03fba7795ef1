# vtb: segmented load/store transpose buffer

`vtb` converts array-of-structures memory data into vector registers and back for a 32-lane vector core, in ASAP7 at 1.125 GHz.
Eight identical `vtb_tile` partitions each route one 32-byte beat a cycle through a byte-wide Benes network into a ping-pong transpose buffer, and `vtb_top` holds the operation dispatcher, the register port, eight staging macros with March C- BIST, and the scan clock generator.
The ports and registers are specified in the Interface document (`doc/interface.rst`), the design in the plan (`doc/plan.rst`), the chip-level hand-off in the integration notes (`doc/integration.rst`), the tests in the verification plan (`doc/verification.rst`) and the review findings in `doc/design_review.rst`.

![Routed top with its eight routed tiles (top-route-2)](doc/images/vtb_top.png)

![Routed tile (tile-route-4)](doc/images/vtb_tile.png)

The design is not signed off. Both levels reach GDS in a first pass with timing, DRC and LVS still open, and every open item stands in `signoff/pending`.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Load throughput | 256 B/cycle | 256.0 | bench `test=workload` on RTL |
| Store throughput | 256 B/cycle | 256.0 | bench `test=workload` on RTL |
| Every shape, both directions | ≥ 250 B/cycle (bench bar) | 252.4 | bench `test=shapes` on RTL |
| Load latency | ≤ 8 cycles | 8 | bench `test=workload` on RTL |
| Bench runs | 12 of 12 pass | 12 of 12, RTL and both netlists of each level | signoff-tile-2, signoff-top-2 (gatesim) |
| Mutants caught | 26 of 30, 14 of 20 in control | pass at both levels | signoff-tile-2, signoff-top-2 |
| Coverage, RTL | signoff's bar | reached at both levels | signoff-tile-2, signoff-top-2 |
| Tile setup at SS, routed, `func` | ≥ 0 ps | −134.4 ps (fill rotation register into the transpose buffer) | signoff-tile-2 |
| Tile hold, routed | ≥ 0 ps | −21.1 ps SS, −50.6 ps FF | signoff-tile-2 |
| Tile DRC and LVS | clean | 554 DRC markers, 2,441 traced shorts after one route pass | signoff-tile-2 |
| Tile power | 25 mW planned | 30.4 mW streaming (signoff-tile-2), 29.0 mW shift (signoff-tile-1) | signoff-tile-2 |
| Static IR, tile | ≤ 0.5% | 0.32% streaming (signoff-tile-2), 0.45% shift (signoff-tile-1) | signoff-tile-2 |
| Top setup at SS, routed, `func` | ≥ 0 ps | −868.5 ps (flow extraction; signoff timing not finished) | top-route-3 |
| Top hold, routed | ≥ 0 ps | −208.2 ps (flow extraction) | top-route-3 |
| Top global-route overflow | 0 | 384 | top-route-3 |
| Top DRC and LVS | clean | 22,311 router markers after one pass; DRC and LVS not judged yet | top-route-3 |
| Static IR, top | ≤ 1.9% | not yet measured on the routed top | |
| Tile cells | about 28,000 (size check ≤ 84,000) | 55,098 synthesized, 74,780 placed | signoff-tile-2 |
| Top cells of its own, synthesized | about 16,000 (size check ≤ 48,000) | 35,505 | top synthesis, tile as black box |
| SLVT share | ≤ 32% | 14.30% of the block (tile 15.34%, top 4.07%) | `make checks` on tile-route-2 and top-route-2 |
| Scan chains | ≤ 800 flops | 16 a tile, longest 687; top segments up to 251 | `make checks` (floorplan figures) |
| Shift-phase share | ≤ 30% | 25.58% | `make checks` on tile-route-2 and top-route-2 |

## Closed and open

Done: the reference model (`model/`), which proves the buffer layout collision free and routes all 144 windows of the 32 shapes in both directions; RTL of both levels at full size; the top-level testbench (twelve runs), which passes on the RTL and on the synthesized and final netlists of both levels; constraints by level and mode; the tile to GDS and per-corner views on the RTL with mode copies and early write addresses (tile-route-4), with a whole signoff run (signoff-tile-2) in which power and IR are met; the top to GDS on the views of the previous tile (top-route-3), with its logic checks signed off in part (signoff-top-2); the project's own checks on the final databases of tile-route-2 and top-route-2 (`make checks`). The power-up reset rule is specified (both resets overlap), and the four-state run passes on every sequence that follows it.

Open, each in `signoff/pending`: setup at both levels (the tile's fill rotation register drives the fill rotator through a buffer tree, and small gates drive routed wires unrepaired; the top's wrap path, bank selects and pin reset gates are changed in the RTL and placed (top-place-6, −49.9 ps at placement against −438.0 ps for the RTL before) but not yet routed); hold after routing; DRC and LVS after a single route pass; top overflow in the strip; the top's timing and layout checks, whose signoff run did not finish within the session; the rtl check at both levels (the buffer's row selects and the pair reset registers are fixed in the RTL and not yet rebuilt, and so are the dispatcher's packed counters, none of them checked yet); the retiming of `scan_en` into each phase; both levels are about twice their planned cell counts. The RTL is not frozen: the routed tile is one RTL change behind the sources (packed row selects), and the routed top several (top-place-5, top-place-6 and the kept pair reset registers).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: signoff of sources, bench and mutants at both levels, unit benches, tile flow through placement, early constraint checks, floorplan and scan check |
| `make tile-resize` | tile synthesis, floorplan, power grid, scan insertion, placement and setup repair into `build/vtb_tile/` |
| `make tile-all` | the tile through clock tree, routing, fill, GDS, views and reports (`ROUTE_PASSES` sets the detailed-route passes, default 1) |
| `make tile-eco` | hold repair on the routed tile, for when setup is near met |
| `make top-gds` | the top through placement, clock tree, routing, fill and GDS on the tile's views (`TILE_VIEW_STAGE=cts` takes them from the tile's clock-tree stage) |
| `make checks` | the project's own checks on the built databases |
| `make ir-estimate` | the early static IR estimate of both levels |
| `make signoff` | both levels to GDS, signoff at each level and in the shift workload, the checks, and a summary in `build/signoff/summary.txt` |
| `python3 model/vtb_model.py --check` | the reference model's exhaustive checks |
| `python3 model/vtb_model.py --write-rtl --write tests/cases` | regenerates the network table and the test vectors |

Make `build/` a link to a cache folder before a long run.

## Tools

`signoff` (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog, Python 3.11, and KLayout.
