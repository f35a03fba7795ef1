# Top clock tree

source flow/common.tcl
source flow/top_clocks.tcl
open_stage place
set block [ord::get_db_block]
set db [ord::get_db]

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc swap_to {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "top_cts: no cell $master_name"
  }
  $inst swapMaster $master
}

# Find the tiles and the pair clock muxes
# Synthesis maps each clock mux wrapper to an AO21 behind one AND2 that all
# pairs share, so the muxes are found from the tiles' clock nets.
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vtb_tile"} {
    regexp {(\d+)} [$inst getName] -> index
    dict set tiles $index $inst
  }
}
set clock_port_net [[$block findBTerm clk] getNet]
set muxes [dict create]
set shared_gates {}
for {set pair 0} {$pair < 4} {incr pair} {
  set pair_net [[[dict get $tiles [expr {2 * $pair}]] findITerm clk] getNet]
  set mux [driver_of $pair_net]
  if {$mux eq "" || [[[dict get $tiles [expr {2 * $pair + 1}]] findITerm clk] getNet] ne $pair_net} {
    error "top_cts: tiles [expr {2 * $pair}] and [expr {2 * $pair + 1}] do not share one driven clock net"
  }
  dict set muxes $pair $mux
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set gate [driver_of [$iterm getNet]]
    if {$gate eq "" || $gate in $shared_gates || [[$gate getMaster] isSequential]} continue
    foreach input [$gate getITerms] {
      if {[$input isInputSignal] && [$input getNet] eq $clock_port_net} {
        lappend shared_gates $gate
      }
    }
  }
}
if {[llength $shared_gates] != 1} {
  error "top_cts: expected one gate between clk and the pair muxes, found [llength $shared_gates]"
}

# Place and size the clock muxes
# Each pair mux goes over the channel between its two tiles, just north of
# that channel's bank, and the shared gate under the clk pin. Both get their
# strongest size, because the one-drive AO21 of synthesis gave the pair
# trees a 240 ps slew at their root.
set site_height [dbu 0.27]
set strip_top [expr {[[$block getCoreArea] yMax] - $site_height}]
for {set pair 0} {$pair < 4} {incr pair} {
  set mux [dict get $muxes $pair]
  set tile [dict get $tiles [expr {2 * $pair + 1}]]
  set x [expr {[[$tile getBBox] xMin] - [dbu 4.0]}]
  swap_to $mux [regsub {x\d+_} [[$mux getMaster] getName] {x2_}]
  $mux setLocation $x [expr {$strip_top - $site_height}]
  puts "Pair $pair clock mux [$mux getName] ([[$mux getMaster] getName]) at [microns $x] um"
}
set gate [lindex $shared_gates 0]
set clock_pin_x [lindex [pin_center [lindex [[$block findBTerm clk] getBPins] 0]] 0]
swap_to $gate [regsub {x\d+_} [[$gate getMaster] getName] {x6_}]
$gate setLocation $clock_pin_x [expr {$strip_top - $site_height}]
puts "Shared clock gate [$gate getName] ([[$gate getMaster] getName]) at [microns $clock_pin_x] um"
detailed_placement

# Repair the nets of the moved muxes
# test_mode and the scan phases now run to muxes up to 250 um from where the
# placement's repair left them, at up to 2 ns of slew. test_mode is freed
# from its case analysis for the repair, as in placement, so that the repair
# takes its nets and the phase gating nets too.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 30 -cap_margin 30
set_case_analysis 0 [get_ports test_mode]
detailed_placement

# Fix the clock muxes and their common gate in place
# The tree builder clones a clock gating cell whose sinks lie far apart,
# unless the cell is fixed. In top-route-6 it cloned pair 3's mux and the
# AND2 ahead of the muxes, and the clones' inputs ran at up to 3.7 ns of
# slew.
foreach cell [concat [dict values $muxes] [list $gate]] {
  $cell setPlacementStatus FIRM
}

