# Hand-off views

# Check the written views

# The planned edge of every signal port (the specification, section Pins): south on M5, west and east on M4.
proc planned_edge {port} {
  switch -glob -- $port {
    s_axis_* { return west }
    m_axis_* { return east }
    default { return south }
  }
}

proc planned_layer {edge} {
  return [expr {$edge in {south north} ? "M5" : "M4"}]
}

# The clock of every port's arcs in the functional mode: "clock" for a clock pin, "" for a port without arcs
# (scan_en is held at 0 by case analysis in that mode). A chain end's arcs are against the clock of its first or last
# flop, which is core_clk or axi_clk.
proc port_clock {port} {
  switch -glob -- $port {
    core_clk - axi_clk { return clock }
    scan_en { return "" }
    scan_in* - scan_out* { return {core_clk axi_clk} }
    s_axil_* - axi_rst_n { return axi_clk }
    default { return core_clk }
  }
}

# List the ports that the register map leaves unused, which are tied or read by nothing and have no arcs. They are
# the ones listed under [[allow]] (unread_input, constant_output) in the sign-off configuration.
proc unused_ports {} {
  set config [file join [file dirname [file normalize [info script]]] .. signoff wse_engine.toml]
  set names {}
  set what ""
  foreach line [split [read_text $config] "\n"] {
    if {[regexp {^what\s*=\s*"([^"]*)"} $line -> value]} {
      set what $value
    } elseif {[regexp {^names\s*=\s*\[(.*)\]} $line -> list] && $what in {unread_input constant_output}} {
      foreach {- name} [regexp -all -inline {"([^"]*)"} $list] {
        lappend names $name
      }
    } elseif {[regexp {^\[} $line]} {
      set what ""
    }
  }
  return $names
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# The LEF abstract: outline, each signal pin on its planned edge and layer, VDD and VSS on M8 and M9 only, and
# obstructions on M1 to M7 (with the cuts between them) only, covering every layer from M1 to M7.
proc check_lef {path ports} {
  set errors {}
  set width ""
  set height ""
  set pin ""
  set use ""
  set in_obs 0
  set layer ""
  array set pin_layers {}
  array set pin_use {}
  array set pin_rects {}
  set obs_layers {}
  array set obs_rects {}
  foreach line [split [read_text $path] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    set first [lindex $words 0]
    if {$first eq "SIZE"} {
      set width [lindex $words 1]
      set height [lindex $words 3]
    } elseif {$first eq "PIN"} {
      set pin [lindex $words 1]
      set pin_layers($pin) {}
      set pin_rects($pin) {}
      set pin_use($pin) SIGNAL
    } elseif {$first eq "END" && $pin ne "" && [lindex $words 1] eq $pin} {
      set pin ""
    } elseif {$first eq "OBS"} {
      set in_obs 1
    } elseif {$first eq "END" && $in_obs && [llength $words] == 1} {
      set in_obs 0
    } elseif {$first eq "USE" && $pin ne ""} {
      set pin_use($pin) [string trimright [lindex $words 1] ";"]
    } elseif {$first eq "LAYER"} {
      set layer [lindex $words 1]
      if {$pin ne "" && $layer ni $pin_layers($pin)} {
        lappend pin_layers($pin) $layer
      }
      if {$in_obs && $layer ni $obs_layers} {
        lappend obs_layers $layer
      }
    } elseif {$first in {RECT POLYGON} && $pin ne ""} {
      lappend pin_rects($pin) [list $layer {*}[lrange $words 1 4]]
    } elseif {$first eq "RECT" && $in_obs} {
      lappend obs_rects($layer) [lrange $words 1 4]
    }
  }
  if {$width eq ""} {
    return [list "no SIZE in $path"]
  }

  foreach supply {VDD VSS} {
    if {![info exists pin_layers($supply)]} {
      lappend errors "no $supply pin"
    } elseif {[lsort $pin_layers($supply)] ne {M8 M9}} {
      lappend errors "$supply pin on [lsort $pin_layers($supply)], expected M8 and M9 only"
    }
  }
  foreach expected $ports {
    if {![info exists pin_layers($expected)]} {
      lappend errors "signal port $expected has no pin"
    }
  }
  foreach pin [lsort [array names pin_layers]] {
    if {$pin in {VDD VSS}} {
      continue
    }
    if {$pin_use($pin) in {POWER GROUND}} {
      lappend errors "supply pin $pin besides VDD and VSS"
      continue
    }
    set edge [planned_edge $pin]
    set want [planned_layer $edge]
    if {[llength $pin_rects($pin)] == 0} {
      lappend errors "$pin has no shape"
    }
    foreach rect $pin_rects($pin) {
      lassign $rect layer x0 y0 x1 y1
      if {$layer ne $want} {
        lappend errors "$pin on $layer, planned on $want"
      }
      set touches [switch $edge {
        south { expr {abs($y0) < 0.0005} }
        west { expr {abs($x0) < 0.0005} }
        east { expr {abs($x1 - $width) < 0.0005} }
        north { expr {abs($y1 - $height) < 0.0005} }
      }]
      if {!$touches} {
        lappend errors "$pin at ($x0 $y0 $x1 $y1) is not on the $edge edge"
      }
    }
  }
  set allowed {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7}
  foreach layer $obs_layers {
    if {$layer ni $allowed} {
      lappend errors "obstruction on $layer, expected only M1 to M7"
    }
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set whole 0
    if {[info exists obs_rects($layer)]} {
      foreach rect $obs_rects($layer) {
        lassign $rect x0 y0 x1 y1
        if {$x0 <= 0.0005 && $y0 <= 0.0005 && $x1 >= $width - 0.0005 && $y1 >= $height - 0.0005} {
          set whole 1
        }
      }
    }
    if {!$whole} {
      lappend errors "no obstruction over the whole outline on $layer"
    }
  }
  return $errors
}

# Liberty view: a setup and a hold arc against its clock on every input, a clock-to-output arc on every output, and
# the insertion (min and max clock tree path) on each clock pin. Bus bits are read from the pin groups of each bus.
proc check_lib {path ports directions} {
  set errors {}
  set text [read_text $path]
  # Collect, for each pin group, the timing groups' related pin and type.
  array set arcs {}
  array set pin_direction {}
  set stack {}
  set pin ""
  set timing ""
  set related ""
  set type ""
  foreach line [split $text "\n"] {
    set trimmed [string trim $line]
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $trimmed -> group name]} {
      lappend stack $group
      if {$group eq "pin"} {
        set pin $name
        if {![info exists arcs($pin)]} {
          set arcs($pin) {}
        }
      } elseif {$group eq "timing"} {
        set related ""
        set type ""
      }
      continue
    }
    if {[regexp {^direction\s*:\s*(\w+)\s*;} $trimmed -> value] && [lindex $stack end] eq "pin"} {
      set pin_direction($pin) $value
    }
    if {[regexp {^related_pin\s*:\s*"?([^";]*)"?\s*;} $trimmed -> value]} {
      set related $value
    } elseif {[regexp {^timing_type\s*:\s*"?([^";]*)"?\s*;} $trimmed -> value]} {
      set type $value
    }
    set closes [regexp -all {\}} $trimmed]
    for {set c 0} {$c < $closes} {incr c} {
      set group [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {$group eq "timing" && $pin ne ""} {
        lappend arcs($pin) [list $related $type]
      } elseif {$group eq "pin"} {
        set pin ""
      }
    }
  }
  if {[array size arcs] == 0} {
    return [list "no pin groups in $path"]
  }
  # Checked alone, the view is held to its own pins.
  if {[llength $ports] == 0} {
    foreach port [lsort [array names arcs]] {
      if {$port in {VDD VSS}} {
        continue
      }
      lappend ports $port
      lappend directions $pin_direction($port)
    }
  }
  set unused [unused_ports]
  foreach port $ports direction $directions {
    set bus [regsub {\[\d+\]$} $port ""]
    if {$port in $unused || $bus in $unused} {
      continue
    }
    if {![info exists arcs($port)]} {
      lappend errors "$port has no pin group"
      continue
    }
    set clock [port_clock $port]
    set have $arcs($port)
    if {$clock eq "clock"} {
      set need {{"" min_clock_tree_path} {"" max_clock_tree_path}}
    } elseif {$clock eq ""} {
      continue
    } elseif {$direction eq "input"} {
      set need [list [list $clock setup_rising] [list $clock hold_rising]]
    } else {
      set need [list [list $clock rising_edge]]
    }
    foreach arc $need {
      lassign $arc want_related want_type
      set found 0
      foreach entry $have {
        lassign $entry got_related got_type
        if {$got_type eq $want_type && ($want_related eq "" || $got_related in $want_related)} {
          set found 1
        }
      }
      if {!$found} {
        lappend errors "$port has no $want_type arc[expr {$want_related eq {} ? {} : " against [join $want_related { or }]"}]"
      }
    }
  }
  return $errors
}

