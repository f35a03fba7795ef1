# Tile of the scan chain with wrong cuts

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