# Give each tile clock pin a buffer of its own
# The tree builder clustered each tile pin with the clock gates of the strip
# and left it at the end of a long leaf wire (450 ps of slew). A buffer just
# north of the pin makes the pin a single load, and the builder balances the
# buffer's input as a sink with the tile's insertion behind it.
set buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]
dict for {index tile} $tiles {
  set pin [$tile findITerm clk]
  set pair_net [$pin getNet]
  set tile_net [odb::dbNet_create $block tile_clock_$index]
  set buffer [odb::dbInst_create $block $buffer_master tile_clock_buffer_$index]
  $pin disconnect
  $pin connect $tile_net
  [$buffer findITerm A] connect $pair_net
  [$buffer findITerm Y] connect $tile_net
  lassign [pin_center $pin] x y
  $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {[[$tile getBBox] yMax] + [dbu 2.7]}]
  $buffer setPlacementStatus PLACED
}
detailed_placement
global_connect

# Take the staging macros off the tree
# The tree builder would put the macros on the same macro tree as the tiles
# and clock them far from their bank's flops. Their clock pins are cut here
# and hung on the register tree of their bank below.
set hung {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set pins {}
  set net ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {rclk wclk}} continue
    if {$net ne "" && [$iterm getNet] ne $net} {
      error "top_cts: the clock pins of [$inst getName] are on different nets"
    }
    set net [$iterm getNet]
    lappend pins $iterm
  }
  set flops {}
  foreach other [$net getITerms] {
    if {[regexp {^(DFF|SDF)} [[[$other getInst] getMaster] getName]]} {
      lappend flops [$other getInst]
    }
  }
  if {![llength $flops]} {
    error "top_cts: no register shares the clock of [$inst getName]"
  }
  foreach iterm $pins {
    $iterm disconnect
  }
  lappend hung $inst $pins $flops
}
puts "Cut the clock pins of [expr {[llength $hung] / 3}] staging macros from the tree"

# Build the tree
# The tree is estimated on M5 (set in common.tcl), and a BUFx12f root drives
# each trunk along the row. Clock nets get no wide-spacing rule, because the
# global router then spent over ten minutes dropping the rule net by net
# around the crowded banks.
# A tile view without a tree would have the builder clock the top registers
# nanoseconds after the tile pins, so its insertion is then left out.
set insertion_option {}
if {![tile_view_has_tree]} {
  puts "The tile view has no clock tree, so the tree builder ignores its insertion"
  set insertion_option -no_insertion_delay
}
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none {*}$insertion_option
detailed_placement
set ::clock_tree_built 1
constrain
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals "after the tree builder"

# Balance the leaves of the top's registers
# The tree builder leaves the top's registers spread over about 150 ps, far
# more than the hold of the port registers allows: hold repair ran out of
# buffers after 11,744. Every leaf driver (a clock buffer or clock gate that
# drives registers only) that arrives early is delayed by a chain at its
# input until its registers' mean meets the 98th percentile of all of them,
# and the tiles' buffers likewise, so that their internal flops meet it too.
# The chain takes HB4xp67 delay cells (about 80 ps at SS in place) and BUFx4 (15 ps) for the
# rest. Drivers that also feed other tree cells are left alone, because a
# delay there would reach their leaves twice. The tree builder's dummy loads
# drive nothing and do not count as tree cells.
set coarse_master [$db findMaster HB4xp67_ASAP7_75t_L]
set fine_master [$db findMaster BUFx4_ASAP7_75t_L]
set coarse_delay 80.0
set fine_delay 15.0
set delay_count 0

proc clock_input_of {driver} {
  foreach name {A CLK} {
    set iterm [$driver findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc leaf_means {} {
  set arrivals [dict create]
  set impure [dict create]
  set members [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set pin [sta::find_pin "[$inst getName]/CLK"]
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    set net [$clock_pin getNet]
    set driver [driver_of $net]
    if {$driver eq "" || [clock_input_of $driver] eq ""} continue
    set name [$driver getName]
    if {![dict exists $arrivals $name]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [is_register [$load getInst]]} continue
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            dict set impure $name 1
          }
        }
      }
    }
    dict lappend arrivals $name [get_property $pin arrival_max_rise]
    dict lappend members $name [$inst getName]
  }
  return [list $arrivals $impure $members]
}

proc port_leaf_drivers {port_registers setup_floor} {
  lassign [leaf_means] means impure members
  set drivers [dict create]
  dict for {name registers} $members {
    set count 0
    set worst 1e9
    foreach register $registers {
      if {[dict exists $port_registers $register]} {
        incr count
        set worst [expr {min($worst, [dict get $port_registers $register])}]
      }
    }
    if {2 * $count > [llength $registers] && $worst >= $setup_floor} {
      dict set drivers $name 1
    }
  }
  return $drivers
}

