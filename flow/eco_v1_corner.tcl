# Routed V1 cuts corner to corner with a cell's own V1, for the timing ECO (flow/eco.tcl)
#
# Some cells carry V1 cuts and M2 bars of their own in their pins and obstructions (the ICG family among those that
# the tree step uses). The detailed router does not model the deck's corner-to-corner spacing between two V1 cuts
# (V1.S.2, 23 nm), and it can reach such a cell's pin on M1 with a via whose cut stands diagonally within 23 nm of
# the cell's own cut. Run 15 had four such places, all on clock gate clock pins, each gate on an odd placement site.
# These procedures find them on a routed database and move each such cell to a free spot an odd number of sites
# away, so that the ECO reroutes its nets with other pin accesses. This is a repair step of the flow, not a rule check: the sign-off command's DRC judges
# the result.

# The V1 rectangles of a master, in its own coordinates, from its pins and obstructions
proc v1c_master_boxes {master} {
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "V1"} {
          lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  foreach shape [$master getObstructions] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "V1"} {
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

# A master rectangle placed with an instance's location and orientation
proc v1c_place {inst box} {
  lassign $box x1 y1 x2 y2
  set bbox [$inst getBBox]
  set x0 [$bbox xMin]
  set y0 [$bbox yMin]
  set w [expr {[$bbox xMax] - $x0}]
  set h [expr {[$bbox yMax] - $y0}]
  switch [$inst getOrient] {
    R0 { return [list [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]] }
    MX { return [list [expr {$x0 + $x1}] [expr {$y0 + $h - $y2}] [expr {$x0 + $x2}] [expr {$y0 + $h - $y1}]] }
    MY { return [list [expr {$x0 + $w - $x2}] [expr {$y0 + $y1}] [expr {$x0 + $w - $x1}] [expr {$y0 + $y2}]] }
    R180 { return [list [expr {$x0 + $w - $x2}] [expr {$y0 + $h - $y2}] [expr {$x0 + $w - $x1}] [expr {$y0 + $h - $y1}]] }
    default { error "eco: orientation [$inst getOrient] of [$inst getName] is not handled" }
  }
}

# True when two rectangles share no extent on either axis and their nearest corners lie closer than limit
proc v1c_corner_close {a b limit} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  if {($ax2 > $bx1 && $bx2 > $ax1) || ($ay2 > $by1 && $by2 > $ay1)} {
    return 0
  }
  set dx [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
  set dy [expr {max($by1 - $ay2, $ay1 - $by2)}]
  return [expr {hypot($dx, $dy) < $limit}]
}

# The V1 cuts of a net's routed wire
proc v1c_net_cuts {net} {
  set cuts {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $cuts
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
    } else {
      continue
    }
    lassign [$decoder getPoint] px py
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "V1"} {
        lappend cuts [list [expr {$px + [$box xMin]}] [expr {$py + [$box yMin]}] \
          [expr {$px + [$box xMax]}] [expr {$py + [$box yMax]}]]
      }
    }
  }
  $decoder -delete
  return $cuts
}

# Each place where a routed V1 cut of a cell's own nets stands corner to corner with one of the cell's V1 cuts:
# a list of {instance net cut cell_cut}, coordinates in database units
proc v1c_find {block limit_um} {
  set limit [ord::microns_to_dbu $limit_um]
  set found {}
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {![dict exists $masters $name]} {
      dict set masters $name [v1c_master_boxes $master]
    }
    set boxes [dict get $masters $name]
    if {$boxes eq {}} {
      continue
    }
    set placed {}
    foreach box $boxes {
      lappend placed [v1c_place $inst $box]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach cut [v1c_net_cuts $net] {
        foreach box $placed {
          if {[v1c_corner_close $cut $box $limit]} {
            lappend found [list $inst $net $cut $box]
          }
        }
      }
    }
  }
  return $found
}

