# Clock tree, then setup and hold repair against the built tree
source $::env(FLOW_DIR)/load.tcl
read_db $::env(IN_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [get_lib_cells $::env(DONT_USE)]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# The platform's clock wire estimate is 51 ohm/um; the tree is routed on M5 and M4, closer to 19.
set_wire_rc -clock -layer M5

# Own tree of equal fanout at every level. Sinks are halved along the longer side until a group fits
# one buffer, each buffer sits at the centre of its group, and the levels repeat up to one root.
# Every path from the pin then passes the same cells with about the same load.
source $::env(FLOW_DIR)/geometry.tcl
set vt $::env(CLOCK_VT)

# Gates whose flops lie far apart are cloned once more, now that the flops have settled.
if {[info exists ::env(GATE_SPAN)]} {
  set gate_report clock_gates_cts.txt
  source $::env(FLOW_DIR)/clone_gates.tcl
}
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

proc add_level {sinks fanout master_name prefix {span 0}} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  set drivers {}
  set index 0
  foreach group [bisect $sinks $fanout $span] {
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach point $group {
      lassign $point iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list [$buffer findITerm A] $x $y]

    # A sink further than MAX_CLOCK_WIRE gets a repeater halfway, so long branches keep their slew.
    set limit [expr {$::env(MAX_CLOCK_WIRE) * [$block getDbUnitsPerMicron]}]
    set repeater_index 0
    foreach point $group {
      lassign $point iterm sink_x sink_y
      if {abs($sink_x - $x) + abs($sink_y - $y) > $limit} {
        set repeater [odb::dbInst_create $block $master ${prefix}_${index}_repeater$repeater_index]
        set branch [odb::dbNet_create $block ${prefix}_${index}_repeater${repeater_index}_net]
        $branch setSigType CLOCK
        $iterm disconnect
        $iterm connect $branch
        [$repeater findITerm Y] connect $branch
        [$repeater findITerm A] connect $net
        $repeater setLocation [expr {($x + $sink_x) / 2}] [expr {($y + $sink_y) / 2}]
        $repeater setPlacementStatus PLACED
        incr repeater_index
      }
    }
    incr index
  }
  return $drivers
}

# Gates named in EARLY_GATES skip the first level, so their flops see the clock one buffer earlier.
# These are the input registers: the port's hold check counts from the mean arrival with no delay
# outside, and the early clock meets it without a chain of hold buffers on every input.
proc build_tree {sinks levels prefix {early {}}} {
  global vt
  set level 0
  foreach {fanout master} $levels {
    set sinks [concat [add_level $sinks $fanout ${master}_ASAP7_75t_$vt ${prefix}$level] $early]
    set early {}
    incr level
  }
  if {[llength $sinks] > 1} {
    set sinks [add_level $sinks [llength $sinks] ${master}_ASAP7_75t_$vt ${prefix}$level]
  }
  return [lindex $sinks 0]
}

# sinks by kind
set block_pins {}
set gate_pins {}
set flop_pins {}
foreach iterm [$clock_net getITerms] {
  set point [list $iterm {*}[pin_xy $iterm]]
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend block_pins $point
  } elseif {[regexp {^ICG} [$master getName]]} {
    lappend gate_pins $point
  } else {
    lappend flop_pins $point
  }
}

# Ungated flops get a buffer in place of a gate, so every register is one cell below the tree.
proc stand_in_gates {flop_pins prefix} {
  global vt
  if {![llength $flop_pins]} {
    return {}
  }
  set span [expr {[info exists ::env(GATE_SPAN)] ? $::env(GATE_SPAN) * [[ord::get_db_block] getDbUnitsPerMicron] : 0}]
  return [add_level $flop_pins $::env(GATE_FANOUT) BUFx4f_ASAP7_75t_$vt $prefix $span]
}

proc split_early {gate_pins} {
  set early {}
  set late {}
  foreach point $gate_pins {
    set name [string map {\\ {}} [[[lindex $point 0] getInst] getName]]
    if {[info exists ::env(EARLY_GATES)] && [string match $::env(EARLY_GATES) $name]} {
      lappend early $point
    } else {
      lappend late $point
    }
  }
  return [list $late $early]
}

