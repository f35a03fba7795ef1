# Floorplan and scan check

# Run in openroad from the project's root:
#   LEVEL=vtb_tile openroad -exit -no_init scripts/check_floorplan.tcl
# FLOORPLAN_DB and PLACED_DB override the databases under build/LEVEL/, and for the top's phase
# share TILE_PLACED_DB and TILE_LIB override build/vtb_tile/place.odb and vtb_tile.lib. Utilization is taken
# from the scan database, the floorplan once the flops are scan flops and before any repair.
set level $::env(LEVEL)
if {$level ni {vtb_tile vtb_top}} {
  error "check_floorplan: LEVEL must be vtb_tile or vtb_top, not '$level'"
}
set build build/$level
set floorplan_db $build/scan.odb
if {[info exists ::env(FLOORPLAN_DB)]} {
  set floorplan_db $::env(FLOORPLAN_DB)
}
set placed_db $build/place.odb
if {[info exists ::env(PLACED_DB)]} {
  set placed_db $::env(PLACED_DB)
}

# Targets
set utilization_target 60.0
set utilization_tolerance 3.0
set channel_max_um 10.0
set keepout_min_um 2.0
set chain_count 16
set chain_max 800
set phase_share_max 30.0
set tile_top_layer M6
set top_top_layer M7
set top_layer [expr {$level eq "vtb_tile" ? $tile_top_layer : $top_top_layer}]

# Misses listed in signoff/pending as check_floorplan.LEVEL.ITEM stay open and do not fail the run
set pending {}
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] \n] {
    if {[regexp {^check_floorplan\.(\S+)\s+(.*)$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $handle
}

set failures 0
set open_items 0
set checks 0

proc result {name passed detail} {
  incr ::checks
  set key "$::level.[string map {{ } _} $name]"
  if {$passed} {
    puts "check_floorplan: $::level: pass  $name: $detail"
  } elseif {[dict exists $::pending $key]} {
    incr ::open_items
    puts "check_floorplan: $::level: OPEN  $name: $detail \[pending: [dict get $::pending $key]\]"
  } else {
    incr ::failures
    puts "check_floorplan: $::level: FAIL  $name: $detail"
  }
}

proc microns {dbu} {
  return [expr {double($dbu) / $::dbu_per_micron}]
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# The instances of one master, sorted west to east
proc instances_of {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [[$inst getBBox] xMin] $inst]
    }
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $found] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

proc trailing_number {name} {
  if {[regexp {(\d+)\D*$} $name -> number]} {
    return [scan $number %d]
  }
  return -1
}

# Databases
foreach path [list $floorplan_db $placed_db] {
  if {![file exists $path]} {
    puts "check_floorplan: $level: FAIL  database: $path is missing"
    exit 1
  }
}

# Utilization at the floorplan, with scan flops
puts "check_floorplan: $level: reading $floorplan_db"
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set dbu_per_micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set figure [format "%.1f%% of %.0f um2 free core (cells %.0f um2)" $utilization [expr {$core_area - $macro_area}] $cell_area]
if {$level eq "vtb_tile"} {
  set low [expr {$utilization_target - $utilization_tolerance}]
  set high [expr {$utilization_target + $utilization_tolerance}]
  result utilization [expr {$utilization >= $low && $utilization <= $high}] "$figure, target $low to $high%"
  set die [$block getDieArea]
  set aspect [expr {double([$die dy]) / [$die dx]}]
  result outline [expr {$aspect >= 1.5}] [format "%.1f x %.1f um, height to width %.2f" [microns [$die dx]] [microns [$die dy]] $aspect]
} else {
  result utilization 1 $figure
}

# Placed database
puts "check_floorplan: $level: reading $placed_db"
read_db $placed_db
set block [ord::get_db_block]
set die [$block getDieArea]
set tech [[ord::get_db] getTech]

# Utilization of the placed or final database, a figure beside the floorplan's
set placed_area 0.0
set placed_macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set placed_macros [expr {$placed_macros + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set placed_area [expr {$placed_area + $area}]
  }
}
set placed_core [$block getCoreArea]
set placed_free [expr {[microns [$placed_core dx]] * [microns [$placed_core dy]] - $placed_macros}]
result "placed utilization" 1 [format "%.1f%% of %.0f um2 free core in %s (cells %.0f um2)" \
  [expr {100.0 * $placed_area / $placed_free}] $placed_free [file tail $placed_db] $placed_area]

# Tile row and channels
set tiles {}
if {$level eq "vtb_top"} {
  set tiles [instances_of $block vtb_tile]
  result "tile count" [expr {[llength $tiles] == 8}] "[llength $tiles] instances of vtb_tile"
  set widest 0.0
  set problems {}
  set channels {}
  set previous ""
  foreach tile $tiles {
    if {[$tile getOrient] ne "R0"} {
      lappend problems "[$tile getName] is [$tile getOrient]"
    }
    if {$previous ne ""} {
      set gap [microns [expr {[[$tile getBBox] xMin] - [[$previous getBBox] xMax]}]]
      set widest [expr {max($widest, $gap)}]
      lappend channels [format %.2f $gap]
      if {$gap < 0 || $gap > $channel_max_um} {
        lappend problems [format "channel %s to %s is %.2f um" [$previous getName] [$tile getName] $gap]
      }
      if {[[$tile getBBox] yMin] != [[$previous getBBox] yMin]} {
        lappend problems "[$tile getName] is out of the row"
      }
      if {[trailing_number [$tile getName]] != [trailing_number [$previous getName]] + 1} {
        lappend problems "[$tile getName] follows [$previous getName] from the west"
      }
    }
    set previous $tile
  }
  result "tile row" [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : [format "one row, R0, tile 0 at the west, widest channel %.2f um" $widest]}]
  puts "check_floorplan: $level: channels west to east (um): [join $channels {, }]"
}

# Macros, orientation and keep-outs
# A keep-out is the macro's halo, or a placement blockage that holds the macro with a margin on
# every side. Returns the west, south, east and north margins in database units.
proc keepout_of {block macro} {
  set halo [$macro getHalo]
  if {$halo ne "NULL" && $halo ne ""} {
    return [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  set box [$macro getBBox]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$box xMin] && [$area yMin] <= [$box yMin] && [$area xMax] >= [$box xMax] && [$area yMax] >= [$box yMax]} {
      return [list [expr {[$box xMin] - [$area xMin]}] [expr {[$box yMin] - [$area yMin]}] \
        [expr {[$area xMax] - [$box xMax]}] [expr {[$area yMax] - [$box yMax]}]]
    }
  }
  return {}
}

