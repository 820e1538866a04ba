# Clock tree picture

# Stop with a failing status. Under the GUI the exit command drops the status, so the process ends itself with
# SIGTERM (status 143) instead.
proc tree_abort {message} {
  puts "tree_picture: $message"
  puts "tree_picture: FAIL"
  flush stdout
  if {[info commands gui::enabled] ne "" && [gui::enabled]} {
    exec kill -TERM [pid]
  }
  exit 1
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# The next three procedures are those of scripts/power_split.tcl, so that both scripts find the same tree.

# The kind of a cell: an SRAM, a clock gate, a register, a buffer or inverter (one input, one output), or other
proc cell_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return sram
  }
  if {[string match ICG* [$master getName]]} {
    return gate
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type ni {SIGNAL CLOCK}} {
      continue
    }
    if {$type eq "CLOCK"} {
      return register
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  if {$inputs == 1 && $outputs == 1} {
    return buffer
  }
  return other
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The body runs under catch, since an error left to the GUI would keep it open
if {[catch {

foreach var {TREE_ODB PICTURE} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    tree_abort "$var is not set"
  }
}
set odb_path $::env(TREE_ODB)
set clock_port [expr {[info exists ::env(TREE_CLOCK)] && $::env(TREE_CLOCK) ne "" ? $::env(TREE_CLOCK) : "core_clk"}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] && $::env(PICTURE_WIDTH) ne "" ? $::env(PICTURE_WIDTH) : 2400}]
if {![file isfile $odb_path]} {
  tree_abort "database $odb_path does not exist"
}
read_db $odb_path
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  tree_abort "$odb_path holds no instances"
}

# Walk the tree from the port through buffers, inverters and the clock inputs of the gates, as power_split.tcl does
set bterm [$block findBTerm $clock_port]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
  tree_abort "clock port $clock_port not found in $odb_path"
}
array set place {}
set walk_other {}
set front [list [list [$bterm getNet] 0]]
while {[llength $front] > 0} {
  set next {}
  foreach item $front {
    lassign $item net level
    foreach iterm [load_iterms $net] {
      set inst [$iterm getInst]
      set name [$inst getName]
      set kind [cell_kind $inst]
      set pin [[$iterm getMTerm] getName]
      if {[info exists place($name)]} {
        tree_abort "[plain $name] is reached twice in the clock tree"
      }
      set below [expr {$level + 1}]
      switch $kind {
        buffer - gate {
          if {$kind eq "gate" && $pin ne "CLK"} {
            lappend walk_other "[plain $name]/$pin"
            continue
          }
          set out [output_iterm $inst]
          set out_net [expr {$out eq "" ? "NULL" : [$out getNet]}]
          set fanout [expr {$out_net eq "NULL" ? 0 : [llength [load_iterms $out_net]]}]
          set place($name) [list $kind $below $fanout]
          if {$out_net ne "NULL"} {
            lappend next [list $out_net $below]
          }
        }
        register - sram {
          set place($name) [list sink $below 0]
        }
        default {
          lappend walk_other "[plain $name]/$pin"
        }
      }
    }
  }
  set front $next
}
if {[llength $walk_other] > 0} {
  puts "tree_picture: [llength $walk_other] clock loads that are neither buffers, gates nor sinks:\
    [lrange $walk_other 0 9]"
}

# The tree cells by level, and per level the buffers, inverters, gates and balancing loads (buffers and inverters
# whose output drives nothing)
array set cells {}
array set count {}
set max_level 0
set sinks 0
foreach name [array names place] {
  lassign $place($name) kind level fanout
  if {$kind eq "sink"} {
    incr sinks
    continue
  }
  if {$kind eq "gate"} {
    set type gate
  } elseif {[string match -nocase *INV* [[[$block findInst $name] getMaster] getName]]} {
    set type inverter
  } else {
    set type buffer
  }
  lappend cells($level) $name
  incr count($level,$type)
  if {$kind ne "gate" && $fanout == 0} {
    incr count($level,load)
  }
  set max_level [expr {max($max_level, $level)}]
}
if {$max_level == 0} {
  tree_abort "the $clock_port tree in $odb_path holds no buffer, inverter or clock gate"
}

