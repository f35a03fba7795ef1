# vtb: segmented load/store transpose buffer

`vtb` converts array-of-structures memory data into vector registers and back for a 32-lane vector core, in ASAP7 at 1.125 GHz.
Eight identical `vtb_tile` partitions each route one 32-byte beat a cycle through a byte-wide Benes network into a ping-pong transpose buffer, and `vtb_top` holds the operation dispatcher, the register port, eight staging macros with March C- BIST, and the scan clock generator.
The ports and registers are specified in the Interface document (`doc/interface.rst`), the design in the plan (`doc/plan.rst`), the chip-level hand-off in the integration notes (`doc/integration.rst`), the tests in the verification plan (`doc/verification.rst`) and the review findings in `doc/design_review.rst`.

![Routed top with its eight routed tiles (top-route-2)](doc/images/vtb_top.png)

The design is not signed off. Both levels reach GDS in a first pass with timing, DRC and LVS still open, and every open item stands in `signoff/pending`.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Load throughput | 256 B/cycle | 256.0 | bench `test=workload` on RTL |
| Store throughput | 256 B/cycle | 256.0 | bench `test=workload` on RTL |
| Every shape, both directions | ≥ 250 B/cycle (bench bar) | 252.4 | bench `test=shapes` on RTL |
| Load latency | ≤ 8 cycles | 8 | bench `test=workload` on RTL |
| Bench runs | 12 of 12 pass | 12 of 12, RTL and both netlists of the tile | signoff-tile-1 (gatesim) |
| Mutants caught | 26 of 30, 14 of 20 in control | pass at both levels | signoff-tile-1, CI |
| Coverage, RTL | signoff's bar | reached at both levels | signoff-tile-1, `--only coverage` at the top |
| Tile setup at SS, routed, `func` | ≥ 0 ps | −311.6 ps (`store_mode` into the transpose buffer) | signoff-tile-1 |
| Tile hold, routed | ≥ 0 ps | −17.7 ps SS, −32.2 ps FF | signoff-tile-1 |
| Tile DRC and LVS | clean | 948 DRC markers, 2,730 traced shorts after one route pass | signoff-tile-1 |
| Tile power | 25 mW planned | 30.3 mW streaming, 29.0 mW shift | signoff-tile-1 |
| Static IR, tile | ≤ 0.5% | 0.34% streaming, 0.45% shift | signoff-tile-1 |
| Top setup at SS, routed, `func` | ≥ 0 ps | −774.9 ps (flow extraction; signoff run pending) | top-route-2 |
| Top hold, routed | ≥ 0 ps | −170.9 ps (flow extraction) | top-route-2 |
| Top global-route overflow | 0 | 331 | top-route-2 |
| Top DRC and LVS | clean | 22,006 router markers after one pass | top-route-2 |
| Static IR, top | ≤ 1.9% | not yet measured on the routed top | |
| Tile cells | about 28,000 (size check ≤ 84,000) | 52,969 synthesized, 74,453 placed | signoff-tile-1 |
| Top cells of its own, synthesized | about 16,000 (size check ≤ 48,000) | 35,505 | top synthesis, tile as black box |
| SLVT share | ≤ 32% | 14.30% of the block (tile 15.34%, top 4.07%) | `make checks` on the final databases |
| Scan chains | ≤ 800 flops | 16 a tile, longest 687; top segments up to 251 | `make checks` (floorplan figures) |
| Shift-phase share | ≤ 30% | 25.58% | `make checks` on the final databases |

## Closed and open

Done: the reference model (`model/`), which proves the buffer layout collision free and routes all 144 windows of the 32 shapes in both directions; RTL of both levels at full size; the top-level testbench (twelve runs), which passes on the RTL and on the tile's synthesized and final netlists; constraints by level and mode; the tile through placement, a balanced clock tree, global and one-pass detailed routing, fill, GDS and per-corner views (tile-route-2); the top rebuilt on those views through its balanced tree, routing and GDS (top-route-2); a whole signoff run of the tile (signoff-tile-1) with power and IR met in both workloads; the project's own checks on the final databases (`make checks`). The power-up reset rule is specified (both resets overlap), and the four-state run passes on every sequence that follows it.

Open, each in `signoff/pending`: setup at both levels (the tile's write path starts at the `store_mode` flop and needs an RTL change; the top's insertion delay of about 1 ns costs its cross-strip paths OCV, and the wrap path needs register stages); hold after routing; DRC and LVS after a single route pass at 77% tile utilization; top overflow in the strip; the retiming of `scan_en` into each phase; both levels are about twice their planned cell counts. The RTL is not frozen, because the timing above calls for RTL changes.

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
