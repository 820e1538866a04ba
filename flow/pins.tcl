# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

proc track_pitch {layer} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set tracks [expr {$layer eq "M5" ? [$grid getGridX] : [$grid getGridY]}]
  return [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
}
set m4_pitch [track_pitch M4]
set m5_pitch [track_pitch M5]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Place a list of ports along one edge, starting at an offset and stepping by a pitch in track units.
proc place_row {ports edge start pitch} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer [expr {$edge in {south north} ? "M5" : "M4"}]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set tracks [expr {$edge in {south north} ? [$grid getGridX] : [$grid getGridY]}]
  set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set index [expr {int(ceil(double($start - [lindex $tracks 0]) / $track_pitch))}]
  foreach port $ports {
    set coordinate [lindex $tracks $index]
    switch $edge {
      south { set location [list [microns $coordinate] [microns [$die yMin]]] }
      west  { set location [list [microns [$die xMin]] [microns $coordinate]] }
      east  { set location [list [microns [$die xMax]] [microns $coordinate]] }
    }
    set size [expr {$edge eq "south" ? {0.024 0.192} : {0.192 0.024}}]
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index $pitch
  }
  return [lindex $tracks $index]
}

# Expand a bus into bits
proc bits {name width} {
  set result {}
  for {set i 0} {$i < $width} {incr i} {
    lappend result "$name\[$i\]"
  }
  return $result
}

# Find the bottom of the east stack
set stack_bottom [$core yMax]
set east_edge 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > $east_edge} {
    set east_edge [$box xMax]
    set stack_bottom [$box yMin]
  } elseif {[$box xMax] == $east_edge && [$box yMin] < $stack_bottom} {
    set stack_bottom [$box yMin]
  }
}

# Place core clock, reset and scan
set pitch 4
set next [place_row {core_clk core_rst_n} south [$core xMin] $pitch]
set scan [concat scan_en [bits scan_in 8] [bits scan_out 8]]
place_row $scan south [expr {$next + [ord::microns_to_dbu 4.0]}] $pitch

# Centre AXI4-Lite on the south edge
set axil [list axi_clk axi_rst_n]
lappend axil {*}[bits s_axil_awaddr 8] s_axil_awvalid s_axil_awready
lappend axil {*}[bits s_axil_wdata 32] {*}[bits s_axil_wstrb 4] s_axil_wvalid s_axil_wready
lappend axil {*}[bits s_axil_bresp 2] s_axil_bvalid s_axil_bready
lappend axil {*}[bits s_axil_araddr 8] s_axil_arvalid s_axil_arready
lappend axil {*}[bits s_axil_rdata 32] {*}[bits s_axil_rresp 2] s_axil_rvalid s_axil_rready
set third [expr {([$die xMax] - [$die xMin]) / 3}]
set axil_pitch [expr {min(10, $third / ([llength $axil] * $m5_pitch))}]
set axil_span [expr {[llength $axil] * $axil_pitch * $m5_pitch}]
place_row $axil south [expr {[$die xMin] + $third + ($third - $axil_span) / 2}] $axil_pitch

# Centre stream input on the west edge
set stream_in [concat [bits s_axis_tdata 48] s_axis_tvalid s_axis_tlast s_axis_tready]
set west_pitch 10
set west_span [expr {[llength $stream_in] * $west_pitch * $m4_pitch}]
place_row $stream_in west [expr {([$die yMin] + [$die yMax] - $west_span) / 2}] $west_pitch

# Place stream output below the east stack
set stream_out [concat [bits m_axis_tdata 32] m_axis_tvalid m_axis_tlast m_axis_tready]
set band [expr {$stack_bottom - [ord::microns_to_dbu 4.0] - [$core yMin]}]
set east_pitch [expr {min(20, $band / ([llength $stream_out] * $m4_pitch))}]
set east_span [expr {[llength $stream_out] * $east_pitch * $m4_pitch}]
place_row $stream_out east [expr {[$core yMin] + ($band - $east_span) / 2}] $east_pitch

puts "pins: [llength [$block getBTerms]] ports placed"