# Hand-off SDC: nothing sourced, no proc of the sign-off machine, and every port delay a number. With a port list,
# every port with a clock (port_clock) must have a delay in it.
proc check_sdc {path ports} {
  set errors {}
  set delayed {}
  set number 0
  foreach line [split [read_text $path] "\n"] {
    incr number
    set trimmed [string trim $line]
    if {[string match "#*" $trimmed]} {
      continue
    }
    # Object names stand in braces and may hold $ and brackets, so the braces are taken out before the words are
    # read.
    regsub -all {\{[^\}]*\}} $trimmed NAME bare
    if {[regexp {(^|[\s\[;])source(\s|$)} $bare]} {
      lappend errors "line $number sources a file: $trimmed"
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::|\$} $bare]} {
      lappend errors "line $number needs the sign-off procs or a variable: $trimmed"
    }
    if {![regexp {^set_(input|output)_delay\s} $bare]} {
      continue
    }
    set ports_here {}
    foreach {- braced plain} [regexp -all -inline {\[get_ports\s+(?:\{([^\}]*)\}|([^\]\s]+))\]} $trimmed] {
      lappend ports_here {*}$braced {*}$plain
    }
    regsub -all {\[[^\]]*\]} $bare OBJECT bare
    set words [lrange [regexp -all -inline {\S+} $bare] 1 end]
    set values {}
    for {set i 0} {$i < [llength $words]} {incr i} {
      set word [lindex $words $i]
      if {$word in {-clock -reference_pin}} {
        incr i
      } elseif {[string match -* $word]} {
      } elseif {$word ne "OBJECT"} {
        lappend values $word
      }
    }
    if {[llength $values] != 1 || ![string is double -strict [lindex $values 0]]} {
      lappend errors "line $number has no single number as its delay: $trimmed"
    }
    lappend delayed {*}$ports_here
  }
  foreach port $ports {
    if {[port_clock $port] ni {clock ""} && $port ni $delayed} {
      lappend errors "$port has no delay"
    }
  }
  return $errors
}

