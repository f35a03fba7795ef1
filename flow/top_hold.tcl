# Top hold repair in a test mode

source flow/common.tcl
source flow/top_clocks.tcl
set mode $::env(HOLD_MODE)
if {$mode ni {shift capture}} {
  error "top_hold: HOLD_MODE must be shift or capture, not '$mode'"
}
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
open_stage $::env(IN_STAGE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set summary [open $build_dir/reports/hold_${mode}_summary.txt w]
proc record {summary when} {
  foreach channel [list stdout $summary] {
    puts $channel [format "%s_setup_wns_ps %.1f" $when [sta::worst_slack -max]]
    puts $channel [format "%s_hold_wns_ps %.1f" $when [sta::worst_slack -min]]
    puts $channel [format "%s_hold_failing_endpoints %d" $when [sta::endpoint_violation_count min]]
  }
}
record $summary before
report_checks -path_delay min -group_path_count 20 -digits 1 \
  > $build_dir/reports/hold_${mode}_before.rpt

# Repair hold at both corners
# The clock tree stage repairs hold in the flow mode, where every clock mux
# selects clk and reg_clk, so it never times the scan phases, nor the chain
# hops into and out of the register port's segment. The cap of 3% of the instances bounds the repair if the misses turn out to
# be on paths that buffers cannot mend; what remains is reported.
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 3 -verbose} message]} {
  puts "Hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
record $summary after
close $summary
report_checks -path_delay min -group_path_count 20 -digits 1 \
  > $build_dir/reports/hold_${mode}_after.rpt
save_stage $::env(OUT_STAGE)
report_design_area
