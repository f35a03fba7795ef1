# Clock latency balance

# The tree builder balances the clock gates' input pins with the free
# registers, not the registers behind the gates, which come out up to
# 230 ps later. Each branch whose registers all arrive early gets a chain
# of delay cells at its root, so that it ends near the latest register.
# Latencies are read at the slow corner, and the chains are sized in a few
# rounds because a cell's delay depends on what it drives.

proc clock_sinks {} {
  set sinks {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    lappend sinks $pin
  }
  return $sinks
}

# Latest arrival below each clock net, and the tree's shape
proc clock_tree_shape {root_net} {
  global clock_children clock_latest clock_nets clock_net_object clock_direct_latest clock_direct_pins
  array unset clock_children
  array unset clock_latest
  array unset clock_net_object
  array unset clock_direct_latest
  array unset clock_direct_pins
  set clock_nets {}
  set sinks [dict create]
  foreach pin [clock_sinks] {
    dict set sinks [get_full_name $pin] 1
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    set net_object [get_nets -quiet -of_objects $pin]
    if {$net_object eq "NULL" || $net_object eq ""} {
      continue
    }
    set net [get_full_name $net_object]
    if {![info exists clock_latest($net)] || $arrival > $clock_latest($net)} {
      set clock_latest($net) $arrival
      set clock_direct_latest($net) $arrival
    }
    lappend clock_direct_pins($net) $pin
  }

  # Walk down from the root through buffers, inverters and gates
  set root_name [get_full_name $root_net]
  set clock_net_object($root_name) $root_net
  set queue [list $root_name]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend clock_nets $net
    set clock_children($net) {}
    foreach load [get_pins -of_objects $clock_net_object($net) -filter "direction==input"] {
      if {[dict exists $sinks [get_full_name $load]]} {
        continue
      }
      set inst [get_cells -of_objects $load]
      foreach output [get_pins -of_objects $inst -filter "direction==output"] {
        set child_net [get_nets -quiet -of_objects $output]
        if {$child_net ne "" && $child_net ne "NULL"} {
          set child_name [get_full_name $child_net]
          set clock_net_object($child_name) $child_net
          lappend clock_children($net) $child_name
          lappend queue $child_name
        }
      }
    }
  }

  # Carry the latest arrival up the tree
  foreach net [lreverse $clock_nets] {
    foreach child $clock_children($net) {
      if {[info exists clock_latest($child)] &&
          (![info exists clock_latest($net)] || $clock_latest($child) > $clock_latest($net))} {
        set clock_latest($net) $clock_latest($child)
      }
    }
  }
}

# Branches that end at least one step early, highest first
# Branches that end at least one step early, highest first
# A net that drives registers beside further buffers can have early
# registers of its own: those get a chain of their own.
proc early_branches {net target step} {
  global clock_children clock_latest clock_direct_latest clock_direct_pins
  if {![info exists clock_latest($net)]} {
    return {}
  }
  set deficit [expr {$target - $clock_latest($net)}]
  if {$deficit >= $step} {
    return [list [list net $net $deficit]]
  }
  set branches {}
  if {[llength $clock_children($net)] > 0 && [info exists clock_direct_latest($net)]} {
    set direct_deficit [expr {$target - $clock_direct_latest($net)}]
    if {$direct_deficit >= $step} {
      lappend branches [list pins $net $direct_deficit]
    }
  }
  foreach child $clock_children($net) {
    lappend branches {*}[early_branches $child $target $step]
  }
  return $branches
}

