# Starting utilisation and core aspect

source [file join [file dirname [info script]] check_common.tcl]

set target_utilisation 54.0
set utilisation_margin 1.0
set target_aspect 1.6
set aspect_margin 0.02

set path [check_input check_utilisation {2_1_floorplan.odb 2_floorplan.odb}]
if {[file extension $path] ne ".odb"} {
  check_abort check_utilisation "$path is not a floorplan database"
}
set block [read_design check_utilisation $path]

set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set core_area [expr {$core_width * $core_height}]
if {$core_area <= 0} {
  check_abort check_utilisation "$path has no core area"
}

# Add up cells and SRAMs, leaving out the physical-only cells that the floorplan adds
set cell_area 0.0
set sram_area 0.0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr physical
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "check_utilisation: core %.3f x %.3f um, %.1f um2" $core_width $core_height $core_area]
puts [format "check_utilisation: cells %.1f um2, SRAMs %.1f um2, %d fill, decap and tap cells left out" \
  $cell_area $sram_area $physical]

set utilisation [expr {100.0 * ($cell_area + $sram_area) / $core_area}]

# Show the figure of the synthesized netlist alone, before the scan flops go in
set synthesized [file join [file dirname $path] 1_synth.odb]
if {[file exists $synthesized]} {
  set synth_db [odb::dbDatabase_create]
  odb::read_db $synth_db $synthesized
  set synth_area 0.0
  foreach inst [[[$synth_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set synth_area [expr {$synth_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  puts [format "check_utilisation: the synthesized netlist alone fills %.3f%% (%.1f um2), for information" \
    [expr {100.0 * $synth_area / $core_area}] $synth_area]
}
set aspect [expr {$core_width / $core_height}]
set failures 0
foreach {item value target margin unit} [list utilisation $utilisation $target_utilisation $utilisation_margin % \
    aspect $aspect $target_aspect $aspect_margin ""] {
  set ok [expr {abs($value - $target) <= $margin}]
  if {!$ok} {
    incr failures
  }
  puts [format "check_utilisation: %-4s %-11s %.3f%s (target %.2f +- %.2f)" [expr {$ok ? "PASS" : "FAIL"}] \
    $item $value $unit $target $margin]
}

puts "check_utilisation: [expr {$failures == 0 ? "PASS" : "FAIL"}]"
exit [expr {$failures == 0 ? 0 : 1}]
