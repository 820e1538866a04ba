# Scan insertion of new flops

# Find the port whose clock reaches a net, back through buffers, inverters and clock gates
proc scan_clock_port {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Walk from a net through buffers, hold cells and the lockup latch to the next scan inputs and scan_out ports
proc scan_next {net} {
  set found {}
  set latch 0
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set through [regexp {^(BUF|HB\d)} $master]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master] && [string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
        set latch 1
        set through 1
      }
      if {$through} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $found $latch]
}

# Trace one chain from scan_in to scan_out. The result holds the flops in order and the number of them before the
# lockup latch, which is the whole chain when it has no latch.
proc scan_trace {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set core_count -1
  while {1} {
    if {$net eq "NULL"} {
      utl::error FLW 761 "scan_insert: chain $chain stops on an open QN after [llength $flops] flops"
    }
    lassign [scan_next $net] found latch
    if {$latch && $core_count < 0} {
      set core_count [llength $flops]
    }
    if {[llength $found] != 1} {
      utl::error FLW 762 "scan_insert: chain $chain has [llength $found] branches after [llength $flops] flops"
    }
    lassign [lindex $found 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        utl::error FLW 763 "scan_insert: chain $chain ends at $object"
      }
      break
    }
    if {[llength $flops] > 1000000} {
      utl::error FLW 764 "scan_insert: chain $chain does not end"
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
  if {$core_count < 0} {
    set core_count [llength $flops]
  }
  return [list $flops $core_count]
}

proc scan_lengths {chains} {
  return [lmap entry $chains {llength [lindex $entry 0]}]
}

# Swap the new flops for scan flops, legalise them and stitch each into the chains
proc scan_insert {flop_names} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set chain_count 8

  # Trace the chains
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend chains [scan_trace $block $chain]
  }
  puts "scan_insert: chain lengths before [scan_lengths $chains]"

  # Swap each flop for the SDFH of the same drive and threshold voltage, in the same place
  set swapped {}
  foreach name $flop_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 765 "scan_insert: no flop $name"
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
      utl::error FLW 766 "scan_insert: $name is a [[$inst getMaster] getName], not a DFFHQN"
    }
    set master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
    if {$master eq "NULL"} {
      utl::error FLW 767 "scan_insert: no SDFHx${drive}_ASAP7_75t_${vt} for $name"
    }
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus PLACED
    dict set swapped $name $flop
  }
  puts "scan_insert: [dict size $swapped] flops swapped to SDFH"

  # Legalise the wider flops with every other cell locked, so that nothing else moves
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $swapped [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "scan_insert: [dict size $swapped] scan flops legalised, [llength $locked] cells locked meanwhile"

  # Name the clock of each part of each chain
  set part_clocks {}
  foreach entry $chains {
    lassign $entry flops core_count
    set core_clock [scan_clock_port [[[lindex $flops 0] findITerm CLK] getNet]]
    set axi_clock ""
    if {$core_count < [llength $flops]} {
      set axi_clock [scan_clock_port [[[lindex $flops $core_count] findITerm CLK] getNet]]
    }
    lappend part_clocks [list $core_clock $axi_clock]
  }

  # Take the flops of the axi part first, since fewer chains have room for them, and then the flops leaf by leaf
  set order {}
  foreach name $flop_names {
    set flop [dict get $swapped $name]
    set leaf [[$flop findITerm CLK] getNet]
    set clock [scan_clock_port $leaf]
    if {$clock eq ""} {
      utl::error FLW 768 "scan_insert: the clock of $name reaches no port"
    }
    lappend order [list [expr {[lsearch -index 1 $part_clocks $clock] >= 0 ? 0 : 1}] $name $clock [$leaf getName]]
  }
  set order [lsort -integer -index 0 [lsort -index 3 $order]]
  set inserted {}

  # Work out the final lengths, the floor of the mean with the remainder one flop longer
  set total [expr {[tcl::mathop::+ {*}[scan_lengths $chains]] + [llength $flop_names]}]
  set floor [expr {$total / $chain_count}]
  set remainder [expr {$total % $chain_count}]

  foreach entry $order {
    lassign $entry rank name clock leaf_name
    set flop [dict get $swapped $name]
    set leaf [[$flop findITerm CLK] getNet]
    lassign [$flop getLocation] x y

    # Find the chains that may still grow
    set lengths [scan_lengths $chains]
    set longer [llength [lsearch -all -integer $lengths [expr {$floor + 1}]]]
    set growing {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      set length [lindex $lengths $chain]
      if {$length < $floor || ($length == $floor && $longer < $remainder)} {
        lappend growing $chain
      }
    }

    # Rank the links of the flop's clock in those chains by clock leaf, then by distance from the flop to the box of
    # the link's two ends. The hop to the next flop has no hold buffer, and the hop from the previous flop keeps
    # the buffers made for the next one or, after a new flop, has none. A link is best when the next flop and any
    # new previous flop share the new flop's leaf, and next best when the next flop does.
    set best {}
    foreach chain $growing {
      lassign [lindex $chains $chain] flops core_count
      lassign [lindex $part_clocks $chain] core_clock axi_clock
      if {$clock eq $core_clock} {
        set first 0
        set last [expr {$core_count - 1}]
      } elseif {$clock eq $axi_clock} {
        set first $core_count
        set last [expr {[llength $flops] - 1}]
      } else {
        continue
      }
      for {set index $first} {$index < $last} {incr index} {
        set previous [lindex $flops $index]
        set next [lindex $flops [expr {$index + 1}]]
        lassign [$previous getLocation] x0 y0
        lassign [$next getLocation] x1 y1
        set dx [expr {max(0, min($x0, $x1) - $x, $x - max($x0, $x1))}]
        set dy [expr {max(0, min($y0, $y1) - $y, $y - max($y0, $y1))}]
        set class 2
        if {[[$next findITerm CLK] getNet] eq $leaf} {
          set class 1
          if {![dict exists $inserted [$previous getName]] || [[$previous findITerm CLK] getNet] eq $leaf} {
            set class 0
          }
        }
        set candidate [list $class [expr {$dx + $dy}] $chain $index]
        if {$best eq "" || [lindex $candidate 0] < [lindex $best 0] ||
            ([lindex $candidate 0] == [lindex $best 0] && [lindex $candidate 1] < [lindex $best 1])} {
          set best $candidate
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 769 "scan_insert: no chain with room has a $clock link for $name"
    }
    lassign $best class distance chain index
    lassign [lindex $chains $chain] flops core_count
    set previous [lindex $flops $index]
    set next [lindex $flops [expr {$index + 1}]]

    # Take the link's last net for SI and hand QN to the next flop. QN keeps its own net, which the flop's logic
    # loads, and gets a new one only when it drives nothing.
    set next_si [$next findITerm SI]
    set link [$next_si getNet]
    $next_si disconnect
    [$flop findITerm SI] connect $link
    [$flop findITerm SE] connect [[$next findITerm SE] getNet]
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "eco_sat_scan_[regsub -all {[^A-Za-z0-9]+} $name _]"]
    }
    $next_si connect [$output getNet]

    # Record the flop in the chain
    set flops [linsert $flops [expr {$index + 1}] $flop]
    if {$index < $core_count} {
      incr core_count
    }
    lset chains $chain [list $flops $core_count]
    dict set inserted $name 1
    puts [format "scan_insert: %s in chain %d at %d of %d, after %s, before %s, %.2f um, %s of %s" \
      $name $chain [expr {$index + 2}] [llength $flops] [$previous getName] [$next getName] \
      [ord::dbu_to_microns $distance] [lindex {"on one leaf" "next on its leaf" "across leaves"} $class] $leaf_name]
  }

  # Trace the chains again and check their balance
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend chains [scan_trace $block $chain]
  }
  set lengths [scan_lengths $chains]
  puts "scan_insert: chain lengths after [join $lengths]"
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} {
    utl::error FLW 770 "scan_insert: chain lengths differ by $spread flops"
  }
}
