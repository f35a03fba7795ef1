# Clock tree

source flow/common.tcl
open_stage resize
source flow/clock_balance.tcl

# Build the tree
# The tree is estimated on M5 (common.tcl), whose 19 ohm/um is far
# below the platform's clock default of 51. A BUFx12f root drives the
# trunk across the tall tile. The clock gates stay where the RTL put them,
# and the tree builder balances their branches with the free ones.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# Take the trees off the byte clock gates
# The tree builder gives every gated net a root buffer and a level of branch
# buffers, three BUFx12f for the eight registers of a byte (tile-route-9),
# which cost 3.7% of the tile's cell area. The gate drives them alone.
collapse_small_gated_trees 16

# Legalize the tree buffers
detailed_placement

# Balance the branches behind the clock gates with the free registers
balance_clock [get_nets clk] BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L 30 15 8
report_clock_skew -digits 1
report_clock_latency -digits 1

# Order the chains by clock leaf
source flow/scan_reorder.tcl
reorder_scan_chains 16 $build_dir/reports/scan_chains_reordered.txt
save_stage tree

# Read the constraints again, so the port budgets count from the built tree
set ::clock_tree_built 1
constrain
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup at the slow corner
# Setup repair is bounded, because past the first few hundred moves it
# circled on the same endpoints (tile-route-1) without gain.
# Hold waits for the global route stage. Repaired here on placement
# estimates, it over-padded: of tile-route-10's 5,095 hold buffers, 1,729
# could each go alone with 10 ps of hold slack left on global-route
# parasitics, and 2,934 on extracted ones. The flow mode leaves scan_en
# free, so the shift paths along the chains get hold repair there too.
repair_timing -setup -max_passes 800 -verbose
report_worst_slack -max -digits 1
report_tns -digits 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
save_stage cts
report_design_area
