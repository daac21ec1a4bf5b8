# Timing of a stage after the tree, corner by corner

proc report_stage {report} {
  report_tns > $report
  report_tns -min >> $report
  foreach scene $::corners {
    report_checks -scenes $scene -path_delay max -group_path_count 5 -format end >> $report
    report_checks -scenes $scene -path_delay min -group_path_count 5 -format end >> $report
    report_clock_skew -scenes $scene >> $report
    report_clock_skew -hold -scenes $scene >> $report
    report_clock_latency -scenes $scene >> $report
  }
  report_checks -path_delay max -scenes [lindex $::corners 0] >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
}
