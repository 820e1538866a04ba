# Floorplan and scan check

set design_home $::env(DESIGN_HOME)
set placed_odb $::env(PLACED_ODB)
set floorplan_odb [file join [file dirname $placed_odb] 2_1_floorplan.odb]
if {[info exists ::env(FLOORPLAN_ODB)]} {
  set floorplan_odb $::env(FLOORPLAN_ODB)
}
set failures 0

proc report {item ok detail} {
  global failures
  if {$ok} {
    puts [format "check_floorplan: PASS %-22s %s" $item $detail]
  } else {
    puts [format "check_floorplan: FAIL %-22s %s" $item $detail]
    incr failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc overlaps {box area} {
  lassign $area x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

puts "check_floorplan: reading $placed_odb"
read_db $placed_odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]

# Check floorplan utilization with scan flops
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set floorplan_area 0.0
foreach inst [[[$floorplan_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set floorplan_area [expr {$floorplan_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $floorplan_area / ([um $core_width] * [um $core_height])}]
report utilization [expr {abs($utilization - 54.0) <= 1.0}] \
  [format "%.2f%% of %.1f um2 (cells and SRAMs %.1f um2)" $utilization \
    [expr {[um $core_width] * [um $core_height]}] $floorplan_area]

# Check the die aspect ratio, since the die is the outline that the top level sees
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
set aspect [expr {double($die_width) / $die_height}]
report aspect [expr {abs($aspect - 1.6) <= 0.001}] \
  [format "%.4f (die %.3f x %.3f um, core %.3f x %.3f um)" $aspect [um $die_width] [um $die_height] \
    [um $core_width] [um $core_height]]

# Check that the die fits inside the outline frozen with the RTL: its width, height and area at most those of the
# specification's limits (flow/outline.tcl reads them). The ratio alone lets a die of the right area change shape.
source [file join $design_home flow outline.tcl]
set outline [frozen_outline $design_home]
set die_area_um2 [expr {[um $die_width] * [um $die_height]}]
report outline [expr {[um $die_width] <= [dict get $outline die_width_um] + 1e-6
    && [um $die_height] <= [dict get $outline die_height_um] + 1e-6
    && $die_area_um2 <= [dict get $outline die_area_um2] + 1e-6}] \
  [format "die %.3f x %.3f um, %.1f um2, inside %s x %s um, %s um2 at most" [um $die_width] [um $die_height] \
    $die_area_um2 [dict get $outline die_width_um] [dict get $outline die_height_um] \
    [dict get $outline die_area_um2]]

# Check the SRAM stacks
set grid_y [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set track_origin [lindex $grid_y 0]
set track_pitch [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {g_stage\[(\d+)\]\.u_stage\.u_sram_(even|odd)\.u_macro$} $name -> stage half]} {
    report sram_name 0 "$name does not follow the stage naming"
    continue
  }
  dict set srams $stage $half $inst
}
set stages [dict size $srams]
report sram_count [expr {$stages == 3 && [llength [dict values $srams]] == 3}] "$stages stage columns"

set column_width [expr {$core_width / max($stages, 1)}]
set off_track 0
set sram_pins 0
dict for {stage pair} $srams {
  if {![dict exists $pair even] || ![dict exists $pair odd]} {
    report "stack_$stage" 0 "stage $stage lacks one of its SRAMs"
    continue
  }
  set lower [dict get $pair even]
  set upper [dict get $pair odd]
  set lower_box [$lower getBBox]
  set upper_box [$upper getBBox]
  report "orientation_$stage" [expr {[$lower getOrient] eq "MX" && [$upper getOrient] eq "R0"}] \
    "lower [$lower getOrient], upper [$upper getOrient]"
  set gap [expr {[$upper_box yMin] - [$lower_box yMax]}]
  set stacked [expr {[$lower_box xMin] == [$upper_box xMin] && $gap >= [ord::microns_to_dbu 2.0]}]
  report "stack_$stage" $stacked [format "gap %.3f um, x %.3f um" [um $gap] [um [$lower_box xMin]]]
  set north [expr {[$core yMax] - [$upper_box yMax]}]
  report "north_edge_$stage" [expr {$north >= 0 && $north < $track_pitch}] [format "%.3f um below the core edge" [um $north]]
  set column_east [expr {[$core xMin] + ($stage + 1) * $column_width}]
  set east [expr {$column_east - [$upper_box xMax]}]
  report "column_east_$stage" [expr {abs($east) < [ord::microns_to_dbu 0.1]}] \
    [format "%.3f um from the column's east edge" [um $east]]

  # Check SRAM pins on M4 tracks
  foreach inst [list $lower $upper] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      incr sram_pins
      set box [$iterm getBBox]
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      if {($centre - $track_origin) % $track_pitch != 0} {
        incr off_track
      }
    }
  }
}
report sram_pins_on_track [expr {$sram_pins > 0 && $off_track == 0}] "$off_track of $sram_pins SRAM signal pins off the M4 tracks"

# Check the SRAM halos and pin channels
set halo [ord::microns_to_dbu 2.0]
set rows_in_halo 0
set cells_in_halo 0
set channels 0
foreach sram [concat {*}[lmap pair [dict values $srams] {dict values $pair}]] {
  set box [$sram getBBox]
  set margin [expr {$halo - 1}]
  set keepout [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] \
    [expr {[$box yMax] + $margin}]]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keepout]} {
      incr rows_in_halo
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || ![$inst isPlaced]} {
      continue
    }
    if {[overlaps [$inst getBBox] $keepout]} {
      incr cells_in_halo
    }
  }
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMax] == [$box xMin] && [$area xMax] - [$area xMin] >= $halo
        && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
      incr channels
      break
    }
  }
}
report halo_rows [expr {$rows_in_halo == 0}] "$rows_in_halo rows within 2 um of an SRAM"

