# Placed layout picture

read_db $::env(PLACED_ODB)
set die [[ord::get_db_block] getDieArea]

# Show cell outlines, SRAMs, pins and blockages, without the cells' own shapes or the power straps.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true

# Give the area explicitly, since an offscreen viewer has no size to fit to.
save_image -area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 900 $::env(PICTURE)
puts "layout_picture: wrote $::env(PICTURE)"
exit
