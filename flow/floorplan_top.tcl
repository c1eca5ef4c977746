# Top floorplan: two rows of eight tiles around a spine that holds the twelve memories
source $::env(FLOW_DIR)/load.tcl

read_verilog $::env(OUT_DIR)/1_synth.v
link_design $::env(DESIGN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# tiles and memories by query
set tiles {}
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "sre_tile" && [regexp {u_tile_(\d+)$} [$inst getName] -> lane]} {
    dict set tiles $lane $inst
  } elseif {[$master getName] eq "fakeram7_64x256" && [regexp {(u_\w+)/u_ram$} [$inst getName] -> wrapper]} {
    dict set memories $wrapper $inst
  }
}
if {[dict size $tiles] != 16 || [dict size $memories] != 12} {
  error "found [dict size $tiles] tiles and [dict size $memories] memories"
}

# outline from the tile size: 10 um channels, spine between the rows
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set channel $::env(CHANNEL)
set spine $::env(SPINE_HEIGHT)
set die_width [expr {ceil((8 * $tile_width + 9 * $channel) / 0.054) * 0.054}]
set die_height [expr {ceil((2 * $tile_height + $spine + 4 * $channel) / 0.27) * 0.27}]
set margin 1.08
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set spine_bottom [expr {2 * $channel + $tile_height}]
set north_row [expr {$spine_bottom + $spine + $channel}]

# North row holds lanes 0 to 7 west to east, pins facing south. The south row holds lanes 15
# to 8 west to east, mirrored about the x axis so that its pins face north.
dict for {lane inst} $tiles {
  if {$lane < 8} {
    set column $lane
    set y $north_row
    set orientation R0
  } else {
    set column [expr {15 - $lane}]
    set y $channel
    set orientation MX
  }
  set x [expr {$channel + $column * ($tile_width + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Memories in one row along the spine, west half, centre, east half. Each pair faces its
# pins (the macro's west edge) across a gap that holds its logic.
set order {u_cov_even_w u_cov_odd_w u_str_even_w u_str_odd_w u_cls_even u_cls_odd
  u_ker_lo u_ker_hi u_cov_even_e u_cov_odd_e u_str_even_e u_str_odd_e}
set memory_master [[dict get $memories u_ker_lo] getMaster]
set memory_width [expr {double([$memory_master getWidth]) / $dbu}]
set memory_height [expr {double([$memory_master getHeight]) / $dbu}]
set pair_pitch [expr {($die_width - 2 * $margin) / 6}]
set gap $::env(MEMORY_GAP)
set memory_y [expr {$spine_bottom + ($spine - $memory_height) / 2}]
set index 0
foreach wrapper $order {
  set pair [expr {$index / 2}]
  set centre [expr {$margin + ($pair + 0.5) * $pair_pitch}]
  if {$index % 2 == 0} {
    set x [expr {$centre - $gap / 2 - $memory_width}]
    set orientation MY
  } else {
    set x [expr {$centre + $gap / 2}]
    set orientation R0
  }
  place_macro -macro_name [[dict get $memories $wrapper] getName] -location [list $x $memory_y] -orientation $orientation
  incr index
}

set handle [open [stage_report floorplan.txt] w]
puts $handle [format "tile      %.3f x %.3f um" $tile_width $tile_height]
puts $handle [format "die       %.3f x %.3f um" $die_width $die_height]
puts $handle [format "spine     %.3f to %.3f um" $spine_bottom [expr {$spine_bottom + $spine}]]
close $handle

# well taps, rows cut around the blocks
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x 2 -halo_width_y 2

# pins: control and AXI4-Lite on the north edge in the channel between lanes 3 and 4,
# streams at the spine on the west (in) and east (out) edges
set centre [expr {$channel + 4 * ($tile_width + $channel) - $channel / 2}]
place_pin -pin_name clk -layer M5 -location [list $centre $die_height] -pin_size {0.024 0.27} -force_to_die_boundary
set_io_pin_constraint -region top:[expr {$centre - 2 * $tile_width}]-[expr {$centre + 2 * $tile_width}] \
  -pin_names [get_ports {rst_n axil_rst_n axil_phase scan_en scan_in* scan_out* s_axil_*}]
set_io_pin_constraint -region left:$spine_bottom-[expr {$spine_bottom + $spine}] -pin_names [get_ports {s_axis_*}]
set_io_pin_constraint -region right:$spine_bottom-[expr {$spine_bottom + $spine}] -pin_names [get_ports {m_axis_*}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096

write_db $::env(OUT_DIR)/2_floorplan.odb
