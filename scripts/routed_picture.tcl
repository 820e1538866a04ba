# Routed layout picture

read_db $::env(ROUTED_ODB)
set die [[ord::get_db_block] getDieArea]

# Show the cells and SRAMs, and the routing and power straps on M5 to M7, without fill and lower layers. M8 and M9
# are left out, because their straps cover more than half of the die and hide everything below.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true

# Give the area explicitly, since an offscreen viewer has no size to fit to.
save_image -area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 900 $::env(PICTURE)
if {![file isfile $::env(PICTURE)]} {
  # Under the GUI the exit command drops the status, so the process ends itself with SIGTERM (status 143).
  puts "routed_picture: FAIL no picture written to $::env(PICTURE)"
  flush stdout
  exec kill -TERM [pid]
  exit 1
}
puts "routed_picture: wrote $::env(PICTURE)"
exit
