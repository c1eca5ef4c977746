# Timing of a placed checkpoint at one corner, with placement parasitics
source $::env(FLOW_DIR)/load.tcl
read_db $::env(IN_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [stage_report timing_$corner.txt]
set handle [open $report w]
puts $handle "corner $corner, [file tail $::env(IN_DB)], [file tail $::env(SDC_FILE)], placement parasitics, ideal clocks"
puts $handle "setup wns [sta::format_time [sta::worst_slack_cmd max] 1] tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $handle "hold wns [sta::format_time [sta::worst_slack_cmd min] 1] tns [sta::format_time [sta::total_negative_slack_cmd min] 1]"
close $handle

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report
