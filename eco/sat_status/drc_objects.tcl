# ECO objects for the DRC window coverage

read_db $::env(ROUTED_ODB)
set block [ord::get_db_block]

# Write the box of each new cell and of each wire segment and via of the new and rerouted nets, in um
set output [open $::env(OBJECTS) w]
set changes [open $::env(CHANGES)]
set counts {cell 0 new_net 0 rerouted_net 0}
proc box {rect} {
  return [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {ord::dbu_to_microns $value}]
}
# Give the segments of a wire as boxes between its consecutive points, and each via as a point
proc segments {wire} {
  set boxes {}
  set previous {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                        $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$previous ne ""} {
        lassign $previous px py
        lappend boxes [list [expr {min($x, $px)}] [expr {min($y, $py)}] [expr {max($x, $px)}] [expr {max($y, $py)}]]
      } else {
        lappend boxes [list $x $y $x $y]
      }
      set previous [list $x $y]
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      lassign [$decoder getPoint] x y
      lappend boxes [list $x $y $x $y]
    }
  }
  $decoder -delete
  return $boxes
}

while {[gets $changes line] >= 0} {
  lassign $line kind name
  if {$kind eq "cell"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "drc_objects: FAIL $name is not in $::env(ROUTED_ODB)"
      exit 1
    }
    puts $output [join [concat $kind $name [box [$inst getBBox]]] "\t"]
  } else {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "drc_objects: FAIL $name is not in $::env(ROUTED_ODB)"
      exit 1
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach segment [segments $wire] {
      puts $output [join [concat $kind $name [lmap value $segment {ord::dbu_to_microns $value}]] "\t"]
    }
  }
  dict incr counts $kind
}
close $changes
close $output
puts "drc_objects: $counts written to $::env(OBJECTS)"
