# Clock gate and leaf sizing

# Measure the arrival window and slew of a group
proc group_window {pins} {
  set low 1e9
  set high -1e9
  set slew 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return [list $low $high $slew]
}

# Size a driver toward the target arrival
# The masters come in order of rising power. The first one within 3 ps of the best error is taken, so that a
# weaker, cheaper driver wins where a stronger one gains little.
proc size_to_target {inst pins masters target} {
  set errors {}
  set best_error 1e9
  set fallback ""
  set fallback_slew 1e9
  foreach master $masters {
    replace_cell $inst $master
    lassign [group_window $pins] low high slew
    if {$slew < $fallback_slew} {
      set fallback $master
      set fallback_slew $slew
    }
    set error [expr {max($high - $target, $target - $low)}]
    if {$slew <= 45.0} {
      lappend errors $master $error
      set best_error [expr {min($best_error, $error)}]
    }
  }
  set chosen $fallback
  foreach {master error} $errors {
    if {$error <= $best_error + 3.0} {
      set chosen $master
      break
    }
  }
  replace_cell $inst $chosen
}

# Sort the core_clk sink arrivals
proc core_clk_window {} {
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [lsort -real $arrivals]
}

# List the register clock pins below a net, through buffers and inverters.
proc registers_below {net} {
  set pins {}
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach current $front {
      foreach pin [get_pins -of_objects $current -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(BUF|INV|CKINV)} [get_property $cell ref_name]]} {
          lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
        } elseif {[get_property $pin is_register_clock]} {
          lappend pins $pin
        }
      }
    }
    set front $next
  }
  return $pins
}

# Put a delay buffer in front of a driver's clock input, by odb at the driver's place.
proc add_delay {inst pin_name} {
  set block [ord::get_db_block]
  set driver [sta::sta_to_db_inst $inst]
  set input [$driver findITerm $pin_name]
  set index 0
  while {[$block findInst clock_delay_$index] ne "NULL"} {
    incr index
  }
  set name clock_delay_$index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$input getNet]
  $input disconnect
  $input connect $net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
}

# Give the registers that hang on a buffer of the ungated tree beside other buffers or gates a leaf buffer of their
# own, so that they can be sized and delayed apart from the branches below that buffer.
set block [ord::get_db_block]
set leaves 0
foreach inst [get_cells clkbuf_*core_clk*] {
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins [get_full_name $inst]/Y]]]
  set registers {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
    } else {
      incr others
    }
  }
  if {[llength $registers] > 0 && $others > 0} {
    set x 0
    set y 0
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found px py
      incr x $px
      incr y $py
    }
    while {[$block findInst clock_leaf_$leaves] ne "NULL"} {
      incr leaves
    }
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] clock_leaf_$leaves]
    set output [odb::dbNet_create $block clock_leaf_${leaves}_net]
    $output setSigType CLOCK
    [$leaf findITerm A] connect $net
    [$leaf findITerm Y] connect $output
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $output
    }
    $leaf setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
    $leaf setPlacementStatus PLACED
    incr leaves
  }
}
if {$leaves > 0} {
  estimate_parasitics -placement
}
puts "cts_balance: $leaves leaf buffers added for registers on upper tree buffers"

# Aim at the median arrival
set arrivals [core_clk_window]
set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts [format "cts_balance: core_clk sinks from %.1f to %.1f ps, aiming at %.1f ps" \
  [lindex $arrivals 0] [lindex $arrivals end] $target]

# Collect the buffers that drive registers only, then the core_clk clock gates with their subtrees
set buffer_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set gate_masters {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
  ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_SL}
set drivers {}
foreach inst [concat [get_cells clkbuf_*] [get_cells -quiet clock_leaf_*] [get_cells -quiet gated_leaf_*]] {
  if {[string match *u_regs* [get_full_name $inst]] || [string match *axi_clk* [get_full_name $inst]]} {
    continue
  }
  if {[string match gated_leaf_* [get_full_name $inst]]} {
    set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $inst]/A]] \
      -filter "direction==output"]]
    if {[string match u_regs* [get_full_name $gate]]} {
      continue
    }
  }
  set net [get_nets -of_objects [get_pins [get_full_name $inst]/Y]]
  set registers_only 1
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    if {![get_property $pin is_register_clock] || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set registers_only 0
    }
  }
  if {$registers_only} {
    lappend drivers [list $inst A [registers_below $net] $buffer_masters]
  }
}
set buffers [llength $drivers]

# Size the gates ahead of the leaves below them, since a gate moves every leaf of its group
set gate_drivers {}
foreach inst [get_cells -hierarchical *u_icg] {
  if {![string match u_regs.* [get_full_name $inst]]} {
    lappend gate_drivers [list $inst CLK [registers_below [get_nets -of_objects [get_pins [get_full_name $inst]/GCLK]]] \
      $gate_masters]
  }
}
set drivers [concat $gate_drivers $drivers]
puts "cts_balance: sizing [llength $gate_drivers] clock gates and $buffers leaf buffers"

# Size each core_clk driver that ends a branch so that its registers stray least from the median arrival, because
# the gates and leaves leave the groups up to about 100 ps apart. Sizes that give a clock slew over 45 ps at SS are
# passed over. The groups whose registers stay more than 15 ps early then get a delay buffer in front of their driver,
# all in one round, and are sized again, for up to four rounds.
set delays 0
set pending $drivers
for {set round 0} {$round < 4 && [llength $pending] > 0} {incr round} {
  set early {}
  set held {}
  set delayed_nets {}
  foreach entry $pending {
    lassign $entry inst input pins masters
    set input_net [get_full_name [get_nets -of_objects [get_pins [get_full_name $inst]/$input]]]
    if {[dict exists $delayed_nets $input_net]} {
      lappend held $entry
      continue
    }
    size_to_target $inst $pins $masters $target
    lassign [group_window $pins] low high slew
    if {$high < $target - 15.0} {
      lappend early $entry
      if {$input eq "CLK"} {
        dict set delayed_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $inst]/GCLK]]] 1
      }
    }
  }
  foreach entry $early {
    lassign $entry inst input pins masters
    add_delay $inst $input
    incr delays
  }
  if {[llength $early] > 0} {
    estimate_parasitics -placement
  }
  set pending [concat $early $held]
}
foreach entry $pending {
  lassign $entry inst input pins masters
  size_to_target $inst $pins $masters $target
}
set arrivals [core_clk_window]
puts [format "cts_balance: %d delay buffers added, core_clk sinks now from %.1f to %.1f ps" $delays \
  [lindex $arrivals 0] [lindex $arrivals end]]
