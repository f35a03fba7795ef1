# Top placement

source flow/common.tcl
open_stage scan
set block [ord::get_db_block]

# Replace synthesis buffers with port buffers
remove_buffers
buffer_ports

# Buffer the test ports that buffer_ports leaves alone
# buffer_ports skips inputs under case analysis, such as test_mode, and a
# chain input once crossed the strip as a bare net with a slew of 2.7 ns.
# Every test port without a buffer of its own gets one, inserted by odb,
# because insert_buffer takes no port as a load.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set test_ports {test_mode scan_en}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend test_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set inserted 0
foreach name $test_ports {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "top_place: no port $name"
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  set single [expr {[llength $iterms] == 1 ? [[[[lindex $iterms 0] getInst] getMaster] getName] : ""}]
  if {[string match BUF* $single]} continue
  set buffer [odb::dbInst_create $block $buffer_master test_port_buffer_$inserted]
  set inner [odb::dbNet_create $block test_port_net_$inserted]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  incr inserted
}
global_connect
puts "Buffered $inserted test ports"

# Place globally, driven by timing and routability
# The target density leaves a fifth of the free space above the lowest
# feasible density, room for repair buffers and for the router.
set lowest [gpl::get_global_placement_uniform_density]
set density [expr {min(0.92, $lowest + 0.2 * (1.0 - $lowest) + 0.01)}]
puts [format "Placement density %.3f (lowest feasible %.3f)" $density $lowest]
global_placement -timing_driven -routability_driven -density $density
global_connect
estimate_parasitics -placement

# Repair slew, capacitance, fanout and tie fanout
# test_mode is freed from its case analysis for the repair, because the
# repair passes over nets that the case analysis holds constant, and the
# test_mode and phase gating nets then reached sign-off unrepaired. The
# margin of 30% covers routed wires of 0.247 fF/um against the estimate's
# 0.173 fF/um.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 30 -cap_margin 30 -verbose
set_case_analysis 0 [get_ports test_mode]
repair_tie_fanout -separation 2.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2.0 TIEHIx1_ASAP7_75t_L/H

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Check supplies after the cells are placed
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage place

# Record size and density
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [$master isBlock]} continue
  incr cells
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set summary [open $build_dir/reports/place_summary.txt w]
foreach channel [list stdout $summary] {
  puts $channel [format "cells %d" $cells]
  puts $channel [format "cell_area_um2 %.1f" $cell_area]
  puts $channel [format "density %.3f" $density]
  puts $channel [format "flow_mode_wns_ps %.1f" [sta::worst_slack -max]]
  puts $channel [format "flow_mode_tns_ps %.1f" [sta::total_negative_slack -max]]
}
close $summary
report_design_area
