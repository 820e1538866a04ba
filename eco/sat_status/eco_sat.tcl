# Saturation flag ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set db [ord::get_db]
set block [ord::get_db_block]

# Time both corners on the start database's extraction
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_INPUT)/6_final.spef
}
puts "eco_sat: start database"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Note every cell's place and master, and every net's wiring. A net's wiring is noted by its vias, since extraction
# rewrites every wire's encoding but keeps its vias.
proc wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set vias {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend vias [list [[$decoder getTechVia] getName] {*}[$decoder getPoint]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend vias [list [[$decoder getVia] getName] {*}[$decoder getPoint]]
    }
  }
  $decoder -delete
  return [lsort $vias]
}

set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}
set wiring_before {}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set wiring_before [$net getName] [wiring $net]
    dict set pins_before [$net getName] [net_pins $net]
  }
}
puts "eco_sat: [dict size $before] cells and [dict size $wiring_before] signal nets in the start database"

# Open the incremental global route before any edit
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
global_route -start_incremental

# Load the cone lists that cone_patch.py wrote from the patched netlist
source $::env(ECO_CONE)
puts "eco_sat: [llength $cone_cells] cone cells, [llength $cone_flops] flops, [llength $cone_reconnect] changed registers"

# Give a reference of the lists its net in the database. A port's net is taken after its input buffer, and each
# constant gets a tie cell of its own beside its load.
set tie_index 0
set added {}
proc patch_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
      }
    }
    pin {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 741 "eco_sat: $name is not in the start database"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco_sat_[regsub -all {[^A-Za-z0-9]+} $name _]_$pin"]
        $iterm connect $net
      }
    }
    port {
      set net [[$::block findBTerm $name] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          set net [[$buffer findITerm Y] getNet]
        }
      }
    }
    tie {
      set master [expr {$name eq "1" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
      set tie [odb::dbInst_create $::block [$::db findMaster $master] eco_sat_tie_$::tie_index]
      set net [odb::dbNet_create $::block eco_sat_tie_$::tie_index]
      [$tie findITerm [expr {$name eq "1" ? "H" : "L"}]] connect $net
      lappend ::added [$tie getName]
      incr ::tie_index
    }
  }
  return $net
}

proc new_inst {master name} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 742 "eco_sat: no master $master for $name"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  lappend ::added $name
  return $inst
}

# Add the cone cells and the new flops
foreach cell $cone_cells {
  lassign $cell name master pins
  set inst [new_inst $master $name]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [patch_net $reference]
  }
}
set flop_clocks {}
foreach flop $cone_flops {
  lassign $flop name master clock pins
  set inst [new_inst $master $name]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [patch_net $reference]
  }
  dict set flop_clocks $name $clock
}

# Move the changed registers' D pins to their new cones
set released {}
foreach change $cone_reconnect {
  lassign $change name pin reference
  set iterm [[$block findInst $name] findITerm $pin]
  lappend released [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $reference]
  puts "eco_sat: $name/$pin now on [[$iterm getNet] getName]"
}

# List the old cone logic that no longer drives anything. It stays in place, because no start cell may be removed.
set dead {}
set nets $released
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![dict exists $dead [[$iterm getInst] getName]]} {
      set loaded 1
    }
  }
  if {$loaded || $driver eq "" || [[$driver getMaster] isSequential]} {
    continue
  }
  dict set dead [$driver getName] [[$driver getMaster] getName]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
}
dict for {name master} $dead {
  puts "eco_sat: unloaded and left in place: $name ($master)"
}
puts "eco_sat: [dict size $dead] old cone cells unloaded and left in place"

