# Hold repair at FF alone, after the tree
source $::env(FLOW_DIR)/load.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells $::env(DONT_USE)]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
estimate_parasitics -placement

# The top's other stages repair at SS alone, and the routed ECO loads SS and FF together, which
# gives the divided clock the slow latency up to its gate and so hides FF hold misses between clk
# and axil_clk. One corner loaded here gives every path its true FF latency. The margin covers
# the drift from placement estimates to the routed and extracted top.
unset_case_analysis [get_ports scan_en]
set hold_before [sta::worst_slack_cmd min]
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $::env(FF_HOLD_MARGIN)
set added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
set hold_after [sta::worst_slack_cmd min]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

set handle [open [stage_report hold_ff.txt] w]
puts $handle "FF hold wns before [sta::format_time $hold_before 1] ps, after [sta::format_time $hold_after 1] ps (scan_en free), $added cells added"
puts $handle "FF setup wns [sta::format_time [sta::worst_slack_cmd max] 1] ps"
close $handle

write_db $::env(OUT_DB)
