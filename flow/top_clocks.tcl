# Top clock arrival report

# Read the tile's internal clock insertion from its slow view
# A view written before the tile has its tree gives the clock tree path of
# one unbuffered net (1 to 6 ns behind a clk pin of over 1 pF), which no
# tree will keep, so such a view counts as having no insertion.
proc tile_view_has_tree {} {
  set view [open $::tile_dir/vtb_tile.lib]
  set text [read $view]
  close $view
  if {![regexp {pin\("clk"\) \{[^\}]*?capacitance : ([0-9.]+);} $text -> capacitance]} {
    error "top_clocks: no clk pin capacitance in $::tile_dir/vtb_tile.lib"
  }
  return [expr {$capacitance < 100.0}]
}

proc tile_insertion {} {
  set insertion [dict create min 0.0 max 0.0]
  if {![tile_view_has_tree]} {
    return $insertion
  }
  set view [open $::tile_dir/vtb_tile.lib]
  set text [read $view]
  close $view
  foreach bound {min max} {
    set pattern [string map [list BOUND $bound] {timing_type : BOUND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {[regexp $pattern $text -> value]} {
      dict set insertion $bound $value
    }
  }
  return $insertion
}

# Sort every clock sink of clk into groups and report the spread of each
# Tiles count from their internal flops, the pin arrival plus the view's
# insertion. Top registers are grouped by the pair whose clock mux feeds them.
proc clock_arrivals {} {
  set insertion [tile_insertion]
  set groups [dict create]
  foreach pin [all_registers -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {"clk" ni $clocks} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e9} continue
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set name [get_full_name $cell]
    switch -glob $master {
      vtb_tile {
        set group "tile internal"
        set arrival [expr {$arrival + ([dict get $insertion min] + [dict get $insertion max]) / 2}]
      }
      fakeregfile* { set group "staging macros" }
      DLL* { set group "lockup latches" }
      default { set group "top registers" }
    }
    dict lappend groups $group [list $arrival $name]
  }
  return $groups
}

proc report_clock_arrivals {title {channel stdout}} {
  set groups [clock_arrivals]
  puts $channel "Clock arrivals of clk at SS, $title"
  set all {}
  foreach group [lsort [dict keys $groups]] {
    set entries [lsort -real -index 0 [dict get $groups $group]]
    set sum 0.0
    foreach entry $entries {
      set sum [expr {$sum + [lindex $entry 0]}]
      lappend all [lindex $entry 0]
    }
    set count [llength $entries]
    puts $channel [format "  %-16s %6d  min %7.1f  mean %7.1f  max %7.1f  (%s to %s)" $group $count \
      [lindex $entries 0 0] [expr {$sum / $count}] [lindex $entries end 0] \
      [lindex $entries 0 1] [lindex $entries end 1]]
  }
  set all [lsort -real $all]
  puts $channel [format "  %-16s %6d  min %7.1f  max %7.1f  spread %.1f" "all sinks" [llength $all] \
    [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]
}

# Find every cell and net of the clock network
# The walk starts at the clock ports and the scan clock divider's outputs and
# passes through every cell up to the registers, latches, tiles and macros.
# A clock gate passes the clock from its CLK pin alone. The phase nets count
# too, although the flow mode holds test_mode low and times them as data.
proc clock_network {} {
  set block [ord::get_db_block]
  set queue {}
  foreach port {clk reg_clk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  foreach inst [$block getInsts] {
    if {![string match u_scan_clock* [$inst getName]]} continue
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  set nets [dict create]
  set cells [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(DFF|SDF|DLL|DHL)} [$master getName]]} continue
      if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
      dict set cells [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [list $cells $nets]
}

# Keep repair off the clock network
# Every clock net is set dont_touch, so that no later repair buffers it or
# resizes its driver. The cells themselves stay free, because odb refuses to
# reconnect a pin of a dont_touch cell (ODB-0369), and the resizer reconnects
# the clock muxes' test_mode pins whenever it buffers that net.
proc protect_clock_network {} {
  lassign [clock_network] cells nets
  dict for {name net} $nets {
    $net setDoNotTouch 1
  }
  puts "Set [dict size $nets] clock nets dont_touch ([dict size $cells] cells in the clock network)"
}

proc release_clock_network {} {
  lassign [clock_network] cells nets
  dict for {name net} $nets {
    $net setDoNotTouch 0
  }
  puts "Released [dict size $nets] clock nets for editing"
}