# Find each new cell's wanted spot by averaging the cells it connects to, with the start cells held. Of a start net
# only the driver pulls, so that a new load of a wide net stays near its source. A new flop's output pulls neither
# way, so that each flop stays with the logic in front of it and a flag that crosses the die is a wire that repair
# buffers (stage 3's flag runs from the east edge to the register file).
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set flop_outputs {}
foreach flop $cone_flops {
  set net [[[$block findInst [lindex $flop 0]] findITerm QN] getNet]
  if {$net ne "NULL"} {
    dict set flop_outputs [$net getName] 1
  }
}
set anchors {}
set links {}
foreach name $added {
  set inst [$block findInst $name]
  set fixed {}
  set moving {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    if {[dict exists $flop_outputs [$net getName]]} {
      continue
    }
    set start_net [dict exists $wiring_before [$net getName]]
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[lsearch -exact $added [$other_inst getName]] >= 0} {
        lappend moving [$other_inst getName]
      } elseif {!$start_net || [$other isOutputSignal]} {
        lappend fixed [$other_inst getLocation]
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend fixed [list $x $y]
      }
    }
  }
  dict set anchors $name $fixed
  dict set links $name $moving
}
set spots {}
foreach name $added {
  dict set spots $name $centre
}
for {set pass 0} {$pass < 50} {incr pass} {
  foreach name $added {
    set points [concat [dict get $anchors $name] [lmap other [dict get $links $name] {dict get $spots $other}]]
    if {[llength $points] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    dict set spots $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
}
foreach name $added {
  if {[llength [dict get $anchors $name]] == 0 && [llength [dict get $links $name]] == 0} {
    utl::warn FLW 752 "eco_sat: $name connects to nothing placed and starts at the core's centre"
  }
  set inst [$block findInst $name]
  lassign [dict get $spots $name] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Keep one free site on each side of every new cell. Abutting a start cell, a new one can leave the router without
# an access point on the start pin beside it (DRT-1231).
set_placement_padding -instances [get_cells [lmap name $added {string map {\\ {}} $name}]] -left 1 -right 1

# Legalise the new cells only: every start cell is LOCKED, so that it keeps its place and its wires
proc legalise {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "eco_sat: [llength $locked] start cells locked during legalisation"
}
legalise

# Report how far legalisation put the new cells from their wanted spots
proc report_displacement {} {
  set largest 0
  set largest_name ""
  set total 0
  dict for {name spot} $::spots {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign $spot x y
    lassign [$inst getLocation] legal_x legal_y
    set distance [expr {abs($legal_x - $x) + abs($legal_y - $y)}]
    incr total $distance
    if {$distance > $largest} {
      set largest $distance
      set largest_name $name
    }
  }
  puts [format "eco_sat: displacement from the wanted spot: largest %.2f um (%s), mean %.2f um" \
    [ord::dbu_to_microns $largest] $largest_name [ord::dbu_to_microns [expr {$total / max(1, [dict size $::spots])}]]]
}
report_displacement

# Collect the flops that each free-running clock net serves: the nets reached from the clock port through buffers
# and inverters only, so that no clock gate lies on the way
proc tree_sinks {net} {
  set sinks {}
  set front [list $net]
  set seen {}
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master] && [dict exists $::before [$inst getName]]} {
          lappend sinks [list $inst $net]
        }
      }
    }
    set front $next
  }
  return $sinks
}

# Clock each new flop from the leaf net that serves the nearest start flop on the same free-running branch. The
# nearest flop of the same module can lie 40 um away, which breaks the clock-pin slew limit.
set sinks_of {}
set leaves {}
dict for {name clock} $flop_clocks {
  lassign $clock kind source
  if {![dict exists $sinks_of $clock]} {
    if {$kind eq "port"} {
      set root [[$block findBTerm $source] getNet]
    } else {
      set root [[[$block findInst $source] findITerm GCLK] getNet]
    }
    dict set sinks_of $clock [tree_sinks $root]
  }
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set nearest ""
  set best -1
  foreach sink [dict get $sinks_of $clock] {
    lassign $sink other net
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest $sink
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 743 "eco_sat: no free-running $source flop for $name"
  }
  lassign $nearest other net
  [$inst findITerm CLK] connect $net
  dict incr leaves [$net getName]
  puts [format "eco_sat: %s clocked from %s, which serves %s %.1f um away" $name [$net getName] [$other getName] \
    [ord::dbu_to_microns $best]]
}
puts "eco_sat: [dict size $flop_clocks] new flops on [dict size $leaves] clock leaf nets"

# Swap the new flops for scan flops and stitch them into the chains of their clocks
source $::env(DESIGN_HOME)/eco/sat_status/scan_insert.tcl
scan_insert [dict keys $flop_clocks]