proc report_port_arrivals {} {
  global port_registers
  set sum 0.0
  set count 0
  foreach name [dict keys $port_registers] {
    set pin [sta::find_pin "$name/CLK"]
    if {$pin eq "NULL" || $pin eq ""} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count} {
    puts [format "Port registers: %d, mean clock arrival %.1f ps" $count [expr {$sum / $count}]]
  }
}

proc delay_input {iterm coarse fine} {
  global block coarse_master fine_master delay_count
  set location [[$iterm getInst] getLocation]
  set previous [$iterm getNet]
  $iterm disconnect
  foreach master [concat [lrepeat $coarse $coarse_master] [lrepeat $fine $fine_master]] {
    set buffer [odb::dbInst_create $block $master clock_delay_$delay_count]
    set net [odb::dbNet_create $block clock_delay_net_$delay_count]
    incr delay_count
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set previous $net
  }
  $iterm connect $previous
}

proc delay_for {gap use_coarse} {
  global coarse_delay fine_delay
  set coarse [expr {$use_coarse ? max(0, int(floor(($gap + $fine_delay / 2) / $coarse_delay))) : 0}]
  set fine [expr {int(round(($gap - $coarse * $coarse_delay) / $fine_delay))}]
  return [list $coarse [expr {max(0, $fine)}]]
}

proc balance_leaves {round target use_coarse} {
  global block tiles port_drivers port_target
  lassign [leaf_means] means impure
  set cells 0
  set drivers 0
  dict for {name arrivals} $means {
    if {[dict exists $impure $name]} continue
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set aim [expr {[dict exists $port_drivers $name] ? $port_target : $target}]
    lassign [delay_for [expr {$aim - $mean}] $use_coarse] coarse fine
    if {$coarse + $fine < 1} continue
    delay_input [clock_input_of [$block findInst $name]] $coarse $fine
    incr cells [expr {$coarse + $fine}]
    incr drivers
  }
  set insertion [tile_insertion]
  set tile_middle [expr {([dict get $insertion min] + [dict get $insertion max]) / 2}]
  dict for {index tile} $tiles {
    set buffer [$block findInst tile_clock_buffer_$index]
    set internal [expr {[get_property [sta::find_pin "u_tile_$index/clk"] arrival_max_rise] + $tile_middle}]
    lassign [delay_for [expr {$target - $internal}] $use_coarse] coarse fine
    if {$coarse + $fine < 1} continue
    delay_input [$buffer findITerm A] $coarse $fine
    incr cells [expr {$coarse + $fine}]
    incr drivers
  }
  puts [format "Leaf balance round %d: target %.1f ps, %d delay cells before %d drivers (%d drivers feed other tree cells)" \
    $round $target $cells $drivers [dict size $impure]]
  detailed_placement
  estimate_parasitics -placement
}

# Move the clock gates that drive a subtree later
# A clock gate whose output feeds tree buffers is no leaf driver, so the
# rounds below delay only the leaves under it, and the gate itself stays
# clocked far ahead of its registers. Its enable, launched by registers at
# the target, then loses that gap: the dispatcher's slot gates missed setup
# by 382 ps in signoff-top-3. Each such gate gets a chain at its clock
# input that brings its latest leaf to the target, before the leaves are
# balanced. A leaf of port registers counts against the port target.
proc gate_above {inst} {
  while 1 {
    set input [clock_input_of $inst]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return ""
    }
    set driver [driver_of [$input getNet]]
    if {$driver eq ""} {
      return ""
    }
    set name [[$driver getMaster] getName]
    if {[string match ICG* $name]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $name]} {
      return ""
    }
    set inst $driver
  }
}

