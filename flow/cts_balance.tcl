# Clock gate and leaf sizing

# The tree builder balances its branches to within about 90 ps here, and most of the spread is in the clock gates,
# whose delay follows the spread of their 32 registers. Each free-running leaf buffer and each core_clk clock gate is
# sized in turn so that the middle of its sinks' arrival window comes closest to the median arrival of all sinks.
proc sink_window {net} {
  set low 1e9
  set high -1e9
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    if {[get_property $pin is_register_clock] || [string match */CLK [get_full_name $pin]]} {
      set arrival [get_property $pin arrival_max_rise]
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
  }
  return [list $low $high]
}

proc size_to_target {inst net masters target} {
  set best ""
  set best_error 1e9
  foreach master $masters {
    replace_cell $inst $master
    lassign [sink_window $net] low high
    set error [expr {abs(($low + $high) / 2.0 - $target)}]
    if {$error < $best_error} {
      set best $master
      set best_error $error
    }
  }
  replace_cell $inst $best
}

proc core_clk_window {} {
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [lsort -real $arrivals]
}

# Aim at the median arrival
set arrivals [core_clk_window]
set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts [format "cts_balance: core_clk sinks from %.1f to %.1f ps, aiming at %.1f ps" \
  [lindex $arrivals 0] [lindex $arrivals end] $target]

# Size leaf buffers that drive registers only
set buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set count 0
foreach inst [get_cells clkbuf_leaf_*core_clk*] {
  set net [get_nets -of_objects [get_pins [get_full_name $inst]/Y]]
  set gated 0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set gated 1
    }
  }
  if {!$gated} {
    size_to_target $inst $net $buffers $target
    incr count
  }
}
puts "cts_balance: $count leaf buffers sized"

# Size the core_clk clock gates
set gates {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL
  ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
set count 0
foreach inst [get_cells -hierarchical *u_icg] {
  if {![string match u_regs.* [get_full_name $inst]]} {
    size_to_target $inst [get_nets -of_objects [get_pins [get_full_name $inst]/GCLK]] $gates $target
    incr count
  }
}
set arrivals [core_clk_window]
puts [format "cts_balance: %d clock gates sized, core_clk sinks now from %.1f to %.1f ps" $count \
  [lindex $arrivals 0] [lindex $arrivals end]]
