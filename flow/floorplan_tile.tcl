# Tile floorplan: outline, rows, tracks, taps and pins
source $::env(FLOW_DIR)/load.tcl

read_verilog $::env(OUT_DIR)/1_synth.v
link_design $::env(DESIGN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite asap7sc7p5t]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# synthesized cell area
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cell_count
}

# The die width comes from the top, where eight tiles and their channels span the row of memories.
# The core height then gives the target utilization to the cell area of the last full pass, so the
# tile has room for the tree, the hold buffers and the repairs. The margin keeps the supply straps,
# which end at the core, clear of the edge pins.
set utilization $::env(UTILIZATION)
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width $::env(TILE_WIDTH)
set core_width [expr {floor(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
set margin_x [expr {($die_width - $core_width) / 2}]
set core_area [expr {$::env(TILE_CELL_AREA) / $utilization}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set handle [open [stage_report floorplan.txt] w]
puts $handle [format "synthesized cells    %d" $cell_count]
puts $handle [format "synthesized area     %.1f um2" $cell_area]
puts $handle [format "full-pass cell area  %.1f um2" $::env(TILE_CELL_AREA)]
puts $handle [format "target utilization   %.2f" $utilization]
puts $handle [format "core                 %.3f x %.3f um (%.1f um2)" $core_width $core_height [expr {$core_width * $core_height}]]
puts $handle [format "die                  %.3f x %.3f um" $die_width $die_height]
puts $handle [format "utilization          %.1f %% of the full-pass area" [expr {100.0 * $::env(TILE_CELL_AREA) / ($core_width * $core_height)}]]
close $handle

# well taps and end caps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# pins
proc port_bits {names} {
  set bits {}
  foreach name $names {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set bterm_name [$bterm getName]
      if {$bterm_name eq $name} {
        lappend found [list 0 $bterm_name]
      } elseif {[regexp "^${name}\\\[(\\d+)\\\]\$" $bterm_name -> index]} {
        lappend found [list $index $bterm_name]
      }
    }
    if {![llength $found]} {
      error "no port $name"
    }
    foreach pair [lsort -integer -index 0 $found] {
      lappend bits [lindex $pair 1]
    }
  }
  return $bits
}

# track pitch and offset of each pin layer, across the edge the pin sits on
set tracks {M3 {0.036 0.009} M4 {0.048 0.012} M5 {0.048 0.012}}
set pin_size {M3 {0.018 0.27} M4 {0.27 0.024} M5 {0.024 0.27}}

# Spread the bits evenly over [from, to] along one edge, each on a track and at least two tracks apart.
proc spread_pins {bits layer edge from to} {
  global tracks pin_size die_width die_height
  lassign [dict get $tracks $layer] pitch offset
  set count [llength $bits]
  set step [expr {($to - $from) / $count}]
  if {$step < 2 * $pitch} {
    error "[llength $bits] pins on $layer don't fit between $from and $to"
  }
  set index 0
  foreach bit $bits {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      south { set location [list $along 0] }
      west { set location [list 0 $along] }
      east { set location [list $die_width $along] }
    }
    place_pin -pin_name $bit -layer $layer -location $location \
      -pin_size [dict get $pin_size $layer] -force_to_die_boundary
    incr index
  }
}

set middle [expr {$die_width / 2}]
set edge_start 0.5
set edge_end [expr {$die_width - 0.5}]

# clock at the middle of the south edge, the control pins beside it
place_pin -pin_name clk -layer M5 -location [list $middle 0] -pin_size [dict get $pin_size M5] -force_to_die_boundary
spread_pins [port_bits {scan_in adv}] M3 south [expr {$middle - 1.0}] [expr {$middle - 0.2}]
spread_pins [port_bits {scan_en scan_out}] M3 south [expr {$middle + 0.2}] [expr {$middle + 1.0}]

# Every pin sits on the south edge, which faces the spine. With the kernel taps and blur
# coefficients partly on the side edges, the top's nets to them ran across the tiles from one
# channel to the next (run full-top-10).
set taps [port_bits kset_taps]
set half [expr {[llength $taps] / 2}]
spread_pins [lrange $taps 0 [expr {$half - 1}]] M5 south $edge_start [expr {$middle - 0.4}]
spread_pins [lrange $taps $half end] M5 south [expr {$middle + 0.4}] $edge_end

# Every other bit shares M3 on the south edge, as many west of the clock as east of it: coverage
# windows, classes and blur coefficients from the west, orientations and pixels from the east. With
# the tile's own windows at the south ends of the side edges, the top's global route overflowed
# 2,053 times, mostly in the tile cells beside those pins (run full-top-11).
set m3_bits [port_bits {grad_cov rwin_cov cls_out rwin_blur rwin_orient pix_out}]
set half [expr {[llength $m3_bits] / 2}]
spread_pins [lrange $m3_bits 0 [expr {$half - 1}]] M3 south $edge_start [expr {$middle - 1.2}]
spread_pins [lrange $m3_bits $half end] M3 south [expr {$middle + 1.2}] $edge_end

write_db $::env(OUT_DIR)/2_floorplan.odb
