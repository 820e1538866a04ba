# Final timing by corner

# Annotate each corner with the extracted parasitics, since the stock report reads the SPEF for one corner only.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Sum the violating endpoints of one corner and check type.
proc corner_slack {corner type} {
  set ends [find_timing_paths -path_delay $type -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack]
  set worst [sta::time_sta_ui [[lindex [find_timing_paths -path_delay $type -scenes $corner] 0] slack]]
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [sta::time_sta_ui [$end slack]]}]
  }
  puts [format "final_corners: %-4s %-5s worst %7.1f ps  total %9.1f ps  %d violations" $corner \
    [expr {$type eq "max" ? "setup" : "hold"}] $worst $total [llength $ends]]
}

foreach corner {slow fast} {
  foreach type {max min} {
    corner_slack $corner $type
  }
}
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {fanout cap slew} -digits 1
