# Hold endpoints by class

# Count the endpoints below the hold repair margin, by the kind of path that reaches them. Call with a tag for the
# report name.
proc clock_driver {pin} {
  set cell [get_cells -of_objects $pin]
  foreach candidate [get_pins -of_objects $cell] {
    if {[get_property $candidate is_register_clock]} {
      return [get_full_name [get_nets -of_objects $candidate]]
    }
  }
  return ""
}

proc register_clock {pin} {
  set cell [get_cells -of_objects $pin]
  foreach candidate [get_pins -of_objects $cell] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  return ""
}

proc hold_classes {tag} {
  set margin $::env(HOLD_SLACK_MARGIN)
  set axi {}
  foreach cell [all_registers -clock axi_clk -cells] {
    dict set axi [get_full_name $cell] 1
  }
  set classes {
    "scan hop, same clock driver" "scan hop, between drivers" "scan hop, between core_clk and axi_clk"
    "scan hop, from a port" "SRAM inputs" "ports" "functional, flop to flop" "other"
  }
  foreach class $classes {
    dict set counts $class 0
    dict set violations $class 0
  }
  set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin]
  foreach path $paths {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    set slack [get_property $path slack]
    set end_name [get_full_name $end]
    set start_is_port [expr {[get_ports -quiet [get_full_name $start]] ne ""}]
    set end_is_port [expr {[get_ports -quiet $end_name] ne ""}]
    if {!$end_is_port && [string match */SI $end_name]} {
      if {$start_is_port} {
        set class "scan hop, from a port"
      } else {
        set start_cell [get_full_name [get_cells -of_objects $start]]
        set end_cell [get_full_name [get_cells -of_objects $end]]
        if {[dict exists $axi $start_cell] != [dict exists $axi $end_cell]} {
          set class "scan hop, between core_clk and axi_clk"
        } elseif {[clock_driver $start] eq [clock_driver $end]} {
          set class "scan hop, same clock driver"
        } else {
          set class "scan hop, between drivers"
        }
      }
    } elseif {!$end_is_port && [get_property [get_cells -of_objects $end] ref_name] eq "fakeram7_64x256"} {
      set class "SRAM inputs"
    } elseif {$start_is_port || $end_is_port} {
      set class "ports"
    } elseif {[get_property $start is_register_clock] || [register_clock $start] ne ""} {
      set class "functional, flop to flop"
    } else {
      set class "other"
    }
    dict incr counts $class
    if {$slack < 0} {
      dict incr violations $class
    }
  }

  set report [open $::env(REPORTS_DIR)/hold_classes_$tag.txt w]
  foreach channel [list stdout $report] {
    puts $channel [format "hold_classes %s: %d endpoints below %s ps, both corners" $tag [llength $paths] $margin]
    puts $channel [format "  %-40s %10s %10s" class "below" "negative"]
    foreach class $classes {
      puts $channel [format "  %-40s %10d %10d" $class [dict get $counts $class] [dict get $violations $class]]
    }
  }
  close $report
}
