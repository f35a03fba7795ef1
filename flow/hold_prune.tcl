# Hold fixes on setup-critical paths

# Hold repair buffers the shortest path of a fan-out tree where it leaves the
# driver, so where an input fans out to a register (the short path) and to
# deep logic (the long one), the buffers sit on the shared trunk and add
# their delay to the setup-critical path too. Once routed wires are known,
# many of them are no longer needed: in tile-route-10 the first hold buffer
# behind frag_in_data[126] held 34 ps of the -103.4 ps setup miss, while the
# register that it protects kept 58 ps of hold slack at FF.
#
# prune_hold_buffers takes off each hold buffer whose output is on a path
# that misses setup by more than setup_limit (ps), as long as the hold slack
# behind it, less the buffer's own early delay, stays at or above
# hold_margin (ps). Buffers are taken worst setup first, one at a time, and
# the slacks are read again after each, so a chain loses only as many as its
# hold slack allows. Whatever hold then misses is left to repair_timing -hold.
# The cells that each removed buffer drove are kept in ::pruned_loads, so
# that their nets can be routed again.

proc hold_buffer_early_delay {name} {
  set delays {}
  foreach edge {rise fall} {
    set in [get_property [get_pins $name/A] arrival_min_$edge]
    set out [get_property [get_pins $name/Y] arrival_min_$edge]
    if {[string is double -strict $in] && [string is double -strict $out]} {
      lappend delays [expr {$out - $in}]
    }
  }
  if {[llength $delays] == 0} {
    return ""
  }
  return [tcl::mathfunc::max {*}$delays]
}

proc prune_hold_buffers {pattern setup_limit hold_margin} {
  set block [ord::get_db_block]
  set ::pruned_loads {}
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $pattern $name]} continue
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} continue
    if {[$inst isDoNotTouch]} continue
    set slack [get_property [get_pins $name/Y] slack_max]
    if {![string is double -strict $slack] || $slack >= $setup_limit} continue
    lappend candidates [list $slack $name]
  }
  set removed 0
  set kept_hold 0
  foreach entry [lsort -real -index 0 $candidates] {
    set name [lindex $entry 1]
    if {[$block findInst $name] eq "NULL"} continue
    # Read the slacks again, since earlier removals changed them
    set setup [get_property [get_pins $name/Y] slack_max]
    if {![string is double -strict $setup] || $setup >= $setup_limit} continue
    set hold [get_property [get_pins $name/Y] slack_min]
    set delay [hold_buffer_early_delay $name]
    if {![string is double -strict $hold] || $delay eq ""} continue
    if {$hold - $delay < $hold_margin} {
      incr kept_hold
      continue
    }
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] {
      lappend ::pruned_loads [get_full_name [get_cells -of_objects $pin]]
    }
    remove_buffers $name
    incr removed
  }
  puts [format "hold prune: %d hold buffers on paths under %.1f ps of setup slack, %d removed, %d kept for hold" \
    [llength $candidates] $setup_limit $removed $kept_hold]
  return $removed
}

# Pad the hold misses that repair_timing -hold leaves
# The repair leaves an endpoint whose only fix would lie on a failing setup
# path, such as u_aligner.fir_data[73] behind its fragment input trunk in
# tile-route-11 (-46.0 ps). A buffer chain at the register's own data pin
# delays that register alone, as long as its own setup slack allows.
# insert_buffer stops with a floating-point exception (signal 8) on
# global-route parasitics, so this runs on extracted or placement ones: the
# global route stage lists the misses on its own parasitics (hold_miss_pins)
# and pads only those, on placement ones.
proc hold_miss_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical */D] {
    set hold [get_property $pin slack_min]
    if {[string is double -strict $hold] && $hold < 0.0} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

proc pad_hold_endpoints {cell hold_margin setup_margin max_cells {names {}} {prefix hold_pad}} {
  set padded 0
  set inserted 0
  if {[llength $names] > 0} {
    set candidates [get_pins $names]
  } else {
    set candidates [get_pins -hierarchical */D]
  }
  foreach pin $candidates {
    set hold [get_property $pin slack_min]
    if {![string is double -strict $hold] || $hold >= 0.0} continue
    set name [get_full_name $pin]
    set instance [get_cells -of_objects $pin]
    set count 0
    while {$hold < $hold_margin && $count < $max_cells} {
      set setup [get_property $pin slack_max]
      if {![string is double -strict $setup] || $setup < $setup_margin} break
      set location [[sta::sta_to_db_inst $instance] getLocation]
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]] \
        -buffer_name ${prefix}_${inserted} -net_name ${prefix}_net_${inserted}
      incr inserted
      incr count
      set hold [get_property $pin slack_min]
    }
    if {$count > 0} {
      incr padded
      puts [format "hold pad: %s takes %d cells, hold slack %.1f ps" $name $count $hold]
    }
  }
  puts "hold pad: $inserted cells at $padded registers"
  return $inserted
}
