# Tile power grid

source flow/common.tcl
open_stage floorplan

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and straps
# The M6 straps are the tile's supply pins, which the top reaches from its M7
# straps. M5 straps every 5.4 um feed the rails from both sides of each
# 2.7 um run, which keeps the tile's own drop well under its 0.5% share.
# Centre the M5 pairs in the core, so that the rails beyond the outer pairs
# run 2.4 um at each edge. With the pairs from 0.3 um, the 4.5 um run at the
# right edge dropped 0.57% under its clock buffers.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.388
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# Check both nets
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage pdn
