# Patch of the routed level: slew, load, setup and hold repairs with only the changed nets routed again
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [get_lib_cells $::env(DONT_USE)]
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set block [ord::get_db_block]

# parasitics, constraints, parasitics
proc read_parasitics {} {
  foreach repair_corner $::env(REPAIR_CORNERS) {
    read_spef -corner $repair_corner $::env(SPEF_FILE)
  }
}
read_parasitics
read_sdc $::env(SDC_FILE)
read_parasitics
if {[info exists ::env(ECO_SKIP_CLOCKS)]} {
  foreach clock $::env(ECO_SKIP_CLOCKS) {
    set_false_path -from [get_clocks $clock]
    set_false_path -to [get_clocks $clock]
  }
}

proc slew_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

set handle [open [stage_report $::env(PATCH_REPORT)] w]
puts $handle "corners $::env(REPAIR_CORNERS), repair $::env(PATCH_REPAIR)"

# Paths into and out of a tile are repaired against larger uncertainties, and every slack below
# is counted with them.
lassign [block_uncertainty $::env(PATCH_BLOCK_SETUP_UNCERTAINTY) $::env(PATCH_BLOCK_HOLD_UNCERTAINTY) \
  $::env(PATCH_CAPTURE_HOLD_UNCERTAINTY)] block_pins capture_count
puts $handle "uncertainty on [llength $block_pins] block clock pins: setup $::env(PATCH_BLOCK_SETUP_UNCERTAINTY) ps, hold $::env(PATCH_BLOCK_HOLD_UNCERTAINTY) ps"
puts $handle "uncertainty on $capture_count registers that capture from a block: setup $::env(PATCH_BLOCK_SETUP_UNCERTAINTY) ps, hold $::env(PATCH_CAPTURE_HOLD_UNCERTAINTY) ps"
puts $handle "before: setup wns [sta::format_time [sta::worst_slack_cmd max] 1], [slew_misses] slew and load misses"
unset_case_analysis [get_ports scan_en]
set hold_before [sta::worst_slack_cmd min]
puts $handle "before: hold wns [sta::format_time $hold_before 1] (scan_en free)"
set_case_analysis 0 [get_ports scan_en]

# Nothing to mend: the input goes on as it is.
set setup_met [expr {[sta::worst_slack_cmd max] >= 0}]
if {$::env(PATCH_REPAIR) eq "hold" && $hold_before >= 0 || \
    $::env(PATCH_REPAIR) eq "design" && $setup_met && $hold_before >= 0 && [slew_misses] == 0} {
  puts $handle "nothing to repair, database copied"
  close $handle
  file copy -force $::env(IN_DB) $::env(OUT_DB)
  exit
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# New nets get placement estimates, and every routed net keeps its extracted parasitics.
estimate_parasitics -placement
read_parasitics

set swapped {}
if {$::env(PATCH_REPAIR) eq "design"} {
  # No margin: the extracted parasitics are exact for every net that stays, so a margin only adds
  # nets to route again (38 slew nets with 5% on full-top-12's database, 17 without).
  repair_design -slew_margin $::env(PATCH_SLEW_MARGIN) -cap_margin $::env(PATCH_CAP_MARGIN)

  # The resizer judges a net by the estimate of its new wires, so it leaves a routed net whose
  # detours alone break the limit. On full-top-13's database five kernel-tap nets of about 200 um
  # routed (120 um half perimeter) read 330 to 360 ps at SS on their wires and 160 ps on the
  # estimate. Each such net gets one buffer halfway between its driver and its failing loads,
  # and the buffer takes every load that is nearer to it than to the driver.
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_report [sta::redirect_string_end]
  set split_loads {}
  foreach line [split $slew_report "\n"] {
    if {[string first VIOLATED $line] < 0} continue
    if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin_name]} {
      error "unparsed line in the slew report: $line"
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      puts $handle "slew miss at $pin_name, not a cell pin, left as it is"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm isOutputSignal]} {
      puts $handle "slew miss at the driver pin $pin_name, left as it is"
      continue
    }
    dict set split_loads [[$iterm getNet] getName] $iterm 1
  }

  set split_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$::env(PRIMARY_VT)]
  set split_count 0
  dict for {net_name loads} $split_loads {
    set net [$block findNet $net_name]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      puts $handle "net $net_name has no cell driver, left as it is"
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set sum_x 0
    set sum_y 0
    foreach iterm [dict keys $loads] {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [dict size $loads]
    set buffer_x [expr {($driver_x + $sum_x / $count) / 2}]
    set buffer_y [expr {($driver_y + $sum_y / $count) / 2}]

    set buffer [odb::dbInst_create $block $split_master patch_split_$split_count]
    set new_net [odb::dbNet_create $block patch_split_net_$split_count]
    if {$buffer eq "NULL" || $new_net eq "NULL"} {
      error "patch_split_$split_count exists already"
    }
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    set moved_loads 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      lassign [$iterm getAvgXY] found x y
      set to_buffer [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
      set to_driver [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$to_buffer < $to_driver} {
        $iterm disconnect
        $iterm connect $new_net
        incr moved_loads
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    puts $handle "net $net_name: [$split_master getName] at ([expr {$buffer_x / 1000.0}], [expr {$buffer_y / 1000.0}]) takes $moved_loads of its loads"
    incr split_count
  }
  puts $handle "after repair: $split_count nets split, [slew_misses] slew and load misses on the estimate"

  set swapped [swap_vt $handle]

  # Output ports keep a setup margin, because flat timing takes the port budgets from the register
  # nearest the mean arrival of all registers, the tiles' included. In run full-top-13 that
  # register was 12.4 ps earlier than the level's own, and m_axis_tdata[164] read -2.5 ps flat
  # against +9.9 ps at the level.
  puts $handle "output ports, setup margin $::env(PATCH_PORT_MARGIN) ps:"
  lappend swapped {*}[swap_vt $handle $::env(PATCH_PORT_MARGIN) [all_outputs]]
}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set hold_after [sta::worst_slack_cmd min]
set_case_analysis 0 [get_ports scan_en]

# A threshold-voltage twin keeps the footprint and the pins, so its wires stay. Every other added
# or resized cell is legalized around the cells that stay, and its nets are routed again.
set moved {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name]} {
    regsub {_ASAP7_75t_[LR]$} [dict get $before $name] {} old_base
    regsub {_ASAP7_75t_[LR]$} $master {} new_base
    if {$old_base eq $new_base} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      continue
    }
  }
  lappend moved $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set unrouted {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set unrouted [$net getName] $net
    }
  }
}

