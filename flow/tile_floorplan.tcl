# Tile floorplan

source flow/common.tcl

read_libraries
read_views
read_verilog $build_dir/synth.v
link_design vtb_tile
constrain
set block [ord::get_db_block]
set db [ord::get_db]

# Sum the cell area, counting each flop as the scan twin it becomes
set cell_area 0.0
set twin_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set twin_area [expr {$twin_area + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
  }
}
puts [format "Synthesized cells: %d, area %.1f um2, scan twins add %.1f um2" \
  [llength [$block getInsts]] $cell_area $twin_area]

# Fixed outline
# The outline is the one the RTL freeze gave at 60% utilization of the
# synthesized cells with their scan twins (78.624 x 192.240 um). It is fixed
# here so that a change of RTL or synthesis cannot move it: the top's
# floorplan and the tile's pin slots stand on it. Width and height are whole
# multiples of the placement grid (0.432 um) and of two rows (2.16 um).
set margin 1.08
set die_width 78.624
set die_height 192.240
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
puts [format "Tile outline %.3f x %.3f um, core %.1f um2, starting utilization %.1f%%" \
  $die_width $die_height $core_area [expr {100.0 * ($cell_area + $twin_area) / $core_area}]]

# Create rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Limit routing to M6
# M1 carries the cell pins and rails, and M7 and above belong to the top,
# which crosses the tiles there. The clock starts on M4, as on the platform.
set_routing_layers -signal M2-M6 -clock M4-M6

# Pin slots
# Pins sit on routing tracks (M5 across the north and south edges, M4 up the
# sides), spread evenly over the span they are given.
set pin_depth 0.384
proc place_pins_along {names edge first last} {
  global die_width die_height pin_depth
  if {$edge in {north south}} {
    set layer M5
    set offset 0.012
  } else {
    set layer M4
    set offset 0.012
  }
  set pitch 0.048
  set first_track [expr {int(ceil(($first - $offset) / $pitch))}]
  set last_track [expr {int(floor(($last - $offset) / $pitch))}]
  set count [llength $names]
  set tracks [expr {$last_track - $first_track + 1}]
  if {$count > $tracks} {
    error "$count pins do not fit in $tracks tracks on the $edge edge"
  }
  set step [expr {double($tracks - 1) / max($count - 1, 1)}]
  set index 0
  foreach name $names {
    set position [expr {$offset + $pitch * ($first_track + round($index * $step))}]
    switch $edge {
      north { set location [list $position [expr {$die_height - $pin_depth / 2}]] }
      south { set location [list $position [expr {$pin_depth / 2}]] }
      west  { set location [list [expr {$pin_depth / 2}] $position] }
      east  { set location [list [expr {$die_width - $pin_depth / 2}] $position] }
    }
    if {$edge in {north south}} {
      set size [list 0.024 $pin_depth]
    } else {
      set size [list $pin_depth 0.024]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Order the fragment pins by byte
proc fragment_pins {prefix} {
  set pins [list ${prefix}_valid ${prefix}_ready]
  if {$prefix eq "frag_in"} {
    lappend pins frag_in_direct
  }
  for {set byte 0} {$byte < 32} {incr byte} {
    lappend pins {*}[bus ${prefix}_data [expr {8 * $byte}] [expr {8 * $byte + 7}]] "${prefix}_mask\[$byte\]"
  }
  return $pins
}

# Order the north pins
# Staging bank t stands in the strip over the channel west of tile t, and
# bank t+1 over the channel east of it (bank 0 over the east end of tile 7).
# The fragment buses therefore take the ends of the north edge, frag_out at
# the west end under bank t and frag_in at the east end under bank t+1, and
# rise straight into the strip instead of climbing the channels. Control and
# scan pins follow frag_out, next to the operation broadcast from the
# dispatcher at the west end. The load and store slices fill the middle byte
# by byte, each byte's store mask bit beside its data, with the clock in the
# middle of the edge.
set control [concat rst_n [bus tile_index 0 2] op_valid op_joined op_credit idle [bus op_desc 0 63] \
  scan_en [bus scan_in 0 15] [bus scan_out 0 15]]
set memory [list ld_valid ld_ready st_valid st_ready st_last {*}[bus st_addr 0 42]]
for {set byte 0} {$byte < 32} {incr byte} {
  if {$byte == 16} {
    lappend memory clk
  }
  lappend memory {*}[bus ld_data [expr {8 * $byte}] [expr {8 * $byte + 7}]]
  lappend memory {*}[bus st_data [expr {8 * $byte}] [expr {8 * $byte + 7}]] "st_mask\[$byte\]"
}
set edge_keepout 1.0
set north [concat [fragment_pins frag_out] $control $memory [fragment_pins frag_in]]
place_pins_along $north north $edge_keepout [expr {$die_width - $edge_keepout}]

# Order the south pins, register write and read byte by byte
set register [list vrf_wr_valid {*}[bus vrf_wr_field 0 2] vrf_rd_valid vrf_rd_ready {*}[bus vrf_rd_field 0 2]]
for {set byte 0} {$byte < 32} {incr byte} {
  lappend register {*}[bus vrf_wr_data [expr {8 * $byte}] [expr {8 * $byte + 7}]] "vrf_wr_mask\[$byte\]"
  lappend register {*}[bus vrf_rd_data [expr {8 * $byte}] [expr {8 * $byte + 7}]] "vrf_rd_mask\[$byte\]"
}
place_pins_along $register south $edge_keepout [expr {$die_width - $edge_keepout}]

# Check that every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set placed 0
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] ne "NONE"} { set placed 1 }
  }
  if {!$placed} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: [lrange $unplaced 0 19]"
}

# Insert taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

report_design_area
save_stage floorplan
