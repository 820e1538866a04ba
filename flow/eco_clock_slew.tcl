# Clock-pin slew repair by driver cloning

# Collect the nets with slow clock pins
set slew_limit $::env(ECO_CLOCK_SLEW)
set slow_nets {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_limit} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  dict set slow_nets [$net getName] $net
}

# Split each slow leaf net in two along its longer side, and move the far half to a clone of the driver that is fed
# from the same input nets and placed at that half's centre. The arrival at those pins hardly changes while both wires
# get shorter. Driver sizing would not help, because the slow edges come from the wire.
set clones 0
set rewired {}
dict for {name net} $slow_nets {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] < 2} {
    puts "eco: clock net $name has no driver to clone or a single sink, left as it is"
    continue
  }

  # Order the sinks along the longer side of the net
  set box [$net getTermBBox]
  set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
  set keyed {}
  foreach iterm $sinks {
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lappend keyed [list [expr {$axis ? $y : $x}] $iterm $x $y]
  }
  set keyed [lsort -real -index 0 $keyed]

  # Keep the half nearer the driver
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set half [expr {[llength $keyed] / 2}]
  set first [lrange $keyed 0 [expr {$half - 1}]]
  set second [lrange $keyed $half end]
  set driver_key [expr {$axis ? $driver_y : $driver_x}]
  set far [expr {abs([lindex $first 0 0] - $driver_key) > abs([lindex $second end 0] - $driver_key) ? $first : $second}]

  # Clone the driver at the centre of the far half
  set original [$driver getInst]
  set clone_name eco_clock_clone_$clones
  set clone [odb::dbInst_create $block [$original getMaster] $clone_name]
  foreach iterm [$original getITerms] {
    set input_net [$iterm getNet]
    if {[$iterm getIoType] eq "INPUT" && $input_net ne "NULL"} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect $input_net
      dict set rewired [$input_net getName] $input_net
    }
  }
  set output [odb::dbNet_create $block ${clone_name}_net]
  $output setSigType CLOCK
  [$clone findITerm [[$driver getMTerm] getName]] connect $output
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    lassign $entry key iterm x y
    $iterm disconnect
    $iterm connect $output
    incr sum_x $x
    incr sum_y $y
  }
  $clone setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $clone setPlacementStatus PLACED
  dict set rewired $name $net
  puts "eco: clock net $name split, [llength $far] of [llength $sinks] sinks on $clone_name ([[$original getMaster] getName])"
  incr clones
}
puts "eco: [dict size $slow_nets] clock nets with pins over $slew_limit ps, $clones drivers cloned"
