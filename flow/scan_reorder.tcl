# Scan chain order by clock leaf

# Follow a net through buffers to the scan inputs it feeds
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $iterm
    } elseif {[string match BUF* $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend loads {*}[scan_loads $out]
      }
    }
  }
  return $loads
}

proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the input pin nearest to a net from which buffers lead to the port
# alone. A buffer that also feeds functional logic stays on its flop, so the
# pin below it is returned instead.
proc port_sink {net port_net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} continue
    if {$out eq $port_net} {
      return $iterm
    }
    set below [port_sink $out $port_net]
    if {$below eq ""} continue
    set loads [lmap load [$out getITerms] {expr {[$load getIoType] eq "OUTPUT" ? [continue] : $load}}]
    if {[llength $loads] == 1 && [llength [$out getBTerms]] == 0} {
      return $iterm
    }
    return $below
  }
  return ""
}

# Trace one chain from its scan input port to its scan output port
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set first_net ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} break
    if {[llength $loads] > 1} {
      error "scan reorder: chain $chain forks after [llength $flops] flops"
    }
    set flop [[lindex $loads 0] getInst]
    if {$first_net eq ""} {
      set first_net [[lindex $loads 0] getNet]
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }

  # Find the pin that carries the last flop's output towards scan_out
  set port [$block findBTerm "scan_out\[$chain\]"]
  set sink ""
  if {[$port getNet] eq $net} {
    set sink $port
  }
  if {$sink eq ""} {
    set sink [port_sink $net [$port getNet]]
  }
  if {$sink eq ""} {
    error "scan reorder: chain $chain does not end on scan_out\[$chain\]"
  }
  return [list $first_net $flops $sink]
}

# Remove buffers that drive nothing, and the nets they leave
proc remove_unloaded_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0)} continue
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

# Order the flops of every chain again once the tree is built
# The flops are grouped by the clock net at their CLK pin, so that most hops
# launch and capture on one leaf of the tree. Such a hop sees only the
# leaf's wire skew, and needs no hold buffer. The groups are dealt to the
# chains as vertical stripes by their centre, in the order of the chain
# ports, and each chain runs down its stripe's west half and back up its
# east half. Chain lengths may differ by a group.
proc reorder_scan_chains {chains report_file} {
  set ends {}
  set all_flops {}
  set hops_before 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [trace_chain $chain] first_net flops sink
    lappend ends [list $first_net $sink]
    lappend all_flops {*}$flops
  }
  set total [llength $all_flops]

  # Group by clock net
  set groups [dict create]
  foreach flop $all_flops {
    set clock [[[$flop findITerm CLK] getNet] getName]
    dict lappend groups $clock $flop
  }
  set located {}
  dict for {clock flops} $groups {
    set x 0.0
    set y 0.0
    foreach flop $flops {
      lassign [pin_center [$flop findITerm CLK]] fx fy
      set x [expr {$x + $fx}]
      set y [expr {$y + $fy}]
    }
    set count [llength $flops]
    lappend located [list $flops [expr {$x / $count}] [expr {$y / $count}]]
  }

  # Deal the groups to stripes of about equal flop count
  set located [lsort -real -index 1 $located]
  set stripes {}
  set stripe {}
  set filled 0
  foreach group $located {
    lappend stripe $group
    incr filled [llength [lindex $group 0]]
    if {$filled >= ([llength $stripes] + 1) * $total / double($chains) && [llength $stripes] < $chains - 1} {
      lappend stripes $stripe
      set stripe {}
    }
  }
  lappend stripes $stripe
  if {[llength $stripes] != $chains} {
    error "scan reorder: [llength $stripes] stripes for $chains chains"
  }

  set report [open $report_file w]
  set same_leaf 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set stripe_groups [lsort -real -index 1 [lindex $stripes $chain]]
    set half [expr {[llength $stripe_groups] / 2}]
    set down [lsort -real -decreasing -index 2 [lrange $stripe_groups 0 [expr {$half - 1}]]]
    set up [lsort -real -index 2 [lrange $stripe_groups $half end]]

    # Order each group from the flop nearest the previous one
    set order {}
    set last_x 0
    set last_y 0
    foreach group [concat $down $up] {
      set remaining [lindex $group 0]
      while {[llength $remaining] > 0} {
        set best 0
        set best_distance ""
        for {set index 0} {$index < [llength $remaining]} {incr index} {
          lassign [pin_center [[lindex $remaining $index] findITerm CLK]] x y
          set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
        set flop [lindex $remaining $best]
        set remaining [lreplace $remaining $best $best]
        lassign [pin_center [$flop findITerm CLK]] last_x last_y
        lappend order $flop
      }
    }

    # Connect the chain in its new order
    lassign [lindex $ends $chain] previous sink
    set previous_clock ""
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set clock [[$flop findITerm CLK] getNet]
      if {$clock eq $previous_clock} {
        incr same_leaf
      }
      set previous_clock $clock
      set previous [[$flop findITerm QN] getNet]
    }
    $sink connect $previous
    puts $report "chain $chain flops [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
  }
  close $report
  set removed [remove_unloaded_buffers]
  puts "scan reorder: $total flops in $chains chains, [dict size $groups] clock groups, $same_leaf hops within one clock net, $removed buffers removed"
}
