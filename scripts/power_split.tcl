# Power split, database part

# Levels count from the clock port: level 1 is the first cell below it, and every buffer, inverter and clock gate
# adds one.

proc split_abort {message} {
  puts "power_split: $message"
  puts "power_split: FAIL"
  exit 1
}

foreach var {POWER_ODB POWER_TABLE POWER_OUT} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    split_abort "$var is not set"
  }
}
set clock_ports [expr {[info exists ::env(POWER_CLOCKS)] ? $::env(POWER_CLOCKS) : "core_clk axi_clk"}]
set odb_path $::env(POWER_ODB)
set table_path $::env(POWER_TABLE)
set here [file dirname [file normalize $table_path]]
set out_dir $::env(POWER_OUT)
foreach path [list $odb_path $table_path $here/power.tcl $here/ports.sdc] {
  if {![file isfile $path]} {
    split_abort "input $path does not exist"
  }
}
file mkdir $out_dir

# Take the inputs of the table from the script that computed it
set f [open $here/power.tcl]
set power_script [read $f]
close $f
if {![regexp -line {^set ::so::libs \[list (.*)\]$} $power_script -> libs]
    || ![regexp -line {^set ::so::spef "(.*)"$} $power_script -> spef]
    || ![regexp -line {^set ::so::annotate "(.*)"$} $power_script -> annotate]} {
  split_abort "$here/power.tcl does not name its Liberty files, SPEF and activity file"
}
regexp -line {^set ::so::odb "(.*)"$} $power_script -> table_odb
foreach path [concat $libs [list $annotate] [expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file isfile $path]} {
    split_abort "input $path (named in $here/power.tcl) does not exist"
  }
}
puts "power_split: table $table_path"
puts "power_split: database $odb_path"
if {[info exists table_odb] && [file normalize $table_odb] ne [file normalize $odb_path]} {
  puts "power_split: note, the table was computed on $table_odb"
}
puts "power_split: [llength $libs] Liberty files, SPEF [expr {$spef eq {} ? {none} : $spef}], activity $annotate"

# The supply voltage of the Liberty files
set voltages {}
foreach lib $libs {
  set f [open $lib rb]
  if {[string match *.gz $lib]} {
    zlib push gunzip $f
  }
  set text [read $f]
  close $f
  if {[regexp {voltage_map\s*\(\s*VDD\s*,\s*([0-9.eE+-]+)\s*\)} $text -> volt]} {
    dict set voltages [expr {double($volt)}] 1
  }
}
if {[dict size $voltages] != 1} {
  split_abort "expected one VDD in the Liberty files, found [dict size $voltages]: [dict keys $voltages]"
}
set vdd [lindex [dict keys $voltages] 0]
puts "power_split: VDD $vdd V"

# Read the design as power.tcl does
foreach lib $libs {
  read_liberty $lib
}
read_db $odb_path
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  split_abort "$odb_path holds no instances"
}
if {$spef ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $here/ports.sdc
namespace eval ::so {}
source $annotate
set scene [sta::cmd_scene]

proc plain {name} {
  return [string map {\\ ""} $name]
}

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

proc clock_mterm {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return [$mterm getName]
    }
  }
  return ""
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

# Walk each clock tree from its port through buffers, inverters and the clock inputs of the gates
array set place {}
set nets {}
set walk_other {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    split_abort "clock port $port not found in $odb_path"
  }
  set front [list [list [$bterm getNet] 0 "-" [list port $port]]]
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item net level gate driver
      lappend nets [list $net $port $level $gate $driver]
      foreach iterm [load_iterms $net] {
        set inst [$iterm getInst]
        set name [$inst getName]
        set kind [cell_kind $inst]
        set pin [[$iterm getMTerm] getName]
        if {[info exists place($name)]} {
          split_abort "[plain $name] is reached twice in the clock trees"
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
            set place($name) [list $kind $port $below [expr {$gate eq "-" ? "ungated" : "gated"}] $gate $fanout]
            if {$out_net ne "NULL"} {
              set sub_gate [expr {$kind eq "gate" ? [plain $name] : $gate}]
              lappend next [list $out_net $below $sub_gate [list $name [[$out getMTerm] getName]]]
            }
          }
          register - sram {
            set place($name) [list sink $port $below [expr {$gate eq "-" ? "ungated" : "gated"}] $gate 0]
          }
          default {
            lappend walk_other "[plain $name]/$pin"
          }
        }
      }
    }
    set front $next
  }
}
if {[llength $walk_other] > 0} {
  puts "power_split: [llength $walk_other] clock loads that are neither buffers, gates nor sinks:\
    [lrange $walk_other 0 9]"
}

# Activity as the table used it: the activity file's own figures, else what the tool holds for the pin
proc pin_activity {pin} {
  set key [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($key)]} {
    return $::so::activity($key)
  }
  return [lrange [get_property $pin activity] 0 1]
}

proc sta_pin {inst_name pin_name} {
  set pin [sta::find_pin "$inst_name/$pin_name"]
  if {$pin eq "NULL" || $pin eq ""} {
    split_abort "pin [plain $inst_name]/$pin_name not found by the timer"
  }
  return $pin
}

