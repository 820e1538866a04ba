# Saturation flag ECO picture

# Stop with a failing status. Under the GUI the exit command drops the status, so the process ends itself with
# SIGTERM (status 143) instead.
proc picture_abort {message} {
  puts "eco_picture: FAIL $message"
  flush stdout
  exec kill -TERM [pid]
  exit 1
}

# The body runs under catch, since an error left to the GUI would keep it open
if {[catch {

read_db $::env(ROUTED_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

# Highlight what the ECO listed: new cells in yellow, new nets in cyan and rerouted start nets in magenta
set groups {cell 1 new_net 2 rerouted_net 3}
set counts {cell 0 new_net 0 rerouted_net 0}
set changes [open $::env(CHANGES)]
while {[gets $changes line] >= 0} {
  lassign $line kind name
  if {$kind eq "cell"} {
    if {[$block findInst $name] eq "NULL"} {
      picture_abort "$name is not in $::env(ROUTED_ODB)"
    }
    gui::highlight_inst $name [dict get $groups $kind]
  } else {
    if {[$block findNet $name] eq "NULL"} {
      picture_abort "$name is not in $::env(ROUTED_ODB)"
    }
    gui::highlight_net $name [dict get $groups $kind]
  }
  dict incr counts $kind
}
close $changes
puts "eco_picture: $counts"

# Put the legend in a margin east of the die
set die_w [expr {$die_x1 - $die_x0}]
set die_h [expr {$die_y1 - $die_y0}]
set x [expr {$die_x1 + 0.04 * $die_w}]
set y [expr {$die_y1 - 0.04 * $die_h}]
set step [expr {0.06 * $die_h}]
gui::add_label $x $y "Release 1.2 saturation flag ECO" "left center" white 14
foreach {kind colour text} {cell #808000 "new cells" new_net #008080 "new nets" rerouted_net #800080 "rerouted start nets"} {
  set y [expr {$y - $step}]
  gui::add_label $x $y "\u2588\u2588\u2588" "left center" $colour 14
  gui::add_label [expr {$x + 0.035 * $die_w}] $y "$text: [dict get $counts $kind]" "left center" white 13
}
set y [expr {$y - $step}]
gui::add_label $x $y "grey: die, core and SRAM outlines" "left center" white 11

# Show only the outlines, the highlighted objects and the labels
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Labels" visible true

# Give the area explicitly, since an offscreen viewer has no size to fit to
set border [expr {0.01 * $die_w}]
save_image -area [list [expr {$die_x0 - $border}] [expr {$die_y0 - $border}] [expr {$die_x1 + 0.32 * $die_w}] \
  [expr {$die_y1 + $border}]] -width 2400 $::env(PICTURE)
if {![file isfile $::env(PICTURE)]} {
  picture_abort "no picture written to $::env(PICTURE)"
}
puts "eco_picture: wrote $::env(PICTURE)"

} message]} {
  picture_abort "error: $message"
}
exit
