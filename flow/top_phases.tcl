# Top scan phase balance

source flow/common.tcl
source flow/top_clocks.tcl
set ::env(SIGNOFF_MODE) capture
set ::clock_tree_built 1
# The slow corner alone: in a session with both corners, the divided clocks take
# the slow latency up to the divider at the fast corner too, and the slow data
# arrivals behind them came out 450 ps early (scan_out in top-route-10)
open_stage cts slow
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set db [ord::get_db]
set core_period 888.8

# Open the clock nets to the phase chains
release_clock_network

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Tell whether a net comes from the divider through buffers and inverters
proc from_divider {net} {
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    if {[string match u_scan_clock* [$driver getName]]} {
      return 1
    }
    set inputs [signal_inputs $driver]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# Find a clock mux and its phase input
# The mux is the first cell with more than one input behind a clock pin,
# past tree buffers, clock gates and any delay chain of the tree stage.
# Synthesis maps it to an AO21 whose phase comes through an AND2 with
# test_mode, which the muxes can share, so the chain goes at the mux's own
# input behind that gate. Repair buffers between the gate and the mux are
# stepped over.
proc mux_phase_input {net} {
  for {set depth 0} {$depth < 60} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "top_phases: no clock mux found behind [$net getName]"
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inputs [signal_inputs $driver]
    if {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
      continue
    }
    foreach input $inputs {
      if {[from_divider [$input getNet]]} {
        return $input
      }
      set gate [driver_of [$input getNet]]
      while {$gate ne "" && [llength [signal_inputs $gate]] == 1} {
        set gate [driver_of [[lindex [signal_inputs $gate] 0] getNet]]
      }
      if {$gate eq ""} continue
      foreach gate_input [signal_inputs $gate] {
        if {[from_divider [$gate_input getNet]]} {
          return $input
        }
      }
    }
    error "top_phases: the mux [$driver getName] has no input from the divider"
  }
  error "top_phases: no clock mux found behind [$net getName]"
}

proc phase_input {pair} {
  return [mux_phase_input [[[[ord::get_db_block] findInst u_tile_[expr {2 * $pair}]] findITerm clk] getNet]]
}

# Mean latency of the top's registers on phase 2, behind its edge
# The register port's registers are counted apart from the pair's.
proc phase_2_latencies {} {
  set sums [dict create register {0.0 0} pair {0.0 0}]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set pin [sta::find_pin "[$inst getName]/CLK"]
    if {"scan_clk_2" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    set group [expr {[string match u_register_port* [$inst getName]] ? "register" : "pair"}]
    lassign [dict get $sums $group] sum count
    dict set sums $group [list [expr {$sum + [get_property $pin arrival_max_rise] - 2 * $::core_period}] [expr {$count + 1}]]
  }
  set means [dict create]
  dict for {group entry} $sums {
    lassign $entry sum count
    if {!$count} {
      error "top_phases: no $group register on phase 2"
    }
    dict set means $group [expr {$sum / $count}]
  }
  return $means
}

proc register_port_input {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match u_register_port* [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    return [mux_phase_input [$clock_pin getNet]]
  }
  error "top_phases: no register of the register port"
}

proc pair_latency {pair} {
  set latencies {}
  foreach tile [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    set arrival [get_property [sta::find_pin u_tile_$tile/clk] arrival_max_rise]
    lappend latencies [expr {$arrival - $pair * $::core_period}]
  }
  return [expr {[tcl::mathop::+ {*}$latencies] / 2.0}]
}

proc report_latencies {when} {
  for {set pair 0} {$pair < 4} {incr pair} {
    puts [format "Pair %d phase latency at its tiles %s: %.1f ps" $pair $when [pair_latency $pair]]
  }
}

