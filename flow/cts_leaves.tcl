# Gated leaf clusters

# Split a list of {x y iterm} sinks along the longer side of their box until every part holds at most max_sinks
# sinks within a half-perimeter of max_span um.
proc leaf_clusters {sinks max_sinks max_span} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
  set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] <= $max_sinks && $dx + $dy <= [ord::microns_to_dbu $max_span]} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_clusters [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
    [leaf_clusters [lrange $sorted $half end] $max_sinks $max_span]]
}

# Put a leaf buffer at the centre of each cluster of a gate's registers
proc add_gated_leaves {gate max_sinks max_span} {
  set block [ord::get_db_block]
  set net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if {[llength $sinks] < 2} {
    return 0
  }
  set clusters [leaf_clusters $sinks $max_sinks $max_span]
  if {[llength $clusters] < 2} {
    return 0
  }
  foreach cluster $clusters {
    while {[$block findInst gated_leaf_$::gated_leaf_index] ne "NULL"} {
      incr ::gated_leaf_index
    }
    set name gated_leaf_$::gated_leaf_index
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach sink $cluster {
      lassign $sink x y iterm
      $iterm disconnect
      $iterm connect $output
      incr sum_x $x
      incr sum_y $y
    }
    [$leaf findITerm A] connect $net
    [$leaf findITerm Y] connect $output
    $leaf setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
    $leaf setPlacementStatus PLACED
    incr ::gated_leaf_index
  }
  return [llength $clusters]
}

# Let each gate drive its registers directly where they lie close together, and give a spread group one leaf buffer
# for each cluster. The tree builder's subtrees under the gates cost several strong buffers a gate.
set ::gated_leaf_index 0
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set leaves 0
set split 0
foreach gate $gates {
  set added [add_gated_leaves $gate $::env(CTS_LEAF_SINKS) $::env(CTS_LEAF_SPAN)]
  if {$added > 0} {
    incr split
    incr leaves $added
  }
}
estimate_parasitics -placement
puts "cts_leaves: [llength $gates] clock gates, $split with $leaves leaf buffers, the rest drive their registers"

# Split again the groups that a gate drives directly with edges slower than the bound at SS, at its strongest size.
set strongest [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
set again 0
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      set direct 1
    }
  }
  if {!$direct} {
    continue
  }
  set master [$gate getMaster]
  $gate swapMaster $strongest
  set slew 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  $gate swapMaster $master
  if {$slew > $::env(CTS_LEAF_SLEW)} {
    set count [llength [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"]]
    set added [add_gated_leaves $gate [expr {($count + 1) / 2}] [expr {$::env(CTS_LEAF_SPAN) / 2.0}]]
    incr again
    incr leaves $added
  }
}
if {$again > 0} {
  estimate_parasitics -placement
}
puts "cts_leaves: $again directly driven groups over $::env(CTS_LEAF_SLEW) ps split again, $leaves leaf buffers in all"