if {![llength $block_pins]} {
  lassign [split_early [concat $gate_pins [stand_in_gates $flop_pins clock_ungated]]] late_pins early_pins
  if {[info exists ::env(EARLY_GATES)] && ![llength $early_pins]} {
    error "EARLY_GATES $::env(EARLY_GATES) matches no clock gate"
  }
  set root [build_tree $late_pins $::env(CLOCK_LEVELS) clock_level $early_pins]
  [lindex $root 0] connect $clock_net
} else {
  # Top: one tap in the spine under each column of two tiles. A tap drives its two tile pins and
  # a local tree over the spine's gates nearest that column, and a binary trunk along the spine
  # joins the eight taps. Buffers from the clock pin drive the wire down the channel to the trunk.
  set column_x {}
  foreach point $block_pins {
    lappend column_x [lindex $point 1]
  }
  set column_x [lsort -integer -unique $column_x]
  proc nearest_column {x} {
    global column_x
    set best 0
    for {set index 1} {$index < [llength $column_x]} {incr index} {
      if {abs($x - [lindex $column_x $index]) < abs($x - [lindex $column_x $best])} {
        set best $index
      }
    }
    return $best
  }
  set spine_y 0
  foreach point $block_pins {
    incr spine_y [lindex $point 2]
  }
  set spine_y [expr {$spine_y / [llength $block_pins]}]

  set column_gates {}
  set column_flops {}
  foreach point $gate_pins {
    dict lappend column_gates [nearest_column [lindex $point 1]] $point
  }
  foreach point $flop_pins {
    dict lappend column_flops [nearest_column [lindex $point 1]] $point
  }

  # Memories on the spine: a tap goes into the nearest gap of the memory row, never above or below it,
  # so that its wires to the tile pins north and south stay equal, and the trunk runs in the band above.
  set site_height [[[[ord::get_db] findMaster BUFx24_ASAP7_75t_$vt] getSite] getHeight]
  set memory_boxes {}
  set band_y $spine_y
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "sre_tile"} {
      set box [$inst getBBox]
      if {[$box yMin] <= $spine_y && [$box yMax] >= $spine_y} {
        lappend memory_boxes [list [$box xMin] [$box xMax]]
      }
      set band_y [expr {max($band_y, [$box yMax])}]
    }
  }
  set band_y [expr {$band_y + 4 * $site_height}]
  set memory_boxes [lsort -integer -index 0 $memory_boxes]
  # The nearest spot, in database units, where a cell of the given width fits between the memories
  # with MARGIN to spare; gaps too narrow for it are passed over.
  proc free_x {x width} {
    global memory_boxes
    set margin 2500
    set best $x
    set best_distance -1
    set core [[ord::get_db_block] getCoreArea]
    set left [$core xMin]
    foreach box [concat $memory_boxes [list [list [$core xMax] [$core xMax]]]] {
      lassign $box box_left box_right
      set low [expr {$left + $margin}]
      set high [expr {$box_left - $margin - $width}]
      if {$high >= $low} {
        set candidate [expr {$x < $low ? $low : ($x > $high ? $high : $x)}]
        if {$best_distance < 0 || abs($candidate - $x) < $best_distance} {
          set best $candidate
          set best_distance [expr {abs($candidate - $x)}]
        }
      }
      set left [expr {max($left, $box_right)}]
    }
    return $best
  }
  # A tap stands FIRM on the row of the gap, since the legalizer had moved four of the eight into the
  # band above, where their wires to the north and south tile differed by 13 ps. Where no row holds
  # the spot, the tap is only PLACED.
  proc place_on_row {inst x y} {
    set width [[$inst getMaster] getWidth]
    foreach row [[ord::get_db_block] getRows] {
      set box [$row getBBox]
      if {[$box yMin] <= $y && [$box yMax] > $y && [$box xMin] <= $x && [$box xMax] >= $x + $width} {
        set site_width [[$row getSite] getWidth]
        set row_x [[$row getBBox] xMin]
        set snapped [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
        $inst setLocation $snapped [$box yMin]
        $inst setOrient [$row getOrient]
        $inst setPlacementStatus FIRM
        return
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set tap_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_$vt]
  set pin_driver_master [[ord::get_db] findMaster $::env(TILE_PIN_DRIVER)_ASAP7_75t_$vt]
  set taps {}
  set local_roots {}
  for {set column 0} {$column < [llength $column_x]} {incr column} {
    set sinks [expr {[dict exists $column_gates $column] ? [dict get $column_gates $column] : {}}]
    if {[dict exists $column_flops $column]} {
      set sinks [concat $sinks [stand_in_gates [dict get $column_flops $column] clock_ungated_c$column]]
    }

    # One local tree for each band. A single tree over both bands had its top net cross the memory
    # row, where the router took it north and back south: one branch in full-top-6 came 48 ps late.
    set band_sinks {north {} south {}}
    foreach point $sinks {
      dict lappend band_sinks [expr {[lindex $point 2] > $spine_y ? "north" : "south"}] $point
    }
    set tap [odb::dbInst_create $block $tap_master clock_tap_$column]
    set net [odb::dbNet_create $block clock_tap_${column}_net]
    $net setSigType CLOCK
    [$tap findITerm Y] connect $net
    dict for {band points} $band_sinks {
      if {[llength $points]} {
        set local_root [build_tree $points $::env(CLOCK_LEVELS) clock_c${column}[string index $band 0]_level]
        [lindex $local_root 0] connect $net
        dict set local_roots "$column $band" [lindex $local_root 0]
      }
    }
    # Each tile pin has a driver of its own next to it, so that the tap's wire ends in one small input
    # and the tile sees a sharp edge. Tapped directly, the pins in full-top-5 took edges of 32 to
    # 90 ps and arrivals 27 ps apart at placement, from the taps that the legalizer had moved off
    # their columns by up to 25 um next to the memories.
    foreach point $block_pins {
      if {[lindex $point 1] == [lindex $column_x $column]} {
        lassign $point iterm pin_x pin_y
        set tile [[$iterm getInst] getName]
        set driver [odb::dbInst_create $block $pin_driver_master clock_pin_driver_$tile]
        set driven [odb::dbNet_create $block clock_pin_driver_${tile}_net]
        $driven setSigType CLOCK
        [$driver findITerm A] connect $net
        [$driver findITerm Y] connect $driven
        $iterm disconnect
        $iterm connect $driven
        set step [expr {$pin_y > $spine_y ? -2 : 2}]
        $driver setLocation $pin_x [expr {$pin_y + $step * [[$pin_driver_master getSite] getHeight]}]
        $driver setPlacementStatus PLACED
      }
    }
    set tap_x [free_x [lindex $column_x $column] [$tap_master getWidth]]
    place_on_row $tap $tap_x $spine_y
    lappend taps [list [$tap findITerm A] $tap_x $spine_y]
  }
  # The trunk's wires run unrepeated up to TRUNK_WIRE, which saves a stage of insertion delay, and its
  # buffers stand in the logic band above the memories, at the middle of what they drive, so that both
  # branches of each buffer are equally long. Placed on the memory row, the legalizer had moved them
  # next to one of their two taps.
  set clock_wire $::env(MAX_CLOCK_WIRE)
  set ::env(MAX_CLOCK_WIRE) $::env(TRUNK_WIRE)
  set trunk_root [build_tree $taps $::env(TRUNK_LEVELS) clock_trunk]
  set ::env(MAX_CLOCK_WIRE) $clock_wire
  foreach inst [$block getInsts] {
    if {[string match clock_trunk* [$inst getName]]} {
      lassign [$inst getLocation] x y
      $inst setLocation $x $band_y
    }
  }
  lset trunk_root 2 $band_y

  # The wire down the channel gets repeaters every TRUNK_WIRE.
  lassign [[[$block findBTerm clk] getBBox] ll] pin_x pin_y
  set core [$block getCoreArea]
  set entry_y [expr {[$core yMax] - 4 * [[$tap_master getSite] getHeight]}]
  set driven $trunk_root
  set limit [expr {$::env(TRUNK_WIRE) * [$block getDbUnitsPerMicron]}]
  set steps [expr {int(ceil(double(abs($entry_y - [lindex $trunk_root 2])) / $limit))}]
  for {set step $steps} {$step >= 1} {incr step -1} {
    set buffer [odb::dbInst_create $block $tap_master clock_entry_$step]
    set net [odb::dbNet_create $block clock_entry_${step}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [lindex $driven 0] connect $net
    set y [expr {[lindex $trunk_root 2] + ($entry_y - [lindex $trunk_root 2]) * ($steps - $step + 1) / $steps}]
    if {$step == 1} {
      set y $entry_y
    }
    $buffer setLocation $pin_x $y
    $buffer setPlacementStatus PLACED
    set driven [list [$buffer findITerm A] $pin_x $y]
  }
  [lindex $driven 0] connect $clock_net
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "no clock arrival on [llength $pins] pins"
  }
  return [expr {$sum / $count}]
}

# A chain of buffers in front of one pin
proc insert_delay {iterm count prefix} {
  global block vt
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt]
  set net [$iterm getNet]
  $iterm disconnect
  lassign [pin_xy $iterm] x y
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}_${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  $iterm connect $net
}

if {[llength $block_pins]} {
  set handle [open $::env(TILE_TIMING_REPORT)]
  set found [regexp {insertion from the clock pin: min \S+ mean (\S+)} [read $handle] -> tile_latency]
  close $handle
  if {!$found} {
    error "no tile insertion delay in $::env(TILE_TIMING_REPORT)"
  }

  # registers of each column and band, tile pins of each column
  set column_registers {}
  foreach pin [all_registers -clock clk -clock_pins] {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    dict lappend column_registers "[nearest_column $x] [expr {$y > $spine_y ? "north" : "south"}]" $pin
  }
  set column_tiles {}
  foreach point $block_pins {
    set inst [[lindex $point 0] getInst]
    dict lappend column_tiles [nearest_column [lindex $point 1]] [get_pins [$inst getName]/clk]
  }

  # The spine's registers of each column must see the clock when its tiles' registers do: the
  # tile pin's arrival plus the tile's own insertion delay. Only the spine's side is delayed, by
  # whole buffers behind the tap, so the tap's load and the tile pins stay as built.
  set handle [open [stage_report clock_balance.txt] w]
  puts $handle "tile insertion delay from its pin: $tile_latency ps"
  for {set round 0} {$round < 3} {incr round} {
    set inserted 0
    dict for {key registers} $column_registers {
      lassign $key column band
      if {![dict exists $local_roots $key]} {
        error "[llength $registers] registers in column $column, $band band, but no local tree there"
      }
      set tile_mean [mean_arrival [dict get $column_tiles $column]]
      set register_mean [mean_arrival $registers]
      set gap [expr {$tile_mean + $tile_latency - $register_mean}]
      set count [expr {$gap > 0 ? int($gap / $::env(DELAY_STAGE) + 0.5) : 0}]
      puts $handle [format "round %d column %d %s: tile pins %.1f, spine registers %.1f, gap %.1f ps, %d buffers" \
        $round $column $band $tile_mean $register_mean $gap $count]
      if {$count} {
        insert_delay [dict get $local_roots $key] $count clock_c${column}[string index $band 0]_delay$round
        incr inserted $count
      }
    }
    if {!$inserted} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }

  # Registers that drive a memory's data pins straight, with no logic between, must hold their
  # output for the memory's 50 ps hold time after the memory's own clock edge, and that clock comes
  # through the memory's gate, about a gate's delay after the registers'. Every bit then needs a
  # chain of hold buffers at the memory pins: 521 of them stood in the kernel memories' 10 um pin
  # gap at the global route of release-3, whose detailed route did not finish there. The gates of
  # such registers (LATE_GATES) get whole buffers in front of them, so that their registers see
  # the clock LATE_MARGIN after the memories named by LATE_MEMORIES, by mean arrival at SS. They are
  # then the latest registers of the top, so the 600 ps insertion cap bounds the margin: three
  # buffers (40 ps) put them at up to 600.8 ps in flat timing of a routed top, and two (25 ps) leave
  # 162 hold buffers in the kernel memories' gap after the tree, against 67 with three. These
  # registers take their data from the same memories' read data, whose setup gains what the delay
  # takes from the write side.
  if {[info exists ::env(LATE_GATES)]} {
    set late_nets {}
    set late_gates {}
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[regexp {^ICG} [[$inst getMaster] getName]] && [string match $::env(LATE_GATES) $name]} {
        lappend late_gates $inst
        dict set late_nets [[[$inst findITerm GCLK] getNet] getName] 1
      }
    }
    set late_registers {}
    set late_memories {}
    foreach pin [all_registers -clock clk -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        if {[string match $::env(LATE_MEMORIES) [string map {\\ {}} [$inst getName]]]} {
          lappend late_memories $pin
        }
      } elseif {[dict exists $late_nets [[$iterm getNet] getName]]} {
        lappend late_registers $pin
      }
    }
    if {![llength $late_gates] || ![llength $late_registers] || ![llength $late_memories]} {
      error "LATE_GATES $::env(LATE_GATES): [llength $late_gates] gates, [llength $late_registers] registers;\
        LATE_MEMORIES $::env(LATE_MEMORIES): [llength $late_memories] clock pins"
    }
    set register_mean [mean_arrival $late_registers]
    set memory_mean [mean_arrival $late_memories]
    set gap [expr {$memory_mean + $::env(LATE_MARGIN) - $register_mean}]
    set count [expr {$gap > 0 ? int($gap / $::env(DELAY_STAGE) + 0.5) : 0}]
    set index 0
    foreach gate $late_gates {
      if {$count} {
        insert_delay [$gate findITerm CLK] $count clock_late${index}_delay
      }
      incr index
    }
    if {$count} {
      detailed_placement
      estimate_parasitics -placement
    }
    puts $handle [format "late gates %s: %d gates, %d registers at %.1f ps, memories %s at %.1f ps, %.1f ps to go with a margin of %s ps, %d buffers each" \
      $::env(LATE_GATES) [llength $late_gates] [llength $late_registers] $register_mean $::env(LATE_MEMORIES) $memory_mean $gap $::env(LATE_MARGIN) $count]
    puts $handle [format "late gates after: registers at %.1f ps" [mean_arrival $late_registers]]
  }
  close $handle
}