# A kept wire that ends without extension on its own pin exactly on a gcell edge is routed again.
# The detailed router leaves such an end where it splits a wire between two workers. Each pass of
# the patch's route cuts the die into workers along gcell edges, and a worker that holds the end but
# none of the pin's access points stops with DRT-1231. In the top, the M2 rail of the SDFH's SE
# pin runs about 30 nm past its outermost access points, and two scan enables ended so. Block pins
# are left out, since their access points run along the whole pin.
set grid [$block getGCellGrid]
set edge_x {}
foreach x [$grid getGridX] {
  dict set edge_x $x 1
}
set edge_y {}
foreach y [$grid getGridY] {
  dict set edge_y $y 1
}
set decoder [odb::dbWireDecoder]
set edge_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $unrouted [$net getName]]} continue
  set ends {}
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode != $odb::dbWireDecoder_POINT_EXT} continue
    lassign [$decoder getPoint_ext] x y extension
    if {$extension == 0 && ([dict exists $edge_x $x] || [dict exists $edge_y $y])} {
      lappend ends [list $x $y [[$decoder getLayer] getName]]
    }
  }
  set pin ""
  foreach end $ends {
    lassign $end x y layer
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      foreach shape [$iterm getGeometries] {
        lassign $shape shape_layer rect
        if {[$shape_layer getName] eq $layer && [$rect xMin] <= $x && $x <= [$rect xMax] \
            && [$rect yMin] <= $y && $y <= [$rect yMax]} {
          set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] at ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
        }
      }
    }
  }
  if {$pin ne ""} {
    dict set unrouted [$net getName] $net
    incr edge_nets
    puts $handle "net [$net getName] ends on $pin, a gcell edge, and is routed again"
  }
}
puts $handle "$edge_nets kept nets end on their own pin at a gcell edge"

# A later attempt routes again the nets of pins on which an earlier one stopped all the same
# (PATCH_PINS).
if {[file exists $::env(PATCH_PINS)]} {
  set pins_handle [open $::env(PATCH_PINS)]
  foreach pin [split [string trim [read $pins_handle]] "\n"] {
    if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name pin_name] || [$block findInst $inst_name] eq "NULL"} {
      error "unparsed pin in $::env(PATCH_PINS): $pin"
    }
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    dict set unrouted [$net getName] $net
    puts $handle "$pin had no access point before, its net [$net getName] routed again"
  }
  close $pins_handle
}
dict for {name net} $unrouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file [stage_report $::env(PATCH_REPORT).congestion.rpt]

# A reroute that stops or leaves violations is not used, and the input goes on as it is.
set drc_report [stage_report $::env(PATCH_REPORT).drc.rpt]
if {[catch {detailed_route -output_drc $drc_report -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1} message]} {
  puts $handle "[llength $moved] cells added or resized, [dict size $unrouted] nets routed again"
  puts $handle "detailed route stopped ($message), reroute not used, database copied"
  close $handle
  file copy -force $::env(IN_DB) $::env(OUT_DB)
  exit
}

lassign [route_violations $drc_report] violations at_blocks at_keepouts
puts $handle "[llength $moved] cells added or resized, [expr {[llength $swapped] / 2}] swapped to LVT, [dict size $unrouted] nets routed again"
puts $handle "hold wns [sta::format_time $hold_after 1] before the reroute (scan_en free, block uncertainties)"
puts $handle "$violations violations left, $at_blocks of them against a block's abstract"
if {$violations > $at_blocks || $at_blocks > $::env(ECO_BLOCK_VIOLATIONS)} {
  puts $handle "reroute not used, database copied"
  close $handle
  file copy -force $::env(IN_DB) $::env(OUT_DB)
  exit
}

set fill {}
foreach vt {R L} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fill
global_connect
check_placement -verbose
close $handle

# Written without an extraction in this session, which would drop the router's patches.
write_db $::env(OUT_DB)
