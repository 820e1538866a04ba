# Die of another outline, for the floorplan check's own test

# Give a copy of a placed database the die OUTLINE_DIE ("width height" in um, from the origin), and leave all else as
# it is. check-floorplan-outline-fails gives it release 1.1's die, 242.352 x 151.470 um: 1.6 to 1 and within the
# frozen area, but 0.864 um wider than the outline frozen with the RTL.
read_db $::env(OUTLINE_INPUT)
set block [ord::get_db_block]
lassign $::env(OUTLINE_DIE) width height
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] \
  [expr {[$die xMin] + [ord::microns_to_dbu $width]}] [expr {[$die yMin] + [ord::microns_to_dbu $height]}]]
puts [format "outline_die: die set to %.3f x %.3f um" $width $height]
write_db $::env(OUTLINE_OUTPUT)