# Every instance
set f [open $out_dir/cells.tsv w]
puts $f [join {instance master kind clock level region gate fanout master_type} \t]
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set kind [cell_kind $inst]
  if {[info exists place($name)]} {
    lassign $place($name) role port level region gate fanout
    if {$role eq "buffer"} {
      set kind tree
    }
  } else {
    lassign {- - - - -} port level region gate fanout
  }
  if {$kind eq "register"} {
    lappend registers $inst
  }
  puts $f [join [list [plain $name] [$master getName] $kind $port $level $region $gate $fanout [$master getType]] \t]
}
close $f
puts "power_split: [llength [$block getInsts]] instances, [array size place] on the clock trees,\
  [llength $registers] registers"

# Clock nets: toggle rate of the driver, wire capacitance and the pin capacitance of each kind of load
set f [open $out_dir/clock_nets.tsv w]
puts $f [join {net driver clock level gate density wire_f register_f load_f buffer_f gate_f sram_f other_f total_f
  driver_switching_w} \t]
foreach item $nets {
  lassign $item net port level gate driver
  set snet [sta::find_net [$net getName]]
  if {$snet eq "NULL" || $snet eq ""} {
    split_abort "net [plain [$net getName]] not found by the timer"
  }
  lassign $driver driver_inst driver_pin
  if {$driver_inst eq "port"} {
    set density [lindex [pin_activity [sta::find_pin $driver_pin]] 0]
    set driver_switching -
    set driver_name "port:$driver_pin"
  } else {
    set density [lindex [pin_activity [sta_pin $driver_inst $driver_pin]] 0]
    set driver_switching [lindex [sta::instance_power [sta::find_instance $driver_inst] $scene] 1]
    set driver_name [plain "$driver_inst/$driver_pin"]
  }
  set caps [dict create register 0.0 load 0.0 buffer 0.0 gate 0.0 sram 0.0 other 0.0]
  foreach iterm [load_iterms $net] {
    set inst [$iterm getInst]
    set name [$inst getName]
    set kind [cell_kind $inst]
    if {$kind eq "buffer" && [lindex $place($name) 5] == 0} {
      set kind load
    }
    if {$kind ni {register load buffer gate sram}} {
      set kind other
    }
    set spin [sta_pin $name [[$iterm getMTerm] getName]]
    set port_cap [expr {[$spin liberty_port] eq "NULL" ? 0.0 : [[$spin liberty_port] capacitance $scene max]}]
    dict set caps $kind [expr {[dict get $caps $kind] + $port_cap}]
  }
  set wire [$snet wire_capacitance $scene max]
  set total [$snet capacitance $scene max]
  puts $f [join [list [plain [$net getName]] $driver_name $port $level $gate $density $wire \
    {*}[dict values $caps] $total $driver_switching] \t]
}
close $f

# Register clock pins, and the registers' power with the workload activity
set rows {}
foreach inst $registers {
  set name [$inst getName]
  set clk [clock_mterm [$inst getMaster]]
  set sinst [sta::find_instance $name]
  if {$sinst eq "NULL" || $sinst eq ""} {
    split_abort "register [plain $name] not found by the timer"
  }
  set cpin [sta_pin $name $clk]
  set cap [[$cpin liberty_port] capacitance $scene max]
  set pin_density [lindex [pin_activity $cpin] 0]
  set cnet [[$inst findITerm $clk] getNet]
  set net_density 0.0
  set driver -
  if {$cnet ne "NULL"} {
    foreach iterm [$cnet getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set net_density [lindex [pin_activity [sta_pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]]] 0]
      }
    }
    if {$driver eq "-"} {
      foreach bterm [$cnet getBTerms] {
        set driver "port:[$bterm getName]"
        set net_density [lindex [pin_activity [sta::find_pin [$bterm getName]]] 0]
      }
    }
  }
  lappend rows [list $inst $sinst $clk $cap $pin_density $driver $net_density [sta::instance_power $sinst $scene]]
}

# The same registers with only the clock toggling: every other pin keeps its duty with no transitions
foreach row $rows {
  lassign $row inst sinst clk
  foreach pin [get_pins -of_objects $sinst] {
    if {[$pin is_pwr_gnd] || [$pin liberty_port] eq "NULL" || [[$pin liberty_port] name] eq $clk} {
      continue
    }
    set activity [pin_activity $pin]
    sta::set_power_pin_activity $pin 0 [lindex $activity 1]
  }
}
set f [open $out_dir/registers.tsv w]
puts $f [join {instance master clock_pin pin_cap_f pin_density driver net_density vdd_v pin_switching_w internal_w
  switching_w leakage_w clock_only_internal_w} \t]
foreach row $rows {
  lassign $row inst sinst clk cap pin_density driver net_density power
  set clock_only [sta::instance_power $sinst $scene]
  set pin_switching [expr {0.5 * $cap * $vdd * $vdd * $net_density}]
  puts $f [join [list [plain [$inst getName]] [[$inst getMaster] getName] $clk $cap $pin_density [plain $driver] \
    $net_density $vdd $pin_switching {*}[lrange $power 0 2] [lindex $clock_only 0]] \t]
}
close $f
puts "power_split: wrote cells.tsv, clock_nets.tsv and registers.tsv to $out_dir"
