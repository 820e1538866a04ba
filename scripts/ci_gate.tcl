# Placement gate

set design_home $::env(DESIGN_HOME)
set mode $::env(MODE)
set failures 0

proc report {item ok detail} {
  global failures mode
  if {$ok} {
    puts [format "ci_gate: PASS %-5s %-20s %s" $mode $item $detail]
  } else {
    puts [format "ci_gate: FAIL %-5s %-20s %s" $mode $item $detail]
    incr failures
  }
}

# Count the warning and error lines of a captured log and show the first few.
proc problems {log} {
  set found 0
  foreach line [split $log "\n"] {
    if {[regexp {WARNING|ERROR|Warning:|Error:|not found} $line]} {
      if {$found < 5} {
        puts "ci_gate:   $line"
      }
      incr found
    }
  }
  return $found
}

puts "ci_gate: reading $::env(PLACED_ODB) in mode $mode"
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# Read the mode's constraints and stop on anything that matches nothing.
# The captured commands are passed as lists, because with_output_to_variable does not see this file's variables.
set constraints $design_home/constraints
if {[info exists ::env(CONSTRAINTS)]} {
  set constraints $::env(CONSTRAINTS)
}
set sdc $constraints/wse_engine.$mode.sdc
if {[catch {with_output_to_variable sdc_log [list read_sdc $sdc]} message]} {
  report sdc_read 0 "read_sdc stopped: $message"
} else {
  set count [problems $sdc_log]
  report sdc_read [expr {$count == 0}] "[file tail $sdc], $count warnings"
}

# Check that every endpoint is constrained. In shift mode the clock gates are held open by scan_en, which OpenSTA
# does not propagate a clock through, so only the functional mode is held to an empty check_setup.
with_output_to_variable setup_log { check_setup -verbose }
set count [problems $setup_log]
if {$mode eq "func"} {
  report check_setup [expr {$count == 0}] "$count warnings"
} else {
  puts "ci_gate: INFO  $mode check_setup gave $count warnings, not gated in this mode"
}

# Read the constraints again as after the clock tree, with propagated clocks and port delays from the mean arrival.
set ::clock_tree_built 1
if {[catch {with_output_to_variable rerun_log [list read_sdc $sdc]} message]} {
  report sdc_rerun 0 "second read_sdc stopped: $message"
} else {
  set count [problems $rerun_log]
  report sdc_rerun [expr {$count == 0}] "[llength [all_clocks]] clocks propagated, $count warnings"
}

# Check the layout in the functional mode only
if {$mode ne "func"} {
  if {$failures > 0} {
    puts "ci_gate: $failures items failed"
    exit 1
  }
  puts "ci_gate: all items passed"
  exit 0
}

# Check the macro placement
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach macro $macros {
  set box [$macro getBBox]
  lassign [$macro getLocation] x y
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin]
    && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {$x % $grid == 0 && $y % $grid == 0 && ($x - [$core xMin]) % $site_width == 0}]
  set fixed [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}]
  if {!$inside || !$on_grid || !$fixed} {
    lappend illegal "[$macro getName] inside $inside grid $on_grid fixed $fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]
        && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      lappend illegal "[$macro getName] overlaps [$other getName]"
    }
  }
}
foreach line $illegal {
  puts "ci_gate:   $line"
}
report macros [expr {[llength $macros] > 0 && [llength $illegal] == 0}] "[llength $macros] macros, [llength $illegal] illegal"

# Check instance supply pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      if {$unconnected < 10} {
        puts "ci_gate:   [$inst getName]/[[$iterm getMTerm] getName] not on $wanted"
      }
      incr unconnected
    }
  }
}
report supply_pins [expr {$unconnected == 0}] "$unconnected supply pins off their net"

# Check supply grid continuity
foreach net {VDD VSS} {
  if {[catch {with_output_to_variable grid_log [list check_power_grid -net $net -floorplanning]} message]} {
    report "power_grid_$net" 0 "check_power_grid stopped: $message"
  } else {
    set count [problems $grid_log]
    report "power_grid_$net" [expr {$count == 0}] "$count warnings"
  }
}

if {$failures > 0} {
  puts "ci_gate: $failures items failed"
  exit 1
}
puts "ci_gate: all items passed"
exit 0
