# Global route with a last repair, then detailed route and fill
source $::env(FLOW_DIR)/load.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [get_lib_cells $::env(DONT_USE)]
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Keep-out along the hardened blocks' edges. The abstracts obstruct their metal layers up to the
# outline, and the detailed router puts a via on the last track before it: the via's enclosure on
# the layer below or above then stands closer to the abstract than the spacing rule allows (the top
# of full-top-7 kept five such violations, all at tile side edges). A strip of BLOCK_EDGE_KEEPOUT
# um outside each side edge takes the vertical layers and the vias, and outside the north and south
# edges the horizontal layers and the vias, so wires reach the edge pins straight on their own layer.
# Only edges with signal pins get strips, a pin belonging to the edge that it is nearest. The
# memories' lowest read-data pin lies 0.048 um above their south edge, and in run full-top-8 the
# router's last 12 violations stood between such pins and the south strips.
if {[info exists ::env(BLOCK_EDGE_KEEPOUT)]} {
  set keepout_block [ord::get_db_block]
  set keepout_tech [ord::get_db_tech]
  set keepout [expr {round($::env(BLOCK_EDGE_KEEPOUT) * [$keepout_block getDbUnitsPerMicron])}]
  set keepout_count 0
  foreach inst [$keepout_block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set pin_edges {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      set distances [list [expr {[$pin xMin] - $x0}] west [expr {$x1 - [$pin xMax]}] east \
        [expr {[$pin yMin] - $y0}] south [expr {$y1 - [$pin yMax]}] north]
      dict set pin_edges [lindex [lsort -integer -stride 2 -index 0 $distances] 1] 1
    }
    foreach layer [$keepout_tech getLayers] {
      set name [$layer getName]
      if {[$layer getType] eq "CUT" && [regexp {^V[2-6]$} $name]} {
        set sides {west east south north}
      } elseif {[$layer getType] eq "ROUTING" && $name in {M3 M5 M7}} {
        set sides {west east}
      } elseif {[$layer getType] eq "ROUTING" && $name in {M2 M4 M6}} {
        set sides {south north}
      } else {
        continue
      }
      foreach side $sides {
        if {![dict exists $pin_edges $side]} {
          continue
        }
        switch $side {
          west  { set rect [list [expr {$x0 - $keepout}] $y0 $x0 $y1] }
          east  { set rect [list $x1 $y0 [expr {$x1 + $keepout}] $y1] }
          south { set rect [list $x0 [expr {$y0 - $keepout}] $x1 $y0] }
          north { set rect [list $x0 $y1 $x1 [expr {$y1 + $keepout}]] }
        }
        odb::dbObstruction_create $keepout_block $layer {*}$rect
        incr keepout_count
      }
    }
  }
  puts "block edge keep-out: $keepout_count routing obstructions of $::env(BLOCK_EDGE_KEEPOUT) um"
}

# global route
# M2 and M3 carry the pin access of every cell, so they get less of their capacity.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$top_layer 0.15
global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) -congestion_report_file [stage_report congestion.rpt] -verbose -allow_congestion

# Repair with global-route parasitics, scan shifting held off for setup and left free for hold.
# GLOBAL_ROUTE_REPAIR gives the number of rounds. The route after a repair can detour a long net
# that the repair had just buffered, so a later round runs while either check still misses.
# The top repairs slew and capacitance with margins, because its detailed route lengthens long nets
# beyond their global route and the ECO should find little left to mend.
set design_margins {}
if {[info exists ::env(ROUTE_SLEW_MARGIN)]} {
  lappend design_margins -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
}
for {set round 1} {$round <= $::env(GLOBAL_ROUTE_REPAIR)} {incr round} {
  estimate_parasitics -global_routing
  if {$round > 1} {
    set setup_slack [sta::worst_slack_cmd max]
    unset_case_analysis [get_ports scan_en]
    set hold_slack [sta::worst_slack_cmd min]
    set_case_analysis 0 [get_ports scan_en]
    puts "round $round: setup [sta::format_time $setup_slack 1] ps, hold [sta::format_time $hold_slack 1] ps"
    if {$setup_slack >= 0 && $hold_slack >= 0} {
      break
    }
  }
  repair_design {*}$design_margins
  repair_timing -setup -setup_margin 15 -repair_tns 100
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 6
  set_case_analysis 0 [get_ports scan_en]

  # Legalize the repairs and route again. The incremental route took longer than a full one here,
  # because legalization moves a few hundred cells next to the pins.
  detailed_placement
  check_placement -verbose
  global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) -congestion_report_file [stage_report congestion_repair.rpt] -verbose \
    -allow_congestion
}
estimate_parasitics -global_routing

set report [stage_report global_route_timing.txt]
set handle [open $report w]
puts $handle "corner SS, global-route parasitics, propagated clocks"
puts $handle "setup wns [sta::format_time [sta::worst_slack_cmd max] 1] tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $handle "hold wns [sta::format_time [sta::worst_slack_cmd min] 1] tns [sta::format_time [sta::total_negative_slack_cmd min] 1]"
close $handle
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -digits 1 >> $report
write_db $::env(OUT_DIR)/7_groute.odb

# detailed route
detailed_route -output_drc [stage_report route_drc.rpt] -drc_report_iter_step 4 -droute_end_iter 64 -verbose 1

write_db $::env(OUT_DIR)/8_droute.odb

# Fill after routing: the fill and decap cells carry only their own rails, so no wire moves.
# Each threshold voltage has its own fill, since a gap takes the implant of its neighbours.
set fill {}
foreach vt {R L} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fill
global_connect
check_placement -verbose

write_db $::env(OUT_DIR)/9_fill.odb
