# Scan flop replacement

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 711 "scan_en has no net to drive the scan enables"
}

# Swap every DFFHQN for the SDFH of the same drive and threshold voltage.
# SI is tied to the flop's own QN until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  if {$master eq "NULL"} {
    utl::error FLW 712 "no SDFHx${drive} for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan_replace: $swapped flops swapped to SDFH"

# Stop on any other register, which would have no scan twin.
set others 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    puts "scan_replace: [$inst getName] ($master) has no scan twin"
    incr others
  }
}
if {$others > 0} {
  utl::error FLW 713 "$others registers cannot be scanned"
}