# The viewer's highlight groups 0 to 7 and their colours (Qt's names and values)
set group_colour {
  0 {green #00ff00} 1 {yellow #ffff00} 2 {cyan #00ffff} 3 {magenta #ff00ff} 4 {red #ff0000}
  5 {{dark green} #008000} 6 {{dark magenta} #800080} 7 {blue #0000ff}
}
# Levels to groups: the eight slots are levels 1 to 7 and level 8 with every deeper level. The bright colours that
# stand apart best go to the levels with the most cells in release 1.0 (red, yellow, cyan and blue for levels 5, 6, 7
# and 8 on), the others to the levels near the root, which have few cells and carry their level number as well.
set slot_group {0 3 5 6 4 1 2 7}
set slots [llength $slot_group]
proc level_slot {level} {
  return [expr {min($level, $::slots) - 1}]
}
proc slot_colour {slot} {
  return [dict get $::group_colour [lindex $::slot_group $slot]]
}
# The colour as the viewer draws it over black: half strength
proc drawn_rgb {hex} {
  scan $hex "#%2x%2x%2x" r g b
  return [format "#%02x%02x%02x" [expr {($r + 1) / 2}] [expr {($g + 1) / 2}] [expr {($b + 1) / 2}]]
}

set total 0
foreach level [lsort -integer [array names cells]] {
  set group [lindex $slot_group [level_slot $level]]
  foreach name $cells($level) {
    gui::highlight_inst $name $group
  }
  incr total [llength $cells($level)]
}

# The legend, on stdout
set die [$block getDieArea]
set die_um [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
lassign $die_um die_x0 die_y0 die_x1 die_y1
set port_box [$bterm getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
puts "legend: $clock_port clock tree of $odb_path"
puts "legend: $total buffers, inverters and clock gates in $max_level levels below the port $clock_port\
  (at [format {%.2f, %.2f} $port_x $port_y] um); level 1 is the first cell below the port"
puts "legend: $sinks sinks (registers and SRAMs) end the tree and are not coloured"
if {$max_level > $slots} {
  puts "legend: the viewer has $slots highlight colours, so levels $slots to $max_level share the last one,\
    [lindex [slot_colour [expr {$slots - 1}]] 0]"
}
puts "legend: colours as in the picture after make picture-tree (the raw _full.png has them at half strength)"
puts [format "legend: %-6s %-22s %6s  %s" level colour cells "buffers, inverters, gates; balancing loads"]
set picture_lines {}
for {set slot 0} {$slot < $slots} {incr slot} {
  set first [expr {$slot + 1}]
  set last [expr {$slot == $slots - 1 ? $max_level : $first}]
  if {$first > $max_level} {
    break
  }
  set n 0
  array set sum {buffer 0 inverter 0 gate 0 load 0}
  for {set level $first} {$level <= $last} {incr level} {
    foreach type {buffer inverter gate load} {
      if {[info exists count($level,$type)]} {
        incr sum($type) $count($level,$type)
      }
    }
    if {[info exists cells($level)]} {
      incr n [llength $cells($level)]
    }
  }
  lassign [slot_colour $slot] name hex
  set label [expr {$first == $last ? $first : "$first-$last"}]
  puts [format "legend: %-6s %-22s %6d  %d, %d, %d; %d" $label "$name $hex" $n \
    $sum(buffer) $sum(inverter) $sum(gate) $sum(load)]
  lappend picture_lines [list $slot [format "level %s: %d %s, %s" $label $n [expr {$n == 1 ? "cell" : "cells"}] $name]]
}
puts [format "legend: %-6s %-22s %6d" total "" $total]

# Labels: the port, the level of each cell on levels with at most 20 cells (a cell is a few pixels wide in the
# picture), and the legend in a margin east of the die
set die_w [expr {$die_x1 - $die_x0}]
set die_h [expr {$die_y1 - $die_y0}]
gui::add_label $port_x [expr {$port_y + 0.02 * $die_h}] $clock_port "bottom left" white 12
foreach level [lsort -integer [array names cells]] {
  if {[llength $cells($level)] > 20} {
    continue
  }
  foreach name $cells($level) {
    set box [[$block findInst $name] getBBox]
    gui::add_label [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] $level "bottom left" white 11
  }
}
set margin [expr {0.30 * $die_w}]
set x [expr {$die_x1 + 0.04 * $die_w}]
set y [expr {$die_y1 - 0.03 * $die_h}]
set step [expr {0.05 * $die_h}]
gui::add_label $x $y "$clock_port clock tree by level" "left center" white 14
set heading [list "[file tail [file dirname $odb_path]]/[file tail $odb_path]" \
  "level 1: first cell below the port" "(buffers, inverters and clock gates)"]
foreach text $heading {
  set y [expr {$y - 0.8 * $step}]
  gui::add_label $x $y $text "left center" white 11
}
set y [expr {$y - 0.4 * $step}]
foreach line $picture_lines {
  lassign $line slot text
  set y [expr {$y - $step}]
  gui::add_label $x $y "\u2588\u2588\u2588" "left center" [drawn_rgb [lindex [slot_colour $slot] 1]] 14
  gui::add_label [expr {$x + 0.035 * $die_w}] $y $text "left center" white 13
}
set notes {}
if {$max_level > $slots} {
  lappend notes "levels $slots to $max_level share [lindex [slot_colour [expr {$slots - 1}]] 0]" \
    "(the viewer has $slots highlight colours)"
}
lappend notes "numbers: the level of each cell" "on levels with at most 20 cells" \
  "registers and SRAMs: not coloured" "grey: die, core and SRAM outlines"
set y [expr {$y - 0.4 * $step}]
foreach text $notes {
  set y [expr {$y - 0.8 * $step}]
  gui::add_label $x $y $text "left center" white 11
}

# Show only the die and core outlines, the SRAM outlines, the highlighted tree cells and the labels
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Labels" visible true

# Give the area explicitly, since an offscreen viewer has no size to fit to: the die with a small border, and the
# legend margin.
set border [expr {0.01 * $die_w}]
save_image -area [list [expr {$die_x0 - $border}] [expr {$die_y0 - $border}] [expr {$die_x1 + $margin}] \
  [expr {$die_y1 + $border}]] -width $width $::env(PICTURE)
if {![file isfile $::env(PICTURE)]} {
  tree_abort "no picture written to $::env(PICTURE)"
}
puts "tree_picture: wrote $::env(PICTURE)"

} message]} {
  tree_abort "error: $message"
}
exit
