# Global routing

source flow/common.tcl
open_stage cts
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Route on the layers that the floorplan stored
set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set clock_bottom [[$tech findRoutingLayer [$block getMinLayerForClock]] getName]
puts "Signal layers $bottom-$top, clock layers $clock_bottom-$top"
set_routing_layers -signal $bottom-$top -clock $clock_bottom-$top
# Keep the adjustment even on every layer. On tile-route-10's tree, 0.4 on
# M2 and 0.3 on M3 gave 87 congested cells under the north-east input pins
# (overflow 176), and 0.5 and 0.35 gave 132 (overflow 869), against 8 (9)
# at 0.25 on every layer, all of them horizontal.
set_global_routing_layer_adjustment $bottom-$top 0.25

# Route, keeping the congestion map
set congestion $build_dir/reports/grt_congestion.rpt
# Route with the congestion left in the report, for the detailed router
# In tile-route-10 the first route left 11 overflows in one row of cells
# under the north-east input pins (x 72 to 78 um) and none elsewhere.
pin_access
global_route -congestion_report_file $congestion -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair with routed wires, then route every net again
# The repairs run outside incremental routing, because its end stopped
# with GRT-0228 (an edge's usage wrapped below zero) after 1,028 resizes
# and 695 buffers (tile-route-10). The slew and capacitance margins cover
# the extracted wires, which left 70 pins over the slew limit at SS where
# the estimate had none (tile-route-9). This is the tile's only hold
# repair, because the routed wires' delay is known here.
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -max_passes 200 -verbose
# Hold repair with buffers alone. The delay cells HB1 to HB4 were tried in
# tile-route-6: as much area as buffers, and 60 ps of setup lost on paths
# that share their fan-in with the fragment input register's data.
repair_timing -hold -hold_margin 10 -verbose
# Pad what the repair leaves at the register's own data pin, where its fix
# lay on a failing setup path (u_aligner.fir_data[73] in tile-route-11,
# -38.9 ps at SS after routing). The misses are read on global-route
# parasitics and padded on placement ones (flow/hold_prune.tcl).
source flow/hold_prune.tcl
set hold_misses [hold_miss_pins]
puts "hold misses after repair: [llength $hold_misses]"
if {[llength $hold_misses] > 0} {
  estimate_parasitics -placement
  pad_hold_endpoints BUFx2_ASAP7_75t_R 10.0 20.0 8 $hold_misses grt_pad
}
detailed_placement
global_route -allow_congestion -congestion_report_file $build_dir/reports/grt_congestion_repair.rpt -verbose
estimate_parasitics -global_routing
check_placement -verbose
global_connect

# Report timing with routed wires
estimate_parasitics -global_routing
set summary [open $build_dir/reports/grt_summary.txt w]
foreach channel [list stdout $summary] {
  puts $channel [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
  puts $channel [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
  puts $channel [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
  puts $channel [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
}
close $summary
report_checks -path_delay max -group_path_count 5 -digits 1 > $build_dir/reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/reports/grt_hold.rpt

save_stage grt
report_design_area
