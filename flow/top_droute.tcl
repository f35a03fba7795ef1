# Top detailed route

source flow/common.tcl
set ::clock_tree_built 1
open_stage groute
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {![grt::have_routes]} {
  error "top_droute: the global route stage left no routes"
}

# Route on the layers of the global route
set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
puts "Routing on $bottom to $top"
# The number of passes is bounded as at the tile, and sign-off counts what
# the last pass leaves.
set_routing_layers -signal $bottom-$top
detailed_route -output_drc $build_dir/reports/route_drc.rpt -drc_report_iter_step 1 -verbose 1 \
  -droute_end_iter [expr {$::env(ROUTE_PASSES) - 1}]
set violations [detailed_route_num_drvs]
puts "Router violations: $violations"
if {![design_is_routed]} {
  error "top_droute: the design has unrouted nets"
}

# Check antennas by the technology rules
set antenna_nets [check_antennas -report_file $build_dir/reports/route_antennas.rpt]
puts "Nets with antenna violations: $antenna_nets"

save_stage route

# Record the routed figures
set summary [open $build_dir/reports/route_summary.txt w]
foreach channel [list stdout $summary] {
  puts $channel "drc_violations $violations"
  puts $channel "antenna_nets $antenna_nets"
}
close $summary
report_design_area