proc delay_gates {target} {
  global block port_drivers port_target
  lassign [leaf_means] means impure
  set latest [dict create]
  dict for {name arrivals} $means {
    set gate [gate_above [$block findInst $name]]
    if {$gate eq ""} continue
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set gap [expr {([dict exists $port_drivers $name] ? $port_target : $target) - $mean}]
    set gate_name [$gate getName]
    if {![dict exists $latest $gate_name] || $gap < [dict get $latest $gate_name]} {
      dict set latest $gate_name $gap
    }
  }
  set cells 0
  set gates 0
  dict for {gate_name gap} $latest {
    lassign [delay_for $gap 1] coarse fine
    if {$coarse + $fine < 1} continue
    delay_input [[$block findInst $gate_name] findITerm CLK] $coarse $fine
    incr cells [expr {$coarse + $fine}]
    incr gates
  }
  puts [format "Gate balance: target %.1f ps, %d delay cells before %d of %d clock gates with a subtree" \
    $target $cells $gates [dict size $latest]]
  detailed_placement
  estimate_parasitics -placement
}

set all {}
foreach entry [dict get [clock_arrivals] "top registers"] {
  lappend all [lindex $entry 0]
}
set all [lsort -real $all]
set leaf_target [lindex $all [expr {int(0.98 * ([llength $all] - 1))}]]
set port_target [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]

# Aim the port registers at the mean
# An input's hold check counts from the early arrival at the register nearest
# the mean and ends at the late arrival at its own register, with no common
# path credited, so a port register raised to the 98th percentile loses that
# gap in hold at every corner. The leaf drivers whose registers mostly take
# a data input port are therefore aimed at the mean of the tree builder's
# arrivals. A driver keeps the 98th percentile where one of its port
# registers has under 100 ps of setup slack, because the earlier clock comes
# off its input setup.
set data_inputs {}
foreach port [all_inputs] {
  if {[regexp {^(clk|reg_clk|rst_n|reg_rst_n|test_mode|scan_en|scan_in\[\d+\]|reg_.*)$} [get_name $port]]} continue
  lappend data_inputs $port
}
set port_registers [dict create]
foreach pin [get_fanout -flat -endpoints_only -from $data_inputs] {
  if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1} continue
  if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} continue
  if {[catch {expr {double([get_property $pin slack_max])}} slack]} continue
  set name [[sta::sta_to_db_inst [lindex $cell 0]] getName]
  if {![dict exists $port_registers $name] || $slack < [dict get $port_registers $name]} {
    dict set port_registers $name $slack
  }
}
set port_drivers [port_leaf_drivers $port_registers 100.0]
puts [format "Port registers: %d, aimed at the mean %.1f ps through %d leaf drivers, the rest at %.1f ps" \
  [dict size $port_registers] $port_target [dict size $port_drivers] $leaf_target]

delay_gates $leaf_target
balance_leaves 1 $leaf_target 1
balance_leaves 2 $leaf_target 0
report_port_arrivals

# Clock each north port's read selects together
# The two one-hot read selects of a north port choose the entry that drives
# st_data. In top-route-6 column 4's first select was clocked 65.5 ps after
# its twin, and that gap came off the output setup. A select that arrives
# over 20 ps after its twin moves to the twin's leaf net, if the twin's
# clock pin lies within 30 um.
set selects [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^g_column\\?\[(\d)\\?\]\.u_north_port\.read_select\\?\[([01])\\?\]} [$inst getName] -> column bit]} {
    dict set selects $column $bit $inst
  }
}
dict for {column pair} $selects {
  if {[dict size $pair] != 2} continue
  set arrivals {}
  foreach bit {0 1} {
    lappend arrivals [get_property [sta::find_pin "[[dict get $pair $bit] getName]/CLK"] arrival_max_rise]
  }
  set late [expr {[lindex $arrivals 0] > [lindex $arrivals 1] ? 0 : 1}]
  set gap [expr {abs([lindex $arrivals 0] - [lindex $arrivals 1])}]
  set moved_pin [[dict get $pair $late] findITerm CLK]
  set twin_pin [[dict get $pair [expr {1 - $late}]] findITerm CLK]
  lassign [pin_center $moved_pin] x y
  lassign [pin_center $twin_pin] twin_x twin_y
  set span [microns [expr {abs($x - $twin_x) + abs($y - $twin_y)}]]
  if {$gap <= 20.0 || $span > 30.0} continue
  $moved_pin disconnect
  $moved_pin connect [$twin_pin getNet]
  puts [format "Moved the clock pin of column %d's read select %d to its twin's leaf (%.1f ps later, %.1f um away)" \
    $column $late $gap $span]
}
estimate_parasitics -placement
report_clock_arrivals "with the leaves balanced"