if {$level eq "vtb_top"} {
  set macros [instances_of $block fakeregfile_128x64]
  result "macro count" [expr {[llength $macros] == 8}] "[llength $macros] staging macros"
  set problems {}
  set narrowest 1e9
  foreach macro $macros {
    set name [$macro getName]
    if {[$macro getOrient] ni {R0 MY}} {
      lappend problems "$name is [$macro getOrient]"
    }
    if {![$macro isFixed]} {
      lappend problems "$name is not fixed"
    }
    set box [$macro getBBox]
    set sides [keepout_of $block $macro]
    if {![llength $sides]} {
      lappend problems "$name has no halo or placement blockage around it"
      continue
    }
    set least [microns [tcl::mathfunc::min {*}$sides]]
    set narrowest [expr {min($narrowest, $least)}]
    if {$least < $keepout_min_um} {
      lappend problems [format "%s keep-out %.2f um" $name $least]
    }
    set x0 [expr {[$box xMin] - [lindex $sides 0]}]
    set y0 [expr {[$box yMin] - [lindex $sides 1]}]
    set x1 [expr {[$box xMax] + [lindex $sides 2]}]
    set y1 [expr {[$box yMax] + [lindex $sides 3]}]
    set intruders 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} continue
      set other [$inst getBBox]
      if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
        incr intruders
      }
    }
    if {$intruders} {
      lappend problems "$intruders cells inside the keep-out of $name"
    }
  }
  result "macros" [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : [format "R0 or MY, fixed, keep-outs of %.2f um or more, clear of cells" $narrowest]}]
}

# Pin sides
proc edge_of {box die} {
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set best ""
  set nearest 1e18
  foreach {side distance} $distances {
    if {$distance < $nearest} {
      set nearest $distance
      set best $side
    }
  }
  return [list $best $nearest]
}

