# Timing of a checkpoint at one corner: placement parasitics and ideal clocks, or after the tree
# with propagated clocks and, once routed, the extracted SPEF
source $::env(FLOW_DIR)/load.tcl
read_db $::env(IN_DB)
set routed [info exists ::env(SPEF_FILE)]
set ::clock_tree_built [info exists ::env(PROPAGATED)]
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics, constraints, then the parasitics again, as sign-off reads them. The port budgets
# count from the register nearest the mean clock arrival when the SDC is read, and with the SDC
# read first the tile's final report gave +0.7 ps where sign-off's output check gave -7.7 ps.
proc load_parasitics {routed} {
  if {$routed} {
    read_spef $::env(SPEF_FILE)
  } else {
    estimate_parasitics -placement
  }
}
load_parasitics $routed
read_sdc $::env(SDC_FILE)
load_parasitics $routed
set parasitics [expr {$routed ? "extracted parasitics" : "placement parasitics"}]
set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]

set report [stage_report timing_[file rootname [file tail $::env(IN_DB)]]_$corner.txt]
if {[info exists ::env(REPORT)]} {
  set report $::env(REPORT)
}
set handle [open $report w]
puts $handle "corner $corner, [file tail $::env(IN_DB)], [file tail $::env(SDC_FILE)], $parasitics, $clocks"
puts $handle "setup wns [sta::format_time [sta::worst_slack_cmd max] 1] tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $handle "hold wns [sta::format_time [sta::worst_slack_cmd min] 1] tns [sta::format_time [sta::total_negative_slack_cmd min] 1]"
close $handle

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
if {$::clock_tree_built} {
  report_clock_latency -digits 1 >> $report

  # Insertion delay from the first cell behind the clock pin to every register, late arrivals.
  # The top balances its own registers against the mean.
  set entry [get_property [lindex [get_pins -of_objects [get_nets clk] -filter "direction==input"] 0] arrival_max_rise]
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    lappend arrivals [expr {[get_property $pin arrival_max_rise] - $entry}]
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set handle [open $report a]
  puts $handle [format "insertion from the clock pin: min %.1f mean %.1f max %.1f spread %.1f ps over %d registers" \
    [lindex $arrivals 0] $mean [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [llength $arrivals]]
  close $handle
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report