# tree as built, before repair: late arrival at the outputs of each level
set report [stage_report cts.txt]
set handle [open $report w]
set levels {}
foreach inst [$block getInsts] {
  if {[regexp {^(clock_[a-z0-9_]+?)_\d+$} [$inst getName] -> level]} {
    dict lappend levels $level [$inst getName]
  } elseif {[regexp {^clock_(tap|entry)} [$inst getName] -> level]} {
    dict lappend levels clock_$level [$inst getName]
  }
}
foreach level [lsort [dict keys $levels]] {
  set arrivals {}
  foreach name [dict get $levels $level] {
    lappend arrivals [get_property [get_pins $name/Y] arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  puts $handle [format "%-24s %4d cells, output arrival %6.1f to %6.1f ps" $level [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end]]
}
set arrivals [lsort -real -index 1 [lmap pin [all_registers -clock clk -clock_pins] \
  {list [get_full_name $pin] [get_property $pin arrival_max_rise]}]]
puts $handle [format "registers on clk          %4d, arrival %6.1f to %6.1f ps" [llength $arrivals] \
  [lindex $arrivals 0 1] [lindex $arrivals end 1]]
foreach entry [lrange $arrivals end-4 end] {
  puts $handle [format "  late: %6.1f ps %s" [lindex $entry 1] [lindex $entry 0]]
}
close $handle
report_clock_skew -digits 1 >> $report
report_clock_latency -digits 1 >> $report
if {[info exists ::env(TREE_ONLY)]} {
  write_db $::env(OUT_DB)
  exit
}

# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
if {$::env(DESIGN) eq "sre_top"} {
  source $::env(FLOW_DIR)/chain_ends.tcl
}

# setup repair, scan shifting held off
set instances_before [llength [[ord::get_db_block] getInsts]]
repair_timing -setup -setup_margin 20 -repair_tns 100
detailed_placement

# Hold repair sees shift paths too: with scan_en free, every SI pin and clock gate is timed.
# The margin covers the few picoseconds by which flat timing reads a tile's hold worse.
unset_case_analysis [get_ports scan_en]
set hold_before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin 6
set hold_buffers [expr {[llength [[ord::get_db_block] getInsts]] - $hold_before}]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

set handle [open $report a]
puts $handle "\nsetup repair added [expr {$hold_before - $instances_before}] cells, hold repair $hold_buffers"
puts $handle "setup wns [sta::format_time [sta::worst_slack_cmd max] 1] tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $handle "hold wns [sta::format_time [sta::worst_slack_cmd min] 1] tns [sta::format_time [sta::total_negative_slack_cmd min] 1]"
close $handle
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -digits 1 >> $report

write_db $::env(OUT_DB)
