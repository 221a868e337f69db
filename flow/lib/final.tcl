# parasitics at each corner
# the stock report reads the spef once, which leaves the fast corner a few ps
# off the sign-off figure, so it is read again for every corner.
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# timing by corner
set report $::env(REPORTS_DIR)/6_timing.rpt
file delete $report
foreach corner [sta::scenes] {
  report_checks -scenes $corner -path_delay max -format slack_only >> $report
  report_checks -scenes $corner -path_delay min -format slack_only >> $report
  report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {fanout capacitance slew} >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 5 >> $report
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# clock tree
report_clock_skew -setup
report_clock_skew -hold
source $::env(AOU_FLOW)/lib/clock_report.tcl
clock_insertion_report $::env(REPORTS_DIR)/6_clock_insertion.rpt
