# Slew, setup and hold repair on the routed database

source flow/common.tcl
# The repair can be skipped with ECO_START=placed, to route again from the
# repaired placement that an earlier run saved with its list of changed cells
set eco_start repair
if {[info exists ::env(ECO_START)] && $::env(ECO_START) ne ""} {
  set eco_start $::env(ECO_START)
}
if {$eco_start ni {repair placed}} {
  error "eco: unknown ECO_START '$eco_start'"
}
open_stage [dict get {repair route placed eco_placed} $eco_start]
set block [ord::get_db_block]

# Time with the extracted wires at both corners
proc extract_and_read {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
if {$eco_start eq "repair"} {
  extract_and_read $build_dir/route.spef
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

if {$eco_start eq "repair"} {
  # Note every cell and where it stands
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
  }

  # Repair, in this order: slew and capacitance of the gates that drive the
  # routed wires (the flow repairs them last at global route), setup at the
  # slow corner, then hold at both corners keeping setup. The hold margin is
  # that of the clock tree stage, and covers the few picoseconds that a tile
  # loses inside the top.
  # Take hold buffers off the failing setup paths where the extracted wires
  # leave hold slack for it (flow/hold_prune.tcl). This runs ahead of
  # incremental routing, inside which remove_buffers stopped with GRT-0703
  # on tile-route-11, so the merged nets are marked for routing after it by
  # connecting their loads again.
  source flow/hold_prune.tcl
  prune_hold_buffers hold* 0.0 10.0
  global_route -start_incremental
  foreach name [lsort -unique $::pruned_loads] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      $iterm disconnect
      $iterm connect $net
    }
  }

  # Route the merged nets before the repairs, which build their buffer trees
  # from the global routes (RSZ-0074 on a merged net otherwise)
  global_route -end_incremental -allow_congestion -congestion_iterations 10
  global_route -start_incremental
  repair_design -verbose
  repair_timing -setup -verbose
  # Pad the hold misses at each register's own data pin
  # The misses here are few and small, from the cells that setup repair made
  # faster. repair_timing -hold circled for over an hour on tile-route-11,
  # on a register whose fix lay on a failing setup path, at about 40 s an
  # iteration with the incremental routes.
  set hold_misses {}
  foreach pin [get_pins -hierarchical {*/D */SI}] {
    set hold [get_property $pin slack_min]
    if {[string is double -strict $hold] && $hold < 0.0} {
      lappend hold_misses [get_full_name $pin]
    }
  }
  puts "ECO: [llength $hold_misses] data and scan inputs miss hold"
  if {[llength $hold_misses] > 0} {
    pad_hold_endpoints BUFx2_ASAP7_75t_R 10.0 20.0 8 $hold_misses
  }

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

  # Keep the repaired placement and the cells that were added, resized or
  # moved, from which the routing below can be redone
  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getMaster] [$inst getLocation]]} {
      lappend changed_cells $name
    }
  }
  foreach name [lsort -unique $::pruned_loads] {
    if {[$block findInst $name] ne "NULL" && $name ni $changed_cells} {
      lappend changed_cells $name
    }
  }
  set list [open $build_dir/eco_changed.txt w]
  puts $list [join $changed_cells \n]
  close $list
  save_stage eco_placed
} else {
  set list [open $build_dir/eco_changed.txt]
  set changed_cells [split [string trim [read $list]] \n]
  close $list
  puts "ECO: [llength $changed_cells] changed cells from eco_changed.txt"
}

# Take the tree's double-spacing rule off the clock port's net
# The pins on the tracks beside clk broke its spacing on M5 at the north edge
# in tile-route-12 (2 of the router's 7 violations).
set clock_port_net [$block findNet clk]
set clock_port_rule 0
if {$clock_port_net ne "NULL" && [$clock_port_net getNonDefaultRule] ne "NULL"} {
  $clock_port_net setNonDefaultRule NULL
  set clock_port_rule 1
  puts "ECO: non-default rule taken off the clock port's net"
}

