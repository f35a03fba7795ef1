# Top power grid

source flow/common.tcl
open_stage floorplan
set block [ord::get_db_block]

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place the bump array
# Bumps stand on a 50 um grid centred on the die, VDD where the row and
# column indices add up to an even number and VSS elsewhere. The array holds
# every row and column whose 16 um pad fits on the die: with whole pitches
# only (13 columns), the end columns stood 46 um in from the short edges,
# and the east end's cells drew their ground from bumps 70 um away
# (signoff-top-3, worst VSS drop at bank 0's macro).
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set bump_pitch 50.0
set bump_pad 16.0
set columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
set bump_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set bump_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set bumps [open $build_dir/reports/bumps.csv w]
puts $bumps "net,x_um,y_um"
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    puts $bumps [format "%s,%.3f,%.3f" $net [expr {$bump_x + $column * $bump_pitch}] [expr {$bump_y + $row * $bump_pitch}]]
  }
}
close $bumps
puts "Bumps: $columns columns by $rows rows, first at ($bump_x, $bump_y)"

# Build the core grid
# Every bump row and column has a VDD and a VSS strap side by side under it,
# and further pairs stand between bumps. The M7 straps cross the tiles
# and meet their M6 supply pins. M8 and M9 carry nothing else, so pairs of
# the widest strap the layers allow (2 um) stand every 6.25 um, eight to a
# bump pitch: with four, the mesh dropped 3.48% on VDD and 4.96% on VSS
# against the top's 1.9% (signoff-top-3).
set mesh_width 2.0
set mesh_spacing 1.0
set mesh_pitch [expr {$bump_pitch / 8}]
set pair_offset [expr {$mesh_width + $mesh_spacing / 2}]
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.608 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [expr {fmod($bump_y - $core_y - $pair_offset + $mesh_pitch, $mesh_pitch)}]
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [expr {fmod($bump_x - $core_x - $pair_offset + $mesh_pitch, $mesh_pitch)}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the upper vias apart
# pdngen's default arrays break the V6 cut spacing of 0.045 um and the
# M8 to M9 via rules, so these connections get explicit cut pitches.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the tiles' M6 pins to the M7 straps
define_pdn_grid -name tiles -macro -cells vtb_tile -voltage_domains CORE -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# Join the banks' M4 pins through M5 straps of their own
define_pdn_grid -name banks -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
pdngen

# Check both nets
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage pdn
