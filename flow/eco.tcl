# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# Time each corner with the extracted parasitics of the routed database
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_INPUT)/6_final.spef
}
puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Find the routed V1 cuts that stand corner to corner with a cell's own (flow/eco_v1_corner.tcl)
source $::env(DESIGN_HOME)/flow/eco_v1_corner.tcl
set v1_corners [v1c_find $block 0.023]
v1c_report $v1_corners
puts "eco: [llength $v1_corners] V1 corners before the ECO"

# Note the placement, so that the nets of new, moved, mirrored and resized cells can be rerouted
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Repair on the routed design, with the flow's list of cells barred from repair
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
global_route -start_incremental

# Count the input ports that meet anything but a buffer. The tree step holds every input port net on its buffer from
# the placement step, so a port found here would get no buffer on extracted parasitics.
set direct_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr direct_ports
      break
    }
  }
}
if {$direct_ports > 0} {
  utl::warn FLW 731 "eco: $direct_ports input ports meet logic without a buffer"
}

# Split the clock leaves whose far register clock pins break the slew limit (flow/eco_leaf_split.tcl). The old leaf
# net loses sinks without a moved pin of its own, so its wire is destroyed with the touched nets below.
source $::env(DESIGN_HOME)/flow/eco_leaf_split.tcl
lassign [eco_leaf_split $block $::env(ECO_LEAF_SLEW)] leaf_splits leaf_nets
puts "eco: $leaf_splits clock leaves split"

# Repair slew, capacitance and fanout on the extracted parasitics. The setup repair at global route may remove a buffer
# of a large fanout net, such as the scan enable's, and leave its loads over the slew limit.
repair_design -verbose

# Repair hold with the delay cells allowed, then setup
set delay_cells [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
set_dont_use $delay_cells
repair_timing -setup -setup_margin 0 -verbose
puts "eco: [v1c_move $block $v1_corners] cells moved for V1 corners"

# Legalise the new and resized cells only: every other cell is locked, so that it keeps its place and its wires.
# Release 1.1's first build legalised all cells here, moved many neighbours of the 141 new hold buffers, rerouted 850
# nets, and its incremental global route stopped on congestion (GRT-0116).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] unchanged cells locked during legalisation"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Destroy the wires of every signal net whose pins were added, moved, mirrored or resized
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $leaf_nets {
  dict set touched $name $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"

# The incremental global route counts the wires that are already routed. In release 1.1's first build it stopped on
# one gcell edge of M2 over capacity by one track (GRT-0116) with 394 nets to reroute. The detailed route resolves such
# local overflow, so the ECO goes on with a warning (GRT-0115) and the sign-off command's routing and DRC checks judge
# the result.
global_route -end_incremental -allow_congestion -verbose

# Route the changed nets, then fill and connect the supplies
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
set v1_corners [v1c_find $block 0.023]
v1c_report $v1_corners
if {[llength $v1_corners] > 0} {
  utl::warn FLW 732 "eco: [llength $v1_corners] V1 corners remain after the ECO's detailed route"
} else {
  puts "eco: no V1 corners after the ECO's detailed route"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Hand the result to the final report of this variant
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