# ECO_ROUTE=full routes every net again from a fresh global route, as the
# route stages do; the default unroutes only the nets around the changes. The
# incremental route of nearly every net (try 4 of tile-eco-1) ended in a
# crash of the detailed router after an hour.
set eco_route incremental
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) ne ""} {
  set eco_route $::env(ECO_ROUTE)
}
if {$eco_route ni {incremental full}} {
  error "eco: unknown ECO_ROUTE '$eco_route'"
}
if {$eco_route eq "full"} {
  if {$eco_start eq "repair"} {
    # Close the incremental route that the repair opened
    global_route -end_incremental
  }
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr changed
    }
  }
  puts "ECO: [llength $changed_cells] changed cells, every net routed again ($changed wires removed)"
  # The layers and adjustment of the global route stage
  set tech [ord::get_db_tech]
  set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
  set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
  set clock_bottom [[$tech findRoutingLayer [$block getMinLayerForClock]] getName]
  set_routing_layers -signal $bottom-$top -clock $clock_bottom-$top
  set_global_routing_layer_adjustment $bottom-$top 0.25
  pin_access
  global_route -congestion_report_file $build_dir/reports/eco_congestion.rpt -verbose
  global_connect
} else {
  if {$eco_start eq "placed"} {
    global_route -start_incremental
  }

  # Unroute every net of a changed cell and of the cells that abut it in its
  # row. With only the changed cells' nets unrouted, the router stopped with
  # DRT-1231 (a pin without access point) on the untouched pins of flops beside
  # new cells. Unrouting every net sent global routing into overflow
  # (GRT-0232).
  set halo [dbu 0.5]
  set rows [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set unrouted [dict create]
  proc unroute_inst {inst} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      dict set ::unrouted [$net getName] $net
    }
  }
  proc unroute_around {insts} {
    set count 0
    foreach inst $insts {
      set box [$inst getBBox]
      set x0 [expr {[$box xMin] - $::halo}]
      set x1 [expr {[$box xMax] + $::halo}]
      foreach entry [dict get $::rows [$box yMin]] {
        lassign $entry a b other
        if {$b >= $x0 && $a <= $x1} {
          unroute_inst $other
          incr count
        }
      }
    }
    return $count
  }
  set changed_insts {}
  foreach name $changed_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend changed_insts $inst
    }
  }
  set neighbours [unroute_around $changed_insts]
  # A second ring: the untouched flops whose pins lay on those nets still had
  # no access point between their neighbours' wires, so the neighbours of every
  # cell on an unrouted net are unrouted too.
  set owners [dict create]
  dict for {name net} $unrouted {
    foreach iterm [$net getITerms] {
      dict set owners [[$iterm getInst] getName] [$iterm getInst]
    }
  }
  incr neighbours [unroute_around [dict values $owners]]
  if {$clock_port_rule} {
    dict set unrouted clk $clock_port_net
  }
  set changed 0
  dict for {name net} $unrouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr changed
    }
  }
  puts "ECO: [llength $changed_cells] changed cells and $neighbours neighbours"
  puts "ECO: $changed nets to route again"
  # Bound the overflow passes: with the stock 50, ending the incremental
  # route on tile-route-11 ran over half an hour in the maze router
  global_route -end_incremental -allow_congestion -congestion_iterations 10 \
    -congestion_report_file $build_dir/reports/eco_congestion.rpt
  global_connect
}

# Route, keeping the violations of the last pass as in the route stage
# The router can stop on pins of untouched cells that find no access point
# between the kept wires (DRT-1231, tile-eco-1). It then routes every signal
# net again on the global routes, whose guides stay.
set passes [expr {$::env(ROUTE_PASSES) - 1}]
if {[catch {detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1 -droute_end_iter $passes} message]} {
  puts "ECO: the incremental route stopped: $message"
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "ECO: every signal net routed again on the global routes ($removed wires removed)"
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1 -droute_end_iter $passes
}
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
