# Top layout picture

source flow/common.tcl
set stage $::env(STAGE)
read_db $build_dir/$stage.odb

# Show cells, macros and pins without the grid, and the signal wires once routed
# The viewer leaves out cells smaller than a pixel, so the picture is drawn
# at 0.15 um a pixel and scaled down afterwards.
set wires [expr {$stage eq "place" ? "false" : "true"}]
gui::show "
  gui::fit
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Shape Types/Routing/*} visible $wires
  gui::set_display_controls {Misc/Scale bar} visible true
  save_image -resolution 0.15 $build_dir/${stage}_full.png
" false
puts "Wrote $build_dir/${stage}_full.png"
