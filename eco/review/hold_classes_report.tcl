# Hold cells by class

source [file join [file dirname [info script]] ../../scripts/check_common.tcl]

set results build/flow/results/asap7/wse_engine
set path [expr {[info exists ::env(REVIEW_ODB)] ? $::env(REVIEW_ODB) : "$results/base_eco/6_final.odb"}]
set corner [expr {[info exists ::env(REVIEW_CORNER)] ? $::env(REVIEW_CORNER) : "FF"}]
set stages [expr {[info exists ::env(REVIEW_STAGES)] ? $::env(REVIEW_STAGES) \
  : "tree $results/base/4_cts.odb global_route $results/base/5_1_grt.odb routed $results/base/6_final.odb"}]
set last_stage [expr {[info exists ::env(REVIEW_LAST_STAGE)] ? $::env(REVIEW_LAST_STAGE) : "eco"}]
if {![file exists $path]} {
  check_abort hold_classes_report "input $path does not exist"
}
if {$corner ni {SS FF TT}} {
  check_abort hold_classes_report "corner $corner is not SS, TT or FF"
}

# Read the Liberty files of one corner, of the releases the flow reads
set count 0
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    set file $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    if {![file exists $file]} {
      check_abort hold_classes_report "$file does not exist"
    }
    read_liberty $file
    incr count
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
puts "hold_classes_report: read [expr {$count + 1}] Liberty files of the $corner corner"

# Time the design with the flow's constraints, which leave scan_en free as the hold repair saw it
set block [read_design hold_classes_report $path]
if {![info exists ::env(DESIGN_HOME)]} {
  set ::env(DESIGN_HOME) [pwd]
}
set ::clock_tree_built 1
read_sdc flow/flow.sdc
set spef [file rootname $path].spef
if {[file exists $spef]} {
  read_spef $spef
  puts "hold_classes_report: parasitics from $spef"
} else {
  set ::env(PLATFORM_DIR) $platform_dir
  source flow/setrc.tcl
  estimate_parasitics -placement
  puts "hold_classes_report: no $spef, parasitics estimated from placement"
}

# Count buffers and delay cells by name prefix
set prefixes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    regexp {^[^0-9]*} [plain_name $inst] prefix
    dict incr prefixes [list $prefix [regsub {^(BUF|HB)[^_]*_ASAP7_75t_} $master {\1*_}]]
  }
}
puts "hold_classes_report: buffers and delay cells by name prefix and kind"
foreach {key total} [lsort -integer -decreasing -stride 2 -index 1 $prefixes] {
  if {$total >= 20} {
    puts [format "  %-28s %-10s %6d" {*}$key $total]
  }
}

# Take every delay cell and every cell the hold repair named
set hold {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set name [get_full_name $cell]
  if {[string match HB* $master] || [regexp {^hold\d+$} $name]} {
    dict set hold $name $master
  }
}
puts "hold_classes_report: [dict size $hold] hold cells (HB delay cells or hold* names)"

# Tell the step that inserted each cell by the first earlier database that holds it
set step_names {}
set stage_order {}
foreach {stage stage_path} $stages {
  lappend stage_order $stage
  if {![file exists $stage_path]} {
    check_abort hold_classes_report "$stage_path does not exist, so the $stage step cannot be told"
  }
  set stage_db [odb::read_db [odb::dbDatabase_create] $stage_path]
  set found 0
  foreach inst [[[$stage_db getChip] getBlock] getInsts] {
    set name [plain_name $inst]
    if {[dict exists $hold $name] && ![dict exists $step_names $name]} {
      dict set step_names $name $stage
      incr found
    }
  }
  odb::dbDatabase_destroy $stage_db
  puts "hold_classes_report: $found hold cells first found in $stage_path"
}
lappend stage_order $last_stage
dict for {name master} $hold {
  if {![dict exists $step_names $name]} {
    dict set step_names $name $last_stage
  }
}

# Show the index range of the hold* names of each step
foreach stage $stage_order {
  set indices {}
  dict for {name step} $step_names {
    if {$step eq $stage && [regexp {^hold(\d+)$} $name -> index]} {
      lappend indices $index
    }
  }
  set indices [lsort -integer $indices]
  if {[llength $indices] > 0} {
    puts [format "hold_classes_report: %-12s %5d hold* names from hold%d to hold%d" $stage [llength $indices] \
      [lindex $indices 0] [lindex $indices end]]
  }
}

# Mark the register and SRAM cells, whose input pins end timing paths
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

# Find the clock pin of the register or SRAM that a pin belongs to
proc register_clock {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    return ""
  }
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  return ""
}