if {$level eq "vtb_tile"} {
  set sides {
    {vrf_*} south
    {frag_* ld_* st_* op_* idle clk rst_n tile_index* scan_*} north
  }
} else {
  set sides {
    {vrf_*} south
    {ld_* st_* clk rst_n} north
    {op_* reg_* test_mode scan_*} west
  }
}
set problems {}
set counted 0
set slices_checked 0
set positions [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {patterns side} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $expected eq ""} {
        set expected $side
      }
    }
  }
  set box [$bterm getBBox]
  if {[$box xMin] == 0 && [$box xMax] == 0 && [$box yMin] == 0 && [$box yMax] == 0} {
    lappend problems "$name has no pin shape"
    continue
  }
  lassign [edge_of $box $die] side distance
  incr counted
  if {$expected eq ""} {
    lappend problems "$name is in no pin group"
  } elseif {$side ne $expected || [microns $distance] > 0.5} {
    lappend problems [format "%s on the %s edge (%.2f um in), planned %s" $name $side [microns $distance] $expected]
  }
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict set positions $bus $bit [expr {$side in {north south} ? [$box xMin] : [$box yMin]}]
  }
}
result "pin sides" [expr {![llength $problems]}] [expr {[llength $problems] ? "[llength $problems] misplaced: [join [lrange $problems 0 7] {; }]" : "$counted pins on their planned edges"}]

# Bus order and slices over their tiles
set problems {}
set slice_widths {ld_valid 1 ld_ready 1 ld_data 256 st_valid 1 st_ready 1 st_data 256 st_mask 32 st_addr 43
  vrf_wr_valid 1 vrf_wr_field 3 vrf_wr_mask 32 vrf_wr_data 256 vrf_rd_valid 1 vrf_rd_ready 1 vrf_rd_field 3
  vrf_rd_mask 32 vrf_rd_data 256}
dict for {bus bits} $positions {
  if {$level eq "vtb_tile" && [dict size $bits] >= 32} {
    set order {}
    foreach bit [lsort -integer [dict keys $bits]] {
      lappend order [dict get $bits $bit]
    }
    if {$order ne [lsort -integer $order] && $order ne [lsort -integer -decreasing $order]} {
      lappend problems "$bus is not in bit order along its edge"
    }
  }
  if {$level eq "vtb_top" && [dict exists $slice_widths $bus] && [llength $tiles] == 8} {
    set width [dict get $slice_widths $bus]
    dict for {bit position} $bits {
      set tile [lindex $tiles [expr {$bit / $width}]]
      set box [$tile getBBox]
      set reach [expr {int($channel_max_um * [$block getDbUnitsPerMicron])}]
      if {$position < [$box xMin] - $reach || $position > [$box xMax] + $reach} {
        lappend problems "$bus\[$bit\] is not over [$tile getName]"
        incr slices_checked
        break
      }
      incr slices_checked
    }
  }
}
set detail [expr {$level eq "vtb_tile" ? "buses of 32 bits or more in bit order" : "$slices_checked sliced pins over their tiles"}]
result "pin order" [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 7] "; "] : $detail}]

# Routing layers
# Supply pins may sit higher: M6 on the tile, the M9 bump straps on the top.
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer [expr {$level eq "vtb_tile" ? "M6" : "M9"}]] getRoutingLevel]
set problems {}
foreach bterm [$block getBTerms] {
  set limit [expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        lappend problems "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
if {[$block getMaxRoutingLayer] > $top_level} {
  lappend problems "the database allows routing up to level [$block getMaxRoutingLayer]"
}
set settings {}
# Read only this level's scripts, since the top routes one layer higher
set prefix [expr {$level eq "vtb_tile" ? "tile" : "top"}]
foreach path [glob -nocomplain flow/${prefix}_*.tcl flow/${prefix}_*.mk flow/$level.mk] {
  set handle [open $path]
  set text [read $handle]
  close $handle
  foreach {match low high} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+\$?\{?(\w+)\}?-\$?\{?(\w+)\}?} $text] {
    lappend settings "$path: $low-$high"
  }
  foreach {match high} [regexp -all -inline {MAX_ROUTING_LAYER\s*\??[:]?=\s*(\w+)} $text] {
    lappend settings "$path: MAX_ROUTING_LAYER $high"
  }
}
set found_setting 0
foreach setting $settings {
  if {[regexp {(M\d+)$} $setting -> layer]} {
    set found_setting 1
    set layer_object [$tech findLayer $layer]
    if {$layer_object eq "NULL" || [$layer_object getRoutingLevel] > $top_level} {
      lappend problems "flow setting $setting"
    }
  }
}
if {!$found_setting} {
  lappend problems "no routing layer setting (set_routing_layers -signal or MAX_ROUTING_LAYER) under flow/"
}
result "routing layers" [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 7] "; "] : "pins and flow settings within M1-$top_layer ([join $settings {, }])"}]

