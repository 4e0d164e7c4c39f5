# Hold ends at the fast corner of a routed database, on the flow's own extraction and on sign-off's

set corners {slow fast}
set ::clock_tree_built 1
set checkpoint $::env(RESULTS)/6_final.odb
if {[info exists ::env(HOLD_LAYOUT)]} {
  set checkpoint $::env(HOLD_LAYOUT)
}
if {![file exists $checkpoint]} {
  error "hold correlation: $checkpoint does not exist"
}
source flow/common.tcl
source flow/stage_reports.tcl
set out $results/reports/hold_correlation
file mkdir $out

# Every hold end under 40 ps, one line each
set_cmd_units -time ps
set ends_report {report_checks -path_delay min -scene fast -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 40 -format end -no_line_splits -digits 3}

# The flow's own extraction, read at both corners as the routing and ECO
# stages read it
read_extracted_parasitics $out/flow.spef hold_correlation
write_report $out/flow_ends.txt $ends_report

# Sign-off's FF parasitics of the same layout, when given, at both corners
if {[info exists ::env(HOLD_SIGNOFF_SPEF)]} {
  read_spef_all_corners $::env(HOLD_SIGNOFF_SPEF)
  read_constraints hold_correlation_signoff
  read_spef_all_corners $::env(HOLD_SIGNOFF_SPEF)
  write_report $out/signoff_spef_ends.txt $ends_report
}