# Find the worst hold path into an endpoint once, with the hold cells on it and the delay they add
set worst_paths {}
proc worst_path {end} {
  global worst_paths hold
  set key [get_full_name $end]
  if {![dict exists $worst_paths $key]} {
    set paths [find_timing_paths -to $end -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      dict set worst_paths $key {}
    } else {
      set found [lindex $paths 0]
      set cells {}
      set delay 0.0
      set previous ""
      foreach point [get_property $found points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_name $pin] eq "Y" && [dict exists $hold [get_full_name [get_cells -of_objects $pin]]]} {
          lappend cells [get_full_name [get_cells -of_objects $pin]]
          set delay [expr {$delay + $arrival - $previous}]
        }
        set previous $arrival
      }
      set path [list [get_property $found slack] [get_property $found startpoint] \
        [get_full_name [get_property $found startpoint_clock]] [get_full_name [get_property $found endpoint_clock]] \
        $cells $delay]

      # Measure the clock skew only now, since reading a pin arrival can free the path just found
      set skew ""
      set capture [register_clock $end]
      set launch [register_clock [lindex $path 1]]
      if {$capture ne "" && $launch ne ""} {
        set skew [expr {[get_property $capture arrival_max_rise] - [get_property $launch arrival_max_rise]}]
      }
      dict set worst_paths $key [concat $path [list $skew]]
    }
  }
  return [dict get $worst_paths $key]
}

# Follow a hold cell through any hold cells behind it to the pins and ports it drives
proc hold_loads {name} {
  global hold
  set loads {}
  set front [list $name]
  while {[llength $front] > 0} {
    set next {}
    foreach cell $front {
      set net [get_nets -of_objects [get_pins -of_objects [get_cells $cell] -filter "direction==output"]]
      foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set load [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $hold $load]} {
          lappend next $load
        } else {
          lappend loads $pin
        }
      }
      foreach port [get_ports -quiet -of_objects $net -filter "direction==output"] {
        lappend loads $port
      }
    }
    set front $next
  }
  return $loads
}

# Take the endpoints behind a load, through logic where the load is not an endpoint itself
proc load_endpoints {load} {
  global registers
  if {[get_ports -quiet [get_full_name $load]] ne ""} {
    return [list $load]
  }
  if {[dict exists $registers [get_full_name [get_cells -of_objects $load]]]} {
    return [list $load]
  }
  return [get_fanout -from $load -endpoints_only -flat]
}

# Name the class of an endpoint from its cell, pin and worst hold path
proc endpoint_class {end path} {
  lassign $path slack start start_clock end_clock
  set name [get_full_name $end]
  if {[get_ports -quiet $name] ne ""} {
    return "port, output"
  }
  set master [get_property [get_cells -of_objects $end] ref_name]
  set pin [get_name $end]
  if {$master eq "fakeram7_64x256"} {
    switch -glob -- $pin {
      addr_in* {return "SRAM address"}
      wd_in* {return "SRAM write data"}
      default {return "SRAM write and chip enable"}
    }
  }
  if {$pin eq "SI"} {
    return "scan input (SI)"
  }
  if {$pin eq "SE"} {
    return "scan enable (SE)"
  }
  if {[string match ICG* $master]} {
    return "clock gate enable"
  }
  if {$start ne "" && [get_ports -quiet [get_full_name $start]] ne ""} {
    return "port, input"
  }
  if {$start_clock ne "" && $start_clock ne $end_clock} {
    return "crossing, $start_clock to $end_clock"
  }
  if {$pin eq "D" && [string match g_stage* $name]} {
    return "flop D, stage datapath"
  }
  if {$pin eq "D"} {
    return "flop D, control and FIFOs"
  }
  return "other"
}

# Find the worst hold path through a pin, over every path group
proc through_path {pin} {
  set worst {}
  foreach found [find_timing_paths -through $pin -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    if {[llength $worst] == 0 || [get_property $found slack] < [lindex $worst 0]} {
      set worst [list [get_property $found slack] [get_property $found endpoint] [get_property $found startpoint] \
        [get_full_name [get_property $found startpoint_clock]] [get_full_name [get_property $found endpoint_clock]]]
    }
  }
  return $worst
}

# Classify each hold cell by the endpoint of the worst hold path through it. Where the cell drives a single endpoint
# and lies on that endpoint's worst hold path, the endpoint's own path is taken, because a search through the cell
# costs about a quarter of a second.
set classes {
  "SRAM address" "SRAM write data" "SRAM write and chip enable" "flop D, stage datapath" "flop D, control and FIFOs"
  "scan input (SI)" "scan enable (SE)" "crossing, core_clk to axi_clk" "crossing, axi_clk to core_clk" "port, input"
  "port, output" "clock gate enable" "other"
}
set counts {}
set served {}
set blocks {}
set done 0
set searched 0
dict for {name master} $hold {
  set ends {}
  foreach load [hold_loads $name] {
    foreach end [load_endpoints $load] {
      dict set ends [get_full_name $end] $end
    }
  }
  set best ""
  set best_path {}
  if {[dict size $ends] == 1} {
    set end [lindex [dict values $ends] 0]
    set path [worst_path $end]
    if {$name in [lindex $path 4]} {
      set best $end
      set best_path $path
    }
  }
  if {$best eq "" && [dict size $ends] > 0} {
    set through [through_path [get_pins -of_objects [get_cells $name] -filter "direction==output"]]
    incr searched
    if {[llength $through] > 0} {
      lassign $through slack best start start_clock end_clock
      set best_path [list $slack $start $start_clock $end_clock]
    }
  }
  set class [expr {$best eq "" ? "other" : [endpoint_class $best $best_path]}]
  set kind [expr {[string match HB* $master] ? "delay" : "buffer"}]
  dict incr counts [list $class all]
  dict incr counts [list $class [dict get $step_names $name]]
  dict incr counts [list $class $kind]
  if {$best ne ""} {
    dict set served $class [get_full_name $best] $best
    set levels [lrange [split [regsub -all {\[\d+\]} [get_full_name $best] {[*]}] .] 0 end-1]
    set block_name [join [lrange $levels 0 2] .]
    dict incr blocks [list $class $block_name]
  }
  incr done
  if {$done % 1000 == 0} {
    puts "hold_classes_report: $done of [dict size $hold] cells classified, $searched searched through the cell"
  }
}
puts "hold_classes_report: $done cells classified, $searched searched through the cell"

