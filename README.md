# vtb: segmented load/store transpose buffer

`vtb` converts array-of-structures memory data into vector registers and back for a 32-lane vector core, in ASAP7 at 1.125 GHz.
Eight identical `vtb_tile` partitions each route one 32-byte beat a cycle through a byte-wide Benes network into a ping-pong transpose buffer, and `vtb_top` holds the operation dispatcher, the register port, eight staging macros with March C- BIST, and the scan clock generator.
The ports and registers are specified in the Interface document (`doc/interface.rst`), the design in the plan (`doc/plan.rst`), the chip-level hand-off in the integration notes (`doc/integration.rst`), the tests in the verification plan (`doc/verification.rst`) and the review findings in `doc/design_review.rst`.

![Routed top with its eight routed tiles (top-route-4)](doc/images/vtb_top.png)

![Routed tile (tile-route-5)](doc/images/vtb_tile.png)

The design is not signed off. Both levels reach GDS with timing, DRC, LVS and the top's static drop still open, and every open item stands in `signoff/pending`.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Load throughput | 256 B/cycle | 256.0 | bench `test=workload` on RTL |
| Store throughput | 256 B/cycle | 256.0 | bench `test=workload` on RTL |
| Every shape, both directions | ≥ 250 B/cycle (bench bar) | 252.4 | bench `test=shapes` on RTL |
| Load latency | ≤ 8 cycles | 8 | bench `test=workload` on RTL |
| Bench runs | 12 of 12 pass | 12 of 12, RTL and both netlists of each level | signoff-tile-3, signoff-top-3 (gatesim) |
| Mutants caught | 26 of 30, 14 of 20 in control | pass at both levels (tile 93%, 95% in control) | signoff-tile-3, signoff-top-3 |
| Coverage, RTL | signoff's bar | reached at both levels (tile 99.9% of lines) | signoff-tile-3, signoff-top-3 |
| Tile setup at SS, routed, `func` | ≥ 0 ps | −155.2 ps (fill rotation register into the transpose buffer) | signoff-tile-3 |
| Tile hold, routed | ≥ 0 ps | +16.7 ps SS, −0.3 ps FF (one endpoint) | signoff-tile-3 |
| Tile DRC and LVS | clean | 578 DRC markers, 2,331 traced shorts after one route pass | signoff-tile-3 |
| Tile power | 25 mW planned | 30.5 mW streaming, 28.7 mW shift | signoff-tile-3 and its shift workload |
| Static IR, tile | ≤ 0.5% | 0.572% streaming (VSS, right edge), 0.445% shift | signoff-tile-3 and its shift workload |
| Top setup at SS, routed, `func` | ≥ 0 ps | −455.7 ps (reset gates of the south pins), TNS −395.1 ns | signoff-top-3 (sessions' reports) |
| Top hold, routed | ≥ 0 ps | −154.6 ps `func`, −1,065 ps `shift` at SS | signoff-top-3 (sessions' reports) |
| Top global-route overflow | 0 | 18 | top-route-4 |
| Top DRC and LVS | clean | 13,134 router markers and 2,278 traced shorts after one pass; the decks had not ended | signoff-top-3 |
| Top power | | 345 mW streaming, the tiles at their own 30.46 mW, the macros estimated | signoff-top-3 |
| Static IR, top | ≤ 1.9% | 3.48% VDD, 4.96% VSS | signoff-top-3 |
| Tile cells | about 28,000 (size check ≤ 84,000) | 55,404 synthesized, 73,921 placed | signoff-tile-3 |
| Top cells of its own, synthesized | about 16,000 (size check ≤ 48,000) | 37,679 | signoff-top-3 |
| SLVT share | ≤ 32% | 13.30% of the block (tile 14.29%, top 3.72%) | `make vt_share` on tile-route-5 and top-route-4 |
| Scan chains | ≤ 800 flops | 16 a tile, longest 709; top segments up to 262 | `make floorplan_figures` on tile-route-5 and top-route-4 |
| Shift-phase share | ≤ 30% | 25.49% | `make scan_share` on tile-route-5 and top-route-4 |
| Scan flush, final netlists | every chain | 16 tile chains and 16 top chains (about 6,590 flops each) pass | `make scan_shift` on tile-route-5 and top-route-4 |

## Closed and open

Done: the reference model (`model/`), which proves the buffer layout collision free and routes all 144 windows of the 32 shapes in both directions; RTL of both levels at full size; the top-level testbench (twelve runs), which passes on the RTL and on the synthesized and final netlists of both levels; constraints by level and mode; the tile to GDS and per-corner views (tile-route-5) with a whole signoff run (signoff-tile-3) in which rtl, clocks and power pass; the top to GDS on those views (top-route-4) with its signoff run by groups (signoff-top-3), in which function, structure, crossings, placement, macros, grid and power pass; the scan flush, shift-phase share, SLVT share and floorplan checks on the final databases of both levels. The power-up reset rule is specified (both resets overlap), and the four-state run passes on every sequence that follows it.

Open, each in `signoff/pending`: setup at both levels; the top's hold in every mode, and in shift above all, because the flow repairs hold with `clk` alone and never with the phase clocks; DRC and LVS after a single route pass; the static drop at both levels (the tile's M5 straps are now centred, not yet rebuilt; the top's M8 and M9 mesh is too weak for 345 mW); the top's timing checks of `func` and `mbist` and its decks, which had not ended within the pass; equiv at the top, where the tool takes no instance pins for the tiles' rewired scan inputs; rtl at the top; the retiming of `scan_en` into each phase; flat timing on the final databases; both levels are about twice their planned cell counts.

The RTL is not frozen. The sources are ahead of the routed databases by the changes of tile-place-5 (copies of the rotation amounts and a registered fragment select, measured to the clock tree) and top-place-6 (reset synchronizers beside the pins, no bypass between tiles, a ready copy beside tile 0, packed dispatcher counters, measured at placement), and by kept read data registers of the register port. They pass bench and mutants at both levels, and none of them is routed yet.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: signoff of sources, bench, coverage and mutants at both levels, unit benches, tile flow through placement, early constraint checks, floorplan and scan check |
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
