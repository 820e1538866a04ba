# Power grid

# Connect the supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

# Add the M1 and M2 rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Add the M5 and M6 straps
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 0.513

# Put the M7 straps under the M9 straps of the same net, so that M9, M8 and M7 meet in one via stack at every M8
# crossing. The straps take a tenth of M7 and leave the rest to signals.
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 2.712 -pitch 6.0 -offset 3.0

# Centre the M8 straps on the bump rows (VSS at y = 50 um, VDD at y = 25 um on the die) at a pitch of 50/11 um, so
# that every feed point lies on a crossing of M8 and M9 of its own net. pdngen keeps the sum of both straps' spacing
# rules between straps of different commands, so VSS gets the 2.0 um straps and VDD the 0.45 um ones between them.
proc bump_offset {bump pitch width} {
  set core_y [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
  set offset [expr {fmod($bump - $core_y, $pitch)}]
  if {$offset < $width / 2} {
    set offset [expr {$offset + $pitch}]
  }
  return [format %.3f $offset]
}
add_pdn_stripe -grid core -layer M8 -nets VSS -width 2.0 -pitch 4.545 -offset [bump_offset 50.0 4.545 2.0]
add_pdn_stripe -grid core -layer M8 -nets VDD -width 0.45 -pitch 4.545 -offset [bump_offset 25.0 4.545 0.45]

# Add the M9 straps
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.0

# Connect the lower layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6, V7 and V8 cuts at the pitch the DRC deck needs, which is wider than the LEF's.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the SRAM pins on M4 to the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
