# Routed layout picture

read_db $::env(ROUTED_ODB)
set die [[ord::get_db_block] getDieArea]

# Show the cells and SRAMs, the upper routing on M7 and the grid on M8 and M9, without fill and lower layers
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Layers/M8" visible true
gui::set_display_controls "Layers/M9" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true

# Give the area explicitly, since an offscreen viewer has no size to fit to.
save_image -area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 900 $::env(PICTURE)
puts "routed_picture: wrote $::env(PICTURE)"
exit