# Scan chains
proc is_scan_flop {master} {
  return [string match SDF* [$master getName]]
}
proc is_flop {master} {
  set name [$master getName]
  return [expr {[string match DFF* $name] || [string match SDF* $name] || [string match ASYNC_DFF* $name]}]
}
proc is_latch {master} {
  return [regexp {^D[HL]Lx} [$master getName]]
}
proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# The next elements of a chain after a net: {kind instance-or-port index}. Buffers and inverters
# that repair_design puts on a scan net are passed through, and functional loads are left out.
# The top's shift hold repair puts up to about 30 buffers on a hop, so the depth allows 64.
proc next_on_chain {net {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[is_latch $master] && $pin eq "D"} {
      lappend found [list latch $inst]
    } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lappend found [list block $inst $index]
    } elseif {[is_repeater $master] && $depth < 64} {
      set out [output_net $inst]
      if {$out ne "NULL"} {
        set found [concat $found [next_on_chain $out [expr {$depth + 1}]]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend found [list end $bterm $index]
    }
  }
  return $found
}

proc output_net {inst {pin ""}} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && ($pin eq "" || [[$iterm getMTerm] getName] eq $pin)} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Follow chain j from scan_in[j]; returns {segments end problems} where each segment is a flop count
proc trace_chain {block index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    return [list {} "" [list "no port scan_in\[$index\]"]]
  }
  set net [$bterm getNet]
  set segments {}
  set blocks {}
  set count 0
  set end ""
  set problems {}
  set steps 0
  while {$net ne "NULL" && $net ne ""} {
    if {[incr steps] > 200000} {
      lappend problems "chain $index does not end"
      break
    }
    set next [next_on_chain $net]
    if {[llength $next] != 1} {
      lappend problems "chain $index branches or stops at net [$net getName] ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind item extra
    switch $kind {
      flop {
        incr count
        set net [output_net $item]
      }
      latch {
        set net [output_net $item]
      }
      block {
        lappend segments $count
        set count 0
        lappend blocks [list [$item getName] $extra]
        set net [output_net $item "scan_out\[$extra\]"]
      }
      end {
        set end $extra
        break
      }
    }
  }
  lappend segments $count
  if {![llength $problems] && $end ne $index} {
    lappend problems "chain $index ends at scan_out\[$end\]"
  }
  return [list $segments $blocks $problems]
}

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_scan_flop $master]} {
    incr scan_flops
  } elseif {[is_flop $master]} {
    lappend plain_flops [$inst getName]
  }
}
set problems {}
set on_chains 0
set longest 0
set chains 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  incr chains
  lassign [trace_chain $block $index] segments blocks chain_problems
  set problems [concat $problems $chain_problems]
  foreach segment $segments {
    incr on_chains $segment
    set longest [expr {max($longest, $segment)}]
    if {$segment > $chain_max} {
      lappend problems "chain $index has a segment of $segment flops"
    }
  }
  if {$level eq "vtb_top"} {
    set order {}
    foreach item $blocks {
      lappend order [trailing_number [lindex $item 0]]
    }
    if {$order ne {7 6 5 4 3 2 1 0}} {
      lappend problems "chain $index passes the tiles in the order $order"
    }
  }
}
if {$chains != $chain_count} {
  lappend problems "$chains chains, planned $chain_count"
}
if {$on_chains != $scan_flops} {
  lappend problems "[expr {$scan_flops - $on_chains}] of $scan_flops scan flops are on no chain"
}
result "scan chains" [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 7] "; "] : "$chains chains, longest segment $longest flops, $scan_flops scan flops all on chains"}]

