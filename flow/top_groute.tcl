# Top global route

source flow/common.tcl
source flow/top_clocks.tcl
set ::clock_tree_built 1
open_stage hold
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Set the layer adjustments
# M2 to M5 keep 30% for pin access and the detailed router. M6 and M7 keep
# 15%, because over a staging macro M6 is the only free horizontal layer and
# M7 carries only a few long wires.
foreach {layer adjustment} {M2 0.3 M3 0.3 M4 0.3 M5 0.3 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Keep the clock nets on M4 to M7
# The tree is built and balanced on an M5 estimate (19 ohm/um). Left to the
# router, three quarters of the clock wire went to M2 and M3 (36 to 46
# ohm/um), so at global route the top registers arrived 88 ps later and
# spread 100 ps wider than at the tree, and the chain hops and port
# registers lost that skew in hold.
set_routing_layers -signal M2-M7 -clock M4-M7

# Repair slew and capacitance before routing
# Repair after the route, with incremental routing of the changes, did not
# end within 30 minutes (top-groute-3), so it runs on placement estimates,
# with test_mode free and the margin of placement. The clock nets are
# dont_touch since the tree stage, so the repair stays off them.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 30 -cap_margin 30 -verbose
set_case_analysis 0 [get_ports test_mode]
detailed_placement
check_placement -verbose

# Route, keeping the congestion report
# Congestion is allowed so that the overflow is reported instead of
# stopping the run.
set congestion $build_dir/reports/groute_congestion.rpt
global_route -allow_congestion -congestion_iterations 10 -verbose -congestion_report_file $congestion

# Draw the overflow map
# Each overflowed cell of the report is drawn as a dot, 1 um a pixel, on a
# copy of the die, darker for more overflow.
set die [$block getDieArea]
set width [expr {int(ceil([microns [$die dx]]))}]
set height [expr {int(ceil([microns [$die dy]]))}]
set grid [lrepeat [expr {$width * $height}] 0]
set report [open $congestion]
set overflow_total 0
while {[gets $report line] >= 0} {
  if {[regexp {overflow:(\d+)} $line -> overflow]} {
    set pending $overflow
  } elseif {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
    set x [expr {min($width - 1, int(($x0 + $x1) / 2))}]
    set y [expr {min($height - 1, int(($y0 + $y1) / 2))}]
    set index [expr {($height - 1 - $y) * $width + $x}]
    lset grid $index [expr {[lindex $grid $index] + $pending}]
    incr overflow_total $pending
  }
}
close $report
set image [open $build_dir/reports/groute_overflow.pgm w]
puts $image "P2\n$width $height\n255"
puts $image [join [lmap value $grid {expr {255 - min(255, 40 * $value)}}] " "]
close $image
exec convert $build_dir/reports/groute_overflow.pgm -scale 200% $build_dir/reports/groute_overflow.png
puts "Overflow in the report: $overflow_total"

# Hold was repaired at both corners in the clock tree stage (flow mode) and
# in the hold stage (shift). The next stages repair func and then shift
# again on this route.
check_placement -verbose
global_connect
save_stage grt

# Record timing on the routed estimate in the flow mode
estimate_parasitics -global_routing
set summary [open $build_dir/reports/groute_summary.txt w]
foreach channel [list stdout $summary] {
  puts $channel [format "flow_mode_wns_ps %.1f" [sta::worst_slack -max]]
  puts $channel [format "flow_mode_tns_ps %.1f" [sta::total_negative_slack -max]]
  puts $channel [format "flow_mode_hold_wns_ps %.1f" [sta::worst_slack -min]]
}
report_clock_arrivals "at global route" $summary

# Record timing in func
# The func constraints differ from the flow mode's only in holding scan_en
# low and cutting the chains, so they are read over them in the same
# session. The parasitics are estimated again, because the SDC sets the
# output loads afresh.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > $build_dir/reports/groute_func_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build_dir/reports/groute_func_hold.rpt
report_clock_latency -include_internal_latency -digits 1 > $build_dir/reports/groute_func_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $build_dir/reports/groute_func_electrical.rpt
foreach channel [list stdout $summary] {
  puts $channel [format "func_wns_ps %.1f" [sta::worst_slack -max]]
  puts $channel [format "func_tns_ps %.1f" [sta::total_negative_slack -max]]
  puts $channel [format "func_hold_wns_ps %.1f" [sta::worst_slack -min]]
  puts $channel [format "func_failing_endpoints %d" [sta::endpoint_violation_count max]]
}
close $summary
report_design_area
