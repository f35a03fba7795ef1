# Top fill and final views

source flow/common.tcl
set ::clock_tree_built 1
open_stage route
set_propagated_clock [all_clocks]

# Fill the gaps between cells
# Each Vt flavor has its own fillers. Decap cells are left out, because
# placed after routing they can break spacing to the wires beside them.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Write the database, DEF and netlists before extraction
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_power.v

# Extract parasitics with the platform's rules, one set for both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}

# Record timing in the flow mode and in func
set summary [open $build_dir/reports/final_summary.txt w]
foreach channel [list stdout $summary] {
  puts $channel [format "flow_mode_wns_ps %.1f" [sta::worst_slack -max]]
  puts $channel [format "flow_mode_tns_ps %.1f" [sta::total_negative_slack -max]]
  puts $channel [format "flow_mode_hold_wns_ps %.1f" [sta::worst_slack -min]]
}
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > $build_dir/reports/final_func_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build_dir/reports/final_func_hold.rpt
report_clock_latency -digits 1 > $build_dir/reports/final_func_latency.rpt
foreach channel [list stdout $summary] {
  puts $channel [format "func_wns_ps %.1f" [sta::worst_slack -max]]
  puts $channel [format "func_tns_ps %.1f" [sta::total_negative_slack -max]]
  puts $channel [format "func_hold_wns_ps %.1f" [sta::worst_slack -min]]
  puts $channel [format "func_failing_endpoints %d" [sta::endpoint_violation_count max]]
}
close $summary
report_design_area
puts "Wrote final.odb, final.def, final.v, final_power.v and final.spef after [expr {[clock seconds] - $stage_start}] s"
