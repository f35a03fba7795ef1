# Top constraints

# Times in ps, loads in fF. SIGNOFF_MODE picks the mode (func by default).
# The mode scan_enable runs the scan phases with scan_en and every scan enable register
# left free, so that the scan enables are timed as they switch between shift and capture.
# The mode flow is func with scan_en left free, for the physical flow only.
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func mbist shift capture scan_enable flow}} {
  error "vtb_top.sdc: unknown SIGNOFF_MODE '$mode'"
}
set test [expr {$mode in {shift capture scan_enable}}]
source /opt/signoff/sdc.tcl

# Core clock
set core_period 888.8
create_clock -name clk -period $core_period [get_ports clk]

# Register port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# Scan phases
# The divider is a Johnson counter, so phase p rises on clk edge 2p + 1 and falls two core
# periods later. Phases 0 and 1 are taken after the inverters behind the divider flops.
set phase_period [expr {4 * $core_period}]
set phase_pins {
  0 u_scan_clock*u_invert_0/Y
  1 u_scan_clock*u_invert_1/Y
  2 u_scan_clock*u_phase_0/QN
  3 u_scan_clock*u_phase_1/QN
}
if {$test} {
  foreach {phase pin} $phase_pins {
    set first [expr {2 * $phase + 1}]
    set edges [list $first [expr {$first + 4}] [expr {$first + 8}]]
    # Create scan phase $phase at the divider.
    create_generated_clock -name scan_clk_$phase -source [get_ports clk] -edges $edges [get_pins $pin]
  }

  # Stop phases 2 and 3 at the inverters that make phases 0 and 1 from the same flop outputs.
  set_sense -type clock -stop_propagation -clocks [get_clocks scan_clk_2] [get_pins [dict get $phase_pins 0]]
  # Stop phase 3 at the inverter that makes phase 1.
  set_sense -type clock -stop_propagation -clocks [get_clocks scan_clk_3] [get_pins [dict get $phase_pins 1]]

  # Forward phase 0 on scan_clk_out, the reference of the test pins. Its latency runs from
  # clk through the divider and the output multiplexer to the pin.
  create_generated_clock -name scan_clk_out -source [get_pins [dict get $phase_pins 0]] \
    -master_clock scan_clk_0 -combinational [get_ports scan_clk_out]
}

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the staging macros by 10%, because they have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Test mode and clock muxes
if {$test} {
  # Select the scan phases at every clock mux.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Select clk and reg_clk at every clock mux.
  set_case_analysis 0 [get_ports test_mode]
}

# Hold the outputs of a group of flops at a value
# Synthesis may leave a flop with only an inverted output, whose QN is then held at the
# inverse. Buffers that the flow adds near the flop are left out.
proc hold_flops {pattern value count} {
  set flops 0
  foreach flop [get_cells $pattern] {
    if {![regexp {^(DFF|SDF)} [get_property $flop ref_name]]} continue
    foreach pin [get_pins -of_objects $flop -filter "direction == output"] {
      set level $value
      if {[get_property $pin lib_pin_name] eq "QN"} {
        set level [expr {1 - $value}]
      }
      set_case_analysis $level $pin
    }
    incr flops
  }
  if {$flops != $count} {
    error "vtb_top.sdc: $flops flops match $pattern, expected $count"
  }
}

# Scan enable
# The pin reaches the flops through the boundary register and one register a phase. In
# func, mbist, shift and capture the phase registers are held at the mode's value, so that
# the chains are timed in shift alone. In the test modes the pin and the boundary register
# are left free, so that the paths into the phase registers are timed against scan_clk_out
# and between the phases. scan_enable leaves the phase registers free as well and times
# each one to the scan enables, clock gates and tiles of its phase.
if {$mode in {func mbist}} {
  # Hold scan_en low in func and mbist, where the chip ties it low.
  set_case_analysis 0 [get_ports scan_en]
}
set scan_values {func 0 mbist 0 shift 1 capture 0}
if {[dict exists $scan_values $mode]} {
  # Hold each phase's scan enable register, high in shift and low in the other modes.
  hold_flops {g_scan_enable*u_scan_enable*} [dict get $scan_values $mode] 4
}

# BIST select
# The engine's select reaches each bank through a copy beside the bank.
set select_values {func 0 mbist 1}
if {[dict exists $select_values $mode]} {
  # Hold the BIST select, at 0 so that the banks drive the macros, at 1 for the March engine.
  hold_flops {u_bist*select*} [dict get $select_values $mode] 1
  # Hold each bank's copy of the select at the same value.
  hold_flops {g_bank*march_select*} [dict get $select_values $mode] 8
}

# Drivers and loads
# The clock ports get the same driver as the data ports.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# In the test modes the ports count from scan phase 0, the phase that scan_clk_out forwards.
if {$test} {
  set core [at_mean_arrival scan_clk_0]
  set test_period $phase_period
} else {
  set core [at_mean_arrival clk]
  set test_period $core_period
}

