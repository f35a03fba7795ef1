# Flat timing of the top with its tiles

foreach name {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF CORNER MODE REPORT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_timing: FAIL  $name is not set"
    exit 1
  }
}
foreach name {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF} {
  if {![file exists $::env($name)]} {
    puts "flat_timing: FAIL  $name $::env($name) is missing"
    exit 1
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set corner_codes {slow SS fast FF}
if {![dict exists $corner_codes $corner]} {
  puts "flat_timing: FAIL  unknown corner '$corner'"
  exit 1
}
set tag "$mode $corner"

# Libraries of one corner
# The staging macro has one view, which the SDC derates by 10% at both corners.
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# The file versions are the platform's own choice for its corner lists.
set versions {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
set libraries {}
foreach vt {L R SL} {
  dict for {group version} $versions {
    set path $platform/asap7sc7p5t_${group}_${vt}VT_[dict get $corner_codes $corner]_nldm_$version
    if {[file exists $path]} {
      lappend libraries $path
    }
  }
}
if {[llength $libraries] != 15} {
  puts "flat_timing: FAIL  $tag: [llength $libraries] of 15 cell libraries found under $platform"
  exit 1
}
lappend libraries $platform/fakeregfile_128x64.lib

# The clock gates' CLK to GCLK arc carries a condition on ENA and SE in the
# platform's Liberty, and with SE held at 1 (scan_en in shift) OpenSTA passes
# no rising edge through it, which leaves every register behind a clock gate
# untimed. The gates pass the clock whenever ENA or SE is 1, so a run-time copy
# of each sequential library drops the condition.
file mkdir $::env(REPORT_DIR)
set gate_condition {when : "(ENA) + (!ENA * SE)";}
foreach path $libraries {
  if {[string match *_SEQ_* [file tail $path]]} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set before [string length $text]
    set text [string map [list $gate_condition {}] $text]
    set dropped [expr {($before - [string length $text]) / [string length $gate_condition]}]
    if {$dropped == 0} {
      puts "flat_timing: FAIL  $tag: no clock gate condition found in $path"
      exit 1
    }
    set path $::env(REPORT_DIR)/[file tail $path].${mode}_$corner
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
  }
  read_liberty $path
}

# Both netlists, linked flat
puts "flat_timing: $tag: reading $::env(TILE_NETLIST) and $::env(TOP_NETLIST)"
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design vtb_top
set tiles {}
foreach cell [get_cells -filter "ref_name == vtb_tile" *] {
  lappend tiles [get_full_name $cell]
}
if {[llength $tiles] != 8} {
  puts "flat_timing: FAIL  $tag: [llength $tiles] tiles linked, planned 8"
  exit 1
}

# Parasitics, each tile's by instance
# The networks are kept whole (no -reduce), since a net that crosses a tile's
# edge is joined from the top's and the tile's networks; reduced as read, its
# loads inside the tile lost their parasitics. A session takes about 22 GB.
puts "flat_timing: $tag: reading $::env(TOP_SPEF)"
if {![read_spef $::env(TOP_SPEF)]} {
  puts "flat_timing: FAIL  $tag: read_spef $::env(TOP_SPEF)"
  exit 1
}
foreach tile $tiles {
  puts "flat_timing: $tag: reading $::env(TILE_SPEF) for $tile"
  if {![read_spef -path $tile $::env(TILE_SPEF)]} {
    puts "flat_timing: FAIL  $tag: read_spef -path $tile"
    exit 1
  }
}

# Constraints of the mode, with the clock tree propagated once it is built
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)} {
  set ::clock_tree_built 1
}
set ::env(SIGNOFF_MODE) $mode
read_sdc flow/sdc/vtb_top.sdc

# Annotation
file mkdir $::env(REPORT_DIR)
set prefix $::env(REPORT_DIR)/${mode}_$corner
report_parasitic_annotation -report_unannotated > $prefix.annotation.rpt
set handle [open $prefix.annotation.rpt]
set annotation [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "flat_timing: FAIL  $tag: report_parasitic_annotation gave no count"
  exit 1
}
set names {}
foreach line [split $annotation \n] {
  if {[string match "Found * partially*" $line]} break
  if {[string match " *" $line]} {
    lappend names [string trim $line]
  }
}

# Drivers without load carry no wire and need no parasitics: unread input
# ports, and outputs left open, such as those of the clock tree's dummy loads.
# Every other driver without parasitics fails the session.
set unannotated $partial
set unloaded 0
if {[llength $names] != $count} {
  puts "flat_timing: FAIL  $tag: $count unannotated drivers counted, [llength $names] listed"
  incr unannotated $count
  set names {}
}
foreach name $names {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    puts "flat_timing: FAIL  $tag: unannotated driver $name is neither a pin nor a port"
    incr unannotated
    continue
  }
  set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : 0}]
  if {$loads == 0} {
    incr unloaded
  } else {
    incr unannotated
    if {$unannotated <= 20} {
      puts "flat_timing: $tag: no parasitics on $name"
    }
  }
}
puts "flat_timing: $tag: $count drivers without parasitics, $unloaded of them without load"

# Slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $prefix.hold.rpt

set verdict [expr {$setup_wns >= 0 && $hold_wns >= 0 && $unannotated == 0 ? "pass" : "FAIL"}]
puts [format "flat_timing: RESULT %s %s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f unannotated %d clocks %s" \
  $verdict $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $unannotated \
  [expr {[info exists ::clock_tree_built] ? "propagated" : "ideal"}]]