# Judge cells in the halo only once they sit on rows, since global placement leaves some overlap for legalisation.
set row_origins {}
foreach row [$block getRows] {
  dict set row_origins [[$row getBBox] yMin] [[$row getBBox] xMin]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set off_rows 0
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {![dict exists $row_origins $y] || ($x - [dict get $row_origins $y]) % $site_width != 0} {
    incr off_rows
  }
}
if {$off_rows > 0} {
  puts "check_floorplan: SKIP halo_cells             $off_rows cells not yet on rows, $cells_in_halo within 2 um of an SRAM"
} else {
  report halo_cells [expr {$cells_in_halo == 0}] "$cells_in_halo cells within 2 um of an SRAM"
}
report pin_channel [expr {$channels == 2 * $stages && $stages > 0}] "$channels of [expr {2 * $stages}] SRAMs with a 2 um pin channel blockage"

# Check the pin sides
set sides {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        dict set supply_layers [$bterm getName] [[$shape getTechLayer] getName] 1
      }
    }
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side none
  }
  dict set sides [$bterm getName] [list $side [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set east_stack [dict get $srams [expr {$stages - 1}]]
set stack_bottom [[[dict get $east_stack even] getBBox] yMin]
set third [expr {([$die xMax] - [$die xMin]) / 3}]
set misplaced {}
set axil_x {}
dict for {name place} $sides {
  lassign $place side x y
  switch -glob $name {
    s_axis_* { set ok [expr {$side eq "west"}] }
    m_axis_* { set ok [expr {$side eq "east" && $y < $stack_bottom}] }
    s_axil_* {
      set ok [expr {$side eq "south" && $x > [$die xMin] + $third && $x < [$die xMin] + 2 * $third}]
      lappend axil_x $x
    }
    scan_* -
    core_clk -
    core_rst_n -
    axi_clk -
    axi_rst_n { set ok [expr {$side eq "south"}] }
    default { set ok 0 }
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
report pin_sides [expr {[llength $misplaced] == 0}] "[dict size $sides] ports, [llength $misplaced] misplaced [lrange $misplaced 0 5]"

# Check the south pin order
set south [lsort -integer -index 1 [lmap {name place} $sides {
  if {[lindex $place 0] ne "south"} continue
  list $name [lindex $place 1]
}]]
set south_names [lmap entry $south {lindex $entry 0}]
report core_clock_corner [expr {[lrange $south_names 0 1] eq {core_clk core_rst_n}}] \
  "first south pins: [lrange $south_names 0 1]"
set axil_low [tcl::mathfunc::min {*}$axil_x]
set beside 1
foreach name {axi_clk axi_rst_n} {
  set index [lsearch $south_names $name]
  set next [lindex $south_names [expr {$index + 1}]]
  set before [lindex $south_names [expr {$index - 1}]]
  if {![string match s_axil_* $next] && ![string match axi_* $next] && ![string match s_axil_* $before]} {
    set beside 0
  }
}
report axi_clock_beside [expr {$beside}] "axi_clk and axi_rst_n next to the AXI4-Lite group"

# Check the supply pin layers
set top_pins [expr {[dict exists $supply_layers VDD] && [dict exists $supply_layers VSS]}]
foreach net {VDD VSS} {
  if {$top_pins && [lsort [dict keys [dict get $supply_layers $net]]] ne {M8 M9}} {
    set top_pins 0
  }
}
report supply_pins $top_pins "VDD and VSS block pins on [lsort [dict keys [dict get $supply_layers VDD]]]"

# Check the routing layer settings
set config [open $design_home/flow/config.mk]
set settings [read $config]
close $config
set min_layer ""
set max_layer ""
regexp -line {^export MIN_ROUTING_LAYER\s*=\s*(\S+)} $settings -> min_layer
regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $settings -> max_layer
report routing_layers [expr {$min_layer eq "M2" && $max_layer eq "M7"}] "signals on $min_layer to $max_layer"

# Check tap distance in both wells
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP" && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set limit [ord::microns_to_dbu 30.0]
set worst 0
set worst_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  foreach neighbour [list [expr {$y + $row_height}] [expr {$y - $row_height}]] {
    set points {}
    foreach key [list $y $neighbour] {
      if {![dict exists $taps $key]} {
        continue
      }
      foreach x [dict get $taps $key] {
        if {$x >= [$box xMin] && $x <= [$box xMax]} {
          lappend points $x
        }
      }
    }
    set points [lsort -integer $points]
    if {[llength $points] == 0} {
      set distance [expr {[$box xMax] - [$box xMin]}]
    } else {
      set distance [expr {max([lindex $points 0] - [$box xMin], [$box xMax] - [lindex $points end])}]
      for {set i 1} {$i < [llength $points]} {incr i} {
        set distance [expr {max($distance, ([lindex $points $i] - [lindex $points [expr {$i - 1}]]) / 2)}]
      }
    }
    if {$distance > $worst} {
      set worst $distance
      set worst_row [$row getName]
    }
  }
}
report tap_distance [expr {$worst <= $limit}] [format "%.2f um at most, in %s" [um $worst] $worst_row]

# Check the scan flops
set plain 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} [$master getName]] && ![string match scan_lockup_* [$inst getName]]} {
    incr plain
  }
}
report scan_flops [expr {$plain == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain flops without scan"

# Walk a chain from its scan_in port through buffers to the next SI or to scan_out.
proc next_links {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB)} $master] || ([string match DLL* $master] && [string match scan_lockup_* [$inst getName]])} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Trace each chain
set lengths {}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    set links [next_links $net]
    if {[llength $links] != 1} {
      set end "[llength $links] branches after $length flops"
      break
    }
    lassign [lindex $links 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    incr length
    set net [[$object findITerm QN] getNet]
  }
  lappend lengths $length
  incr chained $length
  report "chain_$chain" [expr {$end eq "scan_out\[$chain\]"}] "$length flops, ends at $end"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
report chain_balance [expr {$spread <= 1 && $chained == $scan_flops}] \
  "$chained of $scan_flops flops in chains, lengths differ by $spread"

if {$failures > 0} {
  puts "check_floorplan: $failures items failed"
  exit 1
}
puts "check_floorplan: all items passed"
exit 0
