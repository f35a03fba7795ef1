# Fill and final views

source flow/common.tcl
# The routed database, or the one that the ECO stage repaired (FINAL_FROM=eco)
set from route
if {[info exists ::env(FINAL_FROM)] && $::env(FINAL_FROM) ne ""} {
  set from $::env(FINAL_FROM)
}
if {$from ni {route eco}} {
  error "finish: unknown FINAL_FROM '$from'"
}
open_stage $from

# Fill the gaps between cells
# Each Vt flavor needs its own fillers, since a gap takes the implant of
# its neighbors. Only the plain fillers are used, because decap cells added
# after routing can break spacing to the wires next to them.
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

# Write the database, DEF and netlist before extraction, which drops the
# router's patches
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_power.v

# Extract parasitics, one rule set for both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area
puts "Wrote final.odb, final.def, final.v and final.spef after [expr {[clock seconds] - $stage_start}] s"
