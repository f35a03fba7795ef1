# Tile views

source flow/common.tcl
set view $::env(VIEW)

# Views come from the final database, or from an earlier stage with a clock
# tree (cts) so that the top can start before the tile is routed
set stage final
if {[info exists ::env(ABSTRACT_STAGE)] && $::env(ABSTRACT_STAGE) ne ""} {
  set stage $::env(ABSTRACT_STAGE)
}

# Write the physical abstract
if {$view eq "lef"} {
  read_libraries {slow}
  read_db $build_dir/$stage.odb
  write_abstract_lef -bloat_occupied_layers $build_dir/vtb_tile.lef
  puts "Wrote $build_dir/vtb_tile.lef"
  exit
}

# Write the timing view of one corner
# Only that corner is loaded, because with several loaded every view gets
# the slow clock-to-output. The SDC is read with TIMING_VIEW set, which
# leaves out the input drivers.
set files [dict create slow vtb_tile.lib fast vtb_tile_fast.lib typical vtb_tile_typical.lib]
if {![dict exists $files $view]} {
  error "abstract: unknown VIEW '$view'"
}
set ::env(TIMING_VIEW) 1
open_stage $stage [list $view]
if {$stage eq "final"} {
  read_spef -corner $view $build_dir/final.spef
} else {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -scene $view -library_name vtb_tile_$view -cell_name vtb_tile $build_dir/[dict get $files $view]
puts "Wrote $build_dir/[dict get $files $view] from $stage.odb"