# Load ports
set_input_delay {*}$core -max 400 [get_ports {ld_valid[*] ld_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {ld_valid[*] ld_data[*]}]
set_output_delay {*}$core -max 400 [get_ports {ld_ready[*] ld_start}]
set_output_delay {*}$core -min 0 [get_ports {ld_ready[*] ld_start}]

# Store ports
set store_outputs [get_ports {st_valid[*] st_data[*] st_mask[*] st_addr[*]}]
set_output_delay {*}$core -max 400 $store_outputs
set_output_delay {*}$core -min 0 $store_outputs
set_input_delay {*}$core -max 400 [get_ports {st_ready[*]}]
set_input_delay {*}$core -min 0 [get_ports {st_ready[*]}]

# Register write and read
set register_inputs [get_ports {vrf_rd_valid[*] vrf_rd_field[*] vrf_rd_mask[*] vrf_rd_data[*]}]
set_input_delay {*}$core -max 355 $register_inputs
set_input_delay {*}$core -min 0 $register_inputs
set register_outputs [get_ports {vrf_wr_valid[*] vrf_wr_field[*] vrf_wr_mask[*] vrf_wr_data[*] vrf_rd_ready[*]}]
set_output_delay {*}$core -max 355 $register_outputs
set_output_delay {*}$core -min 0 $register_outputs

# Operations
set_input_delay {*}$core -max 445 [get_ports {op_valid op_desc[*]}]
set_input_delay {*}$core -min 0 [get_ports {op_valid op_desc[*]}]
set_output_delay {*}$core -max 445 [get_ports op_ready]
set_output_delay {*}$core -min 0 [get_ports op_ready]

# Register port
# In the test modes the register port runs on scan phase 2 and counts from that phase.
set register_port_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_port_outputs [get_ports {reg_ack reg_rdata[*]}]
if {$test} {
  set register_port_clock [at_mean_arrival scan_clk_2]
  set register_port_delay [expr {0.4 * $phase_period}]
} else {
  set register_port_clock [at_mean_arrival reg_clk]
  set register_port_delay 5000
}
set_input_delay {*}$register_port_clock -max $register_port_delay $register_port_inputs
set_input_delay {*}$register_port_clock -min 0 $register_port_inputs
set_output_delay {*}$register_port_clock -max $register_port_delay $register_port_outputs
set_output_delay {*}$register_port_clock -min 0 $register_port_outputs

# Test pins
# In the test modes the tester times them against scan_clk_out at its pin, so they count
# from the forwarded clock's edge there and not from the registers' mean arrival. Outside
# the test modes scan_clk_out is held low and timed as a data output.
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
if {$test} {
  set test_clock {-clock scan_clk_out}
  set test_outputs [get_ports {scan_out[*]}]
} else {
  set test_clock $core
  set test_outputs [get_ports {scan_out[*] scan_clk_out}]
}
set_input_delay {*}$test_clock -max [expr {0.4 * $test_period}] $test_inputs
set_input_delay {*}$test_clock -min 0 $test_inputs
set_output_delay {*}$test_clock -max [expr {0.4 * $test_period}] $test_outputs
set_output_delay {*}$test_clock -min 0 $test_outputs

# Core reset
# Bound rst_n to the reset synchronizer within a core period, because it is asserted
# asynchronously and released through the synchronizer.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# Drop the hold check of the asynchronous rst_n, which the synchronizer covers.
set_false_path -hold -from [get_ports rst_n]

# Register port crossings
# Every request and acknowledge between reg_clk and clk is a level that enters a two-flop
# synchronizer. The status crosses as held bits that the register port reads only after the
# acknowledge of its snapshot request has passed its synchronizer.
set core_synchronizers [get_pins -of_objects [get_cells u_control*u_sync_*stage_1*] -filter "lib_pin_name == D"]
set register_synchronizers [get_pins -of_objects [get_cells u_register_port*u_sync_*stage_1*] -filter "lib_pin_name == D"]
set held_status [get_cells u_control*held_*]
if {!$test} {
  # Bound the requests from reg_clk to one core period, so that each reaches its synchronizer
  # well within the two clk cycles that the synchronizer takes.
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to $core_synchronizers
  # Drop the hold checks of the requests, which the synchronizers make safe.
  set_false_path -hold -from [get_clocks reg_clk] -to $core_synchronizers
  # Bound the acknowledges from clk to one core period.
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to $register_synchronizers
  # Drop the hold checks of the acknowledges, which the synchronizers make safe.
  set_false_path -hold -from [get_clocks clk] -to $register_synchronizers
  # Bound the held status to the read data register by the same core period, so that it
  # settles no later than the acknowledge that is loaded on the same edge.
  set_max_delay -ignore_clock_latency $core_period -from $held_status -to [get_clocks reg_clk]
  # Drop the hold checks of the held status, which does not change while the register port
  # reads it.
  set_false_path -hold -from $held_status -to [get_clocks reg_clk]
}

# Scan data in the functional modes
# scan_en is held low in func and mbist, so no scan flop takes its SI pin and no
# tile or lockup latch passes a chain bit on. The chain hops are timed in shift.
# The scan flops and the segment latches exist only once the flow has inserted
# the chains. The register port's flops run on reg_clk in these modes, so the
# hops into and out of its segment cross clocks and keep a bound.
set scan_data_pins [concat [get_pins -quiet */SI] [get_pins -quiet u_tile_*/scan_in*] \
  [get_pins -quiet *u_lockup*u_latch/D] [get_pins -quiet scan_lockup_*/D]]
set register_scan_pins [get_pins -quiet u_register_port*/SI]
set core_scan_pins {}
foreach pin $scan_data_pins {
  if {![string match u_register_port* [get_property $pin full_name]]} {
    lappend core_scan_pins $pin
  }
}
# The chains are stitched by location, so the register port's flops lie between core
# flops in one chain. In func and mbist each hop is cut or bounded by the clock of its
# launching flop. The hops are named by the scan inputs that they reach rather than by
# -from a clock where they can be: the timer carries an exception from a clock on every
# path of that clock, and one that listed all the core scan inputs made each query of a
# clock arrival sort them. A scan input has one chain predecessor, so the scan inputs that
# the register port's flops reach take only reg_clk hops, and the others only clk hops.
set register_reach {}
if {$mode in {func mbist}} {
  set register_flops {}
  foreach cell [all_registers -cells] {
    if {[string match u_register_port* [get_full_name $cell]]} {
      lappend register_flops $cell
    }
  }
  if {[llength $register_flops]} {
    set register_outputs [get_pins -of_objects $register_flops -filter "direction == output"]
    foreach pin [get_fanout -flat -endpoints_only -from $register_outputs] {
      dict set register_reach [get_full_name $pin] 1
    }
  }
}
set core_scan_pins_from_core {}
set core_scan_pins_from_register {}
foreach pin $core_scan_pins {
  if {[dict exists $register_reach [get_full_name $pin]]} {
    lappend core_scan_pins_from_register $pin
  } else {
    lappend core_scan_pins_from_core $pin
  }
}
set register_scan_pins_from_core {}
set register_scan_pins_from_register {}
foreach pin $register_scan_pins {
  if {[dict exists $register_reach [get_full_name $pin]]} {
    lappend register_scan_pins_from_register $pin
  } else {
    lappend register_scan_pins_from_core $pin
  }
}
if {$mode in {func mbist} && [llength $scan_data_pins]} {
  # Cut the chain hops inside clk into the scan inputs of flops, tiles and lockup latches,
  # which carry no data while scan_en is held low. Only clk flops, tiles and latches launch
  # into these pins.
  set_false_path -to $core_scan_pins_from_core
  # Cut the chain inputs, which feed only scan inputs while scan_en is held low.
  set_false_path -from [get_ports {scan_in[*]}]
  # Cut the chain outputs, which carry no functional data while scan_en is held low.
  set_false_path -to [get_ports {scan_out[*]}]
}
if {$mode eq "capture" && [llength $scan_data_pins]} {
  # Cut the chain hops into the scan inputs of flops, tiles and lockup latches, which carry no
  # data while scan_en is held low.
  set_false_path -to $scan_data_pins
  # Cut the chain inputs and outputs, which the tester uses only in shift.
  set_false_path -from [get_ports {scan_in[*]}]
  # Cut the chain outputs likewise.
  set_false_path -to [get_ports {scan_out[*]}]
}
if {$mode in {func mbist} && [llength $register_scan_pins_from_register]} {
  # Cut the chain hops inside the register port's segment, which carry no data while
  # scan_en is held low. Only the register port's flops launch into these pins.
  set_false_path -to $register_scan_pins_from_register
}
if {$mode in {func mbist} && [llength $register_scan_pins_from_core]} {
  # Bound the chain hops from clk into the register port's segment to one core period. They
  # carry no data while scan_en is held low, and the bound keeps the crossing timed.
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to $register_scan_pins_from_core
  # Drop the hold check of those hops, which carry no data while scan_en is held low.
  set_false_path -hold -from [get_clocks clk] -to $register_scan_pins_from_core
}
if {$mode in {func mbist} && [llength $core_scan_pins_from_register]} {
  # Bound the chain hops out of the register port's segment into core flops to one core period.
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to $core_scan_pins_from_register
  # Drop the hold check of those hops, which carry no data while scan_en is held low.
  set_false_path -hold -from [get_clocks reg_clk] -to $core_scan_pins_from_register
}

# Functional data in shift
# The phase registers hold every scan enable high in shift, so every scan flop
# of the top takes its SI pin and every tile shifts its own chains. The
# functional paths into flops carry nothing that is captured. These cuts mirror
# those of the scan inputs in func, mbist and capture.
if {$mode eq "shift"} {
  set scan_flops [get_cells -quiet -filter "ref_name =~ SDF*" *]
  set functional_data_pins [get_pins -quiet -of_objects $scan_flops -filter "lib_pin_name == D"]

  set tile_functional_pins {}
  foreach pin [get_pins -quiet u_tile_*/* -filter "direction == input"] {
    if {![regexp {/(clk|scan_in\[\d+\]|scan_en)$} [get_property $pin full_name]]} {
      lappend tile_functional_pins $pin
    }
  }
  # Cut the functional inputs of the top's scan flops, which take SI while scan_en is high.
  if {[llength $functional_data_pins]} {
    set_false_path -to $functional_data_pins
  }
  # Cut the tiles' functional inputs, whose flops inside take their chains while scan_en is high.
  set_false_path -to $tile_functional_pins
  # Cut the enables of the clock gates, which pass the clock while their test enable, scan_en,
  # is high.
  set clock_gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  if {[llength $clock_gates]} {
    set_false_path -to [get_pins -of_objects $clock_gates -filter "lib_pin_name == ENA"]
  }
  # Cut the functional outputs, which the chip ignores in test mode, where the block holds
  # every handshake output low.
  set functional_outputs {}
  foreach port [all_outputs] {
    if {![regexp {^(scan_out\[\d+\]|scan_clk_out)$} [get_property $port full_name]]} {
      lappend functional_outputs $port
    }
  }
  set_false_path -to $functional_outputs
}

# Core clock against the scan phases
# In the test modes clk clocks only the scan clock divider and the synchronizers of rst_n.
# The cuts name those cells rather than the clocks, so that clk and the phases stay related.
if {$test} {
  # Cut the rst_n synchronizers' outputs into the phase-clocked registers, because rst_n must
  # stay high in test mode, so these outputs never change.
  set_false_path -from [get_cells {u_reset_sync* u_west_reset_sync* g_column*reset_sync*}] -to [get_clocks {scan_clk_0 scan_clk_1 scan_clk_2 scan_clk_3}]
  # Cut the phases into the divider's flops, which take data only from each other on clk. The
  # phases are defined on the divider's outputs and launch no data of their own.
  set_false_path -from [get_clocks {scan_clk_0 scan_clk_1 scan_clk_2 scan_clk_3}] -to [get_cells u_scan_clock*]
}

# Scan data between the functional clocks in the flow
# The flow mode times the chains on the functional clocks, where the hops into
# and out of the register port's segment look like clk to reg_clk transfers with
# no usable edge pair. In shift both ends run on scan phases and are timed there.
if {$mode eq "flow" && [llength $register_scan_pins]} {
  # Cut the chain hops from the core flops into the register port's segment, timed in shift.
  set_false_path -from [get_clocks clk] -to $register_scan_pins
  # Cut the chain hop out of the register port's segment into core flops, timed in shift.
  set_false_path -from [get_clocks reg_clk] -to $core_scan_pins
}

# Scan enable in the flow
# Every register here runs on clk, while in the test modes the pin and each phase register
# have a whole phase period. The boundary register's paths keep one core period, the time
# from phase 0 to phase 1. The multicycles stand in for the scan phases, which the mode
# scan_enable times on the same paths in sign-off.
if {$mode eq "flow"} {
  set phase_registers [get_cells {g_scan_enable*u_scan_enable*}]
  # Give the pin four core periods into the boundary and phase 0 registers, which take it on
  # phase 0 once a phase period in the test modes.
  set_multicycle_path -setup 4 -from [get_ports scan_en] -to [get_clocks clk]
  # Keep its hold check at the launch edge.
  set_multicycle_path -hold 3 -from [get_ports scan_en] -to [get_clocks clk]
  # Give each phase register four core periods to its scan enables and clock gates, which share
  # its phase in the test modes and change only between shift and capture.
  set_multicycle_path -setup 4 -from $phase_registers -to [get_clocks clk]
  # Keep their hold check at the launch edge.
  set_multicycle_path -hold 3 -from $phase_registers -to [get_clocks clk]
  # Bound phase 2's register into the register port on reg_clk to a phase period, the setup
  # window that both ends have on phase 2 in the test modes.
  set_max_delay -ignore_clock_latency $phase_period -from $phase_registers -to [get_clocks reg_clk]
  # Drop the hold check of that crossing, whose clocks keep no fixed phase in the flow. The
  # mode scan_enable times its hold on phase 2 at both ends.
  set_false_path -hold -from $phase_registers -to [get_clocks reg_clk]
}