# Hang each macro on a buffer of its own
# The buffer input goes on the leaf net of a register of the macro's own
# clock whose arrival is nearest the mean of its own bank's registers, less
# the buffer's delay, so that the macro is clocked with the registers that
# it exchanges data with and the macro pins do not load a leaf. Leaves more
# than 60 um away are not used. Aimed at the mean of all top registers, the
# macros of banks 5 and 6 ran 70 to 110 ps ahead of their banks' registers
# in signoff-top-4.
proc bank_target {inst flops} {
  set prefix [regsub {u_ram\.u_macro$} [$inst getName] {}]
  foreach scope [list $prefix ""] {
    set sum 0.0
    set count 0
    foreach flop $flops {
      if {[string first $scope [$flop getName]] != 0} continue
      set sum [expr {$sum + [get_property [sta::find_pin "[$flop getName]/CLK"] arrival_max_rise]}]
      incr count
    }
    if {$count} {
      return [expr {$sum / $count}]
    }
  }
}

set macro_buffer_delay 25.0
set macro_targets [dict create]
foreach {inst pins flops} $hung {
  dict set macro_targets [$inst getName] [bank_target $inst $flops]
  puts [format "Macro clock target of %s: %.1f ps" [$inst getName] [dict get $macro_targets [$inst getName]]]
}
set macro_buffers {}
foreach {inst pins flops} $hung {
  set target [dict get $macro_targets [$inst getName]]
  lassign [pin_center [lindex $pins 0]] x y
  set best ""
  set best_cost 1e18
  foreach flop $flops {
    set clock_pin [$flop findITerm CLK]
    lassign [pin_center $clock_pin] flop_x flop_y
    set span [microns [expr {abs($flop_x - $x) + abs($flop_y - $y)}]]
    if {$span > 60.0} continue
    set arrival [get_property [sta::find_pin "[$flop getName]/CLK"] arrival_max_rise]
    set cost [expr {abs($arrival + $macro_buffer_delay - $target) + 0.5 * $span}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $clock_pin
    }
  }
  if {$best eq ""} {
    error "top_cts: no register of [$inst getName] within 60 um"
  }
  set macro_net [odb::dbNet_create $block "[$inst getName]_clock"]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_L] "[$inst getName]_clock_buffer"]
  [$buffer findITerm A] connect [$best getNet]
  [$buffer findITerm Y] connect $macro_net
  foreach iterm $pins {
    $iterm connect $macro_net
  }
  set buffer_x [expr {$x - [dbu 3.0]}]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts "Hung [$inst getName] on [[$best getNet] getName]"
  lappend macro_buffers $inst $buffer $flops
}
detailed_placement
global_connect
estimate_parasitics -placement
report_clock_arrivals "with the macros hung"

# Move each macro buffer to the tree net that gives the target
# Every leaf of a macro's clock already arrives near the registers' mean, so
# a buffer on a leaf clocks the macro a buffer's delay late. With the
# macro's delay behind its buffer input now measured, the input moves to the
# net, among the leaves of nearby registers and the tree nets above them,
# whose arrival is nearest the target less that delay.
proc tree_nets_above {net} {
  set nets {}
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    lappend nets $net
    set net [[$driver findITerm A] getNet]
  }
  return $nets
}

