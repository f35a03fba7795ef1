# Top hold repair in one mode

source flow/common.tcl
source flow/top_clocks.tcl
set mode $::env(HOLD_MODE)
if {$mode ni {func shift capture flow}} {
  error "top_hold: HOLD_MODE must be func, shift, capture or flow, not '$mode'"
}
set parasitics placement
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) ne ""} {
  set parasitics $::env(PARASITICS)
}
if {$parasitics ni {placement global_routing}} {
  error "top_hold: PARASITICS must be placement or global_routing, not '$parasitics'"
}
set buffer_percent 3
if {[info exists ::env(HOLD_BUFFER_PERCENT)] && $::env(HOLD_BUFFER_PERCENT) ne ""} {
  set buffer_percent $::env(HOLD_BUFFER_PERCENT)
}

# Read the sequential Liberty without the clock gates' condition
# The platform's Liberty makes the clock gates' CLK to GCLK arc conditional
# on ENA and SE, and with scan_en held at 1 in shift the timer passes no
# edge through a gate, so no register behind a clock gate had its hold
# timed. Run-time copies in the build folder drop the condition. The gates
# pass the clock whenever ENA or SE is 1, so the arc stands in every mode.
set gate_condition {when : "(ENA) + (!ENA * SE)";}
file mkdir $build_dir/liberty
dict for {corner libraries} $corner_libs {
  set read {}
  foreach library $libraries {
    if {[string match *_SEQ_* [file tail $library]]} {
      set handle [open $library]
      set text [read $handle]
      close $handle
      set stripped [string map [list $gate_condition {}] $text]
      if {[string length $stripped] == [string length $text]} {
        error "top_hold: no clock gate condition in $library"
      }
      set library $build_dir/liberty/[file tail $library]
      set handle [open $library w]
      puts -nonewline $handle $stripped
      close $handle
    }
    lappend read $library
  }
  dict set corner_libs $corner $read
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
open_stage $::env(IN_STAGE)
set_propagated_clock [all_clocks]

# Estimate the wires, then read the constraints again
# The port budgets count from the register nearest the mean arrival, which
# the SDC picks when it is read. Read before the estimate, it picks from a
# tree without wires.
if {$parasitics eq "global_routing"} {
  if {![grt::have_routes]} {
    error "top_hold: $::env(IN_STAGE) has no global routes"
  }
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set tag $::env(OUT_STAGE)_$mode
set summary [open $build_dir/reports/${tag}_summary.txt w]
proc record {summary when} {
  foreach channel [list stdout $summary] {
    foreach corner {slow fast} {
      puts $channel [format "%s_%s_setup_wns_ps %.1f" $when $corner [sta::worst_slack -corner $corner -max]]
      puts $channel [format "%s_%s_hold_wns_ps %.1f" $when $corner [sta::worst_slack -corner $corner -min]]
    }
    puts $channel [format "%s_hold_failing_endpoints %d" $when [sta::endpoint_violation_count min]]
  }
}
record $summary before
report_checks -path_delay min -group_path_count 20 -digits 1 \
  > $build_dir/reports/${tag}_before.rpt

# Open the global routes to the repair
# The legalizer runs once first, so that the repair can place its buffers.
if {$parasitics eq "global_routing"} {
  detailed_placement
  global_route -start_incremental -allow_congestion
}

# Repair hold at both corners
# The clock tree stage repairs hold in the flow mode, where every clock mux
# selects clk and reg_clk, so it never times the scan phases, nor the chain
# hops into and out of the register port's segment. In func it repairs the
# input hold that the tree stage's capped repair left. The cap on the
# buffers (HOLD_BUFFER_PERCENT of the instances) bounds the repair if the
# misses turn out to be on paths that buffers cannot mend, and what remains
# is reported. No buffer may take a path below 20 ps of setup slack, because
# the op_desc inputs have only 35 to 50 ps at SS.
set cells_before [llength [[ord::get_db_block] getInsts]]
if {[catch {repair_timing -hold -hold_margin 10 -setup_margin 20 -max_buffer_percent $buffer_percent -verbose} message]} {
  puts "Hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
puts "Hold repair in $mode added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells"

# Route the changed nets
if {$parasitics eq "global_routing"} {
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
global_connect
record $summary after
close $summary
report_checks -path_delay min -group_path_count 20 -digits 1 \
  > $build_dir/reports/${tag}_after.rpt
save_stage $::env(OUT_STAGE)
report_design_area
