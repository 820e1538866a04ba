# Clock tree completion and timing repair

set block [ord::get_db_block]

# Keep the tree builder's double-spacing rule on the core_clk and axi_clk trees only. It also gives one to the root
# of every gated subtree (about 900 nets from the ICG outputs), whose wires then need twice the spacing on M2 to M6
# among the densest pins of the block.
set cleared 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getNonDefaultRule] ne "NULL" && ![string match *core_clk* $name] && ![string match *axi_clk* $name]} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "cts_post: double-spacing rule taken off $cleared gated subtree nets"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Cluster the registers under each clock gate
source $::env(DESIGN_HOME)/flow/cts_leaves.tcl

# Size clock gates and leaf buffers to even out the arrivals
source $::env(DESIGN_HOME)/flow/cts_balance.tcl

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

proc is_gate {pin} {
  return [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]
}

proc pin_location {pin} {
  return [[sta::sta_to_db_pin $pin] getAvgXY]
}

# Put a buffer in front of the given loads of a net, by odb, since the parasitics estimate rejects a second pass
# after insert_buffer (EST-0104).
proc add_buffer {iterms master name x y} {
  set block [ord::get_db_block]
  set input [[lindex $iterms 0] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Sort the core_clk sinks by stage
set stage_sinks {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {![is_gate $pin] && [regexp {^g_stage\\?\[(\d+)\\?\]} [get_full_name $pin] -> stage]} {
    dict lappend stage_sinks $stage $pin
  }
}

# List the ungated core_clk tree nets
set tree_nets {}
set front [list [[$block findBTerm core_clk] getNet]]
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        continue
      }

      # Leave out the nets behind the balancing delay buffers, whose weak drive a long SRAM branch would slow
      if {[string match clock_delay_* [$inst getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
          dict set tree_nets [[$output getNet] getName] [get_nets [[$output getNet] getName]]
        }
      }
    }
  }
  set front $next
}

# Record arrivals and load points
set ::clock_tree_nets {}
dict for {name net} $tree_nets {
  set loads [get_pins -of_objects $net -filter "direction==input"]
  set points {}
  foreach load $loads {
    lappend points [pin_location $load]
  }
  lappend ::clock_tree_nets [list $net [mean_arrival $loads] $points]
}
puts "cts_post: [llength $::clock_tree_nets] core_clk tree nets can take an SRAM"

# Collect the SRAMs with the mean arrival at their stage's registers
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [[$inst findITerm clk] getNet] eq "NULL"} {
    regexp {^g_stage\\?\[(\d+)\\?\]} [$inst getName] -> stage
    set registers [mean_arrival [dict get $stage_sinks $stage]]
    lappend srams [list $inst [get_pins [$inst getName]/clk] $registers]
  }
}

# Find the latest tree net within 30 um of a pin that sees the clock no later than wanted, else within 60 um. Where
# none is early enough, take the earliest net within 60 um and leave the SRAM late, since a far net's long wire
# would make it later still.
proc near_nets {iterm reach} {
  lassign [$iterm getAvgXY] found x y
  set limit [ord::microns_to_dbu $reach]
  set near {}
  foreach entry $::clock_tree_nets {
    foreach point [lindex $entry 2] {
      lassign $point found px py
      if {abs($px - $x) + abs($py - $y) <= $limit} {
        lappend near $entry
        break
      }
    }
  }
  return $near
}

