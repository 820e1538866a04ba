# SRAM placement

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ux [$core xMax]
set core_uy [$core yMax]

# Sort the SRAMs into stage columns
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {g_stage\[(\d+)\]\.u_stage\.u_sram_(even|odd)\.u_macro$} $name -> stage half]} {
    utl::error FLW 701 "SRAM $name does not follow the stage naming"
  }
  dict set srams $stage $half $inst
}
set stages [llength [dict keys $srams]]
puts "macro_place: [expr {2 * $stages}] SRAMs in $stages stage columns"

# Read the M4 tracks and pin offset
set master [[lindex [dict values [dict get $srams 0]] 0] getMaster]
set height [$master getHeight]
set width [$master getWidth]
set grid_y [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set track_origin [lindex $grid_y 0]
set track_pitch [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set pin_box [lindex [[lindex [[$master findMTerm {rd_out[0]}] getMPins] 0] getGeometry] 0]
set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# Put the upper SRAM (R0) against the north edge with its pins on M4 tracks.
set upper_limit [expr {$core_uy - $height}]
set upper_y [expr {$upper_limit - (($upper_limit + $pin_offset - $track_origin) % $track_pitch)}]

# Put the lower SRAM (MX) at least 2 um below it, moved down until its mirrored pins are on M4 tracks too.
set lower_limit [expr {$upper_y - [ord::microns_to_dbu 2.0] - $height}]
set lower_y [expr {$lower_limit - (($lower_limit + $height - $pin_offset - $track_origin) % $track_pitch)}]
puts [format "macro_place: stack gap %.3f um" [ord::dbu_to_microns [expr {$upper_y - $lower_y - $height}]]]

# Place each stack at the east side of its column, on the site grid.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set column_width [expr {($core_ux - $core_lx) / $stages}]
dict for {stage pair} $srams {
  set column_east [expr {$core_lx + ($stage + 1) * $column_width}]
  if {$stage == $stages - 1} {
    set column_east $core_ux
  }
  set x [expr {$column_east - $width}]
  set x [expr {$x - (($x - $core_lx) % $site_width)}]
  foreach {half y orient} [list even $lower_y MX odd $upper_y R0] {
    set inst [dict get $pair $half]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "macro_place: %s at (%.3f, %.3f) %s" [$inst getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $orient]
  }

  # Keep cells out of the first 2 um of the pin channel, west of the stack.
  odb::dbBlockage_create $block [expr {$x - [ord::microns_to_dbu 2.0]}] $lower_y $x \
    [expr {$upper_y + $height}]
}
