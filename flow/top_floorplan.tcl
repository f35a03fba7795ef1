# Top floorplan

source flow/common.tcl

read_libraries
read_views
read_verilog $build_dir/synth.v
link_design vtb_top
constrain
set block [ord::get_db_block]
set db [ord::get_db]

proc round_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc index_of {inst} {
  if {![regexp {(\d+)} [$inst getName] -> index]} {
    error "no index in [$inst getName]"
  }
  return $index
}

# Find the tiles and banks
set tiles [dict create]
set banks [dict create]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [$master getName] {
    vtb_tile { dict set tiles [index_of $inst] $inst }
    fakeregfile_128x64 { dict set banks [index_of $inst] $inst }
    default {
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
}
if {[lsort -integer [dict keys $tiles]] ne {0 1 2 3 4 5 6 7} || [lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  error "expected tiles and banks 0 to 7, found tiles [dict keys $tiles] and banks [dict keys $banks]"
}
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set bank_master [[dict get $banks 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
puts [format "Top cells %.1f um2, tile %.3f x %.3f um, bank %.2f x %.2f um" \
  $cell_area $tile_width $tile_height $bank_width $bank_height]

# Derive the die
# Tiles sit in one row on a 0.432 um grid, which keeps their pins on the
# top's M4 and M5 tracks. Below them a band of rows holds the register port
# buffers, above them the strip holds the macros and the top logic. The
# rows within two halos of a tile are removed with the taps (see below), so
# the band starts that far under the row.
set grid_x 0.432
set grid_y 2.16
set margin 2.16
set channel 7.776
set halo 2.16
set buffer_area 0.05832
set south_ports 0
foreach bterm [$block getBTerms] {
  if {[string match vrf_* [$bterm getName]]} { incr south_ports }
}
set row_width [expr {8 * $tile_width + 7 * $channel}]
set south_band [round_up [expr {max(2.16, $south_ports * $buffer_area / 0.5 / $row_width)}] $grid_y]
# The tiles block M1 to M6, so every east-west wire of the top runs in the
# strip, and over a macro only M6 is free. A passage under the banks gives
# the fragment buses and the broadcast a way past each macro on M2, M4 and
# M6, since global routing overflowed there when the banks stood one halo
# above the tiles (run top-cts-1).
set passage 8.64
set strip_height [round_up [expr {max($bank_height + 2 * $halo + 4.32 + $passage, 2.0 * $cell_area / $row_width)}] $grid_y]
set west_end [expr {$margin + $channel}]
set die_width [round_up [expr {$west_end + $row_width + $channel + $margin}] $grid_x]
set row_halo_y [expr {2 * $halo}]
set tile_bottom [expr {$margin + $south_band + $row_halo_y}]
set die_height [round_up [expr {$tile_bottom + $tile_height + $strip_height + $margin}] $grid_y]
puts [format "Die %.3f x %.3f um: south band %.2f um, strip %.2f um, channels %.3f um" \
  $die_width $die_height $south_band $strip_height $channel]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Route signals on M2 to M7
# M8 and M9 carry only the bump mesh. M1 holds the cell pins and rails, so
# signals start on M2 as in the platform's own flow.
set_routing_layers -signal M2-M7 -clock M2-M7

# Place the tiles, tile 0 at the west
set tile_x {}
for {set index 0} {$index < 8} {incr index} {
  set x [expr {$west_end + $index * ($tile_width + $channel)}]
  lappend tile_x $x
  set inst [dict get $tiles $index]
  $inst setOrient R0
  $inst setOrigin [dbu $x] [dbu $tile_bottom]
  $inst setPlacementStatus FIRM
}
set tile_top [expr {$tile_bottom + $tile_height}]

# Place the banks
# Bank b sits over the channel between tiles b-1 and b, bank 0 over the east
# end of tile 7. Pins face west, where each bank's merge lines are placed.
set bank_bottom [expr {$tile_top + $halo + 2.16 + $passage}]
for {set index 0} {$index < 8} {incr index} {
  if {$index == 0} {
    set center [expr {[lindex $tile_x 7] + $tile_width - $bank_width / 2 - $halo}]
  } else {
    set center [expr {[lindex $tile_x $index] - $channel / 2}]
  }
  set x [round_up [expr {$center - $bank_width / 2}] 0.048]
  set inst [dict get $banks $index]
  $inst setOrient R0
  $inst setOrigin [dbu $x] [dbu $bank_bottom]
  $inst setPlacementStatus FIRM
}

# Keep cells out of the macro halos
foreach inst [concat [dict values $tiles] [dict values $banks]] {
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block \
    [expr {[$box xMin] - [dbu $halo]}] [expr {[$box yMin] - [dbu $halo]}] \
    [expr {[$box xMax] + [dbu $halo]}] [expr {[$box yMax] + [dbu $halo]}]]
}

# Keep the passage under each bank and the strip at its pins clear
# Soft blockages keep global placement out of the passage under the macro
# and out of a band beside its west pins, where every bank net turns off the
# macro's M4 pins, and still let repair and hold buffers in.
set pin_band 3.0
foreach inst [dict values $banks] {
  set box [$inst getBBox]
  set passage_blockage [odb::dbBlockage_create $block \
    [expr {[$box xMin] - [dbu $halo]}] [dbu [expr {$tile_top + $halo}]] \
    [expr {[$box xMax] + [dbu $halo]}] [expr {[$box yMin] - [dbu $halo]}]]
  $passage_blockage setSoft
  set pin_blockage [odb::dbBlockage_create $block \
    [expr {[$box xMin] - [dbu [expr {$halo + $pin_band}]]}] [expr {[$box yMin] - [dbu $halo]}] \
    [expr {[$box xMin] - [dbu $halo]}] [expr {[$box yMax] + [dbu $halo]}]]
  $pin_blockage setSoft
}

# Pin slots, as in the tile
set pin_depth 0.384
proc place_pins_along {names edge first last} {
  global die_width die_height pin_depth
  if {$edge in {north south}} {
    set layer M5
  } else {
    set layer M4
  }
  set offset 0.012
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

# Place each tile's load and store slices over it, in the tile's byte order
for {set tile 0} {$tile < 8} {incr tile} {
  set pins [list "ld_valid\[$tile\]" "ld_ready\[$tile\]" "st_valid\[$tile\]" "st_ready\[$tile\]" \
    {*}[bus st_addr [expr {43 * $tile}] [expr {43 * $tile + 42}]]]
  for {set byte 0} {$byte < 32} {incr byte} {
    set bit [expr {256 * $tile + 8 * $byte}]
    lappend pins {*}[bus ld_data $bit [expr {$bit + 7}]] {*}[bus st_data $bit [expr {$bit + 7}]] \
      "st_mask\[[expr {32 * $tile + $byte}]\]"
  }
  set x [lindex $tile_x $tile]
  place_pins_along $pins north [expr {$x + 1.0}] [expr {$x + $tile_width - 1.0}]
}

# Place the clock, reset and load start over the middle channel
set middle [expr {[lindex $tile_x 4] - $channel / 2}]
place_pins_along {ld_start rst_n clk} north [expr {$middle - 1.0}] [expr {$middle + 1.0}]

# Place each tile's register slices under it
for {set tile 0} {$tile < 8} {incr tile} {
  set pins [list "vrf_wr_valid\[$tile\]" {*}[bus vrf_wr_field [expr {3 * $tile}] [expr {3 * $tile + 2}]] \
    "vrf_rd_valid\[$tile\]" "vrf_rd_ready\[$tile\]" {*}[bus vrf_rd_field [expr {3 * $tile}] [expr {3 * $tile + 2}]]]
  for {set byte 0} {$byte < 32} {incr byte} {
    set bit [expr {256 * $tile + 8 * $byte}]
    set mask [expr {32 * $tile + $byte}]
    lappend pins {*}[bus vrf_wr_data $bit [expr {$bit + 7}]] "vrf_wr_mask\[$mask\]" \
      {*}[bus vrf_rd_data $bit [expr {$bit + 7}]] "vrf_rd_mask\[$mask\]"
  }
  set x [lindex $tile_x $tile]
  place_pins_along $pins south [expr {$x + 1.0}] [expr {$x + $tile_width - 1.0}]
}

# Place operations, register port and test pins on the west edge, beside the strip
set west [concat op_valid op_ready [bus op_desc 0 63] reg_clk reg_rst_n reg_req reg_ack reg_write \
  [bus reg_addr 0 15] [bus reg_wdata 0 31] [bus reg_rdata 0 31] \
  test_mode scan_en scan_clk_out [bus scan_in 0 15] [bus scan_out 0 15]]
place_pins_along [lreverse $west] west [expr {$tile_top + 1.0}] [expr {$die_height - $margin - 1.0}]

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

# Insert taps and end caps, clear of the macros
# The row halo takes the rows out of the channels between tiles, which are
# left to routing, and out of the narrow band above the tiles, where the
# grid could not reach the rails.
set row_halo_x [expr {$channel / 2 + 0.1}]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $row_halo_x -halo_width_y $row_halo_y

report_design_area
save_stage floorplan