# Print the table
proc count {class column} {
  global counts
  return [expr {[dict exists $counts [list $class $column]] ? [dict get $counts [list $class $column]] : 0}]
}
puts "\nhold_classes_report: hold cells by the class of the endpoint they serve, $corner corner"
set header [format "  %-30s %6s" class cells]
foreach stage $stage_order {
  append header [format " %12s" $stage]
}
append header [format " %7s %7s %9s" delay buffer endpoints]
puts $header
foreach class [concat $classes [list all]] {
  set line [format "  %-30s" $class]
  if {$class eq "all"} {
    set total 0
    foreach entry $classes {
      incr total [count $entry all]
    }
    append line [format " %6d" $total]
    foreach stage [concat $stage_order delay buffer] {
      set sum 0
      foreach entry $classes {
        incr sum [count $entry $stage]
      }
      append line [format [expr {$stage in {delay buffer} ? " %7d" : " %12d"}] $sum]
    }
    append line [format " %9d" [tcl::mathop::+ {*}[lmap entry $classes {
      expr {[dict exists $served $entry] ? [dict size [dict get $served $entry]] : 0}}]]]
  } else {
    append line [format " %6d" [count $class all]]
    foreach stage $stage_order {
      append line [format " %12d" [count $class $stage]]
    }
    append line [format " %7d %7d %9d" [count $class delay] [count $class buffer] \
      [expr {[dict exists $served $class] ? [dict size [dict get $served $class]] : 0}]]
  }
  puts $line
}

# Count the hold cells on the worst hold path into every SRAM input and into each other endpoint that one serves
puts "\nhold_classes_report: hold cells on the worst hold path into each endpoint, $corner corner"
puts [format "  %-30s %9s %6s %6s %6s %6s %6s %10s %10s %10s %10s" group endpoints 0 1 2 3 4+ "cells, ps" \
  "worst" "mean slack" "clock skew"]
proc print_chains {group ends} {
  set histogram {0 0 1 0 2 0 3 0 4 0}
  set delay 0.0
  set delayed 0
  set worst 1e30
  set total 0.0
  set timed 0
  set skews {}
  foreach end $ends {
    set path [worst_path $end]
    if {[llength $path] == 0} {
      continue
    }
    lassign $path slack start start_clock end_clock cells cell_delay skew
    dict incr histogram [expr {min([llength $cells], 4)}]
    if {[llength $cells] > 0} {
      set delay [expr {$delay + $cell_delay}]
      incr delayed
    }
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr timed
    if {$skew ne ""} {
      lappend skews $skew
    }
  }
  set mean_skew [expr {[llength $skews] > 0 ? [tcl::mathop::+ {*}$skews] / [llength $skews] : 0.0}]
  puts [format "  %-30s %9d %6d %6d %6d %6d %6d %10.1f %10.1f %10.1f %10.1f" $group [llength $ends] \
    {*}[dict values $histogram] [expr {$delay / max(1, $delayed)}] $worst [expr {$total / max(1, $timed)}] $mean_skew]
}
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_64x256" *] -filter "direction==input"]
foreach group {addr_in wd_in we_in ce_in} {
  foreach side {even odd} {
    set pins {}
    foreach pin $sram_pins {
      if {[string match $group* [get_name $pin]] && [string match *u_sram_$side* [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
    print_chains "SRAM $group, $side SRAMs" $pins
  }
}
foreach class $classes {
  if {[dict exists $served $class] && ![string match SRAM* $class]} {
    print_chains $class [dict values [dict get $served $class]]
  }
}

# Show where the flop and scan endpoints lie
puts "\nhold_classes_report: hold cells of the flop and scan classes by block of the endpoint, $corner corner"
foreach class {"flop D, stage datapath" "flop D, control and FIFOs" "scan input (SI)" "crossing, core_clk to axi_clk"
  "crossing, axi_clk to core_clk"} {
  set rows {}
  dict for {key total} $blocks {
    if {[lindex $key 0] eq $class} {
      lappend rows [list [lindex $key 1] $total]
    }
  }
  foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 7] {
    puts [format "  %-30s %-60s %6d" $class {*}$row]
  }
}