proc v1c_report {found} {
  foreach item $found {
    lassign $item inst net cut box
    set where [lmap v [lrange $cut 0 1] {format %.3f [ord::dbu_to_microns $v]}]
    puts "eco: V1 corner at ($where) um: net [$net getName], cell [$inst getName] ([[$inst getMaster] getName])"
  }
}

# Move each instance of the found places to the nearest free spot on a site of the other parity (an odd number of
# sites away), within 20 um: first in its own row, then in the rows up to four above and below it, where the cell
# takes the row's orientation. The ECO locks every unchanged cell during its legalisation, so the spot must be free
# here, decap cells aside, which are removed: a cell moved onto a neighbour would be put back. A cell with no such spot
# moves one site in its row by pushing its neighbours toward the nearest gap (v1c_push); failing that, it is mirrored in place (MY for R0,
# R180 for MX), which changes its pins' places against the routing grid, and is reported; the ECO reroutes the nets
# of every cell whose place or orientation changed. Run 22's ECO left one such cell (FLW-0732), and the flow's
# KLayout deck found V1.S.2 there on a clip of its GDS.
proc v1c_free_step {block inst x1 width y1 y2 limit site} {
  set spans {}
  foreach other [$block getInsts] {
    if {$other eq $inst || [string match DECAP* [[$other getMaster] getName]]} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox yMax] > $y1 && [$obox yMin] < $y2} {
      lappend spans [list [$obox xMin] [$obox xMax]]
    }
  }
  set core [[$block getCoreArea] xMin]
  set core_max [[$block getCoreArea] xMax]
  for {set k 1} {$k <= $limit} {incr k 2} {
    foreach sign {1 -1} {
      set x [expr {$x1 + $sign * $k * $site}]
      if {$x < $core || $x + $width > $core_max} {
        continue
      }
      set free 1
      foreach span $spans {
        if {[lindex $span 1] > $x && [lindex $span 0] < $x + $width} {
          set free 0
          break
        }
      }
      if {$free} {
        return [expr {$sign * $k * $site}]
      }
    }
  }
  return 0
}

# Shift a cell one site along its row by pushing its neighbours: the cells between it and the nearest gap of at least
# one site (within 20 um, decap cells aside) each move one site toward the gap, and so does the cell. A tap cell or a
# macro in the way closes that side. Returns the step in database units, or 0.
proc v1c_push {block inst limit} {
  set bbox [$inst getBBox]
  set site [[[$inst getMaster] getSite] getWidth]
  set row {}
  foreach other [$block getInsts] {
    set obox [$other getBBox]
    if {[$obox yMax] > [$bbox yMin] && [$obox yMin] < [$bbox yMax] && $other ne $inst
        && ![string match DECAP* [[$other getMaster] getName]]
        && abs([$obox xMin] - [$bbox xMin]) < $limit} {
      lappend row [list [$obox xMin] [$obox xMax] $other]
    }
  }
  foreach sign {-1 1} {
    # Walk from the cell toward one side over touching neighbours until a gap of a site or more
    set chain {}
    set edge [expr {$sign < 0 ? [$bbox xMin] : [$bbox xMax]}]
    set ok 0
    while {1} {
      set next ""
      foreach item [lsort -integer -index [expr {$sign < 0 ? 1 : 0}] $row] {
        lassign $item a z other
        if {($sign < 0 && $z > $edge - $site && $z <= $edge) || ($sign > 0 && $a < $edge + $site && $a >= $edge)} {
          set next $item
        }
      }
      if {$next eq ""} {
        set ok 1
        break
      }
      lassign $next a z other
      if {[[$other getMaster] isBlock] || [string match TAPCELL* [[$other getMaster] getName]]
          || [$other getPlacementStatus] in {FIRM LOCKED COVER}} {
        break
      }
      # A neighbour that does not touch leaves a gap of less than a site: push it as well
      lappend chain $other
      set edge [expr {$sign < 0 ? $a : $z}]
      if {abs($edge - [$bbox xMin]) > $limit} {
        break
      }
    }
    if {!$ok} {
      continue
    }
    set core [$block getCoreArea]
    if {($sign < 0 && $edge - $site < [$core xMin]) || ($sign > 0 && $edge + $site > [$core xMax])} {
      continue
    }
    foreach other $chain {
      lassign [$other getLocation] x y
      $other setLocation [expr {$x + $sign * $site}] $y
      puts "eco: pushed [$other getName] by [format %.3f [ord::dbu_to_microns [expr {$sign * $site}]]] um"
    }
    return [expr {$sign * $site}]
  }
  return 0
}