# Report the errors of a check, and rename a rejected view so that no later step takes it.
proc judge {kind path errors} {
  if {[llength $errors] == 0} {
    puts "views: PASS $kind $path"
    return
  }
  foreach error [lrange $errors 0 29] {
    puts "views: FAIL $kind: $error"
  }
  if {[llength $errors] > 30} {
    puts "views: FAIL $kind: [expr {[llength $errors] - 30}] more"
  }
  if {![info exists ::env(VIEWS_CHECK)]} {
    file rename -force $path $path.rejected
    puts "views: FAIL $kind, renamed to $path.rejected"
  }
  exit 1
}

if {[info exists ::env(VIEWS_CHECK)]} {
  lassign [split $::env(VIEWS_CHECK) :] kind path
  switch $kind {
    lef { judge lef $path [check_lef $path {}] }
    lib { judge liberty $path [check_lib $path {} {}] }
    sdc { judge sdc $path [check_sdc $path {}] }
    default { puts "views: VIEWS_CHECK must be lef:FILE, lib:FILE or sdc:FILE"; exit 2 }
  }
  exit 0
}

# Write the views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set part $::env(VIEWS_PART)
set views $::env(VIEWS_DIR)
set odb $::env(VIEWS_ODB)
set spef [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : ""}]
set work $::env(OBJECTS_DIR)/views
file mkdir $work
puts "views: writing the $part views of $odb into $views"
read_db $odb

