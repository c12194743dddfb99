# MLA tile picture

set database $::env(TILE_PICTURE_DB)
set picture $::env(TILE_PICTURE)
read_db $database

# Hide the power grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# Show placement density, or the routing
# Cells are under a pixel at this scale, so the density map shows them. A
# routed picture keeps the signal layers up to M7 and hides the slices'
# own layers above the top's routing.
if {[info exists ::env(TILE_PICTURE_KIND)] && $::env(TILE_PICTURE_KIND) eq "route"} {
  foreach layer {M8 M9 V7 V8} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
} else {
  foreach layer {M5 M6 M7 M8 M9 V5 V6 V7 V8} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement GridX 4
  gui::set_heatmap Placement GridY 4
  gui::set_heatmap Placement rebuild
}

# Save the whole die
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width 1600 $picture
puts "tile picture: wrote $picture"
exit
