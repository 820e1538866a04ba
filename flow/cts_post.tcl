# Clock tree completion and timing repair

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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

# Sort the core_clk sinks by stage.
set stage_sinks {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {![is_gate $pin] && [regexp {^g_stage\\?\[(\d+)\\?\]} [get_full_name $pin] -> stage]} {
    dict lappend stage_sinks $stage $pin
  }
}

# List the nets of the ungated core_clk tree, walking down from the port through buffers and inverters.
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

# Give each tree net the mean arrival at its loads and their locations.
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

# Hang each SRAM clock pin on a nearby tree net whose loads see the clock 10 ps before the mean of the stage's
# registers, so that the SRAM leads its flops by less than the 20 ps that the write paths allow for. The SRAM's own
# wire moves its arrival, so the aim is corrected by what was measured. A net within 30 um is taken if its arrival is
# within 10 ps of the aim, else the reach doubles up to 240 um.
set lead 10.0
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [[$inst findITerm clk] getNet] eq "NULL"} {
    regexp {^g_stage\\?\[(\d+)\\?\]} [$inst getName] -> stage
    set registers [mean_arrival [dict get $stage_sinks $stage]]
    lappend srams [list $inst [get_pins [$inst getName]/clk] $registers]
  }
}

proc pick_net {iterm wanted} {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_error 1e9
  foreach reach {30.0 60.0 120.0 240.0} {
    set limit [ord::microns_to_dbu $reach]
    foreach entry $::clock_tree_nets {
      lassign $entry net arrival points
      set near 0
      foreach point $points {
        lassign $point found px py
        if {abs($px - $x) + abs($py - $y) <= $limit} {
          set near 1
          break
        }
      }
      if {$near && abs($arrival - $wanted) < $best_error} {
        set best $net
        set best_error [expr {abs($arrival - $wanted)}]
      }
    }
    if {$best ne "" && $best_error <= 10.0} {
      break
    }
  }
  if {$best eq ""} {
    utl::error FLW 721 "no core_clk tree net lies within 240 um of [[$iterm getInst] getName]"
  }
  return $best
}

# Give each SRAM a clock buffer of its own, 3 um west of its clock pin, so that the tree net it hangs on can lie
# further away without the SRAM seeing that net's slew.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set aim {}
set buffers {}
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
  dict set aim $inst [expr {$registers - $lead}]
}

# Hang each buffer on the tree net whose loads see the clock closest to the aim less the buffer's own delay, then
# correct the aim by what was measured.
set buffer_delay 20.0
set early -20.0
set late 5.0
set retune [dict keys $buffers]
for {set round 1} {$round <= 6 && [llength $retune] > 0} {incr round} {
  foreach inst $retune {
    set input [[dict get $buffers $inst] findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [sta::sta_to_db_net [pick_net $input [expr {[dict get $aim $inst] - $buffer_delay}]]]
  }
  estimate_parasitics -placement

  # Check each SRAM against the window from 20 ps ahead of its stage's registers to 5 ps behind them.
  set retune {}
  foreach entry $srams {
    lassign $entry inst pin registers
    set arrival [get_property $pin arrival_max_rise]
    set lag [expr {$arrival - $registers}]
    set source [[[dict get $buffers $inst] findITerm A] getNet]
    puts [format "cts_post: round %d %s from %s at %.1f ps, %+.1f ps from its stage's registers" $round \
      [get_full_name $pin] [$source getName] $arrival $lag]
    if {$lag > $late || $lag < $early} {
      lappend retune $inst
      dict set aim $inst [expr {[dict get $aim $inst] - ($lag + $lead)}]
    }
  }
}

# Pair the registers that cross between the clocks, as launch and capture clock pins.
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

# Connect the supplies of the new buffers.
global_connect

# Read the constraints again with the tree built, so that port budgets count from its mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