proc pick_net {iterm wanted} {
  foreach reach {30.0 60.0} {
    set best ""
    set best_arrival -1e9
    foreach entry [near_nets $iterm $reach] {
      lassign $entry net arrival points
      if {$arrival <= $wanted && $arrival > $best_arrival} {
        set best $net
        set best_arrival $arrival
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  foreach reach {60.0 240.0 1000.0} {
    set best ""
    set best_arrival 1e9
    foreach entry [near_nets $iterm $reach] {
      lassign $entry net arrival points
      if {$arrival < $best_arrival} {
        set best $net
        set best_arrival $arrival
      }
    }
    if {$best ne ""} {
      utl::warn FLW 721 [format "no tree net near %s sees the clock by %.1f ps, %s taken at %.1f ps" \
        [[$iterm getInst] getName] $wanted [get_full_name $best] $best_arrival]
      return $best
    }
  }
  utl::error FLW 722 "no core_clk tree net for [[$iterm getInst] getName]"
}

# Give each SRAM a clock buffer of its own, 3 um west of its clock pin, hung on a nearby tree net that sees the
# clock before the aim. The aim is the middle of the window from 20 ps ahead of the stage's registers to 5 ps behind
# them, which the write paths allow for.
set early -20.0
set late 5.0
set middle [expr {($early + $late) / 2.0}]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set buffers {}
set wanted {}
foreach entry $srams {
  lassign $entry inst pin registers
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found x y
  set name sram_clock_buffer_[dict size $buffers]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $iterm connect $output
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {$x - 3000}] $y
  $buffer setPlacementStatus PLACED
  dict set buffers $inst $buffer
  dict set wanted $inst [expr {$registers + $middle - 20.0}]
  dict set chains $inst {}
}

# Hang each buffer, through its chain of delay buffers, on the tree net picked for its aim.
proc hang_sram {buffer chain net} {
  set input [$buffer findITerm A]
  if {[llength $chain] > 0} {
    set input [[lindex $chain end] findITerm A]
  }
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
}

# Measure each SRAM after every round. One that is late loses delay buffers, or without any is hung on an earlier
# net, and one that is more than 5 ps ahead of the middle of its window gets delay buffers in front.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set delay_step 15.0
set delays 0
set changed [dict keys $buffers]
for {set round 1} {$round <= 12 && [llength $changed] > 0} {incr round} {
  foreach inst $changed {
    set buffer [dict get $buffers $inst]
    hang_sram $buffer [dict get $chains $inst] \
      [sta::sta_to_db_net [pick_net [$buffer findITerm A] [dict get $wanted $inst]]]
  }
  estimate_parasitics -placement

  set changed {}
  set added 0
  foreach entry $srams {
    lassign $entry inst pin registers
    set lag [expr {[get_property $pin arrival_max_rise] - $registers}]
    set buffer [dict get $buffers $inst]
    if {$lag > $late && [llength [dict get $chains $inst]] > 0} {
      # Take off about one delay buffer for each step behind the middle, from the tree end of the chain
      for {set count [expr {max(1, int(ceil(($lag - $middle) / $delay_step)))}]} \
        {$count > 0 && [llength [dict get $chains $inst]] > 0} {incr count -1} {
        set chain [dict get $chains $inst]
        set last [lindex $chain end]
        set net [[$last findITerm A] getNet]
        set output [[$last findITerm Y] getNet]
        set next [expr {[llength $chain] > 1 ? [[lindex $chain end-1] findITerm A] : [$buffer findITerm A]}]
        $next disconnect
        odb::dbInst_destroy $last
        odb::dbNet_destroy $output
        $next connect $net
        dict set chains $inst [lrange $chain 0 end-1]
      }
      incr added
    } elseif {$lag > $late} {
      dict set wanted $inst [expr {[dict get $wanted $inst] - ($lag - $middle)}]
      lappend changed $inst
    } elseif {$lag < $middle - 5.0} {
      # Add about one delay buffer for each step short of the middle
      for {set count [expr {max(1, int(($middle - $lag) / $delay_step))}]} {$count > 0} {incr count -1} {
        set chain [dict get $chains $inst]
        set input [expr {[llength $chain] > 0 ? [[lindex $chain end] findITerm A] : [$buffer findITerm A]}]
        set delay [odb::dbInst_create $block $delay_master sram_clock_delay_$delays]
        set net [odb::dbNet_create $block sram_clock_delay_${delays}_net]
        $net setSigType CLOCK
        [$delay findITerm A] connect [$input getNet]
        $input disconnect
        $input connect $net
        [$delay findITerm Y] connect $net
        $delay setLocation {*}[$buffer getLocation]
        $delay setPlacementStatus PLACED
        dict lappend chains $inst $delay
        incr delays
        incr added
      }
    }
  }
  if {$added > 0 && [llength $changed] == 0} {
    estimate_parasitics -placement
    set changed {}
    foreach entry $srams {
      lassign $entry inst pin registers
      set lag [expr {[get_property $pin arrival_max_rise] - $registers}]
      if {$lag > $late || $lag < $middle - 5.0} {
        lappend changed $inst
      }
    }
  }
}

# Size the clock buffer of each SRAM that is still outside its window, toward the middle
foreach entry $srams {
  lassign $entry inst pin registers
  set lag [expr {[get_property $pin arrival_max_rise] - $registers}]
  if {$lag <= $late && $lag >= $early} {
    continue
  }
  set buffer [get_cells [[dict get $buffers $inst] getName]]
  set best ""
  set best_error 1e9
  foreach master {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
    BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} {
    replace_cell $buffer $master
    set error [expr {abs([get_property $pin arrival_max_rise] - $registers - $middle)}]
    if {$error < $best_error} {
      set best $master
      set best_error $error
    }
  }
  replace_cell $buffer $best
}

# Report each SRAM against its window
set outside 0
foreach entry $srams {
  lassign $entry inst pin registers
  set arrival [get_property $pin arrival_max_rise]
  set lag [expr {$arrival - $registers}]
  if {$lag > $late || $lag < $early} {
    incr outside
  }
  puts [format "cts_post: %s at %.1f ps, %+.1f ps from its stage's registers" [get_full_name $pin] $arrival $lag]
}
set delays 0
dict for {inst chain} $chains {
  incr delays [llength $chain]
}
puts "cts_post: $delays SRAM clock delay buffers, $outside SRAMs outside the window"

# Pair the crossing registers
proc clock_pin {pin} {
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  return ""
}

set core_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  dict set core_pins [get_full_name $pin] 1
}
set ::clock_crossings {}
foreach pin [all_registers -clock axi_clk -data_pins] {
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    if {[dict exists $core_pins [get_full_name $start]]} {
      lappend ::clock_crossings [list $start [clock_pin $pin]]
    }
  }
}
foreach pin [all_registers -clock axi_clk -output_pins] {
  foreach end [get_fanout -from $pin -endpoints_only -flat] {
    set capture [clock_pin $end]
    if {$capture ne "" && [dict exists $core_pins [get_full_name $capture]]} {
      lappend ::clock_crossings [list $capture [clock_pin $pin]]
    }
  }
}

