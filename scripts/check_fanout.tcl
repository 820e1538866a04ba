# Enable copy and shadow register fanout

source [file join [file dirname [info script]] check_common.tcl]

set limit 48
set path [check_input check_fanout {6_final.odb 5_route.odb 4_cts.odb 3_place.odb 2_floorplan.odb 1_synth.odb 1_2_yosys.v}]
set block [read_design check_fanout $path]

# Sinks of a net, seen through buffers and inverters, so that a repaired net counts its real loads.
# Scan inputs and output ports count as sinks.
proc sinks {net} {
  set found 0
  set repeaters 0
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr found
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB\d|CKINV)} [[$inst getMaster] getName]]} {
        incr repeaters
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        incr found
      }
    }
  }
  return [list $found $repeaters]
}

# Find the enable copies of the stall controller and the coefficient and shift shadows of the stages
set rows {}
set worst_of {}
set copies 0
set shadows 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set name [plain_name $inst]
  set register [lindex [split $name $] 0]
  if {[regexp {^u_stall\.(.*\.)?(root|copy)$} $register] || [regexp {^(stage|control)_enable\[\d+\]$} $register]} {
    set group "enable copy"
    incr copies
  } elseif {[regexp {\.u_arith\.(g_|u_)?(coef|shift)_shadow} $register -> prefix kind]} {
    set group "$kind shadow"
    incr shadows
  } else {
    continue
  }
  set direct 0
  set total 0
  set repeaters 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach term [[$iterm getNet] getITerms] {
      if {[$term isInputSignal]} {
        incr direct
      }
    }
    lassign [sinks [$iterm getNet]] count through
    incr total $count
    incr repeaters $through
  }
  lappend rows [list $total $direct $repeaters $name]
  if {![dict exists $worst_of $group] || $total > [lindex [dict get $worst_of $group] 0]} {
    dict set worst_of $group [list $total $name]
  }
}

puts "check_fanout: $copies enable copy flops, $shadows shadow flops"
if {$copies == 0 || $shadows == 0} {
  check_abort check_fanout "the enable copies or the shadow registers were not found by name"
}

# Report the worst ten
set rows [lsort -integer -decreasing -index 0 $rows]
puts [format "check_fanout: %6s %6s %9s  %s" sinks direct repeaters flop]
foreach row [lrange $rows 0 9] {
  lassign $row total direct repeaters name
  puts [format "check_fanout: %6d %6d %9d  %s" $total $direct $repeaters $name]
}

# Keep the full list
set report_path build/checks/fanout_[file rootname [file tail $path]].rpt
file mkdir build/checks
set report [open $report_path w]
foreach row $rows {
  puts $report [format "%6d %6d %9d  %s" {*}$row]
}
close $report
puts "check_fanout: every flop listed in $report_path"

dict for {group worst} $worst_of {
  puts [format "check_fanout: worst %-12s %4d sinks at %s" $group {*}$worst]
}

set over 0
foreach row $rows {
  if {[lindex $row 0] > $limit} {
    incr over
  }
}
set worst [lindex $rows 0 0]
puts "check_fanout: worst $worst sinks, $over flops over $limit"
set verdict [expr {$worst <= $limit ? "PASS" : "FAIL"}]
puts "check_fanout: $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