set ports {}
set directions {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getBTerms]] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
    lappend directions [string tolower [$bterm getIoType]]
  }
}

# Time the layout with its extracted parasitics, each corner annotated (several corners need one read each), and
# the tree built. A trial on a placed database estimates them instead.
proc load_parasitics {spef} {
  if {$spef eq ""} {
    puts "views: TRIAL: no SPEF, parasitics estimated from the placement; these views are not for hand-off"
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
    return
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
set ::clock_tree_built 1

if {$part in {slow fast}} {
  # Copy the functional constraints without set_driving_cell, which write_timing_model would count into every arc.
  set corner $part
  set sdc_in $::env(DESIGN_HOME)/constraints/wse_engine.func.sdc
  set sdc_model $work/wse_engine.func.model_$corner.sdc
  set target [open $sdc_model w]
  puts $target "# Written by flow/views.tcl from constraints/wse_engine.func.sdc, without set_driving_cell"
  foreach line [split [read_text $sdc_in] "\n"] {
    if {![string match "set_driving_cell *" $line]} {
      puts $target $line
    }
  }
  close $target

  load_parasitics $spef
  read_sdc $sdc_model
  # A set_load after the parasitics is timed wrongly until they are read again.
  load_parasitics $spef

  # Write the Liberty view, counting no source latency.
  set_clock_latency -source 0 [all_clocks]
  set lib $views/wse_engine_$corner.lib
  write_timing_model -library_name wse_engine_$corner -cell_name wse_engine $lib
  puts "views: wrote $lib"
  judge liberty $lib [check_lib $lib $ports $directions]

  if {$corner eq "slow"} {
    # LEF abstract. write_abstract_lef gives the VDD and VSS pins on M8 and M9 already, but with
    # -bloat_occupied_layers it also gives obstructions on M8 and M9 over the whole block, which would cover those
    # pins, and on the threshold-voltage implant layers (LVTN to SLVTP), and its obstruction rectangle stops at the
    # highest object (about 2 um below the north edge) instead of the outline. The top level connects to the
    # supplies on M8 and M9 and routes nothing over the block below M8, so the text is corrected here:
    #   - the VDD and VSS pins keep only their M8 and M9 shapes (as a guard, since nothing else is expected there),
    #   - the obstructions keep M1 to M7 (and the cuts V1 to V6, if any), each as one rectangle over the whole
    #     outline, and drop every other layer.
    set raw $work/wse_engine.abstract.lef
    write_abstract_lef -bloat_occupied_layers $raw
    set lef $views/wse_engine.lef
    set kept_supply {M8 M9}
    set kept_obs {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7}
    set die [[ord::get_db_block] getDieArea]
    set corners {}
    foreach dbu [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
      lappend corners [string trimright [string trimright [format %.4f [ord::dbu_to_microns $dbu]] 0] .]
    }
    set outline "RECT  [join $corners { }] ;"
    set out [open $lef w]
    set section ""
    set keep 1
    set port_lines {}
    foreach line [split [string trimright [read_text $raw] "\n"] "\n"] {
      set words [regexp -all -inline {\S+} $line]
      set first [lindex $words 0]
      if {$first eq "PIN" && [lindex $words 1] in {VDD VSS}} {
        set section supply
      } elseif {$first eq "OBS"} {
        set section obs
        set keep 1
        puts $out $line
        continue
      } elseif {$section eq "supply" && $first eq "END" && [lindex $words 1] in {VDD VSS}} {
        set section ""
      } elseif {$section eq "obs" && $first eq "END" && [llength $words] == 1} {
        set section ""
        set keep 1
      }
      if {$section eq "supply" && $first eq "PORT"} {
        # Hold a port back until its layers are known, and drop it if none is kept.
        set port_lines [list $line]
        set keep 1
        set section supply_port
        continue
      }
      if {$section eq "supply_port"} {
        if {$first eq "END"} {
          if {[llength $port_lines] > 1} {
            foreach held $port_lines {
              puts $out $held
            }
            puts $out $line
          }
          set section supply
          continue
        }
        if {$first eq "LAYER"} {
          set keep [expr {[lindex $words 1] in $kept_supply}]
        }
        if {$keep} {
          lappend port_lines $line
        }
        continue
      }
      if {$section eq "obs"} {
        if {$first eq "LAYER"} {
          set keep [expr {[lindex $words 1] in $kept_obs}]
          if {$keep} {
            puts $out $line
            puts $out "     $outline"
          }
        }
        continue
      }
      puts $out $line
    }
    close $out
    puts "views: wrote $lef"

    # Every M8 and M9 strap of each supply in the database must lie within a pin shape of that supply.
    set lef_errors [check_lef $lef $ports]
    set pin_rects {}
    set pin ""
    set layer ""
    foreach line [split [read_text $lef] "\n"] {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        PIN { set pin [lindex $words 1] }
        LAYER { set layer [lindex $words 1] }
        RECT {
          if {$pin in {VDD VSS}} {
            lappend pin_rects [list $pin $layer {*}[lrange $words 1 4]]
          }
        }
        END { if {[lindex $words 1] eq $pin} { set pin "" } }
      }
    }
    set straps 0
    foreach net {VDD VSS} {
      foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ni $kept_supply} {
            continue
          }
          incr straps
          set name [[$box getTechLayer] getName]
          set x0 [ord::dbu_to_microns [$box xMin]]
          set y0 [ord::dbu_to_microns [$box yMin]]
          set x1 [ord::dbu_to_microns [$box xMax]]
          set y1 [ord::dbu_to_microns [$box yMax]]
          set covered 0
          foreach rect $pin_rects {
            lassign $rect rect_net rect_layer rx0 ry0 rx1 ry1
            if {$rect_net eq $net && $rect_layer eq $name && $rx0 <= $x0 + 0.0005 && $ry0 <= $y0 + 0.0005 &&
                $rx1 >= $x1 - 0.0005 && $ry1 >= $y1 - 0.0005} {
              set covered 1
              break
            }
          }
          if {!$covered} {
            lappend lef_errors "$net strap on $name at ($x0 $y0 $x1 $y1) is in no pin shape"
          }
        }
      }
    }
    puts "views: $straps M8 and M9 supply straps in the database, [llength $pin_rects] supply pin shapes in the LEF"
    judge lef $lef $lef_errors

    # Write the netlist without physical-only cells
    set netlist $views/wse_engine.v
    write_verilog -remove_cells [find_physical_only_masters] $netlist
    puts "views: wrote $netlist"
  }
} elseif {$part in {func shift}} {
  # Hand-off SDC of one mode, written from the constraints as they were read on this layout. The committed SDC
  # sources the sign-off machine's sdc.tcl and takes each port budget from the mean clock arrival at the registers,
  # a register's clock pin found by a proc. write_sdc gives the same constraints with every delay as a number and
  # that pin as -reference_pin, so the file stands alone (with the hand-off netlist) and holds no `source`. Both
  # corners are loaded, so the pin is the register nearest the mean arrival at both, as sign-off chooses it.
  load_parasitics $spef
  read_sdc $::env(DESIGN_HOME)/constraints/wse_engine.$part.sdc
  set raw $work/wse_engine.$part.raw.sdc
  write_sdc -no_timestamp $raw
  set sdc $views/wse_engine.$part.sdc
  set out [open $sdc w]
  puts $out "# wse_engine, $part mode: hand-off SDC written by flow/views.tcl from constraints/wse_engine.$part.sdc"
  puts $out "# on [file tail $odb] with the clock trees built. Each port delay counts from the clock at the register"
  puts $out "# named by -reference_pin, the one nearest the mean clock arrival at SS and FF."
  puts -nonewline $out [read_text $raw]
  close $out
  puts "views: wrote $sdc"
  judge sdc $sdc [check_sdc $sdc $ports]
} else {
  puts "views: unknown VIEWS_PART $part"
  exit 1
}
