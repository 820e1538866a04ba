# Crossing and axi_clk skew trace

source [file join [file dirname [info script]] ../../scripts/check_common.tcl]

set path [expr {[info exists ::env(REVIEW_ODB)] ? $::env(REVIEW_ODB) \
  : "build/flow/results/asap7/wse_engine/base_eco/6_final.odb"}]
set rows [expr {[info exists ::env(REVIEW_ROWS)] ? $::env(REVIEW_ROWS) : 12}]
if {![file exists $path]} {
  check_abort clock_skew_trace "input $path does not exist"
}

# Load the slow corner with the extracted parasitics, as the clock check does
read_slow_libraries clock_skew_trace
set block [read_design clock_skew_trace $path]
set ::clock_tree_built 1
read_sdc constraints/wse_engine.func.sdc
set spef [file rootname $path].spef
if {[file exists $spef]} {
  read_spef $spef
  puts "clock_skew_trace: parasitics from $spef"
} else {
  set ::env(PLATFORM_DIR) $platform_dir
  source flow/setrc.tcl
  estimate_parasitics -placement
  puts "clock_skew_trace: no $spef, parasitics estimated from placement"
}

# Walk a clock pin back to its port, one driving cell a step
proc clock_path {pin} {
  set steps {}
  set current $pin
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $current]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set steps [linsert $steps 0 [list [get_full_name $cell] $master [get_property $driver arrival_max_rise]]]
    set input ""
    foreach candidate [get_pins -of_objects $cell -filter "direction==input"] {
      if {[get_name $candidate] in {A CLK}} {
        set input $candidate
      }
    }
    if {$input eq ""} {
      break
    }
    set current $input
  }
  return $steps
}

# Name the clock gate and the last driver of a path
proc path_gate {steps} {
  foreach step [lreverse $steps] {
    if {[string match ICG* [lindex $step 1]]} {
      return $step
    }
  }
  return {}
}

proc short_step {step} {
  if {[llength $step] == 0} {
    return "-"
  }
  lassign $step name master arrival
  regsub {_ASAP7_75t_} $master . master
  return [format "%s (%s, %.1f)" $name $master $arrival]
}

proc print_path {label steps sink_arrival} {
  puts "  $label"
  foreach step $steps {
    lassign $step name master arrival
    puts [format "    %8.1f  %-24s %s" $arrival $master $name]
  }
  puts [format "    %8.1f  sink" $sink_arrival]
}

# Measure the sinks of each clock as the clock check does
set arrival {}
set domain {}
foreach clock {core_clk axi_clk} {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set time [get_property $pin arrival_max_rise]
    dict set arrival [get_full_name $pin] $time
    dict set domain [get_full_name $pin] $clock
    lappend times [list $time [get_full_name $pin]]
  }
  set times [lsort -real -index 0 $times]
  dict set sorted $clock $times
  puts [format "clock_skew_trace: %s %d sinks from %.1f to %.1f ps, skew %.1f ps" $clock [llength $times] \
    [lindex $times 0 0] [lindex $times end 0] [expr {[lindex $times end 0] - [lindex $times 0 0]}]]
}

# Pair the crossing registers as the clock check does
proc clock_pin {pin} {
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $candidate is_register_clock]} {
      return [get_full_name $candidate]
    }
  }
  return ""
}

set pairs {}
foreach pin [all_registers -clock axi_clk -data_pins] {
  set capture [clock_pin $pin]
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    set launch [get_full_name $start]
    if {[dict exists $domain $launch] && [dict get $domain $launch] eq "core_clk"} {
      dict set pairs [list $launch $capture] core_to_axi
    }
  }
}
foreach pin [all_registers -clock axi_clk -output_pins] {
  set launch [clock_pin $pin]
  foreach end [get_fanout -from $pin -endpoints_only -flat] {
    set capture [clock_pin $end]
    if {[dict exists $domain $capture] && [dict get $domain $capture] eq "core_clk"} {
      dict set pairs [list $launch $capture] axi_to_core
    }
  }
}

# Rank the pairs by the axi_clk arrival minus the core_clk arrival
set lags {}
dict for {pair direction} $pairs {
  lassign $pair launch capture
  if {$direction eq "core_to_axi"} {
    set core $launch
    set axi $capture
  } else {
    set core $capture
    set axi $launch
  }
  set lag [expr {[dict get $arrival $axi] - [dict get $arrival $core]}]
  set skew [expr {[dict get $arrival $capture] - [dict get $arrival $launch]}]
  lappend lags [list $lag $skew $direction $core $axi]
}
set lags [lsort -real -index 0 $lags]
puts [format "clock_skew_trace: %d crossing pairs, axi_clk minus core_clk from %+.1f to %+.1f ps" [llength $lags] \
  [lindex $lags 0 0] [lindex $lags end 0]]
