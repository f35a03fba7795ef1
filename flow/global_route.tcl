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
set_global_routing_layer_adjustment $bottom-$top 0.25

# Route, keeping the congestion map
set congestion $build_dir/reports/grt_congestion.rpt
pin_access
global_route -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair with routed wires, then route the changed nets again
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_repair_design.rpt
estimate_parasitics -global_routing
# Hold is left to the routed database's repair stage. Hold repair here,
# with incremental global routing after each move, stalled for over twenty
# minutes at the last few endpoints (tile-route-2) after 2,174 buffers.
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
