# Scan cut facts of one level and mode

# Check the inputs
foreach name {DESIGN NETLIST SDC MODE FACTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "scan_cuts: FAIL  $name is not set"
    exit 1
  }
}
set mode $::env(MODE)
set tag "$::env(DESIGN) $mode"
set inputs [list $::env(NETLIST) $::env(SDC)]
set follow_file [expr {[info exists ::env(FOLLOW)] ? $::env(FOLLOW) : ""}]
if {$follow_file ne ""} {
  lappend inputs $follow_file
}
set extra_libraries [expr {[info exists ::env(LIBERTY)] ? $::env(LIBERTY) : ""}]
foreach path [concat $inputs $extra_libraries] {
  if {![file isfile $path]} {
    puts "scan_cuts: FAIL  $tag: $path is missing"
    exit 1
  }
}

# Read the slow corner's cell libraries
# Logic is the same at every corner, so one corner is enough.
sta::suppress_msg 1212 1111
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set versions {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
set libraries {}
foreach vt {L R SL} {
  dict for {group version} $versions {
    set path $platform/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$version
    if {[file isfile $path]} {
      lappend libraries $path
    }
  }
}
if {[llength $libraries] != 15} {
  puts "scan_cuts: FAIL  $tag: [llength $libraries] of 15 cell libraries found under $platform"
  exit 1
}
lappend libraries {*}$extra_libraries
foreach path $libraries {
  read_liberty $path
}

# Read the netlist
puts "scan_cuts: $tag: reading $::env(NETLIST)"
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# Find where each SDC command starts
# The timer reads the SDC a command at a time and knows only the last line of
# the command being run, while Tcl knows the line within it.
set handle [open $::env(SDC)]
set command ""
set command_start 1
set line_number 0
set command_starts {}
foreach text [split [read $handle] \n] {
  incr line_number
  if {$command eq ""} {
    set command_start $line_number
  }
  append command $text \n
  if {[string index $text end] ne "\\" && [info complete $command]} {
    dict set command_starts $line_number $command_start
    set command ""
  }
}
close $handle

# Record every false path with its line
# The SDC runs at global level, so a wrapper around set_false_path sees each
# call with its objects already found. The wrapper calls through uplevel with
# plain words, because the timer reads the text of each call frame as a list
# to find the SDC line.
set exceptions {}
rename set_false_path sdc_set_false_path
proc set_false_path {args} {
  set line [dict get [info frame -1] line]
  set end [sta::sdc_file_line]
  if {[dict exists $::command_starts $end]} {
    set line [expr {[dict get $::command_starts $end] + $line - 1}]
  }
  lappend ::exceptions [list $line $args]
  uplevel 1 sdc_set_false_path $args
}

# Record the case analysis
# Its pins are released at the end, to tell its constants from tie cells.
set case_analysis {}
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {value objects} {
  lappend ::case_analysis [list $value $objects]
  uplevel 1 sdc_set_case_analysis $value [list $objects]
}

# Read the SDC in the mode
set ::env(SIGNOFF_MODE) $mode
puts "scan_cuts: $tag: reading $::env(SDC)"
read_sdc $::env(SDC)
rename set_false_path {}
rename sdc_set_false_path set_false_path
rename set_case_analysis {}
rename sdc_set_case_analysis set_case_analysis
puts "scan_cuts: $tag: [llength $case_analysis] case analysis settings"

# Open the facts
set facts [open $::env(FACTS) w]
puts $facts "session\t$::env(DESIGN)\t$mode"
foreach path $libraries {
  puts $facts "library\t[file normalize $path]"
}

# Get the logic value of a pin
proc value_of {pin} {
  set value [sta::pin_sim_logic_value $pin]
  return [expr {$value in {0 1} ? $value : "X"}]
}

# Write an instance once, with its constant pins
set written {}
proc write_instance {instance} {
  set name [get_full_name $instance]
  if {[dict exists $::written $name]} return
  dict set ::written $name $instance
  set fields [list instance $name [get_property $instance ref_name]]
  foreach pin [get_pins -of_objects $instance] {
    set value [value_of $pin]
    if {$value ne "X"} {
      lappend fields "[get_property $pin lib_pin_name]=$value"
    }
  }
  puts $::facts [join $fields \t]
}

# Find the ports that an input passes to, by the cell's timing arcs
# A timing model has arcs without a from port (clock tree paths), which are skipped.
set through_cache {}
proc through_ports {instance port_name} {
  set key [get_property $instance ref_name]/$port_name
  if {![dict exists $::through_cache $key]} {
    set names {}
    set cell [sta::Instance_liberty_cell $instance]
    if {$cell ne "NULL" && $cell ne ""} {
      foreach arcs [sta::LibertyCell_timing_arc_sets $cell] {
        set from [sta::TimingArcSet_from $arcs]
        set to [sta::TimingArcSet_to $arcs]
        if {$from eq "NULL" || $to eq "NULL" || [sta::LibertyPort_name $from] ne $port_name} continue
        if {[sta::LibertyPort_name $to] ni $names} {
          lappend names [sta::LibertyPort_name $to]
        }
      }
    }
    dict set ::through_cache $key $names
  }
  return [dict get $::through_cache $key]
}

# Write a pin, its instance, and what it passes through to
# A latch's D is followed through Q to the endpoints beyond.
set visited {}
proc write_pin {pin} {
  set name [get_full_name $pin]
  if {[dict exists $::visited $name]} return
  dict set ::visited $name 1
  if {[sta::Pin_is_top_level_port $pin]} {
    puts $::facts "port\t$name\t[get_property $pin direction]\t[value_of $pin]"
    return
  }
  set instance [sta::Pin_instance $pin]
  write_instance $instance
  set port_name [get_property $pin lib_pin_name]
  puts $::facts "pin\t$name\t[get_full_name $instance]\t$port_name\t[get_property $pin direction]"
  set outputs {}
  foreach output_name [through_ports $instance $port_name] {
    set output [sta::Instance_find_pin $instance $output_name]
    if {$output ne "NULL" && [get_property $output direction] eq "output"} {
      lappend outputs $output
    }
  }
  foreach output $outputs {
    puts $::facts "through\t$name\t[get_full_name $output]"
    write_fanout $output
  }
}

# Write the endpoints that a pin reaches
# The timer traces through combinational logic and stops at a gate whose
# output is held constant, and lists that gate's input as an endpoint.
proc write_fanout {source} {
  set endpoints [get_fanout -flat -endpoints_only -from $source]
  set names {}
  foreach endpoint $endpoints {
    lappend names [get_full_name $endpoint]
  }
  puts $::facts [join [concat [list fanout [get_full_name $source]] $names] \t]
  foreach endpoint $endpoints {
    write_pin $endpoint
  }
}

# Write the cuts, with what each pin reaches
set index 0
foreach exception $exceptions {
  lassign $exception line arguments
  incr index
  set options {}
  set targets {}
  set key ""
  foreach argument $arguments {
    if {$key eq "" && [string match -* $argument]} {
      lappend options $argument
      if {$argument in {-from -to -through -rise_from -rise_to -fall_from -fall_to -rise_through -fall_through -comment}} {
        set key $argument
      }
      continue
    }
    if {$key eq "-to"} {
      set targets $argument
    }
    set key ""
  }
  puts $facts [join [concat [list exception $index $line] $options] \t]
  foreach target $targets {
    if {[catch {sta::object_type $target} type]} {
      puts $facts "target\t$index\tname\t$target"
      continue
    }
    puts $facts "target\t$index\t$type\t[get_full_name $target]"
    if {$type eq "Pin"} {
      write_pin $target
    } elseif {$type eq "Port"} {
      write_pin [sta::get_port_pin $target]
    }
  }
}
puts "scan_cuts: $tag: [llength $exceptions] false paths recorded"

# Follow block outputs, one cell and port a line
if {$follow_file ne ""} {
  set handle [open $follow_file]
  foreach line [split [read $handle] \n] {
    if {[llength $line] != 2} continue
    lassign $line cell_name port_name
    foreach instance [get_cells -quiet -filter "ref_name == $cell_name" *] {
      write_instance $instance
      set pin [sta::Instance_find_pin $instance $port_name]
      if {$pin eq "NULL"} {
        puts "scan_cuts: FAIL  $tag: [get_full_name $instance] has no pin $port_name"
        exit 1
      }
      write_fanout $pin
    }
  }
  close $handle
}

# Write the inputs of a block with what each reaches
# Clock inputs are listed but not followed, so a cut that names one fails.
if {[info exists ::env(INPUTS)] && $::env(INPUTS)} {
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set ports {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    puts $facts "input\t$name\t[value_of [sta::get_port_pin $port]]"
    if {$name ni $clock_sources} {
      lappend ports $port
    }
  }
  set count 0
  foreach port $ports {
    write_fanout [sta::get_port_pin $port]
    if {[incr count] % 200 == 0} {
      puts "scan_cuts: $tag: fanout of $count of [llength $ports] inputs written"
    }
  }
}

# Write the constants that stay without case analysis
foreach case $case_analysis {
  unset_case_analysis [lindex $case 1]
}
dict for {name instance} $written {
  foreach pin [get_pins -of_objects $instance] {
    set value [value_of $pin]
    if {$value ne "X"} {
      puts $facts "tied\t$name\t[get_property $pin lib_pin_name]\t$value"
    }
  }
}

# Close the facts
puts $facts end
close $facts
puts "scan_cuts: $tag: facts in $::env(FACTS)"
