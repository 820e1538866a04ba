# Clock insertion delay and skew

source [file join [file dirname [info script]] check_common.tcl]

set insertion_limit [dict create core_clk 350.0 axi_clk 420.0]
set skew_limit 80.0

set path [check_input check_clocks {6_final.odb 5_route.odb 4_cts.odb}]
if {[file extension $path] ne ".odb"} {
  check_abort check_clocks "$path is not a database"
}
read_slow_libraries check_clocks
set block [read_design check_clocks $path]
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  check_abort check_clocks "time unit is not 1 ps"
}

# Read the functional constraints with the clocks propagated
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/wse_engine.func.sdc"}]
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  check_abort check_clocks "read_sdc $sdc stopped: $message"
}
puts "check_clocks: read $sdc with propagated clocks, slow corner"

# Take the extracted parasitics beside the database, else estimate them from placement
set spef [file rootname $path].spef
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set placed 1
    break
  }
}
if {[file exists $spef]} {
  read_spef $spef
  puts "check_clocks: parasitics from $spef"
} elseif {$placed} {
  if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) $platform_dir
  }
  source flow/setrc.tcl
  estimate_parasitics -placement
  puts "check_clocks: parasitics estimated from placement"
} else {
  puts "check_clocks: the design is not placed, so wires have no parasitics"
}

# Measure the register and SRAM clock pins of each clock. Clock gates pass the clock on and are not counted as sinks.
set arrival {}
set domain {}
set times {}
set failures 0
set gates 0
set unclocked {}
foreach clock {core_clk axi_clk} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    check_abort check_clocks "$sdc defines no $clock"
  }
  set sinks 0
  set srams 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} {
      incr gates
      continue
    }
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    dict set arrival [get_full_name $pin] $time
    dict set domain [get_full_name $pin] $clock
    dict lappend times $clock [list $time [get_full_name $pin]]
    incr sinks
    if {[string match fakeram* $master]} {
      incr srams
    }
  }
  if {$sinks == 0} {
    check_abort check_clocks "$clock reaches no register"
  }

  # Stop if cells hang on the clock port
  set port_net [[$block findBTerm $clock] getNet]
  if {$port_net eq "NULL"} {
    check_abort check_clocks "the $clock port is not connected"
  }
  set direct 0
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|CKINV|HB\d)} [[[$iterm getInst] getMaster] getName]]} {
      incr direct
    }
  }
  if {$direct > 0} {
    check_abort check_clocks "$direct cells hang directly on the $clock port, so the clock tree is not built"
  }

  set sorted [lsort -real -index 0 [dict get $times $clock]]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set limit [dict get $insertion_limit $clock]
  puts [format "check_clocks: %s %d sinks (%d SRAM clock pins)" $clock $sinks $srams]
  puts [format "check_clocks:   earliest %.1f ps at %s" $earliest $earliest_pin]
  puts [format "check_clocks:   latest   %.1f ps at %s" $latest $latest_pin]
  foreach {item value bound} [list insertion $latest $limit skew $skew $skew_limit] {
    set ok [expr {$value <= $bound}]
    if {!$ok} {
      incr failures
    }
    puts [format "check_clocks: %s %s %-9s %.1f ps (limit %.0f)" [expr {$ok ? "PASS" : "FAIL"}] $clock $item $value $bound]
  }
}
if {$gates > 0} {
  puts "check_clocks: $gates clock gate pins passed over"
}

# Catch registers that neither clock reaches
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {![dict exists $domain $name] && ![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend unclocked $name
  }
}
if {[llength $unclocked] > 0} {
  check_abort check_clocks "[llength $unclocked] sinks have no clock arrival, such as [lrange $unclocked 0 4]"
}

# Pair the crossing registers
proc clock_pin {pin} {
  set inst [get_cells -of_objects $pin]
  foreach candidate [get_pins -of_objects $inst] {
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
      dict set pairs [list $launch $capture] 1
    }
  }
}
set core_to_axi [dict size $pairs]
foreach pin [all_registers -clock axi_clk -output_pins] {
  set launch [clock_pin $pin]
  foreach end [get_fanout -from $pin -endpoints_only -flat] {
    set capture [clock_pin $end]
    if {[dict exists $domain $capture] && [dict get $domain $capture] eq "core_clk"} {
      dict set pairs [list $launch $capture] 1
    }
  }
}
set axi_to_core [expr {[dict size $pairs] - $core_to_axi}]
if {[dict size $pairs] == 0} {
  check_abort check_clocks "no register pair crosses between core_clk and axi_clk"
}

# Find the worst crossing skew
set worst 0.0
set worst_pair {}
dict for {pair unused} $pairs {
  lassign $pair launch capture
  set skew [expr {[dict get $arrival $capture] - [dict get $arrival $launch]}]
  if {abs($skew) >= abs($worst)} {
    set worst $skew
    set worst_pair $pair
  }
}
puts "check_clocks: crossings $core_to_axi register pairs from core_clk to axi_clk, $axi_to_core back"
puts [format "check_clocks:   worst %+.1f ps from %s to %s" $worst {*}$worst_pair]
set ok [expr {abs($worst) <= $skew_limit}]
if {!$ok} {
  incr failures
}
puts [format "check_clocks: %s crossing skew %.1f ps (limit %.0f)" [expr {$ok ? "PASS" : "FAIL"}] \
  [expr {abs($worst)}] $skew_limit]

puts "check_clocks: [expr {$failures == 0 ? "PASS" : "FAIL"}]"
exit [expr {$failures == 0 ? 0 : 1}]
