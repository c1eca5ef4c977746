# Global route of the placed top: overflow by layer, congestion over the spine
source $::env(FLOW_DIR)/load.tcl
read_db $::env(IN_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# M8 and M9 carry only the grid
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Five rounds of rip-up at most, at about a minute each, so that a congested run still ends
# and its overflow can be read.
global_route -congestion_iterations 5 -allow_congestion -verbose \
  -congestion_report_file [stage_report congestion.rpt]

# Spine is everything between the tile rows, bands and channels to the tiles included.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sre_tile"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set spine_bottom [expr {double($spine_bottom) / $dbu}]
set spine_top [expr {double($spine_top) / $dbu}]

# Overflow by region and direction from the router's list of congested grid cells, which
# also becomes the map's data. The heat map can't be dumped without the GUI.
set statistics {}
foreach region {spine elsewhere} {
  foreach direction {Horizontal Vertical} {
    dict set statistics "$region $direction" {0 0 0}
  }
}
set map [open [stage_report congestion.csv] w]
puts $map "x0,y0,x1,y1,direction,capacity,usage,overflow"
set handle [open [stage_report congestion.rpt]]
set text [read $handle]
close $handle
set pattern {violation type: (\w+) congestion\n\tsrcs:[^\n]*\n\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)}
set entries [regexp -all -inline $pattern $text]
if {[llength $entries] / 9 != [regexp -all {violation type:} $text]} {
  error "unparsed entries in [stage_report congestion.rpt]"
}
foreach {all direction capacity usage overflow x0 y0 x1 y1} $entries {
  puts $map "$x0,$y0,$x1,$y1,$direction,$capacity,$usage,$overflow"
  set middle [expr {($y0 + $y1) / 2}]
  set region [expr {$middle > $spine_bottom && $middle < $spine_top ? "spine" : "elsewhere"}]
  lassign [dict get $statistics "$region $direction"] cells total blocked
  dict set statistics "$region $direction" [list [incr cells] [expr {$total + $overflow}] \
    [expr {$blocked + ($capacity == 0)}]]
}
close $map

set handle [open [stage_report global_route_regions.txt] w]
puts $handle [format "spine between the tile rows, %.2f to %.2f um" $spine_bottom $spine_top]
puts $handle [format "%-10s %-11s %15s %9s %22s" region direction "congested cells" overflow "of them no capacity"]
dict for {key figures} $statistics {
  lassign $key region direction
  lassign $figures cells total blocked
  puts $handle [format "%-10s %-11s %15d %9d %22d" $region $direction $cells $total $blocked]
}
close $handle

# timing on global-route parasitics
estimate_parasitics -global_routing
set handle [open [stage_report global_route_timing.txt] w]
puts $handle "corner $corner, global-route parasitics, ideal clocks"
puts $handle "setup wns [sta::format_time [sta::worst_slack_cmd max] 1] tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $handle "hold wns [sta::format_time [sta::worst_slack_cmd min] 1] tns [sta::format_time [sta::total_negative_slack_cmd min] 1]"
close $handle
report_checks -path_delay max -group_path_count 3 -digits 1 >> [stage_report global_route_timing.txt]

write_guides $::env(OUT_DIR)/5_route.guide
