# Scan chain with wrong cuts

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}

# Core clock
create_clock -name clk -period 888.8 [get_ports clk]

# Scan enable
if {$mode eq "shift"} {
  # Hold scan_en high in shift.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Hold scan_en low outside shift.
  set_case_analysis 0 [get_ports scan_en]
}

# Scan data in the functional modes
if {$mode ne "shift"} {
  # Cut the chain hops into the scan inputs of flops and tiles and into the lockup latch.
  set_false_path -to [concat [get_pins */SI] [get_pins u_tile_*/scan_in*] [get_pins u_lockup/D]]
  # Cut the chain output.
  set_false_path -to [get_ports scan_out]
}

# Functional data in shift
if {$mode eq "shift"} {
  # Cut the functional inputs of the scan flops.
  set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == D"]
  # Cut the functional inputs of the tiles.
  set_false_path -to [get_pins u_tile_*/data_in]
  # Cut the enable of the clock gate.
  set_false_path -to [get_pins u_gate/ENA]
}