# Hold every start cell and start net, so that repair works on the new paths only. A start net that lost a load (a
# scan link that now ends at a new flop, an old read-data input) stays free, so that repair can buffer its new
# branch for slew and hold. A start net that only gained a load stays held: placement estimates overstate its slew
# (stage 3's enable copy 6 reads 183 ps extracted in the start database and 329 ps estimated with its new load), and
# buffering the enable copies would slow their clock-gate paths. What the
# start database already held stays held. The changed registers stay free, because hold repair stops (RSZ-3009) on a
# net whose only load is held, and any resize of them is undone after repair.
set changed_registers [lmap change $cone_reconnect {lindex $change 0}]
set repinned {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $pins_before $name]} {
    set pins [net_pins $net]
    foreach pin [dict get $pins_before $name] {
      if {[lsearch -exact -sorted $pins $pin] < 0} {
        dict set repinned $name 1
        break
      }
    }
  }
}
puts "eco_sat: [dict size $repinned] start nets lost a load and stay free during repair"
set held_before {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    dict set held_before [$inst getName] 1
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    dict set held_before [$net getName] 1
  }
}
puts "eco_sat: [dict size $held_before] cells and nets dont_touch in the start database"

proc hold_start {hold} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] && ![dict exists $::held_before $name] && $name ni $::changed_registers} {
      $inst setDoNotTouch $hold
    }
  }
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[dict exists $::wiring_before $name] && ![dict exists $::held_before $name] && ![dict exists $::repinned $name]} {
      $net setDoNotTouch $hold
    }
  }
}

# Name what repair adds after the patch, and count it by kind
set kinds {}
proc name_new {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] || [string match eco_sat_* $name] || [dict exists $::flop_clocks $name]} {
      continue
    }
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    $inst rename eco_sat_$name
    lappend ::added eco_sat_$name
    dict set ::kinds eco_sat_$name [expr {[string match hold* $name] ? "hold cells" : "buffers for slew and timing"}]
  }
  foreach net [$::block getNets] {
    set name [$net getName]
    if {![dict exists $::wiring_before $name] && ![string match eco_sat_* $name] && ![$net isSpecial]} {
      $net rename eco_sat_$name
    }
  }
}

# Collect the D pins of the new and changed registers, and report the paths to them
set endpoints {}
foreach name [concat [dict keys $flop_clocks] [lmap change $cone_reconnect {lindex $change 0}]] {
  lappend endpoints [get_pins -of_objects [get_cells [string map {\\ {}} $name]] -filter "direction==input && name==D"]
}

proc report_new_paths {label} {
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -to $::endpoints -format end -group_path_count 3
    report_checks -path_delay min -corner $corner -to $::endpoints -format end -group_path_count 3
  }
  set setup 1e30
  set hold 1e30
  foreach pin $::endpoints {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  puts [format "eco_sat: %s, new paths: worst setup slack %.1f ps, worst hold slack %.1f ps" $label $setup $hold]
  puts "eco_sat: $label, whole design:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  return [expr {$setup >= 0 && $hold >= 0}]
}

# Repair the new paths: slew and capacitance, then hold with the delay cells allowed, then setup. A repair step that
# stops on a net whose only load is a held register (RSZ-3009) is reported and the ECO goes on, so that the timing
# reports after it show what is left.
proc repair_new_paths {} {
  hold_start 1
  if {[catch {repair_design -verbose} message]} {
    utl::warn FLW 745 "eco_sat: repair_design stopped: $message"
  }
  set delay_cells [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
  unset_dont_use $delay_cells
  if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose} message]} {
    utl::warn FLW 746 "eco_sat: hold repair stopped: $message"
  }
  set_dont_use $delay_cells
  if {[catch {repair_timing -setup -setup_margin 0 -verbose} message]} {
    utl::warn FLW 747 "eco_sat: setup repair stopped: $message"
  }
  hold_start 0
  foreach name $::changed_registers {
    set inst [$::block findInst $name]
    set master [lindex [dict get $::before $name] 1]
    if {[[$inst getMaster] getName] ne $master} {
      utl::warn FLW 748 "eco_sat: repair resized $name, which goes back to $master"
      $inst swapMaster [$::db findMaster $master]
    }
  }
  name_new
}

