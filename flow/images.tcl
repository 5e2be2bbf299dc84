# Layout, congestion and grid pictures of a globally routed database (run with -gui under a display)

read_db $::env(IMAGE_ODB)
set prefix [file normalize $::env(IMAGE_PREFIX)]
set block [ord::get_db_block]
set die [$block getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set pixels 2000
if { [info exists ::env(IMAGE_PIXELS)] && $::env(IMAGE_PIXELS) != "" } {
  set pixels $::env(IMAGE_PIXELS)
}
set resolution [expr { [ord::dbu_to_microns [$die xMax]] / double($pixels) }]

# Layout
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
save_image -area $area -resolution $resolution ${prefix}_layout.png

# Spare clusters highlighted over the layout
if { [odb::dbStringProperty_find $block spare_clusters] != "NULL" } {
  select -type Inst -name spare_* -highlight 0
  save_image -area $area -resolution $resolution ${prefix}_spares.png
  gui::clear_highlights -1
}

# Congestion over the placement
# The router's own map lives only in the session that routed. Where the database alone does not fill it,
# the picture shows the placement's wire-density estimate (RUDY) instead, and says so in its name.
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
set map congestion
if { [catch { gui::dump_heatmap Routing ${prefix}_congestion.csv }] } {
  gui::set_display_controls "Heat Maps/Routing Congestion" visible false
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  gui::set_heatmap RUDY ShowLegend 1
  gui::dump_heatmap RUDY ${prefix}_rudy.csv
  set map rudy
}
save_image -area $area -resolution $resolution ${prefix}_${map}.png
gui::set_display_controls "Heat Maps/*" visible false

# Overflowing route tiles from the router's congestion report, over the macros
if { [info exists ::env(IMAGE_CONGESTION_RPT)] && [file exists $::env(IMAGE_CONGESTION_RPT)] } {
  set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] "Global route" $::env(IMAGE_CONGESTION_RPT)]
  puts "images: [$category getMarkerCount] overflow markers"
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::select_marker_category $category
  save_image -area $area -resolution $resolution ${prefix}_overflow.png
  gui::set_display_controls "Instances/*" visible true
}

# Power grid
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
save_image -area $area -resolution $resolution ${prefix}_grid.png

exit