proc balance_clock {root_net delay_cell sink_cell cell_delay step rounds} {
  global clock_latest clock_net_object clock_direct_pins
  set root_name [get_full_name $root_net]
  set inserted 0
  estimate_parasitics -placement
  clock_tree_shape $root_net
  set target $clock_latest($root_name)
  for {set round 1} {$round <= $rounds} {incr round} {
    if {$round > 1} {
      estimate_parasitics -placement
      clock_tree_shape $root_net
    }
    set branches [early_branches $root_name $target $step]
    puts [format "balance %s round %d: latest %.1f ps against %.1f, %d early branches" $root_name $round \
      $clock_latest($root_name) $target [llength $branches]]
    if {[llength $branches] == 0} {
      break
    }

    # Insert a chain ahead of the driver of each early branch
    # The chain feeds only the driver's clock input, so the tree's own
    # buffer still drives the branch and its slew is kept.
    foreach branch $branches {
      lassign $branch kind net deficit
      set driver [get_cells -of_objects [get_pins -of_objects $clock_net_object($net) -filter "direction==output"]]
      set origin [[sta::sta_to_db_inst $driver] getLocation]
      set location [list [microns [lindex $origin 0]] [microns [lindex $origin 1]]]
      set count [expr {max(1, int($deficit / $cell_delay))}]

      # Delay the registers on the net itself, the last cell driving them
      if {$kind eq "pins"} {
        set cells [concat [lrepeat [expr {$count - 1}] $delay_cell] [list $sink_cell]]
        foreach cell $cells {
          insert_buffer -buffer_cell $cell -load_pins $clock_direct_pins($net) -location $location \
            -buffer_name clock_delay_${inserted} -net_name clock_delay_net_${inserted}
          incr inserted
        }
        continue
      }

      # Delay the driver of the branch
      set clock_input ""
      foreach pin [get_pins -of_objects $driver -filter "direction==input"] {
        set input_net [get_nets -quiet -of_objects $pin]
        if {$input_net ne "" && $input_net ne "NULL" && [info exists clock_net_object([get_full_name $input_net])]} {
          set clock_input $pin
        }
      }
      if {$clock_input eq ""} {
        error "balance: no clock input on the driver of $net"
      }
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $delay_cell -load_pins [list $clock_input] -location $location \
          -buffer_name clock_delay_${inserted} -net_name clock_delay_net_${inserted}
        incr inserted
      }
    }
    detailed_placement
  }
  estimate_parasitics -placement
  clock_tree_shape $root_net
  puts "balance $root_name: $inserted delay cells"
  return $inserted
}

# Take the tree off each clock gate that drives few registers: the tree
# builder gives every gated net a root buffer and a level of branch
# buffers, which for eight registers adds latency, area and power.
proc collapse_small_gated_trees {max_sinks} {
  set block [ord::get_db_block]
  set gates 0
  set removed 0
  set nets 0
  set rules 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sinks {}
    set buffers {}
    set queue [list $gated]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match BUF* $master]} {
          lappend buffers $load
          set out [[$load findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend queue $out
          }
        } elseif {[string match INV* $master]} {
          # The tree builder's dummy loads are inverters that drive nothing
          set out [[$load findITerm Y] getNet]
          if {$out ne "NULL" && [llength [$out getITerms]] > 1} {
            error "collapse: inverter [$load getName] in the tree of [$inst getName] drives a net"
          }
          lappend buffers $load
        } else {
          lappend sinks $iterm
        }
      }
    }
    if {[llength $buffers] == 0 || [llength $sinks] > $max_sinks} continue
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $gated
    }
    set outs {}
    foreach buffer $buffers {
      set out [[$buffer findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend outs $out
      }
      odb::dbInst_destroy $buffer
      incr removed
    }
    # The tree's nets are empty only once every buffer is gone
    foreach out $outs {
      if {[llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
        odb::dbNet_destroy $out
        incr nets
      }
    }
    # The tree builder gave the gate's output, as the root of its tree, the
    # double-spacing rule. Now that it reaches the registers' clock pins
    # among the transpose buffer's dense cells, the rule is taken off: in
    # tile-route-11, 754 of the 1,151 router violations between y = 40 and
    # 80 um lay on these nets.
    if {[$gated getNonDefaultRule] ne "NULL"} {
      $gated setNonDefaultRule NULL
      incr rules
    }
    incr gates
  }
  puts "collapse: $removed tree buffers and $nets nets taken off $gates clock gates with at most $max_sinks registers, $rules non-default rules cleared"
  return $removed
}