# Put a chain of delay cells and buffers ahead of a mux input
set coarse_master [$db findMaster HB4xp67_ASAP7_75t_L]
set fine_master [$db findMaster BUFx4_ASAP7_75t_L]
set delay_count 0
proc delay_input {iterm coarse fine} {
  global block coarse_master fine_master delay_count
  set location [[$iterm getInst] getLocation]
  set previous [$iterm getNet]
  $iterm disconnect
  foreach master [concat [lrepeat $coarse $coarse_master] [lrepeat $fine $fine_master]] {
    set buffer [odb::dbInst_create $block $master phase_delay_$delay_count]
    set net [odb::dbNet_create $block phase_delay_net_$delay_count]
    incr delay_count
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set previous $net
  }
  $iterm connect $previous
}

# Balance the pairs in two rounds
# The clock tree stage balances clk alone. Each scan phase reaches its pair
# mux over its own net from the divider, and phase 2 also drives the
# register port's mux and the inverter that makes phase 0, so the phases
# arrive at their tiles hundreds of ps apart (1,607 ps behind the edge at
# tiles 0 and 1, 2,043 ps at tiles 4 and 5, on the tile's tree-stage views).
# Paths between neighbouring phases, one core period apart, lose that skew
# in capture. Each round puts a delay chain at the phase input of every pair
# mux but the latest and measures again, since a chain's delay depends on
# its load and slew. The second round trims with buffers alone.
report_latencies "after the tree"
set inputs [dict create]
for {set pair 0} {$pair < 4} {incr pair} {
  dict set inputs $pair [phase_input $pair]
}
foreach {round coarse_delay fine_delay} {1 80.0 25.0 2 1e9 25.0} {
  set target 0.0
  for {set pair 0} {$pair < 4} {incr pair} {
    set target [expr {max($target, [pair_latency $pair])}]
  }
  set cells 0
  for {set pair 0} {$pair < 4} {incr pair} {
    set gap [expr {$target - [pair_latency $pair]}]
    set coarse [expr {max(0, int(floor(($gap + $fine_delay / 2) / $coarse_delay)))}]
    set fine [expr {max(0, int(round(($gap - $coarse * $coarse_delay) / $fine_delay)))}]
    if {$coarse + $fine < 1} continue
    delay_input [dict get $inputs $pair] $coarse $fine
    incr cells [expr {$coarse + $fine}]
  }
  detailed_placement
  estimate_parasitics -placement
  puts [format "Phase balance round %d: target %.1f ps, %d cells" $round $target $cells]
  report_latencies "after round $round"
}
# Balance the register port's phase
# In the test modes the register port takes phase 2 through a mux of its
# own, on the short tree built for reg_clk, so its registers run about a
# nanosecond ahead of the pair registers of the same phase. Its chain hops
# and the acknowledges into its synchronizers then miss in shift and capture.
set register_input [register_port_input]
foreach {round coarse_delay fine_delay} {1 80.0 25.0 2 1e9 25.0} {
  set means [phase_2_latencies]
  set gap [expr {[dict get $means pair] - [dict get $means register]}]
  puts [format "Register port round %d: phase 2 latency %.1f ps at the register port, %.1f ps at the pair registers" \
    $round [dict get $means register] [dict get $means pair]]
  set coarse [expr {max(0, int(floor(($gap + $fine_delay / 2) / $coarse_delay)))}]
  set fine [expr {max(0, int(round(($gap - $coarse * $coarse_delay) / $fine_delay)))}]
  if {$coarse + $fine < 1} continue
  delay_input $register_input $coarse $fine
  detailed_placement
  estimate_parasitics -placement
}
set means [phase_2_latencies]
puts [format "Register port after balance: phase 2 latency %.1f ps at the register port, %.1f ps at the pair registers" \
  [dict get $means register] [dict get $means pair]]

