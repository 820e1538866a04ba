# Clock leaf split, for the timing ECO (flow/eco.tcl)
#
# The sign-off limit on the register clock-pin slew is 60 ps at TT. The tree step clusters ungated registers under
# one leaf buffer within up to 80 um, and on the extracted parasitics a wide cluster can exceed the limit at its far
# sinks (run 22: 71.5 ps at TT and 74.7 ps at SS on clknet_leaf_9_core_clk_regs, a BUFx16f with 32 sinks). The SS
# slew of these pins is 1.04 to 1.06 times the TT slew, so a leaf is split when a register clock pin on it has more
# than ECO_LEAF_SLEW ps at SS. The sinks are cut at the median along the longer side of their box; the half farther
# from the buffer moves to a new buffer of the same master, driven from the same net and placed at that half's
# centre, which the ECO then legalises and routes. Each new clock net takes the old one's non-default rule.

proc eco_leaf_pins {net} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return [list $driver $sinks]
}

# The worst slew over the register clock pins of a net, in the libraries' unit (ps), over the loaded corners
proc eco_leaf_worst {sinks} {
  set worst 0.0
  foreach iterm $sinks {
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "" || $pin eq "NULL"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc eco_leaf_split {block limit_ps} {
  set split 0
  set touched {}
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    lassign [eco_leaf_pins $net] driver sinks
    if {$driver eq "" || [llength $sinks] < 4} {
      continue
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    # Leaves only: every sink is a register clock pin
    set leaf 1
    foreach iterm $sinks {
      if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
        break
      }
    }
    if {!$leaf} {
      continue
    }
    set worst [eco_leaf_worst $sinks]
    if {$worst > $limit_ps} {
      lappend candidates [list $net $driver $sinks $worst]
    }
  }
  foreach candidate $candidates {
    lassign $candidate net driver sinks worst
    set inst [$driver getInst]
    set master [$inst getMaster]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      utl::warn FLW 734 "eco: leaf buffer [$inst getName] has no input net, not split"
      continue
    }
    # Cut the sinks at the median along the longer side of their box
    set points {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $iterm $x $y]
    }
    set xs [lmap p $points {lindex $p 1}]
    set ys [lmap p $points {lindex $p 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    lassign [$inst getLocation] bx by
    set b [expr {$axis == 1 ? $bx : $by}]
    set low_mid [lindex [lindex $low [expr {[llength $low] / 2}]] $axis]
    set high_mid [lindex [lindex $high [expr {[llength $high] / 2}]] $axis]
    set far [expr {abs($high_mid - $b) >= abs($low_mid - $b) ? $high : $low}]
    # The new buffer and net
    set name "eco_leaf_split_$split"
    set new_inst [odb::dbInst_create $block $master $name]
    set new_net [odb::dbNet_create $block "${name}_net"]
    $new_net setSigType CLOCK
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      $new_net setNonDefaultRule $rule
    }
    foreach iterm [$new_inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq [[$input getMTerm] getName]} {
        $iterm connect [$input getNet]
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $new_net
      }
    }
    set sx 0
    set sy 0
    foreach point $far {
      lassign $point iterm x y
      $iterm disconnect
      $iterm connect $new_net
      incr sx $x
      incr sy $y
    }
    $new_inst setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
    $new_inst setPlacementStatus PLACED
    dict set touched [$net getName] $net
    puts [format "eco: split leaf %s (%s, worst sink slew %.1f ps at SS): %d sinks moved to %s" \
      [$net getName] [$inst getName] $worst [llength $far] $name]
    incr split
  }
  return [list $split $touched]
}
