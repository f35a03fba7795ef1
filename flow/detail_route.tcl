# Detailed routing

source flow/common.tcl
open_stage grt
if {![grt::have_routes]} {
  error "the global route stage left no routes"
}

# Route, keeping the violations of the last pass
# The number of passes is bounded, because at 77% utilization the tile's
# second pass alone ran over an hour (tile-route-2). What the last pass
# leaves is reported, and sign-off's routing check counts it.
set passes $::env(ROUTE_PASSES)
detailed_route -output_drc $build_dir/reports/route_drc.rpt -drc_report_iter_step 1 -verbose 1 \
  -droute_end_iter [expr {$passes - 1}]
set violations [detailed_route_num_drvs]
puts "Router violations: $violations"
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

# Check antennas by the technology rules
check_antennas -report_file $build_dir/reports/route_antennas.rpt

save_stage route
report_design_area
