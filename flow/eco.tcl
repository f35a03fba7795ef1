# Timing repair on the routed database

source flow/common.tcl
open_stage route
set block [ord::get_db_block]

# Time with the extracted wires at both corners
proc extract_and_read {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
extract_and_read $build_dir/route.spef
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Note every cell and where it stands
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}

# Repair hold at both corners, keeping setup
# The margin is that of the clock tree stage.
global_route -start_incremental
repair_timing -hold -hold_margin 10 -verbose

# Legalize only the new and resized cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Unroute every net whose pins were added, resized or moved
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr changed
    }
  }
}
puts "ECO: $changed nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt
global_connect

# Route the changed nets
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1 -droute_end_iter [expr {$::env(ROUTE_PASSES) - 1}]
puts "Router violations: [detailed_route_num_drvs]"
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
check_antennas -report_file $build_dir/reports/eco_antennas.rpt
save_stage eco

# Report with the new wires
extract_and_read $build_dir/eco.spef
set summary [open $build_dir/reports/eco_summary.txt w]
foreach channel [list stdout $summary] {
  puts $channel [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
  puts $channel [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
  puts $channel [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
  puts $channel [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
}
close $summary
report_design_area