# Flops left without scan
set allowed {}
set stray {}
foreach name $plain_flops {
  if {$level eq "vtb_top" && [regexp {scan_clock|reset_sync|scan_enable} $name]} {
    lappend allowed $name
  } else {
    lappend stray $name
  }
}
result "plain flops" [expr {![llength $stray]}] [expr {[llength $stray] ? "[llength $stray] flops without scan: [join [lrange $stray 0 5] {, }]" : "[llength $allowed] in the divider, the reset synchronizers and the scan enable registers only"}]

# Phase share in capture
if {$level eq "vtb_top"} {
  set tile_db build/vtb_tile/place.odb
  if {[info exists ::env(TILE_PLACED_DB)]} {
    set tile_db $::env(TILE_PLACED_DB)
  }
  set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set tile_lib build/vtb_tile/vtb_tile.lib
  if {[info exists ::env(TILE_LIB)]} {
    set tile_lib $::env(TILE_LIB)
  }
  if {![file exists $tile_db] || ![file exists $tile_lib]} {
    result "phase share" 0 "needs $tile_db and $tile_lib"
  } else {
    foreach path [concat [glob $platform/*_LVT_SS_*.lib* $platform/*_RVT_SS_*.lib* $platform/*_SLVT_SS_*.lib*] \
                    [list $platform/fakeregfile_128x64.lib $tile_lib]] {
      read_liberty $path
    }
    set ::env(SIGNOFF_MODE) capture
    read_sdc flow/sdc/vtb_top.sdc
    set by_phase {}
    foreach phase {0 1 2 3} {
      set flops 0
      foreach cell [all_registers -clock scan_clk_$phase -cells] {
        if {[string match SDF* [get_property $cell ref_name]]} {
          incr flops
        }
      }
      lappend by_phase $flops
    }

    # The phase at each tile's clock pin, from the clocks of the paths that reach it
    sta::worst_slack_cmd max
    set tiles_by_phase {0 0 0 0}
    foreach tile $tiles {
      set vertex [lindex [[get_pins [$tile getName]/clk] vertices] 0]
      set iterator [$vertex path_iterator rise max]
      set names {}
      while {[$iterator has_next]} {
        if {[regexp {(scan_clk_\d)} [[$iterator next] tag] -> name] && $name ni $names} {
          lappend names $name
        }
      }
      $iterator finish
      if {[llength $names] == 1} {
        set phase [string index [lindex $names 0] end]
        lset tiles_by_phase $phase [expr {[lindex $tiles_by_phase $phase] + 1}]
      }
    }
    set tile_block_db [odb::dbDatabase_create]
    odb::read_db $tile_block_db $tile_db
    set tile_flops 0
    foreach inst [[[$tile_block_db getChip] getBlock] getInsts] {
      if {[is_scan_flop [$inst getMaster]]} {
        incr tile_flops
      }
    }
    set total [expr {$scan_flops + 8 * $tile_flops}]
    set shares {}
    set worst 0.0
    set problems {}
    foreach phase {0 1 2 3} flops $by_phase phase_tiles $tiles_by_phase {
      set share [expr {100.0 * ($flops + $phase_tiles * $tile_flops) / $total}]
      set worst [expr {max($worst, $share)}]
      lappend shares [format "phase %d %.1f%% (%d tiles, %d top flops)" $phase $share $phase_tiles $flops]
      if {$phase_tiles != 2} {
        lappend problems "phase $phase clocks $phase_tiles tiles"
      }
    }
    if {$worst > $phase_share_max} {
      lappend problems [format "largest share %.1f%%, limit %.0f%%" $worst $phase_share_max]
    }
    result "phase share" [expr {![llength $problems]}] "[join $shares {, }] of $total scan flops[expr {[llength $problems] ? {: } : {}}][join $problems {; }]"
  }
}

puts "check_floorplan: $level: $checks checks, $failures failed, $open_items open"
exit [expr {$failures ? 1 : 0}]
