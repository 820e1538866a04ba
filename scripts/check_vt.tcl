# SLVT share

source [file join [file dirname [info script]] check_common.tcl]

set limit 32.0
set path [check_input check_vt {6_final.odb 5_route.odb 4_cts.odb 3_place.odb 2_floorplan.odb 1_synth.odb 1_2_yosys.v}]
set block [read_design check_vt $path]

# Count standard cells by threshold voltage, leaving out the physical-only cells
set excluded [dict create fill 0 decap 0 tap 0]
set flavours {}
set cells 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr excluded "macros ($name)"
    continue
  }
  if {[string match DECAP* $name]} {
    dict incr excluded decap
    continue
  }
  if {[string match FILLER* $name] || [$master getType] eq "CORE_SPACER"} {
    dict incr excluded fill
    continue
  }
  if {[string match TAPCELL* $name] || [$master getType] eq "CORE_WELLTAP"} {
    dict incr excluded tap
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> flavour]} {
    lappend unknown $name
    continue
  }
  dict incr flavours $flavour
  incr cells
}

if {[llength $unknown] > 0} {
  check_abort check_vt "[llength $unknown] cells of no known threshold voltage: [lrange [lsort -unique $unknown] 0 9]"
}
if {$cells == 0} {
  check_abort check_vt "no standard cells in $path"
}

dict for {group count} $excluded {
  puts [format "check_vt: excluded %-28s %7d" $group $count]
}
foreach flavour {L R SL SRAM} {
  set count [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]
  puts [format "check_vt: %-4s %7d cells %6.2f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "check_vt: SLVT %d of %d standard cells, %.2f%% (limit %.0f%%)" $slvt $cells $share $limit]
puts "check_vt: $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
