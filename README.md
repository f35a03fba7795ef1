# vtb: segmented load/store transpose buffer

`vtb` converts array-of-structures memory data into vector registers and back for a 32-lane vector core, in ASAP7 at 1.125 GHz.
Eight identical `vtb_tile` partitions each route one 32-byte beat a cycle through a byte-wide Benes network into a ping-pong transpose buffer, and `vtb_top` holds the operation dispatcher, the register port, eight staging macros with March C- BIST, and the scan clock generator.
The ports and registers are specified in the Interface document (`doc/interface.rst`), the design in the plan (`doc/plan.rst`), the chip-level hand-off in the integration notes (`doc/integration.rst`), the tests in the verification plan (`doc/verification.rst`) and the review findings in `doc/design_review.rst`.

![Routed top with its eight routed tiles (top-route-10)](doc/images/vtb_top.png)

![Routed tile (tile-route-13)](doc/images/vtb_tile.png)

The design is not signed off. The RTL with the mends of directed-1 reaches GDS at both levels: the tile as tile-route-13, whose whole sign-off run (signoff-tile-12) is open on slack and slew, and the top as top-route-10 on the tile's final views, whose whole sign-off run (signoff-top-8) is open on timing, clock skew and slew, routing, LVS (one short), static drop and the items below. DRC passes at both levels. The layouts were built from the RTL before the one-set admission change, which leaves a tile with two buffer sets unchanged: the rtl check of the present RTL against tile-route-13's final netlist passes.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Load throughput | 256 B/cycle | 256.0 | bench `test=workload` on RTL (signoff-top-6 goals) |
| Store throughput | 256 B/cycle | 256.0 | bench `test=workload` on RTL (signoff-top-6 goals) |
| Every shape, both directions | ≥ 250 B/cycle (bench bar) | 252.4 | bench `test=shapes` on RTL |
| Rate after one port of a joined stream is silent | every port-cycle from the plan's bound R on, up to the last max(32, 5F) cycles (R = 8F + 14 for loads and 7F + 23 for stores after a silence under 16 cycles, 7F + 31 + max(0, F − 6) and 7F + 47 + max(0, F − 6) after a longer one) | met in 2 of 2 streams after silences of 4 and 16 cycles and in 24 of 24 after silences of 16 to 44 cycles; 24 of 24 streams back at 250 B/cycle after a 4-cycle stall | `make review-tests` (`sustain`, `recover_short`, `recover_long`) on this RTL |
| Joined loads with the cache 3 cycles after `ld_start` | 256 B/cycle | 256.0 (one and two fields) | `make review-tests` (`rate_latency3`) on RTL, directed-1 |
| Aligned one-field stores without `chain` | 256 B/cycle | 256.0 | `make review-tests` (`store_unchained_aligned`) on RTL, directed-1 |
| Broken chain promises, BIST behind an open chain, IDLE during loads, status read as one snapshot | as the Interface document states | pass (72 follower cases in `close_sweep`; 0 torn reads in 236 under a skewed synchronizer model) | `make review-tests`, `make status-cross` on RTL, directed-1 |
| Unchained misaligned streams, offset 5 | 256 B/cycle | 128.0 to 227.6 for loads and stores of 1 to 8 fields; fails | `make review-tests` (`unchained`) on RTL |
| Load latency | ≤ 8 cycles | 8, also with one buffer set (with jittered load beats in `one_set_jitter`) and in `latency_mixed` | bench `test=workload` on RTL (signoff-top-6 goals), `make review-tests`, `make one-set-rate`, `tests/unit/vtb_tile_one_set_tb.sv` |
| Rate with one buffer set, misaligned one-field loads | about half the full rate (plan, Buffer sets) | 48.1% (two fields 62.5%) | `make one-set-rate` on RTL |
| Bench runs on the final netlists | every run passes | tile 24 of 24, top 24 of 24 (gatesim) | signoff-tile-12, signoff-top-8 |
| Mutants caught | 26 of 30, 14 of 20 in control | tile 86.7% (95.0% in control), top 93.3% (90.0% in control), with four survivors at each level | signoff-tile-12, signoff-top-8; on 6ad023c also `signoff run --only lock,design,bench,coverage,mutants` at both levels (tile-12-rtl, top-8-rtl) |
| Coverage, RTL | signoff's bar | reached at both levels: tile 99.87% of lines and 99.22% of branches, top 99.61% and 99.18% | signoff-tile-12, signoff-top-8; on 6ad023c also `signoff run --only lock,design,bench,coverage,mutants` at both levels (tile-12-rtl, top-8-rtl) |
| Tile setup at SS, routed, `func` | ≥ 0 ps | −74.0 ps (`frag_in_data[49]` into `u_aligner.st_data[33]`), 1,960 endpoints, 38.3 ns in all (signoff-tile-8 on tile-route-12: −76.0 ps, 1,384 endpoints) | signoff-tile-12 on tile-route-13 |
| Tile hold, routed | ≥ 0 ps | −10.4 ps at FF in every mode (`frag_in_data[205]` into `u_aligner.fir_data[205]`, 115 endpoints), −2.1 ps at TT (6 scan hops), met at SS | signoff-tile-12 on tile-route-13 |
| Tile DRC, LVS and routing | clean | DRC, LVS and the routing check pass; 1 router violation after six passes (35,990 after the first), which the routing check does not count | signoff-tile-12, tile-route-13 |
| Tile slew | ≤ 0.32 ns | 4 pins at SS up to 0.331 ns in every mode | signoff-tile-12 on tile-route-13 |
| Tile power | 25 mW planned | 29.7 mW streaming (tile-route-13); 30.3 mW shift (tile-route-9) | signoff-tile-12; signoff-tile-5 and its shift workload |
| Static IR, tile | ≤ 0.5% | 0.317% streaming (tile-route-13); 0.187% shift (tile-route-9) | signoff-tile-12; signoff-tile-5 and its shift workload |
| Top setup at SS, routed, `func` and `mbist` | ≥ 0 ps | −397.5 ps (tile 0's `frag_out` into the wrap register across the strip), 3,580 of 23,437 endpoints, TNS −301.4 ns; the dispatcher's issue decision −313.6 ps; −132.6 ps at TT; output setup −181.6 ps (`ld_start`); `mbist` the same | signoff-top-8 on top-route-10 |
| Top hold, routed, `func` and `mbist` | ≥ 0 ps | −141.8 ps SS, −158.7 ps TT, −167.4 ps FF (`st_ready[6]` into column 6's port register; at FF 4,634 endpoints, most at the `vrf_rd_data` and `ld_data` inputs) | signoff-top-8 on top-route-10 |
| Top timing in `shift`, `capture` and `scan_enable` | ≥ 0 ps | `shift` setup met, hold −83.5 ps SS, −95.6 ps FF (chain hops); `capture` setup −335.6 ps SS (`op_valid` into the dispatcher's incoming clock gate), hold −96.2 ps FF; `scan_enable` setup −335.6 ps SS on the same path, hold −96.2 ps FF on the paths of `shift` and `capture`; no miss at a test pin | signoff-top-8 on top-route-10 |
| Top global-route overflow | 0 | 171 | top-route-10 |
| Top routing, DRC and LVS | clean | DRC passes on 370 of 1,846 windows; LVS finds one short (`frag_in_mask[254]` to `net20408` on M6, where tile 1 meets bank 1); the routing check lists 9 router markers after six passes, 8 of them there (3 M4 shorts against bank 1's staging macro) and an M3 spacing marker at a VDD strap | signoff-top-8 on top-route-10 |
| Top power | | 342.7 mW streaming (tiles 237.9 mW at their own run's 29.74 mW each, staging macros an estimated 69.4 mW, own cells 35.3 mW); 322.3 mW shift on top-route-6 | signoff-top-8; signoff-top-6 and its shift workload |
| Static IR, top | ≤ 1.9% | 2.23% VDD streaming, VSS within the limit; 1.36% VDD, 1.14% VSS shift on top-route-6 (estimates: the staging macros' power is estimated) | signoff-top-8; signoff-top-6 and its shift workload |
| Tile cells | about 28,000 (size check ≤ 84,000) | 56,905 synthesized, 60,480 placed before the clock tree; the size check passes | tile-route-13, signoff-tile-12 |
| Top cells of its own, synthesized | about 16,000 (size check ≤ 48,000) | 45,399 (37,339 before the 16 store slots); the size check passes | signoff-top-8 on top-route-10 (top-route-6) |
| SLVT share | ≤ 32% | 15.43% of the block (tile 17.13%, top 4.43%) | `make vt_share` on tile-route-13 and top-route-10 |
| Scan chains | ≤ 800 flops | 16 a tile, longest 767; top segments up to 288 | `make floorplan_figures` on tile-route-13 and top-route-10 |
| Shift-phase share | ≤ 30% | 25.68% | `make scan_share` on tile-route-13 and top-route-10 |
| Scan flush, final netlists | every chain | 16 tile chains and 16 top chains (7,001 to 7,097 flops) pass | `make scan_shift` on tile-route-13 and top-route-10 |
| Outputs known after each reset, final netlists | every control output | pass in both reset orders of the power-up rule; one reset alone leaves some unknown (listed) | `make reset_x` on tile-route-13 and top-route-10 |
| Flat timing, final netlists and SPEF | ≥ 0 ps | setup −381.0 ps `func` SS (the dispatcher's broadcast into tile 7's operation queue), −391.5 ps `shift`, `capture` and `scan_enable` SS (the wrap register into tile 7's aligner); hold −127.4 ps `func` SS and −156.8 ps FF (`st_ready[6]` into column 6's port register), −83.5 ps `shift` SS, −96.2 ps `capture` FF; every driver with a load has parasitics | `make flat_timing` on tile-route-13 and top-route-10 (`runs/signoff-top-8.rst`) |

Figures that touch the staging macros rest on their typical-only timing view and are estimates.
The top's figures come from signoff-top-8, a whole run on the committed configuration (see `runs/signoff-top-8.rst`); figures on top-route-6 are marked. The worst setup and hold path of each mode in `runs/paths/` are those of signoff-tile-12 and signoff-top-8 (`make worst-paths`).

## Closed and open

Done: the reference model (`model/`), which proves the buffer layout collision free and routes all 144 windows of the 32 shapes in both directions; RTL of both levels at full size, frozen; the top-level testbench, which passes on the RTL and on the final netlists (gatesim of signoff-top-8); constraints by level and mode, with the test modes cut to what each captures; the mends of directed-1 in the RTL, each shown by a directed run that fails on 162e34c and passes now; the recovery bound after a silent port, derived in the plan and met by `recover_short` and `recover_long`; the one-set admission, at 48.1% of the full rate for misaligned one-field loads with no late write under jittered load beats; the tile of the mended RTL to GDS with per-corner views (tile-route-13, with the byte gates' trees taken off, the chains ordered by clock leaf, hold repaired once on routed wires and six route passes) and its whole sign-off run (signoff-tile-12), in which every check but slack and slew passes; the proof of the scan cuts inside `clk` (`make scan_cuts`); the top of the mended RTL to GDS on those views (top-route-10, with `scan_clk_out` delayed to phase 0 as far as the `scan_out` hold allows, and six route passes) and its whole sign-off run (signoff-top-8), in which size, structure, crossings, placement, macros, grid, power, gatesim, DRC, corners, parasitics and the sdc, constrained and exceptions audits pass and no test pin misses its timing; the scan flush, scan cuts, shift-phase share, SLVT share, floorplan and four-state reset checks, and flat timing, on the final databases of both levels.

Open, each in `signoff/pending`: setup and hold at both levels (the tile's rest on the fragment input paths, signoff-tile-12; the top's on the wrap register across the strip, the dispatcher's issue decision, the broadcast, the banks behind the tiles' `frag_out_valid` and the input ports' hold, signoff-top-8); the top not yet in the plan's folded tile order, which removes the wrap across the strip; slew at both levels (4 pins at the tile, 259 at the top at SS); the top's clock skew at the port registers (159.5 ps against 44.4) and clock slew at the phase 2 scan enable register (231.4 ps at TT against 60); the top's routing (9 router markers, 8 at tile 1 and bank 1) and the LVS short among them; the top's static drop on VDD (2.23% against 1.9%); equiv at the top, where the tool takes no instance pins for the tiles' rewired scan inputs; rtl at the top, on the same scan inputs and two undecided overlap bits of the store queue (signoff-top-8; `runs/top-rtl-1.rst`); flat timing across both levels (setup −391.5 ps, hold −156.8 ps); both levels are about twice their planned cell counts; the rate of misaligned two-field loads with one buffer set (62.5%, 67.0% before the admission change of directed-1); and the rate of unchained misaligned streams (a known miss of the design).

## RTL freeze

The RTL is frozen at commit 512be9a (`rtl/`, `design.json` and `designs/`).
Any later RTL change needs a reason from a report, a review finding or a failing test, given in its commit message.
The later changes and their reasons:

| Change | Reason | Run |
|---|---|---|
| Lane copies of the beat queue's read pointer | the tile's worst paths (−133.2 ps) started at the read pointer, which selected all 288 head lanes through one buffer tree | tile-route-8 |
| A registered copy of the core reset beside each column, bank, the dispatcher, the memory test, the status logic and each end of the wrap register | the core reset reached the wrap register's ready through ten buffers (−375.2 ps) | top-route-5 |
| The dispatcher keeps only the low 11 bits of the head's limit and makes the second entry's limit from its length | synthesis merged the limit's equal top bits, and the rtl check left two slot limits that read them undecided | signoff-top-6, top-rtl-1 |
| A register of the BIST select and command word beside each staging bank, and a drain one cycle longer in the memory test | the select crossed the strip into bank 6's macro in one cycle, behind six hold buffers (−411.8 ps in `shift` and `capture`) | signoff-top-6, top-causes-1 |
| `scan_en` registered on phase 0 beside the west pins and retimed into one register a phase, which drives the scan enables and clock gates of that phase | a change of `scan_en` between two phase edges shifted some groups once more than others (design review, case 14) | `tests/unit/vtb_scan_enable_tb.sv` |
| A break bit with each descriptor, a close issued in place of a head that breaks its chain promise, and a tile 0 fragment that ends the chained operation | a broken promise hung the block or sent the next operation's bytes into the chained store's boundary beat | directed-1 (`broken_chain`, `close_*`) |
| A close after 1,024 cycles of a BIST request behind an open chain | the memory test never started while a chain was open | directed-1 (`bist_open_chain`) |
| A registered `idle` output on each tile, its column register and an issue hold in the status logic | STATUS.IDLE read 1 while loads waited in the tiles | directed-1 (`idle_status`, `idle_load`) |
| The status read as one snapshot, loaded on one `clk` edge on request from the register port | bits that change together crossed through separate synchronizers | `make status-cross` |
| The staging banks' spill after 16 stopped cycles, dropped write, drain and ready by state | the rate never recovered after one port of a joined stream was silent | directed-1 (`sustain`, `recover_short`) |
| 16 store slots | aligned one-field stores without `chain` ran at 158 B/cycle | directed-1 (`store_unchained_aligned`) |
| The load admission's drain model counts the aligner's cycle behind a misaligned group and, with one set, every carry cycle | tile 7 wrote 9 cycles after a group's last beat, and up to 13 with one set | directed-1 (`latency_mixed`), `tests/unit/vtb_tile_one_set_tb.sv` |
| `ld_start` in the cycle of the issue decision, one cycle ahead of the broadcast | one-field loads moved 220 B/cycle with the cache 3 cycles after `ld_start` | directed-1 (`rate_latency3`) |
| With one set, a one-field group offered while an earlier fragment is missing, after its drain check, when the neighbour's beat for it is that neighbour's only beat of the group | misaligned one-field loads moved 17.6% of the full rate with one set; two sets and three are unchanged (equivalent ingress) | `make one-set-rate` (`one_set_rate`, `one_set_jitter`), `tests/unit/vtb_tile_one_set_tb.sv` |

Another change, a stage of entries beside tile 0 ahead of the wrap register for the path from tile 0's fragment pins (−356.4 ps in top-route-5), was dropped, because tile 7's loads then wrote 9 cycles after their group's last beat in every testbench run, against the load latency limit of 8.
That path is left to the layout.

On the RTL at 6ad023c the testbench passes at both levels (16 runs at the top, 15 at the tile), coverage reaches the bar (tile 99.87% of lines and 99.22% of branches, top 99.62% and 99.19%), and mutants are caught at 86.7% (95.0% in control) in the tile and 93.3% (90.0% in control) at the top.
These are `signoff run --only lock,design,bench,coverage,mutants` at each level (with `rtl` at the tile), and CI runs the same checks on every commit. The four-state reset simulation passes on the RTL of 6170a28 with the known outside-rule cases (`make reset_x`).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: signoff of sources, bench, coverage and mutants at both levels, unit benches, tile flow through placement, early constraint checks, floorplan and scan check |
| `make review-tests` | builds the top testbench with Verilator and runs the directed runs outside the sign-off bench's twelve (`REVIEW_TESTS` in `scripts/checks.mk`) into `build/review-tests/`, with a line a run in `summary.txt`; a failing run listed in `signoff/pending` counts as open, and CI runs it |
| `make status-cross` | the status crossing run with a synchronizer model that resolves a changing bit a `reg_clk` cycle late at random |
| `make one-set-rate` | the rates and load latency of joined streams with every tile built with one buffer set, and the load latency under jittered load beats (`ONE_SET_SEEDS`, default 1 and 2) |
| `make tile-resize` | tile synthesis, floorplan, power grid, scan insertion, placement and setup repair into `build/vtb_tile/` |
| `make tile-all` | the tile through clock tree, routing, fill, GDS, views and reports (`TILE_ROUTE_PASSES` sets the detailed-route passes, default 6) |
| `make tile-eco` | slew, setup and hold repair on the routed tile, then every net routed again from a fresh global route (`build/vtb_tile/eco.odb`; `ECO_START=placed` routes the saved repaired placement again, `ECO_ROUTE=incremental` routes only the nets around the changes; the final stage reads the routed database unless `TILE_FINAL_FROM=eco`) |
| `make top-gds` | the top through placement, clock tree, scan phase balance, hold repair in `shift` and `func`, routing, fill and GDS on the tile's views (`TILE_VIEW_STAGE=cts` takes them from the tile's clock-tree stage; `ROUTE_PASSES` sets the detailed-route passes, default 6) |
| `make checks` | the project's own checks on the built databases |
| `make scan_cuts` | proves the false paths to scan inputs (`func`, `mbist`, `capture`) and to functional inputs (`shift`) inside `clk` on the final netlists, from each cell's Liberty function under the mode's case analysis; `make scan_cuts_selftest` shows it failing on wrong cuts |
| `make checks-final` | the same checks with the extracted parasitics of both levels; `flat_timing` takes about 22 GB a session, two at a time (`CHECKS_CORES=2`) |
| `make worst-paths` | the worst setup and hold path of each mode from the sign-off runs' timing reports into `runs/paths/` (`TOP_TIMING` may name one timing folder a mode) |
| `make ir-estimate` | the early static IR estimate of both levels |
| `make signoff` | both levels to GDS, signoff at each level and in the shift workload, the checks, and a summary in `build/signoff/summary.txt` |
| `python3 model/vtb_model.py --check` | the reference model's exhaustive checks |
| `python3 model/vtb_model.py --write-rtl --write tests/cases` | regenerates the network table and the test vectors |

Make `build/` a link to a cache folder before a long run.
The top's sign-off is heavy: signoff-top-8 took 15,493 s with `-j 12`, most of it in the five single-threaded audits (91 to about 150 minutes a mode, three at a time), with each timing session about 2.5 GB. Its decks ran inside the run in 3,475 s. The tile's whole run (signoff-tile-12) took 7,811 s with `-j 4`.

## Tools

`signoff` (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog, Python 3.11, and KLayout.
