# Core sizing

# Sum the standard cell and SRAM area of the synthesized netlist.
# Count each DFFHQN at the size of the SDFH that replaces it right after the floorplan, because the swap alone adds
# about three points of utilization.
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getName] eq "fakeram7_64x256"} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core for 54% utilization, with the die (the outline that the top level sees) at 1.6 to 1 width to
# height. Eight rows between core and die are left for the pins. With n rows the die is n * row + 2 * margin high and
# 1.6 times that wide. Both edges then fall on the row and site grid, since 1.6 * 0.270 is 8 sites of 0.054 um.
set utilization 0.54
set aspect 1.6
set core_area [expr {($cell_area + $sram_area) / $utilization}]
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} { set site $found }
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]
set margin [expr {8 * $row_height}]

# Core area for n rows: (aspect * (n * row + 2 * margin) - 2 * margin) * n * row. Take the row count whose core area
# lies nearest to the target among those whose die fits inside the outline frozen with the RTL: its width, its height
# and its area (flow/outline.tcl reads them from the specification's limits).
source [file join $::env(DESIGN_HOME) flow outline.tcl]
set outline [frozen_outline $::env(DESIGN_HOME)]
set outline_width [dict get $outline die_width_um]
set outline_height [dict get $outline die_height_um]
set outline_area [dict get $outline die_area_um2]
proc core_for_rows {rows row_height site_width margin aspect} {
  set core_height [expr {$rows * $row_height}]
  set die_height [expr {$core_height + 2 * $margin}]
  set core_width [expr {round(($aspect * $die_height - 2 * $margin) / $site_width) * $site_width}]
  return [list $core_width $core_height]
}
set best_rows 0
set best_error 1e30
for {set rows 100} {$rows < 2000} {incr rows} {
  lassign [core_for_rows $rows $row_height $site_width $margin $aspect] width height
  set error [expr {abs($width * $height - $core_area)}]
  set die_width [expr {$width + 2 * $margin}]
  set die_height [expr {$height + 2 * $margin}]
  set fits [expr {$die_width <= $outline_width + 1e-6 && $die_height <= $outline_height + 1e-6
    && $die_width * $die_height <= $outline_area + 1e-6}]
  if {$error < $best_error && $fits} {
    set best_rows $rows
    set best_error $error
  }
}
if {$best_rows == 0} {
  error "floorplan: no row count gives a 1.6 to 1 die inside $outline_width x $outline_height um"
}
lassign [core_for_rows $best_rows $row_height $site_width $margin $aspect] core_width core_height
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um (%.1f%% utilization), die %.3f x %.3f um (%.4f to 1, %.1f um2) inside the outline %s x %s um" \
  $cell_area $sram_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}] \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width * $die_height}] \
  $outline_width $outline_height]
