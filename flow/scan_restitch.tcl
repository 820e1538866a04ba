# Scan chain order by clock driver

# Stitch the chains again now that the tree is built. The chains from global placement follow location only, and
# every hop from one clock driver to a later one needs hold buffers.
set db [ord::get_db]
set block [ord::get_db_block]
set chains 8

# Collect the scan flops with their clock driver net and arrival
set axi_flops {}
foreach cell [all_registers -clock axi_clk -cells] {
  dict set axi_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set arrival [get_property [get_pins -of_objects [get_cells $name] -filter "name==CLK"] arrival_max_rise]
  lassign [$inst getLocation] x y
  set clock_net [[$inst findITerm CLK] getNet]
  lappend flops [list $x $y $inst [$clock_net getName] $arrival [dict exists $axi_flops $name]]
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
puts "scan_restitch: $count scan flops, [dict size $axi_flops] on axi_clk, in $chains chains"

# Order the flops of one clock by driver, and each driver's flops by nearest neighbour. The drivers are taken by
# falling mean arrival, so that a hop between drivers launches late and captures early. With SCAN_ARRIVAL_BIN above
# 0, the next driver is the nearest of those within that many ps of the latest one left, which shortens the hops
# between drivers at the cost of up to that much skew against a hop.
proc order_by_driver {flops start} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set ranked {}
  dict for {net members} $groups {
    set total 0.0
    foreach flop $members {
      set total [expr {$total + [lindex $flop 4]}]
    }
    lappend ranked [list [expr {$total / [llength $members]}] $members]
  }
  set order {}
  lassign $start x y
  set bin [expr {[info exists ::env(SCAN_ARRIVAL_BIN)] ? $::env(SCAN_ARRIVAL_BIN) : 0.0}]
  set pending [lsort -real -decreasing -index 0 $ranked]
  while {[llength $pending] > 0} {
    set pick 0
    if {$bin > 0.0} {
      set latest [lindex $pending 0 0]
      set best_distance 1e18
      set index 0
      foreach group $pending {
        if {[lindex $group 0] < $latest - $bin} {
          break
        }
        foreach flop [lindex $group 1] {
          set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
          if {$distance < $best_distance} {
            set pick $index
            set best_distance $distance
          }
        }
        incr index
      }
    }
    set members [lindex $pending $pick 1]
    set pending [lreplace $pending $pick $pick]
    while {[llength $members] > 0} {
      set best 0
      set best_distance 1e18
      set index 0
      foreach flop $members {
        set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set flop [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend order $flop
      set x [lindex $flop 0]
      set y [lindex $flop 1]
    }
  }
  return $order
}

# Take the old chains apart
foreach entry $flops {
  [[lindex $entry 2] findITerm SI] disconnect
}

# Give a flop's QN a net if it has none
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
  }
  return [$iterm getNet]
}

# Stitch each strip again from its scan_in buffer to its scan_out buffer. Each chain keeps its strip of the core,
# and the axi_clk flops of a strip come last.
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set latches 0
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
  set strip [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  set input_buffer [$block findInst scan_in_buffer_$chain]
  set output_buffer [$block findInst scan_out_buffer_$chain]
  if {$input_buffer eq "NULL" || $output_buffer eq "NULL"} {
    utl::error FLW 731 "chain $chain has lost its scan_in or scan_out buffer"
  }
  set core_part {}
  set axi_part {}
  foreach entry $strip {
    if {[lindex $entry 5]} {
      lappend axi_part $entry
    } else {
      lappend core_part $entry
    }
  }
  set order [order_by_driver $core_part [$input_buffer getLocation]]
  set previous [[$input_buffer findITerm Y] getNet]
  set last ""
  foreach entry $order {
    [[lindex $entry 2] findITerm SI] connect $previous
    set last [lindex $entry 2]
    set previous [output_net $last]
  }

  # Hold the last core_clk bit for half a cycle before the axi_clk flops
  if {[llength $axi_part] > 0} {
    if {$last ne ""} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
      set latch_net [odb::dbNet_create $block scan_lockup_${chain}_net]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      $latch setLocation {*}[$last getLocation]
      $latch setPlacementStatus PLACED
      set previous $latch_net
      incr latches
    }
    set from [expr {$last ne "" ? $last : $input_buffer}]
    foreach entry [order_by_driver $axi_part [$from getLocation]] {
      [[lindex $entry 2] findITerm SI] connect $previous
      set last [lindex $entry 2]
      set previous [output_net $last]
    }
  }

  set chain_out [$output_buffer findITerm A]
  $chain_out disconnect
  $chain_out connect $previous
  puts "scan_restitch: chain $chain holds [llength $core_part] core_clk and [llength $axi_part] axi_clk flops"
}

# Remove the buffers left driving nothing, walking back along their inputs. The tree's dummy loads stay.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] eq "CLOCK"} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set again 1
  }
}
puts "scan_restitch: $latches lockup latches added, $removed unloaded buffers removed"
global_connect