# Destroy the wires of every net whose pins were added, moved, resized or released since the last call, then route
# those nets globally
set snapshot $before
set destroyed {}
proc route_global {} {
  set touched {}
  foreach net $::released {
    dict set touched [$net getName] $net
  }
  set ::released {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set place [list [$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $::snapshot $name] || [dict get $::snapshot $name] ne $place} {
      dict set ::snapshot $name $place
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set ::destroyed $name 1
  }
  puts "eco_sat: wires of [dict size $touched] nets destroyed"
  global_route -end_incremental -allow_congestion -verbose
}

# Route the nets without wires. The detailed router can stop on a start pin that it finds without an access point
# (DRT-1231) on a net that the ECO did not touch. The wires of that cell's nets are then destroyed as well and the
# route runs again, at most three times.
proc route_detailed {report} {
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {[llength $pins] == 0} {
      error $message
    }
    foreach {match pin} $pins {
      set inst [$::block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          dict set ::destroyed [$net getName] 1
          puts "eco_sat: wires of [$net getName] destroyed for $pin (DRT-1231), attempt $attempt"
        }
      }
    }
  }
  utl::error FLW 750 "eco_sat: detailed route stopped on pins without access points three times"
}

# Repair on placement estimates, then route
estimate_parasitics -placement
report_new_paths "placed, estimated"
repair_new_paths
legalise
report_displacement
report_new_paths "repaired, estimated"
route_global
route_detailed $::env(REPORTS_DIR)/eco_sat_route_drc.rpt

# Look for V1 corners that the new wires may have made (flow/eco_v1_corner.tcl). No start cell may move for them.
source $::env(DESIGN_HOME)/flow/eco_v1_corner.tcl
set v1_corners [v1c_find $block 0.023]
v1c_report $v1_corners
if {[llength $v1_corners] > 0} {
  utl::warn FLW 744 "eco_sat: [llength $v1_corners] V1 corners after the detailed route"
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Count what changed against the start database
set moved 0
set removed 0
dict for {name place} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    puts "eco_sat: removed $name"
  } elseif {[lindex $place 0] ne [$inst getLocation]} {
    incr moved
    puts "eco_sat: moved $name"
  }
}
set rerouted {}
set new_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $wiring_before $name]} {
    lappend new_nets $name
  } elseif {[dict get $wiring_before $name] ne [wiring $net]} {
    lappend rerouted $name
  }
}

# List the new cells, new nets and rerouted start nets for the picture
set changes [open $::env(REPORTS_DIR)/eco_sat_changes.txt w]
foreach name $added {
  if {[$block findInst $name] ne "NULL"} {
    puts $changes [list cell $name]
  }
}
foreach name $new_nets {
  puts $changes [list new_net $name]
}
foreach name $rerouted {
  puts $changes [list rerouted_net $name]
}
close $changes
foreach cell $cone_cells {
  dict set kinds [lindex $cell 0] logic
}
dict for {name clock} $flop_clocks {
  dict set kinds $name flops
}
for {set index 0} {$index < $tie_index} {incr index} {
  dict set kinds eco_sat_tie_$index "tie cells"
}
set tally {}
dict for {name kind} $kinds {
  dict incr tally [expr {[$block findInst $name] eq "NULL" ? "$kind removed again by repair" : $kind}]
}
dict for {kind count} $tally {
  puts "eco_sat: cells added: $count $kind"
}
puts "eco_sat: cells moved $moved, removed $removed, left unloaded [dict size $dead]"
set destroyed_start [llength [lmap name [dict keys $destroyed] {expr {[dict exists $wiring_before $name] ? $name : [continue]}}]]
puts "eco_sat: start nets whose wires were destroyed $destroyed_start, new nets [llength $new_nets]"
puts "eco_sat: start nets whose wiring changed in the end [llength $rerouted]"

# Hand the result to the final report of this variant. The database is written before extraction, which drops the
# router's minimum-area patches from the wires.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco_sat: wrote $::env(RESULTS_DIR)/6_1_fill.odb"

# Extract the result as the final report does, and time the new paths on it at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco_sat.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/eco_sat.spef
}
if {![report_new_paths "routed, extracted"]} {
  utl::warn FLW 751 "eco_sat: the new paths miss on extracted parasitics, and need another ECO pass"
}
