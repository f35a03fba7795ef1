# Tile constraints

# Times in ps, loads in fF. SIGNOFF_MODE picks the mode (func by default).
# The mode scan_enable runs the pair's scan phase with scan_en left free, so that its
# fan-out is timed. The mode flow is func with scan_en left free, for the physical flow only.
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func mbist shift capture scan_enable flow}} {
  error "vtb_tile.sdc: unknown SIGNOFF_MODE '$mode'"
}
source /opt/signoff/sdc.tcl

# Core clock
# In the test modes the clk pin carries the pair's scan phase, a quarter of the core rate.
if {$mode in {shift capture scan_enable}} {
  set period 3555.2
} else {
  set period 888.8
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan enable
if {$mode eq "shift"} {
  # Hold scan_en high in shift, where only the chains are timed.
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode ni {scan_enable flow}} {
  # Hold scan_en low in func, mbist and capture, where the chains carry no data.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# A timing view is written without input drivers (TIMING_VIEW set), because
# the clock port's driver would be counted into every arc of the model.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
set outside [at_mean_arrival clk]

# Load port
set_input_delay {*}$outside -max 300 [get_ports {ld_valid ld_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ld_valid ld_data[*]}]
set_output_delay {*}$outside -max 500 [get_ports ld_ready]
set_output_delay {*}$outside -min 0 [get_ports ld_ready]

# Store port
set store_outputs [get_ports {st_valid st_data[*] st_mask[*] st_addr[*] st_last}]
set_output_delay {*}$outside -max 300 $store_outputs
set_output_delay {*}$outside -min 0 $store_outputs
set_input_delay {*}$outside -max 300 [get_ports st_ready]
set_input_delay {*}$outside -min 0 [get_ports st_ready]

# Register write and read
set register_inputs [get_ports {vrf_rd_valid vrf_rd_field[*] vrf_rd_mask[*] vrf_rd_data[*]}]
set_input_delay {*}$outside -max 455 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set register_outputs [get_ports {vrf_wr_valid vrf_wr_field[*] vrf_wr_mask[*] vrf_wr_data[*] vrf_rd_ready}]
set_output_delay {*}$outside -max 455 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# Operations
# The broadcast comes from the dispatcher at the west end, up to 480 um from the tile.
set_input_delay {*}$outside -max 550 [get_ports {op_valid op_desc[*] op_joined}]
set_input_delay {*}$outside -min 0 [get_ports {op_valid op_desc[*] op_joined}]
set_output_delay {*}$outside -max 550 [get_ports op_credit]
set_output_delay {*}$outside -min 0 [get_ports op_credit]

# Idle flag to the column register above the tile, a store port's distance away
set_output_delay {*}$outside -max 300 [get_ports idle]
set_output_delay {*}$outside -min 0 [get_ports idle]

# Reset and tile index
set_input_delay {*}$outside -max 300 [get_ports {rst_n tile_index[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n tile_index[*]}]

# Fragments to the west bank
set_output_delay {*}$outside -max 250 [get_ports {frag_out_valid frag_out_data[*] frag_out_mask[*]}]
set_output_delay {*}$outside -min 0 [get_ports {frag_out_valid frag_out_data[*] frag_out_mask[*]}]
set_input_delay {*}$outside -max 250 [get_ports frag_out_ready]
set_input_delay {*}$outside -min 0 [get_ports frag_out_ready]

# Fragments from the east bank
set_input_delay {*}$outside -max 250 [get_ports {frag_in_valid frag_in_direct frag_in_data[*] frag_in_mask[*]}]
set_input_delay {*}$outside -min 0 [get_ports {frag_in_valid frag_in_direct frag_in_data[*] frag_in_mask[*]}]
set_output_delay {*}$outside -max 250 [get_ports frag_in_ready]
set_output_delay {*}$outside -min 0 [get_ports frag_in_ready]

# Scan
# The scan enable crosses the die from the west edge, so it arrives later than the other test pins.
set_input_delay {*}$outside -max [expr {0.6 * $period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max [expr {0.4 * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.4 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Scan enable in the flow
if {$mode eq "flow"} {
  # Give scan_en four core periods, because it changes only between shift and capture, which
  # run at a quarter of the core rate. Sign-off times it in scan_enable at 3555.2 ps.
  set_multicycle_path -setup 4 -from [get_ports scan_en]
  # Keep its hold check at the launch edge.
  set_multicycle_path -hold 3 -from [get_ports scan_en]
}
