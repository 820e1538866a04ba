# Scan chain stitching

set db [ord::get_db]
set block [ord::get_db_block]
set chains 8

# Sort the scan flops west to east
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
puts "scan_stitch: $count scan flops in $chains chains"

# Give each chain a vertical strip with an equal share of the flops, west to east. A chain runs north through the
# west half of its strip and back south through the east half, so that both of its ends lie near the south edge,
# where the scan pins are.
set orders {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
  set strip [lrange $flops $start [expr {$start + $length - 1}]]
  set half [expr {($length + 1) / 2}]
  set north [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  lappend orders [concat $north $south]
  incr start $length
}

# Make a net for a port that has none yet
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Remove the cells that drive a net, walking back while the net behind them has no other load.
proc remove_drivers {net} {
  while {$net ne ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return
    }
    set upstream ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    set net ""
    if {$upstream ne "" && [llength [$upstream getITerms]] == 1 && [llength [$upstream getBTerms]] == 0} {
      set net $upstream
    }
  }
}

# Stitch each chain through SI and QN
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
for {set chain 0} {$chain < $chains} {incr chain} {
  # Buffer the scan_in port beside its pin, since the flow buffered the ports before the chains existed.
  set port [port_net "scan_in\[$chain\]"]
  set pin_box [[lindex [$port getBTerms] 0] getBBox]
  set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set previous [odb::dbNet_create $block "scan_in_buffer_${chain}_net"]
  [$input_buffer findITerm A] connect $port
  [$input_buffer findITerm Y] connect $previous
  $input_buffer setLocation [$pin_box xMin] [$core yMin]
  $input_buffer setPlacementStatus PLACED
  foreach entry [lindex $orders $chain] {
    set flop [lindex $entry 2]
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # Replace the constant on scan_out by a buffer from the last flop of the chain.
  set out_net [port_net "scan_out\[$chain\]"]
  remove_drivers $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[$flop getLocation]
  $buffer setPlacementStatus PLACED
  puts "scan_stitch: chain $chain holds [llength [lindex $orders $chain]] flops"
}

# Connect new buffer supplies
global_connect
