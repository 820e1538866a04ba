# Placed timing summary

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACED_ODB)
read_sdc $::env(PLACED_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Worst setup over the corners is the slow one, worst hold the fast one.
puts "placed_timing: setup and hold over both corners"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Five worst paths with their logic depth
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
set ends [lrange [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $ends] 0 4]
foreach end $ends {
  set pins [lreverse [[$end path] pins]]
  set start ""
  set depth 0
  foreach pin $pins {
    if {$start eq "" && ![sta::is_clock $pin]} {
      set start $pin
    } elseif {$start ne "" && [$pin is_driver] && ![$pin is_top_level_port]} {
      incr depth
    }
  }
  puts [format "placed_timing: slack %7.1f ps  depth %2d  %s -> %s" [sta::time_sta_ui [$end slack]] $depth \
    [get_full_name $start] [get_full_name [lindex $pins end]]]
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1