# Balance scan_clk_out with phase 0 at the test pins
# The output gate of scan_clk_out sits at the divider, ahead of the pair muxes
# and the chains above, and synthesis shares it with pair 0's mux. The tester
# times the test pins against the edge at the pin, so the hold of scan_en into
# the boundary register and phase 0's register missed by about the whole tree
# (top-route-9). A chain between the shared net and the pin delays the edge
# there, at the slow corner, by the smaller of two amounts: what brings it to
# phase 0 at those registers, and the hold slack of the scan_out pins less a
# margin, since a scan_out bit must not change before the edge. tile 0
# launches every scan_out bit from its own phase 0 registers, whose data
# reaches the pins about 250 ps before phase 0 reaches the top's registers,
# so the outputs bound the delay (top-route-10's first try, balanced to the
# registers alone, missed scan_out hold) and the hold stages pad scan_en by
# the rest. Only the path
# to the pin is delayed: where the pin hangs on the shared net, a buffer of
# its own is put in first.
set scan_out_margin 30.0
proc net_load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc scan_clk_out_input {} {
  global block db
  set bterm [$block findBTerm scan_clk_out]
  set net [$bterm getNet]
  set input ""
  while {[net_load_count $net] == 1} {
    set driver [driver_of $net]
    if {$driver eq "" || [llength [signal_inputs $driver]] != 1} break
    set input [lindex [signal_inputs $driver] 0]
    set net [$input getNet]
  }
  if {$input ne ""} {
    return $input
  }
  # The pin keeps the net of its own name, since a Verilog netlist joins a net
  # that has a port's name to the port: the shared net is renamed first.
  set driver [driver_of $net]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] scan_clk_out_buffer]
  if {[$net getName] eq [$bterm getName]} {
    $net rename scan_clk_out_shared
  }
  set pin_net [odb::dbNet_create $block [$bterm getName]]
  $bterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $pin_net
  $bterm connect $pin_net
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

proc scan_enable_latency {} {
  set earliest ""
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match u_scan_enable_boundary.* $name] && ![string match {g_scan_enable\[0\].*} $name]} continue
    if {![[$inst getMaster] isSequential]} continue
    set arrival [get_property [sta::find_pin "$name/CLK"] arrival_max_rise]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  if {$earliest eq ""} {
    error "top_phases: no scan enable register on phase 0"
  }
  return $earliest
}

# Worst hold slack of the scan_out pins at the slow corner
proc scan_out_hold_slack {} {
  # The capture constraints cut the chains at scan_out, so the cut is taken off here
  unset_path_exceptions -to [get_ports {scan_out[*]}]
  set worst ""
  foreach path [find_timing_paths -path_delay min -to [get_ports {scan_out[*]}] \
                  -group_path_count 100 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "top_phases: no hold path to the scan_out pins"
  }
  return $worst
}

proc scan_clk_out_latency {} {
  set driver [driver_of [[[ord::get_db_block] findBTerm scan_clk_out] getNet]]
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [sta::find_pin "[$driver getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    }
  }
  error "top_phases: scan_clk_out has no driver"
}

# The rounds round down, so that the edge stays ahead of the target
set clock_out_input [scan_clk_out_input]
detailed_placement
estimate_parasitics -placement
foreach {round coarse_delay fine_delay} {1 80.0 25.0 2 1e9 25.0 3 1e9 25.0} {
  set latency [scan_clk_out_latency]
  set registers [scan_enable_latency]
  set outputs [scan_out_hold_slack]
  set gap [expr {min($registers - $latency, $outputs - $scan_out_margin)}]
  puts [format "scan_clk_out round %d: %.1f ps at its driver, phase 0 at %.1f ps at the scan enable registers, scan_out hold slack %.1f ps, delay %.1f ps" \
    $round $latency $registers $outputs $gap]
  set coarse [expr {max(0, int(floor($gap / $coarse_delay)))}]
  set fine [expr {max(0, int(floor(($gap - $coarse * $coarse_delay) / $fine_delay)))}]
  if {$coarse + $fine < 1} continue
  delay_input $clock_out_input $coarse $fine
  detailed_placement
  estimate_parasitics -placement
}
puts [format "scan_clk_out after balance: %.1f ps at its driver, phase 0 at %.1f ps at the scan enable registers, scan_out hold slack %.1f ps" \
  [scan_clk_out_latency] [scan_enable_latency] [scan_out_hold_slack]]

check_placement -verbose
global_connect
protect_clock_network
save_stage phases
report_design_area
