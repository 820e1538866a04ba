# Hand-off views of one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)
puts "views: writing the $corner views into $views"

# Copy the functional constraints without set_driving_cell, which write_timing_model would count into every arc.
set source [open $::env(DESIGN_HOME)/constraints/wse_engine.func.sdc]
set target [open $views/wse_engine.views.sdc w]
puts $target "# Written by flow/views.tcl from constraints/wse_engine.func.sdc, without set_driving_cell"
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $target $line
  }
}
close $source
close $target

# Time the routed layout with its extracted parasitics and the tree built.
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $views/wse_engine.views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

# Write the Liberty view, counting no source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name wse_engine_$corner -cell_name wse_engine $views/wse_engine_$corner.lib
puts "views: wrote $views/wse_engine_$corner.lib"

# Write the abstract once, with the slow corner.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/wse_engine.lef
  puts "views: wrote $views/wse_engine.lef"
}