set worst [lindex [lsort -real -decreasing -index 0 [lmap entry $lags {list [expr {abs([lindex $entry 1])}]}]] 0 0]
puts [format "clock_skew_trace: crossing skew %.1f ps (capture minus launch, largest magnitude)" $worst]

# Count the pairs by direction and by sign of the lag
foreach direction {core_to_axi axi_to_core} {
  set late 0
  set early 0
  foreach entry $lags {
    if {[lindex $entry 2] ne $direction} {
      continue
    }
    if {[lindex $entry 0] >= 0} {
      incr late
    } else {
      incr early
    }
  }
  puts "clock_skew_trace: $direction pairs with axi_clk later $late, earlier $early"
}

# Measure the spread of the sinks on each side of the crossings
foreach side {core axi} index {3 4} {
  set times [lsort -real [lmap name [lsort -unique [lmap entry $lags {lindex $entry $index}]] {dict get $arrival $name}]]
  puts [format "clock_skew_trace: %d %s sinks in crossing pairs from %.1f to %.1f ps" [llength $times] $side \
    [lindex $times 0] [lindex $times end]]
}

# Print the pairs at both ends of the lag range
proc print_pairs {title entries} {
  global arrival
  puts "\n$title"
  puts [format "  %8s %8s %8s %-12s  %-44s %-44s" lag core axi direction "core_clk sink" "axi_clk sink"]
  foreach entry $entries {
    lassign $entry lag skew direction core axi
    puts [format "  %+8.1f %8.1f %8.1f %-12s  %-44s %-44s" $lag [dict get $arrival $core] [dict get $arrival $axi] \
      $direction $core $axi]
    puts [format "  %26s gates %s / %s" "" [short_step [path_gate [clock_path [get_pins $core]]]] \
      [short_step [path_gate [clock_path [get_pins $axi]]]]]
    puts [format "  %26s drivers %s / %s" "" [short_step [lindex [clock_path [get_pins $core]] end]] \
      [short_step [lindex [clock_path [get_pins $axi]] end]]]
  }
}
print_pairs "Crossing pairs, axi_clk earliest against core_clk" [lrange $lags 0 [expr {$rows - 1}]]
print_pairs "Crossing pairs, axi_clk latest against core_clk" [lreverse [lrange $lags end-[expr {$rows - 1}] end]]

# Print the full paths of the two extreme pairs
foreach entry [list [lindex $lags 0] [lindex $lags end]] {
  lassign $entry lag skew direction core axi
  puts [format "\nPaths of the pair at %+.1f ps (%s)" $lag $direction]
  print_path "core_clk to $core" [clock_path [get_pins $core]] [dict get $arrival $core]
  print_path "axi_clk to $axi" [clock_path [get_pins $axi]] [dict get $arrival $axi]
}

# Group the axi_clk sinks by clock gate and last driver
set groups {}
foreach entry [dict get $sorted axi_clk] {
  lassign $entry time name
  set steps [clock_path [get_pins $name]]
  set gate [path_gate $steps]
  set driver [lindex $steps end]
  set key [list [lindex $gate 0] [lindex $driver 0]]
  if {![dict exists $groups $key]} {
    dict set groups $key [dict create gate $gate driver $driver times {} steps $steps]
  }
  set group [dict get $groups $key]
  dict lappend group times $time
  dict set groups $key $group
}
set table {}
dict for {key group} $groups {
  set times [lsort -real [dict get $group times]]
  lappend table [list [lindex $times 0] [lindex $times end] [llength $times] $group]
}
puts "\naxi_clk sinks by clock gate and last driver, earliest first"
puts [format "  %8s %8s %5s  %-52s %s" first last sinks "gate (master, arrival at GCLK)" "last driver (master, arrival at Y)"]
foreach row [lsort -real -index 0 $table] {
  lassign $row first last count group
  puts [format "  %8.1f %8.1f %5d  %-52s %s" $first $last $count [short_step [dict get $group gate]] \
    [short_step [dict get $group driver]]]
}

# Print the shared trunk of axi_clk, up to the first cell that not every sink passes
set trunk {}
set first 1
dict for {key group} $groups {
  set names [lmap step [dict get $group steps] {lindex $step 0}]
  if {$first} {
    set trunk [dict get $group steps]
    set first 0
    continue
  }
  set length 0
  while {$length < [llength $trunk] && $length < [llength $names] && [lindex $trunk $length 0] eq [lindex $names $length]} {
    incr length
  }
  set trunk [lrange $trunk 0 [expr {$length - 1}]]
}
puts "\naxi_clk trunk shared by every sink"
foreach step $trunk {
  lassign $step name master arrival
  puts [format "  %8.1f  %-24s %s" $arrival $master $name]
}

# Print the paths of the earliest and the latest axi_clk sink
set times [dict get $sorted axi_clk]
foreach entry [list [lindex $times 0] [lindex $times end]] {
  lassign $entry time name
  puts ""
  print_path "axi_clk to $name" [clock_path [get_pins $name]] $time
}