foreach {inst buffer flops} $macro_buffers {
  set target [dict get $macro_targets [$inst getName]]
  set input [$buffer findITerm A]
  set leaf_arrival [get_property [sta::find_pin "[$buffer getName]/A"] arrival_max_rise]
  set macro_arrival [get_property [sta::find_pin "[$inst getName]/rclk"] arrival_max_rise]
  set offset [expr {$macro_arrival - $leaf_arrival}]
  lassign [pin_center $input] x y
  set candidates [dict create]
  foreach flop $flops {
    set clock_pin [$flop findITerm CLK]
    lassign [pin_center $clock_pin] flop_x flop_y
    if {[microns [expr {abs($flop_x - $x) + abs($flop_y - $y)}]] > 60.0} continue
    foreach net [tree_nets_above [$clock_pin getNet]] {
      dict set candidates [$net getName] $net
    }
  }
  set best ""
  set best_cost 1e18
  dict for {name net} $candidates {
    set driver [driver_of $net]
    lassign [pin_center [$driver findITerm Y]] driver_x driver_y
    set span [microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
    set arrival [get_property [sta::find_pin "[$driver getName]/Y"] arrival_max_rise]
    set cost [expr {abs($arrival + $offset - $target) + 0.5 * $span}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  if {$best ne "" && $best ne [$input getNet]} {
    $input disconnect
    $input connect $best
    puts [format "Moved the clock buffer of %s to %s (%.1f ps behind its input)" [$inst getName] [$best getName] $offset]
  }
}
estimate_parasitics -placement
report_clock_arrivals "with the macro buffers moved"

# Clock the BIST select ahead of its leaf
# In shift and capture the select is launched on phase 1 and reaches the
# macros and registers of banks 5 and 6, on phase 2, a core period later,
# over about 950 ps of buffers along the strip (-313 ps at the macros and
# -204 ps at the registers in signoff-top-4). Its output is held by case
# analysis in func and mbist, so only the test modes and the flow mode time
# it. Its clock pin moves up its own branch to the tree net that arrives
# nearest 300 ps before its leaf, and hold repair below covers the paths
# into it.
set select_lead 300.0
set moved 0
foreach inst [$block getInsts] {
  if {![string match u_bist.select* [$inst getName]] || ![is_register $inst]} continue
  set clock_pin [$inst findITerm CLK]
  set leaf_arrival [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
  set net [$clock_pin getNet]
  set best ""
  set best_gap 1e18
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
    set arrival [get_property [sta::find_pin "[$driver getName]/A"] arrival_max_rise]
    set gap [expr {abs($leaf_arrival - $select_lead - $arrival)}]
    if {$gap < $best_gap} {
      set best_gap $gap
      set best $net
    }
  }
  if {$best eq ""} {
    puts "No buffered tree net above the clock pin of [$inst getName], so it stays on its leaf"
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $best
  estimate_parasitics -placement
  puts [format "Moved the clock pin of %s to %s: %.1f ps, was %.1f ps" [$inst getName] [$best getName] \
    [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise] $leaf_arrival]
  incr moved
}
if {$moved != 1} {
  puts "Warning: moved the clock pins of $moved BIST select registers, where one is expected"
}
report_clock_latency -include_internal_latency -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
protect_clock_network

# Repair hold at both corners
# Setup is not repaired here. After the first tree a quarter of the failing
# endpoints took 17 minutes and moved the worst slack from -644 to -578 ps,
# because the misses are the paths across the strip into the tiles (the wrap
# path and the banks' ready), which need register stages that sizing cannot
# give. The flow mode leaves scan_en free, so the chain hops get hold repair.
# Hold repair is capped at 5% of the instances, because the port registers
# that stay late would otherwise take over 11,000 buffers (RSZ-0060). What
# remains is reported and repaired again after global route. The constraints
# are read again first, so that the port budgets count from the register
# nearest the mean of the balanced tree rather than of the builder's.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Slow the input port buffers that miss hold
# An input's hold check counts from the early arrival at the reference
# register and ends at the late arrival at its own register, with no common
# path credited, so even a register at the mean loses the derates on a
# nanosecond of tree (about 100 ps at SS). Each input port's own buffer that
# misses hold, and has over 200 ps of setup slack, becomes an HB4xp67 delay
# cell, which adds about 55 ps at SS and 25 ps at FF without a new cell.
set delay_master [$db findMaster HB4xp67_ASAP7_75t_R]
set slowed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] in {clk reg_clk rst_n reg_rst_n test_mode scan_en}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  if {[llength $loads] != 1} continue
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUFx2_* [[$buffer getMaster] getName]]} continue
  set output [sta::find_pin "[$buffer getName]/Y"]
  set hold [get_property $output slack_min]
  set setup [get_property $output slack_max]
  if {[catch {expr {$hold >= 0.0 || $setup < 200.0}} keep] || $keep} continue
  $buffer swapMaster $delay_master
  incr slowed
}
puts "Slowed $slowed input port buffers"
detailed_placement
estimate_parasitics -placement

if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 5 -verbose} message]} {
  puts "Hold repair stopped: $message"
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_arrivals "after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
save_stage cts
report_design_area