# Return the delay to add to axi_clk that centres its lag behind core_clk over the crossing pairs.
proc axi_shortfall {} {
  set lags {}
  foreach pair $::clock_crossings {
    lassign $pair core axi
    lappend lags [expr {[get_property $axi arrival_max_rise] - [get_property $core arrival_max_rise]}]
  }
  set lags [lsort -real $lags]
  return [expr {-([lindex $lags 0] + [lindex $lags end]) / 2.0}]
}

# Delay the whole axi_clk tree by buffers at its root until the crossing pairs are centred. Each buffer is
# measured, so the chain stops within half a buffer of the centre.
set root_buffer BUFx2_ASAP7_75t_R
set port_net [[$block findBTerm axi_clk] getNet]
set shortfall [axi_shortfall]
puts [format "cts_post: %d crossing pairs, axi_clk %.1f ps short of centre" [llength $::clock_crossings] $shortfall]
set step 1e9
set added 0
while {$shortfall > $step / 2.0 || ($added == 0 && $shortfall > 5.0)} {
  set pin_box [[lindex [$port_net getBTerms] 0] getBBox]
  add_buffer [$port_net getITerms] $root_buffer axi_clk_delay_$added [$pin_box xMin] [expr {[$pin_box yMax] + 2000}]
  incr added
  estimate_parasitics -placement
  set before $shortfall
  set shortfall [axi_shortfall]
  set step [expr {$before - $shortfall}]
  if {$step < 1.0 || $added >= 30} {
    break
  }
}
puts [format "cts_post: %d delay buffers on axi_clk, %.1f ps from centre" $added $shortfall]

# Connect new buffer supplies
global_connect

# Read the constraints again with the tree built, so that port budgets count from its mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Restitch scan chains and count hold endpoints
source $::env(DESIGN_HOME)/flow/hold_classes.tcl
hold_classes placement_order
source $::env(DESIGN_HOME)/flow/scan_restitch.tcl
estimate_parasitics -placement
hold_classes driver_order
if {[info exists ::env(CTS_STOP_BEFORE_REPAIR)] && $::env(CTS_STOP_BEFORE_REPAIR)} {
  orfs_write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb
  puts "cts_post: stopped before repair"
  exit
}

# Hold each input port net as it is, so that every later repair leaves the port on its buffer from the placement step.
# Hold repair would otherwise put delay cells between the port and its buffer, and the ECO would have to buffer the
# port again on the routed database, where the new net has no extracted parasitics.
set port_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] ne "CLOCK"} {
    $net setDoNotTouch 1
    incr port_nets
  }
}
puts "cts_post: $port_nets input port nets held through repair"

# Repair setup at both corners
repair_timing_helper -setup

# Repair hold with the HB delay cells allowed. The SRAM inputs need about 55 ps of hold at every corner, which takes
# one delay cell where it takes two or three buffers. The delay cells are barred again afterwards, since they are too
# weak for any other repair.
set delay_cells [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Size the gates once more on the legal placement, which moves the latest sinks by about 10 ps, and legalize the
# resized gates. Global routing repairs hold again after this.
source $::env(DESIGN_HOME)/flow/cts_balance.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