proc v1c_move {block found} {
  set insts {}
  foreach item $found {
    set inst [lindex $item 0]
    dict set insts [$inst getName] $inst
  }
  # The rows by their lower edge, with their orientation
  set rows {}
  foreach row [$block getRows] {
    dict set rows [[$row getBBox] yMin] [list [[$row getBBox] yMax] [$row getOrient]]
  }
  set row_ys [lsort -integer [dict keys $rows]]
  set moved 0
  dict for {name inst} $insts {
    set bbox [$inst getBBox]
    set site [[[$inst getMaster] getSite] getWidth]
    set x1 [$bbox xMin]
    set width [expr {[$bbox xMax] - $x1}]
    set limit [expr {[ord::microns_to_dbu 20.0] / $site}]
    set index [lsearch -exact -integer $row_ys [$bbox yMin]]
    set step 0
    set target_y [$bbox yMin]
    foreach offset {0 1 -1 2 -2 3 -3 4 -4} {
      if {$index < 0 && $offset != 0} {
        break
      }
      if {$offset == 0} {
        set y1 [$bbox yMin]
        set y2 [$bbox yMax]
      } else {
        set i [expr {$index + $offset}]
        if {$i < 0 || $i >= [llength $row_ys]} {
          continue
        }
        set y1 [lindex $row_ys $i]
        set y2 [lindex [dict get $rows $y1] 0]
      }
      set step [v1c_free_step $block $inst $x1 $width $y1 $y2 $limit $site]
      if {$step != 0} {
        set target_y $y1
        break
      }
    }
    if {$step == 0} {
      set step [v1c_push $block $inst [ord::microns_to_dbu 20.0]]
      if {$step != 0} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $step}] $y
        puts "eco: moved $name by [format %.3f [ord::dbu_to_microns $step]] um, pushing its neighbours, for a V1 corner"
        incr moved
        continue
      }
    }
    if {$step == 0} {
      set orient [$inst getOrient]
      set mirrored [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
      lassign [$inst getLocation] x y
      $inst setOrient $mirrored
      $inst setLocation $x $y
      utl::warn FLW 733 "eco: no free spot within 20 um in its row or four rows around it for $name, which is mirrored in place from $orient to $mirrored for a V1 corner"
      incr moved
      continue
    }
    # Decap cells count as free space: those under the new spot are removed, and the fill step fills what is left.
    set nx [expr {$x1 + $step}]
    foreach other [$block getInsts] {
      set obox [$other getBBox]
      if {[string match DECAP* [[$other getMaster] getName]] && [$obox yMin] < $target_y + [$bbox dy]
          && [$obox yMax] > $target_y && [$obox xMin] < $nx + $width && [$obox xMax] > $nx} {
        puts "eco: decap [$other getName] removed for $name"
        odb::dbInst_destroy $other
      }
    }
    lassign [$inst getLocation] x y
    if {$target_y != [$bbox yMin]} {
      $inst setOrient [lindex [dict get $rows $target_y] 1]
      $inst setLocation [expr {$x + $step}] $target_y
      puts "eco: moved $name by [format %.3f [ord::dbu_to_microns $step]] um into the row at y [format %.3f [ord::dbu_to_microns $target_y]] um for a V1 corner"
    } else {
      $inst setLocation [expr {$x + $step}] $y
      puts "eco: moved $name by [format %.3f [ord::dbu_to_microns $step]] um for a V1 corner"
    }
    incr moved
  }
  return $moved
}
