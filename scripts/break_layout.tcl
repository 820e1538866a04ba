# Broken layout for the checks' own tests

read_db $::env(BROKEN_INPUT)
set block [ord::get_db_block]

# Find an SRAM by its stage and half.
proc sram {stage half} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq "g_stage\[$stage\].u_stage.u_sram_$half.u_macro"} {
      return $inst
    }
  }
  error "no SRAM for stage $stage $half"
}

# Unflip the lower SRAM of the middle stage, which also puts its pins half a pitch off the M4 tracks.
set inst [sram 1 even]
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation $x $y
$inst setPlacementStatus FIRM
puts "break_layout: [$inst getName] turned to R0"

# Push the lower SRAM of the last stage 10 um up into the one above it.
set inst [sram 2 even]
set box [$inst getBBox]
set x [$box xMin]
set y [expr {[$box yMin] + [ord::microns_to_dbu 10.0]}]
$inst setPlacementStatus PLACED
$inst setLocation $x $y
$inst setPlacementStatus FIRM
puts "break_layout: [$inst getName] moved into the SRAM above"

# Take one standard cell off VDD.
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    continue
  }
  set supply [$inst findITerm VDD]
  if {$supply ne "NULL"} {
    $supply disconnect
    puts "break_layout: [$inst getName]/VDD disconnected"
    break
  }
}

# Make the die 4 um taller, which takes it off 1.6 to 1.
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {int([$die yMax] + [ord::microns_to_dbu 4.0])}]]
puts "break_layout: die made 4 um taller"

write_db $::env(BROKEN_OUTPUT)

# Add a constraint on a port that does not exist.
set source [open $::env(DESIGN_HOME)/constraints/wse_engine.func.sdc]
set text [read $source]
close $source
file mkdir $::env(BROKEN_CONSTRAINTS)
set sink [open $::env(BROKEN_CONSTRAINTS)/wse_engine.func.sdc w]
puts $sink $text
puts $sink "set_input_delay -clock core_clk -max 100 \[get_ports s_axis_tuser\]"
close $sink
puts "break_layout: constraint on s_axis_tuser added"
