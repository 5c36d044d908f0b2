# Stage report

# Print the figures of a stage and write its worst paths
# Setup is judged at the slow corner and hold at every corner that the session has.
proc report_stage {stage} {
  set reports $::env(FLOW_REPORTS)
  set scenes [lmap each $::flow_corners { dict get $::corner_roles $each }]
  set slow [lindex $scenes 0]
  puts "$stage: setup at $slow"
  report_checks -path_delay max -scenes $slow -format slack_only -digits 1
  puts "$stage: hold"
  foreach scene $scenes {
    puts "$stage: hold at $scene"
    report_checks -path_delay min -scenes $scene -format slack_only -digits 1
  }
  report_checks -path_delay max -scenes $slow -sort_by_slack -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $reports/${stage}_setup.txt
  report_checks -path_delay max -scenes $slow -sort_by_slack -group_path_count 200 -format end -digits 1 > $reports/${stage}_setup_ends.txt
  foreach scene $scenes {
    report_checks -path_delay min -scenes $scene -sort_by_slack -group_path_count 20 -format full_clock_expanded \
      -fields {fanout cap slew} -digits 1 > $reports/${stage}_hold_$scene.txt
  }
  report_clock_skew -digits 1
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_design_area
}
